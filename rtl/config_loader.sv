// Turns each configuration write into one shift of the eight pixel chains.
module config_loader (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       config_write,
  input  logic [7:0] config_data,
  output logic       config_shift,
  output logic [7:0] config_in
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_shift <= 1'b0;
      config_in <= '0;
    end else begin
      config_shift <= config_write;
      if (config_write) begin
        config_in <= config_data;
      end
    end
  end

endmodule
