# laypnr forms of the flow's procs, sourced by flow/common/setup.tcl

# Without -hold_missed_only, laypnr's hold repair also pads endpoints that already meet the margin
# narrowly (RSZ-9495), one delay cell each. In release 1.6 that put 838 cells into the
# partition at the route stage for 27 endpoints under the margin, and left most padded
# endpoints 10 ps and more above it after routing.
proc repair_hold_to {margin setup_margin} {
    repair_timing -hold -hold_missed_only -hold_margin $margin -setup_margin $setup_margin
}
