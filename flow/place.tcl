source flow/load.tcl
estimate_parasitics -placement

# electrical repair
# The top's strips lie far apart, so its long nets are also buffered by length.
set repair_args {}
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  set repair_args [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
repair_design {*}$repair_args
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
