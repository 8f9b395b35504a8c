# ECO step: a diode beside each gate listed in eco/<configuration>_diodes.txt
#
# Not part of the build or CI. It ran inside eco/eco.tcl at commit 7dd34ad, in the ECO's first
# round after buffer_drivers, on the base built at commit 519d581, whose one gate over the antenna
# probe's limit eco/petalite_diodes.txt names. The base is now built with the gate model of
# flow/antennas.tcl and needs no list. To run it on that base, check out 7dd34ad, where it is
# part of eco/eco.tcl, or source this file at the same place in eco/eco.tcl, where $config,
# $round, $block and $antenna_diode are set.

# Put a diode right beside each gate that the antenna probe (scripts/antenna_probe.py, limit 200)
# flagged in the base's GDS, in the first round. eco/<configuration>_diodes.txt lists each gate's
# instance, pin and the place (um) at which the probe reported it, for the base build that it
# names; a gate that is missing or stands over 10 um from its place stops the ECO, since the list
# then belongs to another layout. The diode joins the net at the gate, so that it protects every
# metal level.
set diode_list eco/${config}_diodes.txt
set diodes 0
if {$round == 1 && [file exists $diode_list]} {
    set handle [open $diode_list]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign $line inst_name pin_name x_um y_um
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: $diode_list names $inst_name, which this layout does not have"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
            error "eco: $diode_list names $inst_name/$pin_name, which is no connected input"
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr {hypot([ord::dbu_to_microns $x] - $x_um, [ord::dbu_to_microns $y] - $y_um)}]
        if {$distance > 10.0} {
            error [format "eco: %s/%s stands %.1f um from the place in %s" $inst_name $pin_name $distance $diode_list]
        }
        set name "eco_diode_$diodes"
        set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] $name]
        lassign [$inst getLocation] inst_x inst_y
        $diode setLocation $inst_x $inst_y
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        puts "eco: $name beside $inst_name/$pin_name on [[$iterm getNet] getName]"
        incr diodes
    }
    close $handle
    global_connect
}
puts "eco: $diodes antenna diodes from $diode_list"

