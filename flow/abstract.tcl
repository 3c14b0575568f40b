read_db $::env(LAYOUT_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LAYOUT_LEF)
