ECO_OUT := $(BUILD)/eco
KIT_OUT := $(ECO_OUT)/kit

# KIT UPDATE
# Run-time copies of the kit with met1 to met4 capacitance raised and the banned cells marked
ECO_WIRE_SCALE := 1.12
ECO_WIRE_LAYERS := met1,met2,met3,met4
KIT_BANNED := scripts/kit_banned.txt
KIT_UPDATE := python3 scripts/kit_update.py

KIT_RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_RCX_MIN := $(KIT_RCX_DIR)/rules.openrcx.sky130A.min.calibre
KIT_RCX_NOM := $(KIT_RCX_DIR)/rules.openrcx.sky130A.nom.calibre
KIT_RCX_MAX := $(KIT_RCX_DIR)/rules.openrcx.sky130A.max.calibre
KIT_RCX := $(KIT_RCX_MIN) $(KIT_RCX_NOM) $(KIT_RCX_MAX)
KIT_RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
KIT_LIB_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_LIBS := $(foreach corner,$(KIT_LIB_CORNERS),$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)

ECO_RCX := $(addprefix $(KIT_OUT)/,$(notdir $(KIT_RCX)))
ECO_RCX_MIN := $(KIT_OUT)/$(notdir $(KIT_RCX_MIN))
ECO_RCX_MAX := $(KIT_OUT)/$(notdir $(KIT_RCX_MAX))
ECO_RCX_NOM := $(KIT_OUT)/$(notdir $(KIT_RCX_NOM))
ECO_TECH_LEF := $(KIT_OUT)/$(notdir $(TECH_LEF))
ECO_RC_SETTINGS := $(KIT_OUT)/setRC.tcl
ECO_BANNED_LIST := $(KIT_OUT)/banned_cells.txt
ECO_LIBS := $(addprefix $(KIT_OUT)/,$(notdir $(KIT_LIBS)))
ECO_SLOW_LIB := $(KIT_OUT)/sky130_fd_sc_hd__ss_100C_1v60.lib
ECO_TYPICAL_LIB := $(KIT_OUT)/sky130_fd_sc_hd__tt_025C_1v80.lib
ECO_FAST_LIB := $(KIT_OUT)/sky130_fd_sc_hd__ff_n40C_1v95.lib
ECO_KIT := $(ECO_RCX) $(ECO_TECH_LEF) $(ECO_RC_SETTINGS) $(ECO_BANNED_LIST) $(ECO_LIBS)

ECO_RULES = python3 scripts/eco_rules.py --scale $(ECO_WIRE_SCALE) --layers $(ECO_WIRE_LAYERS) --lef $(TECH_LEF)

.PHONY: kit-update kit-update-case eco-rules eco-trial eco-rules-case

$(ECO_RCX) &: scripts/eco_rules.py scripts/kit_update.py $(KIT_RCX) $(TECH_LEF)
	$(ECO_RULES) --out $(KIT_OUT) $(KIT_RCX)

$(ECO_TECH_LEF): scripts/kit_update.py $(TECH_LEF)
	$(KIT_UPDATE) lef --scale $(ECO_WIRE_SCALE) --layers $(ECO_WIRE_LAYERS) --out $@ $(TECH_LEF)

$(ECO_RC_SETTINGS): scripts/kit_update.py $(KIT_RC_SETTINGS)
	$(KIT_UPDATE) rc --scale $(ECO_WIRE_SCALE) --layers $(ECO_WIRE_LAYERS) --out $@ $(KIT_RC_SETTINGS)

$(ECO_BANNED_LIST): scripts/kit_update.py $(KIT_BANNED) $(CELL_LEF)
	$(KIT_UPDATE) banned --cell-lef $(CELL_LEF) --out $@ $(KIT_BANNED)

$(ECO_LIBS) &: scripts/kit_update.py $(ECO_BANNED_LIST) $(KIT_LIBS)
	$(KIT_UPDATE) liberty --banned-list $(ECO_BANNED_LIST) --out $(KIT_OUT) $(KIT_LIBS)

kit-update: $(ECO_KIT)

eco-rules: $(ECO_RCX)

