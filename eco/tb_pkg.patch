--- a/tb/tb_pkg.sv	2026-12-21 21:17:18.955403874 +0000
+++ b/tb/tb_pkg.sv	2026-12-21 21:17:23.719520402 +0000
@@ -58,7 +58,10 @@
   localparam logic [6:0] ADDR_FRAME = 7'h06;
   localparam logic [6:0] ADDR_PARITY_ERRORS = 7'h07;
   localparam logic [6:0] ADDR_SCRATCH = 7'h08;
+  localparam logic [6:0] ADDR_BUFFER_MASK = 7'h09;
+  localparam logic [6:0] ADDR_REVISION = 7'h0A;
   localparam logic [15:0] CHIP_ID_VALUE = 16'h5652;
+  localparam logic [15:0] REVISION_VALUE = 16'd1;
 
   // SPECIFIED FIGURES
   localparam real READOUT_CYCLES_PER_WORD = 2.5;
