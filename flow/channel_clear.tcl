# The partial blockages that flow/pdn_top.tcl puts over the row channels for global placement are removed
# from the global stage's database, since detailed placement would take them for whole blockages (DPL-0036).
read_db $::env(STAGE_DIR)/$::env(DESIGN).odb
set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
  set density [$blockage getMaxDensity]
  if {$density > 0 && $density < 100} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed == 0} {
  error "channel_clear: no partial blockage found"
}
puts "channel_clear: $removed partial blockages removed"
write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
