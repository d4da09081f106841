# HAND-OFF LEVELS
HANDOFF_LEVEL ?= frozen
HANDOFF_LEVELS := frozen eco
ifeq ($(filter $(HANDOFF_LEVEL),$(HANDOFF_LEVELS)),)
$(error HANDOFF_LEVEL is $(HANDOFF_LEVEL), not one of $(HANDOFF_LEVELS))
endif

HANDOFF_FROZEN_DIR ?= $(FLOW_OUT)
HANDOFF_FROZEN_STAGE := 6_final
HANDOFF_ECO_DIR ?= $(BUILD)/eco
HANDOFF_ECO_STAGE := 7_eco

HANDOFF_KEY := $(if $(filter eco,$(HANDOFF_LEVEL)),ECO,FROZEN)
HANDOFF_INPUT := $(HANDOFF_$(HANDOFF_KEY)_DIR)/$(HANDOFF_$(HANDOFF_KEY)_STAGE)
HANDOFF_DATABASE := $(HANDOFF_INPUT).odb
HANDOFF_DEF := $(HANDOFF_INPUT).def
HANDOFF_GDS := $(HANDOFF_INPUT).gds

HANDOFF_ROOT := $(BUILD)/handoff
HANDOFF_OUT := $(HANDOFF_ROOT)/$(HANDOFF_LEVEL)
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_THREADS ?= $(THREADS)

# CORNERS
# Each corner pairs the kit's cells with one set of extraction rules. The ECO level takes the
# updated kit's rules, with met1 to met4 capacitance raised.
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift
HANDOFF_LIB_ss_100C_1v60 := $(SLOW_LIB)
HANDOFF_LIB_tt_025C_1v80 := $(KIT_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
HANDOFF_LIB_ff_n40C_1v95 := $(FAST_LIB)
HANDOFF_FROZEN_RULES_ss_100C_1v60 := $(KIT_RCX_MAX)
HANDOFF_FROZEN_RULES_tt_025C_1v80 := $(KIT_RCX_NOM)
HANDOFF_FROZEN_RULES_ff_n40C_1v95 := $(KIT_RCX_MIN)
HANDOFF_ECO_RULES_ss_100C_1v60 := $(ECO_RCX_MAX)
HANDOFF_ECO_RULES_tt_025C_1v80 := $(dir $(ECO_RCX_MAX))$(notdir $(KIT_RCX_NOM))
HANDOFF_ECO_RULES_ff_n40C_1v95 := $(ECO_RCX_MIN)
HANDOFF_RULES := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_$(HANDOFF_KEY)_RULES_$(corner)))

# MACRO VIEWS
# The hand-off reads its own run-time copies of the SRAM views, made as the layout's are
HANDOFF_MACRO_DIR := $(HANDOFF_ROOT)/macros
HANDOFF_MACRO_LEFS := $(addprefix $(HANDOFF_MACRO_DIR)/,$(notdir $(MACRO_LEFS)))
HANDOFF_MACRO_LIBS := $(addprefix $(HANDOFF_MACRO_DIR)/,$(notdir $(MACRO_LIBS)))

$(HANDOFF_MACRO_LEFS) $(HANDOFF_MACRO_LIBS) &: flow/macro_views.tcl $(KIT_MACRO_VIEWS)
	tclsh flow/macro_views.tcl $(HANDOFF_MACRO_DIR) $(KIT_MACRO_VIEWS)

# VIEWS
HANDOFF_NETLIST := $(HANDOFF_OUT)/$(DESIGN).v
HANDOFF_EXPORT := $(HANDOFF_NETLIST) $(HANDOFF_OUT)/$(DESIGN)_physical.v $(HANDOFF_OUT)/$(DESIGN).lef
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(DESIGN)_$(mode).sdc)
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(corner).lib)
HANDOFF_SHIFT_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_shift_$(corner).lib)
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(DESIGN)_$(corner).spef)
HANDOFF_PINS := $(HANDOFF_OUT)/$(DESIGN)_pins.txt
HANDOFF_LATENCY := $(HANDOFF_OUT)/reply_latency.txt
HANDOFF_VIEWS := $(HANDOFF_OUT)/$(DESIGN).gds $(HANDOFF_EXPORT) $(HANDOFF_SDC) $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) \
  $(HANDOFF_SPEFS) $(HANDOFF_PINS) $(HANDOFF_LATENCY)
