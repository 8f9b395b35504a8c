# Antenna areas on the abstract's signal pins
#
# OpenROAD's abstract carries no antenna values, so a chip's antenna check would see no gate
# behind the block's inputs, no diffusion behind its outputs and none of the block's own wire on
# the net, and pass nets that break the rule in the GDS. This adds, for each signal pin, the gate
# area and the diffusion area of the cell pins on its net inside the block, as the kit's LEFs give
# them (the largest value over a pin's layers), and the metal and cut areas of the net's routed
# wire, layer by layer (ANTENNAPARTIALMETALAREA and ANTENNAPARTIALCUTAREA).
#
# The metal area on a layer is the sum of the wire's segments (width by length with their end
# extensions), patches and via pads. Overlaps at bends, junctions and vias are counted twice, so
# the figure is a little above the drawn area, which is the safe side for a ratio. Every shape of
# the net counts, including pieces that reach the pin only through a higher layer.

# gate and diffusion area of every pin of every macro in a LEF, as a dict {master pin} -> {gate diff}
proc lef_antenna_areas {lef_file areas_name} {
    upvar $areas_name areas
    set handle [open $lef_file]
    set macro ""
    set pin ""
    while {[gets $handle line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1]; set pin "" }
            PIN { set pin [lindex $words 1] }
            ANTENNAGATEAREA - ANTENNADIFFAREA {
                if {$macro eq "" || $pin eq ""} continue
                set key [list $macro $pin]
                if {![dict exists $areas $key]} {
                    dict set areas $key {0.0 0.0}
                }
                lassign [dict get $areas $key] gate diff
                set value [lindex $words 1]
                if {[lindex $words 0] eq "ANTENNAGATEAREA"} {
                    set gate [expr {max($gate, $value)}]
                } else {
                    set diff [expr {max($diff, $value)}]
                }
                dict set areas $key [list $gate $diff]
            }
        }
    }
    close $handle
}

# metal and cut areas of a net's routed wire in um2, as {layer area ...} for each
proc wire_areas {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire isGlobalWire]} {
        error "net [$net getName] has no detailed route"
    }
    set opcodes [dict create]
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
        dict set opcodes [set odb::dbWireDecoder_$name] $name
    }
    set metal [dict create]
    set cut [dict create]
    set rule NULL
    set virtual 0
    set last {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        switch -- [dict get $opcodes $opcode] {
            PATH - JUNCTION - SHORT - VWIRE {
                set rule NULL
                set virtual [expr {$opcode == $odb::dbWireDecoder_VWIRE}]
                set last {}
            }
            RULE {
                set rule [$decoder getRule]
            }
            POINT - POINT_EXT {
                set width [$layer getWidth]
                if {$rule ne "NULL"} {
                    set layer_rule [[$rule getNonDefaultRule] getLayerRule $layer]
                    if {$layer_rule ne "NULL"} {
                        set width [$layer_rule getWidth]
                    }
                }
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] x y extension
                } else {
                    lassign [$decoder getPoint] x y
                    set extension [expr {$width / 2}]
                }
                if {[llength $last] && !$virtual} {
                    lassign $last last_x last_y last_extension
                    set length [expr {abs($x - $last_x) + abs($y - $last_y) + $last_extension + $extension}]
                    dict incr metal [$layer getName] [expr {$width * $length}]
                }
                set last [list $x $y $extension]
            }
            RECT {
                # Read the patch from the wire's own data (opcode 14, then three operands of
                # opcode 11), because the decoder's getRect takes output arguments that Tcl
                # cannot pass.
                set index [$decoder getJunctionId]
                set kinds [lmap offset {0 1 2 3} {expr {[$wire getOpcode [expr {$index + $offset}]] & 31}}]
                if {$kinds ne {14 11 11 11} || ![llength $last]} {
                    error "net [$net getName] has a patch at $index that cannot be read"
                }
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
                dict incr metal [$layer getName] [expr {abs($x2 - $x1) * abs($y2 - $y1)}]
            }
            VIA - TECH_VIA {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                set cuts 0
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    set area [expr {[$box getDX] * [$box getDY]}]
                    if {[$box_layer getType] eq "CUT"} {
                        dict incr cut [$box_layer getName] $area
                        incr cuts
                    } else {
                        dict incr metal [$box_layer getName] $area
                    }
                }
                if {$cuts == 0} {
                    error "via [$via getName] on net [$net getName] has no cut"
                }
            }
        }
    }
    $decoder -delete
    if {[dict size $metal] == 0} {
        error "net [$net getName] has a wire with no metal"
    }

    set scale [expr {1.0 / [[$net getBlock] getDbUnitsPerMicron] ** 2}]
    set areas {}
    foreach group [list $metal $cut] {
        lappend areas [dict map {name area} $group {expr {$area * $scale}}]
    }
    return $areas
}

# rewrite the abstract with the areas of each signal pin's net
proc annotate_antennas {lef_file lef_files} {
    set areas [dict create]
    foreach file $lef_files {
        lef_antenna_areas $file areas
    }
    set block [ord::get_db_block]
    set pin_areas [dict create]
    set unconnected {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        set gate 0.0
        set diff 0.0
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            # an input that the logic leaves unread adds nothing to a chip net
            lappend unconnected [$term getName]
            continue
        }
        foreach iterm [$net getITerms] {
            set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
            if {[dict exists $areas $key]} {
                lassign [dict get $areas $key] pin_gate pin_diff
                set gate [expr {$gate + $pin_gate}]
                set diff [expr {$diff + $pin_diff}]
            }
        }
        if {$gate == 0.0 && $diff == 0.0} {
            error "antenna lef: port [$term getName] reaches cells with no antenna area in the LEFs"
        }
        if {[catch {wire_areas $net} wire_area]} {
            error "antenna lef: port [$term getName]: $wire_area"
        }
        lassign $wire_area metal cut
        dict set pin_areas [$term getName] [list $gate $diff $metal $cut]
    }

    # insert the areas after each pin's USE line, metal and cut by layer from the bottom up
    set layers [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
    set handle [open $lef_file]
    set lines [split [read -nonewline $handle] \n]
    close $handle
    set written {}
    set pin ""
    set out {}
    foreach line $lines {
        lappend out $line
        set words [regexp -all -inline {\S+} $line]
        if {[lindex $words 0] eq "PIN"} {
            set pin [lindex $words 1]
        } elseif {[lindex $words 0] eq "USE" && [dict exists $pin_areas $pin]} {
            lassign [dict get $pin_areas $pin] gate diff metal cut
            foreach {keyword group} [list ANTENNAPARTIALMETALAREA $metal ANTENNAPARTIALCUTAREA $cut] {
                foreach layer $layers {
                    if {[dict exists $group $layer]} {
                        lappend out [format "    %s %.4f LAYER %s ;" $keyword [dict get $group $layer] $layer]
                    }
                }
            }
            if {$diff > 0.0} {
                lappend out [format "    ANTENNADIFFAREA %.4f ;" $diff]
            }
            if {$gate > 0.0} {
                lappend out "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f ;" $gate]
            }
            lappend written $pin
        }
    }
    set missing [lmap name [dict keys $pin_areas] {expr {$name in $written ? [continue] : $name}}]
    if {[llength $missing]} {
        error "antenna lef: [llength $missing] ports without a pin in $lef_file, first [lindex $missing 0]"
    }
    set handle [open $lef_file w]
    puts $handle [join $out \n]
    close $handle
    puts "antenna lef: gate, diffusion, metal and cut areas on [llength $written] pins of $lef_file,\
        [llength $unconnected] pins unconnected inside"
}
