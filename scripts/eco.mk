ECO_OUT := $(BUILD)/eco_trial
ECO_DATABASE ?= $(FLOW_OUT)/6_final.odb
# 1 extracts a trial database that still has shorts; the report then says so
ECO_ALLOW_FAULTS ?= 0

# KIT UPDATE RULES
# Run-time copies of the kit's extraction rules with met1 to met4 capacitance raised
ECO_WIRE_SCALE := 1.12
ECO_WIRE_LAYERS := 1,2,3,4
KIT_RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
KIT_RCX_MIN := $(KIT_RCX_DIR)/rules.openrcx.sky130A.min.calibre
KIT_RCX_NOM := $(KIT_RCX_DIR)/rules.openrcx.sky130A.nom.calibre
KIT_RCX_MAX := $(KIT_RCX_DIR)/rules.openrcx.sky130A.max.calibre
KIT_RCX := $(KIT_RCX_MIN) $(KIT_RCX_NOM) $(KIT_RCX_MAX)
ECO_RCX := $(addprefix $(ECO_OUT)/,$(notdir $(KIT_RCX)))
ECO_RCX_MIN := $(ECO_OUT)/$(notdir $(KIT_RCX_MIN))
ECO_RCX_MAX := $(ECO_OUT)/$(notdir $(KIT_RCX_MAX))
ECO_RULES = python3 scripts/eco_rules.py --scale $(ECO_WIRE_SCALE) --layers $(ECO_WIRE_LAYERS)

.PHONY: eco-rules eco-trial eco-rules-case

$(ECO_RCX) &: scripts/eco_rules.py $(KIT_RCX)
	$(ECO_RULES) --out $(ECO_OUT) $(KIT_RCX)

eco-rules: $(ECO_RCX)

# TRIAL EXTRACTION
# Timing on the kit's rules and on the raised ones, banned cells and free sites near hold endpoints
ECO_TRIAL_SCRIPTS := flow/settings.tcl flow/common.tcl scripts/eco_trial.tcl

$(ECO_OUT)/inputs.sha: FORCE $(ECO_DATABASE) $(ECO_RCX)
	$(call stamp,$(ECO_DATABASE) $(ECO_RCX) $(ECO_TRIAL_SCRIPTS) $(SDC_FILES),$(PNR) $(ECO_ALLOW_FAULTS))

$(ECO_OUT)/eco_trial.txt: $(ECO_OUT)/inputs.sha
	@start=$$(date +%s); status=0; \
	  env ECO_DATABASE=$(ECO_DATABASE) ECO_OUT=$(ECO_OUT) ECO_ALLOW_FAULTS=$(ECO_ALLOW_FAULTS) \
	    KIT_RCX_MIN=$(KIT_RCX_MIN) KIT_RCX_MAX=$(KIT_RCX_MAX) ECO_RCX_MIN=$(ECO_RCX_MIN) ECO_RCX_MAX=$(ECO_RCX_MAX) \
	    $(PNR_RUN) scripts/eco_trial.tcl > $(ECO_OUT)/eco_trial.log 2>&1 || status=$$?; \
	  echo "eco-trial $$(( $$(date +%s) - start )) s, exit $$status" >> $(ECO_OUT)/times.txt; \
	  if [ $$status -ne 0 ]; then \
	    tail -n 40 $(ECO_OUT)/eco_trial.log; rm -f $@; echo "eco-trial failed, see $(ECO_OUT)/eco_trial.log"; exit $$status; \
	  fi
	@cat $@

eco-trial: $(ECO_OUT)/eco_trial.txt

# The rules copy must refuse the bad case, name each planted fault and write nothing
ECO_RULES_CASE := tests/cases/bad_rules.calibre
ECO_RULES_CASE_FAULTS := bad-row:calibre:26 figure-count:met2 missing-layer:met3

eco-rules-case:
	@out=$(ECO_OUT)/rules_case; rm -rf $$out; mkdir -p $$out; \
	  $(ECO_RULES) --out $$out $(ECO_RULES_CASE) > $$out.log 2>&1; status=$$?; cat $$out.log; \
	  if [ $$status -eq 0 ]; then echo "eco_rules.py passed bad rules"; exit 1; fi; \
	  for fault in $(ECO_RULES_CASE_FAULTS); do \
	    grep -q "^FAIL $${fault%%:*}: .*$${fault#*:}" $$out.log || { echo "eco_rules.py missed $$fault"; exit 1; }; \
	  done; \
	  if [ -n "$$(ls -A $$out)" ]; then echo "eco_rules.py wrote a copy of bad rules"; exit 1; fi; \
	  echo "eco_rules.py failed the bad rules as expected"
