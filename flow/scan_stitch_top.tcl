# The top's chains are stitched by location after global placement. Chain 2t+k passes tile t's chain k and
# a share of the top's core flops from one strip or channel of the floorplan, half of which it takes in ahead
# of the tile chain and half behind it. The last chain holds the hclk flops.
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
  error "scan_stitch_top: no clock port behind [[$iterm getInst] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [center [$iterm getInst]]
  }
  return [list $x $y]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# zero inside the box
proc box_distance {point box} {
  lassign $point x y
  lassign $box x_min y_min x_max y_max
  return [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
}

# An item is one flop, or a synchronizer's two stages in order, so that no share and no chain ends on a
# first stage and a first stage drives no other flop. An item is {x y weight flops}.
proc items_of {insts} {
  set block [ord::get_db_block]
  set second {}
  foreach inst $insts {
    set name [$inst getName]
    if {[regsub {/meta\$_DFF_P_$} $name {/q$_DFF_P_} partner] || [regsub {/stage1\$_DFF_P_$} $name {/stage2$_DFF_P_} partner]} {
      set partner_inst [$block findInst $partner]
      if {$partner_inst eq "NULL"} {
        error "scan_stitch_top: no second stage for $name"
      }
      dict set second $name $partner_inst
    }
  }
  set partners {}
  foreach inst [dict values $second] {
    dict set partners [$inst getName] 1
  }
  set items {}
  foreach inst $insts {
    set name [$inst getName]
    if {[dict exists $partners $name]} {
      continue
    }
    set flops [list $inst]
    if {[dict exists $second $name]} {
      lappend flops [dict get $second $name]
    }
    lappend items [list {*}[center $inst] [llength $flops] $flops]
  }
  return $items
}

proc weight {items} {
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  return $total
}

# serpentine in bands across the long axis, advancing from its low end
proc serpentine {items axis band} {
  set along [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $along}]
  set keyed [lmap item $items {list [expr {[lindex $item $along] / $band}] [lindex $item $across] $item}]
  set rank {}
  foreach band_index [lsort -integer -unique [lmap key $keyed {lindex $key 0}]] {
    dict set rank $band_index [dict size $rank]
  }
  set keyed [lmap key $keyed {
    lassign $key band_index position item
    list $band_index [expr {[dict get $rank $band_index] % 2 ? -$position : $position}] $item
  }]
  return [lmap key [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $key 2}]
}

# consecutive pieces of the given weights; a synchronizer pair that would straddle a cut swaps places with
# the next single flop
proc cut {items weights} {
  set pieces {}
  foreach wanted $weights {
    set piece {}
    set filled 0
    while {$filled < $wanted} {
      if {[llength $items] == 0} {
        error "scan_stitch_top: flops run out while cutting shares of $weights"
      }
      set index 0
      if {[lindex $items 0 2] > $wanted - $filled} {
        set index [lsearch -exact -index 2 $items 1]
        if {$index < 0} {
          error "scan_stitch_top: no single flop left to fill a share of $wanted"
        }
      }
      lappend piece [lindex $items $index]
      incr filled [lindex $items $index 2]
      set items [lreplace $items $index $index]
    }
    lappend pieces $piece
  }
  return $pieces
}

# Hops are weighed by the cube of their length in um, so that the longest count most.
proc weighed {hops} {
  return [tcl::mathop::+ {*}[lmap hop $hops {expr {($hop / 1000.0) ** 3}}]]
}

# the piece's items in the direction that best joins from to to
proc oriented {piece from to} {
  set first [lrange [lindex $piece 0] 0 1]
  set last [lrange [lindex $piece end] 0 1]
  if {[weighed [list [distance $from $last] [distance $first $to]]] < [weighed [list [distance $from $first] [distance $last $to]]]} {
    return [lreverse $piece]
  }
  return $piece
}

# Each flop that stood in a region too small for a chain moves to the place in its own chain where it adds
# the least length.
proc reinsert {items from to strays} {
  foreach stray $strays {
    set index [lsearch -exact $items $stray]
    if {$index < 0} {
      continue
    }
    set items [lreplace $items $index $index]
    set location [lrange $stray 0 1]
    set points [list $from {*}[lmap item $items {lrange $item 0 1}] $to]
    set best 0
    for {set position 0} {$position < [llength $points] - 1} {incr position} {
      set before [lindex $points $position]
      set after [lindex $points $position+1]
      set added [expr {[distance $before $location] + [distance $location $after] - [distance $before $after]}]
      if {$position == 0 || $added < $least} {
        set best $position
        set least $added
      }
    }
    set items [linsert $items $best $stray]
  }
  return $items
}

