# Netlist from a database

# Read the database, which holds its own technology and cell views
read_db $::env(DATABASE)

# Write the netlist without supply pins
write_verilog $::env(NETLIST)
puts "write_netlist: wrote $::env(NETLIST) from $::env(DATABASE)"
