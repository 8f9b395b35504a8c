# Petalite pin and strap tables
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/petalite/6_final.odb"}]
set table_file $::env(TABLE)
read_db $odb_file

proc microns {value} {
    format %.2f [ord::dbu_to_microns $value]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set extent [$block getBBox]
puts "pins: $odb_file, die $die_width x $die_height um, layout from [microns [$extent xMin]] [microns [$extent yMin]] to [microns [$extent xMax]] [microns [$extent yMax]]"

# group the signal pins by bus, side and layer
set groups [dict create]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set bus [regsub {\[\d+\]$} $name {}]
    set boxes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]
    if {[llength $boxes] != 1} {
        error "pins: $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] == [$die xMin]} {
        set side west
        set place [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set place [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
        set place [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set place [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
        error "pins: $name is not on the die edge"
    }
    set key [list $side $bus $layer [string tolower [$term getIoType]]]
    dict lappend groups $key [list $place [expr {[$box getDX]}] [expr {[$box getDY]}]]
}

# write the pin table, by side and then along the edge
set rows {}
dict for {key places} $groups {
    lassign $key side bus layer direction
    set along [lsort -integer [lmap place $places {lindex $place 0}]]
    set first [lindex $along 0]
    set last [lindex $along end]
    set width [llength $along]
    lassign [lindex $places 0] place dx dy
    set span [microns $first]
    if {$width > 1} {
        append span " to [microns $last]"
    }
    lappend rows [list [lsearch {west north east south} $side] $first $side $bus $width $direction $layer \
        $span "[microns $dx] x [microns $dy]"]
}
set lines [list \
    ".. list-table::" \
    "   :header-rows: 1" \
    "   :widths: 10 26 7 7 10 24 16" \
    "" \
    "   * - Side" \
    "     - Port" \
    "     - Width" \
    "     - Dir" \
    "     - Layer" \
    "     - Position (um)" \
    "     - Pin (um)"]
foreach row [lsort -index 0 -integer [lsort -index 1 -integer $rows]] {
    lassign $row order first side bus width direction layer span size
    set name [expr {$width == 1 ? "``$bus``" : "``$bus\[[expr {$width - 1}]:0\]``"}]
    lappend lines "   * - $side" "     - $name" "     - $width" "     - [string map {input in output out} $direction]" \
        "     - $layer" "     - $span" "     - $size"
}
puts "pins: [dict size $groups] groups of [llength [$block getBTerms]] terminals"

# write the supply straps
set straps {}
foreach net_name {VDD VSS} {
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        error "pins: no $net_name terminal"
    }
    set boxes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    set centres [lsort -real [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}}]]
    set box [lindex $boxes 0]
    set pitches [lsort -unique [lmap lower [lrange $centres 0 end-1] upper [lrange $centres 1 end] {format %.2f [expr {$upper - $lower}]}]]
    lappend straps [list $net_name [join $layers ,] [llength $boxes] [microns [$box getDY]] \
        "[microns [$box xMin]] to [microns [$box xMax]]" [format %.2f [lindex $centres 0]] [format %.2f [lindex $centres end]] [join $pitches ,]]
    puts "pins: $net_name [llength $boxes] straps on $layers"
}
lappend lines "" \
    ".. list-table::" \
    "   :header-rows: 1" \
    "   :widths: 10 12 8 10 20 14 14 12" \
    "" \
    "   * - Net" \
    "     - Layer" \
    "     - Straps" \
    "     - Width (um)" \
    "     - x (um)" \
    "     - First y (um)" \
    "     - Last y (um)" \
    "     - Pitch (um)"
foreach row $straps {
    lappend lines "   * - ``[lindex $row 0]``"
    foreach value [lrange $row 1 end] {
        lappend lines "     - $value"
    }
}

file mkdir [file dirname $table_file]
set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
puts "pins: written $table_file"
