# Constraints of the third round of the post-route repair: the level's own (ECO_BASE_SDC), and at each
# hardened tile's clock pin a setup uncertainty larger than the clock's by ECO_TILE_SETUP_MARGIN ps.
# The repair times a tile through its Liberty view, and flat timing across the hierarchy (the own check)
# reads paths into a tile later than the view does: by the tile's own derates, which the view leaves out,
# and on paths from a port by the port budget, which counts from the mean clock arrival of every register,
# the tiles' own flops included, where the repair sees only the tiles' clock pins. The setting in
# flow/ccf_top.cfg.mk gives the figures. An uncertainty set on a pin replaces the clock's for both
# checks, so the pin's hold uncertainty is set again to the clock's.
source $::env(ECO_BASE_SDC)

set file [open $::env(ECO_BASE_SDC)]
set text [read $file]
close $file
foreach check {setup hold} {
  if {![regexp "\nset_clock_uncertainty -$check (\[0-9.\]+) \\\[get_clocks clk\\\]" $text -> uncertainty($check)]} {
    error "eco_tile_margin.sdc: no $check uncertainty of clk in $::env(ECO_BASE_SDC)"
  }
}
set tiles [get_cells -quiet -filter "ref_name == ccf_tile" *]
set tile_clocks [get_pins -quiet -of_objects $tiles -filter "name == clk"]
if {![llength $tiles] || [llength $tile_clocks] != [llength $tiles]} {
  error "eco_tile_margin.sdc: [llength $tiles] tiles and [llength $tile_clocks] tile clock pins"
}
set_clock_uncertainty -setup [expr {$uncertainty(setup) + $::env(ECO_TILE_SETUP_MARGIN)}] $tile_clocks
set_clock_uncertainty -hold $uncertainty(hold) $tile_clocks
