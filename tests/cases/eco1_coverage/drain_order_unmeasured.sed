/^  \/\/ UNMASKED BUFFERS$/i\
  // verilator coverage_off
/^  \/\/ MERGE DECISION$/i\
  // verilator coverage_on
