# Top placement: the shared stage, then the threshold mix

source $::env(FLOW_DIR)/place.tcl
source $flow(dir)/vt.tcl

recover_vt $place(slvt_aim) $place(vt_margin) $place(setup_margin) 0
estimate_parasitics -placement
report_vt_mix place

write_def $flow(build)/place/$flow(level).def
save_stage
