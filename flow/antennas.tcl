# Antenna repair on routed wires

# Repair what the routed wires break of the antenna rules. Each round routes again, and the
# router's first passes take most of its time.
proc repair_routed_antennas {route_args rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        if {[check_antennas] == 0} {
            return
        }
        puts "detailed route: antenna repair round $round"
        repair_antennas $::antenna_diode -iterations 1
        global_connect
        detailed_route {*}$route_args
    }
}
