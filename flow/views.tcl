# One corner a session, so that each view carries its own corner's clock-to-output.
source flow/load.tcl
read_spef $::env(FINAL_DIR)/$::env(DESIGN).spef
set tag [dict get {slow SS typical TT fast FF} $::env(CORNERS)]
write_timing_model -library_name $::env(DESIGN)_$tag $::env(STAGE_DIR)/$::env(DESIGN)_$tag.lib
if {$tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN)_bloated.lef
  write_abstract_lef $::env(STAGE_DIR)/$::env(DESIGN)_shapes.lef
}
