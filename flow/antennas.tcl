# Antenna repair on routed wires

# Scale the cumulative metal-to-gate ratio of every routing layer, and return the limits that
# were there before.
proc scale_cumulative_ratios {scale} {
    set limits {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
        set rule [$layer getDefaultAntennaRule]
        set limit [lindex [$rule getCAR] 0]
        if {$limit <= 0} continue
        lappend limits $rule $limit
        $rule setCAR [expr {$limit * $scale}]
    }
    if {$limits eq ""} {
        error "antenna repair: the technology gives no routing layer a cumulative ratio"
    }
    return $limits
}

# Repair what the routed wires break of the antenna rules, with a margin. OpenROAD's checker
# leaves out the Metal1 inside each cell's input pin, which the kit's deck counts (up to 4.3 of a
# ratio of 200 on this layout's cells), and repair_antennas ignores -ratio_margin on routed nets.
# Lower the routing layers' cumulative limit for the repair, and put the kit's limits back before
# the database is written. Each round routes again, and the router's first passes take most of
# its time.
#
# Then the model below checks the nets that reach an SRAM pin, where the checker is wrong by
# more. Its diodes go in before a stage's first detailed route (place_gate_diodes, in the repair
# rounds and the ECO): a diode joined to a net between two detailed routes of one session was
# left unrouted in a trial (runs/2026-12-29-sram-net-antennas.rst). So here the model only
# reports, for the next stage to mend, and stops on a pin that the routed wire does not reach.
# With last set, as in the stages whose database the finish reads, it stops on an input over 200.
proc repair_routed_antennas {route_args rounds report_file {last 0}} {
    set limits [scale_cumulative_ratios [expr {1.0 - $::route_antenna_margin / 100.0}]]
    set diodes_before [count_diodes]
    for {set round 1} {$round <= $rounds} {incr round} {
        set nets [check_antennas]
        if {$nets == 0} {
            break
        }
        puts "detailed route: antenna repair round $round, $nets nets within $::route_antenna_margin% of the limit"
        repair_antennas $::antenna_diode -iterations 1
        global_connect
        detailed_route {*}$route_args
    }

    # record the margin check, then the kit's own limits
    set left [check_antennas -report_file $report_file]
    foreach {rule limit} $limits {
        $rule setCAR $limit
    }
    set over [check_antennas]
    puts "detailed route: [expr {[count_diodes] - $diodes_before}] diodes added on routed wires,\
        $left nets left within $::route_antenna_margin% of the limit, $over over it"

    set over_gates [llength [macro_net_gates 200.0 1]]
    if {[llength $::antenna_unreached]} {
        error "detailed route: [llength $::antenna_unreached] pins on SRAM nets that the routed wire does not reach"
    }
    if {$last && $over_gates > 0} {
        error "detailed route: $over_gates cell inputs on SRAM nets over the antenna limit"
    }
}

proc count_diodes {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::antenna_diode} {
            incr count
        }
    }
    return $count
}

# ---------------------------------------------------------------------------------------------
# Gates on nets with an SRAM pin
#
# OpenROAD's checker misjudges a cell's gate on a net that also reaches an SRAM pin, in two ways.
# It puts the SRAM input's gate on the pin's own layer, where the kit's LEF gives the layer at
# which the gate joins inside the macro: Metal3 for ten inputs of each of the design's SRAMs
# (two address bits of each port and the BIST pins), whose pins lie on Metal2, so that at Metal2
# the cell's gate shares the wire with a gate that is not yet there. And it leaves out the metal
# inside the macro behind the pin (ANTENNAPARTIALMETALAREA), which the GDS has on the same net:
# 13.1 um2 of Metal2 behind B_ADDR[2] of the 512-word SRAM, 72 of a ratio of 200 on a buf_1's
# input. The deck counts both.
#
# This model follows the deck on such nets. It cuts the routed wire into shapes, and for each
# metal level joins the shapes of that level and below through the vias that are made by then,
# with the cells' pins (their Metal1 counted as metal), the SRAM pins with their inner metal, and
# the gates and diffusion of each pin from the level at which the kit's LEF joins them. A cell
# input's cumulative ratio at a level is the sum, over that level and the ones below, of the
# level's metal over the gate area that its piece of the net reaches at that level; a level at
# which the piece reaches a diffusion is protected. Only the kit's LEFs are read, not the copy
# with lowered SRAM gate areas that the database holds.

