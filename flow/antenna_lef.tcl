# Antenna areas on the abstract's signal pins
#
# OpenROAD's abstract carries no antenna values, so a chip's antenna check would see no gate
# behind the block's inputs and no diffusion behind its outputs, and pass nets that break the
# rule in the GDS. This adds, for each signal pin, the gate area and the diffusion area of the
# cell pins on its net inside the block, as the kit's LEFs give them (the largest value over a
# pin's layers). Metal inside the block is not given (no ANTENNAPARTIALMETALAREA).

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
        dict set pin_areas [$term getName] [list $gate $diff]
    }

    # insert the areas after each pin's USE line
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
            lassign [dict get $pin_areas $pin] gate diff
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
    puts "antenna lef: gate and diffusion areas on [llength $written] pins of $lef_file,\
        [llength $unconnected] pins unconnected inside"
}
