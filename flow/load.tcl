# Read the kit timing views
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# Hold every SRAM data, address and control input a margin under its own transition limit, so that
# repair mends it before an extraction shows it over.
proc limit_sram_inputs {limit margin} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
            set_max_transition [expr {$limit - $margin}] [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            incr count
        }
    }
    puts [format "sram inputs: %d pins held to %.3f ns" $count [expr {$limit - $margin}]]
}
