# Resistance-aware global routing with a setup margin on the timer
# The router's resistance-aware layer assignment considers only nets whose setup slack is
# negative when it starts (and takes the worst 15 to 30% of those to the upper layers), so a net
# that a repair has just brought to a small positive slack goes back to the plain assignment.
# The top's full routes therefore see the clock's setup uncertainty raised by 100 ps, and the
# constraint's own uncertainty comes back after them.
set route_setup_margin 100

proc route_resistance_aware {args} {
  set handle [open $::env(SDC_FILE)]
  set text [read $handle]
  close $handle
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks clk\]} $text -> uncertainty]} {
    error "route_resistance_aware: no setup uncertainty for clk in $::env(SDC_FILE)"
  }
  set_clock_uncertainty -setup [expr {$uncertainty + $::route_setup_margin}] [get_clocks clk]
  puts "Resistance-aware route with setup uncertainty $uncertainty + $::route_setup_margin ps:\
    setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps before it"
  utl::redirectStringBegin
  set failed [catch {global_route {*}$args -resistance_aware} message]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  set_clock_uncertainty -setup $uncertainty [get_clocks clk]
  if {$failed} {
    error $message
  }
  check_route_capacity $text
}

# The router's region adjustments wrap an edge of no capacity in a box's first or last row or
# column to 65,535 tracks, and it only warns of it, with -verbose. The stage stops on that warning.
proc check_route_capacity {text} {
  set wrapped [regexp -all -line {^\[WARNING GRT-011[34]\]} $text]
  if {$wrapped > 0} {
    error "global routing: $wrapped edges wrapped to a capacity of 65,535 (GRT-0113/GRT-0114)"
  }
}
