# Netlist of any stage, e.g. ODB=build/l2s_bank/4_1_global.odb NETLIST=bank.v openroad -exit flow/scripts/netlist.tcl
read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
