# antennas left after detailed routing
# Bridges to a higher layer come first and the kit's diode cell second, and each round is routed
# again. Neither adds a gate with an open output, as the stock repair does.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -jumper_only -ratio_margin 10
    repair_antennas $::env(ANTENNA_DIODE) -diode_only -ratio_margin 10
    detailed_route {*}$::all_args
}
