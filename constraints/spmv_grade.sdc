# speed grades by core period (ps), with the stream budgets in and out at 45% and 50% of the cycle
# the layout closes at the faster grade, so that grade stands when none is named; each sign-off
# configuration and hand-off run names the grade that it judges
set speed_grades {
  1111 {500 555}
  1000 {450 500}
}
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 1000}]
if {![dict exists $speed_grades $core_period]} {
  error "no speed grade has a core period of $core_period ps"
}
lassign [dict get $speed_grades $core_period] stream_input_delay stream_output_delay
