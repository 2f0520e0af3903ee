source flow/load.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# macro clock pins off the tree
# With the tiles and memories on its macro tree, the tree builder delays every register branch by the
# tiles' insertion delay and more (about 0.8 ns), and clocks the memories far from the flops that feed
# them. The macros get trees of their own instead, aligned with the registers once these are built.
set memories {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend memories $inst
    [$inst findITerm clk] disconnect
  } elseif {$master eq "ccf_tile"} {
    lappend tiles $inst
    [$inst findITerm clk] disconnect
  }
}

# clock trees
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# macro clock trees: a root buffer beside the clock pin, a buffer for each tile row or memory column,
# and one beside each macro's clock pin
source flow/macro_clock.tcl

set dbu [$block getDbUnitsPerMicron]
set macro_buffers {}
if {[llength $tiles] || [llength $memories]} {
  set clock_port [$block findBTerm clk]
  set port_box [$clock_port getBBox]
  set root [clock_buffer macro_clock_root BUFx12_ASAP7_75t_L [$clock_port getNet] [$port_box xMin] \
    [expr {[$port_box yMax] + 2 * $dbu}]]
  set root_net [[$root findITerm Y] getNet]

  # tiles by row, buffered under the row and under each clock pin
  set groups {}
  foreach tile $tiles {
    dict lappend groups tile_row[[$tile getBBox] yMin] $tile
  }
  # memories by column, buffered beside the column and west of each clock pin
  foreach memory $memories {
    dict lappend groups memory_column[[$memory getBBox] xMin] $memory
  }
  set group_index 0
  dict for {group members} $groups {
    set points [lmap inst $members {lrange [[$inst findITerm clk] getAvgXY] 1 2}]
    set mean_x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points])}]
    set mean_y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points])}]
    if {[string match tile* $group]} {
      set row_y [[[lindex $members 0] getBBox] yMin]
      set group_buffer [clock_buffer macro_clock_group$group_index BUFx12_ASAP7_75t_L $root_net $mean_x \
        [expr {$row_y - 4 * $dbu}]]
    } else {
      set group_buffer [clock_buffer macro_clock_group$group_index BUFx12_ASAP7_75t_L $root_net \
        [expr {$mean_x - 4 * $dbu}] $mean_y]
    }
    foreach inst $members {
      lassign [[$inst findITerm clk] getAvgXY] found x y
      if {[string match tile* $group]} {
        set y [expr {[[$inst getBBox] yMin] - 3 * $dbu}]
      } else {
        set x [expr {$x - 2 * $dbu}]
      }
      set buffer [clock_buffer macro_clock_[llength $macro_buffers] BUFx8_ASAP7_75t_L [[$group_buffer findITerm Y] getNet] $x $y]
      [$inst findITerm clk] connect [[$buffer findITerm Y] getNet]
      lappend macro_buffers [list $inst $buffer]
    }
    incr group_index
  }

  # repeaters on the long macro clock nets
  # The register nets already have theirs from the tree builder, at its own length. A second pass at 100 um
  # put 84 repeaters on register nets after the tree was balanced.
  repair_clock_nets
}

