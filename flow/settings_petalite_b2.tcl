# Petalite-NPD derivative with two butterflies

# floorplan
# The outline is derived from the netlist until the derivative's RTL freeze.
set die_outline {}
