set design double_column
set build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# CORNERS
# Setup is judged at the first corner and hold at the last.
set corners {slow fast}
set kit_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# MACROS
set macro_lefs {views/pixel_frontend.lef}
set macro_liberty {
    slow {views/pixel_frontend_slow_1p08V_125C.lib}
    typ {views/pixel_frontend_typ_1p20V_25C.lib}
    fast {views/pixel_frontend_fast_1p32V_m40C.lib}
}
set frontend_master pixel_frontend

# CONSTRAINTS
set sdc constraints/double_column_func_160.sdc
set sdc_modes {func constraints/double_column_func_160.sdc shift constraints/double_column_shift.sdc}

# CELLS
# Repair adds no clock gates, which come from the RTL, and none of the cells that the platform bars:
# hold cells of other supplies, one flop size, diodes and fill.
set dont_use {sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set scan_flops {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set clock_gate_master sg13g2_slgcp_1

# ROUTING
# Signals route on Metal2 to Metal5, since Metal1 carries the rails and the cells' pins. TopMetal1
# carries the supply, and TopMetal2 belongs to the top.
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set supply_layer TopMetal1

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
