source flow/load.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# memory clock pins off the tree
# The tree builder puts memories and tiles on one macro tree and clocks the memories well before the
# flops that feed them. Each memory is hung on the register tree once it is built.
set memories {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend memories [$inst getName]
  $pin disconnect
}

# tile clock pins off the tree
# With the tiles on its macro tree, the tree builder delays every register branch by the tiles' insertion
# delay and more (about 0.8 ns). The tiles get a short tree of their own instead, which starts early by
# the tiles' own insertion delay.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccf_tile"} {
    lappend tiles $inst
    [$inst findITerm clk] disconnect
  }
}

# clock trees
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]

# tile clock tree: a root buffer beside the clock pin, a buffer under the middle of each tile row and one
# under each tile's clock pin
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

set tile_buffers {}
if {[llength $tiles]} {
  set dbu [$block getDbUnitsPerMicron]
  set clock_port [$block findBTerm clk]
  set port_box [$clock_port getBBox]
  set root [clock_buffer tile_clock_root BUFx12_ASAP7_75t_L [$clock_port getNet] [$port_box xMin] \
    [expr {[$port_box yMax] + 2 * $dbu}]]
  set rows {}
  foreach tile $tiles {
    dict lappend rows [[$tile getBBox] yMin] $tile
  }
  set row_index 0
  dict for {row_y row_tiles} $rows {
    set pin_x [lmap tile $row_tiles {lindex [[$tile findITerm clk] getAvgXY] 1}]
    set mean_x [expr {round([tcl::mathop::+ {*}$pin_x] / [llength $pin_x])}]
    set row_buffer [clock_buffer tile_clock_row$row_index BUFx12_ASAP7_75t_L [[$root findITerm Y] getNet] $mean_x \
      [expr {$row_y - 4 * $dbu}]]
    foreach tile $row_tiles {
      lassign [[$tile findITerm clk] getAvgXY] found x y
      set tile_buffer [clock_buffer tile_clock_[llength $tile_buffers] BUFx8_ASAP7_75t_L [[$row_buffer findITerm Y] getNet] \
        $x [expr {$row_y - 3 * $dbu}]]
      [$tile findITerm clk] connect [[$tile_buffer findITerm Y] getNet]
      lappend tile_buffers [list $tile $tile_buffer]
    }
    incr row_index
  }
}

# each memory on the leaf net of the nearest flop that the ungated core clock reaches
proc ungated_core_leaf {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $leaves $net]} {
    dict set leaves $net [ungated_core_leaf $net]
  }
  if {[dict get $leaves $net]} {
    lappend core_flops [list $inst $net]
  }
}

if {[llength $memories] && ![llength $core_flops]} {
  error "cts: no flop on the ungated core clock to hang the memories on"
}

proc nearest_leaf {inst core_flops} {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  foreach item $core_flops {
    lassign $item other net
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}
foreach name $memories {
  set inst [$block findInst $name]
  set leaf [nearest_leaf $inst $core_flops]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set buffer [clock_buffer [string map {/ _ [ _ ] _ . _} $name]_clock BUFx8_ASAP7_75t_L $leaf $x $y]
  [$inst findITerm clk] connect [[$buffer findITerm Y] getNet]
  puts "cts: $name clocked from [$leaf getName]"
}

# constraints again, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
global_connect
detailed_placement
estimate_parasitics -placement

# tile tree aligned with the registers: delay stages ahead of each tile's buffer until the tile's registers,
# at its clock pin's arrival plus its insertion delay, are clocked with the top's registers at the slow corner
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

if {[llength $tiles]} {
  set library [open [lindex $::env(BLOCK_LIBS_SLOW) 0]]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} [read $library] -> insertion
  close $library
  set stages 0
  for {set round 0} {$round < 10} {incr round} {
    set target [expr {[mean_clock_arrival clk slow] - $insertion}]
    set arrivals [lmap item $tile_buffers {latest_arrival [get_pins [[lindex $item 0] getName]/clk]}]
    set added 0
    foreach item $tile_buffers arrival $arrivals {
      if {$target - $arrival > 12.0} {
        delay_stage [lindex $item 1] [incr stages]
        incr added
      }
    }
    puts [format "cts: tile clock pins from %.1f to %.1f ps against %.1f ps, %d stages added" \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target $added]
    if {!$added} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
  puts "cts: $stages delay stages in the tile clock tree"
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
