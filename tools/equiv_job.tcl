# Equivalence job: the placed netlist against the RTL, with scan held off
#
# tclsh tools/equiv_job.tcl FOLDER REFERENCE NETLIST STAGES LIBERTY..
# eqcheck refuses inputs in its working folder and paths through links, so
# everything is copied one folder below the real path of FOLDER.
lassign $argv folder reference netlist stages
set libraries [lrange $argv 4 end]
file mkdir $folder
set folder [file normalize [file join [file dirname [file normalize $folder/x]]]]
set inputs $folder/in
file delete -force $inputs
file mkdir $inputs

proc slurp {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}
proc spill {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# reference, written without the scan outputs, and its black boxes
file copy $reference $inputs/reference.v
file copy $reference.boxes $inputs/reference.v.boxes

# The scan outputs carry the chains in the netlist and a constant in the
# RTL, so the netlist's copy keeps them as inner wires only.
set text [slurp $netlist]
if {![regsub {output \[3:0\] scan_out;} $text {wire [3:0] scan_out;} text]} {
  error "equiv: no scan_out port in $netlist"
}
regsub {(module serles_btk\s*\([^;]*?),\s*scan_out\s*} $text {\1} text
regsub {(module serles_btk\s*\([^;]*?)\(\s*scan_out\s*,} $text {\1(} text

# Bond pads, corners and pad fillers are layout cells without logic.
set removed [regsub -all -line {^\s*(bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+)\s+\S+\s*\([^;]*\);\n} $text {} text]
puts "equiv: $removed layout cells left out of the netlist"
spill $inputs/netlist.v $text

file copy $stages $inputs/stages

# The pads are read as logic, not as black boxes, so that the scan enable
# held at its port reaches the scan flops through its pad. A released
# spi_miso pad reads as 0 in both designs.
spill $inputs/pads.v [join {
  "module sg13g2_IOPadIn (input pad, output p2c);"
  "  assign p2c = pad;"
  "endmodule"
  "module sg13g2_IOPadOut4mA (input c2p, output pad);"
  "  assign pad = c2p;"
  "endmodule"
  "module sg13g2_IOPadOut16mA (input c2p, output pad);"
  "  assign pad = c2p;"
  "endmodule"
  "module sg13g2_IOPadTriOut16mA (input c2p, input c2p_en, output pad);"
  "  assign pad = c2p_en & c2p;"
  "endmodule"
  "module sg13g2_IOPadVdd ();"
  "endmodule"
  "module sg13g2_IOPadVss ();"
  "endmodule"
  "module sg13g2_IOPadIOVdd ();"
  "endmodule"
  "module sg13g2_IOPadIOVss ();"
  "endmodule"
  ""
} \n]
set libraries [lsearch -all -inline -not $libraries *sg13g2_io*]

set job {}
lappend job "input_paths:"
lappend job "  - \['in/reference.v', 'in/pads.v', 'in/reference.v.boxes'\]"
lappend job "  - \['in/netlist.v', 'in/pads.v', 'in/reference.v.boxes'\]"
lappend job "verilog_design1_top: serles_btk"
lappend job "verilog_design2_top: serles_btk"
lappend job "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
lappend job "mode: replace"
lappend job "golden_x: free"
lappend job "coarse_cells: true"
lappend job "clock: \[clk, pix_clk, spi_sck\]"
lappend job "control_rule: off"
lappend job "constants: {scan_en: 0}"
lappend job "hints: \['in/stages'\]"
lappend job "report_json: report.json"
lappend job "log_file: equiv.log"
lappend job "threads: $::env(THREADS)"
lappend job "budget_wall_s: 1800"
spill $folder/job.yaml "[join $job \n]\n"
puts "equiv: job in $folder/job.yaml"
