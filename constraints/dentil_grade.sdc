# Speed grade: the core clock period in ns
# One layout serves both grades, so the period is a setting. Sign-off passes CLOCK_PERIOD with each
# mode and make exports it. Without it the constraints take the faster grade, 165 MHz.
if {[info exists ::CLOCK_PERIOD]} {
    set core_period $::CLOCK_PERIOD
} elseif {[info exists ::env(CLOCK_PERIOD)] && $::env(CLOCK_PERIOD) ne ""} {
    set core_period $::env(CLOCK_PERIOD)
} else {
    set core_period 6.06
}
if {![string is double -strict $core_period] || $core_period < 6.06 || $core_period > 6.45} {
    error "CLOCK_PERIOD $core_period is not a grade's period (6.06 to 6.45 ns)"
}
