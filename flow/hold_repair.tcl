# Timing repair with the kit's hold cells

# The platform bars every xp cell, and so the hold cells too. These give about twice the
# delay of a BUFx2 for their area, and the inputs timed from our pins need some 200 ps each
# at SS, so hold repair may use them. Setup repair runs first without them, and they are
# barred again once hold is repaired. The flow's own helper is replaced, because its stages
# call it after setting the platform's list once more.
proc ::repair_timing_helper {args} {
  set hold_cells [get_lib_cells $::env(CTE_HOLD_CELLS)]
  if {[llength $hold_cells] == 0} {
    error "hold repair: no cell matches $::env(CTE_HOLD_CELLS)"
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose {*}$args
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose {*}$args
  set_dont_use $hold_cells
}
