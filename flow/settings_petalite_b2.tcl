# Petalite-NPD derivative with two butterflies

# floorplan
# The outline is derived as the released one was, from the first synthesis with two butterflies:
# 0.704 mm2 of cells grown by the same allowances (x 1.154 for scan, x 1.265 for the tree, repair
# and hold cells) and 2.042 mm2 of macros, at 53% and 1.5:1, snapped to sites and rows.
set die_outline {2981.76 1988.28}

# routing
# The gap between transform memories 2 and 3 carries the band's traffic to banks 2 and 3 and fills
# up in the repair rounds (see flow/clock_routes.tcl).
set reroute_without_clock_rules 1
