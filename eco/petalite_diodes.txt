# Antenna diodes of the ECO's first round, read by eco/diode_list.tcl, which is outside the build
# and ran inside eco/eco.tcl at 7dd34ad: instance, input pin, and the place in um
# at which the antenna probe (scripts/antenna_probe.py, limit 200) reported the gate in the base's
# GDS. Layout: the base built from commit 519d581. The probe flagged one gate there, a buf_1
# repeater whose input net, from wire26551 to bank 3's B_ADDR[2] and this gate, reached a
# cumulative ratio of 230.9 over Metal3 to TopMetal2.
place17921 A 2429.8 1588.2
