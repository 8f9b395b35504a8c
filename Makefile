# Petalite build

# an empty BUTTERFLIES keeps the value in the RTL
DESIGN      ?= petalite
THREADS     ?= 4
BUTTERFLIES ?=
RESULTS     ?= build/$(DESIGN)
RTL_FILES   ?= $(wildcard rtl/*.sv)
TOP         ?= $(DESIGN)
OPENROAD    ?= openroad -exit -no_splash
YOSYS       ?= yosys

export THREADS BUTTERFLIES RESULTS RTL_FILES TOP

.PHONY: synth floorplan place flow-ci check-floorplan signoff-early clean-flow

# synthesis
$(RESULTS)/1_synth.v: $(RTL_FILES) flow/synth.tcl flow/abc.script flow/settings.tcl
	mkdir -p $(RESULTS)/logs
	$(YOSYS) -c flow/synth.tcl > $(RESULTS)/logs/1_synth.log 2>&1 || (tail -20 $(RESULTS)/logs/1_synth.log; exit 1)
	cat $(RESULTS)/reports/synth_cells.txt

synth: $(RESULTS)/1_synth.v

# floorplan, scan replacement and power grid
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.v flow/floorplan.tcl flow/settings.tcl flow/load.tcl
	$(OPENROAD) flow/floorplan.tcl > $(RESULTS)/logs/2_1_floorplan.log 2>&1 || (tail -20 $(RESULTS)/logs/2_1_floorplan.log; exit 1)

$(RESULTS)/2_2_scan.odb: $(RESULTS)/2_1_floorplan.odb flow/scan.tcl constraints/petalite_func.sdc
	$(OPENROAD) flow/scan.tcl > $(RESULTS)/logs/2_2_scan.log 2>&1 || (tail -20 $(RESULTS)/logs/2_2_scan.log; exit 1)

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_2_scan.odb flow/pdn.tcl
	$(OPENROAD) flow/pdn.tcl > $(RESULTS)/logs/2_3_pdn.log 2>&1 || (tail -20 $(RESULTS)/logs/2_3_pdn.log; exit 1)

floorplan: $(RESULTS)/2_floorplan.odb

# global placement, scan chains, repair and detailed placement
$(RESULTS)/3_1_global_place.odb: $(RESULTS)/2_floorplan.odb flow/global_place.tcl flow/report_timing.tcl
	$(OPENROAD) flow/global_place.tcl > $(RESULTS)/logs/3_1_global_place.log 2>&1 || (tail -20 $(RESULTS)/logs/3_1_global_place.log; exit 1)

$(RESULTS)/3_2_scan_chains.odb: $(RESULTS)/3_1_global_place.odb flow/scan_chains.tcl
	$(OPENROAD) flow/scan_chains.tcl > $(RESULTS)/logs/3_2_scan_chains.log 2>&1 || (tail -20 $(RESULTS)/logs/3_2_scan_chains.log; exit 1)

$(RESULTS)/3_3_resize.odb: $(RESULTS)/3_2_scan_chains.odb flow/resize.tcl
	$(OPENROAD) flow/resize.tcl > $(RESULTS)/logs/3_3_resize.log 2>&1 || (tail -20 $(RESULTS)/logs/3_3_resize.log; exit 1)

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_resize.odb flow/detail_place.tcl flow/report_timing.tcl
	$(OPENROAD) flow/detail_place.tcl > $(RESULTS)/logs/3_4_detail_place.log 2>&1 || (tail -20 $(RESULTS)/logs/3_4_detail_place.log; exit 1)
	cat $(RESULTS)/reports/3_place_timing.txt

place: $(RESULTS)/3_place.odb

# checks run on every landing
check-floorplan: $(RESULTS)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

signoff-early: $(RESULTS)/3_place.odb
	signoff run signoff/petalite.toml --early $(RESULTS)/3_place.odb --out build/signoff_early

flow-ci: check-floorplan signoff-early

clean-flow:
	rm -rf $(RESULTS)