# antenna values of every pin of every macro in the LEF files, as a dict {master pin} ->
# {gate area gate_level level diff area diff_level level partial {level area ...}}
proc pin_antennas {lef_files} {
    set tech [ord::get_db_tech]
    set pins [dict create]
    foreach lef_file $lef_files {
        set handle [open $lef_file]
        set macro ""
        set pin ""
        while {[gets $handle line] >= 0} {
            set words [regexp -all -inline {\S+} $line]
            switch -- [lindex $words 0] {
                MACRO { set macro [lindex $words 1]; set pin "" }
                PIN {
                    set pin [lindex $words 1]
                    dict set pins [list $macro $pin] {gate 0.0 gate_level 0 diff 0.0 diff_level 0 partial {}}
                }
                ANTENNAGATEAREA - ANTENNADIFFAREA - ANTENNAPARTIALMETALAREA {
                    if {$macro eq "" || $pin eq ""} continue
                    set key [list $macro $pin]
                    set value [lindex $words 1]
                    set level 1
                    if {[lindex $words 2] eq "LAYER"} {
                        set layer [$tech findLayer [lindex $words 3]]
                        if {$layer eq "NULL"} {
                            error "gate antennas: $lef_file names layer [lindex $words 3], which the technology lacks"
                        }
                        set level [$layer getRoutingLevel]
                    }
                    set values [dict get $pins $key]
                    switch -- [lindex $words 0] {
                        ANTENNAGATEAREA {
                            # a pin with several entries: the largest area, at the lowest level
                            if {[dict get $values gate_level] == 0 || $level < [dict get $values gate_level]} {
                                dict set values gate_level $level
                            }
                            dict set values gate [expr {max([dict get $values gate], $value)}]
                        }
                        ANTENNADIFFAREA {
                            if {[dict get $values diff_level] == 0 || $level < [dict get $values diff_level]} {
                                dict set values diff_level $level
                            }
                            dict set values diff [expr {max([dict get $values diff], $value)}]
                        }
                        ANTENNAPARTIALMETALAREA {
                            dict set values partial [list {*}[dict get $values partial] $level $value]
                        }
                    }
                    dict set pins $key $values
                }
            }
        }
        close $handle
    }
    return $pins
}

