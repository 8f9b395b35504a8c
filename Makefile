# Petalite build

# CONFIG is the released block, petalite, or the derivative with two butterflies, petalite_b2,
# which defines PETALITE_BUTTERFLIES for the RTL and has floorplan settings of its own
DESIGN      ?= petalite
CONFIG      ?= $(DESIGN)
THREADS     ?= 4
BUTTERFLIES ?= $(if $(filter petalite_b2,$(CONFIG)),2,)
RESULTS     ?= build/$(CONFIG)
RTL_FILES   ?= $(wildcard rtl/*.sv)
TOP         ?= $(DESIGN)
OPENROAD    ?= openroad -exit -no_splash
YOSYS       ?= yosys

export THREADS CONFIG BUTTERFLIES RESULTS RTL_FILES TOP

# keep each stage's wall time
TIMED = /usr/bin/time -a -o $(RESULTS)/logs/stage_times.txt -f "%e s $(notdir $@)"

.PHONY: synth synth-units floorplan place regions clock-spans cts route final views picture picture-placed flow-ci check-floorplan signoff-early signoff signoff-built clean-flow

# synthesis
$(RESULTS)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl
	mkdir -p $(RESULTS)/logs
	$(TIMED) $(YOSYS) -c flow/synth.tcl > $(RESULTS)/logs/1_synth.log 2>&1 || (tail -20 $(RESULTS)/logs/1_synth.log; exit 1)
	cat $(RESULTS)/reports/synth_cells.txt

synth: $(RESULTS)/1_synth.v

# cells and area by unit, each module mapped on its own
$(RESULTS)/reports/synth_units.txt: $(RTL_FILES) scripts/synth_units.tcl scripts/synth_units.py flow/abc.script flow/settings.tcl
	mkdir -p $(RESULTS)/logs
	$(YOSYS) -c scripts/synth_units.tcl > $(RESULTS)/logs/1_synth_units.log 2>&1 || (tail -20 $(RESULTS)/logs/1_synth_units.log; exit 1)
	python3 scripts/synth_units.py $(RESULTS)/reports/synth_units.json --output $@

synth-units: $(RESULTS)/reports/synth_units.txt

# floorplan, scan replacement and power grid
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/sram_antennas.tcl flow/settings.tcl flow/load.tcl
	$(TIMED) $(OPENROAD) flow/floorplan.tcl > $(RESULTS)/logs/2_1_floorplan.log 2>&1 || (tail -20 $(RESULTS)/logs/2_1_floorplan.log; exit 1)

$(RESULTS)/2_2_scan.odb: $(RESULTS)/2_1_floorplan.odb flow/scan.tcl constraints/petalite_func.sdc
	$(TIMED) $(OPENROAD) flow/scan.tcl > $(RESULTS)/logs/2_2_scan.log 2>&1 || (tail -20 $(RESULTS)/logs/2_2_scan.log; exit 1)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_2_scan.odb flow/pdn.tcl
	$(TIMED) $(OPENROAD) flow/pdn.tcl > $(RESULTS)/logs/2_3_pdn.log 2>&1 || (tail -20 $(RESULTS)/logs/2_3_pdn.log; exit 1)

floorplan: $(RESULTS)/2_floorplan.odb

# global placement, scan chains, repair and detailed placement
$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/sram_reads.tcl flow/regions.tcl flow/report_timing.tcl
	$(TIMED) $(OPENROAD) flow/global_place.tcl > $(RESULTS)/logs/3_1_global_place.log 2>&1 || (tail -20 $(RESULTS)/logs/3_1_global_place.log; exit 1)

$(RESULTS)/3_2_scan_chains.odb: $(RESULTS)/3_1_global_place.odb flow/scan_chains.tcl
	$(TIMED) $(OPENROAD) flow/scan_chains.tcl > $(RESULTS)/logs/3_2_scan_chains.log 2>&1 || (tail -20 $(RESULTS)/logs/3_2_scan_chains.log; exit 1)

$(RESULTS)/3_3_resize.odb: $(RESULTS)/3_2_scan_chains.odb flow/resize.tcl flow/sram_reads.tcl
	$(TIMED) $(OPENROAD) flow/resize.tcl > $(RESULTS)/logs/3_3_resize.log 2>&1 || (tail -20 $(RESULTS)/logs/3_3_resize.log; exit 1)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_resize.odb flow/detail_place.tcl flow/blockages.tcl flow/report_timing.tcl
	$(TIMED) $(OPENROAD) flow/detail_place.tcl > $(RESULTS)/logs/3_4_detail_place.log 2>&1 || (tail -20 $(RESULTS)/logs/3_4_detail_place.log; exit 1)
	cat $(RESULTS)/reports/3_place_timing.txt

place: $(RESULTS)/3_place.odb

# The derivative's region table (the specification's region budget) at a stage, which stops on any
# butterfly cell outside the band: make regions CONFIG=petalite_b2 STAGE=3_place
REGION_STAGE ?= $(if $(STAGE),$(STAGE),3_place)
$(RESULTS)/reports/%_regions.txt: $(RESULTS)/%.odb scripts/region_table.tcl flow/regions.tcl
	STAGE=$* $(OPENROAD) scripts/region_table.tcl > $(RESULTS)/logs/regions_$*.log 2>&1 || (tail -20 $(RESULTS)/logs/regions_$*.log; exit 1)

regions: $(RESULTS)/reports/$(REGION_STAGE)_regions.txt
BAND_REGIONS = $(if $(filter petalite_b2,$(CONFIG)),$(RESULTS)/reports/3_place_regions.txt)
BAND_REGIONS_REPAIRED = $(if $(filter petalite_b2,$(CONFIG)),$(RESULTS)/reports/5_3_repair_regions.txt)

# clock nets of 200 um span or more on a routed database, their routed length against their span
# and the transform macro a route runs round: make clock-spans STAGE=6_final
SPAN_STAGE ?= $(if $(STAGE),$(STAGE),6_final)
clock-spans: $(RESULTS)/$(SPAN_STAGE).odb
	STAGE=$(SPAN_STAGE) $(OPENROAD) scripts/clock_net_spans.tcl > $(RESULTS)/logs/clock_spans_$(SPAN_STAGE).log 2>&1 || (tail -5 $(RESULTS)/logs/clock_spans_$(SPAN_STAGE).log; exit 1)
	tail -1 $(RESULTS)/logs/clock_spans_$(SPAN_STAGE).log

# clock tree with timing repair
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(BAND_REGIONS) flow/cts.tcl flow/blockages.tcl flow/clock_arrivals.tcl flow/clock_balance.tcl flow/report_clocks.tcl flow/report_tree.tcl flow/report_timing.tcl constraints/petalite_func.sdc
	$(TIMED) $(OPENROAD) flow/cts.tcl > $(RESULTS)/logs/4_cts.log 2>&1 || (tail -20 $(RESULTS)/logs/4_cts.log; exit 1)
	cat $(RESULTS)/reports/4_cts_clocks.txt $(RESULTS)/reports/4_cts_timing.txt

cts: $(RESULTS)/4_cts.odb

# global routing with antenna repair, then detailed routing
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/global_route.tcl flow/blockages.tcl flow/clock_balance.tcl
	$(TIMED) $(OPENROAD) flow/global_route.tcl > $(RESULTS)/logs/5_1_grt.log 2>&1 || (tail -20 $(RESULTS)/logs/5_1_grt.log; exit 1)
	cat $(RESULTS)/reports/5_1_grt_timing.txt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/detail_route.tcl flow/antennas.tcl
	$(TIMED) $(OPENROAD) flow/detail_route.tcl > $(RESULTS)/logs/5_2_route.log 2>&1 || (tail -20 $(RESULTS)/logs/5_2_route.log; exit 1)

# parasitics of the routed wires, then repair on them and route the changed nets again
$(RESULTS)/5_route_%.spef: $(RESULTS)/5_route.odb flow/extract.tcl
	STAGE=5_route CORNER=$* $(TIMED) $(OPENROAD) flow/extract.tcl > $(RESULTS)/logs/5_3_extract_$*.log 2>&1 || (tail -20 $(RESULTS)/logs/5_3_extract_$*.log; exit 1)

# A repair round that runs past the limit is stopped: the derivative's first full pass had a first
# round whose incremental route ran 5,566 s before it was stopped, where release 1.2's took 1,636 s.
REPAIR_TIME_LIMIT ?= 4500

REPAIR_SCRIPTS = flow/route_repair.tcl flow/antennas.tcl flow/blockages.tcl flow/clock_arrivals.tcl flow/clock_balance.tcl \
	flow/clock_routes.tcl flow/report_clocks.tcl flow/report_tree.tcl

$(RESULTS)/5_3_repair.odb: $(RESULTS)/5_route_slow.spef $(RESULTS)/5_route_fast.spef $(REPAIR_SCRIPTS)
	SOURCE_STAGE=5_route STAGE=5_3_repair $(TIMED) timeout $(REPAIR_TIME_LIMIT) $(OPENROAD) flow/route_repair.tcl > $(RESULTS)/logs/5_4_repair.log 2>&1 || (tail -20 $(RESULTS)/logs/5_4_repair.log; exit 1)

# a second round on the first round's own routes
$(RESULTS)/5_3_repair_%.spef: $(RESULTS)/5_3_repair.odb flow/extract.tcl
	STAGE=5_3_repair CORNER=$* $(TIMED) $(OPENROAD) flow/extract.tcl > $(RESULTS)/logs/5_5_extract_$*.log 2>&1 || (tail -20 $(RESULTS)/logs/5_5_extract_$*.log; exit 1)

$(RESULTS)/5_4_repair.odb: $(RESULTS)/5_3_repair_slow.spef $(RESULTS)/5_3_repair_fast.spef $(BAND_REGIONS_REPAIRED) $(REPAIR_SCRIPTS)
	SOURCE_STAGE=5_3_repair STAGE=5_4_repair $(TIMED) timeout $(REPAIR_TIME_LIMIT) $(OPENROAD) flow/route_repair.tcl > $(RESULTS)/logs/5_6_repair.log 2>&1 || (tail -20 $(RESULTS)/logs/5_6_repair.log; exit 1)

route: $(RESULTS)/5_4_repair.odb

# fill, final database, DEF, netlist and abstract
$(RESULTS)/6_final.odb: $(RESULTS)/5_4_repair.odb flow/finish.tcl flow/antenna_lef.tcl
	$(TIMED) $(OPENROAD) flow/finish.tcl > $(RESULTS)/logs/6_1_finish.log 2>&1 || (tail -20 $(RESULTS)/logs/6_1_finish.log; exit 1)

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/$(DESIGN).lef: $(RESULTS)/6_final.odb
	test -f $@

# GDS by KLayout, with the SRAM layouts merged
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def flow/stream_gds.py
	$(TIMED) klayout -zz -r flow/stream_gds.py -rd def_file=$(RESULTS)/6_final.def -rd gds_file=$@ > $(RESULTS)/logs/6_2_gds.log 2>&1 || (tail -20 $(RESULTS)/logs/6_2_gds.log; exit 1)

# parasitics, timing and a timing view per corner, each in a session of its own
$(RESULTS)/6_final_%.spef: $(RESULTS)/6_final.odb flow/extract.tcl
	CORNER=$* $(TIMED) $(OPENROAD) flow/extract.tcl > $(RESULTS)/logs/6_3_extract_$*.log 2>&1 || (tail -20 $(RESULTS)/logs/6_3_extract_$*.log; exit 1)

$(RESULTS)/reports/6_final_timing.txt: $(RESULTS)/6_final_slow.spef $(RESULTS)/6_final_fast.spef flow/final_report.tcl flow/eco_room.tcl flow/sram_outputs.tcl
	$(TIMED) $(OPENROAD) flow/final_report.tcl > $(RESULTS)/logs/6_4_report.log 2>&1 || (tail -20 $(RESULTS)/logs/6_4_report.log; exit 1)
	cat $(RESULTS)/reports/6_final_clocks.txt $(RESULTS)/reports/clock_spread.txt $(RESULTS)/reports/6_final_timing.txt

$(RESULTS)/$(DESIGN)_%.lib: $(RESULTS)/6_final_%.spef flow/abstract.tcl
	CORNER=$* $(TIMED) $(OPENROAD) flow/abstract.tcl > $(RESULTS)/logs/6_5_abstract_$*.log 2>&1 || (tail -20 $(RESULTS)/logs/6_5_abstract_$*.log; exit 1)

final: $(RESULTS)/6_final.gds $(RESULTS)/reports/6_final_timing.txt

# hand-off views: GDS, netlist, LEF, SPEF and Liberty per corner, standalone SDC per mode and corner
include scripts/views.mk

views: final $(VIEW_FILES)

# layout picture for the documents (doc/petalite_b2_layout.png for the derivative)
picture: $(RESULTS)/6_final.gds scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd layout_file=$(RESULTS)/6_final.gds -rd picture_file=doc/$(if $(RUN_TAG),$(CONFIG)_)layout.png

# picture of the placed layout, from a DEF of the placed database
$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb scripts/placed_def.tcl
	PLACED_DB=$< PLACED_DEF=$@ $(OPENROAD) scripts/placed_def.tcl

picture-placed: $(RESULTS)/3_place.def scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd layout_file=$< -rd picture_file=doc/$(CONFIG)_placed.png

# checks run on every landing
check-floorplan: $(RESULTS)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(RESULTS)/3_place.odb
	signoff run signoff/$(CONFIG).toml --early $(RESULTS)/3_place.odb --out build/signoff_early$(RUN_TAG)

flow-ci: check-floorplan signoff-early

# the project's own checks; a derivative's work folders carry its name
RUN_TAG = $(if $(filter $(DESIGN),$(CONFIG)),,_$(CONFIG))
include scripts/checks.mk

# the hold and transition ECO on the routed base
include scripts/eco.mk

# Rebuild one configuration's base and ECO from clean build folders, with their views, then run
# its sign-off configurations and the project's own checks on both databases. The released block
# (CONFIG=petalite) also times the ECO's views at the 125 MHz grade and signs that grade off; the
# derivative (CONFIG=petalite_b2) builds alone, in folders of its own. Sign-off of the base runs
# while the ECO is built, and the ECO configurations run side by side. Every part runs even if
# one fails. SIGNOFF_ARGS=--record renews runs/signoff.csv.
ECO_SDCS     = eco/$(DESIGN)_eco_func.sdc eco/$(DESIGN)_eco_shift.sdc
GRADE        = $(if $(filter $(DESIGN),$(CONFIG)),125)
GRADE_PERIOD = 8.0
GRADE_CONFIG = $(if $(GRADE),$(CONFIG)_eco_$(GRADE))
SIGNOFF_ARGS ?=
signoff:
	rm -rf $(RESULTS) $(ECO_RESULTS) build/signoff/$(CONFIG) build/signoff/$(CONFIG)_eco $(if $(GRADE_CONFIG),build/signoff/$(GRADE_CONFIG))
	$(MAKE) signoff-built

# the same on what the build folders hold, remaking only what is out of date
signoff-built:
	mkdir -p build/signoff
	$(MAKE) views
	status=0; \
	(signoff run signoff/$(CONFIG).toml --out build/signoff/$(CONFIG) $(SIGNOFF_ARGS) > build/signoff/$(CONFIG).log 2>&1; \
		echo $$? > build/signoff/$(CONFIG).status) & \
	$(MAKE) eco-views || status=1; \
	$(MAKE) -k -f scripts/views.mk views-sdc views-check views-sdc-check RESULTS=$(ECO_RESULTS) MODE_SDCS="$(ECO_SDCS)" \
		GRADE=$(GRADE) CORE_PERIOD=$(GRADE_PERIOD) || status=1; \
	$(MAKE) -k views-check views-sdc-check || status=1; \
	wait; tail -3 build/signoff/$(CONFIG).log; \
	[ "$$(cat build/signoff/$(CONFIG).status)" = 0 ] || status=1; \
	$(MAKE) -f scripts/views.mk views-correlation || status=1; \
	($(MAKE) -k own-checks > build/signoff/own_checks$(RUN_TAG).log 2>&1; echo $$? > build/signoff/own_checks$(RUN_TAG).status; \
		$(MAKE) -k own-checks CHECK_DB=$(ECO_RESULTS)/6_final.odb CHECK_WORK=build/checks$(RUN_TAG)_eco \
		> build/signoff/own_checks$(RUN_TAG)_eco.log 2>&1; echo $$? > build/signoff/own_checks$(RUN_TAG)_eco.status) & \
	if [ -n "$(GRADE_CONFIG)" ]; then \
		(signoff run signoff/$(GRADE_CONFIG).toml --out build/signoff/$(GRADE_CONFIG) $(SIGNOFF_ARGS) \
			> build/signoff/$(GRADE_CONFIG).log 2>&1; echo $$? > build/signoff/$(GRADE_CONFIG).status) & \
	fi; \
	signoff run signoff/$(CONFIG)_eco.toml --out build/signoff/$(CONFIG)_eco $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -f scripts/views.mk views-correlation RESULTS=$(ECO_RESULTS) MODE_SDCS="$(ECO_SDCS)" \
		SIGNOFF_OUT=build/signoff/$(CONFIG)_eco || status=1; \
	$(MAKE) eco-check || status=1; \
	wait; \
	if [ -n "$(GRADE_CONFIG)" ]; then \
		tail -3 build/signoff/$(GRADE_CONFIG).log; \
		[ "$$(cat build/signoff/$(GRADE_CONFIG).status)" = 0 ] || status=1; \
		$(MAKE) -f scripts/views.mk views-correlation RESULTS=$(ECO_RESULTS) MODE_SDCS="$(ECO_SDCS)" \
			GRADE=$(GRADE) CORE_PERIOD=$(GRADE_PERIOD) CORRELATION_MODE=$(MAIN_MODE)$(GRADE) \
			SIGNOFF_OUT=build/signoff/$(GRADE_CONFIG) || status=1; \
	fi; \
	for part in own_checks$(RUN_TAG) own_checks$(RUN_TAG)_eco; do \
		grep -E "(FAIL|PASS)" build/signoff/$$part.log; \
		[ "$$(cat build/signoff/$$part.status)" = 0 ] || status=1; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(RESULTS)

# workload activity of the RTL, and a power estimate of one stage from it
# (POWER_SPEF names extracted parasitics to read instead of the estimate)
.PHONY: activity power

DESIGN_JSON  = $(if $(filter petalite_b2,$(CONFIG)),design_b2.json,design.json)
ACTIVITY    ?= build/activity/workload$(RUN_TAG).saif
POWER_STAGE ?= 4_cts
POWER_SPEF  ?=

$(ACTIVITY): $(RTL_FILES) $(DESIGN_JSON) tb/petalite_tb.sv tb/models/sg13g2_slgcp_1.sv scripts/workload_activity.py scripts/workload_activity.sv
	python3 scripts/workload_activity.py --design $(DESIGN_JSON) --saif $@ --work build/activity$(RUN_TAG) --threads $(THREADS)

activity: $(ACTIVITY)

power: $(ACTIVITY)
	STAGE=$(POWER_STAGE) ACTIVITY=$(ACTIVITY) SPEF=$(POWER_SPEF) $(OPENROAD) flow/power_estimate.tcl

# reference model and bench
.PHONY: model cases bench bench-b2 ci

model:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

bench:
	signoff run signoff/$(CONFIG).toml --only lock,design,bench,coverage,mutants --out build/signoff_bench$(RUN_TAG)

# the derivative's bench, beside the released one's
bench-b2:
	$(MAKE) bench CONFIG=petalite_b2

# every landing: model, bench, coverage and mutants of both configurations, and the flow through placement
ci: model bench bench-b2 flow-ci
