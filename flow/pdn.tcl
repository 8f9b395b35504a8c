# Petalite power grid
source flow/settings.tcl
source flow/load.tcl
set_thread_count $threads
read_db $results/2_2_scan.odb

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Size the straps for 2.5% static drop at an estimated 100 mW: about 60 mW in the macros (47.6 uW
# per MHz and active port at the typical corner, with the transform and bank ports busy) and 40 mW
# of logic and clock, or 83 mA at 1.2 V and 15.4 nA/um2 over the core. A TopMetal2 strap pair
# every 100.8 um, fed only at the block's east and west edges, drops
# I*R*L*L/2 = (15.4e-9 * 100.8) * (0.0145 / 4.0) * 1415 * 1415 / 2 = 5.6 mV. A TopMetal1 strap
# between TopMetal2 straps adds 0.01 mV and a Metal1 rail between TopMetal1 straps under 0.1 mV,
# so the total stays under a quarter of the 30 mV budget. Straps stay 4 um wide, below the 5 um
# at which TopMetal2 needs 5 um to a parallel neighbour.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}]
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset [expr {$strap_pitch / 4.0}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAM supply pins on Metal4 with Metal5 stripes. A 20 um pitch puts both nets over the
# 47 um periphery supply (VDD!) in either orientation, and blocks a fifth of Metal5 over the macro.
define_pdn_grid -name sram_grid -macro -cells $sram_masters -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -spacing [expr {$macro_strap_pitch / 2.0 - $macro_strap_width}] -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/2_floorplan.odb
