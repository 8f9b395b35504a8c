# Petalite ECO timing view of one corner

# Read the ECO constraints in the base's script. flow/abstract.tcl takes its SDC from
# flow/settings.tcl, which names the base file, so its one read_sdc is redirected here.
rename read_sdc base_read_sdc
proc read_sdc {args} {
    set path [lindex $args end]
    if {$path eq $::func_sdc} {
        lset args end eco/petalite_eco_func.sdc
    }
    base_read_sdc {*}$args
}
source flow/abstract.tcl