proc flops_of {items} {
  set flops {}
  foreach item $items {
    lappend flops {*}[lindex $item 3]
  }
  return $flops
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
if {[lsort [dict keys $domains]] ne {clk hclk}} {
  error "scan_stitch_top: flops on clocks [dict keys $domains]"
}

# tiles by index
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ccf_tile"} {
    lappend tiles [list [$inst getName] $inst]
  }
}
set tiles [lmap pair [lsort -dictionary -index 0 $tiles] {lindex $pair 1}]
set tile_chains [expr {2 * [llength $tiles]}]
if {$tile_chains + 1 != $::env(SCAN_CHAINS)} {
  error "scan_stitch_top: [llength $tiles] tiles for $::env(SCAN_CHAINS) chains"
}

# tile chain lengths
# The tile stitches the west half of its flops into chain 0 and the rest into chain 1, and every flop of
# its netlist is on one of them.
set netlist [open $::env(SCAN_TILE_NETLIST)]
set tile_flops [regexp -all -line {^\s*(?:DFFHQN|SDFH)x\d_ASAP7_75t_\w+\s} [read $netlist]]
close $netlist
if {$tile_flops == 0} {
  error "scan_stitch_top: no flops in $::env(SCAN_TILE_NETLIST)"
}
set tile_lengths [list [expr {$tile_flops / 2}] [expr {$tile_flops - $tile_flops / 2}]]

# shares
# Chains come out equal to one flop, tile chain included. The odd flops go first to the chains through the
# tile's longer chain, so that the shares differ by one flop at most.
set core_items [items_of [dict get $domains clk]]
set core_flops [weight $core_items]
set total [expr {$core_flops + [llength $tiles] * ([lindex $tile_lengths 0] + [lindex $tile_lengths 1])}]
set extra [expr {$total % $tile_chains}]
set shares {}
foreach k [expr {[lindex $tile_lengths 1] > [lindex $tile_lengths 0] ? {1 0} : {0 1}}] {
  for {set chain $k} {$chain < $tile_chains} {incr chain 2} {
    set share [expr {$total / $tile_chains + ($extra > 0) - [lindex $tile_lengths $k]}]
    if {$share < 1} {
      error "scan_stitch_top: $core_flops core flops are too few for $tile_chains chains"
    }
    dict set shares $chain $share
    incr extra -1
  }
}

# regions
# The tiles' rows and columns part the core into a strip on each side of the array and a channel between
# each two tile rows, and between each two tiles of a row. The memories stand inside the strips.
proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set columns [lmap tile $tiles {list [lindex [box_of [$tile getBBox]] 0] [lindex [box_of [$tile getBBox]] 2]}]
set columns [lsort -integer -unique -index 0 $columns]
set rows [lmap tile $tiles {list [lindex [box_of [$tile getBBox]] 1] [lindex [box_of [$tile getBBox]] 3]}]
set rows [lsort -integer -unique -index 0 $rows]
set array_x0 [lindex $columns 0 0]
set array_x1 [lindex $columns end 1]
set array_y0 [lindex $rows 0 0]
set array_y1 [lindex $rows end 1]
set regions [dict create \
  "west strip" [list $core_x0 $core_y0 $array_x0 $core_y1] \
  "east strip" [list $array_x1 $core_y0 $core_x1 $core_y1] \
  "south strip" [list $array_x0 $core_y0 $array_x1 $array_y0] \
  "north strip" [list $array_x0 $array_y1 $array_x1 $core_y1]]
for {set row 1} {$row < [llength $rows]} {incr row} {
  dict set regions "channel under row $row" [list $array_x0 [lindex $rows $row-1 1] $array_x1 [lindex $rows $row 0]]
}
for {set column 1} {$column < [llength $columns]} {incr column} {
  for {set row 0} {$row < [llength $rows]} {incr row} {
    dict set regions "channel west of column $column in row $row" \
      [list [lindex $columns $column-1 1] [lindex $rows $row 0] [lindex $columns $column 0] [lindex $rows $row 1]]
  }
}
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    dict unset regions $name
  }
}

proc touching {box other} {
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  set overlap_x [expr {min($x1, $u1) - max($x0, $u0)}]
  set overlap_y [expr {min($y1, $v1) - max($y0, $v0)}]
  return [expr {($overlap_x == 0 && $overlap_y > 0) || ($overlap_y == 0 && $overlap_x > 0)}]
}
set neighbours {}
dict for {name box} $regions {
  dict set neighbours $name {}
  dict for {other other_box} $regions {
    if {[touching $box $other_box]} {
      dict lappend neighbours $name $other
    }
  }
}

