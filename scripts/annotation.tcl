# Petalite parasitics annotation

# Count the drivers with a load among those that report_parasitic_annotation -report_unannotated
# listed (ANNOTATION): unused flop outputs, the clock-tree dummy loads and unread inputs drive no
# wire and stay unannotated. A listed driver that the netlist lacks fails, and with EACH set, so
# does every driver with a load, one by one.
proc unannotated_loads {annotation each} {
    set loaded 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        if {[get_pins -quiet $name] ne ""} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
        } else {
            fail "parasitics: no driver $name in the netlist"
            continue
        }
        if {$net in {"" NULL}} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            if {$each} {
                fail "parasitics: $name drives a load but has none"
            }
            incr loaded
        }
    }
    return $loaded
}
