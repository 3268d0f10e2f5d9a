// Sizes, word codes and register addresses shared by the Viburnum-ROC units.
package viburnum_pkg;

  // MATRIX
  localparam int ROWS = 16;
  localparam int PIXELS = 2 * ROWS;                // pixels in one double column
  localparam int SUPERPIXELS = ROWS / 4;           // 2 x 4 pixels each
  localparam int COLUMNS = 8;                      // double columns
  localparam int CONFIG_BITS = 5 * PIXELS;         // chain length of one double column

  // BUFFERS
  localparam int BUFFER_DEPTH = 256;
  localparam int POINTER_BITS = 9;                 // address plus wrap bit
  localparam int FULL_LEVEL = 252;                 // words held at which hit_ready falls

  // CONTROL WORDS
  localparam logic [3:0] TYPE_IDLE = 4'd0;
  localparam logic [3:0] TYPE_HEADER = 4'd1;
  localparam logic [3:0] TYPE_MARKER = 4'd2;
  localparam logic [3:0] TYPE_TRAIN_A = 4'd3;
  localparam logic [3:0] TYPE_TRAIN_B = 4'd4;
  localparam logic [19:0] WORD_IDLE = 20'h00000;
  localparam logic [19:0] WORD_TRAIN_A = 20'h3A5C0;
  localparam logic [19:0] WORD_TRAIN_B = 20'h496F0;
  localparam int TRAINING_PAIRS = 16;

  // REGISTERS
  localparam logic [6:0] ADDR_CHIP_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_SOFT_RESET = 7'h02;
  localparam logic [6:0] ADDR_CONFIG_SHIFT = 7'h03;
  localparam logic [6:0] ADDR_CONFIG_OUT = 7'h04;
  localparam logic [6:0] ADDR_STATUS = 7'h05;
  localparam logic [6:0] ADDR_FRAME = 7'h06;
  localparam logic [6:0] ADDR_PARITY_ERRORS = 7'h07;
  localparam logic [6:0] ADDR_SCRATCH = 7'h08;
  localparam logic [15:0] CHIP_ID = 16'h5652;
  localparam int SOFT_RESET_CYCLES = 16;

endpackage
