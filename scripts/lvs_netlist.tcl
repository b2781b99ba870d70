# Netlist for LVS

read_db $::env(NETLIST_DB)

# Write every instance with its supply pins
# The GDS holds taps, fill and decaps on the supply nets, so the netlist
# that LVS compares with it must hold them too.
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
puts "lvs-netlist: wrote $::env(NETLIST_OUT)"
