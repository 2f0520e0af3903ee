read_db $::env(INPUT_DB)

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and M5 straps of the strips, and the M8 and M9 mesh over everything
# M6 is left to the tiles, so the M5 straps reach the M8 straps by stacked vias.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The kit's V6 and V8 arrays break the deck's cut spacing at pdngen's default pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tile straps run on M6 like the top's M8, so the vertical M9 straps reach them by stacked vias.
define_pdn_grid -name tiles -macro -cells ccf_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch {0.114 0.114}

# memory supply pins on M4, joined from the M5 straps above them
define_pdn_grid -name memories -macro -cells {fakeram7_64x28 fakeram7_256x32} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
pdngen

write_db $::env(STAGE_DIR)/$::env(DESIGN).odb