# Each generator must refuse its bad case, name each fault that the case plants and write nothing.
# The planted faults are the case's "expect:" lines, KIND:TEXT for a line "FAIL KIND: ...TEXT...".
# $(call refuse,NAME,CASE,COMMAND,OUTPUT)
define refuse
	@out=$(KIT_OUT)/case; mkdir -p $$out; rm -f $(4); \
	  $(3) > $$out/$(1).log 2>&1; status=$$?; cat $$out/$(1).log; \
	  if [ $$status -eq 0 ]; then echo "$(1) passed $(2)"; exit 1; fi; \
	  faults=$$(sed -n 's/^.*expect: \([^ ]*\).*$$/\1/p' $(2)); \
	  [ -n "$$faults" ] || { echo "$(2) plants no fault"; exit 1; }; \
	  for fault in $$faults; do \
	    grep -q "^FAIL $${fault%%:*}: .*$${fault#*:}" $$out/$(1).log || { echo "$(1) missed $$fault"; exit 1; }; \
	  done; \
	  if ls $(4) > /dev/null 2>&1; then echo "$(1) wrote $(4) from a bad input"; exit 1; fi; \
	  echo "$(1) refused $(2) as expected"
endef

kit-update-case: $(ECO_BANNED_LIST)
	$(call refuse,lef,tests/cases/bad_tech.lef,$(KIT_UPDATE) lef --scale $(ECO_WIRE_SCALE) --layers $(ECO_WIRE_LAYERS) --out $$out/tech.lef tests/cases/bad_tech.lef,$$out/tech.lef)
	$(call refuse,rc,tests/cases/bad_rc.tcl,$(KIT_UPDATE) rc --scale $(ECO_WIRE_SCALE) --layers $(ECO_WIRE_LAYERS) --out $$out/setRC.tcl tests/cases/bad_rc.tcl,$$out/setRC.tcl)
	$(call refuse,banned,tests/cases/bad_banned.txt,$(KIT_UPDATE) banned --cell-lef $(CELL_LEF) --out $$out/banned_cells.txt tests/cases/bad_banned.txt,$$out/banned_cells.txt)
	$(call refuse,liberty,tests/cases/bad_cells.lib,$(KIT_UPDATE) liberty --banned-list $(ECO_BANNED_LIST) --out $$out tests/cases/bad_cells.lib,$$out/bad_cells.lib)

# The rules copy must refuse the bad case, name each planted fault and write nothing
ECO_RULES_CASE := tests/cases/bad_rules.calibre
ECO_RULES_CASE_FAULTS := bad-row:calibre:26 figure-count:met1 missing-layer:met2 missing-layer:met4

eco-rules-case:
	@out=$(KIT_OUT)/rules_case; rm -rf $$out; mkdir -p $$out; \
	  $(ECO_RULES) --out $$out $(ECO_RULES_CASE) > $$out.log 2>&1; status=$$?; cat $$out.log; \
	  if [ $$status -eq 0 ]; then echo "eco_rules.py passed bad rules"; exit 1; fi; \
	  for fault in $(ECO_RULES_CASE_FAULTS); do \
	    grep -q "^FAIL $${fault%%:*}: .*$${fault#*:}" $$out.log || { echo "eco_rules.py missed $$fault"; exit 1; }; \
	  done; \
	  if [ -n "$$(ls -A $$out)" ]; then echo "eco_rules.py wrote a copy of bad rules"; exit 1; fi; \
	  echo "eco_rules.py failed the bad rules as expected"

# TRIAL EXTRACTION
# Timing on the kit's rules and on the raised ones, banned cells and free sites near hold endpoints
ECO_TRIAL_OUT := $(ECO_OUT)/trial
ECO_DATABASE ?= $(FLOW_OUT)/6_final.odb
# 1 extracts a trial database that still has shorts; the report then says so
ECO_ALLOW_FAULTS ?= 0
ECO_TRIAL_SCRIPTS := flow/settings.tcl flow/common.tcl scripts/eco_trial.tcl $(KIT_BANNED)

$(ECO_TRIAL_OUT)/inputs.sha: FORCE $(ECO_DATABASE) $(ECO_RCX)
	$(call stamp,$(ECO_DATABASE) $(ECO_RCX) $(ECO_TRIAL_SCRIPTS) $(SDC_FILES),$(PNR) $(ECO_ALLOW_FAULTS))

