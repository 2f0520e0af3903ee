foreach name {DESIGN NETLIST SPEF VIEW_LIBS SDC_FILE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "check views: $name is not set"
  }
}
foreach file [concat $::env(NETLIST) $::env(SPEF) $::env(SDC_FILE) $::env(VIEW_LIBS)] {
  if {![file readable $file]} {
    error "check views: $file does not exist"
  }
}
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}
set blocks [expr {[info exists ::env(BLOCK_CELLS)] ? $::env(BLOCK_CELLS) : {}}]

# kit views of the corner, and the blocks' own
# the kit's Liberty puts timing groups on output pins, which says nothing about the design
suppress_msg 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}

# netlist and parasitics of the final layout
# Physical cells (taps, fill and decaps) have no Liberty and become black boxes. One that connects a pin is
# a missing view.
read_verilog $::env(NETLIST)
sta::redirect_string_begin
set failed [catch {link_design $::env(DESIGN)} linked]
set messages [sta::redirect_string_end]
if {$failed || !$linked} {
  puts -nonewline $messages
  error "check views: $::env(DESIGN) does not link"
}
foreach {line module} [regexp -all -inline {module (\S+) not found} $messages] {
  if {[llength [get_pins -of_objects [get_cells -filter "ref_name == $module" *]]]} {
    error "check views: $module has no Liberty view but connects pins"
  }
}
sta::redirect_string_begin
set failed [catch {read_spef $::env(SPEF)} message]
set lines [string trim [sta::redirect_string_end]]
if {$failed || $lines ne ""} {
  error "check views: $::env(SPEF) does not match the netlist: [lindex [split "$message\n$lines" \n] 0]"
}

# constraints of the view mode
# The clock tree is not declared built, so every port budget stays on the ideal edge and can be unset
# below. Uncertainty is left to the user of a view, so it is taken out here too.
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set clocks [all_clocks]
set clock_ports {}
foreach clock $clocks {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
unset_input_delay $inputs
unset_output_delay $outputs

set out [open $::env(OUTPUT) w]
puts $out "design\t$::env(DESIGN)"
foreach port $outputs {
  puts $out "load\t[get_full_name $port]\t[expr {[sta::port_ext_pin_cap $port max] * 1e15}]"
}

proc ps {seconds} {
  format %.4f [sta::time_sta_ui $seconds]
}

proc merge {name key time side} {
  upvar $name found
  if {![dict exists $found $key] || [tcl::mathfunc::$side $time [dict get $found $key]] == $time} {
    dict set found $key $time
  }
}

# {clock edge rf min|max} -> the earliest or latest arrival at a pin from that clock edge, over the clock
# paths alone or the data paths alone
proc arrivals {pin clock_paths} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![regexp {^\S+ \S+ [\^v](?:min|max) (\S+) ([\^v]) } $tag -> clock mark]} continue
        if {[string match "*(clock prop)*" $tag] != $clock_paths} continue
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
        merge found [list $clock $edge $rf $side] $time $side
      }
      $paths finish
    }
  }
  return $found
}

proc measure {label} {
  global out clocks inputs outputs blocks
  sta::worst_slack_cmd max

  # clock tree paths to the registers and memories, and to the clock pins of blocks with views of their own
  set tree {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set subject [expr {$cell in $blocks ? [list block $cell] : [list tree ""]}]
    dict for {key time} [arrivals $pin 1] {
      lassign $key clock edge rf side
      merge tree [list {*}$subject $clock $edge $side] $time $side
    }
  }
  dict for {key time} $tree {
    lassign $key kind cell clock edge side
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    puts $out [join [concat $label ${kind}_$side $port $clock $edge $cell [ps $time]] \t]
  }

  # clock to output, from the registers alone, and the wire from each output's driver
  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    set latest [arrivals $pin 0]
    dict for {key time} $latest {
      lassign $key clock edge rf side
      puts $out "$label\toutput_$side\t$name\t$clock\t$edge\t$rf\t[ps $time]"
    }
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      error "check views: no net named after the output $name"
    }
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set wire 0.0
      dict for {key time} [arrivals $driver 0] {
        lassign $key clock edge rf side
        if {$side eq "max" && [dict exists $latest $key]} {
          set wire [expr {max($wire, [dict get $latest $key] - $time)}]
        }
      }
      puts $out "$label\twire\t$name\t[ps $wire]"
    }
  }

  # setup and hold of each input, on the ideal edge of each clock in turn
  # An input bounded by set_max_delay or set_min_delay has no setup or hold relation to the clock, so its
  # bound is recorded apart.
  foreach port $inputs {
    set name [get_full_name $port]
    foreach clock $clocks {
      set period [sta::time_ui_sta [get_property $clock period]]
      set_input_delay 0 -clock $clock $port
      foreach rf {rise fall} {
        set worst {}
        set ends [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
          if {[get_name [$end target_clk]] ne [get_name $clock]} continue
          set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
          set value [expr {$check eq "hold" ? -[$end slack] : $period - [$end slack]}]
          if {[$end is_path_delay]} {
            set check bounded_$check
          }
          merge worst $check $value max
        }
        dict for {check value} $worst {
          puts $out "$label\t$check\t$name\t[get_name $clock]\trise\t$rf\t[ps $value]"
        }
      }
      unset_input_delay -clock $clock $port
    }
  }
}

# once with the constraints' derates, as sign-off times the layout, and once without, as the views are written
measure derated
unset_timing_derate
measure underated
puts $out "end"
close $out