HANDOFF_FLAT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/paths_flat_$(mode)_$(corner).txt))
HANDOFF_CHECK_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/check_views_$(mode).txt)
HANDOFF_COMPARE := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/compare_$(mode).txt)
HANDOFF_CHECKS := $(HANDOFF_CHECK_VIEWS) $(HANDOFF_COMPARE) $(HANDOFF_WORK)/check_netlist.txt

HANDOFF_ENV = env HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_PINS=$(HANDOFF_PINS) \
  MACRO_LEFS="$(HANDOFF_MACRO_LEFS)" MACRO_LIBS="$(HANDOFF_MACRO_LIBS)"

.PHONY: handoff handoff-views handoff-check handoff-latency handoff-pins-case handoff-compare-case

# Every step runs on the hand-off's own thread count, which its inputs' stages do not inherit
$(HANDOFF_OUT)/%: private THREADS := $(HANDOFF_THREADS)

# $(call handoff_step,NAME,COMMAND) runs COMMAND into the step's log and adds its run time to times.txt.
# A failed step removes its target, so that the next run does not take a failed check's report as done.
define handoff_step
	@mkdir -p $(HANDOFF_WORK)
	@start=$$(date +%s); status=0; $(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(HANDOFF_OUT)/times.txt; \
	  if [ $$status -ne 0 ]; then rm -f $@; tail -n 30 $(HANDOFF_WORK)/$(1).log; \
	    echo "$(1) failed, see $(HANDOFF_WORK)/$(1).log"; exit $$status; fi
endef

# A view is made again when the content of the level's database, GDS, DEF or constraints changes,
# or when its own script does
$(HANDOFF_WORK)/inputs.sha: FORCE $(HANDOFF_DATABASE) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_RULES)
	$(call stamp,$(HANDOFF_DATABASE) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_RULES) $(SDC_FILES) flow/settings.tcl flow/common.tcl,$(PNR))

$(HANDOFF_OUT)/$(DESIGN).gds: $(HANDOFF_WORK)/inputs.sha
	cp $(HANDOFF_GDS) $@

$(HANDOFF_EXPORT) &: $(HANDOFF_WORK)/inputs.sha flow/handoff_export.tcl $(HANDOFF_MACRO_LEFS) $(HANDOFF_MACRO_LIBS)
	$(call handoff_step,export,$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_export.tcl)

$(HANDOFF_OUT)/$(DESIGN)_%.sdc: $(HANDOFF_WORK)/inputs.sha flow/handoff_sdc.tcl $(HANDOFF_MACRO_LEFS) $(HANDOFF_MACRO_LIBS)
	$(call handoff_step,sdc_$*,$(HANDOFF_ENV) HANDOFF_MODE=$* $(PNR_RUN) flow/handoff_sdc.tcl)

# Parasitics by OpenROAD's extraction, and the timing models from them, each corner and mode in a
# session of its own
$(HANDOFF_SPEFS): $(HANDOFF_OUT)/$(DESIGN)_%.spef: $(HANDOFF_WORK)/inputs.sha flow/extract.tcl $(HANDOFF_MACRO_LEFS)
	$(call handoff_step,extract_$*,env DEF=$(HANDOFF_DEF) RULES=$(HANDOFF_$(HANDOFF_KEY)_RULES_$*) SPEF=$@ \
	  KIT_TECH_LEF=$(KIT_TECH_LEF) MACRO_LEFS="$(HANDOFF_MACRO_LEFS)" $(OPENROAD) -no_splash -exit flow/extract.tcl)

# $(call handoff_model,STEP,CORNER,MODE) writes the model of one corner and mode
handoff_model = $(call handoff_step,$(1),$(HANDOFF_ENV) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) HANDOFF_LIB=$(HANDOFF_LIB_$(2)) \
  HANDOFF_SPEF=$(HANDOFF_OUT)/$(DESIGN)_$(2).spef HANDOFF_SDC=$(HANDOFF_OUT)/$(DESIGN)_$(3).sdc $(PNR_RUN) flow/handoff_corner.tcl)

