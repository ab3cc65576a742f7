# Libraries, views and corners of the chip, read by every stage
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros $::env(MACROS)
set_thread_count $::env(THREADS)

# steps that the layout tool runs by commands of its own
source $::env(PNR_HOOKS)

# Settings of a speed grade. A stage reads each one with its default, which
# is the 100 MHz part's, so that part builds as before.
array set ::stage_settings {}
if {[info exists ::env(STAGE_SETTINGS)] && $::env(STAGE_SETTINGS) ne ""} {
  source $::env(STAGE_SETTINGS)
}
proc setting {name default} {
  if {[info exists ::stage_settings($name)]} {
    return $::stage_settings($name)
  }
  return $default
}

# Corners: slow for setup, fast for hold. Sign-off times the standard
# cells with the kit flow's Liberty, whose revision differed from the kit's
# by 0.11 ns on one SRAM input path, so the flow reads the same file. The kit
# flow's SRAM views give their outputs a load limit of 6.4e-14 in pF, which
# the repairs read as none at all, so the SRAMs keep the kit's views, whose
# tables are the same.
proc liberty_of {name} {
  set flow_view $::platform/lib/$name.lib
  if {[file exists $flow_view] && ![string match RM_* $name]} {
    return $flow_view
  }
  foreach folder {sg13g2_stdcell sg13g2_io sg13g2_sram} {
    if {[file exists $::kit/$folder/lib/$name.lib]} {
      return $::kit/$folder/lib/$name.lib
    }
  }
  error "setup: no Liberty $name"
}
set slow_libs [list [liberty_of sg13g2_stdcell_slow_1p08V_125C] $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list [liberty_of sg13g2_stdcell_fast_1p32V_m40C] $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro $macros {
  lappend slow_libs [liberty_of ${macro}_slow_1p08V_125C]
  lappend fast_libs [liberty_of ${macro}_fast_1p32V_m55C]
}
define_corners slow fast
foreach library $slow_libs {
  read_liberty -corner slow $library
}
foreach library $fast_libs {
  read_liberty -corner fast $library
}

# Physical views, for a stage that starts from the netlist. Sign-off reads
# the kit flow's LEFs, whose via rules differ from the kit's own, and takes
# an SRAM's LEF from the kit where the flow has none.
if {![info exists ::env(IN_DB)]} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef $platform/lef/bondpad_70x70.lef
  foreach macro $macros {
    if {[file exists $platform/lef/$macro.lef]} {
      read_lef $platform/lef/$macro.lef
    } else {
      read_lef $kit/sg13g2_sram/lef/$macro.lef
    }
  }
} else {
  read_db $::env(IN_DB)
}

# wire values of the kit's flow
source $platform/setRC.tcl

# Design repair with the test inputs free
#
# Case analysis holds test_mode and scan_en in every mode, and the timer
# then gives their nets no slew, so the scan enable tree would keep the
# buffers that placement gave it. Sign-off reads slews on these nets as on
# any other (4.26 ns against 2.51 on the first layouts). The repair frees
# both inputs for its own run and holds them again as each mode's SDC does.
set test_inputs {test_mode scan_en}
set held_test_inputs {func {0 0} shift {1 1} capture {1 0} bist {0 0}}
proc repair_design_free {args} {
  set modes [expr {[info exists ::all_modes_read] ? [dict keys $::held_test_inputs] : {func}}]
  foreach mode $modes {
    if {[info exists ::all_modes_read]} {
      set_mode $mode
    }
    unset_case_analysis [get_ports $::test_inputs]
  }
  if {[info exists ::all_modes_read]} {
    set_mode func
  }
  repair_design {*}$args
  foreach mode $modes {
    if {[info exists ::all_modes_read]} {
      set_mode $mode
    }
    foreach port $::test_inputs value [dict get $::held_test_inputs $mode] {
      set_case_analysis $value [get_ports $port]
    }
  }
  if {[info exists ::all_modes_read]} {
    set_mode func
  }
}

# Signals stay on Metal1 to Metal5. Metal1 holds the cells' pins and rails,
# so routes start on Metal2.
set signal_layers Metal2-Metal5
if {[info exists ::env(IN_DB)]} {
  set_routing_layers -signal $signal_layers -clock $signal_layers
}