proc closest_region {item regions} {
  set closest ""
  dict for {name box} $regions {
    set gap [box_distance [lrange $item 0 1] $box]
    if {$closest eq "" || $gap < $closest_gap} {
      set closest $name
      set closest_gap $gap
    }
  }
  return $closest
}

# Global placement leaves a few flops over a tile's edge, and these join the closest region.
set members [dict map {name box} $regions {list}]
foreach item $core_items {
  dict lappend members [closest_region $item $regions] $item
}

# whole parts of a total in proportion to the weights, the largest remainders rounded up
proc apportion {weights total} {
  set sum [tcl::mathop::+ {*}[dict values $weights]]
  set parts {}
  set remainders {}
  dict for {name weight} $weights {
    set quota [expr {double($weight) * $total / $sum}]
    dict set parts $name [expr {int($quota)}]
    lappend remainders [list [expr {$quota - int($quota)}] $name]
  }
  set left [expr {$total - [tcl::mathop::+ {*}[dict values $parts]]}]
  foreach pair [lrange [lsort -real -decreasing -index 0 $remainders] 0 $left-1] {
    dict incr parts [lindex $pair 1]
  }
  return $parts
}

# the giver's flops nearest to the receiver, amount in all, and their distances from it
proc nearest {giver receiver amount} {
  upvar members members regions regions
  set box [dict get $regions $receiver]
  set keyed [lmap item [dict get $members $giver] {list [box_distance [lrange $item 0 1] $box] $item}]
  set chosen {}
  foreach key [lsort -integer -index 0 $keyed] {
    if {$amount <= 0} {
      break
    }
    if {[lindex $key 1 2] <= $amount} {
      lappend chosen $key
      incr amount -[lindex $key 1 2]
    }
  }
  if {$amount > 0} {
    error "scan_stitch_top: $giver has too few flops for $receiver"
  }
  return $chosen
}

proc move {giver receiver amount} {
  upvar members members regions regions
  set moved [lmap key [nearest $giver $receiver $amount] {lindex $key 1}]
  set members_of_giver [dict get $members $giver]
  foreach item $moved {
    set index [lsearch -exact $members_of_giver $item]
    set members_of_giver [lreplace $members_of_giver $index $index]
  }
  dict set members $giver $members_of_giver
  dict lappend members $receiver {*}$moved
  puts "scan_stitch_top: flops moved from $giver to $receiver: [weight $moved]"
}

# A region short of flops takes them from a neighbour, and a neighbour left short takes in turn from the
# next, so every flop that changes region crosses one junction. The path is the one over which the moved
# flops travel least, and flops pass only through a region that holds the whole amount, since a smaller one
# would pass on the flops that it has just taken in.
proc settle {targets} {
  upvar members members regions regions neighbours neighbours
  set surplus [dict map {name items} $members {expr {[weight $items] - [dict get $targets $name]}}]
  for {set round 0} {[tcl::mathfunc::min {*}[dict values $surplus]] < 0} {incr round} {
    if {$round > 4 * [dict size $regions]} {
      error "scan_stitch_top: regions do not settle to their shares"
    }
    set short [lindex [lsort -integer -stride 2 -index 1 $surplus] 0]
    set wanted [expr {-[dict get $surplus $short]}]

    # cheapest region with flops to spare
    set travel [dict create $short 0]
    set from {}
    set done {}
    set source ""
    while {$source eq ""} {
      set open [lsort -integer -stride 2 -index 1 [dict filter $travel script {name length} {expr {![dict exists $done $name]}}]]
      if {[llength $open] == 0} {
        error "scan_stitch_top: no flops to spare for $short"
      }
      lassign $open name length
      dict set done $name 1
      if {$name ne $short && [dict get $surplus $name] > 0} {
        set source $name
        break
      }
      if {$name ne $short && [weight [dict get $members $name]] < $wanted} {
        continue
      }
      foreach next [dict get $neighbours $name] {
        if {[dict exists $done $next] || [weight [dict get $members $next]] == 0} {
          continue
        }
        set amount [expr {min($wanted, [weight [dict get $members $next]])}]
        set cost [expr {$length + [tcl::mathop::+ 0 {*}[lmap key [nearest $next $name $amount] {lindex $key 0}]]}]
        if {![dict exists $travel $next] || $cost < [dict get $travel $next]} {
          dict set travel $next $cost
          dict set from $next $name
        }
      }
    }

    set amount [expr {min($wanted, [dict get $surplus $source])}]
    for {set giver $source} {$giver ne $short} {set giver [dict get $from $giver]} {
      move $giver [dict get $from $giver] $amount
    }
    dict incr surplus $source -$amount
    dict incr surplus $short $amount
  }
}

