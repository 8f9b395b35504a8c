# SRAM read-data pins

# List every output pin of a macro that drives a net, as {iterm pin_x pin_y y}, with the pin's
# location and the height of the channel in front of the macro on the pin's side, two halos out.
proc sram_read_pins {} {
    set halo [ord::microns_to_dbu $::macro_halo]
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            set y [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 2 * $halo : [$box yMax] + 2 * $halo}]
            lappend pins [list $iterm $pin_x $pin_y $y]
        }
    }
    return $pins
}
