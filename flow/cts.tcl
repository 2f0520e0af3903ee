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
proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# a delay stage ahead of a buffer's input, placed beside it
proc delay_stage {buffer index} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  lassign [$buffer getLocation] x y
  set stage [clock_buffer [$buffer getName]_delay$index BUFx4_ASAP7_75t_L $net $x $y]
  $input disconnect
  $input connect [[$stage findITerm Y] getNet]
  return $stage
}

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
  repair_clock_nets -max_wire_length 100
}

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# macro trees aligned with the registers: delay stages ahead of each macro's buffer until the macro, at its
# clock pin's arrival plus its own insertion delay, is clocked with the mean of the top's registers at the
# slow corner
proc latest_arrival {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest 0.0
  while {[$paths has_next]} {
    set latest [expr {max($latest, [[$paths next] arrival])}]
  }
  $paths finish
  return [sta::time_sta_ui $latest]
}

if {[llength $macro_buffers]} {
  set tile_insertion 0.0
  if {[llength $tiles]} {
    set library [open [lindex $::env(BLOCK_LIBS_SLOW) 0]]
    regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $library] -> tile_insertion
    close $library
  }
  # A stage first takes a step of 24 ps, about a BUFx4's delay at the slow corner, and later rounds add one
  # stage where a macro is still early.
  set stages 0
  for {set round 0} {$round < 8} {incr round} {
    set mean [mean_clock_arrival clk slow]
    set added 0
    set early_most 0.0
    foreach item $macro_buffers {
      lassign $item inst buffer
      set insertion [expr {[[$inst getMaster] getName] eq "ccf_tile" ? $tile_insertion : 0.0}]
      set early [expr {$mean - $insertion - [latest_arrival [get_pins [$inst getName]/clk]]}]
      set early_most [expr {max($early_most, $early)}]
      set count [expr {$round == 0 ? int($early / 24.0) - 1 : ($early > 12.0)}]
      for {set index 0} {$index < $count} {incr index} {
        delay_stage $buffer [incr stages]
        incr added
      }
    }
    puts [format "cts: macros up to %.1f ps early against %.1f ps, %d stages added" $early_most $mean $added]
    if {!$added} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts: $stages delay stages in the macro clock trees"
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# timing repair at both corners
detailed_placement
estimate_parasitics -placement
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
