source flow/load.tcl
estimate_parasitics -placement

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $::env(STAGE_DIR)/reports.txt
tee -file $reports { report_clock_skew -digits 1 }
tee -append -file $reports { report_clock_min_period }
tee -append -file $reports { report_worst_slack -max -digits 1 }
tee -append -file $reports { report_worst_slack -min -digits 1 }
tee -append -file $reports { report_design_area }
tee -append -file $reports { report_cell_usage }
tee -append -file $reports { report_check_types -max_slew -max_capacitance -max_fanout -violators }
tee -append -file $reports { report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end }
tee -append -file $reports { report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end }
tee -append -file $reports { report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 }

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
