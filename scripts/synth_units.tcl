# Cells and area by unit
yosys -import
source flow/settings.tcl
set out_file $reports/synth_units.json
file mkdir $reports

# read kit cells as black boxes, and the RTL as the flow reads it
foreach lib $slow_libs {
    read_liberty -lib $lib
}
set slang_args [list --top $design]
if {[info exists ::env(BUTTERFLIES)] && $::env(BUTTERFLIES) ne ""} {
    lappend slang_args -D PETALITE_BUTTERFLIES=$::env(BUTTERFLIES)
}
read_slang --keep-hierarchy {*}$slang_args {*}[split [string trim $::env(RTL_FILES)]]
hierarchy -check -top $design

# Map every module on its own, without flattening, to the flow's cells. The totals come within a
# few percent of the flat netlist's, which ABC maps across module edges.
synth -top $design -noabc -run :check
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
setundef -zero
abc -script flow/abc.script -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt_clean -purge

# count per module and over the hierarchy
tee -q -o $out_file stat -json -liberty [lindex $slow_libs 0] -top $design
puts "synth_units: wrote $out_file"
