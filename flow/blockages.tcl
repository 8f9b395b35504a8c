# Cells inside placement blockages

# Move every cell that repair left inside a hard blockage or on a macro sideways into the nearer
# column gap. Above and below a blockage lie macros, and a repeater in the middle of the empty band
# of column C, or on a bank of column C, stands farther from a row than legalization searches.
proc move_out_of_blockages {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set boxes {}
    foreach blockage [$block getBlockages] {
        set density [$blockage getMaxDensity]
        if {![$blockage isSoft] && ($density == 0 || $density >= 100)} {
            lappend boxes [$blockage getBBox]
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend boxes [$inst getBBox]
        }
    }
    set moved 0
    foreach box $boxes {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
            set width [[$inst getMaster] getWidth]
            set left [expr {[$box xMin] - $width}]
            set right [$box xMax]
            if {$right + $width > [$core xMax] || ($left >= [$core xMin] && $x - $left < $right - $x)} {
                $inst setLocation $left $y
            } else {
                $inst setLocation $right $y
            }
            incr moved
        }
    }
    puts "placement: $moved cells moved out of blockages"
}
