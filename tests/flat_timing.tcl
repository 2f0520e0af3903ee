set root [file dirname [file dirname [file normalize [info script]]]]
set started [clock milliseconds]
proc elapsed {} {
  expr {([clock milliseconds] - $::started) / 1000}
}
sta::set_thread_count 4

# inputs: TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF CORNER (slow|fast) SIGNOFF_MODE (func|shift) REPORT_DIR, and FLAT_WITHOUT_SPEF=1 for an unrouted layout
set without_spef [expr {[info exists ::env(FLAT_WITHOUT_SPEF)] && $::env(FLAT_WITHOUT_SPEF) eq "1"}]
set needed {TOP_NETLIST TILE_NETLIST CORNER SIGNOFF_MODE REPORT_DIR}
if {!$without_spef} {
  lappend needed TOP_SPEF TILE_SPEF
}
foreach name $needed {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
}
foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF} {
  if {$name in $needed && ![file readable $::env($name)]} {
    error "flat timing: $name $::env($name) does not exist"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "flat timing: no corner $corner"
}
if {$::env(SIGNOFF_MODE) ni {func shift}} {
  error "flat timing: no mode $::env(SIGNOFF_MODE)"
}
set reports $::env(REPORT_DIR)
file mkdir $reports

# kit views of the corner
# the kit's Liberty puts timing groups on output pins, which says nothing about the design
suppress_msg 1212
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
set libs {}
foreach vt {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib*]
  }
}
lappend libs $lib_dir/fakeram7_64x28.lib $lib_dir/fakeram7_256x32.lib

# The kit's clock gates put a condition on their falling CLK to GCLK arc. With scan_en held at 1, OpenSTA
# then disables the rising arc as well, and no gated register is clocked in shift mode. The sequential
# views are read from a copy without that condition.
file mkdir $reports/liberty
foreach lib $libs {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set file [open $lib]
    set text [read $file]
    close $file
    set pattern {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
    if {![regsub -all $pattern $text {\1} text]} {
      error "flat timing: $lib has no conditioned clock gate arc"
    }
    set lib $reports/liberty/[file tail $lib]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}

# flat netlist
# Physical cells (taps, fill and decaps) have no Liberty and become black boxes. One that connects a
# pin is a missing view.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
sta::redirect_string_begin
set failed [catch {link_design ccf_top} linked]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed || !$linked} {
  error "flat timing: ccf_top does not link $linked"
}
set physical 0
foreach {line module} [regexp -all -inline {module (\S+) not found} $messages] {
  set boxes [get_cells -hierarchical -filter "ref_name == $module" *]
  if {[llength [get_pins -of_objects $boxes]]} {
    error "flat timing: $module has no Liberty view but connects pins"
  }
  incr physical [llength $boxes]
}
set cells [expr {[sta::network_leaf_instance_count] - $physical}]
set tiles [get_cells -filter "ref_name == ccf_tile" *]
if {![llength $tiles]} {
  error "flat timing: ccf_top holds no ccf_tile"
}
puts "flat timing: $cells cells and $physical physical cells, [llength $tiles] tiles, linked after [elapsed] s"

# parasitics, the tile's once for each copy
# A name in the SPEF that the netlist lacks means parasitics of another layout or level.
proc read_parasitics {file args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set lines [split [string trim [sta::redirect_string_end]] \n]
  if {$failed} {
    error "flat timing: $message"
  }
  if {[llength $lines]} {
    puts [join [lrange $lines 0 4] \n]
    error "flat timing: $file [string trim "$args"] leaves [llength $lines] messages, the first above"
  }
}

if {!$without_spef} {
  read_parasitics $::env(TOP_SPEF)
  foreach tile $tiles {
    read_parasitics $::env(TILE_SPEF) -path [get_full_name $tile]
  }
  puts "flat timing: parasitics read after [elapsed] s"
}

# constraints after the clock tree
set ::clock_tree_built 1
source $root/flow/sdc/ccf_top.sdc
set_propagated_clock [all_clocks]
puts "flat timing: constraints read after [elapsed] s"

# every loaded net annotated
# A driver with no load (an unused input port) has no net in the SPEF and does not count.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "flat timing: no pin $name"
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

