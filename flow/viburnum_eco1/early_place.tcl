source flow/viburnum/setup.tcl
load_stage pdn
run_hook after_constraints

# PLACEMENT FOR THE EARLY RUNS
# The early runs need the scan chains and their lockup latches, which the functional SDC names, and no
# timing. Timing-driven placement buffered the mask synchronizer between its two stages on this netlist,
# and the stitcher then stops on it, so this placement is driven by wire length alone.
global_placement -density 0.65

# SCAN CHAINS
source flow/viburnum/scan.tcl
stitch_scan_chains $build/scan_chains.txt
global_placement -incremental -density 0.65
detailed_placement
check_placement
save_stage place
