/^  assign core_buffer_hold = ~core_hold_n;$/c\
  logic core_hold_late_n;\
\
  always_ff @(posedge clk_core or negedge both_running) begin\
    if (!both_running) begin\
      core_hold_late_n <= 1'b0;\
    end else begin\
      core_hold_late_n <= core_hold_n;\
    end\
  end\
\
  assign core_buffer_hold = ~(core_hold_late_n | (test_mode & both_running));
