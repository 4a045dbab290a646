# Planted fault for compare_wires.tcl: one net that no edit touched loses its wire.
read_db $::env(ECO_AFTER)
set net [[ord::get_db_block] findNet $::env(ECO_NET)]
odb::dbWire_destroy [$net getWire]
write_db $::env(ECO_FAULT)
