# Petalite parasitics of one corner
source flow/settings.tcl
set corner $::env(CORNER)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $results/$stage.odb

# Set the cut resistances back to the technology LEF's. The estimates of earlier stages left the
# platform's lower figures in the database.
set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
    if {[regexp {^\s*END\s+(\S+)} $line -> ended] && $ended eq $layer} {
        set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {[$tech_layer getType] eq "CUT"} {
            $tech_layer setResistance $ohms
            puts "extract: $layer $ohms ohm a cut"
        }
    }
}
close $handle

# Extract with the platform's nominal rules, then scale the capacitance to the corner's side of
# the kit's spread.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
set scale [dict get $capacitance_scale $corner]
adjust_rc -cc_factor $scale -gndc_factor $scale
puts "extract: $corner corner, capacitance scaled by $scale"
write_spef $results/${stage}_$corner.spef
