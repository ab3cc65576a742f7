# Constraints of every mode on propagated clocks, each mode at both corners
set ::clock_tree_built 1
set constraint_dir [file dirname $::env(SDC)]
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
foreach macro $macros {
  lappend slow_libs $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  lappend fast_libs $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# The functional mode takes over the corners of the setup.
set_mode func
set ::all_modes_read 1
read_sdc $constraint_dir/func.sdc
set_propagated_clock [all_clocks]
foreach mode {shift capture bist} {
  read_sdc -mode $mode $constraint_dir/$mode.sdc
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