$(ECO_TRIAL_OUT)/eco_trial.txt: $(ECO_TRIAL_OUT)/inputs.sha
	@start=$$(date +%s); status=0; \
	  env ECO_DATABASE=$(ECO_DATABASE) ECO_OUT=$(ECO_TRIAL_OUT) ECO_ALLOW_FAULTS=$(ECO_ALLOW_FAULTS) \
	    KIT_BANNED=$(KIT_BANNED) KIT_RCX_MIN=$(KIT_RCX_MIN) KIT_RCX_MAX=$(KIT_RCX_MAX) \
	    ECO_RCX_MIN=$(ECO_RCX_MIN) ECO_RCX_MAX=$(ECO_RCX_MAX) \
	    $(PNR_RUN) scripts/eco_trial.tcl > $(ECO_TRIAL_OUT)/eco_trial.log 2>&1 || status=$$?; \
	  echo "eco-trial $$(( $$(date +%s) - start )) s, exit $$status" >> $(ECO_TRIAL_OUT)/times.txt; \
	  if [ $$status -ne 0 ]; then \
	    tail -n 40 $(ECO_TRIAL_OUT)/eco_trial.log; rm -f $@; echo "eco-trial failed, see $(ECO_TRIAL_OUT)/eco_trial.log"; exit $$status; \
	  fi
	@cat $@

eco-trial: $(ECO_TRIAL_OUT)/eco_trial.txt

# ECO STAGE
# The frozen routed database under the updated kit: banned cells replaced, each mode repaired at ss
# and ff with the raised rules, changed nets routed again, antennas, fill and the GDS. Each step
# saves its database, so that a rerun starts from the step whose inputs changed.
ECO_FROZEN ?= $(FLOW_OUT)/6_final
ECO_THREADS ?= 8
ECO_MACRO_LEFS ?= $(MACRO_LEFS)
# Every file that a step reads is in its stamp, the SRAM views and the constraints' helper included
ECO_SCRIPTS := flow/settings.tcl flow/common.tcl flow/eco.tcl $(KIT_BANNED) $(CELL_LEF) $(MACRO_LEFS) $(MACRO_LIBS)
ECO_SDC := $(SDC_FILES) /opt/signoff/sdc.tcl
# OpenROAD runs on one thread, so that its checks and extractions repeat
ECO_OPENROAD_THREADS := 1
ECO_OPENROAD = $(OPENROAD) -threads $(ECO_OPENROAD_THREADS) -no_splash -exit
# Every timing of the ECO reads OpenROAD's extraction of the step's DEF, as sign-off does
ECO_EXTRACT = env KIT_TECH_LEF=$(KIT_TECH_LEF) $(ECO_OPENROAD) flow/extract.tcl
ECO_TIMING := flow/extract.tcl $(KIT_TECH_LEF) $(TECH_LEF)
ECO_ENV = env ECO_OUT=$(ECO_OUT) ECO_SLOW_LIB=$(ECO_SLOW_LIB) ECO_FAST_LIB=$(ECO_FAST_LIB) \
  ECO_TYPICAL_LIB=$(ECO_TYPICAL_LIB) ECO_RC_SETTINGS=$(ECO_RC_SETTINGS) ECO_RCX_MAX=$(ECO_RCX_MAX) \
  ECO_RCX_NOM=$(ECO_RCX_NOM) ECO_RCX_MIN=$(ECO_RCX_MIN) \
  ECO_BANNED_LIST=$(ECO_BANNED_LIST) ECO_BANNED_RULES=$(KIT_BANNED) ECO_EXTRACT="$(ECO_EXTRACT)"
ECO_PNR = $(call PNR_THREADS_RUN,$(ECO_THREADS))

# $(call eco_timed,NAME,COMMAND,LOG) runs COMMAND into LOG and adds its run time to the ECO's times.txt
define eco_timed
	@mkdir -p $(ECO_OUT)
	@start=$$(date +%s); status=0; $(2) > $(3) 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(ECO_OUT)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -n 40 $(3); echo "$(1) failed, see $(3)"; exit $$status; fi
endef

.PHONY: eco eco-timing eco-correlation eco-count eco-count-case