# leaf nets split by place
# Over the tiles there are no rows, so the legalizer moves a leaf buffer into the nearest channel, which is
# often not the channel of its registers: broadcast column registers were driven across a whole tile row
# (120 um, 200 ps of clock slew at TT). Each group of registers away from its driver gets a copy of the
# driver beside it, fed from the driver's own input, so that the level count stays the same. A register
# alone on a net counts as a group of its own, since a repeater of the tree builder can end far from its only
# register (u_regs/tbl_we, 102 um, and 110 ps of slew at sign-off, in run X1), and a driver left with no
# load goes.
proc register_pin {iterm} {
  return [expr {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc clone_driver {driver x y} {
  set block [ord::get_db_block]
  set index [incr ::clones]
  set clone [odb::dbInst_create $block [$driver getMaster] [$driver getName]_copy$index]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set output [odb::dbNet_create $block [$driver getName]_copy${index}_out]
  $output setSigType CLOCK
  [clock_output $clone] connect $output
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  return $clone
}

set ::clones 0
set ::group_buffers 0
set reach [expr {25 * $dbu}]
set split_nets 0
set removed_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [net_driver $net]] eq ""
      || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[register_pin $iterm]} {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
  }
  if {![llength $points]} {
    continue
  }

  # groups of registers within reach of their first member, in order of x
  set points [lsort -integer -index 0 $points]
  set groups {}
  while {[llength $points]} {
    lassign [lindex $points 0] seed_x seed_y
    set members {}
    set rest {}
    foreach point $points {
      lassign $point x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
        lappend members $point
      } else {
        lappend rest $point
      }
    }
    lappend groups $members
    set points $rest
  }

  # the group nearest the driver keeps it if within reach, every other group gets a copy
  lassign [[clock_output $driver] getAvgXY] found driver_x driver_y
  set nearest ""
  set nearest_distance ""
  set centres {}
  foreach members $groups {
    set count [llength $members]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / double($count))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double($count))}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend centres [list $x $y]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [expr {[llength $centres] - 1}]
      set nearest_distance $distance
    }
  }
  if {$nearest_distance > $reach} {
    set nearest -1
  }
  if {[llength $groups] == 1 && $nearest == 0} {
    continue
  }
  # A copy far from the driver's own source would stretch the net ahead of it across a tile, so such a group
  # gets a buffer of its own behind the driver instead, one level deeper, which the register rounds below
  # balance.
  set source [net_driver [[clock_input $driver] getNet]]
  set source_distance ""
  if {$source ne ""} {
    lassign [[clock_output $source] getAvgXY] found source_x source_y
    set source_distance [expr {abs($source_x - $driver_x) + abs($source_y - $driver_y)}]
  }
  set index -1
  foreach members $groups centre $centres {
    if {[incr index] == $nearest} {
      continue
    }
    lassign $centre x y
    if {$source ne "" && abs($x - $source_x) + abs($y - $source_y) <= $source_distance + $reach} {
      set copy [clone_driver $driver $x $y]
    } else {
      set copy [clock_buffer [$driver getName]_group[incr ::clones] BUFx8_ASAP7_75t_L \
        [[clock_output $driver] getNet] $x $y]
      incr ::group_buffers
    }
    foreach point $members {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect [[clock_output $copy] getNet]
    }
  }
  incr split_nets
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_drivers
  }
}
puts "cts: $split_nets leaf nets split, [expr {$::clones - $::group_buffers}] driver copies and $::group_buffers group buffers,\
  $removed_drivers drivers left with no load removed"

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# test controls as buffer trees
# The placement's repair strings the scan enable through chains of buffers across the die, and the gate
# copies above join their enables to the original nets, so the controls get trees by place and every other
# net its repair again.
source flow/high_fanout.tcl
buffer_tree scan_en BUFx4_ASAP7_75t_L 24
buffer_tree test_mode BUFx4_ASAP7_75t_L 24
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
estimate_parasitics -placement

# clock arrival midway between early and late at the slow corner, as the registers' mean counts it
proc slow_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk slow]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk slow]]
}

# output arrivals of the clock buffers and gates, taken once a round since edits leave them stale
proc tree_arrivals {} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [set inst [net_driver $net]] eq ""} {
      continue
    }
    set name [$inst getName]/[[[clock_output $inst] getMTerm] getName]
    if {![catch {get_pins $name} pin] && [llength $pin] && [set arrival [slow_arrival $pin]] ne ""} {
      dict set arrivals $inst $arrival
    }
  }
  set ::tree_arrivals $arrivals
}

proc output_arrival {inst} {
  if {![dict exists $::tree_arrivals $inst]} {
    return ""
  }
  return [dict get $::tree_arrivals $inst]
}

