proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "tile covered: $name is not set"
    }
  }
}

proc readable {path} {
  if {![file readable $path]} {
    error "tile covered: $path does not exist"
  }
  return $path
}

# top wires over the tile, in the tile's coordinates, then the tile extracted with them
proc cover {} {
  global out
  require {TOP_DB TILE_DB RULES LAYERS}
  set layers $::env(LAYERS)
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db [readable $::env(TOP_DB)]
  set top [[$top_db getChip] getBlock]

  # tile instances
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db [readable $::env(TILE_DB)]
  set tile_block [[$tile_db getChip] getBlock]
  set design [$tile_block getName]
  set die [$tile_block getDieArea]
  set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  odb::dbDatabase_destroy $tile_db
  set tiles {}
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq $design} {
      set box [$inst getBBox]
      dict set tiles [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![dict size $tiles]} {
    error "tile covered: the top holds no instance of $design"
  }

  # signal wires of the top on the chosen layers, clipped to each tile along their run
  # A wire that runs along a tile edge is kept when its center line lies over the tile, at full width.
  set widths {}
  foreach layer $layers {
    set tech_layer [[$top_db getTech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "tile covered: no layer $layer"
    }
    dict set widths $layer [$tech_layer getWidth]
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set pieces {}
  set lengths {}
  foreach net [$top getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
          continue
        }
        set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        dict for {name box} $tiles {
          set piece [clip_run $rect $box]
          if {$piece eq ""} {
            continue
          }
          lassign $piece run x0 y0 x1 y1
          dict lappend pieces $name [list [$net getName] $layer {*}$piece]
          dict incr lengths "$name $layer" [expr {$run eq "x" ? $x1 - $x0 : $y1 - $y0}]
        }
      }
    }
  }

  set file [open $out/tiles.tsv w]
  puts $file [join [concat instance $layers nets] \t]
  set chosen ""
  set most -1
  dict for {name box} $tiles {
    set row [list [plain $name]]
    set total 0
    foreach layer $layers {
      set length [expr {[dict exists $lengths "$name $layer"] ? [dict get $lengths "$name $layer"] : 0}]
      lappend row [format %.3f [expr {$length / 1000.0}]]
      incr total $length
    }
    set nets {}
    if {[dict exists $pieces $name]} {
      foreach piece [dict get $pieces $name] {
        dict set nets [lindex $piece 0] 1
      }
    }
    lappend row [dict size $nets]
    puts $file [join $row \t]
    if {$total > $most} {
      set most $total
      set chosen $name
    }
  }
  close $file
  if {[info exists ::env(TILE_INSTANCE)] && $::env(TILE_INSTANCE) ne ""} {
    set chosen ""
    foreach name [dict keys $tiles] {
      if {[plain $name] eq [plain $::env(TILE_INSTANCE)]} {
        set chosen $name
      }
    }
    if {$chosen eq ""} {
      error "tile covered: the top has no tile $::env(TILE_INSTANCE)"
    }
  }
  if {![dict exists $pieces $chosen]} {
    error "tile covered: no top wire on $layers lands on [plain $chosen]"
  }
  puts "tile covered: [plain $chosen], [llength [dict get $pieces $chosen]] top wire pieces on $layers"

  # top supply straps on the same layers over the chosen tile
  set box [dict get $tiles $chosen]
  set straps {}
  foreach net [$top getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni $layers} {
          continue
        }
        set piece [clip_box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $box]
        if {$piece ne ""} {
          lappend straps [list [$net getSigType] [[$sbox getTechLayer] getName] {*}$piece]
        }
      }
    }
  }

  # top to tile coordinates
  set transform [[$top findInst $chosen] getTransform]
  odb::dbTransform_invert $transform
  set rotated [expr {[odb::dbTransform_getOrient $transform] in {R90 R270 MXR90 MYR90}}]
  odb::dbDatabase_destroy $top_db
  read_db [readable $::env(TILE_DB)]
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # one net for each top net, so that the extraction names the coupling to each
  set file [open $out/top_nets.tsv w]
  puts $file "net\ttop_net\tpieces\tlength_um"
  set index 0
  set by_net {}
  foreach piece [dict get $pieces $chosen] {
    dict lappend by_net [lindex $piece 0] [lrange $piece 1 end]
  }
  dict for {top_name shapes} $by_net {
    set name top_wire_[incr index]
    if {[$block findNet $name] ne "NULL"} {
      error "tile covered: the tile already has a net $name"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set length 0
    foreach shape $shapes {
      lassign $shape layer run x0 y0 x1 y1
      set run [expr {($run eq "x") != $rotated ? "x" : "y"}]
      lassign [local $transform $x0 $y0 $x1 $y1] x0 y0 x1 y1
      set width [dict get $widths $layer]
      lassign $die_box left bottom right top
      if {$x0 < $left - $width || $y0 < $bottom - $width || $x1 > $right + $width || $y1 > $top + $width} {
        error "tile covered: top wire $top_name lands outside the tile's die at ($x0 $y0 $x1 $y1)"
      }
      # The path ends are set with no extension, so that the encoded wire covers exactly the top's shape.
      $encoder newPath [$tech findLayer $layer] ROUTED
      if {$run eq "x" && $y1 - $y0 == $width} {
        set y [expr {($y0 + $y1) / 2}]
        $encoder addPoint $x0 $y 0
        $encoder addPoint $x1 $y 0
        incr length [expr {$x1 - $x0}]
      } elseif {$run eq "y" && $x1 - $x0 == $width} {
        set x [expr {($x0 + $x1) / 2}]
        $encoder addPoint $x $y0 0
        $encoder addPoint $x $y1 0
        incr length [expr {$y1 - $y0}]
      } else {
        error "tile covered: top wire $top_name on $layer is not $width wide ($x0 $y0 $x1 $y1)"
      }
    }
    $encoder end
    puts $file [join [list $name [plain $top_name] [llength $shapes] [format %.3f [expr {$length / 1000.0}]]] \t]
  }
  close $file

  # The top's straps join the tile's own supply nets, since they meet them through V6.
  foreach strap $straps {
    lassign $strap type layer x0 y0 x1 y1
    set supply ""
    foreach net [$block getNets] {
      if {[$net getSigType] eq $type && [$net isSpecial]} {
        set supply $net
        break
      }
    }
    if {$supply eq ""} {
      error "tile covered: the tile has no $type net for the top's straps"
    }
    set swire [odb::dbSWire_create $supply ROUTED]
    lassign [local $transform $x0 $y0 $x1 $y1] x0 y0 x1 y1
    odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
  }
  puts "tile covered: [dict size $by_net] top nets and [llength $straps] top straps added"
  set file [open $out/cover.tsv w]
  puts $file "tile\t[plain $chosen]"
  puts $file "layers\t$layers"
  puts $file "top_nets\t[dict size $by_net]"
  puts $file "pieces\t[llength [dict get $pieces $chosen]]"
  puts $file "straps\t[llength $straps]"
  close $file
  write_db $out/covered.odb

  # extraction as the flow's final stage runs it
  # the top's wires have no pins in the tile
  suppress_message RCX 114
  extract_parasitics -ext_model_file [readable $::env(RULES)]
  write_spef $out/covered.spef

  # The writer gives each top net an empty *CONN section, which OpenSTA's reader takes as a syntax error,
  # so those lines are taken out.
  set file [open $out/covered.spef]
  set text [read $file]
  close $file
  set empty [regsub -all {\n\*CONN\n\*CAP\n} $text "\n*CAP\n" text]
  if {$empty != [dict size $by_net]} {
    error "tile covered: $empty empty connection sections in $out/covered.spef for [dict size $by_net] top nets"
  }
  set file [open $out/covered.spef w]
  puts -nonewline $file $text
  close $file
}

