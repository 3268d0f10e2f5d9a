set design viburnum
set build $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_lib_dir $kit_dir/sg13g2_stdcell/lib

# CORNERS
# Setup is judged at the first corner and hold at the last.
set corners {slow fast}
set kit_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# MACROS
# Pads, the SRAMs and the eight double columns. The analog pad has a view of its
# own, since the kit's arc for it is unusable, and the kit's pad libraries are
# read from copies without that cell.
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set column_master double_column
set macro_lefs [list \
    $platform_dir/lef/sg13g2_io.lef \
    $kit_dir/sg13g2_sram/lef/$sram_master.lef \
    $::env(VIBURNUM_DOUBLE_COLUMN_LEF)]
set pad_views [file dirname $::env(VIBURNUM_ANALOG_PAD_LIB)]
set macro_liberty [dict create \
    slow [list $::env(VIBURNUM_ANALOG_PAD_LIB) \
        $pad_views/sg13g2_io_slow_1p08V_3p0V_125C_no_analog.lib \
        $::env(VIBURNUM_DOUBLE_COLUMN_SLOW) \
        $kit_dir/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $::env(VIBURNUM_ANALOG_PAD_LIB) \
        $pad_views/sg13g2_io_fast_1p32V_3p6V_m40C_no_analog.lib \
        $::env(VIBURNUM_DOUBLE_COLUMN_FAST) \
        $kit_dir/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]

# CONSTRAINTS
set sdc constraints/viburnum_func_160.sdc
set sdc_modes {func constraints/viburnum_func_160.sdc shift constraints/viburnum_shift.sdc}

# Both modes are timed from the clock tree on, so that repair also sees the chains' hold paths. The
# functional mode keeps the corners' own scenes, and shift mode gets a scene for each corner.
proc read_modes {} {
    dict for {mode file} $::sdc_modes { read_sdc -mode $mode $file }
    set scenes [lmap scene [sta::scenes] { $scene name }]
    foreach corner $::corners {
        if {"shift_$corner" in $scenes} continue
        set libraries [list $::kit_lib_dir/sg13g2_stdcell_[dict get $::kit_corners $corner].lib {*}[dict get $::macro_liberty $corner]]
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    set_mode func
}

# CELLS
# Pads are placed by the floorplan and clock gates by the RTL, never by repair.
set dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# ROUTING
# Signals stay on Metal2 to Metal5, and only Metal5 crosses the SRAMs.
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set sram_blocked_layers {Metal1 Metal2 Metal3 Metal4}

source flow/common/platform.tcl
source flow/common/stage.tcl
source flow/common/reports.tcl
source flow/common/checks.tcl
