# clock trees of the macros
# The tiles and memories hang on trees of their own: a root buffer beside the clock port, a buffer for each
# tile row or memory column, and one beside each macro's clock pin, with delay stages ahead of that last
# buffer.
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

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# a delay stage ahead of a buffer's or a clock gate's input, placed beside it
proc delay_stage {buffer index} {
  set input [clock_input $buffer]
  set net [$input getNet]
  lassign [$buffer getLocation] x y
  set stage [clock_buffer [$buffer getName]_delay$index BUFx4_ASAP7_75t_L $net $x $y]
  $input disconnect
  $input connect [[$stage findITerm Y] getNet]
  return $stage
}

# macro trees aligned with the registers: delay stages ahead of each macro's buffer until the macro, at its
# clock pin's arrival plus its own insertion delay, is clocked with the mean of the top's registers
# The register tree carries more wire than the tile trees, whose delay is mostly stages, so a tile aligned at
# the slow corner comes about 20 ps early at the fast one. Each macro takes the stage count, and then the size
# of its own buffer, that keeps its registers nearest the mean at the worse corner, counting half the tile's
# own window.
proc corner_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $found clk $corner]]
}

proc view_window {file} {
  set library [open $file]
  set text [read $library]
  close $library
  regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> earliest
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> latest
  return [list $earliest $latest]
}

# offsets of a macro from the registers' mean at both corners, early positive
proc macro_offsets {inst means} {
  sta::worst_slack_cmd max
  set pin [get_pins [$inst getName]/clk]
  set offsets {}
  foreach corner {slow fast} {
    set insertion [expr {[[$inst getMaster] getName] eq "ccf_tile" ? [dict get $::tile_insertion $corner] : 0.0}]
    lappend offsets [expr {[dict get $means $corner] - $insertion - [corner_arrival $pin $corner]}]
  }
  return $offsets
}

# the farthest a macro's registers reach from the mean, at the worse corner, with steps stages added
proc macro_reach {inst offsets steps} {
  lassign $offsets slow fast
  set tile [expr {[[$inst getMaster] getName] eq "ccf_tile"}]
  set slow_reach [expr {abs($slow - $steps * $::slow_step) + $tile * [dict get $::tile_half_window slow]}]
  set fast_reach [expr {abs($fast - $steps * $::fast_step) + $tile * [dict get $::tile_half_window fast]}]
  return [expr {max($slow_reach, $fast_reach)}]
}

# the delay stage right ahead of a macro's buffer taken out again
proc remove_stage {buffer} {
  set input [clock_input $buffer]
  set net [$input getNet]
  set stage [net_driver $net]
  if {$stage eq "" || ![string match *_delay* [$stage getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set upstream [[clock_input $stage] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  return 1
}

proc register_means {} {
  return [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
}

# the macros with the buffer that drives each clock pin
proc macro_clock_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "ccf_tile" || [string match fakeram* $master]} {
      lappend buffers [list $inst [net_driver [[$inst findITerm clk] getNet]]]
    }
  }
  return $buffers
}

# Stages are added or taken out one at a time in a fine alignment, where the first round otherwise stops
# two stages short.
proc align_macro_clocks {macro_buffers tiles parasitics fine prefix stage} {
  # midway between the view's shortest and longest clock tree paths, so that the tile's registers centre
  # on the top's mean
  set ::tile_insertion {slow 0.0 fast 0.0}
  set ::tile_half_window {slow 0.0 fast 0.0}
  if {[llength $tiles]} {
    foreach corner {slow fast} {
      lassign [view_window [lindex $::env(BLOCK_LIBS_[string toupper $corner]) 0]] earliest latest
      dict set ::tile_insertion $corner [expr {($earliest + $latest) / 2}]
      dict set ::tile_half_window $corner [expr {($latest - $earliest) / 2}]
    }
  }

  # A stage takes about 24 ps at the slow corner, a BUFx4's delay, and scales with the cells to the fast
  # corner as the tile's own tree does. The first stage of a chain stands at the end of the long wire from
  # the group buffer and takes up to 20 ps more, so the first round stops two stages short, and later rounds
  # add or take out one stage at a time where that gains more than 4 ps.
  set ::slow_step 24.0
  set ::fast_step 14.4
  if {[llength $tiles]} {
    set ::fast_step [expr {$::slow_step * [dict get $::tile_insertion fast] / [dict get $::tile_insertion slow]}]
  }
  set stages 0
  set removed 0
  for {set round 0} {$round < 8} {incr round} {
    set means [register_means]
    set added 0
    set worst 0.0
    foreach item $macro_buffers {
      lassign $item inst buffer
      set offsets [macro_offsets $inst $means]
      set worst [expr {max($worst, [macro_reach $inst $offsets 0])}]
      set count 0
      while {[macro_reach $inst $offsets [expr {$count + 1}]] < [macro_reach $inst $offsets $count]} {
        incr count
      }
      if {$round == 0 && !$fine} {
        set count [expr {max(0, $count - 2)}]
      } elseif {$count > 0} {
        set count [expr {[macro_reach $inst $offsets 1] < [macro_reach $inst $offsets 0] - 4.0}]
      } elseif {[macro_reach $inst $offsets -1] < [macro_reach $inst $offsets 0] - 4.0 && [remove_stage $buffer]} {
        incr removed
        incr added
      }
      for {set index 0} {$index < $count} {incr index} {
        delay_stage $buffer $prefix[incr stages]
        incr added
      }
    }
    puts [format "%s: macro registers up to %.1f ps from the registers' mean (%.1f ps slow, %.1f ps fast), %d stages added or removed" \
      $stage $worst [dict get $means slow] [dict get $means fast] $added]
    if {!$added} {
      break
    }
    detailed_placement
    estimate_parasitics $parasitics
  }
  puts "$stage: [expr {$stages - $removed}] delay stages in the macro clock trees"

  # the last step by the size of each macro's own buffer
  set means [register_means]
  set sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L}
  set worst 0.0
  foreach item $macro_buffers {
    lassign $item inst buffer
    set best ""
    foreach size $sizes {
      $buffer swapMaster [[ord::get_db] findMaster $size]
      set off [macro_reach $inst [macro_offsets $inst $means] 0]
      if {$best eq "" || $off < $best_off} {
        set best $size
        set best_off $off
      }
    }
    $buffer swapMaster [[ord::get_db] findMaster $best]
    set worst [expr {max($worst, $best_off)}]
  }
  puts [format "%s: macro registers within %.1f ps of the registers' mean after sizing their buffers" $stage $worst]
}
