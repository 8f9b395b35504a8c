# Hold buffer share of the cell area
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/petalite/6_final.odb"}]
set limit_pct 10.0

# read the database
puts "hold_buffers: reading $database"
if {![file isfile $database] || [catch {read_db $database} message]} {
    puts "hold_buffers: FAIL (cannot read $database)"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "hold_buffers: FAIL ($database holds no design)"
    exit 1
}

# sum the standard cells, leaving out fill and decap
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
set delay_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
    set is_hold [string match hold* [$inst getName]]
    set is_delay [string match sg13g2_dlygate* [$master getName]]
    if {$is_hold || $is_delay} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        if {$is_delay} {
            incr delay_count
        }
    }
}
if {$cell_count == 0} {
    puts "hold_buffers: FAIL (no standard cell in $database)"
    exit 1
}

# compare the share with the limit
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d standard cells, %.0f um2 (fill and decap left out)" $cell_count $cell_area]
puts [format "hold_buffers: %d hold cells (instances hold* or masters sg13g2_dlygate*, %d of them delay cells), %.0f um2" \
    $hold_count $delay_count $hold_area]
if {$share < $limit_pct} {
    puts [format "hold_buffers: PASS (%.2f%% of the standard-cell area, limit %.0f%%)" $share $limit_pct]
    exit 0
}
puts [format "hold_buffers: FAIL (%.2f%% of the standard-cell area, limit %.0f%%)" $share $limit_pct]
exit 1
