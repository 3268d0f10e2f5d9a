// Hit buffer of one double column, a two-port SRAM written on the core clock and read on the readout clock.
module hit_buffer (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_write_port_data;

  // The delay inputs must be tied to 1 by the macro's datasheet.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    // PORT A, WRITE
    .A_CLK(clk_write),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(unused_write_port_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'b0),

    // PORT B, READ
    .B_CLK(clk_read),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'b0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'b0),
    .B_BIST_DIN(32'b0),
    .B_BIST_BM(32'b0)
  );

endmodule