# the top's registers by leaf driver, with their slow latencies
proc register_leaves {} {
  lassign [::clock_arrival::measure clk] name pins means
  set leaves {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "" && [dict exists $corners slow]} {
      dict lappend leaves $driver [list $iterm [sta::time_sta_ui [dict get $corners slow]]]
    }
  }
  return $leaves
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc percentile {values share} {
  set values [lsort -real $values]
  return [lindex $values [expr {min([llength $values] - 1, int([llength $values] * $share))}]]
}

# the ancestor of inst within reach that gains the most up to limit, never above a clock gate
proc earlier_source {inst point limit reach} {
  set here [output_arrival $inst]
  lassign $point x y
  set best ""
  set best_gain 0.0
  while {$here ne "" && ![string match ICG* [[$inst getMaster] getName]]} {
    set inst [net_driver [[clock_input $inst] getNet]]
    if {$inst eq "" || [set arrival [output_arrival $inst]] eq ""} {
      break
    }
    set gain [expr {$here - $arrival}]
    if {$gain > $limit} {
      break
    }
    lassign [[clock_output $inst] getAvgXY] found source_x source_y
    if {abs($source_x - $x) + abs($source_y - $y) <= $reach && $gain > $best_gain} {
      set best $inst
      set best_gain $gain
    }
  }
  return [list $best $best_gain]
}

# a BUFx4 of its own for some of a net's registers, at their centroid
proc register_stage {driver registers index} {
  set points [lmap iterm $registers {lrange [$iterm getAvgXY] 1 2}]
  set x [expr {round([mean [lmap point $points {lindex $point 0}]])}]
  set y [expr {round([mean [lmap point $points {lindex $point 1}]])}]
  set stage [clock_buffer [$driver getName]_split$index BUFx4_ASAP7_75t_L [[clock_output $driver] getNet] $x $y]
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect [[$stage findITerm Y] getNet]
  }
  return $stage
}

