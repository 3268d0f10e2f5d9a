foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(FLOW_DEF)
save_image -width 600 $::env(FLOW_PICTURE)
