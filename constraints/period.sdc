# clk_core period of the speed grade: 8.695 ns at 115 MHz, 8.0 ns at 125 MHz. The layout, synthesis and
# each sign-off mode set CORE_PERIOD_NS, so that both grades are timed from these same files.
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "CORE_PERIOD_NS is not set; it gives the clk_core period of the speed grade"
}
set core_period $::env(CORE_PERIOD_NS)
set core_half_period [expr {$core_period / 2.0}]
