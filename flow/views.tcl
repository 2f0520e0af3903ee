# One corner a session, so that each view carries its own corner's clock-to-output.
source flow/load.tcl
read_spef $::env(FINAL_DIR)/$::env(DESIGN).spef
set tag [dict get {slow SS typical TT fast FF} $::env(CORNERS)]
set view $::env(STAGE_DIR)/$::env(DESIGN)_$tag.lib
write_timing_model -library_name $::env(DESIGN)_$tag $view
if {$tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN)_bloated.lef
  write_abstract_lef $::env(STAGE_DIR)/$::env(DESIGN)_shapes.lef
}

# clock tree paths into hardened blocks
# At FF the top's earliest falling sink is a tile, and write_timing_model wrote the arrival at the tile's
# pin (214.5 ps) without the tile's own tree (127.2 ps). The tree arcs are therefore rewritten from
# report_clock_latency, which counts it, with the derates taken out as in the rest of the view.
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
set latency {}
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
  } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge sink_edge]} {
    if {$edge ne $sink_edge} {
      error "views: clock $clock reaches a sink inverted, which a clock tree arc cannot hold"
    }
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> earliest latest]} {
    dict set latency $port min_clock_tree_path $edge $earliest
    dict set latency $port max_clock_tree_path $edge $latest
  }
}
if {![dict size $latency]} {
  error "views: no clock latency read from report_clock_latency"
}

set file [open $view]
set lines [split [string trimright [read $file] \n] \n]
close $file
set pin ""
set type ""
set table ""
set replaced 0
set patched {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type : (\S+);} $line -> type
  regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> table
  if {[regexp {^(\s*)values\("[^"]*"\);$} $line -> indent] && [dict exists $latency $pin $type $table]} {
    set line "${indent}values(\"[dict get $latency $pin $type $table]\");"
    incr replaced
  }
  lappend patched $line
}
set expected [expr {4 * [dict size $latency]}]
if {$replaced != $expected} {
  error "views: $replaced of $expected clock tree values found in $view"
}
set file [open $view w]
puts $file [join $patched \n]
close $file
