# Petalite-NPD derivative with two butterflies

# floorplan
# The outline is derived as the released one was, from the first synthesis with two butterflies:
# 0.704 mm2 of cells grown by the same allowances (x 1.154 for scan, x 1.265 for the tree, repair
# and hold cells) and 2.042 mm2 of macros, at 53% and 1.5:1, snapped to sites and rows.
set die_outline {2981.76 1988.28}

# The band between the transform pairs is sized from the cells that it holds: each transform
# macro sits back to back with its bank's inner macro and the band takes the rest of the column
# height (the specification's region budget). The first pass's 260 um band offered 0.40 mm2 for
# 0.46 mm2 of routed cells, and butterfly 1 spilled into the gap between columns B and C.
set transform_stack back_to_back

# The butterflies, read captures and operand and result registers are held in the band by a fence
# while the cells are placed globally. The gaps stay uncapped for the routes' repeaters.
set band_fence 1

# Global placement for routability alone. Timing-driven placement inside the fences gave the
# better placed slack (-2.383 against -3.080 ns at 8.0 ns), but the routed layout came out worse
# (-0.514 against -0.227 ns at 6_final, flow report, slow corner), because it ran sector 0's
# ingress capture net through eight repeaters to the west band and back
# (runs/2026-12-28-derivative-timing-driven.rst, trials C and D).
set place_timing_driven 0

# clock tree
# The trunk from each clock pin to its tree's roots is repeated at the tree's buffer distance, as
# the specification's budget of levels assumes.
set trunk_repeater_distance 800

# A delay buffer costs 0.120 ns on average at the slow corner (258 buffers of the revised
# floorplan's tree stage, 0.099 to 0.164 ns), not 0.09 ns. Each buffer planned at 0.09 ns overshot
# its subtree's room, and the latest register, which the balance follows, rose from 2.967 to
# 3.171 ns over the tree stage's rounds.
set balance_step 0.12

# routing
# The first repair round's incremental route must keep every clock rule and leave no overflow.
set reroute_rule_gate 1

# The repair rounds' incremental routes reserve 40% of Metal3 instead of 50%. In the build of
# 520f307 the first round's route left one horizontal gcell overflowed (GRT-0232) at the west mouth
# of the 20 um channel between bank 0's real macro and search memory 0. Guides of 26 nets lie in
# that gcell; 13 of them the round routed again, 8 of those from repeaters in the east column gap
# through the channel to a stack of buf_8 repeaters at the mouth. The wires left in place cannot
# move aside.
set repair_routing_adjustments {Metal1 0.8 Metal2 0.65 Metal3 0.4 Metal4 0.05 Metal5 0.05}

# Setup repair on the routed layout may also split a driver's loads or clone it. Many of the kit's
# complex gates come in one size only, and the base's worst path stayed at -0.282 ns behind a
# nand3_1 that drove three fanout buffers 130 um away (0.751 ns of slew) after both repair rounds
# had tried sizing. Rebuffering is left out: in a first round it strung 37 buf_1 in series on one
# ingress path, which the next extraction read at -1.085 ns.
set route_setup_moves sizeup,swap,split,clone
