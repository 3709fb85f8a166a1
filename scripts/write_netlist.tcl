read_db $::env(ODB)

# A net that kept a port's name after repair put a buffer before the port would be written under the
# port's name, and read back as a second driver of the port, so it is renamed first.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "[$net getName]_inner"
  }
}

write_verilog $::env(NETLIST)
