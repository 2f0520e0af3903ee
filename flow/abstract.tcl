source flow/load.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN).lef
write_timing_model -library_name $::env(DESIGN)_ss $::env(STAGE_DIR)/$::env(DESIGN).lib
