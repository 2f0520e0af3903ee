source flow/load.tcl
estimate_parasitics -placement

# electrical repair
repair_design
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $::env(STAGE_DIR)/reports.txt
tee -file $reports { report_worst_slack -max -digits 1 }
tee -append -file $reports { report_tns -digits 1 }
tee -append -file $reports { report_design_area }
tee -append -file $reports { report_cell_usage -verbose }
tee -append -file $reports { report_check_types -max_slew -max_capacitance -max_fanout -violators }
tee -append -file $reports { report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end }
tee -append -file $reports { report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {fanout cap slew} -digits 1 }

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
