source flow/load.tcl

# scan flops
if {$::env(SCAN_CHAINS) > 0} {
  source flow/scan_replace.tcl
}

# port buffers
buffer_ports

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
global_connect

# scan chains by location
if {$::env(SCAN_CHAINS) > 0} {
  source $::env(SCAN_STITCH_SCRIPT)
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

# constraints that match nothing
set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .* not found\.$} $sdc_messages]
if {$unmatched > 0} {
  error "global: $unmatched constraints of $::env(SDC_FILE) match nothing\n$sdc_messages"
}

# unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay bounds, so an endpoint with a timed path passes.
# Scan outputs have no driver until the chains are stitched.
tee -quiet -variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set loose {}
foreach name [lrange [split [string trim $unconstrained] "\n"] 1 end] {
  set name [string trim $name]
  if {$::env(SCAN_CHAINS) == 0 && [string match scan_out* $name]} continue
  set pin [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  error "global: [llength $loose] unconstrained endpoints, first [lrange $loose 0 9]"
}

# macros fixed, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "global: macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "global: macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "global: macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "global: macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "global: [llength $macros] macros legal"

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "global: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