# BANNED CELLS REPLACED
$(ECO_OUT)/7_1_swap.sha: FORCE $(ECO_FROZEN).odb $(ECO_KIT)
	$(call stamp,$(ECO_FROZEN).odb $(ECO_SCRIPTS) flow/eco_swap.tcl $(ECO_TIMING) $(ECO_KIT) $(ECO_SDC),$(PNR) $(ECO_THREADS) $(ECO_OPENROAD))

$(ECO_OUT)/7_1_swap.odb: $(ECO_OUT)/7_1_swap.sha
	$(call eco_timed,eco-swap,$(ECO_ENV) ECO_INPUT=$(ECO_FROZEN).odb $(ECO_PNR) flow/eco_swap.tcl,$(ECO_OUT)/7_1_swap.log)
	@cat $(ECO_OUT)/7_1_swap.txt

# FUNCTIONAL MODE, THEN SHIFT MODE
# Hold is signed off at ss and ff, so the repairs time those two corners only; tt, where the clock
# tree is longer and its derates put the port registers furthest from their reference, asked
# 611 hold buffers of the 42% layout where ss and ff had 3 endpoints under 0 (run r27)
ECO_REPAIR_CORNERS := slow fast
$(ECO_OUT)/7_2_func.sha: FORCE $(ECO_OUT)/7_1_swap.odb
	$(call stamp,$(ECO_OUT)/7_1_swap.odb $(ECO_SCRIPTS) flow/eco_repair.tcl $(ECO_TIMING) $(ECO_KIT) $(ECO_SDC),$(PNR) $(ECO_THREADS) $(ECO_OPENROAD) $(ECO_REPAIR_CORNERS))

$(ECO_OUT)/7_2_func.odb: $(ECO_OUT)/7_2_func.sha
	$(call eco_timed,eco-func,$(ECO_ENV) ECO_CORNERS="$(ECO_REPAIR_CORNERS)" ECO_MODE=func ECO_INPUT=$(ECO_OUT)/7_1_swap.odb $(ECO_PNR) flow/eco_repair.tcl,$(ECO_OUT)/7_2_func.log)
	@cat $(ECO_OUT)/7_2_func.txt

$(ECO_OUT)/7_3_shift.sha: FORCE $(ECO_OUT)/7_2_func.odb
	$(call stamp,$(ECO_OUT)/7_2_func.odb $(ECO_SCRIPTS) flow/eco_repair.tcl $(ECO_TIMING) $(ECO_KIT) $(ECO_SDC),$(PNR) $(ECO_THREADS) $(ECO_OPENROAD) $(ECO_REPAIR_CORNERS))

$(ECO_OUT)/7_3_shift.odb: $(ECO_OUT)/7_3_shift.sha
	$(call eco_timed,eco-shift,$(ECO_ENV) ECO_CORNERS="$(ECO_REPAIR_CORNERS)" ECO_MODE=shift ECO_INPUT=$(ECO_OUT)/7_2_func.odb $(ECO_PNR) flow/eco_repair.tcl,$(ECO_OUT)/7_3_shift.log)
	@cat $(ECO_OUT)/7_3_shift.txt

# INCREMENTAL ROUTE AND ANTENNAS
$(ECO_OUT)/7_4_route.sha: FORCE $(ECO_OUT)/7_3_shift.odb
	$(call stamp,$(ECO_OUT)/7_3_shift.odb $(ECO_SCRIPTS) $(ROUTER_HOOKS) flow/eco_route.tcl,$(PNR) $(ECO_THREADS))

$(ECO_OUT)/7_4_route.odb: $(ECO_OUT)/7_4_route.sha
	$(call eco_timed,eco-route,$(ECO_ENV) ECO_INPUT=$(ECO_OUT)/7_3_shift.odb $(ECO_PNR) flow/eco_route.tcl,$(ECO_OUT)/7_4_route.log)
	@grep -E '^eco (route|antenna)' $(ECO_OUT)/7_4_route.log

# MARKERS LEFT BY THE ROUTE
$(ECO_OUT)/7_5_clean.sha: FORCE $(ECO_OUT)/7_4_route.odb
	$(call stamp,$(ECO_OUT)/7_4_route.odb $(ECO_SCRIPTS) $(ROUTER_HOOKS) flow/eco_clean.tcl,$(PNR) $(ECO_THREADS))