if {!$without_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set unloaded 0
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
      set section [expr {$partial eq "" ? "whole" : "partial"}]
    } elseif {[string match " *" $line]} {
      set name [string trim $line]
      if {$section eq "partial" || [has_load $name]} {
        lappend missing $name
      } else {
        incr unloaded
      }
    }
  }
  puts "flat timing: $unloaded unloaded drivers without parasitics"
  if {[llength $missing]} {
    error "flat timing: [llength $missing] loaded drivers lack parasitics, first [lrange $missing 0 4]"
  }
}

# every register on its clock's active edge
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    set unclocked 0
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      incr unclocked [expr {[get_property $pin arrival_max_$edge] eq "-INF"}]
    }
    if {$unclocked} {
      error "flat timing: $unclocked registers on the $edge of [sta::get_name $clock] see no $edge edge"
    }
  }
}

# clock_skew.tcl stops here
if {[info exists ::flat_load_only]} {
  return
}

# the corner's check
set side [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $side]
set worst [sta::worst_slack -$side]
set total [sta::total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
report_checks -path_delay $side -group_path_count 100 -endpoint_path_count 1 -sort_by_slack -format end \
  > $reports/endpoints.txt
report_checks -path_delay $side -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/paths.txt
puts "flat timing: $check timed after [elapsed] s"

# stall to every tile's clock gates
set stall {}
foreach register [all_registers -cells] {
  if {[string match stall_central_q* [get_full_name $register]]} {
    lappend stall $register
  }
}
if {[llength $stall] != 1} {
  error "flat timing: [llength $stall] registers named stall_central_q"
}
set enables {}
foreach tile $tiles {
  dict set enables [get_full_name $tile] {}
}
foreach gate [get_cells -hierarchical -filter "is_clock_gate == 1" *] {
  set tile [lindex [split [get_full_name $gate] /] 0]
  if {[dict exists $enables $tile]} {
    dict lappend enables $tile {*}[get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  }
}
set pins [concat {*}[dict values $enables]]
if {![llength $pins]} {
  error "flat timing: the tiles hold no clock gate"
}
set ends [find_timing_paths -from $stall -to $pins -path_delay $side -group_path_count [llength $pins] \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set reached {}
foreach end $ends {
  set tile [lindex [split [get_full_name [[$end vertex] pin]] /] 0]
  dict lappend reached $tile [sta::time_sta_ui [$end slack]]
}
set stall_worst ""
set least ""
set file [open $reports/stall.txt w]
puts $file [format "%-20s %5s %8s %10s" tile gates reached slack]
foreach tile [lsort -dictionary [dict keys $enables]] {
  set gates [dict get $enables $tile]
  set slacks [expr {[dict exists $reached $tile] ? [dict get $reached $tile] : {}}]
  set tile_worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]
  puts $file [format "%-20s %5d %8d %10s" $tile [llength $gates] [llength $slacks] \
    [expr {$tile_worst eq "" ? "-" : [format %.1f $tile_worst]}]]
  if {$least eq "" || [llength $slacks] < $least} {
    set least [llength $slacks]
  }
  if {$tile_worst ne "" && ($stall_worst eq "" || $tile_worst < $stall_worst)} {
    set stall_worst $tile_worst
  }
}
close $file
report_checks -from $stall -to $pins -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  >> $reports/stall.txt

# summary
set failures {}
if {$worst < 0} {
  lappend failures "$check slack [format %.1f $worst] ps"
}
if {!$least} {
  lappend failures "a tile with no clock gate enable reached from stall_central_q"
}
set file [open $reports/summary.txt w]
puts $file "corner $corner"
puts $file "mode $::env(SIGNOFF_MODE)"
puts $file "parasitics [expr {$without_spef ? "none" : "spef"}]"
puts $file "cells $cells"
puts $file "${check}_slack_ps [format %.1f $worst]"
puts $file "${check}_tns_ps [format %.1f $total]"
puts $file "${check}_violating_endpoints $violations"
puts $file "stall_${check}_slack_ps [expr {$stall_worst eq "" ? "none" : [format %.1f $stall_worst]}]"
puts $file "stall_endpoints [llength $ends]"
puts $file "stall_endpoints_fewest_in_a_tile $least"
puts $file "seconds [elapsed]"
puts $file "result [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $file
puts -nonewline [read [set file [open $reports/summary.txt]]][close $file]
if {[llength $failures]} {
  error "flat timing: [join $failures {, }]"
}
