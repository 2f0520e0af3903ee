set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift flow view}} {
  error "ccf_tile.sdc: no mode $mode"
}
set timing [expr {$mode eq "shift" ? "shift" : "func"}]

# core clock
set period [dict get {func 941 shift 10000} $timing]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test controls
if {$mode eq "flow"} {
  # The flow's own mode leaves both controls free, so that repair sizes their nets and both the functional
  # and the scan paths are timed. Each sign-off mode holds them static by case analysis, so test_mode's own
  # paths through the reset bypass are not timed here, and scan_en counts from the edge (below).
  set_false_path -from [get_ports test_mode]
} elseif {$mode in {func view}} {
  # functional mode: clock gates follow their enables and every reset passes its synchronizer
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # scan shift: every flop shifts and the reset synchronizers are bypassed
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set inputs [get_ports -filter "direction == input" *]
set outputs [get_ports -filter "direction == output" *]
# The hand-off views leave the clock undriven, since the top's own tree drives it.
set driven {}
foreach port $inputs {
  if {$mode ne "view" || [get_full_name $port] ne "clk"} {
    lappend driven $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven
set_load 4 $outputs

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [dict get {func 376 shift 4000} $timing]

# broadcast, configuration and freeze
set feed [get_ports {bcast_* thr_s* thr_c* tile_id* stall}]
set_input_delay {*}$outside -max $budget $feed
set_input_delay {*}$outside -min 0 $feed

# cluster records
set_input_delay {*}$outside -max $budget [get_ports clu_ready]
set_input_delay {*}$outside -min 0 [get_ports clu_ready]
set_output_delay {*}$outside -max $budget [get_ports {clu_valid clu_data*}]
set_output_delay {*}$outside -min 0 [get_ports {clu_valid clu_data*}]

# neighbour tiles
set ring_inputs [get_ports {ring_north_* ring_south_* ring_west_* ring_east_*}]
set ring_outputs [get_ports {north_* south_* west_* east_*}]
set_input_delay {*}$outside -max $budget $ring_inputs
# Neighbour values run from one tile's register to the next tile's, on two tile clock trees that can stand
# about 32 ps apart, so the tile adds the hold delay that a register-to-register path across the channel lacks.
set_input_delay {*}$outside -min -40 $ring_inputs
set_output_delay {*}$outside -max $budget $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# reset
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# test
set control_budget [expr {$mode eq "flow" ? 0 : $budget}]
set_input_delay {*}$outside -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