$(ECO_OUT)/7_5_clean.odb: $(ECO_OUT)/7_5_clean.sha
	$(call eco_timed,eco-clean,$(ECO_ENV) ECO_INPUT=$(ECO_OUT)/7_4_route.odb $(ECO_PNR) flow/eco_clean.tcl,$(ECO_OUT)/7_5_clean.log)
	@grep -E '^eco clean' $(ECO_OUT)/7_5_clean.log

# ANTENNAS AS SIGN-OFF READS THEM
# The router's check is laxer than sign-off's on SRAM inputs, so OpenROAD checks the cleaned route
# and the next step puts diodes on the nets that it names, as the frozen flow's repair stage does
ECO_ANTENNA_NETS := $(ECO_OUT)/antenna/7_5_clean.nets

$(ECO_OUT)/antenna/7_5_clean.sha: FORCE $(ECO_OUT)/7_5_clean.odb
	$(call stamp,$(ECO_OUT)/7_5_clean.def flow/antenna_check.tcl $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),$(ECO_OPENROAD))

$(ECO_ANTENNA_NETS): $(ECO_OUT)/antenna/7_5_clean.sha
	$(call eco_timed,eco-antenna-check,env DEF=$(ECO_OUT)/7_5_clean.def REPORT=$(ECO_OUT)/antenna/7_5_clean.rpt NETS=$@ \
	  $(ECO_OPENROAD) flow/antenna_check.tcl,$(ECO_OUT)/antenna/7_5_clean.log)
	@tail -n 1 $(ECO_OUT)/antenna/7_5_clean.log

# SLEW, LOAD AND ANTENNA DIODES ON THE ROUTED ECO
# Each round reads the layout at ss through OpenROAD's extraction, as every timing of the ECO does
$(ECO_OUT)/7_6_limits.sha: FORCE $(ECO_OUT)/7_5_clean.odb $(ECO_ANTENNA_NETS)
	$(call stamp,$(ECO_OUT)/7_5_clean.odb $(ECO_ANTENNA_NETS) $(ECO_SCRIPTS) $(ROUTER_HOOKS) flow/eco_limits.tcl $(ECO_TIMING) $(ECO_KIT) $(ECO_SDC),$(PNR) $(ECO_THREADS) $(ECO_OPENROAD))

$(ECO_OUT)/7_6_limits.odb: $(ECO_OUT)/7_6_limits.sha
	$(call eco_timed,eco-limits,$(ECO_ENV) ECO_ANTENNA_NETS=$(ECO_ANTENNA_NETS) ECO_INPUT=$(ECO_OUT)/7_5_clean.odb $(ECO_PNR) flow/eco_limits.tcl,$(ECO_OUT)/7_6_limits.log)
	@grep -E '^eco limits' $(ECO_OUT)/7_6_limits.log

# FILL, DATABASE, NETLISTS AND GDS
$(ECO_OUT)/7_eco.sha: FORCE $(ECO_OUT)/7_6_limits.odb
	$(call stamp,$(ECO_OUT)/7_6_limits.odb $(ECO_SCRIPTS) flow/eco_final.tcl flow/metal_holes.tcl scripts/metal_holes.py,$(PNR) $(ECO_THREADS))

$(ECO_OUT)/7_eco.odb: $(ECO_OUT)/7_eco.sha
	$(call eco_timed,eco-final,$(ECO_ENV) HOLE_FINDER="$(ECO_HOLE_FINDER)" ECO_INPUT=$(ECO_OUT)/7_6_limits.odb $(ECO_PNR) flow/eco_final.tcl,$(ECO_OUT)/7_eco.log)

$(ECO_OUT)/7_eco.def $(ECO_OUT)/7_eco.v $(ECO_OUT)/7_eco_logic.v: $(ECO_OUT)/7_eco.odb ;

ECO_HOLE_FINDER = $(PYTHON_EXE) scripts/metal_holes.py --tech $(STREAM_TECH) --lef $(ECO_TECH_LEF) $(CELL_LEF) $(ECO_MACRO_LEFS)