# register branches balanced at the slow corner
# The tree builder balances the clock gates' subtrees against the ungated tree by whole delay buffers ahead
# of each gate, and the gates' own subtrees are uneven, so registers ended 210 ps apart. Late branches give
# up delay buffers or take the clock from an earlier buffer nearby, early leaf buffers and early registers
# get BUFx4 stages, until every register is within 25 ps of a target at the 90th percentile of the leaves.
# The tile keeps the tree builder's tree.
if {[llength $tiles]} {
  set step 24.0
  set leaves [register_leaves]
  set leaf_means [dict map {leaf entries} $leaves {mean [lmap entry $entries {lindex $entry 1}]}]
  set target [percentile [dict values $leaf_means] 0.9]

  # late branches
  set heads [list [$block findInst clkbuf_regs_0_clk]]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend heads $inst
    }
  }
  set branches {}
  dict for {leaf entries} $leaves {
    set inst $leaf
    while {$inst ne "" && $inst ni $heads} {
      set inst [net_driver [[clock_input $inst] getNet]]
    }
    if {$inst ne ""} {
      dict lappend branches $inst {*}[lmap entry $entries {lindex $entry 1}]
    }
  }
  set moved 0
  tree_arrivals
  dict for {head latencies} $branches {
    set excess [expr {[percentile $latencies 0.99] - $target}]
    set input [clock_input $head]
    while {$excess > $step / 2} {
      set net [$input getNet]
      set driver [net_driver $net]
      if {$driver eq "" || ![string match *delaybuf* [$driver getName]]} {
        break
      }
      $input disconnect
      $input connect [[clock_input $driver] getNet]
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      set excess [expr {$excess - $step}]
      incr moved
    }
    set parent [net_driver [$input getNet]]
    if {$excess > $step / 2 && $parent ne ""} {
      set point [lrange [$input getAvgXY] 1 2]
      lassign [earlier_source $parent $point [expr {$excess + 6.0}] [expr {40 * $dbu}]] source gain
      if {$source ne ""} {
        $input disconnect
        $input connect [[clock_output $source] getNet]
        incr moved
      }
    }
  }
  puts [format "cts: register target %.1f ps, %d late branches moved earlier" $target $moved]
  detailed_placement
  estimate_parasitics -placement

  # early leaf buffers
  # A stage first takes a step of 24 ps, and later rounds add one where a leaf is still early. A driver of
  # other clock cells too gets a stage of its own for its registers.
  set stages 0
  for {set round 0} {$round < 4} {incr round} {
    set added 0
    dict for {leaf entries} [register_leaves] {
      set early [expr {$target - [mean [lmap entry $entries {lindex $entry 1}]]}]
      if {$early <= $step / 2} {
        continue
      }
      set count [expr {$round == 0 ? int($early / $step + 0.5) : 1}]
      set registers [lmap entry $entries {lindex $entry 0}]
      foreach iterm [[[clock_output $leaf] getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] || $iterm in $registers || ![regexp {^(BUF|ICG)} $master]} {
          continue
        }
        if {[[clock_output [$iterm getInst]] getNet] ne "NULL"} {
          set leaf [register_stage $leaf $registers [incr stages]]
          incr count -1
          incr added
          break
        }
      }
      for {set index 0} {$index < $count} {incr index} {
        delay_stage $leaf [incr stages]
        incr added
      }
    }
    puts "cts: register round $round, $added stages added"
    if {!$added} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }

  # single registers still off the target
  for {set round 0} {$round < 2} {incr round} {
    set fixed 0
    set leaves [register_leaves]
    tree_arrivals
    dict for {leaf entries} $leaves {
      foreach entry $entries {
        lassign $entry iterm latency
        set off [expr {$latency - $target}]
        if {$off < -25.0} {
          set stage [register_stage $leaf [list $iterm] [incr stages]]
          for {set index 1} {$index < int(-$off / $step + 0.5)} {incr index} {
            delay_stage $stage [incr stages]
          }
          incr fixed
        } elseif {$off > 25.0} {
          set point [lrange [$iterm getAvgXY] 1 2]
          lassign [earlier_source $leaf $point [expr {$off + 6.0}] [expr {80 * $dbu}]] source gain
          if {$source ne ""} {
            $iterm disconnect
            $iterm connect [[clock_output $source] getNet]
            incr fixed
          }
        }
      }
    }
    puts "cts: register round [expr {$round + 4}], $fixed single registers moved"
    if {!$fixed} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}

if {[llength $macro_buffers]} {
  align_macro_clocks $macro_buffers $tiles -placement 0 "" cts
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
# Setup repair holds scan_en low, since its paths into the clock gates and the hclk flops exist in neither
# sign-off mode. Hold repair leaves it free, so that both modes' hold paths are repaired.
detailed_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -allow_setup_violations
# A scan enable group that joins a far pin (a tile's scan_en, the reset synchronizer) still had 360 ps of
# slew after the gate rounds, so the nets are repaired once more.
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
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

# clock window over the top's and the tiles' registers
set file [open $reports a]
lassign [::clock_arrival::measure clk] name pins means
foreach corner {slow fast} {
  set latencies [lmap corners [dict values $pins] {sta::time_sta_ui [dict get $corners $corner]}]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  set window {0 0}
  if {[llength $tiles]} {
    set window [view_window [lindex $::env(BLOCK_LIBS_[string toupper $corner]) 0]]
  }
  foreach inst [concat $tiles $memories] {
    set arrival [corner_arrival [get_pins [$inst getName]/clk] $corner]
    set offsets {0 0}
    if {$inst in $tiles} {
      set offsets $window
    }
    set low [expr {min($low, $arrival + [lindex $offsets 0])}]
    set high [expr {max($high, $arrival + [lindex $offsets 1])}]
  }
  puts $file [format "clk window %s: top registers %.1f to %.1f, mean %.1f; with tiles and memories %.1f to %.1f, spread %.1f ps" \
    $corner [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    [sta::time_sta_ui [dict get $means $corner]] $low $high [expr {$high - $low}]]
}
close $file

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
