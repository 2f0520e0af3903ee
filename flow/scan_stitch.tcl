# Scan chains are stitched by location after global placement. A tile splits its flops into a west and an
# east chain. At the top, each core-clock chain 2t+k starts at scan_in[2t+k], passes through a share of the
# top's own flops and ends in tile t's chain k, and the last chain holds the hclk flops. A synchronizer's
# first stage is always followed by its own second stage, so no chain ends on it and its output fans out
# to no other flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# port of the clock tree that reaches a clock pin, through gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan_stitch: no clock port behind [[$iterm getInst] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order in horizontal bands, starting in the band nearest to start_y
proc serpentine {insts band start_y} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    lappend keyed [list [expr {$y / $band}] $x $inst]
  }
  set rows [lsort -unique [lmap item $keyed {lindex $item 0}]]
  if {abs([lindex $rows 0] * $band - $start_y) > abs([lindex $rows end] * $band - $start_y)} {
    set rows [lreverse $rows]
  }
  set ordered {}
  set west_first 1
  foreach row $rows {
    set in_row [lsearch -all -inline -index 0 $keyed $row]
    set in_row [lsort -integer -index 1 [expr {$west_first ? "-increasing" : "-decreasing"}] $in_row]
    foreach item $in_row {
      lappend ordered [lindex $item 2]
    }
    set west_first [expr {!$west_first}]
  }
  return $ordered
}

# each synchronizer second stage directly after its first stage
proc pair_synchronizers {insts} {
  set block [ord::get_db_block]
  set second {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regsub {/meta\$_DFF_P_$} $name {/q$_DFF_P_} partner] || [regsub {/stage1\$_DFF_P_$} $name {/stage2$_DFF_P_} partner]} {
      set partner_inst [$block findInst $partner]
      if {$partner_inst eq "NULL"} {
        error "scan_stitch: no second stage for $name"
      }
      dict set second $name $partner_inst
    }
  }
  set partners [dict values $second]
  set ordered {}
  foreach inst $insts {
    if {$inst in $partners} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $second [$inst getName]]} {
      lappend ordered [dict get $second [$inst getName]]
    }
  }
  return $ordered
}

# net that a chain's first scan input joins: the port's net, or its input buffer's output
proc chain_start_net {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match input* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# join a chain's last output to an output port, through its output buffer if it has one
proc chain_end_port {net port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old $port_net
    $bterm disconnect
    $bterm connect $net
  }
  # a tie cell that now drives nothing goes
  set tie [driver_of $old]
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]] && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $old
  }
}

# scan inputs in order, each from the previous flop's output; returns the last flop's output net
proc stitch {start_net flops} {
  set net $start_net
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
  }
  return $net
}

# flops by clock port
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
if {[lsort [dict keys $domains]] ni {clk {clk hclk}}} {
  error "scan_stitch: flops on clocks [dict keys $domains]"
}
set die [$block getDieArea]
set chain_lengths {}

if {$::env(DESIGN) eq "ccf_tile"} {
  # west and east halves of the tile
  set flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst [lindex [center $inst] 0]}]]
  set half [expr {[llength $flops] / 2}]
  set halves [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]]
  foreach chain {0 1} {
    set members [lmap item [lindex $halves $chain] {lindex $item 0}]
    set ordered [pair_synchronizers [serpentine $members [expr {5 * $dbu}] [$die yMin]]]
    set last [stitch [chain_start_net "scan_in\[$chain\]"] $ordered]
    chain_end_port $last "scan_out\[$chain\]"
    lappend chain_lengths [llength $ordered]
  }
} else {
  # core-clock flops in equal shares along one serpentine over the die, each share ahead of one tile chain
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ccf_tile"} {
      lappend tiles [$inst getName]
    }
  }
  set tiles [lsort -dictionary $tiles]
  set tile_chains [expr {2 * [llength $tiles]}]
  if {$tile_chains + 1 != $::env(SCAN_CHAINS)} {
    error "scan_stitch: [llength $tiles] tiles for $::env(SCAN_CHAINS) chains"
  }
  set ordered [pair_synchronizers [serpentine [dict get $domains clk] [expr {20 * $dbu}] [$die yMin]]]
  set share [expr {([llength $ordered] + $tile_chains - 1) / $tile_chains}]
  set first 0
  for {set chain 0} {$chain < $tile_chains} {incr chain} {
    set last_index [expr {min($first + $share, [llength $ordered]) - 1}]
    # a synchronizer pair stays in one share
    if {[regexp {/(meta|stage1)\$_DFF_P_$} [[lindex $ordered $last_index] getName]]} {
      incr last_index
    }
    set members [lrange $ordered $first $last_index]
    set first [expr {$last_index + 1}]

    set tile [$block findInst [lindex $tiles [expr {$chain / 2}]]]
    set tile_input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
    set start [chain_start_net "scan_in\[$chain\]"]
    if {[$tile_input getNet] ne "NULL"} {
      $tile_input disconnect
    }
    set last [stitch $start $members]
    $tile_input connect $last
    lappend chain_lengths [llength $members]
  }
  if {$first < [llength $ordered]} {
    error "scan_stitch: [expr {[llength $ordered] - $first}] core flops left out of the chains"
  }

  # hclk chain
  set last_chain [expr {$::env(SCAN_CHAINS) - 1}]
  set ordered [pair_synchronizers [serpentine [dict get $domains hclk] [expr {20 * $dbu}] [$die yMin]]]
  set last [stitch [chain_start_net "scan_in\[$last_chain\]"] $ordered]
  chain_end_port $last "scan_out\[$last_chain\]"
  lappend chain_lengths [llength $ordered]
}

puts "scan_stitch: [llength $chain_lengths] chains of $chain_lengths flops"