$(HANDOFF_LIBS): $(HANDOFF_OUT)/$(DESIGN)_%.lib: $(HANDOFF_OUT)/$(DESIGN)_%.spef $(HANDOFF_OUT)/$(DESIGN)_func.sdc \
  flow/handoff_corner.tcl
	$(call handoff_model,corner_$*,$*,func)

$(HANDOFF_SHIFT_LIBS): $(HANDOFF_OUT)/$(DESIGN)_shift_%.lib: $(HANDOFF_OUT)/$(DESIGN)_%.spef $(HANDOFF_OUT)/$(DESIGN)_shift.sdc \
  flow/handoff_corner.tcl
	$(call handoff_model,corner_shift_$*,$*,shift)

$(HANDOFF_PINS): $(HANDOFF_WORK)/inputs.sha scripts/pin_order.py
	$(call handoff_step,pins,python3 scripts/pin_order.py $(HANDOFF_DEF) $@)
	@tail -n 1 $(HANDOFF_WORK)/pins.log

# REPLY LATENCY
# Every run of the testbench on the logical netlist, with the kit's cell models. The report
# keeps each run's verdict and figure, and the worst figure with the netlist's name.
HANDOFF_BENCH_FILES := $(filter %_pkg.sv,$(RTL_FILES)) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
HANDOFF_BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
HANDOFF_LATENCY_LIMIT := 16

$(HANDOFF_LATENCY): $(HANDOFF_NETLIST) $(HANDOFF_BENCH_FILES) design.json scripts/reply_latency.py
	@mkdir -p $(HANDOFF_WORK)/bench; rm -f $@ $(HANDOFF_WORK)/bench/runs.txt
	@start=$$(date +%s); \
	  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	  while read -r plusargs; do \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); log=$(HANDOFF_WORK)/bench/$$name.log; status=0; \
	    $(call SIM_NETLIST_RUN,$(HANDOFF_BENCH_TOP),$(GATE_MODELS) $(HANDOFF_NETLIST) $(HANDOFF_BENCH_FILES) $$plusargs) \
	      > $$log 2>&1 || status=$$?; \
	    echo "$$name $$status $$log" >> $(HANDOFF_WORK)/bench/runs.txt; \
	  done; \
	  echo "bench $$(( $$(date +%s) - start )) s" >> $(HANDOFF_OUT)/times.txt
	python3 scripts/reply_latency.py --netlist $(HANDOFF_NETLIST) --limit $(HANDOFF_LATENCY_LIMIT) \
	  --runs $(HANDOFF_WORK)/bench/runs.txt --out $@

# READ-BACK CHECKS
# The flat timing of the hand-off's netlist, SPEF and SDC, one corner and mode a session. $* is
# the mode and the corner, as in shift_ss_100C_1v60.
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))

$(HANDOFF_FLAT): $(HANDOFF_WORK)/paths_flat_%.txt: flow/handoff_flat.tcl $(HANDOFF_OUT)/$(DESIGN)_physical.v $(HANDOFF_SPEFS) \
  $(HANDOFF_SDC) $(HANDOFF_MACRO_LEFS) $(HANDOFF_MACRO_LIBS)
	$(call handoff_step,flat_$*,$(HANDOFF_ENV) HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_LIB=$(HANDOFF_LIB_$(call handoff_corner,$*)) HANDOFF_FIGURES=$@ $(PNR_RUN) flow/handoff_flat.tcl)

# The abstract and each mode's models in a fresh session, and the same paths through the models
$(HANDOFF_CHECK_VIEWS): $(HANDOFF_WORK)/check_views_%.txt: flow/handoff_check.tcl $(HANDOFF_OUT)/$(DESIGN).lef \
  $(HANDOFF_LIBS) $(HANDOFF_SHIFT_LIBS) $(HANDOFF_PINS) $(HANDOFF_SDC) $(HANDOFF_FLAT)
	$(call handoff_step,check_views_$*,$(HANDOFF_ENV) HANDOFF_MODE=$* $(PNR_RUN) flow/handoff_check.tcl)
	@cat $@

