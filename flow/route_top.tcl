source flow/load.tcl
set reports $::env(STAGE_DIR)/reports.txt

# global routing
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
pin_access
# The router takes the tree's double-spacing rule off a few clock nets in each extra iteration, so the
# rule is dropped ahead of routing.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
# The extra iterations leave an overflow over the tile rows that does not clear in hours, so the top goes
# on to detailed routing with it, and the router's markers show what is left.
set congestion_args [list -allow_congestion -congestion_iterations $::env(ROUTE_ALLOW_CONGESTION)]
# Resistance-aware routing keeps the long nets off M2 and M3, which have three to four times the
# resistance of M6 and M7.
global_route {*}$congestion_args -resistance_aware -congestion_report_file $::env(STAGE_DIR)/congestion.rpt \
  -verbose

# Timing is repaired after detailed routing, on extracted parasitics (flow/eco_top.tcl). Repair here on
# global-route parasitics reroutes each changed net at once, and ran for over 30 minutes without a pass.
estimate_parasitics -global_routing
tee -file $reports { report_worst_slack -max -digits 1 }
tee -append -file $reports { report_worst_slack -min -digits 1 }
tee -append -file $reports { report_tns -digits 1 }
set_case_analysis 0 [get_ports scan_en]
tee -append -file $reports { report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end }
unset_case_analysis [get_ports scan_en]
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
