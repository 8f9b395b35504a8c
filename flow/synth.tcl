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
    lappend slang_args -D PETALITE_BUTTERFLIES=$::env(BUTTERFLIES)
}
read_slang --keep-hierarchy {*}$slang_args {*}$rtl_files
hierarchy -check -top $top

# elaborate each module
synth -top $top -run :fine
opt -purge

# Map to gates without the generic ABC pass inside synth, and run that pass here on every module
# but the accumulator banks. A bank adds the product to the word it has just read and writes the
# saturated sum back in the same cycle. The generic pass turned the Brent-Kung carry of that
# 28-bit add into a ripple of 26 NAND3 stages (60 gate levels in the bank against 23 without it),
# which was 5.5 ns of the 8.5 ns period and the worst path of the first routed run
# (runs/2026-12-25-route.rst).
synth -top $top -noabc -run fine:check
set bank_modules [lindex [tee -q -s result.string select -count {petalite_accumulator_bank*}] 0]
if {$bank_modules == 0} {
    error "synthesis: no accumulator bank found"
}
abc * petalite_accumulator_bank* %d
opt -fast

# name flops after their outputs inside their own module
splitnets
yosys rename -wire t:$*DFF*

# Map the banks' logic to cells on its own. ABC recovers area up to the slowest path that it
# sees, and in the whole design that path is longer than a bank's loop, which would let it turn
# the bank's carry back into a ripple.
set constraints $results/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 0.006"
close $handle
set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
setundef -zero petalite_accumulator_bank*
abc -script flow/abc.script -liberty [lindex $slow_libs 0] {*}$dont_use_args -constr $constraints petalite_accumulator_bank*
opt_clean -purge

# flatten
flatten
opt -purge

# map flops to the reset flop that has a scan twin
dfflibmap -liberty [lindex $slow_libs 0] {*}$dont_use_args
opt

# Map the rest of the logic, without buffers. The script has no delay target, so ABC keeps the
# delay of the slowest path that it sees and recovers area on the others.
setundef -zero
abc -script flow/abc.script -liberty [lindex $slow_libs 0] {*}$dont_use_args -constr $constraints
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
