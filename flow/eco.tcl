source flow/load.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports.txt

# extracted parasitics of the routed database
# The SPEF comes from a session of its own, because extraction rewrites every wire in order and drops the
# router's patches, which a database that keeps its wiring still needs. INPUT_SPEF is one file for every
# corner or a folder with SS.spef, TT.spef and FF.spef.
foreach corner $corners {
  set spef $::env(INPUT_SPEF)
  if {[file isdirectory $spef]} {
    set spef $spef/[dict get {slow SS typical TT fast FF} $corner].spef
  }
  read_spef -corner $corner $spef
}

proc timing_summary {title} {
  puts "eco: $title"
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "%-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  hold tns %9.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts "slew violations [sta::max_slew_violation_count], capacitance violations\
    [sta::max_capacitance_violation_count]"
  report_check_types -max_fanout -violators -max_count 20
}
tee -file $reports { timing_summary "before repair" }

# cells ahead of the patch
remove_fillers
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# repair
set_global_routing_layer_adjustment $::env(ROUTE_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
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
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
  set_case_analysis 0 $scan_enable
}
# On a routed database the resizer builds its buffer trees from the wires, and that stops on a net that
# the router left whole (RSZ-0074), so setup repair neither adds nor removes buffers.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffering -skip_buffer_removal \
  -repair_tns 100
if {[llength $scan_enable]} {
  unset_case_analysis $scan_enable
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
puts "eco: $added cells added, $resized resized, $removed removed"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# A repair that changed no cell leaves the wiring as it is.
if {$added + $resized + $removed > 0} {
  set allow_args {}
  if {[info exists ::env(ROUTE_ALLOW_CONGESTION)]} {
    set allow_args -allow_congestion
  }
  global_route -end_incremental {*}$allow_args -congestion_report_file $::env(STAGE_DIR)/congestion.rpt

  # wires
  # Every remaining signal wire is destroyed, and detailed routing starts afresh from the guides. With the
  # unchanged nets left wired, the router took as long and as much memory as a full route, and in its third
  # iteration it stopped with DRT-1231 (a pin without an access point) on a net that had kept its wires.
  # Nets whose pins did not change keep the guides of the first global route.
  set nets 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr nets
    }
  }
  puts "eco: $nets signal nets lose their wires"

  tee -variable route_output [list detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -droute_end_iter 64 \
    -verbose 1]
  set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $route_output] end]
  if {$markers eq ""} {
    error "eco: the router reported no violation count"
  }
} else {
  global_route -end_incremental
  set markers "no"
}

set routed 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
tee -append -file $reports [list puts "eco: $routed nets routed, $unrouted unrouted, $markers router markers"]

# filler
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
