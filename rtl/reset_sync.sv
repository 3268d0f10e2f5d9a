// Reset synchronizer with asynchronous assertion and a test-mode bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // TEST MODE BYPASS
  // An OR instead of a mux, so the output cannot glitch as the input changes.
  // The stages are clear while rst_n_in is low, so in test mode the output
  // follows rst_n_in and scan controls every reset from the pin.
  assign rst_n_out = second_stage | (test_mode & rst_n_in);

endmodule