# an instance name without the escapes of its brackets
proc plain {name} {
  string map {\\ {}} $name
}

# the part of a wire's rectangle over a box, cut along its run only
proc clip_run {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box left bottom right top
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($y0 + $y1) / 2}]
    if {$middle <= $bottom || $middle >= $top} {
      return ""
    }
    set x0 [expr {max($x0, $left)}]
    set x1 [expr {min($x1, $right)}]
    return [expr {$x1 > $x0 ? [list x $x0 $y0 $x1 $y1] : ""}]
  }
  set middle [expr {($x0 + $x1) / 2}]
  if {$middle <= $left || $middle >= $right} {
    return ""
  }
  set y0 [expr {max($y0, $bottom)}]
  set y1 [expr {min($y1, $top)}]
  return [expr {$y1 > $y0 ? [list y $x0 $y0 $x1 $y1] : ""}]
}

proc clip_box {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box left bottom right top
  set x0 [expr {max($x0, $left)}]
  set y0 [expr {max($y0, $bottom)}]
  set x1 [expr {min($x1, $right)}]
  set y1 [expr {min($y1, $top)}]
  return [expr {$x1 > $x0 && $y1 > $y0 ? [list $x0 $y0 $x1 $y1] : ""}]
}

proc local {transform x0 y0 x1 y1} {
  set xs {}
  set ys {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    set point [odb::new_Point $x $y]
    odb::dbTransform_apply $transform $point
    lappend xs [odb::Point_x $point]
    lappend ys [odb::Point_y $point]
    odb::delete_Point $point
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# one corner and one extraction in func mode
# Sign-off counts the port budgets from the registers' mean clock arrival, which OpenSTA can neither
# replace nor unset. The slack step therefore declares the tree built, and the arc step leaves the budgets
# on the ideal edge, as the views' own check does, so that it can take them off.
proc load_tile {built} {
  require {CORNER TILE_DB SPEF SDC_FILE FLOW_HOME}
  set corner $::env(CORNER)
  if {$corner ni {slow fast}} {
    error "tile covered: no corner $corner"
  }
  set tag [dict get {slow SS fast FF} $corner]

  # kit views
  # the kit's Liberty puts timing groups on output pins, which says nothing about the design
  suppress_message STA 1212
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set libs [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib*]
      if {[llength $libs] != 1} {
        error "tile covered: no single $group $vt view at $tag in $lib_dir"
      }
      read_liberty [lindex $libs 0]
    }
  }

  # layout, constraints and parasitics
  read_db [readable $::env(TILE_DB)]
  set ::env(SIGNOFF_MODE) func
  if {$built} {
    set ::clock_tree_built 1
  }
  source [readable $::env(SDC_FILE)]
  set_propagated_clock [all_clocks]
  read_spef [readable $::env(SPEF)]

  # every loaded net annotated
  # Clock tree load cells and the unread test_mode input drive no load and have no net in the SPEF.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
    } elseif {[string match " *" $line]} {
      set name [string trim $line]
      if {$section eq "partial" || [has_load $name]} {
        lappend missing $name
      }
    }
  }
  if {$section eq ""} {
    error "tile covered: no parasitic annotation report for $::env(SPEF)"
  }
  if {[llength $missing]} {
    error "tile covered: [llength $missing] loaded drivers lack parasitics in $::env(SPEF), first [lrange $missing 0 4]"
  }
}

