# Petalite hold and transition ECO

ECO_BASE    ?= $(RESULTS)
ECO_RESULTS ?= build/$(CONFIG)_eco
ECO_ENV      = RESULTS=$(ECO_RESULTS) BASE=$(ECO_BASE) THREADS=$(THREADS)
ECO_TIMED    = /usr/bin/time -a -o $(ECO_RESULTS)/logs/stage_times.txt -f "%e s $(notdir $@)"
ECO_PYTHON  ?= openroad -python -exit

# the routed database before fill, the one that flow/finish.tcl reads
ECO_STAGE      := $(shell sed -n 's|^read_db $$results/\(.*\)\.odb$$|\1|p' flow/finish.tcl)
ECO_BASE_STAGE ?= $(ECO_STAGE)

.PHONY: eco eco-views eco-check

# ECO on the routed base database, then a second round on the first round's own routes, which
# mends what the estimates of the first round's new nets missed
$(ECO_RESULTS)/eco_1.odb: $(ECO_BASE)/$(ECO_BASE_STAGE).odb $(ECO_BASE)/6_final_slow.spef $(ECO_BASE)/6_final_fast.spef \
		eco/eco.tcl eco/$(DESIGN)_eco_func.sdc constraints/$(DESIGN)_func.sdc flow/antennas.tcl flow/blockages.tcl flow/clock_routes.tcl
	mkdir -p $(ECO_RESULTS)/logs
	ROUND=1 BASE_STAGE=$(ECO_BASE_STAGE) STAGE=eco_1 $(ECO_ENV) $(ECO_TIMED) $(OPENROAD) eco/eco.tcl > $(ECO_RESULTS)/logs/5_5_eco_1.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/5_5_eco_1.log; exit 1)
	grep -E '^eco' $(ECO_RESULTS)/logs/5_5_eco_1.log

$(ECO_RESULTS)/eco_1_%.spef: $(ECO_RESULTS)/eco_1.odb flow/extract.tcl
	STAGE=eco_1 CORNER=$* $(ECO_ENV) $(ECO_TIMED) $(OPENROAD) flow/extract.tcl > $(ECO_RESULTS)/logs/5_6_extract_$*.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/5_6_extract_$*.log; exit 1)

$(ECO_RESULTS)/$(ECO_STAGE).odb: $(ECO_RESULTS)/eco_1_slow.spef $(ECO_RESULTS)/eco_1_fast.spef eco/eco.tcl flow/clock_routes.tcl flow/antennas.tcl
	$(ECO_ENV) ROUND=2 BASE=$(ECO_RESULTS) BASE_STAGE=eco_1 PARASITICS=eco_1 STAGE=$(ECO_STAGE) $(ECO_TIMED) $(OPENROAD) eco/eco.tcl > $(ECO_RESULTS)/logs/5_7_eco_2.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/5_7_eco_2.log; exit 1)
	grep -E '^eco' $(ECO_RESULTS)/logs/5_7_eco_2.log

# fill, final database, DEF, netlist and abstract by the base's own script
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/$(ECO_STAGE).odb flow/finish.tcl flow/antenna_lef.tcl
	$(ECO_ENV) $(ECO_TIMED) $(OPENROAD) flow/finish.tcl > $(ECO_RESULTS)/logs/6_1_finish.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/6_1_finish.log; exit 1)

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/$(DESIGN).lef: $(ECO_RESULTS)/6_final.odb
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def flow/stream_gds.py
	$(ECO_TIMED) klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_RESULTS)/6_final.def -rd gds_file=$@ > $(ECO_RESULTS)/logs/6_2_gds.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/6_2_gds.log; exit 1)

# parasitics per corner, each in a session of its own
$(ECO_RESULTS)/6_final_%.spef: $(ECO_RESULTS)/6_final.odb flow/extract.tcl
	CORNER=$* $(ECO_ENV) $(ECO_TIMED) $(OPENROAD) flow/extract.tcl > $(ECO_RESULTS)/logs/6_3_extract_$*.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/6_3_extract_$*.log; exit 1)

# timing of each mode with the ECO constraints
$(ECO_RESULTS)/reports/6_final_eco_%.txt: $(ECO_RESULTS)/6_final_slow.spef $(ECO_RESULTS)/6_final_fast.spef eco/eco_timing.tcl eco/$(DESIGN)_eco_%.sdc
	MODE=$* $(ECO_ENV) $(ECO_TIMED) $(OPENROAD) eco/eco_timing.tcl > $(ECO_RESULTS)/logs/6_4_timing_$*.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/6_4_timing_$*.log; exit 1)
	cat $@

eco: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/reports/6_final_eco_func.txt $(ECO_RESULTS)/reports/6_final_eco_shift.txt

# timing view per corner
$(ECO_RESULTS)/$(DESIGN)_%.lib: $(ECO_RESULTS)/6_final_%.spef eco/abstract.tcl flow/abstract.tcl
	CORNER=$* $(ECO_ENV) $(ECO_TIMED) $(OPENROAD) eco/abstract.tcl > $(ECO_RESULTS)/logs/6_5_abstract_$*.log 2>&1 || (tail -20 $(ECO_RESULTS)/logs/6_5_abstract_$*.log; exit 1)

eco-views: eco $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/$(DESIGN).lef $(ECO_RESULTS)/6_final_typ.spef \
	$(ECO_RESULTS)/$(DESIGN)_slow.lib $(ECO_RESULTS)/$(DESIGN)_typ.lib $(ECO_RESULTS)/$(DESIGN)_fast.lib

# cells added, moved and resized against the routed base, and the frozen ones
eco-check: $(ECO_RESULTS)/6_final.odb scripts/eco_check.py
	$(ECO_PYTHON) scripts/eco_check.py --base $(ECO_BASE)/$(ECO_BASE_STAGE).odb --eco $(ECO_RESULTS)/6_final.odb
