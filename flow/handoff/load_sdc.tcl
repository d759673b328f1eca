foreach lib $::env(LOAD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LOAD_NETLIST)
link_design $::env(DESIGN)

# CONSTRAINTS
# A fresh session with nothing but the kit's views and the netlist, as the
# chip's owner will read the file.
puts "reading $::env(LOAD_SDC)"
read_sdc $::env(LOAD_SDC)
puts "read [llength [all_clocks]] clocks"
