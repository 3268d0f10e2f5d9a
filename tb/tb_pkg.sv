`ifndef TB_PKG_SV
`define TB_PKG_SV

package tb_pkg;

  // MATRIX AND BUFFERS
  localparam int COLUMNS = 8;                       // double columns
  localparam int MAX_PIXELS = 32;                   // 5-bit pixel index
  localparam int PIXELS_PER_SUPERPIXEL = 8;
  localparam int CONFIG_FIELDS = 5;                 // trim[3:0] and mask
  localparam int MAX_CHAIN_BITS = CONFIG_FIELDS * MAX_PIXELS;
  localparam int BUFFER_WORDS = 256;
  localparam int FULL_LEVEL = 252;
  localparam int FRAME_NUMBERS = 1024;
  localparam int TOA_LIMIT = 255;
  localparam int TOT_LIMIT = 15;

  // TIMING RULES
  localparam int SHUTTER_SYNC_EDGES = 2;
  localparam int DISC_TO_HIT_EDGES = 3;             // synchronizer, then the edge detector
  localparam int SOFT_RESET_CYCLES = 16;
  localparam int READ_CAPTURE_CYCLES = 8;
  localparam int TRAINING_PAIRS = 16;

  // A zero-delay simulation cannot show the cycle that the first shutter
  // synchronizer flop may lose to metastability, so the measured shutter
  // path gets this many cycles added before it is compared with the goals.
  localparam int ASYNC_SAMPLING_CYCLES = 1;

  // Earliest and latest end of the buffer hold after the 24th edge of a
  // SOFT_RESET write: read capture, the 16-cycle pulse, then two-flop
  // synchronizers in both domains.
  localparam int HOLD_MIN_CORE_CYCLES = SOFT_RESET_CYCLES + 1;
  localparam real HOLD_MAX_NS = 300.0;

  // CLOCKS
  localparam real READOUT_PERIOD_NS = 10.0;
  localparam real SPI_PERIOD_NS = 50.0;
  real core_period_ns = 7.142;

  // WORDS
  localparam logic [3:0] TYPE_IDLE = 4'd0;
  localparam logic [3:0] TYPE_HEADER = 4'd1;
  localparam logic [3:0] TYPE_MARKER = 4'd2;
  localparam logic [3:0] TYPE_TRAIN_A = 4'd3;
  localparam logic [3:0] TYPE_TRAIN_B = 4'd4;
  localparam logic [19:0] WORD_TRAIN_A = 20'h3A5C0;
  localparam logic [19:0] WORD_TRAIN_B = 20'h496F0;
  localparam logic [39:0] TRAINING_PAIR = {WORD_TRAIN_B, WORD_TRAIN_A};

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
  localparam logic [15:0] CHIP_ID_VALUE = 16'h5652;

  // SPECIFIED FIGURES
  localparam real READOUT_CYCLES_PER_WORD = 2.5;

  function automatic int fill_cycles_specified(int rows);
    return 2 * rows + 5;
  endfunction

  function automatic int dead_cycles_specified(int rows);
    return 2 * rows + 6;
  endfunction

  // REPORTING
  int failures = 0;
  localparam int FAILURES_SHOWN = 40;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE at %0.3f ns: %s", $realtime, message);
  endfunction

  // COMMON STATE
  longint core_edge = 0;                            // rising edges of clk_core so far
  bit checks_enabled = 0;                           // set once the first reset has acted

  // FRONT-END MODEL
  // The test charge is above threshold from the rise of test_pulse for
  // test_width_ns, so an unmasked front end, whose test input follows the
  // pin, fires for that long.
  int frontend_count = 0;                           // front ends placed by their names
  bit disc_level [COLUMNS][MAX_PIXELS] = '{default: '{default: 1'b0}};
  real test_width_ns = 30.0;
  bit test_charge = 1'b0;
  bit frontend_seen [COLUMNS][MAX_PIXELS] = '{default: '{default: 1'b0}};
  logic [3:0] frontend_trim [COLUMNS][MAX_PIXELS];
  logic frontend_mask [COLUMNS][MAX_PIXELS];
  logic frontend_test [COLUMNS][MAX_PIXELS];

  // A simulator may hash a long flattened instance name, and %m then loses
  // the indices. Such front ends get a number of their own, fire on
  // placement_level, and are placed later from the hits they give.
  localparam int MAX_FRONTENDS = COLUMNS * MAX_PIXELS;
  int unplaced_count = 0;
  bit placement_level [MAX_FRONTENDS] = '{default: 1'b0};
  int placed_column [MAX_FRONTENDS] = '{default: -1};
  int placed_pixel [MAX_FRONTENDS] = '{default: -1};

  // HIT BUFFER MODEL
  typedef enum int {
    CORRUPT_NONE,
    CORRUPT_NEXT_HIT,
    CORRUPT_NEXT_MARKER,
    CORRUPT_NEXT_TOT_ONE,
    CORRUPT_NEXT_WORD
  } corrupt_kind_t;

  typedef struct {
    realtime at;
    logic [7:0] address;
    logic [31:0] data;
  } buffer_write_t;

  typedef struct {
    int buffer;
    logic [7:0] address;
    logic [31:0] data;
    realtime at;                                    // first read of the corrupted word
  } corrupted_word_t;

  int sram_count = 0;
  bit sram_seen [COLUMNS] = '{default: 1'b0};
  buffer_write_t buffer_writes [COLUMNS][$];
  corrupt_kind_t corrupt_select [COLUMNS] = '{default: CORRUPT_NONE};
  int corrupt_left [COLUMNS] = '{default: 0};       // words of the selected kind still to damage
  logic [31:0] corrupt_bits [COLUMNS] = '{default: 32'd0};
  logic [31:0] corrupt_mask [COLUMNS][BUFFER_WORDS] = '{default: '{default: 32'd0}};
  bit corrupt_reported [COLUMNS][BUFFER_WORDS] = '{default: '{default: 1'b0}};
  corrupted_word_t corrupted_words [$];

  // The next count words of a kind written into a buffer read back with
  // bits flipped, until each is written again.
  function automatic void corrupt_next(int buffer, corrupt_kind_t kind, logic [31:0] bits, int count = 1);
    corrupt_select[buffer] = kind;
    corrupt_bits[buffer] = bits;
    corrupt_left[buffer] = count;
  endfunction

  // A stuck bit repaired: nothing more is damaged in the buffer.
  function automatic void corrupt_stop(int buffer);
    corrupt_select[buffer] = CORRUPT_NONE;
    corrupt_left[buffer] = 0;
    for (int a = 0; a < BUFFER_WORDS; a++)
      corrupt_mask[buffer][a] = 32'd0;
  endfunction

  // A word written and not yet read, and writes that landed on one.
  bit buffer_unread [COLUMNS][BUFFER_WORDS] = '{default: '{default: 1'b0}};
  buffer_write_t buffer_overwrites [COLUMNS][$];

  // WORD FUNCTIONS
  function automatic logic odd_parity_ok(logic [31:0] word);
    return (^{word[31], word[29:20]}) && (^{word[30], word[19:0]});
  endfunction

  function automatic logic [19:0] hit_word(int column, int pixel, int toa, int tot);
    return {column[2:0], pixel[4:0], toa[7:0], tot[3:0]};
  endfunction

  function automatic logic [19:0] marker_word(int column);
    return {TYPE_MARKER, 9'd0, column[2:0], 4'd0};
  endfunction

  function automatic string word_text(logic [19:0] word);
    if (word[3:0] != 0)
      return $sformatf("hit dc %0d px %0d toa %0d tot %0d", word[19:17], word[16:12], word[11:4], word[3:0]);
    return $sformatf("control %05h", word);
  endfunction

  // HIERARCHY NAMES
  // Netlists may flatten or escape the instance names, so an index is read as
  // the first digits within three characters after the last copy of its key.
  function automatic int index_after(string path, string key);
    int start = -1;
    int value = -1;
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        start = i + key.len();
    if (start < 0)
      return -1;
    for (int i = start; i < path.len() && i < start + 3; i++) begin
      if (path[i] >= "0" && path[i] <= "9") begin
        value = 0;
        for (int j = i; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          value = 10 * value + (path[j] - "0");
        return value;
      end
    end
    return -1;
  endfunction

  function automatic bit contains(string path, string key);
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key)
        return 1'b1;
    return 1'b0;
  endfunction

  // Numbers in square brackets, last first.
  function automatic void bracket_indices(string path, ref int found[$]);
    int value;
    found.delete();
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] == "[") begin
        value = 0;
        for (int j = i + 1; j < path.len() && path[j] >= "0" && path[j] <= "9"; j++)
          value = 10 * value + (path[j] - "0");
        found.push_front(value);
      end
    end
  endfunction

endpackage

`endif
