// Lane serializer: two 20-bit words every five readout cycles, a byte a cycle on eight lanes.
module lane_serializer
  import viburnum_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [19:0] word,
  output logic        word_ready,
  input  logic        test_mode,
  input  logic [3:0]  scan_out,
  output logic [7:0]  lane_data,
  output logic        lane_clk
);

  localparam logic [39:0] TRAINING_PAIR = {WORD_TRAIN_B, WORD_TRAIN_A};

  logic [2:0]  phase;              // byte of the pair on the lanes
  logic        pair_end;
  logic [4:0]  training_left;      // training pairs still to load
  logic        training;
  logic [1:0]  held;               // words waiting for the next pair
  logic        accept;
  logic [19:0] first_word;
  logic [19:0] second_word;
  logic [39:0] pair;
  logic [7:0]  lane_byte;
  logic [31:0] rest;               // bytes 1 to 4 of the pair on the lanes

  // PAIR PHASE
  // The phase leaves reset at the last byte, so the first edge after reset loads the first
  // training pair.
  assign pair_end = phase == 3'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd4;
    end else if (pair_end) begin
      phase <= 3'd0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // TRAINING
  assign training = training_left != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      training_left <= 5'(TRAINING_PAIRS);
    end else if (pair_end & training) begin
      training_left <= training_left - 5'd1;
    end
  end

  // WORD INTAKE
  // Empty slots hold the idle word, so a pair is loaded without a fill check. A word taken
  // in the last cycle of a pair opens the next one.
  assign word_ready = ~training & ((held != 2'd2) | pair_end);
  assign accept = word_valid & word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
      first_word <= WORD_IDLE;
      second_word <= WORD_IDLE;
    end else if (pair_end) begin
      held <= 2'(accept);
      first_word <= accept ? word : WORD_IDLE;
      second_word <= WORD_IDLE;
    end else if (accept) begin
      held <= held + 2'd1;
      if (held == 2'd0) begin
        first_word <= word;
      end else begin
        second_word <= word;
      end
    end
  end

  // LANE BYTES
  assign pair = training ? TRAINING_PAIR : {second_word, first_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_byte <= '0;
      rest <= '0;
    end else if (pair_end) begin
      lane_byte <= pair[7:0];
      rest <= pair[39:8];
    end else begin
      lane_byte <= rest[7:0];
      rest <= {8'b0, rest[31:8]};
    end
  end

  // OUTPUTS
  assign lane_data = test_mode ? {4'b0, scan_out} : lane_byte;
  assign lane_clk = ~clk;

endmodule
