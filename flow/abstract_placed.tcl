read_db $::env(INPUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)_bloated.lef
write_abstract_lef $::env(OUTPUT)_shapes.lef
