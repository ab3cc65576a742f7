# Core clock period
#
# The 100 MHz part runs its core clock at 10 ns. The 110 MHz grade sets
# CORE_PERIOD to 9.091 for its layout and sign-off, and the functional,
# capture and BIST modes, the bounds of every mode and the report clock
# follow it. The shift test clock stays at 10 ns in both, but its bounds
# also take the core period, because no bound may be longer than one core
# period in any mode.
set core_period 10.0
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
