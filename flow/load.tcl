# the kit's Liberty puts timing groups on output pins, which says nothing about the design
suppress_message STA 1212

# views by corner: slow alone through placement, slow and fast from the clock tree on
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set upper [string toupper $corner]
  set libs [concat $::env(${upper}_LIBS) $::env(MACRO_LIBS)]
  if {[info exists ::env(BLOCK_LIBS_$upper)]} {
    lappend libs {*}$::env(BLOCK_LIBS_$upper)
  }
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}
read_db $::env(INPUT_DB)

# constraints, their messages kept for the checks
# Once the tree is built the port budgets count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
tee -variable sdc_messages [list source $::env(SDC_FILE)]
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# parasitics and layers
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets run on M5, whose 19 ohm/um the platform's 51 ohm/um estimate overstates.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
