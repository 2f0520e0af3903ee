source flow/load.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports.txt

# extracted parasitics of the routed database
# The SPEF comes from a session of its own, because extraction rewrites every wire in order and drops the
# router's patches, which a database that keeps its wiring still needs. INPUT_SPEF is one file for every
# corner or a folder with SS.spef, TT.spef and FF.spef. A placement estimate ahead of it stops the
# resizer (EST-0104, inconsistent parasitics state), so nets that the repair adds carry no wire until the
# next extraction.
foreach corner $corners {
  set spef $::env(INPUT_SPEF)
  if {[file isdirectory $spef]} {
    set spef $spef/[dict get {slow SS typical TT fast FF} $corner].spef
  }
  read_spef -corner $corner $spef
}

# constraints again, so that the port budgets count from the registers' extracted mean, as sign-off's do
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Setup is read with scan_en held low, since its paths into the clock gates and the hclk flops exist in
# neither sign-off mode; hold is read with it free, which covers both modes.
proc with_scan_enable_low {script} {
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    set_case_analysis 0 $scan_enable
  }
  set result [uplevel 1 $script]
  if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
  }
  return $result
}
proc timing_summary {title} {
  puts "eco: $title"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [with_scan_enable_low {list [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]}]
    puts [format "%-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  hold tns %9.1f ps" $corner {*}$setup \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts "slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count]"
  report_check_types -max_fanout -violators -max_count 20
}
proc setup_paths {} {
  with_scan_enable_low {report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end}
}
proc hold_paths {} {
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
}
tee -file $reports { timing_summary "before repair" }
tee -append -file $reports { setup_paths }

# pins and cells ahead of the patch
proc net_state {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}

remove_fillers
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_state $net]
  }
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
if {[info exists ::env(ROUTE_UPPER_ADJUSTMENT)]} {
  set_global_routing_layer_adjustment {*}$::env(ROUTE_UPPER_ADJUSTMENT)
}
global_route -start_incremental

# macro clock trees recounted on extracted parasitics
# The clock stage counts the macros' delay stages on placement estimates, and after routing their clock
# pins arrived 30 to 120 ps earlier than those estimates (run T8). The count is taken again here on the
# extracted arrivals: each macro takes the number of stages, added or removed, that keeps its registers
# nearest the top registers' mean at the worse of the slow and fast corners. A stage stands beside the
# macro's own buffer, so its wire is short and its delay that of the placement count.
proc setting_on {name} {
  return [expr {[info exists ::env($name)] && [string is true -strict $::env($name)]}]
}
if {[setting_on ECO_MACRO_CLOCKS]} {
  source flow/macro_clock.tcl
  set ::tile_insertion {slow 0.0 fast 0.0}
  set ::tile_half_window {slow 0.0 fast 0.0}
  set tiles 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ccf_tile"} {
      incr tiles
    }
  }
  if {$tiles} {
    foreach corner {slow fast} {
      lassign [view_window [lindex $::env(BLOCK_LIBS_[string toupper $corner]) 0]] earliest latest
      dict set ::tile_insertion $corner [expr {($earliest + $latest) / 2}]
      dict set ::tile_half_window $corner [expr {($latest - $earliest) / 2}]
    }
  }
  set ::slow_step 24.0
  set ::fast_step 14.4
  if {$tiles} {
    set ::fast_step [expr {$::slow_step * [dict get $::tile_insertion fast] / [dict get $::tile_insertion slow]}]
  }
  set means [register_means]
  set added_stages 0
  set removed_stages 0
  set worst_before 0.0
  set worst_after 0.0
  set index 0
  foreach item [macro_clock_buffers] {
    lassign $item inst buffer
    set offsets [macro_offsets $inst $means]
    set count 0
    while {[macro_reach $inst $offsets [expr {$count + 1}]] < [macro_reach $inst $offsets $count]} {
      incr count
    }
    while {$count <= 0 && [macro_reach $inst $offsets [expr {$count - 1}]] < [macro_reach $inst $offsets $count]} {
      incr count -1
    }
    set reach [macro_reach $inst $offsets 0]
    set worst_before [expr {max($worst_before, $reach)}]
    set done 0
    if {$count > 0} {
      for {set stage 0} {$stage < $count} {incr stage} {
        # A stage that an earlier round put ahead of this buffer may hold the next name, and the database
        # then makes no instance (dbInst_create gives NULL): the number is taken past the names in use.
        incr index
        while {[$block findInst [$buffer getName]_delayeco$index] ne "NULL"} {
          incr index
        }
        delay_stage $buffer eco$index
        incr done
      }
      incr added_stages $done
    } else {
      while {$done > $count && [remove_stage $buffer]} {
        incr done -1
      }
      incr removed_stages [expr {-$done}]
    }
    set worst_after [expr {max($worst_after, [macro_reach $inst $offsets $done])}]
    puts [format "eco: %-40s %7.1f ps early at slow, %7.1f ps at fast, %+d stages" [$inst getName] {*}$offsets $done]
  }
  tee -append -file $reports [list puts [format "eco: macro clock recount, %d stages added, %d removed; macro\
    registers up to %.1f ps from the registers' mean before, %.1f ps expected after" $added_stages $removed_stages \
    $worst_before $worst_after]]
  tee -append -file $reports { timing_summary "after the macro clock recount" }
}