ECO_STREAM_OPTIONS = --top $(DESIGN) --tech $(STREAM_TECH) --lef $(ECO_TECH_LEF) $(CELL_LEF) $(ECO_MACRO_LEFS) \
  --gds $(STREAM_LAYOUTS)

$(ECO_OUT)/7_eco.gds: $(ECO_OUT)/7_eco.def flow/stream_gds.py $(ECO_TECH_LEF)
	$(call eco_timed,eco-stream,$(STREAM) $< $@ $(ECO_STREAM_OPTIONS),$(ECO_OUT)/7_eco_gds.log)
	@tail -n 1 $(ECO_OUT)/7_eco_gds.log

eco: $(ECO_OUT)/7_eco.gds
	$(eco_count)

# EDIT COUNT
# The ECO against the frozen DEF: cells added, removed or resized within 8%, no banned cell, and
# macros, pins, supply wiring and outline unchanged
# ECO_RESULT names another ECO of the same frozen layout, such as a copy kept from an earlier run
ECO_RESULT ?= $(ECO_OUT)/7_eco
ECO_COUNT = python3 scripts/eco_count.py --banned $(KIT_BANNED)

define eco_count
	@$(ECO_COUNT) $(ECO_FROZEN).def $(ECO_RESULT).def > $(ECO_OUT)/eco_count.txt; status=$$?; \
	  cat $(ECO_OUT)/eco_count.txt; exit $$status
endef

eco-count: $(ECO_RESULT).def
	$(eco_count)

# The count must fail the bad case, and name each fault that it plants
eco-count-case:
	@mkdir -p $(ECO_OUT); \
	  $(ECO_COUNT) tests/cases/eco_frozen.def tests/cases/bad_eco.def > $(ECO_OUT)/eco_count_case.log 2>&1; \
	  status=$$?; cat $(ECO_OUT)/eco_count_case.log; \
	  if [ $$status -eq 0 ]; then echo "eco_count.py passed a bad ECO"; exit 1; fi; \
	  for fault in $$(sed -n 's/^# expect: //p' tests/cases/bad_eco.def); do \
	    grep -q "^FAIL $$fault:" $(ECO_OUT)/eco_count_case.log || { echo "eco_count.py missed $$fault"; exit 1; }; \
	  done; echo "eco_count.py failed the bad ECO as expected"

# TIMING BEFORE AND AFTER
# Each mode in its own session at ss and ff with the raised rules, on the frozen and the ECO database
# $(call eco_time,LABEL,MODE,DATABASE) writes $(ECO_OUT)/timing_LABEL_MODE.txt and a summary of each corner
define eco_time
	@$(ECO_ENV) ECO_MODE=$(2) ECO_LABEL=$(1) ECO_INPUT=$(3) $(ECO_PNR) flow/eco_timing.tcl \
	  > $(ECO_OUT)/timing_$(1)_$(2).log 2>&1 || { tail -n 30 $(ECO_OUT)/timing_$(1)_$(2).log; exit 1; }
endef

$(ECO_OUT)/timing_frozen_%.txt: FORCE $(ECO_FROZEN).odb
	$(call eco_time,frozen,$*,$(ECO_FROZEN).odb)

$(ECO_OUT)/timing_eco_%.txt: FORCE $(ECO_RESULT).odb
	$(call eco_time,eco,$*,$(ECO_RESULT).odb)

eco-timing: $(foreach label,frozen eco,$(foreach mode,func shift,$(ECO_OUT)/timing_$(label)_$(mode).txt))
	@for label in frozen eco; do echo "$$label"; cat $(ECO_OUT)/timing_$${label}_func.txt $(ECO_OUT)/timing_$${label}_shift.txt; done

# CORRELATION
# The ECO's own worst slack by mode and corner against the ECO level's last sign-off run, within 50 ps
ECO_CORRELATION_REPORT ?= $(BUILD)/signoff/ack_proxy_eco/report.json

eco-correlation: $(ECO_OUT)/timing_eco_func.txt $(ECO_OUT)/timing_eco_shift.txt
	python3 scripts/correlation.py $(ECO_CORRELATION_REPORT) \
	  $(foreach mode,func shift,$(foreach corner,slow fast,$(ECO_OUT)/timing_eco_$(mode)_$(corner).txt))