# worst slack with the constraints' derates and uncertainty
proc slack {} {
  global out
  require LABEL
  load_tile 1
  set file [open $out/$::env(LABEL).slack.tsv w]
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "tile covered: no $check path"
    }
    set end [lindex $ends 0]
    puts $file [join [list slack $check [ps [$end slack]] [get_full_name [[$end path] pin]]] \t]
    puts $file [join [list tns $check [ps [sta::total_negative_slack_cmd $side]]] \t]
  }
  puts $file end
  close $file
  report_checks -path_delay max -group_path_count 3 -digits 2 > $out/$::env(LABEL).paths.txt
  report_checks -path_delay min -group_path_count 3 -digits 2 >> $out/$::env(LABEL).paths.txt
}

# clock arrivals and port arcs without derates or uncertainty, as the Liberty views carry them
proc arcs {} {
  global out
  require LABEL
  load_tile 0
  unset_timing_derate
  set_clock_uncertainty -setup 0 [get_clocks clk]
  set_clock_uncertainty -hold 0 [get_clocks clk]
  set file [open $out/$::env(LABEL).arcs.tsv w]

  # clock arrival at every flop
  set flops [all_registers -edge_triggered -clock_pins]
  if {![llength $flops]} {
    error "tile covered: no flop clock pin"
  }
  foreach pin $flops {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    puts $file [join [list clock [get_full_name $pin] [format %.3f $early] [format %.3f $late]] \t]
  }

  # clock nets, for the capacitance that the top's wires add to them
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $pin]} {
        puts $file "clock_net\t[get_full_name $net]"
        break
      }
    }
  }

  # clock to output, with the port budgets taken off
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
      lappend inputs $port
    }
  }
  unset_input_delay $inputs
  unset_output_delay [all_outputs]
  foreach port [all_outputs] {
    set pin [sta::find_pin [get_full_name $port]]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    puts $file [join [list output [get_full_name $port] [format %.3f $early] [format %.3f $late]] \t]
  }

  # setup and hold of each input on the ideal edge of clk
  set period [sta::time_ui_sta [get_property [get_clocks clk] period]]
  foreach port $inputs {
    set_input_delay 0 -clock clk $port
    set setup -
    set hold -
    foreach end [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      if {[$end min_max] eq "max"} {
        set setup [ps [expr {$period - [$end slack]}]]
      } else {
        set hold [ps [expr {-[$end slack]}]]
      }
    }
    puts $file [join [list input [get_full_name $port] $setup $hold] \t]
    unset_input_delay -clock clk $port
  }
  puts $file end
  close $file
}

proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "tile covered: no pin $name"
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

proc ps {time} {
  format %.3f [sta::time_sta_ui $time]
}

require {STEP OUT_DIR}
set out $::env(OUT_DIR)
file mkdir $out
switch $::env(STEP) {
  cover {
    cover
  }
  slack {
    slack
  }
  arcs {
    arcs
  }
  default {
    error "tile covered: no step $::env(STEP)"
  }
}
