# Final netlist of a level, with and without supply pins

set_thread_count $::env(PNR_THREADS)
read_db $::env(ODB)

write_verilog $::env(NETLIST)
write_verilog -include_pwr_gnd $::env(NETLIST_PG)
