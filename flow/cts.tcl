source flow/load.tcl
estimate_parasitics -placement

# clock tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# register groups balanced at both corners
# The tree builder balances the clock gates' subtrees against each other only by whole BUFx12 delay buffers
# ahead of the gates, shared between gates of unequal depth, so the registers ended about 80 ps apart at the
# slow corner. Each gate's registers, and each ungated register, form a group. A group late against the
# target takes the clock from an earlier buffer up its chain, an early one gets BUFx4 stages ahead of its
# gate, and the size of each gate and of its last stage then trims the group's mean at both corners.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the clock pin that heads a register's group: its nearest clock gate's, or its own
proc group_head {iterm} {
  set inst [net_driver [$iterm getNet]]
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [clock_input $inst]
    }
    set input [clock_input $inst]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set inst [net_driver [$input getNet]]
  }
  return $iterm
}

# heads with their registers' clock pins
proc register_groups {} {
  lassign [::clock_arrival::measure clk] name pins means
  set groups {}
  foreach pin [dict keys $pins] {
    dict lappend groups [group_head [sta::sta_to_db_pin $pin]] $pin
  }
  return $groups
}

# mean latency of a group at each corner, ahead of its target
proc group_offsets {pins} {
  sta::worst_slack_cmd max
  set offsets {}
  foreach corner {slow fast} {
    set latencies {}
    foreach pin $pins {
      set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      lappend latencies [sta::time_sta_ui [dict get $found clk $corner]]
    }
    lappend offsets [expr {[mean $latencies] - [dict get $::balance_target $corner]}]
  }
  return $offsets
}

# offsets in slow-corner ps, the worse corner counting
proc group_error {offsets} {
  lassign $offsets slow fast
  return [expr {max(abs($slow), abs($fast) * $::balance_scale)}]
}

proc output_arrival {inst} {
  set pin [get_pins [$inst getName]/[[[clock_output $inst] getMTerm] getName]]
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk slow]]
}

# a BUFx4 stage ahead of a head, placed beside it
proc head_stage {head} {
  set block [ord::get_db_block]
  set net [$head getNet]
  set index [incr ::balance_stages]
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_balance_$index]
  [$stage findITerm A] connect $net
  set output [odb::dbNet_create $block clock_balance_${index}_out]
  $output setSigType CLOCK
  [$stage findITerm Y] connect $output
  $head disconnect
  $head connect $output
  lassign [$head getAvgXY] found x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  return $stage
}

# buffers left without loads taken out, up the chain
proc remove_unloaded {net} {
  while {[llength [$net getITerms]] == 1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[clock_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# A late head takes its clock from the buffer up its chain whose output comes closest to the gain wanted,
# within reach of the head, and an own stage right ahead of it is taken out first.
proc earlier_source {head excess reach} {
  set net [$head getNet]
  set driver [net_driver $net]
  if {$driver ne "" && [string match clock_balance_* [$driver getName]] && [llength [$net getITerms]] == 2} {
    set upstream [[clock_input $driver] getNet]
    $head disconnect
    $head connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return 1
  }
  if {$driver eq "" || [set here [output_arrival $driver]] eq ""} {
    return 0
  }
  lassign [$head getAvgXY] found x y
  set best ""
  set best_miss $excess
  set inst $driver
  while {![string match ICG* [[$inst getMaster] getName]]} {
    set net [[clock_input $inst] getNet]
    set inst [net_driver $net]
    if {$inst eq "" || [set arrival [output_arrival $inst]] eq ""} {
      break
    }
    set miss [expr {abs($excess - ($here - $arrival))}]
    lassign [[clock_output $inst] getAvgXY] found source_x source_y
    if {abs($source_x - $x) + abs($source_y - $y) <= $reach && $miss < $best_miss} {
      set best $inst
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    return 0
  }
  set old [$head getNet]
  $head disconnect
  $head connect [[clock_output $best] getNet]
  remove_unloaded $old
  return 1
}

# The target is the registers' median group mean, so that most registers keep their branch.
set groups [register_groups]
set ::balance_target {slow 0.0 fast 0.0}
set ::balance_stages 0
set weighted {}
set half 0
dict for {head pins} $groups {
  lappend weighted [list [group_offsets $pins] [llength $pins]]
  incr half [llength $pins]
}
set half [expr {$half / 2}]
foreach corner {slow fast} index {0 1} {
  set total 0
  foreach item [lsort -real -index [list 0 $index] $weighted] {
    incr total [lindex $item 1]
    if {$total >= $half} {
      dict set ::balance_target $corner [lindex $item 0 $index]
      break
    }
  }
}
set ::balance_scale [expr {[dict get $::balance_target slow] / [dict get $::balance_target fast]}]
set step 24.0
puts [format "cts: %d register groups, target %.1f ps slow and %.1f ps fast" [dict size $groups] \
  [dict get $::balance_target slow] [dict get $::balance_target fast]]

# whole stages, first by the count needed and then one at a time
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  set worst 0.0
  dict for {head pins} [register_groups] {
    lassign [group_offsets $pins] slow fast
    set worst [expr {max($worst, abs($slow))}]
    if {$slow < -$step / 2} {
      set count [expr {$round == 0 ? int(-$slow / $step + 0.5) : 1}]
      for {set index 0} {$index < $count} {incr index} {
        head_stage $head
      }
      incr changed
    } elseif {$slow > $step / 2} {
      incr changed [earlier_source $head $slow [expr {40 * $dbu}]]
    }
  }
  puts [format "cts: balance round %d, groups up to %.1f ps off at the slow corner, %d changed" $round $worst $changed]
  if {!$changed} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# trim by the size of each gate and of the stage ahead of it
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L}
set stage_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set worst 0.0
dict for {head pins} [register_groups] {
  set best_error [group_error [group_offsets $pins]]
  set cells {}
  if {[string match ICG* [[[$head getInst] getMaster] getName]]} {
    lappend cells [list [$head getInst] $gate_sizes]
  }
  set driver [net_driver [$head getNet]]
  if {$driver ne "" && [string match clock_balance_* [$driver getName]]} {
    lappend cells [list $driver $stage_sizes]
  }
  foreach item $cells {
    lassign $item inst sizes
    if {$best_error <= 3.0} {
      break
    }
    set best [[$inst getMaster] getName]
    foreach size $sizes {
      if {$size eq $best} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $size]
      set error [group_error [group_offsets $pins]]
      if {$error < $best_error} {
        set best $size
        set best_error $error
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  set worst [expr {max($worst, $best_error)}]
}
puts [format "cts: %d balance stages added, groups within %.1f ps of the target after sizing" $::balance_stages $worst]
detailed_placement
estimate_parasitics -placement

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
# The kit's HB delay cells fall under the platform's xp bar. Freed for hold repair alone they halved the
# hold buffers that the neighbour inputs' early arrival needs (run T12), and no other repair may take them.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_L]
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
