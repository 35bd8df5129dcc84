# Clock periods of each speed grade

# Both grades run clk_adc at half of clk_core from one oscillator; clk_host stays at 40 MHz.
# The ADC period is rounded up to the picosecond, so that it never falls under two core periods.
set grade_periods {
    120 {clk_core 8.333 clk_adc 16.666 clk_host 25.0}
    150 {clk_core 6.667 clk_adc 13.334 clk_host 25.0}
}

if {![info exists speed_grade] || ![dict exists $grade_periods $speed_grade]} {
    error "constraints: set speed_grade to one of [dict keys $grade_periods] before sourcing"
}
set periods [dict get $grade_periods $speed_grade]
set core_period [dict get $periods clk_core]

# Setup margin of 3% of a period, to the picosecond
proc setup_margin {period} {
    expr {round(30.0 * $period) / 1000.0}
}
