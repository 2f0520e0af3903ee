set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift flow view}} {
  error "ccf_top.sdc: no mode $mode"
}
set timing [expr {$mode eq "shift" ? "shift" : "func"}]

# core clock
set core_period [dict get {func 941 shift 10000} $timing]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# bus clock
set bus_period [dict get {func 4000 shift 10000} $timing]
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 28 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# crossings between clk and hclk
# Request and acknowledge pass two-flop synchronizers, and the command, data and response registers hold
# until the far side has seen the handshake. One core period bounds each bit against its qualifier, and hold
# has no meaning between the two asynchronous clocks.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# test controls
if {$mode eq "flow"} {
  # The flow's own mode leaves both controls free, so that repair sizes their nets and both the functional
  # and the scan paths are timed. Each sign-off mode holds them static by case analysis, so test_mode's own
  # paths through the reset bypass are not timed here, and scan_en counts from the edge (below).
  # The scan enable's paths into the hclk flops would count the core clock's latency against a bound that
  # ignores it, so they are left out.
  set_false_path -from [get_ports test_mode]
  set_false_path -from [get_ports scan_en] -to [get_clocks hclk]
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
# The hand-off views leave both clocks undriven, since the chip's own trees drive them.
set driven {}
foreach port $inputs {
  if {$mode ne "view" || [get_full_name $port] ni {clk hclk}} {
    lappend driven $port
  }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $driven
set_load 4 $outputs

# port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]
set test_budget [expr {0.4 * $core_period}]
set bus_test_budget [expr {0.4 * $bus_period}]

# input stream
set stream_budget [dict get {func 376 shift 4000} $timing]
set_input_delay {*}$core -max $stream_budget [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$core -max $stream_budget [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# output stream
set stream_budget [dict get {func 470 shift 4000} $timing]
set_input_delay {*}$core -max $stream_budget [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max $stream_budget [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

# ahb-lite
set bus_budget [dict get {func 1800 shift 4000} $timing]
set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hrdata* hresp}]
set_input_delay {*}$bus -max $bus_budget $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max $bus_budget $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# core reset
if {$timing eq "func"} {
  # The core reset is asynchronous to clk and enters a two-flop synchronizer, so only its delay to that
  # synchronizer is bounded, to one core period, and hold has no meaning.
  set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]
  if {$mode eq "flow"} {
    # Shift mode times the reset's hold from the port into the synchronizer, so the flow's mode repairs it.
    set_input_delay {*}$core -min 0 [get_ports rst_n]
  } else {
    set_false_path -hold -from [get_ports rst_n]
  }
} else {
  set_input_delay {*}$core -max $test_budget [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
}

# test
# The last chain holds the hclk flops, so its two ports are timed against hclk.
set chains [llength [get_ports scan_in*]]
set bus_chain [expr {$chains - 1}]
set control_budget [expr {$mode eq "flow" ? 0 : $test_budget}]
set_input_delay {*}$core -max $control_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
for {set chain 0} {$chain < $bus_chain} {incr chain} {
  set_input_delay {*}$core -max $test_budget [get_ports scan_in\[$chain\]]
  set_input_delay {*}$core -min 0 [get_ports scan_in\[$chain\]]
  set_output_delay {*}$core -max $test_budget [get_ports scan_out\[$chain\]]
  set_output_delay {*}$core -min 0 [get_ports scan_out\[$chain\]]
}
set_input_delay {*}$bus -max $bus_test_budget [get_ports scan_in\[$bus_chain\]]
set_input_delay {*}$bus -min 0 [get_ports scan_in\[$bus_chain\]]
set_output_delay {*}$bus -max $bus_test_budget [get_ports scan_out\[$bus_chain\]]
set_output_delay {*}$bus -min 0 [get_ports scan_out\[$bus_chain\]]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their own delays carry twice the derate.
foreach macro {fakeram7_64x28 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
