source flow/viburnum/setup.tcl

# The release's functional SDC, which adds the ECO's constraints to the flow's
set sdc $::env(HANDOFF_SDC)
dict set sdc_modes func $sdc

# One corner a session, since a model written with several corners loaded takes the slow corner's
# delays at every corner.
set corner $::env(HANDOFF_CORNER)
set corners [list $corner]

# The flow times only slow and fast, so the macros' typical views are named here.
dict set macro_liberty typ [list $::env(VIBURNUM_ANALOG_PAD_LIB) \
    $pad_views/sg13g2_io_typ_1p2V_3p3V_25C_no_analog.lib \
    $::env(VIBURNUM_DOUBLE_COLUMN_TYP) \
    $kit_dir/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib]

# FUNCTIONAL MODE
load_stage eco
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

write_timing_model -corner $corner -library_name viburnum_$corner $::env(HANDOFF_LIBERTY)
