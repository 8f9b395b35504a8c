# Petalite supply grid by layer
# Sourced after scripts/integration_pins.tcl, which has read the database into $block.

proc most_frequent {values} {
    set counts [dict create]
    foreach value $values {
        dict incr counts $value
    }
    set best {}
    set most 0
    dict for {value count} $counts {
        if {$count > $most || ($count == $most && $value < $best)} {
            set best $value
            set most $count
        }
    }
    return $best
}

# collect the straps and rails of each supply net, without vias
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "grid: no $net_name net"
    }
    set shapes [dict create]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[$box getDX] >= [$box getDY]} {
                set key [list $layer horizontal [$box getDY]]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                set length [$box getDX]
            } else {
                set key [list $layer vertical [$box getDX]]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                set length [$box getDY]
            }
            dict lappend shapes $key [list $centre $length]
        }
    }

    # write one line per layer, direction and width
    dict for {key list} $shapes {
        lassign $key layer direction width
        set centres [lsort -unique -integer [lmap shape $list {lindex $shape 0}]]
        set total 0
        foreach shape $list {
            incr total [lindex $shape 1]
        }
        set pitch [most_frequent [lmap lower [lrange $centres 0 end-1] upper [lrange $centres 1 end] {expr {$upper - $lower}}]]
        if {$pitch eq ""} {
            set pitch -
        } else {
            set pitch [format %.2f [ord::dbu_to_microns $pitch]]
        }
        puts [format "grid: %s %s %s width %.2f shapes %d lines %d pitch %s length %.0f" $net_name $layer $direction \
            [ord::dbu_to_microns $width] [llength $list] [llength $centres] $pitch [ord::dbu_to_microns $total]]
    }
}
