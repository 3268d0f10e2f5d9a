source constraints/double_column_func.sdc

# A port budget dropped, which leaves column_done unconstrained.
unset_output_delay -clock clk_core [get_ports column_done]

# An exception on a port that the design does not have.
set_false_path -from [get_ports shutter]
