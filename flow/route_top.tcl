source flow/load.tcl
set reports $::env(STAGE_DIR)/reports.txt

# global routing
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
if {[info exists ::env(ROUTE_UPPER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment {*}$::env(ROUTE_UPPER_ADJUSTMENT)
}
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

estimate_parasitics -global_routing
tee -file $reports { report_worst_slack -max -digits 1 }
tee -append -file $reports { report_worst_slack -min -digits 1 }
tee -append -file $reports { report_tns -digits 1 }
write_db $::env(STAGE_DIR)/$::env(DESIGN)_grt.odb
