# Petalite hand-off views

DESIGN       ?= petalite
RESULTS      ?= build/$(DESIGN)
MODE_SDCS    ?= constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
VIEW_CORNERS ?= slow typ fast
VIEWS_OUT    ?= $(RESULTS)/views_check
VIEWS_THREADS ?= 2
OPENROAD     ?= openroad -exit -no_splash
STA          ?= sta -no_splash -exit

export VIEWS_THREADS

# the mode is the last word of each SDC's name, and the first mode is the functional one
mode_of = $(lastword $(subst _, ,$(basename $(notdir $(1)))))
VIEW_MODES := $(foreach sdc,$(MODE_SDCS),$(call mode_of,$(sdc)))
MAIN_MODE  := $(firstword $(VIEW_MODES))
VIEW_SDCS  := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(RESULTS)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_FILES := $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/$(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),$(RESULTS)/6_final_$(corner).spef $(RESULTS)/$(DESIGN)_$(corner).lib) \
	$(VIEW_SDCS)

.PHONY: views-sdc views-check views-sdc-check

# Write one standalone SDC per mode and corner. The port delays of the source count from a
# register's clock pin, whose latency changes by corner, so each corner gets its own numbers.
define standalone_sdc
$(RESULTS)/$(DESIGN)_$(call mode_of,$(1))_$(2).sdc: $(1) $(wildcard constraints/*.sdc) $(RESULTS)/6_final.odb $(RESULTS)/6_final_$(2).spef flow/write_sdc.tcl
	mkdir -p $(RESULTS)/logs
	DESIGN=$(DESIGN) MODE=$(call mode_of,$(1)) MODE_SDC=$(1) CORNER=$(2) SDC_OUT=$$@ RESULTS=$(RESULTS) $(OPENROAD) flow/write_sdc.tcl \
		> $(RESULTS)/logs/6_6_sdc_$(call mode_of,$(1))_$(2).log 2>&1 || (tail -20 $(RESULTS)/logs/6_6_sdc_$(call mode_of,$(1))_$(2).log; exit 1)
endef
$(foreach sdc,$(MODE_SDCS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_sdc,$(sdc),$(corner)))))

views-sdc: $(VIEW_SDCS)

# integration load test: ports, abstract, timing models, and timing per mode and corner
$(VIEWS_OUT)/ports.txt: $(RESULTS)/6_final.v scripts/views_check.tcl
	mkdir -p $(VIEWS_OUT)
	VIEWS_STEP=ports VIEWS_OUT=$@ NETLIST=$< $(STA) scripts/views_check.tcl > $(VIEWS_OUT)/ports.log 2>&1 || (tail -20 $(VIEWS_OUT)/ports.log; exit 1)

$(VIEWS_OUT)/lef.txt: $(RESULTS)/$(DESIGN).lef $(VIEWS_OUT)/ports.txt scripts/views_check.tcl
	VIEWS_STEP=lef VIEWS_OUT=$@ LEF=$< PORTS=$(VIEWS_OUT)/ports.txt $(OPENROAD) scripts/views_check.tcl > $(VIEWS_OUT)/lef.log 2>&1 || (tail -20 $(VIEWS_OUT)/lef.log; exit 1)
	grep -h "^views:" $(VIEWS_OUT)/lef.log
	@! grep -E "^\[(WARNING|ERROR)" $(VIEWS_OUT)/lef.log || (echo "views: the LEF read with warnings"; rm $@; exit 1)

define timing_check
$(VIEWS_OUT)/timing_$(1)_$(2).txt: $(RESULTS)/$(DESIGN)_$(1)_$(2).sdc $(RESULTS)/6_final.v $(RESULTS)/6_final_$(2).spef $(VIEWS_OUT)/ports.txt scripts/views_check.tcl
	VIEWS_STEP=timing VIEWS_OUT=$$@ CORNER=$(2) NETLIST=$(RESULTS)/6_final.v SPEF=$(RESULTS)/6_final_$(2).spef SDC=$$< \
		$(STA) scripts/views_check.tcl > $(VIEWS_OUT)/timing_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_OUT)/timing_$(1)_$(2).log; exit 1)
	grep -h "^views:" $(VIEWS_OUT)/timing_$(1)_$(2).log

$(VIEWS_OUT)/source_$(1)_$(2).txt: $(3) $(RESULTS)/6_final.v $(RESULTS)/6_final_$(2).spef $(VIEWS_OUT)/ports.txt scripts/views_check.tcl
	VIEWS_STEP=timing VIEWS_OUT=$$@ CORNER=$(2) NETLIST=$(RESULTS)/6_final.v SPEF=$(RESULTS)/6_final_$(2).spef SDC=$(3) \
		$(OPENROAD) scripts/views_check.tcl > $(VIEWS_OUT)/source_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_OUT)/source_$(1)_$(2).log; exit 1)
	grep -h "^views:" $(VIEWS_OUT)/source_$(1)_$(2).log
endef
$(foreach sdc,$(MODE_SDCS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_check,$(call mode_of,$(sdc)),$(corner),$(sdc)))))

# Check each model against the ports that the flat netlist times in the functional mode, which
# is the mode that flow/abstract.tcl characterizes.
$(VIEWS_OUT)/liberty_%.txt: $(RESULTS)/$(DESIGN)_%.lib $(VIEWS_OUT)/ports.txt $(VIEWS_OUT)/timing_$(MAIN_MODE)_%.txt scripts/views_check.tcl
	VIEWS_STEP=liberty VIEWS_OUT=$@ LIB=$< PORTS=$(VIEWS_OUT)/ports.txt TIMED=$(VIEWS_OUT)/timing_$(MAIN_MODE)_$*.txt \
		$(STA) scripts/views_check.tcl > $(VIEWS_OUT)/liberty_$*.log 2>&1 || (tail -20 $(VIEWS_OUT)/liberty_$*.log; exit 1)
	grep -h "^views:" $(VIEWS_OUT)/liberty_$*.log

CHECKED := $(VIEWS_OUT)/lef.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/liberty_$(corner).txt) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/timing_$(mode)_$(corner).txt))
COMPARED := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/source_$(mode)_$(corner).txt))

views-check: $(RESULTS)/6_final.gds $(CHECKED)
	test -s $(RESULTS)/6_final.gds
	VIEWS_STEP=summary VIEWS_OUT=$(VIEWS_OUT)/summary.txt tclsh scripts/views_check.tcl

# the standalone constraints against their source, which needs the sign-off SDC procedures
views-sdc-check: $(CHECKED) $(COMPARED)
	VIEWS_STEP=summary VIEWS_OUT=$(VIEWS_OUT)/compare.txt tclsh scripts/views_check.tcl
