# Detailed routing of a post-route repair round, on the patch database that flow/eco.tcl writes after its
# global route, then filler and the round's database. Each run of the router has a session of its own.
# A DRT-1231 stop (a pin without an access point) can name nets that kept their wires. Those nets lose their
# wires too, the database is written as $(DESIGN)_retry.odb and the session ends with status 3, so that the
# recipe starts the router again in a new session on that database, at most three runs in all. On the top
# of run C9 the second round's first run stopped so at 40% of its first pass; the run after it in the same
# session began with about twice as many markers at each point of that pass and kept 284 markers through
# 64 passes, while the third round's router, in a session of its own on that database, ended with none
# after three passes. Without kept wires a run again would repeat the same route, so the stop ends the
# stage. ECO_KEEP_WIRES and ECO_ROUTE_RUN (the run's number, from 1) come from the recipe.
source flow/load.tcl
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports.txt
set run [expr {[info exists ::env(ECO_ROUTE_RUN)] ? $::env(ECO_ROUTE_RUN) : 1}]
set keep_wires [expr {[info exists ::env(ECO_KEEP_WIRES)] && [string is true -strict $::env(ECO_KEEP_WIRES)]}]

# The router escapes brackets and slashes in the names it prints, and the database keeps only some of them.
proc find_object {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\[ [ \\] ]} $name] [string map {\\ {}} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

set start [clock seconds]
set route_output ""
set failed [catch {tee -variable ::route_output [list detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt \
  -droute_end_iter 64 -verbose 1]} message]
tee -append -file $reports [list puts "eco: detailed routing run $run took [expr {[clock seconds] - $start}] s"]
if {$failed} {
  if {$run >= 3 || !$keep_wires || ![string match *DRT-1231* $message$route_output]} {
    error $message
  }
  set nets {}
  foreach line [split "$route_output\n$message" \n] {
    if {![string match *DRT-1231* $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s,;:()]+} $line] {
      set word [string trimright $word .]
      set net [find_object Net $word]
      set iterm [find_object ITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  if {![llength $nets]} {
    error "eco: DRT-1231 names no net or pin of the design"
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  tee -append -file $reports [list puts "eco: DRT-1231 in run $run, [llength $nets] nets lose their wires:\
    [lmap net $nets {$net getName}]"]
  write_db $::env(STAGE_DIR)/$::env(DESIGN)_retry.odb
  exit 3
}
set markers [lindex [regexp -all -inline {Number of violations = (\d+)} $route_output] end]
if {$markers eq ""} {
  error "eco: the router reported no violation count"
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
