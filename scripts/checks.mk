# Own checks of the layout, the scan chains and the RTL

CHECK_DB       ?= $(RESULTS)/6_final.odb
CHECK_SPEF     ?= $(wildcard $(basename $(CHECK_DB))_*.spef)
CHECK_GDS      ?= $(wildcard $(basename $(CHECK_DB)).gds)
CHECK_CHAINS   ?= $(RESULTS)/scan_chains.txt
CHECK_WORK     ?= build/checks$(RUN_TAG)
CHECK_THREADS  ?= 2
CHECK_OPENROAD ?= openroad -exit -no_splash
PYTHON_EXE     ?= python3

CHECK_ENV = CHECK_DB=$(CHECK_DB) CHECK_SPEF="$(CHECK_SPEF)"

# ANTENNA_LIMIT turns the antenna probe into a check
ANTENNA_LIMIT  ?=

.PHONY: antenna-probe own-checks check-scan-shift check-four-state check-hold-buffers check-outline \
	check-topmetal2 check-clock-slew check-clock-insertion check-bank-forwarding check-antenna-probe check-band-routes

# the derivative adds the band routes
own-checks: check-scan-shift check-four-state check-hold-buffers check-outline \
	check-topmetal2 check-clock-slew check-clock-insertion check-bank-forwarding check-antenna-probe \
	$(if $(filter petalite_b2,$(CONFIG)),check-band-routes)

check-scan-shift:
	python3 scripts/scan_shift.py --database $(CHECK_DB) --chains $(CHECK_CHAINS) \
		--work $(CHECK_WORK)/scan_shift --threads $(CHECK_THREADS)

check-four-state:
	python3 scripts/four_state.py --work $(CHECK_WORK)/four_state

# the bank's forwarding assertions, bound in by a bench build of their own
check-bank-forwarding:
	python3 tb/bank_checks.py --work $(CHECK_WORK)/bank_checks

# the kit's antenna deck, made stricter, on the GDS (about 15 minutes); not part of own-checks
antenna-probe:
	$(PYTHON_EXE) scripts/antenna_probe.py --gds "$(CHECK_GDS)" --work $(CHECK_WORK)/antenna_probe \
		$(if $(ANTENNA_LIMIT),--limit $(ANTENNA_LIMIT))

# the probe as a check at the kit's cumulative ratio of 200; a database without its GDS fails
check-antenna-probe:
	@test -n "$(CHECK_GDS)" || { echo "antenna probe: FAIL (no GDS beside $(CHECK_DB))"; exit 1; }
	$(PYTHON_EXE) scripts/antenna_probe.py --gds "$(CHECK_GDS)" --work $(CHECK_WORK)/antenna_check \
		--threads $(CHECK_THREADS) --limit 200

# the derivative's transform macro nets stay in the band between its transform macros
check-band-routes:
	openroad -python -exit -no_splash scripts/band_routes.py --database $(CHECK_DB)

check-hold-buffers:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/hold_buffers.tcl

check-outline:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/outline.tcl

# the GDS, where there is one, is read with the klayout module
check-topmetal2:
	$(PYTHON_EXE) scripts/topmetal2_spacing.py --database $(CHECK_DB) $(if $(CHECK_GDS),--gds $(CHECK_GDS)) \
		--work $(CHECK_WORK)/topmetal2

check-clock-slew:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/clock_slew.tcl

check-clock-insertion:
	$(CHECK_ENV) $(CHECK_OPENROAD) scripts/clock_insertion.tcl
