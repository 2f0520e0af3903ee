read_db $::env(INPUT_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# floorplan geometry
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($units)}]
set core_y [expr {[$core yMin] / double($units)}]

proc instances {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "pdn: no instance of $master"
  }
  return $found
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set tiles [instances ccf_tile]
set calibration [instances fakeram7_64x28]
set correction [instances fakeram7_256x32]

proc column_centre {insts} {
  set sum 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum [expr {$sum + [microns [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  }
  return [expr {$sum / [llength $insts]}]
}

# M9 pairs about 40 um apart, with one pair centred over each memory column
set west_centre [column_centre $calibration]
set east_centre [column_centre $correction]
set span [expr {$east_centre - $west_centre}]
set m9_pitch [expr {round($span / round($span / 40.0) / 0.08) * 0.08}]
set m9_offset [expr {fmod($west_centre - 1.6 - $core_x, $m9_pitch)}]

# M8 pairs on the calibration memories' pitch, with one pair across the middle of each of them
set bottoms {}
foreach inst $calibration {
  lappend bottoms [microns [[$inst getBBox] yMin]]
}
set bottoms [lsort -real $bottoms]
set m8_pitch [expr {([lindex $bottoms end] - [lindex $bottoms 0]) / ([llength $bottoms] - 1)}]
set ram_height [microns [[[lindex $calibration 0] getMaster] getHeight]]
set m8_offset [expr {fmod([lindex $bottoms 0] + $ram_height / 2.0 - 1.6 - $core_y, $m8_pitch)}]
puts [format "pdn: M9 pitch %.3f offset %.3f, M8 pitch %.3f offset %.3f um" $m9_pitch $m9_offset $m8_pitch \
  $m8_offset]

# core: rails, the strips' mesh on M5 to M7, M8 and M9 over everything
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: three M7 pairs a tile, from the M8 straps down to the tile's own M6 straps
set tile_pitch [expr {[microns [[[lindex $tiles 0] getMaster] getWidth]] / 3.0}]
define_pdn_grid -name tiles -macro -cells ccf_tile -grid_over_boundary
add_pdn_stripe -grid tiles -layer M7 -width 0.288 -spacing 0.096 -pitch $tile_pitch \
  -offset [expr {$tile_pitch / 2.0}]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid tiles -layers {M7 M8}

# memories: M5 over every M4 supply pin, M6 and M7 up to the M8 pair across the memory
foreach {name master} {calibration fakeram7_64x28 correction fakeram7_256x32} {
  set width [microns [[[lindex [set $name] 0] getMaster] getWidth]]
  define_pdn_grid -name $name -macro -cells $master -grid_over_boundary -starts_with POWER
  add_pdn_stripe -grid $name -layer M5 -width 0.408 -spacing 0.192 -pitch 1.2 \
    -offset [expr {fmod($width / 2.0 - 0.3, 1.2)}]
  add_pdn_stripe -grid $name -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.256 -pitch 1.6 -offset 0.5
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $name -layers {M7 M8}
}

# The core straps on M5 and M6 would otherwise fill the free M6 tracks inside the tiles, so the tiles
# are fenced off on those layers while the grid is built.
set margin [expr {round(0.2 * $units)}]
set fences {}
foreach inst $tiles {
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    lappend fences [odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$box xMin] - $margin}] \
      [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
pdngen
foreach fence $fences {
  odb::dbObstruction_destroy $fence
}

# Row channels: global placement fills each channel between two tile rows to ROW_CHANNEL_DENSITY percent at
# most, so that the logic of the strips does not gather there. Detailed placement takes a partial blockage
# for a whole one, so the global stage removes them once global placement is done (flow/channel_clear.tcl).
if {[info exists ::env(ROW_CHANNEL_DENSITY)] && $::env(ROW_CHANNEL_DENSITY) ne ""} {
  set rows {}
  set array_x0 {}
  set array_x1 {}
  foreach inst $tiles {
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
    lappend array_x0 [$box xMin]
    lappend array_x1 [$box xMax]
  }
  set rows [lsort -unique -integer -index 0 $rows]
  set array_x0 [tcl::mathfunc::min {*}$array_x0]
  set array_x1 [tcl::mathfunc::max {*}$array_x1]
  for {set row 1} {$row < [llength $rows]} {incr row} {
    set y0 [lindex $rows [expr {$row - 1}] 1]
    set y1 [lindex $rows $row 0]
    set blockage [odb::dbBlockage_create $block $array_x0 $y0 $array_x1 $y1]
    $blockage setMaxDensity $::env(ROW_CHANNEL_DENSITY)
    puts [format "pdn: row channel %.2f to %.2f um at %s%% at most" [microns $y0] [microns $y1] \
      $::env(ROW_CHANNEL_DENSITY)]
  }
}

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
