# Read the kit timing views
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# SRAM data, address and control inputs whose transition comes within a margin of their own limit,
# so that repair mends them before an extraction shows them over. OpenSTA takes no transition
# limit on a pin, so the margin is judged here.
proc sram_inputs_over {limit margin} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[get_property [sta::find_pin $name] slew_max] > $limit - $margin} {
                lappend pins $name
            }
        }
    }
    puts [format "sram inputs: %d pins over %.3f ns" [llength $pins] [expr {$limit - $margin}]]
    return $pins
}
