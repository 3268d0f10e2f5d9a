// Waveform dump of the chip under the testbench, for the next-state activity.
module next_state_dump;

  string path;

  initial begin
    if (!$value$plusargs("dump=%s", path)) begin
      $fatal(1, "next_state_dump: no +dump=FILE given");
    end
    $dumpfile(path);
    $dumpvars(0, viburnum_tb.dut);
  end

endmodule

bind viburnum_tb next_state_dump u_next_state_dump ();
