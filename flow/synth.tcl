# Petalite synthesis
yosys -import
source flow/settings.tcl
file mkdir $results $reports

# read kit cells as black boxes
foreach lib $slow_libs {
    read_liberty -lib $lib
}

# read the RTL
set rtl_files [split [string trim $::env(RTL_FILES)]]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : $design}]
set slang_args [list --top $top]
if {[info exists ::env(BUTTERFLIES)] && $::env(BUTTERFLIES) ne ""} {
    lappend slang_args -G BUTTERFLIES=$::env(BUTTERFLIES)
}
read_slang --keep-hierarchy {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# elaborate each module
synth -top $top -run :fine
opt -purge
synth -top $top -run fine:check

# name flops after their outputs inside their own module, then flatten
splitnets
yosys rename -wire t:$*DFF*
flatten
opt -purge

# map flops to the reset flop that has a scan twin
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt

# map logic for delay, without buffers
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
setundef -zero
abc -script flow/abc.script -liberty [lindex $slow_libs 0] {*}$dont_use_args -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge

# tie constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# report
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -liberty [lindex $slow_libs 0]
set all_cells [lindex [tee -q -s result.string select -count t:*] 0]
set buffers [lindex [tee -q -s result.string select -count t:sg13g2_buf_*] 0]
set flops [lindex [tee -q -s result.string select -count t:sg13g2_dfrbp_1] 0]
set macros [lindex [tee -q -s result.string select -count t:RM_IHPSG13_*] 0]
set transforms [lindex [tee -q -s result.string select -count t:RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set handle [open $reports/synth_cells.txt w]
puts $handle "cells $all_cells"
puts $handle "buffers $buffers"
puts $handle "cells_without_buffers [expr {$all_cells - $buffers}]"
puts $handle "flops $flops"
puts $handle "macros $macros"
puts $handle "butterflies [expr {$transforms / 2}]"
close $handle
puts "cells $all_cells, buffers $buffers, without buffers [expr {$all_cells - $buffers}], flops $flops, macros $macros"

# stop if the requested butterfly count did not reach the search
if {[info exists ::env(BUTTERFLIES)] && $::env(BUTTERFLIES) ne "" && 2 * $::env(BUTTERFLIES) != $transforms} {
    error "BUTTERFLIES = $::env(BUTTERFLIES) was asked for, but the netlist has $transforms transform macros"
}

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
