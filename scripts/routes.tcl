# Routes and macros of a routed database

# routed length and layers of a net: detailed wires where they exist, else the global guides
proc net_route {net} {
    set wire [$net getWire]
    set layers [dict create]
    if {$wire ne "NULL"} {
        set itr [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set shape [odb::dbWirePathShape]
        $itr begin $wire
        while {[$itr getNextPath $path]} {
            while {[$itr getNextShape $shape]} {
                set box [$shape cget -shape]
                if {![$box isSegment]} continue
                set length [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
                dict incr layers [[$shape cget -layer] getName] $length
            }
        }
        set total [tcl::mathop::+ 0 {*}[dict values $layers]]
        return [list wires $total $layers]
    }
    set guides [$net getGuides]
    if {[llength $guides]} {
        # a guide is a gcell box; count the gcells on each layer times the gcell pitch
        foreach guide $guides {
            set box [$guide getBox]
            set length [expr {max([$box dx], [$box dy])}]
            dict incr layers [[$guide getLayer] getName] $length
        }
        set total [tcl::mathop::+ 0 {*}[dict values $layers]]
        return [list guides $total $layers]
    }
    return [list none 0 {}]
}

# a macro's short name: bank 2's imaginary half is bank2.imag
proc short_macro {name} {
    lassign [split $name :] side inst
    set inst [string map {\\ {}} $inst]
    if {[regexp {g_bank\[([0-9])\]\.u_bank\.u_([a-z]+)} $inst -> bank half]} {
        return "$side:bank$bank.$half"
    } elseif {[regexp {g_sector\[([0-9])\]} $inst -> sector]} {
        return "$side:history$sector"
    } elseif {[regexp {g_memory\[([0-9])\]} $inst -> memory]} {
        return "$side:search$memory"
    }
    return $name
}
