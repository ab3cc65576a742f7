# Constraints of every mode on propagated clocks, each mode at both corners
set ::clock_tree_built 1
set constraint_dir [file dirname $::env(SDC)]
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