# the routed wire of a net as metal shapes {level x1 y1 x2 y2 area} (database units) and the
# vias that join two of them, {lower upper level}
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire isGlobalWire]} {
        return {{} {}}
    }
    set opcodes [dict create]
    foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE} {
        dict set opcodes [set odb::dbWireDecoder_$name] $name
    }
    set shapes {}
    set vias {}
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
                    set reach [expr {max($extension, $last_extension, $width / 2)}]
                    set length [expr {abs($x - $last_x) + abs($y - $last_y) + $last_extension + $extension}]
                    lappend shapes [list [$layer getRoutingLevel] \
                        [expr {min($x, $last_x) - $reach}] [expr {min($y, $last_y) - $reach}] \
                        [expr {max($x, $last_x) + $reach}] [expr {max($y, $last_y) + $reach}] \
                        [expr {double($width) * $length}]]
                }
                set last [list $x $y $extension]
            }
            RECT {
                set index [$decoder getJunctionId]
                set kinds [lmap offset {0 1 2 3} {expr {[$wire getOpcode [expr {$index + $offset}]] & 31}}]
                if {$kinds ne {14 11 11 11} || ![llength $last]} {
                    error "gate antennas: net [$net getName] has a patch at $index that cannot be read"
                }
                lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
                lassign $last x y
                lappend shapes [list [$layer getRoutingLevel] \
                    [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                    [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] \
                    [expr {double(abs($x2 - $x1)) * abs($y2 - $y1)}]]
            }
            VIA - TECH_VIA {
                if {$opcode == $odb::dbWireDecoder_VIA} {
                    set via [$decoder getVia]
                } else {
                    set via [$decoder getTechVia]
                }
                if {![llength $last]} {
                    lassign [$decoder getPoint] x y
                    set last [list $x $y 0]
                }
                lassign $last x y
                set ends {}
                foreach box [$via getBoxes] {
                    set box_layer [$box getTechLayer]
                    if {[$box_layer getType] ne "ROUTING"} continue
                    set level [$box_layer getRoutingLevel]
                    lappend shapes [list $level [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] \
                        [expr {double([$box getDX]) * [$box getDY]}]]
                    lappend ends [list $level [expr {[llength $shapes] - 1}]]
                }
                if {[llength $ends] != 2} {
                    error "gate antennas: via [$via getName] on net [$net getName] has [llength $ends] metal layers"
                }
                set ends [lsort -integer -index 0 $ends]
                lappend vias [list [lindex $ends 0 1] [lindex $ends 1 1] [lindex $ends 1 0]]
            }
        }
    }
    $decoder -delete
    return [list $shapes $vias]
}