# registers at ports
if {[setting_on ECO_PORT_REGISTERS]} {
  source flow/macro_clock.tcl
  source flow/port_registers.tcl
  tee -append -file $reports [list puts [align_port_registers $::env(ECO_PORT_SKEW) 80 24.0 14.4]]
}

# registers' clock pins over a slew bound
# Sign-off holds each register's clock pin to 60 ps of slew at TT, and the repair below leaves clock nets
# alone. A register far from its leaf driver can be over it: the clock stage's register rounds and the step
# above take a register's clock from a buffer up to 80 um away, and a clock cell can move in legalization.
# With ECO_CLOCK_SLEW set, each register whose clock pin reads more than that many ps of slew on this
# extraction, at the worse of the two corners (the slow one, whose slew is larger than at TT), gets a copy
# of its leaf driver beside it, fed from the driver's own input, so that its level count stays; where that
# would stretch by more than reach_um an input net that feeds other cells too, it gets a BUFx8 of its own
# behind the driver instead, one level deeper, as in the clock stage. Registers of one driver within
# reach_um of each other share one, and a driver left with no load goes. A pin whose net changed in this
# round carries no wire yet, so the next round's extraction is where its slew is read, and what the last
# round changes is read only by sign-off.
proc repair_clock_pin_slew {limit_ps reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$reach_um * $dbu}]
  set over {}
  set count 0
  set pins 0
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    incr pins
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit_ps} {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
        puts [format "eco: clock pin %s/CLK %.1f ps, no buffer or clock gate drives it" \
          [[$iterm getInst] getName] $slew]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      dict lappend over $driver [list $x $y $iterm $slew]
      incr count
    }
  }
  set copies 0
  set buffers 0
  set emptied 0
  dict for {driver points} $over {
    set points [lsort -integer -index 0 $points]
    set source [net_driver [[clock_input $driver] getNet]]
    lassign [[clock_output $driver] getAvgXY] found driver_x driver_y
    set source_distance ""
    if {$source ne ""} {
      lassign [[clock_output $source] getAvgXY] found source_x source_y
      set source_distance [expr {abs($source_x - $driver_x) + abs($source_y - $driver_y)}]
    }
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
      set points $rest
      set size [llength $members]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $members {lindex $point 0}]] / double($size))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $members {lindex $point 1}]] / double($size))}]
      # the name is taken past those in use, since an earlier round may have given it
      set index 0
      while {[$block findInst [$driver getName]_slew[incr index]] ne "NULL"} {}
      set name [$driver getName]_slew$index
      # A driver that is its source's only load, as a repeater behind its delay stages is, stretches no other
      # pin's net.
      if {$source ne "" && (abs($x - $source_x) + abs($y - $source_y) <= $source_distance + $reach
          || [llength [[[clock_input $driver] getNet] getITerms]] == 2)} {
        set copy [odb::dbInst_create $block [$driver getMaster] $name]
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
          }
        }
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [clock_output $copy] connect $output
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      } else {
        set copy [clock_buffer $name BUFx8_ASAP7_75t_L [[clock_output $driver] getNet] $x $y]
        incr buffers
      }
      foreach point $members {
        lassign $point px py iterm slew
        $iterm disconnect
        $iterm connect [[clock_output $copy] getNet]
        puts [format "eco: clock pin %s/CLK %.1f ps, now driven by %s (%s)" \
          [[$iterm getInst] getName] $slew $name [[$copy getMaster] getName]]
      }
    }
    # a driver whose every load took a copy, as a repeater with one far register does, is left with no load
    # and goes
    set driver_output [[clock_output $driver] getNet]
    if {[llength [$driver_output getITerms]] == 1 && [llength [$driver_output getBTerms]] == 0} {
      puts "eco: [$driver getName] drives nothing now and is removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $driver_output
      incr emptied
    }
  }
  return [format "eco: %d of %d register clock pins over %.1f ps of slew (up to %.1f ps); %d\
    copies of their drivers and %d buffers placed beside them, %d drivers left with no load removed" $count \
    $pins $limit_ps $worst $copies $buffers $emptied]
}
if {[info exists ::env(ECO_CLOCK_SLEW)] && $::env(ECO_CLOCK_SLEW) ne ""} {
  source flow/macro_clock.tcl
  tee -append -file $reports [list puts [repair_clock_pin_slew $::env(ECO_CLOCK_SLEW) 25]]
}

