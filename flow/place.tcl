# Global placement, timed in the functional mode
source flow/setup.tcl
read_sdc $::env(SDC)

# The cells fill about a quarter of the rows left between the macros. A
# target density over that keeps each unit's cells together.
set density 0.6
set seed 1
global_placement -timing_driven -density $density -random_seed $seed

# slew, capacitance and fanout, then legal rows
estimate_parasitics -placement
repair_design

# setup repair on estimated wires, so that placed timing is judged after the
# sizing that any later stage would do anyway
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# supplies of the buffers that repair added
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
