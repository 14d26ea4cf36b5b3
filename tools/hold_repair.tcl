# hold repair to the margin alone
# without -hold_missed_only the router's repair also pads ends that meet the margin narrowly
proc repair_hold_to_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
