# Netlist of a database

read_db $::env(ODB)

# Leave out cells without logic
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
