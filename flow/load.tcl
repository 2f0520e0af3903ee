# the kit's Liberty puts timing groups on output pins, which says nothing about the design
suppress_message STA 1212

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)

# constraints, their messages kept for the checks
tee -variable sdc_messages [list source $::env(SDC_FILE)]

# parasitics and layers
source $::env(PLATFORM_DIR)/setRC.tcl
# Clock nets run on M5, whose 19 ohm/um the platform's 51 ohm/um estimate overstates.
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
