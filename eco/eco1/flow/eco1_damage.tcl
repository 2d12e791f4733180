read_db $::env(IN)
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
    puts "wires of [$net getName] taken off"
    odb::dbWire_destroy [$net getWire]
    break
  }
}
write_db $::env(OUT)
