# DEF of a placed database, for its picture
read_db $::env(PLACED_DB)
write_def $::env(PLACED_DEF)
puts "placed_def: wrote $::env(PLACED_DEF)"