# repair
set repair_args {}
if {[info exists ::env(MAX_WIRE_LENGTH)]} {
  set repair_args [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
foreach {name option} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
  if {[info exists ::env($name)]} {
    lappend repair_args $option $::env($name)
  }
}
repair_design {*}$repair_args

# Setup repair holds scan_en low, since its paths into the clock gates and the hclk flops exist in neither
# sign-off mode. Hold repair leaves it free, so that both modes' hold paths are repaired.
set setup_margin [expr {[info exists ::env(SETUP_MARGIN)] ? $::env(SETUP_MARGIN) : 0}]
# On a routed database the resizer builds its buffer trees from the wires, and that stops on a net that
# the router left whole (RSZ-0074), so setup repair neither adds nor removes buffers.
# Gate copies are left out too, since their nets' names do not come back from the SPEF.
with_scan_enable_low {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering \
  -skip_buffer_removal -skip_gate_cloning -repair_tns 100}
# long wires on the paths within the setup margin split by a buffer at their middle, then sized
# Setup repair sizes only, so a path that is slow for the length of its routed segments keeps them, as the
# test port path into tile 10 did (two segments of 142 and 115 um, run E2). The repair's own session reads
# such a split as worse, since the cut net keeps its extracted network.
proc split_long_wires {margin limit_um buffer_cell round} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # pairs of driver and load pins on the critical paths, collected while scan_en is held low; ports are
  # left out, since each has a buffer beside it
  set pairs [with_scan_enable_low {
    set found {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max [sta::time_ui_sta $margin] -scenes [sta::find_scene slow]] {
      set terms {}
      foreach pin [[$end path] pins] {
        set term NULL
        catch {set term [sta::sta_to_db_pin $pin]}
        lappend terms [list $term $pin]
      }
      for {set i 1} {$i < [llength $terms]} {incr i} {
        lappend found [list {*}[lindex $terms [expr {$i - 1}]] {*}[lindex $terms $i]]
      }
    }
    set found
  }]
  set done {}
  set count 0
  foreach pair $pairs {
    lassign $pair driver_term driver_pin load_term load_pin
    if {$load_term eq "NULL" || $driver_term eq "NULL" || $load_term eq "" || $driver_term eq ""} {
      continue
    }
    # a path lists its pins from the endpoint back
    if {[$load_term getIoType] eq "OUTPUT" && [$driver_term getIoType] eq "INPUT"} {
      lassign [list $load_term $load_pin $driver_term $driver_pin] driver_term driver_pin load_term load_pin
    }
    if {[$load_term getIoType] ne "INPUT" || [$driver_term getIoType] ne "OUTPUT"} {
      continue
    }
    set driver_name [[$driver_term getInst] getName]/[[$driver_term getMTerm] getName]
    set load_name [[$load_term getInst] getName]/[[$load_term getMTerm] getName]
    lassign [$load_term getAvgXY] ok lx ly
    lassign [$driver_term getAvgXY] ok dx dy
    set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    set net [$load_term getNet]
    # a load is split once, and only while the path's driver still drives it
    set key $load_name
    if {$distance < $limit_um || [dict exists $done $key] || [$net getSigType] eq "CLOCK" || \
      [$driver_term getNet] ne $net} {
      continue
    }
    dict set done $key 1
    set x [expr {($lx + $dx) / 2.0 / $dbu}]
    set y [expr {($ly + $dy) / 2.0 / $dbu}]
    set stem eco_split${round}_[incr count]
    if {[catch {insert_buffer -buffer_cell $buffer_cell -net [$net getName] -load_pins $load_pin \
      -location [list $x $y] -buffer_name ${stem}_buffer -net_name ${stem}_net} message]} {
      puts "eco: no split of [$net getName] to $load_name: $message"
      incr count -1
      continue
    }
    puts [format "eco: split %s to %s, %.1f um, at (%.1f, %.1f)" $driver_name $load_name $distance $x $y]
  }
  return $count
}

