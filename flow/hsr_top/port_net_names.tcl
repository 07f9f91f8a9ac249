# Renames the nets of the top's output ports in a routed database whose output buffers went in
# before name_port_net (flow/common/port_buffers.tcl): the port's net takes the port's name,
# and the gate's net, which had it, takes the buffer's name with _in. Only names change; the
# connections, wires and GDS stay. The database, DEF and netlist are written back in place.
source $::env(PROJECT_ROOT)/flow/common/port_buffers.tcl
set database $::env(NAMES_DB)
read_db $database
set block [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  incr renamed [name_port_net $bterm]
}
puts "NAMES $renamed output port nets renamed"
set base [file rootname $database]
write_db $database
write_def $base.def
write_verilog $base.v
