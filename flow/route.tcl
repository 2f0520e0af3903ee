source flow/load.tcl
set reports $::env(STAGE_DIR)/reports.txt

# global routing
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
pin_access
# The top keeps a small overflow over its tile rows that the extra iterations do not remove in hours,
# so it goes on to detailed routing with it, and the router's markers show what is left.
# Its clock nets also drop the tree's double-spacing rule ahead of routing, since the router otherwise
# takes the rule off a few nets at a time in rounds of its extra iterations.
set allow_args {}
set iterations 50
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)]} {
  set allow_args -allow_congestion
  set iterations $::env(ROUTE_ALLOW_CONGESTION)
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
global_route {*}$allow_args -congestion_iterations $iterations -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# repair on global-route parasitics at both corners
estimate_parasitics -global_routing
set repair_args {}
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  set repair_args [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
# A level may repair slew and setup at global route with margins, where that estimate reads better than the
# extraction of the routed result.
if {[info exists ::env(ROUTE_SLEW_MARGIN)]} {
  lappend repair_args -slew_margin $::env(ROUTE_SLEW_MARGIN)
}
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 0}]
repair_design {*}$repair_args
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$allow_args
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$allow_args -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
tee -file $reports { report_worst_slack -max -digits 1 }
tee -append -file $reports { report_worst_slack -min -digits 1 }
tee -append -file $reports { report_tns -digits 1 }
write_db $::env(STAGE_DIR)/$::env(DESIGN)_grt.odb

# antennas, then detailed routing
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 10
if {[repair_antennas -ratio_margin 30]} {
  detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 -verbose 1
}
tee -append -file $reports { check_antennas }
write_db $::env(STAGE_DIR)/$::env(DESIGN)_drt.odb

# filler
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
