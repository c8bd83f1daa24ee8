# Take the wiring off the named nets (ECO_UNWIRE_NETS) of a routed database, ahead of a detailed route in place
# The clean-up after the scratch route unwires the clock port nets pclk and clk: the in-place router lost a port's
# connection when it ripped up a kept wire that reaches the port (DRT-0206 on pclk, an open clk port after a
# clean-up with pclk alone unwired; runs/eco-1.1.rst).
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(ECO_UNWIRE_INPUT)
set block [ord::get_db_block]
foreach name $::env(ECO_UNWIRE_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "net $name not found or without wiring"
  }
  odb::dbWire_destroy [$net getWire]
}
write_db $::env(ECO_UNWIRE_OUTPUT)
puts "eco unwire: [llength $::env(ECO_UNWIRE_NETS)] nets unwired"
