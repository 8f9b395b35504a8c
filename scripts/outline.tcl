# Core outline and utilization
source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results/6_final.odb"}]
set aspect_target 1.5

# the die is held at the configuration's fixed outline, to the database unit
if {[llength $die_outline] != 2} {
    puts "outline: FAIL (configuration $config has no fixed outline in its settings)"
    exit 1
}
set die_target $die_outline
set aspect_tolerance 0.02
set utilization_target 53.0
set utilization_tolerance 1.0
set failures 0

# read the database
puts "outline: reading $database"
if {![file isfile $database] || [catch {read_db $database} message]} {
    puts "outline: FAIL (cannot read $database)"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "outline: FAIL ($database holds no design)"
    exit 1
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
    puts "outline: FAIL ($database has no core area)"
    exit 1
}
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] $core_width $core_height]

# check the die against the fixed outline
lassign $die_target die_target_width die_target_height
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
if {abs($die_width - $die_target_width) < 0.0005 && abs($die_height - $die_target_height) < 0.0005} {
    puts [format "outline: die ok, %.2f x %.2f um (fixed outline %.2f x %.2f um)" \
        $die_width $die_height $die_target_width $die_target_height]
} else {
    puts [format "outline: die FAIL, %.2f x %.2f um (fixed outline %.2f x %.2f um)" \
        $die_width $die_height $die_target_width $die_target_height]
    incr failures
}

# check the aspect ratio, width over height
set aspect [expr {$core_width / $core_height}]
set deviation [expr {abs($aspect / $aspect_target - 1.0)}]
if {$deviation <= $aspect_tolerance} {
    puts [format "outline: aspect ok, %.3f to 1 (target %.1f within %.0f%%, off by %.2f%%)" \
        $aspect $aspect_target [expr {100 * $aspect_tolerance}] [expr {100 * $deviation}]]
} else {
    puts [format "outline: aspect FAIL, %.3f to 1 (target %.1f within %.0f%%, off by %.2f%%)" \
        $aspect $aspect_target [expr {100 * $aspect_tolerance}] [expr {100 * $deviation}]]
    incr failures
}

# sum cells and macros, leaving out fill and decap
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "outline: cells %.0f um2, %d macros %.0f um2, core %.0f um2" $cell_area $macro_count $macro_area $core_area]
if {abs($utilization - $utilization_target) <= $utilization_tolerance} {
    puts [format "outline: utilization ok, %.1f%% (target %.0f%% within %.0f points)" \
        $utilization $utilization_target $utilization_tolerance]
} else {
    puts [format "outline: utilization FAIL, %.1f%% (target %.0f%% within %.0f points)" \
        $utilization $utilization_target $utilization_tolerance]
    incr failures
}

if {$failures} {
    puts "outline: FAIL ($failures of 3 checks)"
    exit 1
}
puts "outline: PASS"
