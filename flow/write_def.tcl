# DEF and netlist of a saved stage, for sign-off, pictures and equivalence
source flow/setup.tcl
write_def $::env(OUT_DEF)
if {[info exists ::env(OUT_NETLIST)]} {
  write_verilog $::env(OUT_NETLIST)
}
