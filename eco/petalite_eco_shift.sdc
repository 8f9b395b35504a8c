# Petalite ECO scan shift mode

# base constraints
source constraints/petalite_shift.sdc

# production margins
# These replace the base values after the netlist freeze: hold uncertainty 40 ps to 60 ps, and
# the core transition limit 1.2 ns to 0.8 ns.
set_clock_uncertainty -hold 0.060 [all_clocks]
set_max_transition 0.8 [current_design]
