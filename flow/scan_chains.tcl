# Petalite scan chains
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/3_1_global_place.odb
set block [ord::get_db_block]

# follow a clock pin back through clock gates and buffers to its port
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next NULL
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[[$input getMTerm] getName] in {CLK A}} {
                    set next [$input getNet]
                }
            }
        }
        set net $next
    }
    return ""
}

# sort the scan flops into the two clock domains
set domains [dict create core_clk {} axi_clk {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan: [$inst getName] is clocked from '$port'"
    }
    dict lappend domains $port $inst
}

# order each domain in vertical strips, up one strip and down the next
set strip [ord::microns_to_dbu $chain_strip]
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $strip}]
        set rank [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $rank $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# put each synchronizer's second stage right after its first, so that no chain ends on a first stage
# and a first stage feeds only its second stage
proc keep_stages_together {ordered} {
    set followers [dict create]
    foreach inst $ordered {
        if {![string match $::first_stage_pattern [$inst getName]]} continue
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] eq $::scan_flop} {
                dict set followers $inst [$load getInst]
            }
        }
    }
    set seconds [dict values $followers]
    set result {}
    foreach inst $ordered {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $followers $inst]} {
            lappend result [dict get $followers $inst]
        }
    }
    return $result
}

set core_flops [keep_stages_together [serpentine [dict get $domains core_clk] $strip]]
set axi_flops [keep_stages_together [serpentine [dict get $domains axi_clk] $strip]]

# split the core flops into the first seven chains, the AXI flops make the last
set core_chains [expr {$scan_chains - 1}]
set length [expr {int(ceil([llength $core_flops] / double($core_chains)))}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend chains [lrange $core_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains $axi_flops
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set members [lindex $chains $chain]
    if {[string match $first_stage_pattern [[lindex $members end] getName]]} {
        set next [lindex $chains [expr {$chain + 1}]]
        lset chains $chain [concat $members [lrange $next 0 0]]
        lset chains [expr {$chain + 1}] [lrange $next 1 end]
    }
}

# Start and end every chain on the flop nearest its own scan port that the clock port reaches
# without a clock gate. Chain ends are port registers: a gated branch of the tree can arrive too
# late after the clock's mean for the port budgets, and a chain that ended on bank 3 in the north-east
# left 2 mm of wire to scan_out[6] and no slack in its budget. A synchronizer's stages stay together.
proc movable {members index} {
    set inst [lindex $members $index]
    if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} {
        return 0
    }
    if {[string match $::first_stage_pattern [$inst getName]]} {
        return 0
    }
    return [expr {$index == 0 || ![string match $::first_stage_pattern [[lindex $members [expr {$index - 1}]] getName]]}]
}
proc nearest_movable {members port} {
    set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
    set best -1
    set best_distance 0
    for {set index 0} {$index < [llength $members]} {incr index} {
        if {![movable $members $index]} continue
        lassign [[lindex $members $index] getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    return $best
}
foreach members $chains chain [lsearch -all $chains *] {
    set index [nearest_movable $members "scan_in\[$chain\]"]
    if {$index > 0} {
        set members [linsert [lreplace $members $index $index] 0 [lindex $members $index]]
    }
    set index [nearest_movable [lrange $members 1 end] "scan_out\[$chain\]"]
    if {$index >= 0 && $index + 1 < [llength $members] - 1} {
        incr index
        lappend members [lindex $members $index]
        set members [lreplace $members $index $index]
    }
    lset chains $chain $members
}

# the output of a flop, given a net if it has none
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# stitch scan_in[i], the flops in order and scan_out[i]
set handle [open $results/scan_chains.txt w]
foreach members $chains chain [lsearch -all $chains *] {
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    [[lindex $members 0] findITerm SCD] connect $input_net
    foreach previous [lrange $members 0 end-1] inst [lrange $members 1 end] {
        [$inst findITerm SCD] connect [output_net $previous]
    }

    # drop the tie that held scan_out low and drive the port from the last flop
    set output_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$output_port getNet]
    foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    $output_port disconnect
    odb::dbNet_destroy $old_net
    $output_port connect [output_net [lindex $members end]]

    set clock [expr {$chain == $scan_chains - 1 ? "axi_clk" : "core_clk"}]
    puts "scan: chain $chain on $clock, [llength $members] flops"
    puts $handle "chain $chain $clock [llength $members]"
    foreach inst $members {
        puts $handle "  [$inst getName]"
    }
}
close $handle

write_db $results/3_2_scan_chains.odb
