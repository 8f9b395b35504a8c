# SRAM input antennas

# OpenROAD's antenna checker counts only the routed metal of a net, while the kit's SRAM inputs
# already carry 5 to 87 times their gate area in metal inside the macro (ANTENNAMAXAREACAR and
# ANTENNAPARTIALMETALAREA in the LEF, which the checker does not read). A net that it passes at
# 196 then reaches 212 in the GDS. This writes a copy of the kit's LEF in which each input's gate
# area is lowered by the share of the limit that the inner metal takes, g * (1 - inner / limit),
# so that repair_antennas holds routed plus inner metal under the limit. The clock pins are left
# as the kit has them.
proc sram_antenna_lef {kit_lef out_dir {limit 200.0}} {
    # Metal1 and the via landings inside are missing from the LEF's partial areas, and the kit's
    # GDS has 0.18 to 0.47 um2 of them on each input, so 0.5 um2 is added.
    set unlisted_metal 0.5
    set tech [[ord::get_db] getTech]

    # collect the antenna values of each pin
    set handle [open $kit_lef]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set pins [dict create]
    set pin ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            PIN {
                set pin [lindex $words 1]
                dict set pins $pin {direction "" use "" gate {} car {} partial {} port 0.0}
            }
            END {
                if {[lindex $words 1] eq $pin} {
                    set pin ""
                }
            }
            DIRECTION - USE {
                if {$pin ne ""} {
                    dict set pins $pin [string tolower [lindex $words 0]] [lindex $words 1]
                }
            }
            ANTENNAGATEAREA - ANTENNAMAXAREACAR - ANTENNAPARTIALMETALAREA {
                if {$pin eq ""} continue
                set key [dict get {ANTENNAGATEAREA gate ANTENNAMAXAREACAR car ANTENNAPARTIALMETALAREA partial} [lindex $words 0]]
                dict set pins $pin $key [list {*}[dict get $pins $pin $key] [lindex $words 3] [lindex $words 1]]
            }
            RECT {
                if {$pin eq ""} continue
                lassign [lrange $words 1 4] x1 y1 x2 y2
                dict set pins $pin port [expr {[dict get $pins $pin port] + abs(($x2 - $x1) * ($y2 - $y1))}]
            }
        }
    }

    # Lower each input's gate area by its inner ratio. The checker takes the largest of a pin's
    # gate areas, so every entry gets the lowest result over the pin's gate layers.
    set lowered [dict create]
    set worst_inner 0.0
    dict for {pin values} $pins {
        if {[dict get $values direction] ne "INPUT" || [dict get $values use] ne "SIGNAL"} continue
        if {$pin in {A_CLK B_CLK}} continue
        set port [dict get $values port]
        set gate_area ""
        foreach {gate_layer gate} [dict get $values gate] {
            set level [[$tech findLayer $gate_layer] getRoutingLevel]
            set inner_metal [expr {$port + $unlisted_metal}]
            foreach {layer area} [dict get $values partial] {
                if {[[$tech findLayer $layer] getRoutingLevel] <= $level} {
                    set inner_metal [expr {$inner_metal + $area}]
                }
            }
            set inner [expr {$inner_metal / $gate}]
            foreach {layer car} [dict get $values car] {
                if {$layer eq $gate_layer} {
                    set inner [expr {max($inner, $car + $port / $gate)}]
                }
            }
            if {$inner >= $limit} {
                error "sram antennas: $pin of $kit_lef has an inner ratio of [format %.1f $inner], over $limit"
            }
            set worst_inner [expr {max($worst_inner, $inner)}]
            set area [expr {$gate * (1.0 - $inner / $limit)}]
            if {$gate_area eq "" || $area < $gate_area} {
                set gate_area $area
            }
        }
        if {$gate_area eq ""} {
            error "sram antennas: input $pin of $kit_lef has no gate area"
        }
        dict set lowered $pin $gate_area
    }
    if {[dict size $lowered] == 0} {
        error "sram antennas: no input pins in $kit_lef"
    }

    # write the copy with the lowered gate areas
    set out {}
    set pin ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {[lindex $words 0] eq "ANTENNAGATEAREA" && [dict exists $lowered $pin]} {
            regexp {^\s*} $line indent
            set line [format "%sANTENNAGATEAREA %.5f LAYER %s ;" $indent [dict get $lowered $pin] [lindex $words 3]]
        }
        lappend out $line
    }
    file mkdir $out_dir
    set lef_file [file join $out_dir [file tail $kit_lef]]
    set handle [open $lef_file w]
    puts $handle [join $out \n]
    close $handle

    set areas [dict values $lowered]
    puts [format "sram antennas: %d inputs of %s, gate areas lowered to %.4f to %.4f um2, inner ratio up to %.1f" \
        [dict size $lowered] [file rootname [file tail $kit_lef]] \
        [tcl::mathfunc::min {*}$areas] [tcl::mathfunc::max {*}$areas] $worst_inner]
    return $lef_file
}