# best way to join a share, whose ends are first and last, around its tile chain: the first half from the scan
# input port to the tile, the second half from the tile to the scan output port. Returns the weighed hops,
# the side and the two points that the share joins, with the middle of the share taken halfway between its
# ends.
# Every scan port thus meets a top flop. A port straight into a tile meets the tile's hold buffers on its scan
# input (scan_in[21] into tile 10 missed flat setup by 20.6 ps at SS on the top of run C7), and a tile's scan
# output straight to its port adds the tile's 428 ps from clock pin to scan output to the wire (scan_out[16]
# from tile 8 read -97.2 ps at SS after the first repair round of run C8).
proc joined {ends first last} {
  lassign $ends port_in tile_in tile_out port_out
  set middle [list [expr {([lindex $first 0] + [lindex $last 0]) / 2}] [expr {([lindex $first 1] + [lindex $last 1]) / 2}]]
  set options {}
  foreach {from to} [list $first $last $last $first] {
    lappend options [list [weighed [list [distance $port_in $from] [distance $middle $tile_in] [distance $tile_out $middle] \
      [distance $to $port_out]]] around $port_in $port_out]
  }
  return [lindex [lsort -real -index 0 $options] 0]
}

# least-cost assignment of the rows of a square cost matrix to its columns (Hungarian method)
proc assignment {cost} {
  set size [llength $cost]
  set row_potential [lrepeat [expr {$size + 1}] 0.0]
  set column_potential [lrepeat [expr {$size + 1}] 0.0]
  set row_of [lrepeat [expr {$size + 1}] 0]
  set way [lrepeat [expr {$size + 1}] 0]
  for {set row 1} {$row <= $size} {incr row} {
    lset row_of 0 $row
    set column 0
    set slack [lrepeat [expr {$size + 1}] Inf]
    set used [lrepeat [expr {$size + 1}] 0]
    while {1} {
      lset used $column 1
      set current_row [lindex $row_of $column]
      set delta Inf
      set next 0
      for {set j 1} {$j <= $size} {incr j} {
        if {[lindex $used $j]} {
          continue
        }
        set reduced [expr {[lindex $cost $current_row-1 $j-1] - [lindex $row_potential $current_row] - [lindex $column_potential $j]}]
        if {$reduced < [lindex $slack $j]} {
          lset slack $j $reduced
          lset way $j $column
        }
        if {[lindex $slack $j] < $delta} {
          set delta [lindex $slack $j]
          set next $j
        }
      }
      for {set j 0} {$j <= $size} {incr j} {
        if {[lindex $used $j]} {
          set i [lindex $row_of $j]
          lset row_potential $i [expr {[lindex $row_potential $i] + $delta}]
          lset column_potential $j [expr {[lindex $column_potential $j] - $delta}]
        } else {
          lset slack $j [expr {[lindex $slack $j] - $delta}]
        }
      }
      set column $next
      if {[lindex $row_of $column] == 0} {
        break
      }
    }
    while {$column} {
      set previous [lindex $way $column]
      lset row_of $column [lindex $row_of $previous]
      set column $previous
    }
  }
  set columns [lrepeat $size 0]
  for {set j 1} {$j <= $size} {incr j} {
    lset columns [lindex $row_of $j]-1 [expr {$j - 1}]
  }
  return $columns
}

# chains and flops of each region
# A region with less than half a share gets no chain, and its flops join the closest region that does.
set small {}
set strays {}
dict for {name items} $members {
  if {2 * [weight $items] * $tile_chains < $core_flops} {
    lappend small $name
  }
}
set large [dict filter $regions script {name box} {expr {$name ni $small}}]
foreach name $small {
  foreach item [dict get $members $name] {
    dict lappend members [closest_region $item $large] $item
    lappend strays $item
  }
  dict set members $name {}
}
set counts [apportion [dict map {name items} $members {weight $items}] $tile_chains]

# Regions first settle to equal shares, which places the chains. The shares of the chains that a region
# then serves differ by a flop or two, which a second settling evens out.
settle [apportion $counts $core_flops]

# Regions are ordered in bands 5 um deep across their long side.
set band [expr {5 * $dbu}]
proc axis {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x1 - $x0 >= $y1 - $y0 ? "x" : "y"}]
}

