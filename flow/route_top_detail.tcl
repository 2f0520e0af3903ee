source flow/load.tcl
set reports $::env(STAGE_DIR)/reports.txt

# repair on global-route parasitics
# This runs in a session of its own. Right after the full global route in one session, repair_design had
# not ended after 20 minutes, where the whole repair took four from the written database.
# Setup repair holds scan_en low, since its paths into the clock gates and the hclk flops exist in neither
# sign-off mode. Hold repair leaves it free, so that both modes' hold paths are repaired.
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
if {[info exists ::env(ROUTE_UPPER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment {*}$::env(ROUTE_UPPER_ADJUSTMENT)
}
set congestion_args [list -allow_congestion -congestion_iterations $::env(ROUTE_ALLOW_CONGESTION)]
estimate_parasitics -global_routing
global_route -start_incremental

# On run T8 the global-route report had no slew violator, and the routed top had 12 pins over 320 ps (up
# to 403 ps), so the design is repaired with margins.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin 20 -cap_margin 20
# Buffer removal is skipped: on the clock tree of run C12 its first move stopped the incremental global
# route twice with GRT-0228 (an edge usage of 65535, below zero), and without it setup repair ran through.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental {*}$congestion_args -congestion_report_file $::env(STAGE_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
tee -append -file $reports { report_worst_slack -max -digits 1 }
tee -append -file $reports { report_worst_slack -min -digits 1 }
tee -append -file $reports { report_tns -digits 1 }
set_case_analysis 0 [get_ports scan_en]
tee -append -file $reports { report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end }
unset_case_analysis [get_ports scan_en]
tee -append -file $reports { report_check_types -max_slew -max_capacitance -max_fanout -violators -max_count 20 }
write_db $::env(STAGE_DIR)/$::env(DESIGN)_repair.odb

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