proc antenna_find {parent_name node} {
    upvar $parent_name parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

# Cumulative ratios of the cell inputs on one net, as {iterm ratio level ...} for each input
# whose ratio passes the limit at a level that no diffusion protects.
proc net_gate_ratios {net pins limit} {
    lassign [wire_shapes $net] shapes vias
    if {![llength $shapes]} {
        return {}
    }
    set dbu [[$net getBlock] getDbUnitsPerMicron]
    set scale [expr {1.0 / $dbu / $dbu}]

    # pin nodes after the shapes: {iterm level x1 y1 x2 y2 port gate gate_level diff diff_level partial cell_input}
    set nodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set mterm [$iterm getMTerm]
        set master [[$inst getMaster] getName]
        set key [list $master [$mterm getName]]
        if {![dict exists $pins $key]} {
            error "gate antennas: no LEF antenna values for $master/[$mterm getName]"
        }
        set values [dict get $pins $key]
        set level 0
        set port 0.0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set box_layer [$box getTechLayer]
                if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
                if {$level == 0 || [$box_layer getRoutingLevel] < $level} {
                    set level [$box_layer getRoutingLevel]
                    set port 0.0
                }
                if {[$box_layer getRoutingLevel] == $level} {
                    set port [expr {$port + double([$box getDX]) * [$box getDY] * $scale}]
                }
            }
        }
        set bbox [$iterm getBBox]
        set cell_input [expr {![[$inst getMaster] isBlock] && [$iterm isInputSignal] && [dict get $values gate] > 0}]
        lappend nodes [list $iterm $level [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $port \
            [dict get $values gate] [dict get $values gate_level] [dict get $values diff] \
            [dict get $values diff_level] [dict get $values partial] $cell_input]
    }

    # edges {a b level}: shapes of one level that touch, vias, and pins on the shapes of their level
    set edges {}
    set count [llength $shapes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $shapes $i] level ax1 ay1 ax2 ay2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $shapes $j] other bx1 by1 bx2 by2
            if {$other == $level && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                lappend edges [list $i $j $level]
            }
        }
    }
    foreach via $vias {
        lappend edges $via
    }
    set top 3
    foreach shape $shapes {
        set top [expr {max($top, [lindex $shape 0])}]
    }
    set index $count
    foreach node $nodes {
        lassign $node iterm level px1 py1 px2 py2
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $shapes $i] other bx1 by1 bx2 by2
            if {$other == $level && $px1 <= $bx2 && $bx1 <= $px2 && $py1 <= $by2 && $by1 <= $py2} {
                lappend edges [list $index $i $level]
            }
        }
        incr index
    }

    set reached [dict create]
    foreach edge $edges {
        foreach end [lrange $edge 0 1] {
            if {$end >= $count} {
                dict set reached $end 1
            }
        }
    }
    for {set i $count} {$i < $index} {incr i} {
        if {![dict exists $reached $i]} {
            set iterm [lindex $nodes [expr {$i - $count}] 0]
            lappend ::antenna_unreached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }

    set sums [dict create]
    set found {}
    for {set level 1} {$level <= $top} {incr level} {
        array unset parent
        for {set i 0} {$i < $index} {incr i} {
            set parent($i) $i
        }
        foreach edge $edges {
            lassign $edge a b edge_level
            if {$edge_level <= $level} {
                set root_a [antenna_find parent $a]
                set root_b [antenna_find parent $b]
                if {$root_a != $root_b} {
                    set parent($root_a) $root_b
                }
            }
        }
        # metal of this level, gate and diffusion area of each piece
        array unset metal
        array unset gate
        array unset diff
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $shapes $i 0] == $level} {
                set root [antenna_find parent $i]
                set metal($root) [expr {[info exists metal($root)] ? $metal($root) : 0.0}]
                set metal($root) [expr {$metal($root) + [lindex $shapes $i 5] * $scale}]
            }
        }
        set i $count
        foreach node $nodes {
            lassign $node iterm pin_level px1 py1 px2 py2 port gate_area gate_level diff_area diff_level partial
            if {$pin_level <= $level} {
                set root [antenna_find parent $i]
                set add [expr {$pin_level == $level ? $port : 0.0}]
                foreach {partial_level area} $partial {
                    if {$partial_level == $level} {
                        set add [expr {$add + $area}]
                    }
                }
                set metal($root) [expr {([info exists metal($root)] ? $metal($root) : 0.0) + $add}]
                if {$gate_area > 0 && $gate_level <= $level} {
                    set gate($root) [expr {([info exists gate($root)] ? $gate($root) : 0.0) + $gate_area}]
                }
                if {$diff_area > 0 && $diff_level <= $level} {
                    set diff($root) 1
                }
            }
            incr i
        }
        # each cell input's sum, and the check where no diffusion joins
        set i $count
        foreach node $nodes {
            if {[lindex $node 12]} {
                set root [antenna_find parent $i]
                set ratio 0.0
                if {[info exists gate($root)] && [info exists metal($root)]} {
                    set ratio [expr {$metal($root) / $gate($root)}]
                }
                dict set sums $i [expr {([dict exists $sums $i] ? [dict get $sums $i] : 0.0) + $ratio}]
                if {![info exists diff($root)] && [dict get $sums $i] > $limit} {
                    lappend found [list [lindex $node 0] [dict get $sums $i] $level]
                }
            }
            incr i
        }
    }
    # the worst level of each input
    set worst [dict create]
    foreach entry $found {
        lassign $entry iterm ratio level
        if {![dict exists $worst $iterm] || $ratio > [lindex [dict get $worst $iterm] 0]} {
            dict set worst $iterm [list $ratio $level]
        }
    }
    set result {}
    dict for {iterm entry} $worst {
        lappend result [list $iterm {*}$entry]
    }
    return $result
}

