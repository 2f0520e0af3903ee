source flow/load.tcl
set out $::env(STAGE_DIR)/$::env(DESIGN)

# netlist and layout, written ahead of extraction, which drops the router's patches
write_verilog $out.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $out.pwr.v
write_def $out.def

# extracted parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out.spef
foreach corner $corners {
  read_spef -corner $corner $out.spef
}

# reports on extracted parasitics
set reports $::env(STAGE_DIR)/reports.txt
tee -file $reports { report_clock_skew -digits 1 }
tee -append -file $reports { report_worst_slack -max -digits 1 }
tee -append -file $reports { report_worst_slack -min -digits 1 }
tee -append -file $reports { report_tns -digits 1 }
tee -append -file $reports { report_design_area }
tee -append -file $reports { report_cell_usage }
tee -append -file $reports { report_check_types -max_slew -max_capacitance -max_fanout -violators }
tee -append -file $reports { report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end }
tee -append -file $reports { report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end }
tee -append -file $reports { report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 }
tee -append -file $reports { report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {fanout cap slew} -digits 1 }
