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
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    # A macro counts with its halo at its ends and its back, which face no channel. The pin side is
    # left out, where the SRAM read-data buffers stand in the halo. A macro that stops short of the
    # core edge leaves a strip with no row, which repair can fill (bank 1 and bank 3 end 0.35 um
    # from the east edge), so the strip counts as the macro's too.
    set halo [ord::microns_to_dbu $::macro_halo]
    set strip [ord::microns_to_dbu 5]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x_min [expr {[$box xMin] - $halo}]
        set x_max [expr {[$box xMax] + $halo}]
        set y_min [expr {[$inst getOrient] eq "MX" ? [$box yMin] - $halo : [$box yMin]}]
        set y_max [expr {[$inst getOrient] eq "MX" ? [$box yMax] : [$box yMax] + $halo}]
        if {$x_min - [$core xMin] < $strip} {
            set x_min [$core xMin]
        }
        if {[$core xMax] - $x_max < $strip} {
            set x_max [$core xMax]
        }
        if {$y_min - [$core yMin] < $strip} {
            set y_min [$core yMin]
        }
        if {[$core yMax] - $y_max < $strip} {
            set y_max [$core yMax]
        }
        lappend boxes [list $x_min $y_min $x_max $y_max]
    }
    set moved 0
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            if {$x < $x_min || $x >= $x_max || $y < $y_min || $y >= $y_max} continue
            set width [[$inst getMaster] getWidth]
            set left [expr {$x_min - $width}]
            set right $x_max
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
