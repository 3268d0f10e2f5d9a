foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)
set width 600
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} { set width $::env(FLOW_PICTURE_WIDTH) }
save_image -width $width $::env(FLOW_PICTURE)
