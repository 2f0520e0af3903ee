# flat design as flat_timing.tcl builds it, from the same variables
set ::flat_load_only 1
source [file join [file dirname [file normalize [info script]]] flat_timing.tcl]
set limit 100.0

# skew between launching and capturing registers
# This is the worst pair with a path between them, clock uncertainty and reconvergence credit included.
# The report's own command fails on -clocks in this OpenSTA build, so its inner command is called for clk.
set pairs {}
foreach check {setup hold} {
  sta::redirect_string_begin
  sta::report_clk_skew [get_clocks clk] [sta::scenes] $check 0 1
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {![regexp -line "^\\s*(-?\[0-9.\]+) $check skew" $text -> skew]} {
    error "clock skew: no $check skew of clk in the report"
  }
  dict set pairs $check $skew
}

# spread of the latency over every register of clk, top and tiles
# This figure is held to the limit, because the target bounds the tree across the whole die, and the
# pairs above see only registers that share a path. Each latency is midway between the early and the
# late arrival, so that the derates of the timing checks do not count as skew.
set latencies {}
foreach {edge pins} [list rise [all_registers -rise_clock clk -edge_triggered -clock_pins] \
                          fall [all_registers -fall_clock clk -edge_triggered -clock_pins]] {
  set offset [expr {$edge eq "rise" ? 0.0 : [sta::time_sta_ui [[sta::find_clock clk] time fall]]}]
  foreach pin $pins {
    set early [get_property $pin arrival_min_$edge]
    set late [get_property $pin arrival_max_$edge]
    lappend latencies [list [expr {($early + $late) / 2 - $offset}] [get_full_name $pin]]
  }
}
if {![llength $latencies]} {
  error "clock skew: clk reaches no register"
}
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0] earliest first
lassign [lindex $latencies end] latest last
set spread [expr {$latest - $earliest}]
puts [format "latency of clk over %d registers: %.1f ps at %s, %.1f ps at %s" \
  [llength $latencies] $earliest $first $latest $last]

# the whole-die figure again by tile, and the top's own registers
set groups {}
foreach tile $tiles {
  dict set groups [get_full_name $tile] {}
}
foreach entry $latencies {
  lassign $entry latency pin
  set group [lindex [split $pin /] 0]
  if {![dict exists $groups $group]} {
    set group ccf_top
  }
  dict lappend groups $group $latency
}
set file [open $reports/skew.txt w]
puts $file [format "%-20s %9s %9s %9s %9s" group registers earliest latest spread]
foreach group [lsort -dictionary [dict keys $groups]] {
  set values [dict get $groups $group]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $file [format "%-20s %9d %9.1f %9.1f %9.1f" $group [llength $values] $low $high [expr {$high - $low}]]
}
close $file
report_clock_latency -digits 1 >> $reports/skew.txt

# summary
set file [open $reports/skew_summary.txt w]
puts $file "corner $corner"
puts $file "mode $::env(SIGNOFF_MODE)"
puts $file "clk_registers [llength $latencies]"
puts $file "clk_latency_earliest_ps [format %.1f $earliest]"
puts $file "clk_latency_latest_ps [format %.1f $latest]"
puts $file "clk_latency_spread_ps [format %.1f $spread]"
puts $file "clk_setup_skew_ps [dict get $pairs setup]"
puts $file "clk_hold_skew_ps [dict get $pairs hold]"
puts $file "seconds [elapsed]"
puts $file "result [expr {$spread > $limit ? "FAIL" : "PASS"}]"
close $file
puts -nonewline [read [set file [open $reports/skew_summary.txt]]][close $file]
if {$spread > $limit} {
  error "clock skew: clk latency spreads [format %.1f $spread] ps over the design, above $limit ps"
}
