# Gate-level netlist of a database for the scan shift check
read_db $::env(KCMP_ODB)
write_verilog $::env(KCMP_NETLIST)
