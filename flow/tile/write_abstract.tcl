# Tile abstract

read_db $::env(ABSTRACT_DB)
write_abstract_lef $::env(ABSTRACT_LEF).raw
puts "write_abstract: wrote $::env(ABSTRACT_LEF).raw from [file tail $::env(ABSTRACT_DB)]"
