# Load on the SRAM read-data pins

# Print the largest load on the output pins of each macro at the slow corner, so that every
# macro is seen and not only the violators. The macros' Liberty allows 64 fF.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set largest 0.0
    set largest_pin ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        set net [get_nets -of_objects $pin]
        set load [expr {1e15 * [$net capacitance [sta::cmd_scene] max]}]
        if {$load > $largest} {
            set largest $load
            set largest_pin [[$iterm getMTerm] getName]
        }
    }
    puts [format "sram outputs: %s largest load %.2f fF on %s" [$inst getName] $largest $largest_pin]
}

# least transition margin of the SRAM data, address and control inputs, against their own limit
set least 1e9
set least_pin ""
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set margin [expr {$sram_input_slew_limit - [get_property [sta::find_pin $name] slew_max]}]
        if {$margin < $least} {
            set least $margin
            set least_pin $name
        }
    }
}
puts [format "sram inputs: least margin %.4f ns at %s, against %.4f ns" $least $least_pin $sram_input_slew_limit]
