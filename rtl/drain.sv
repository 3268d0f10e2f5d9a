// Drain: reads the eight hit buffers and merges their words in frame order behind one header per frame.
module drain
  import viburnum_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             buffer_hold,
  input  logic [COLUMNS*POINTER_BITS-1:0]  write_pointer_gray,
  output logic [COLUMNS*POINTER_BITS-1:0]  read_pointer_gray,
  output logic [COLUMNS-1:0]               read_enable,
  output logic [COLUMNS*8-1:0]             read_address,
  input  logic [COLUMNS*32-1:0]            read_data,
  output logic                             word_valid,
  output logic [19:0]                      word,
  input  logic                             word_ready,
  output logic [7:0]                       parity_errors_gray
);

  typedef enum logic [1:0] {
    START,                       // frame number not known yet
    HEADER,                      // header of frame is next
    READING                      // part of frame from buffer current
  } phase_t;

  phase_t                               phase;
  logic [9:0]                           frame;
  logic [2:0]                           current;
  logic [2:0]                           next_buffer;

  logic                                 head_valid;       // head holds the first word of buffer current
  logic [31:0]                          head;
  logic                                 head_load;
  logic [31:0]                          next_head;
  logic                                 next_fetched;

  logic                                 head_good;
  logic [9:0]                           head_delta;
  logic                                 head_same;
  logic                                 head_later;
  logic                                 head_control;
  logic                                 head_marker;

  logic                                 output_free;
  logic                                 drop_bad;
  logic                                 start_frame;
  logic                                 heading;
  logic                                 send_header;
  logic                                 reading;
  logic                                 send_hit;
  logic                                 end_marker;
  logic                                 drop_other;
  logic                                 leave;
  logic                                 consume;
  logic                                 part_done;
  logic                                 last_part;

  logic [COLUMNS*POINTER_BITS-1:0]      write_pointer_sync;
  logic [COLUMNS-1:0]                   fetched;          // SRAM output holds the word after the head
  logic [COLUMNS-1:0]                   taking;

  logic [3:0][19:0]                     queue;
  logic [1:0]                           queue_write;
  logic [1:0]                           queue_read;
  logic [2:0]                           queue_count;
  logic                                 queue_push;
  logic                                 queue_pop;
  logic [19:0]                          queue_word;

  logic [7:0]                           parity_errors;
  logic [7:0]                           parity_errors_next;

  function automatic logic [POINTER_BITS-1:0] gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // WRITE POINTERS
  sync_cell #(
    .WIDTH(COLUMNS * POINTER_BITS)
  ) u_write_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(write_pointer_gray),
    .q(write_pointer_sync)
  );

  // HEAD CHECK
  assign head_good = (^{head[31], head[29:20]}) & (^{head[30], head[19:0]});
  assign head_delta = head[29:20] - frame;
  assign head_same = head_delta == 10'd0;
  assign head_later = ~head_delta[9] & ~head_same;
  assign head_control = head[3:0] == 4'd0;
  assign head_marker = head_control & (head[19:16] == TYPE_MARKER);

  // MERGE DECISION
  // A word of an earlier frame, or a control word other than a marker, is dropped without a
  // count. After a hold this happens when buffer 0 held no valid word of the first frame, so
  // the drain starts one frame later than the other buffers. The header waits for a valid
  // word of its frame or a later one at the head of buffer 0.
  assign drop_bad = head_valid & ~head_good;
  assign start_frame = (phase == START) & head_valid & head_good;
  assign heading = (phase == HEADER) & head_valid & head_good;
  assign send_header = heading & (head_same | head_later) & output_free;
  assign reading = (phase == READING) & head_valid & head_good;
  assign send_hit = reading & head_same & ~head_control & output_free;
  assign end_marker = reading & head_same & head_marker;
  assign leave = reading & head_later;
  assign drop_other = ((heading | reading) & ~head_same & ~head_later)
                      | (reading & head_same & head_control & ~head_marker);

  assign consume = drop_bad | send_hit | end_marker | drop_other;
  assign part_done = end_marker | leave;
  assign last_part = part_done & (current == 3'(COLUMNS - 1));
  assign next_buffer = part_done ? current + 3'd1 : current;

  // PHASE AND FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= START;
      frame <= '0;
      current <= '0;
    end else if (buffer_hold) begin
      phase <= START;
      frame <= '0;
      current <= '0;
    end else begin
      current <= next_buffer;
      if (start_frame) begin
        phase <= HEADER;
        frame <= head[29:20];
      end else if (send_header) begin
        phase <= READING;
      end else if (last_part) begin
        phase <= HEADER;
        frame <= frame + 10'd1;
      end
    end
  end

  // HEAD REGISTER
  // The head is loaded straight from the SRAM output of the buffer that is read next. That
  // output settles about 5.3 ns after the clock at the slow corner, so nothing but this mux
  // lies between it and a flop.
  assign head_load = ~head_valid | consume | leave;
  assign next_head = read_data[32*next_buffer +: 32];
  assign next_fetched = fetched[next_buffer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (buffer_hold) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= next_fetched;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else if (head_load & next_fetched) begin
      head <= next_head;
    end
  end

  // READ SIDE OF EACH BUFFER
  // Every buffer keeps its next word waiting at its SRAM output, which holds its data while
  // the port is idle, so a part can end and the next buffer's word enter the head in the
  // same cycle. The next address to read follows from the read pointer and the words held
  // past it, in the head and at the SRAM output. A part that ends at a word of a later
  // frame leaves that word in the buffer and drops the word read behind it.
  for (genvar b = 0; b < COLUMNS; b++) begin : g_buffer
    logic [POINTER_BITS-1:0] read_pointer;      // first word not consumed
    logic [POINTER_BITS-1:0] read_pointer_next;
    logic [POINTER_BITS-1:0] issue_pointer;     // next word to read
    logic                    in_head;
    logic                    visible;
    logic                    rollback;

    assign in_head = head_valid & (current == 3'(b));
    assign issue_pointer = read_pointer + POINTER_BITS'(in_head) + POINTER_BITS'(fetched[b]);
    assign visible = gray(issue_pointer) != write_pointer_sync[POINTER_BITS*b +: POINTER_BITS];
    assign rollback = leave & (current == 3'(b));
    assign taking[b] = head_load & (next_buffer == 3'(b)) & fetched[b];
    assign read_enable[b] = ~buffer_hold & visible & (~fetched[b] | taking[b]) & ~rollback;
    assign read_address[8*b +: 8] = issue_pointer[7:0];
    assign read_pointer_next = read_pointer + POINTER_BITS'(consume & (current == 3'(b)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
        read_pointer_gray[POINTER_BITS*b +: POINTER_BITS] <= '0;
        fetched[b] <= 1'b0;
      end else if (buffer_hold) begin
        read_pointer <= '0;
        read_pointer_gray[POINTER_BITS*b +: POINTER_BITS] <= '0;
        fetched[b] <= 1'b0;
      end else begin
        read_pointer <= read_pointer_next;
        read_pointer_gray[POINTER_BITS*b +: POINTER_BITS] <= gray(read_pointer_next);
        fetched[b] <= read_enable[b] | (fetched[b] & ~taking[b] & ~rollback);
      end
    end
  end

  // OUTPUT QUEUE
  // Four words of queue let the markers of a frame be read while the serializer sends the
  // hits before them. With only a register here, a frame with a few hits left pairs on the
  // lanes half idle.
  assign queue_push = send_header | send_hit;
  assign queue_pop = word_valid & word_ready;
  assign queue_word = send_header ? {TYPE_HEADER, 2'b0, frame, 4'b0} : head[19:0];
  assign output_free = queue_count != 3'd4;
  assign word_valid = queue_count != 3'd0;
  assign word = queue[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else if (buffer_hold) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(queue_push);
      queue_read <= queue_read + 2'(queue_pop);
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue <= '0;
    end else if (queue_push) begin
      queue[queue_write] <= queue_word;
    end
  end

  // PARITY ERRORS
  assign parity_errors_next = parity_errors + 8'(drop_bad);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_errors <= '0;
      parity_errors_gray <= '0;
    end else begin
      parity_errors <= parity_errors_next;
      parity_errors_gray <= parity_errors_next ^ (parity_errors_next >> 1);
    end
  end

endmodule
