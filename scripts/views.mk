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
MAIN_SDC   := $(firstword $(MODE_SDCS))

# A speed grade (GRADE=125 CORE_PERIOD=8.0) adds the functional mode at the grade's core period
# as a mode of its own, func125, beside the modes at their own periods.
GRADE       ?=
CORE_PERIOD ?=
GRADE_MODE  := $(if $(GRADE),$(MAIN_MODE)$(GRADE))
ifneq ($(GRADE),)
ifeq ($(strip $(CORE_PERIOD)),)
$(error views: GRADE=$(GRADE) needs the grade's CORE_PERIOD)
endif
endif

# Run the source constraints at their default period with CORE_PERIOD taken out of the
# environment, because make passes a command-line CORE_PERIOD on to every recipe.
base_period  = env -u CORE_PERIOD
grade_period = env CORE_PERIOD=$(CORE_PERIOD)

TIMED_MODES := $(VIEW_MODES) $(GRADE_MODE)
SCENARIOS   := $(foreach mode,$(TIMED_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SDCS   := $(foreach mode,$(TIMED_MODES),$(foreach corner,$(VIEW_CORNERS),$(RESULTS)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEW_FILES := $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/$(DESIGN).lef \
	$(foreach corner,$(VIEW_CORNERS),$(RESULTS)/6_final_$(corner).spef $(RESULTS)/$(DESIGN)_$(corner).lib) \
	$(VIEW_SDCS)

.PHONY: views-sdc views-check views-sdc-check views-correlation

# Write one standalone SDC per mode and corner. The port delays of the source count from a
# register's clock pin, whose latency changes by corner, so each corner gets its own numbers.
define standalone_sdc
$(RESULTS)/$(DESIGN)_$(2)_$(3).sdc: $(1) $(wildcard constraints/*.sdc) $(RESULTS)/6_final.odb $(RESULTS)/6_final_$(3).spef flow/write_sdc.tcl $(5)
	mkdir -p $(RESULTS)/logs
	$(4) DESIGN=$(DESIGN) MODE=$(2) MODE_SDC=$(1) CORNER=$(3) SDC_OUT=$$@ RESULTS=$(RESULTS) $(OPENROAD) flow/write_sdc.tcl \
		> $(RESULTS)/logs/6_6_sdc_$(2)_$(3).log 2>&1 || (tail -20 $(RESULTS)/logs/6_6_sdc_$(2)_$(3).log; exit 1)
endef
$(foreach sdc,$(MODE_SDCS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_sdc,$(sdc),$(call mode_of,$(sdc)),$(corner),$(base_period)))))

# Keep the grade's period in a file that changes only with the value, so that a new period
# rewrites the grade's constraints.
GRADE_STAMP := $(RESULTS)/$(DESIGN)_$(GRADE_MODE).period
ifneq ($(GRADE),)
$(GRADE_STAMP): FORCE
	mkdir -p $(dir $@)
	echo "$(CORE_PERIOD)" | cmp -s - $@ || echo "$(CORE_PERIOD)" > $@

$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_sdc,$(MAIN_SDC),$(GRADE_MODE),$(corner),$(grade_period),$(GRADE_STAMP))))
endif

.PHONY: FORCE
FORCE:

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
$(VIEWS_OUT)/timing_$(1)_$(2).txt: $(RESULTS)/$(DESIGN)_$(1)_$(2).sdc $(RESULTS)/6_final.v $(RESULTS)/6_final_$(2).spef $(VIEWS_OUT)/ports.txt scripts/views_check.tcl scripts/annotation.tcl
	VIEWS_STEP=timing VIEWS_OUT=$$@ CORNER=$(2) NETLIST=$(RESULTS)/6_final.v SPEF=$(RESULTS)/6_final_$(2).spef SDC=$$< \
		$(STA) scripts/views_check.tcl > $(VIEWS_OUT)/timing_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_OUT)/timing_$(1)_$(2).log; exit 1)
	grep -h "^views:" $(VIEWS_OUT)/timing_$(1)_$(2).log

$(VIEWS_OUT)/platform_$(1)_$(2).txt: $(RESULTS)/$(DESIGN)_$(1)_$(2).sdc $(RESULTS)/6_final.v $(RESULTS)/6_final_$(2).spef $(VIEWS_OUT)/ports.txt scripts/views_check.tcl scripts/annotation.tcl
	LIBERTY_SET=platform VIEWS_STEP=timing VIEWS_OUT=$$@ CORNER=$(2) NETLIST=$(RESULTS)/6_final.v SPEF=$(RESULTS)/6_final_$(2).spef SDC=$$< \
		$(STA) scripts/views_check.tcl > $(VIEWS_OUT)/platform_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_OUT)/platform_$(1)_$(2).log; exit 1)
	grep -h "^views:" $(VIEWS_OUT)/platform_$(1)_$(2).log

$(VIEWS_OUT)/source_$(1)_$(2).txt: $(3) $(RESULTS)/6_final.v $(RESULTS)/6_final_$(2).spef $(VIEWS_OUT)/ports.txt scripts/views_check.tcl scripts/annotation.tcl $(5)
	$(4) VIEWS_STEP=timing VIEWS_OUT=$$@ CORNER=$(2) NETLIST=$(RESULTS)/6_final.v SPEF=$(RESULTS)/6_final_$(2).spef SDC=$(3) \
		$(OPENROAD) scripts/views_check.tcl > $(VIEWS_OUT)/source_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_OUT)/source_$(1)_$(2).log; exit 1)
	grep -h "^views:" $(VIEWS_OUT)/source_$(1)_$(2).log
endef
$(foreach sdc,$(MODE_SDCS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_check,$(call mode_of,$(sdc)),$(corner),$(sdc),$(base_period)))))
ifneq ($(GRADE),)
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_check,$(GRADE_MODE),$(corner),$(MAIN_SDC),$(grade_period),$(GRADE_STAMP))))
endif

# Check each model against the ports that the flat netlist times in the functional mode, which
# is the mode that flow/abstract.tcl characterizes.
$(VIEWS_OUT)/liberty_%.txt: $(RESULTS)/$(DESIGN)_%.lib $(VIEWS_OUT)/ports.txt $(VIEWS_OUT)/timing_$(MAIN_MODE)_%.txt scripts/views_check.tcl
	VIEWS_STEP=liberty VIEWS_OUT=$@ LIB=$< PORTS=$(VIEWS_OUT)/ports.txt TIMED=$(VIEWS_OUT)/timing_$(MAIN_MODE)_$*.txt \
		$(STA) scripts/views_check.tcl > $(VIEWS_OUT)/liberty_$*.log 2>&1 || (tail -20 $(VIEWS_OUT)/liberty_$*.log; exit 1)
	grep -h "^views:" $(VIEWS_OUT)/liberty_$*.log

CHECKED := $(VIEWS_OUT)/lef.txt $(foreach corner,$(VIEW_CORNERS),$(VIEWS_OUT)/liberty_$(corner).txt) \
	$(foreach scenario,$(SCENARIOS),$(VIEWS_OUT)/timing_$(scenario).txt)
COMPARED := $(foreach scenario,$(SCENARIOS),$(VIEWS_OUT)/source_$(scenario).txt)
PLATFORM := $(foreach scenario,$(SCENARIOS),$(VIEWS_OUT)/platform_$(scenario).txt)

# The summary fails on a negative worst setup or hold slack of any view. Beside each view's
# figures it gives the same view timed with the platform's cell Liberty (revision 0.1.3), which
# sign-off reads; the views themselves are timed with the kit's (revision 0.1.4).
views-check: $(RESULTS)/6_final.gds $(CHECKED) $(PLATFORM)
	test -s $(RESULTS)/6_final.gds
	VIEWS_STEP=summary VIEWS_OUT=$(VIEWS_OUT)/summary.txt VIEWS_SCENARIOS="$(SCENARIOS)" VIEWS_PLATFORM=1 tclsh scripts/views_check.tcl

# the standalone constraints against their source, which needs the sign-off SDC procedures
views-sdc-check: $(CHECKED) $(COMPARED)
	VIEWS_STEP=summary VIEWS_OUT=$(VIEWS_OUT)/compare.txt VIEWS_SCENARIOS="$(SCENARIOS)" tclsh scripts/views_check.tcl

# Time the functional mode's standalone constraints on the netlist with the flow's parasitics, one
# session per corner, and compare the endpoints that sign-off's own timing makes worst with
# sign-off's slacks. CORRELATION_MODE=func125 takes the grade's functional mode instead, against
# the grade's own sign-off run, which names that mode as the main one.
SIGNOFF_OUT         ?= build/signoff/$(notdir $(RESULTS))
CORRELATION_MODE    ?= $(MAIN_MODE)
CORRELATION_COUNT   ?= 100
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C

define correlation_slacks
$(VIEWS_OUT)/slacks_$(CORRELATION_MODE)_$(1)_$(2).txt: $(RESULTS)/6_final.v $(3) $(RESULTS)/$(DESIGN)_$(CORRELATION_MODE)_$(1).sdc scripts/correlation.tcl scripts/annotation.tcl
	mkdir -p $(VIEWS_OUT)
	CORRELATION_STEP=slacks CORRELATION_OUT=$$@ CORNER=$(1) NETLIST=$(RESULTS)/6_final.v SPEF=$(3) SDC=$(RESULTS)/$(DESIGN)_$(CORRELATION_MODE)_$(1).sdc \
		$(STA) scripts/correlation.tcl > $(VIEWS_OUT)/slacks_$(CORRELATION_MODE)_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_OUT)/slacks_$(CORRELATION_MODE)_$(1)_$(2).log; exit 1)
	grep -h "^correlation:" $(VIEWS_OUT)/slacks_$(CORRELATION_MODE)_$(1)_$(2).log
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call correlation_slacks,$(corner),flow,$(RESULTS)/6_final_$(corner).spef)))

# sign-off's own slacks of the same mode and corner
define signoff_slacks
$(VIEWS_OUT)/slacks_$(CORRELATION_MODE)_$(1)_signoff.txt: $(SIGNOFF_OUT)/timing/$(MAIN_MODE)/$(SIGNOFF_CORNER_$(1))/sta.tsv scripts/correlation.tcl
	mkdir -p $(VIEWS_OUT)
	CORRELATION_STEP=signoff CORRELATION_OUT=$$@ SIGNOFF_FACTS=$$< tclsh scripts/correlation.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call signoff_slacks,$(corner))))

CORRELATION_SLACKS := $(foreach corner,$(VIEW_CORNERS),$(foreach side,flow signoff,$(VIEWS_OUT)/slacks_$(CORRELATION_MODE)_$(corner)_$(side).txt))

views-correlation: $(CORRELATION_SLACKS)
	CORRELATION_STEP=compare CORRELATION_OUT=$(VIEWS_OUT)/correlation_$(CORRELATION_MODE).txt MODE=$(CORRELATION_MODE) \
		CORNERS="$(VIEW_CORNERS)" COUNT=$(CORRELATION_COUNT) tclsh scripts/correlation.tcl
