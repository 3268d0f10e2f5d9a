// Pixel analog front end, kept as a black box for its own layout and abstract.
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
(* blackbox *)
module pixel_frontend (
  output logic       disc,
  input  logic [3:0] trim,
  input  logic       mask,
  input  logic       test,
  input  logic [2:0] bias
);
endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNDRIVEN */
