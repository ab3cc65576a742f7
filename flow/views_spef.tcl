# Parasitics of the final layout at the slow, typical and fast corners

# The DEF is read on the same LEF views as sign-off reads it.
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# cut resistances as sign-off sets them
set cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_ohms {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $::env(RCX_RULES)
set typ_spef $::env(OUT_DIR)/typ.raw.spef
write_spef $typ_spef

# Sign-off takes its maximum and minimum RC from this one extraction with
# the capacitance scaled by 1.12 and 0.88 and the resistance kept, so the
# corner files differ only in their C_UNIT line. The date is cleared so that
# a rebuild gives the same files.
set corners {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}
set channel [open $typ_spef]
set header {}
while {[gets $channel line] >= 0 && ![string match {\*L_UNIT*} $line]} {
  lappend header $line
}
lappend header $line
set body [read $channel]
close $channel

if {[lsearch -exact $header {*C_UNIT 1 PF}] < 0} {
  error "spef: no *C_UNIT 1 PF line in the header of $typ_spef"
}
dict for {corner factor} $corners {
  set lines {}
  foreach line $header {
    switch -glob -- $line {
      {\*DATE *} { lappend lines {*DATE ""} }
      {\*C_UNIT *} { lappend lines "*C_UNIT $factor PF" }
      default { lappend lines $line }
    }
  }
  set out [open $::env(OUT_DIR)/$::env(TOP)_$corner.spef w]
  puts $out [join $lines \n]
  puts -nonewline $out $body
  close $out
  puts "spef: $corner written, capacitance times $factor"
}
file delete $typ_spef