# Every model figure within the tolerance of the flat one. The model tables interpolate between
# load points, and 20 ps stays well inside the 50 ps of hold uncertainty.
HANDOFF_MODEL_TOLERANCE := 0.02

$(HANDOFF_COMPARE): $(HANDOFF_WORK)/compare_%.txt: $(HANDOFF_WORK)/check_views_%.txt scripts/model_compare.py
	$(call handoff_step,compare_$*,python3 scripts/model_compare.py --tolerance $(HANDOFF_MODEL_TOLERANCE) --out $@ \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/paths_flat_$*_$(corner).txt $(HANDOFF_WORK)/paths_model_$*_$(corner).txt))
	@cat $@

# Each SPEF and SDC against the physical netlist
$(HANDOFF_WORK)/check_netlist.txt: flow/handoff_netlist.tcl $(HANDOFF_OUT)/$(DESIGN)_physical.v $(HANDOFF_SPEFS) $(HANDOFF_SDC) \
  $(HANDOFF_MACRO_LEFS) $(HANDOFF_MACRO_LIBS)
	$(call handoff_step,check_netlist,$(HANDOFF_ENV) $(PNR_RUN) flow/handoff_netlist.tcl)
	@cat $@

# LIST
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@{ echo "level $(HANDOFF_LEVEL), from $(HANDOFF_INPUT).{odb,def,gds}"; \
	  for view in $(HANDOFF_VIEWS); do \
	    printf '%-32s %12d  %s\n' $$(basename $$view) $$(stat -c %s $$view) $$(sha256sum $$view | cut -c1-16); \
	  done; } > $@
	@cat $@ $(HANDOFF_OUT)/times.txt

handoff-views: $(HANDOFF_VIEWS)
handoff-check: $(HANDOFF_CHECKS)
handoff-latency: $(HANDOFF_LATENCY)
handoff: $(HANDOFF_OUT)/manifest.txt

# The pin order must refuse the bad case, name each planted fault and write no table
HANDOFF_PINS_CASE := tests/cases/bad_pin_order.def

handoff-pins-case:
	@out=$(HANDOFF_ROOT)/pins_case; rm -rf $$out; mkdir -p $$out; \
	  python3 scripts/pin_order.py $(HANDOFF_PINS_CASE) $$out/pins.txt > $$out/check.log 2>&1; status=$$?; \
	  cat $$out/check.log; \
	  if [ $$status -eq 0 ]; then echo "pin_order.py passed a DEF with faulty pins"; exit 1; fi; \
	  for fault in $$(sed -n 's/^# expect: //p' $(HANDOFF_PINS_CASE)); do \
	    grep -q "^FAIL $$fault:" $$out/check.log || { echo "pin_order.py missed $$fault"; exit 1; }; \
	  done; \
	  if [ -e $$out/pins.txt ]; then echo "pin_order.py wrote a table for a faulty DEF"; exit 1; fi; \
	  echo "pin_order.py failed the faulty pins as expected"

# The comparison must refuse the bad case, name each planted fault and write no report
HANDOFF_COMPARE_CASE := tests/cases/model_figures_flat.txt tests/cases/bad_model_figures.txt

handoff-compare-case:
	@out=$(HANDOFF_ROOT)/compare_case; rm -rf $$out; mkdir -p $$out; \
	  python3 scripts/model_compare.py --tolerance $(HANDOFF_MODEL_TOLERANCE) --out $$out/compare.txt \
	    $(HANDOFF_COMPARE_CASE) > $$out/check.log 2>&1; status=$$?; \
	  cat $$out/check.log; \
	  if [ $$status -eq 0 ]; then echo "model_compare.py passed models that differ from the flat timing"; exit 1; fi; \
	  for fault in $$(sed -n 's/^# expect: //p' $(HANDOFF_COMPARE_CASE)); do \
	    grep -q "^FAIL $$fault:" $$out/check.log || { echo "model_compare.py missed $$fault"; exit 1; }; \
	  done; \
	  if [ -e $$out/compare.txt ]; then echo "model_compare.py wrote a report for faulty models"; exit 1; fi; \
	  echo "model_compare.py failed the faulty models as expected"
