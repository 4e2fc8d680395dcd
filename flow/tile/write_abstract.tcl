# Tile abstract

read_db $::env(ABSTRACT_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
puts "write_abstract: wrote $::env(ABSTRACT_LEF) from [file tail $::env(ABSTRACT_DB)]"
