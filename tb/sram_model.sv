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
  logic [31:0] memory [0:BUFFER_WORDS-1];
  logic [31:0] a_read;
  logic [31:0] b_read;

  // WHICH BUFFER
  // A hashed instance name gives no index, and then the first word written
  // names the double column, which trusts the end of column's field.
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

  // BIST MULTIPLEXERS
  wire a_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0] a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  wire b_clk = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0] b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  function automatic bit is_hit(logic [31:0] word);
    return word[3:0] != 4'd0;
  endfunction

  function automatic bit is_marker(logic [31:0] word);
    return word[3:0] == 4'd0 && word[19:16] == TYPE_MARKER;
  endfunction

  // Each write is logged, and a word chosen through the package is marked
  // so that every read of it comes back damaged until it is written again.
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

  // PORT A
  always @(posedge a_clk) begin
    logic [31:0] merged;
    if (a_men && a_wen) begin
      merged = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
      memory[a_addr] <= merged;
      if (a_ren)
        a_read <= merged;
      if (buffer < 0 && A_BIST_EN !== 1'b1)
        take_index(merged[3:0] != 4'd0 ? int'(merged[19:17]) : int'(merged[6:4]));
      if (buffer >= 0 && A_BIST_EN !== 1'b1)
        record_write(a_addr, merged);
    end else if (a_men && a_ren) begin
      a_read <= memory[a_addr];
    end
  end

  // PORT B
  always @(posedge b_clk) begin
    logic [31:0] merged;
    logic [31:0] word;
    corrupted_word_t entry;
    if (b_men && b_wen) begin
      merged = (memory[b_addr] & ~b_bm) | (b_din & b_bm);
      memory[b_addr] <= merged;
      if (b_ren)
        b_read <= merged;
    end else if (b_men && b_ren) begin
      word = memory[b_addr];
      if (buffer >= 0) begin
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
          word = word ^ corrupt_mask[buffer][b_addr];
        end
      end
      b_read <= word;
    end
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