# equal places along each region's order, with their ends
set places {}
dict for {name count} $counts {
  if {$count == 0} {
    continue
  }
  set ordered [serpentine [dict get $members $name] [axis [dict get $regions $name]] $band]
  set region_weight [weight $ordered]
  set weights {}
  for {set index 0} {$index < $count} {incr index} {
    lappend weights [expr {($index + 1) * $region_weight / $count - $index * $region_weight / $count}]
  }
  set index 0
  foreach piece [cut $ordered $weights] {
    lappend places [list $name $index [lrange [lindex $piece 0] 0 1] [lrange [lindex $piece end] 0 1]]
    incr index
  }
}

# places to chains, at the least cost over all chains
set ends {}
set cost {}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  set tile [lindex $tiles [expr {$chain / 2}]]
  set inner [expr {$chain % 2}]
  dict set ends $chain [list [port_location "scan_in\[$chain\]"] [pin_location [$tile findITerm "scan_in\[$inner\]"]] \
    [pin_location [$tile findITerm "scan_out\[$inner\]"]] [port_location "scan_out\[$chain\]"]]
  lappend cost [lmap place $places {lindex [joined [dict get $ends $chain] {*}[lrange $place 2 3]] 0}]
}
set place_of {}
foreach chain [lsort -integer [dict keys $ends]] place [assignment $cost] {
  dict set place_of $chain $place
}

# each region holds exactly the shares of its chains
set targets [dict map {name count} $counts {expr 0}]
dict for {chain place} $place_of {
  dict incr targets [lindex $places $place 0] [dict get $shares $chain]
}
settle $targets

# shares cut along each region's order, each joined around its tile chain in the direction of shorter hops
set chains {}
dict for {name count} $counts {
  if {$count == 0} {
    continue
  }
  set served {}
  dict for {chain place} $place_of {
    if {[lindex $places $place 0] eq $name} {
      lappend served [list [lindex $places $place 1] $chain]
    }
  }
  set served [lmap pair [lsort -integer -index 0 $served] {lindex $pair 1}]
  set ordered [serpentine [dict get $members $name] [axis [dict get $regions $name]] $band]
  set listed {}
  foreach chain $served piece [cut $ordered [lmap chain $served {dict get $shares $chain}]] {
    lassign [joined [dict get $ends $chain] [lrange [lindex $piece 0] 0 1] [lrange [lindex $piece end] 0 1]] hops side from to
    dict set chains $chain [reinsert [oriented $piece $from $to] $from $to $strays]
    lappend listed "$chain $side"
  }
  puts "scan_stitch_top: $name, [weight $ordered] flops, chains [join [lsort -integer -index 0 $listed] {, }]"
}

# stitching
# A share is cut between items, so that a synchronizer's two stages stay together.
set chain_lengths {}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  set items [dict get $chains $chain]
  set half [expr {[weight $items] / 2}]
  set count 0
  set cut 0
  while {$count < $half} {
    incr count [lindex $items $cut 2]
    incr cut
  }
  set tile [lindex $tiles [expr {$chain / 2}]]
  set tile_input [$tile findITerm "scan_in\[[expr {$chain % 2}]\]"]
  if {[$tile_input getNet] ne "NULL"} {
    $tile_input disconnect
  }
  $tile_input connect [stitch [chain_start_net "scan_in\[$chain\]"] [flops_of [lrange $items 0 $cut-1]]]
  set tile_output [[$tile findITerm "scan_out\[[expr {$chain % 2}]\]"] getNet]
  if {$tile_output eq "NULL"} {
    error "scan_stitch_top: [$tile getName] scan_out\[[expr {$chain % 2}]\] is unconnected"
  }
  chain_end_port [stitch $tile_output [flops_of [lrange $items $cut end]]] "scan_out\[$chain\]"
  lappend chain_lengths [weight $items]
}

# hclk chain, one serpentine over its flops from its scan input port to its scan output port
set last_chain $tile_chains
set bus_items [items_of [dict get $domains hclk]]
set xs [lmap item $bus_items {lindex $item 0}]
set ys [lmap item $bus_items {lindex $item 1}]
set bus_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
set ordered [serpentine $bus_items [axis $bus_box] $band]
set flops [flops_of [oriented $ordered [port_location "scan_in\[$last_chain\]"] [port_location "scan_out\[$last_chain\]"]]]
chain_end_port [stitch [chain_start_net "scan_in\[$last_chain\]"] $flops] "scan_out\[$last_chain\]"
lappend chain_lengths [llength $flops]

puts "scan_stitch: [llength $chain_lengths] chains of $chain_lengths flops"
