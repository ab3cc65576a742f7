# Margins and design rules of every mode

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Duty cycle of the core clock. The clk pin takes 45 to 55% duty (Interface
# specification, Pins), so a falling edge of clk lies up to 5% of the period
# before or after the middle of its cycle. A path from a rising edge to a
# falling one, or from a falling edge to a rising one, therefore gains or
# loses that much, while one between two edges of the same sense keeps its
# time. Such paths get the spread on top of the margins above, for setup and
# for hold, which times both ends of the duty range: the report launch flops,
# which take the word register at the falling edge, and their outputs against
# rpt_clk, whose edges are all rising edges of clk; the falling edges of the
# shift group clocks, which are falling edges of clk, at the lockup latches.
# CLK_DUTY_MIN is the least duty in percent, 45 from release 1.3 on, for its
# layouts and sign-off. Unset, the edges are timed at 50% duty, as releases
# 1.0 to 1.2 were built, so that make rebuilds those as they were released.
if {[info exists ::env(CLK_DUTY_MIN)]} {
  set duty_spread [expr {[get_property [get_clocks clk] period] * (50.0 - $::env(CLK_DUTY_MIN)) / 100.0}]
  set duty_setup [expr {0.3 + $duty_spread}]
  set duty_hold [expr {0.05 + $duty_spread}]
  # clocks whose falling edges are those of clk, and those whose every edge
  # is a rising edge of clk
  set duty_fall_clocks [get_clocks -quiet {clk shift_g*}]
  set duty_rise_clocks [get_clocks -quiet rpt_clk]
  foreach from $duty_fall_clocks {
    foreach to $duty_fall_clocks {
      foreach {from_edge to_edge} {-rise_from -fall_to -fall_from -rise_to} {
        set_clock_uncertainty $from_edge $from $to_edge $to -setup $duty_setup
        set_clock_uncertainty $from_edge $from $to_edge $to -hold $duty_hold
      }
    }
    foreach other $duty_rise_clocks {
      set_clock_uncertainty -fall_from $from -to $other -setup $duty_setup
      set_clock_uncertainty -fall_from $from -to $other -hold $duty_hold
      set_clock_uncertainty -from $other -fall_to $from -setup $duty_setup
      set_clock_uncertainty -from $other -fall_to $from -hold $duty_hold
    }
  }
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# fanout limit of the IHP cells, clock nets included
set_max_fanout 8 [current_design]
