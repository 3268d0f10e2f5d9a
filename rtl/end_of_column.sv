// End of column: formats hits and markers into buffer words and keeps the write side of one hit buffer.
module end_of_column
  import viburnum_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        buffer_hold,
  input  logic        hit_valid,
  input  logic [4:0]  hit_pixel,
  input  logic [7:0]  hit_toa,
  input  logic [3:0]  hit_tot,
  input  logic        column_done,
  output logic        hit_ready,
  input  logic [9:0]  frame_number,
  input  logic [8:0]  read_pointer_gray,
  output logic [8:0]  write_pointer_gray,
  output logic        buffer_full,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam logic [2:0] INDEX = 3'(COLUMN);
  localparam logic [19:0] MARKER_WORD = {TYPE_MARKER, 9'b0, INDEX, 4'b0};
  localparam logic MARKER_PARITY = ~(^MARKER_WORD);

  logic                    done_previous;
  logic                    done_rise;
  logic                    done_fall;
  logic                    marker_pending;       // marker goes into this write slot
  logic                    discarding;
  logic                    accepting;
  logic [9:0]              frame;
  logic [19:0]             hit_word;
  logic [19:0]             data_word;
  logic                    data_parity;
  logic                    frame_parity;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_sync;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] fill;
  logic                    full_next;

  // COLUMN DONE EDGES
  assign done_rise = column_done & ~done_previous;
  assign done_fall = done_previous & ~column_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_previous <= 1'b1;
      marker_pending <= 1'b0;
    end else begin
      done_previous <= column_done;
      marker_pending <= done_rise;
    end
  end

  // DISCARD AFTER HOLD
  // Leave the discard state one cycle after column_done falls, not at the fall. A column
  // that ends its frame with its last transfer has the old frame's marker in exactly that
  // cycle, and it must be dropped like the rest of the frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
    end else if (buffer_hold) begin
      discarding <= 1'b1;
    end else if (done_fall) begin
      discarding <= 1'b0;
    end
  end

  assign accepting = ~discarding & ~buffer_hold;

  // FRAME NUMBER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
    end else if (discarding) begin
      frame <= frame_number;
    end else if (marker_pending & accepting) begin
      frame <= frame + 10'd1;
    end
  end

  // BUFFER WORD
  assign hit_word = {INDEX, hit_pixel, hit_toa, hit_tot};
  assign data_word = marker_pending ? MARKER_WORD : hit_word;
  assign data_parity = marker_pending ? MARKER_PARITY : ~(^hit_word);
  assign frame_parity = ~(^frame);

  assign write_enable = (hit_valid | marker_pending) & accepting;
  assign write_address = write_pointer[7:0];
  assign write_data = {frame_parity, data_parity, frame, data_word};

  // WRITE POINTER
  assign write_pointer_next = write_pointer + POINTER_BITS'(write_enable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (buffer_hold) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // READ POINTER
  sync_cell #(
    .WIDTH(POINTER_BITS)
  ) u_read_pointer_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(read_pointer_gray),
    .q(read_pointer_sync)
  );

  always_comb begin
    for (int i = 0; i < POINTER_BITS; i++) begin
      read_pointer[i] = ^(read_pointer_sync >> i);
    end
  end

  // FILL LEVEL
  // The synchronized read pointer lags the drain, so the fill is an upper bound. The level
  // is taken after this cycle's write, so hit_ready is low in every cycle that starts with
  // FULL_LEVEL words or more held. The write enters last, to keep the column register's
  // path short.
  assign fill = write_pointer - read_pointer;
  assign full_next = ~buffer_hold & ((fill >= POINTER_BITS'(FULL_LEVEL))
                                     | (write_enable & (fill == POINTER_BITS'(FULL_LEVEL - 1))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      buffer_full <= 1'b0;
    end else begin
      hit_ready <= ~full_next;
      buffer_full <= full_next;
    end
  end

endmodule
