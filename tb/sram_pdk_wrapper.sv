`ifndef TB_PKG_SV
`include "tb/tb_pkg.sv"
`endif

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  import tb_pkg::*;

  string path;
  int buffer = -1;
  wire [31:0] kit_b_dout;
  logic [31:0] b_damage = 32'd0;                   // flipped on the read path

  // PDK MODEL
  // The kit's module is compiled under a new name from a copy in the build
  // folder, because the design instantiates the macro by the kit's own name.
  RM_IHPSG13_2P_256x32_c2_bm_bist_kit u_kit (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DIN(A_DIN),
    .A_DLY(A_DLY),
    .A_DOUT(A_DOUT),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DIN(B_DIN),
    .B_DLY(B_DLY),
    .B_DOUT(kit_b_dout),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  assign B_DOUT = kit_b_dout ^ b_damage;

  // WHICH BUFFER
  initial begin
    path = $sformatf("%m");
    sram_count++;
    buffer = contains(path, "__Vhsh") ? -1 : index_after(path, "g_eoc");
    if (buffer >= COLUMNS)
      buffer = -1;
    if (buffer >= 0)
      take_index(buffer);
  end

  function automatic void take_index(int index);
    if (sram_seen[index])
      fail($sformatf("hit buffer %s takes the index of another", path));
    sram_seen[index] = 1'b1;
    buffer = index;
  endfunction

  // PINS AS THE KIT SELECTS THEM
  // An unknown BIST enable is taken as 0 here, so that the log stays defined.
  wire a_bist = A_BIST_EN === 1'b1;
  wire a_clk = a_bist ? A_BIST_CLK : A_CLK;
  wire a_men = a_bist ? A_BIST_MEN : A_MEN;
  wire a_wen = a_bist ? A_BIST_WEN : A_WEN;
  wire [7:0] a_addr = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = a_bist ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = a_bist ? A_BIST_BM : A_BM;

  wire b_bist = B_BIST_EN === 1'b1;
  wire b_clk = b_bist ? B_BIST_CLK : B_CLK;
  wire b_men = b_bist ? B_BIST_MEN : B_MEN;
  wire b_wen = b_bist ? B_BIST_WEN : B_WEN;
  wire b_ren = b_bist ? B_BIST_REN : B_REN;
  wire [7:0] b_addr = b_bist ? B_BIST_ADDR : B_ADDR;

  function automatic logic [31:0] stored(logic [7:0] address);
    return u_kit.i_SRAM_2P_behavioral_bm_bist.mem_arr[address];
  endfunction

  function automatic bit is_hit(logic [31:0] word);
    return word[3:0] != 4'd0;
  endfunction

  function automatic bit is_marker(logic [31:0] word);
    return word[3:0] == 4'd0 && word[19:16] == TYPE_MARKER;
  endfunction

  // WRITE LOG AND DAMAGE SELECTION
  task automatic record_write(logic [7:0] address, logic [31:0] word);
    buffer_write_t entry;
    bit chosen;

    entry.at = $realtime;
    entry.address = address;
    entry.data = word;
    buffer_writes[buffer].push_back(entry);
    if (buffer_unread[buffer][address])
      buffer_overwrites[buffer].push_back(entry);
    buffer_unread[buffer][address] = 1'b1;

    corrupt_mask[buffer][address] = 32'd0;
    case (corrupt_select[buffer])
      CORRUPT_NEXT_HIT: chosen = is_hit(word);
      CORRUPT_NEXT_MARKER: chosen = is_marker(word);
      CORRUPT_NEXT_TOT_ONE: chosen = is_hit(word) && word[3:0] == 4'd1;
      CORRUPT_NEXT_WORD: chosen = 1'b1;
      default: chosen = 1'b0;
    endcase
    if (chosen) begin
      corrupt_mask[buffer][address] = corrupt_bits[buffer];
      corrupt_reported[buffer][address] = 1'b0;
      corrupt_left[buffer]--;
      if (corrupt_left[buffer] <= 0)
        corrupt_select[buffer] = CORRUPT_NONE;
    end
  endtask

  // ACCESS GAPS
  // Neither the macro nor its model handles a read and a write of one word that come too
  // close, so the closest approach of the two ports is reported at the end of the run.
  realtime written_at [BUFFER_WORDS] = '{default: -1.0};
  realtime read_at [BUFFER_WORDS] = '{default: -1.0};
  realtime read_after_write = -1.0;
  realtime write_after_read = -1.0;

  function automatic realtime closer(realtime gap, realtime since);
    if (since < 0)
      return gap;
    if (gap < 0 || $realtime - since < gap)
      return $realtime - since;
    return gap;
  endfunction

  function automatic string gap_text(realtime gap);
    return gap < 0 ? "none" : $sformatf("%0.3f ns", gap);
  endfunction

  final begin
    if (buffer >= 0)
      note($sformatf("hit buffer %0d: closest read after a write of the word %s, closest write after a read %s",
                     buffer, gap_text(read_after_write), gap_text(write_after_read)));
  end

  // PORT A
  // The word logged is the one the kit stores: its old content merged with
  // the data under the bit mask, taken before the kit's write lands.
  always @(posedge a_clk) begin
    logic [31:0] merged;
    if (a_men === 1'b1 && a_wen === 1'b1 && !a_bist) begin
      merged = (stored(a_addr) & ~a_bm) | (a_din & a_bm);
      write_after_read = closer(write_after_read, read_at[a_addr]);
      written_at[a_addr] = $realtime;
      if (buffer < 0)
        take_index(merged[3:0] != 4'd0 ? int'(merged[19:17]) : int'(merged[6:4]));
      if (buffer >= 0)
        record_write(a_addr, merged);
    end
  end

  // PORT B
  always @(posedge b_clk) begin
    logic [31:0] word;
    corrupted_word_t entry;
    if (b_men === 1'b1 && b_wen === 1'b1) begin
      b_damage <= 32'd0;
    end else if (b_men === 1'b1 && b_ren === 1'b1) begin
      word = stored(b_addr);
      read_after_write = closer(read_after_write, written_at[b_addr]);
      read_at[b_addr] = $realtime;
      b_damage <= 32'd0;
      if (buffer >= 0 && !b_bist) begin
        buffer_unread[buffer][b_addr] = 1'b0;
        if (corrupt_mask[buffer][b_addr] != 32'd0) begin
          if (!corrupt_reported[buffer][b_addr]) begin
            entry.buffer = buffer;
            entry.address = b_addr;
            entry.data = word;
            entry.at = $realtime;
            corrupted_words.push_back(entry);
            corrupt_reported[buffer][b_addr] = 1'b1;
          end
          b_damage <= corrupt_mask[buffer][b_addr];
        end
      end
    end
  end

endmodule