# cell inputs over the limit on every net that reaches an SRAM pin, as {iterm ratio level ...}
proc macro_net_gates {limit {routed 0}} {
    set ::antenna_unreached {}
    if {![info exists ::gate_antenna_pins]} {
        set lef_files [list $::cell_lef]
        foreach master $::sram_masters {
            lappend lef_files $::kit_srams/lef/$master.lef
        }
        set ::gate_antenna_pins [pin_antennas $lef_files]
    }
    set result {}
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set macro 0
        set cells 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro 1
            } elseif {[$iterm isInputSignal]} {
                set cells 1
            }
        }
        if {!($macro && $cells)} continue
        set wire [$net getWire]
        if {$wire eq "NULL" || [$wire isGlobalWire]} {
            if {$routed} {
                error "gate antennas: net [$net getName] has no detailed route"
            }
            continue
        }
        incr nets
        lappend result {*}[net_gate_ratios $net $::gate_antenna_pins $limit]
    }
    puts "gate antennas: $nets routed nets with an SRAM pin and a cell input, [llength $result] inputs over\
        [format %.1f $limit], [llength $::antenna_unreached] pins that the wire does not reach"
    foreach pin $::antenna_unreached {
        puts "gate antennas: $pin is not reached by its net's routed wire"
    }
    foreach entry $result {
        lassign $entry iterm ratio level
        puts [format "gate antennas: %s/%s on %s, cumulative ratio %.1f at %s" [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [[$iterm getNet] getName] $ratio \
            [[[ord::get_db_tech] findRoutingLayer $level] getName]]
    }
    return $result
}

# The nearest free sites for a cell of the given width to an instance, in its row or the two
# rows on each side, within 40 um, as {x y orient row}; an empty list where none is free.
proc free_site_near {inst width} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] inst_x inst_y
    set reach [ord::microns_to_dbu 40]
    set boxes {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE"} continue
        set box [$other getBBox]
        if {[$box yMax] <= $inst_y - $reach || [$box yMin] >= $inst_y + $reach} continue
        if {[$box xMax] <= $inst_x - $reach || [$box xMin] >= $inst_x + $reach} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best {}
    set best_distance $reach
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set row_y [$row_box yMin]
        if {abs($row_y - $inst_y) > 2 * [$row_box dy]} continue
        set site [[$row getSite] getWidth]
        set x0 [$row_box xMin]
        set count [$row getSiteCount]
        set centre [expr {($inst_x - $x0) / $site}]
        set taken {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            if {$y1 < [$row_box yMax] && $y2 > $row_y} {
                lappend taken [list $x1 $x2]
            }
        }
        for {set step 0} {$step * $site <= $best_distance} {incr step} {
            foreach index [list [expr {$centre - $step}] [expr {$centre + $step}]] {
                if {$index < 0 || $index * $site + $width > $count * $site} continue
                set x [expr {$x0 + $index * $site}]
                set distance [expr {abs($x - $inst_x) + abs($row_y - $inst_y)}]
                if {$distance >= $best_distance} continue
                set free 1
                foreach span $taken {
                    if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    set best [list $x $row_y [$row getOrient] [$row getName]]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Put a diode on the nearest free site to each input that the model finds within the margin on
# an SRAM net, joined to the input's net, before a stage's first detailed route; the stage then
# legalizes the new cells and routes their nets again. Returns the number of diodes.
set gate_diodes 0
proc place_gate_diodes {} {
    set gates [macro_net_gates [expr {200.0 * (1.0 - $::route_antenna_margin / 100.0)}]]
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_diode]
    set width [$master getWidth]
    foreach entry $gates {
        lassign $entry iterm ratio level
        set inst [$iterm getInst]
        set place [free_site_near $inst $width]
        if {![llength $place]} {
            error "gate antennas: no free site within 40 um of [$inst getName] for a diode"
        }
        lassign $place x y orient row
        while {[$block findInst "gate_diode_$::gate_diodes"] ne "NULL"} {
            incr ::gate_diodes
        }
        set name "gate_diode_$::gate_diodes"
        set diode [odb::dbInst_create $block $master $name]
        $diode setOrient $orient
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        puts [format "gate antennas: %s at (%.2f, %.2f) um in %s, beside %s/%s" $name \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $row [$inst getName] [[$iterm getMTerm] getName]]
    }
    return [llength $gates]
}