if {[info exists ::env(ECO_SPLIT_LENGTH)] && $::env(ECO_SPLIT_LENGTH) ne ""} {
  set splits [split_long_wires $setup_margin $::env(ECO_SPLIT_LENGTH) BUFx12f_ASAP7_75t_SL 1]
  tee -append -file $reports [list puts "eco: $splits long wires split"]
  if {$splits} {
    with_scan_enable_low {repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering \
      -skip_buffer_removal -skip_gate_cloning -repair_tns 100}
  }
}

repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# legal placement of new and resized cells
# Every other cell is locked, so that detailed placement moves only the patch.
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    incr added
  } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set removed [expr {[dict size $masters_before] + $added - [llength [$block getInsts]]}]
tee -append -file $reports [list puts "eco: $added cells added, $resized resized, $removed removed"]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
tee -append -file $reports { timing_summary "after repair, new nets unextracted" }
tee -append -file $reports { setup_paths }
tee -append -file $reports { hold_paths }

# A net loses its wires when its pins changed, or when a cell on it moved, turned or took another master.
# With ECO_KEEP_WIRES set, every other net keeps its wiring. On the top of run T9 (run E2) that left far
# fewer router markers after the first pass (3,376 against 18,732), but the third pass stopped with
# DRT-1231 on a scan input beside a new buffer, a net that had kept its wires, and the router's run then
# begins again from the start. By default every signal net loses its wires and is routed from its guides.
set keep_wires [setting_on ECO_KEEP_WIRES]
set kept {}
set changed 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name]} {
    incr new_nets
  } elseif {!$keep_wires || [dict get $nets_before $name] ne [net_state $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  } elseif {[$net getWire] ne "NULL"} {
    dict set kept $name 1
  }
}
tee -append -file $reports [list puts "eco: $changed nets lose their wires, $new_nets new nets,\
  [dict size $kept] nets keep their wires"]

set allow_args {}
if {[info exists ::env(ROUTE_ALLOW_CONGESTION)]} {
  set allow_args -allow_congestion
}
global_route -end_incremental {*}$allow_args -congestion_report_file $::env(STAGE_DIR)/congestion.rpt
write_db $::env(STAGE_DIR)/$::env(DESIGN)_patch.odb

# Detailed routing, filler and the stage's database come from flow/eco_route.tcl, in a session of its own
# for each run of the router (see there).
