`ifndef TB_PKG_SV
`include "tb/tb_pkg.sv"
`endif

module pixel_frontend (
  output logic       disc,
  input  logic [3:0] trim,
  input  logic       mask,
  input  logic       test,
  input  logic [2:0] bias
);

  import tb_pkg::*;

  string path;
  int column = -1;
  int pixel = -1;
  int unplaced = -1;                                // own number while the name gives no place
  int superpixel = -1;
  int position = -1;
  int found[$];
  int here_column;
  int here_pixel;

  // PLACE IN THE MATRIX
  // The keys g_sp and g_px are read first. Without them the last two
  // bracketed indices are taken, and the double column follows g_dc, or is 0
  // where the name has none, as in a double column tested alone.
  initial begin
    path = $sformatf("%m");
    if (!contains(path, "__Vhsh") && !$test$plusargs("place_by_hits")) begin
      superpixel = index_after(path, "g_sp");
      position = index_after(path, "g_px");
      if (superpixel < 0 || position < 0) begin
        bracket_indices(path, found);
        if (found.size() >= 2) begin
          position = found[0];
          superpixel = found[1];
        end
      end
      column = index_after(path, "g_dc");
      if (column < 0)
        column = 0;
    end

    if (superpixel < 0 || position < 0 || column >= COLUMNS || PIXELS_PER_SUPERPIXEL * superpixel + position >= MAX_PIXELS) begin
      unplaced = unplaced_count++;
      column = -1;
    end else begin
      pixel = PIXELS_PER_SUPERPIXEL * superpixel + position;
      if (frontend_seen[column][pixel])
        fail($sformatf("front end %s takes the place of another", path));
      frontend_seen[column][pixel] = 1'b1;
      frontend_count++;
    end
  end

  // PINS SEEN BY THE TESTBENCH
  // Combinational on purpose: an event list in each of 256 instances costs
  // more simulation time than the rest of the testbench.
  always @* begin
    here_column = unplaced >= 0 ? placed_column[unplaced] : column;
    here_pixel = unplaced >= 0 ? placed_pixel[unplaced] : pixel;
    if (here_pixel >= 0) begin
      frontend_trim[here_column][here_pixel] = trim;
      frontend_mask[here_column][here_pixel] = mask;
      frontend_test[here_column][here_pixel] = test;
    end
  end

  assign disc = (unplaced >= 0 && placement_level[unplaced])
                || (here_pixel >= 0 && (disc_level[here_column][here_pixel] || (test && test_charge)));

endmodule
