ifndef TOOLS_MK
include tools/tools.mk
endif

DESIGN := ack_proxy
BUILD := build
SYNTH_OUT := $(BUILD)/synth
FLOW_OUT := $(BUILD)/flow
# A trial's settings file, for runs into another FLOW_OUT
FLOW_TRIAL ?=
export FLOW_TRIAL
PARASITICS := $(FLOW_OUT)/parasitics
EQUIV_OUT := $(BUILD)/equiv
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
SIGNOFF ?= signoff

# VIEWS
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
KIT_MACRO_VIEWS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
MACRO_DIR := $(FLOW_OUT)/macros
MACRO_LEFS := $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram).lef)
MACRO_LIBS := $(foreach sram,$(SRAMS),$(MACRO_DIR)/$(sram)_TT_1p8V_25C.lib)
TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib

# Four-input muxes are left out from the first synthesis, since the kit update bans them and
# each costs three or four edits of the ECO budget. The drive-1 clock buffer, also banned, is left
# out too: repair took it as a plain buffer, over a thousand times in a routed trial, where buf_1
# serves as well. The o21ai_0 breaks the kit's npc.2 rule where it abuts the left side of an
# and2_0, as the deck found in the placed design. The rest are the platform's unusable cells.
DONT_USE := sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__probe_p_* \
  sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/interfaces.sdc
SYNTH_NETLIST := $(SYNTH_OUT)/$(DESIGN).v

export TOP := $(DESIGN)
export PDK_ROOT TECH_LEF CELL_LEF SLOW_LIB FAST_LIB MACRO_LEFS MACRO_LIBS PLATFORM_DIR FLOW_OUT RTL_FILES THREADS
export DONT_USE

# STAMPS
# A stage is redone when the content of its inputs changes, not their dates: its .sha file is
# rewritten only when the hashes of its inputs or its settings differ.
# $(call stamp,FILES,VALUES) writes the hashes of FILES and the VALUES to the target if they differ.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,NAME,COMMAND,LOG) runs COMMAND into LOG and adds its run time to times.txt.
define timed
	@mkdir -p $(FLOW_OUT) $(dir $(3))
	@start=$$(date +%s); status=0; $(2) > $(3) 2>&1 || status=$$?; \
	  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> $(FLOW_OUT)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -n 40 $(3); echo "$(1) failed, see $(3)"; exit $$status; fi
endef

.PHONY: FORCE timing-report hold-budget synth floorplan global-place place cts route repair final route-probe picture equiv-synth equiv-place \
  signoff-early check-layout check-layout-case versions ci-flow ci-equiv ci-early ci-layout

# MACRO VIEWS
$(MACRO_DIR)/views.sha: FORCE
	$(call stamp,flow/macro_views.tcl $(KIT_MACRO_VIEWS),)

$(MACRO_LEFS) $(MACRO_LIBS) &: $(MACRO_DIR)/views.sha
	tclsh flow/macro_views.tcl $(MACRO_DIR) $(KIT_MACRO_VIEWS)

# SYNTHESIS
$(SYNTH_OUT)/inputs.sha: FORCE $(MACRO_LEFS) $(MACRO_LIBS)
	$(call stamp,$(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) $(MACRO_LEFS) $(MACRO_LIBS),$(SYNTH) $(THREADS) $(DONT_USE) $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF))

$(SYNTH_NETLIST): $(SYNTH_OUT)/inputs.sha
	@rm -rf $(SYNTH_OUT)/stages
	$(call timed,synth,env SYNTH_OUT=$(SYNTH_OUT) SYNTH_SDC=constraints/func.sdc SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_RUN),$(SYNTH_OUT)/synth.log)
	@grep -h -A3 'FLOW-040' $(SYNTH_OUT)/synth.log || true

synth: $(SYNTH_NETLIST)

# FLOORPLAN: outline, macros, pins, taps, keep-outs, power grid, scan flops
FLOORPLAN_SCRIPTS := flow/settings.tcl $(FLOW_TRIAL) flow/common.tcl flow/checks.tcl flow/floorplan.tcl flow/macros.tcl \
  flow/pins.tcl flow/power.tcl flow/scan_swap.tcl

$(FLOW_OUT)/2_floorplan.sha: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOORPLAN_SCRIPTS) $(MACRO_LEFS) $(MACRO_LIBS),$(PNR) $(THREADS))

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/2_floorplan.sha
	$(call timed,floorplan,env NETLIST=$(SYNTH_NETLIST) $(PNR_RUN) flow/floorplan.tcl,$(FLOW_OUT)/2_floorplan.log)

floorplan: $(FLOW_OUT)/2_floorplan.odb

# GLOBAL PLACEMENT AND SCAN STITCH
GLOBAL_PLACE_SCRIPTS := flow/settings.tcl $(FLOW_TRIAL) flow/common.tcl flow/checks.tcl flow/global_place.tcl flow/scan_stitch.tcl

$(FLOW_OUT)/3_global_place.sha: FORCE $(FLOW_OUT)/2_floorplan.odb
	$(call stamp,$(FLOW_OUT)/2_floorplan.odb $(SDC_FILES) $(GLOBAL_PLACE_SCRIPTS),$(PNR) $(THREADS))

$(FLOW_OUT)/3_global_place.odb: $(FLOW_OUT)/3_global_place.sha
	$(call timed,global-place,$(PNR_RUN) flow/global_place.tcl,$(FLOW_OUT)/3_global_place.log)

global-place: $(FLOW_OUT)/3_global_place.odb

# DETAILED PLACEMENT AND PLACED TIMING
PLACE_SCRIPTS := flow/settings.tcl $(FLOW_TRIAL) flow/common.tcl flow/detail_place.tcl

$(FLOW_OUT)/4_place.sha: FORCE $(FLOW_OUT)/3_global_place.odb
	$(call stamp,$(FLOW_OUT)/3_global_place.odb $(SDC_FILES) $(PLACE_SCRIPTS),$(PNR) $(THREADS))

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/4_place.sha
	$(call timed,place,$(PNR_RUN) flow/detail_place.tcl,$(FLOW_OUT)/4_place.log)

place: $(FLOW_OUT)/4_place.odb

# CLOCK TREE AND REPAIR
CTS_SCRIPTS := flow/settings.tcl $(FLOW_TRIAL) flow/common.tcl flow/clock_trunk.tcl flow/cts.tcl flow/clock_report.tcl

$(FLOW_OUT)/5_cts.sha: FORCE $(FLOW_OUT)/4_place.odb
	$(call stamp,$(FLOW_OUT)/4_place.odb $(SDC_FILES) $(CTS_SCRIPTS) $(FAST_LIB),$(PNR) $(THREADS))

$(FLOW_OUT)/5_cts.odb: $(FLOW_OUT)/5_cts.sha
	$(call timed,cts,$(PNR_RUN) flow/cts.tcl,$(FLOW_OUT)/5_cts.log)

cts: $(FLOW_OUT)/5_cts.odb

# ROUTING
ROUTE_SCRIPTS := flow/settings.tcl $(FLOW_TRIAL) flow/common.tcl $(ROUTER_HOOKS) flow/route.tcl

$(FLOW_OUT)/5_route.sha: FORCE $(FLOW_OUT)/5_cts.odb
	$(call stamp,$(FLOW_OUT)/5_cts.odb $(SDC_FILES) $(ROUTE_SCRIPTS),$(PNR) $(THREADS))

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/5_route.sha
	$(call timed,route,$(PNR_RUN) flow/route.tcl,$(FLOW_OUT)/5_route.log)

route: $(FLOW_OUT)/5_2_route.odb

# REPAIR OF SLEW AND LOAD ON THE ROUTED DESIGN
REPAIR_SCRIPTS := flow/settings.tcl $(FLOW_TRIAL) flow/common.tcl $(ROUTER_HOOKS) flow/repair.tcl flow/extract.tcl

# The router's antenna check is laxer than sign-off's on SRAM inputs, so OpenROAD checks the routed
# design with sign-off's reading and the repair stage gets the nets by name
ANTENNA_NETS := $(FLOW_OUT)/antenna/5_2_route.nets

$(FLOW_OUT)/antenna/5_2_route.sha: FORCE $(FLOW_OUT)/5_2_route.odb
	$(call stamp,$(FLOW_OUT)/5_2_route.def flow/antenna_check.tcl $(MACRO_LEFS),$(OPENROAD))

$(ANTENNA_NETS): $(FLOW_OUT)/antenna/5_2_route.sha
	$(call timed,antenna-check,env DEF=$(FLOW_OUT)/5_2_route.def REPORT=$(FLOW_OUT)/antenna/5_2_route.rpt NETS=$@ $(OPENROAD) -no_splash -exit flow/antenna_check.tcl,$(FLOW_OUT)/antenna/5_2_route.log)

$(FLOW_OUT)/5_3_repair.sha: FORCE $(FLOW_OUT)/5_2_route.odb $(ANTENNA_NETS)
	$(call stamp,$(FLOW_OUT)/5_2_route.odb $(ANTENNA_NETS) $(SDC_FILES) $(REPAIR_SCRIPTS) $(KIT_TECH_LEF),$(PNR) $(THREADS) $(OPENROAD))

$(FLOW_OUT)/5_3_repair.odb: $(FLOW_OUT)/5_3_repair.sha
	$(call timed,repair,env ANTENNA_NETS=$(ANTENNA_NETS) \
	  EXTRACT_RUN="env KIT_TECH_LEF=$(KIT_TECH_LEF) $(OPENROAD) -no_splash -exit flow/extract.tcl" \
	  $(PNR_RUN) flow/repair.tcl,$(FLOW_OUT)/5_3_repair.log)

repair: $(FLOW_OUT)/5_3_repair.odb

# FILL AND FINAL DATABASE
FINAL_SCRIPTS := flow/settings.tcl $(FLOW_TRIAL) flow/common.tcl flow/final.tcl flow/clock_report.tcl \
  flow/metal_holes.tcl scripts/metal_holes.py

$(FLOW_OUT)/6_final.sha: FORCE $(FLOW_OUT)/5_3_repair.odb
	$(call stamp,$(FLOW_OUT)/5_3_repair.odb $(SDC_FILES) $(FINAL_SCRIPTS),$(PNR) $(THREADS))

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/6_final.sha
	$(call timed,final,env HOLE_FINDER="$(HOLE_FINDER)" $(PNR_RUN) flow/final.tcl,$(FLOW_OUT)/6_final.log)

final: $(FLOW_OUT)/6_final.odb

# SIGN-OFF EXTRACTION AND TIMING BY MODE
# The router's own extraction read some long nets 13% lighter than sign-off's (90 against 103 fF
# on one port net), so parasitics for timing and repair come from OpenROAD's extraction of the
# stage's DEF with the kit's rules and cut resistances, one corner a session as sign-off runs it.
KIT_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
KIT_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RULES_slow := $(KIT_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RULES_fast := $(KIT_RULES_DIR)/rules.openrcx.sky130A.min.calibre

# $(call extract,STAGE,CORNER) writes the stage's SPEF at the corner
define extract
$(PARASITICS)/$(1)_$(2).sha: FORCE $(FLOW_OUT)/$(1).odb
	$$(call stamp,$(FLOW_OUT)/$(1).def flow/extract.tcl $(RULES_$(2)) $(KIT_TECH_LEF) $(MACRO_LEFS),$(OPENROAD))

$(PARASITICS)/$(1)_$(2).spef: $(PARASITICS)/$(1)_$(2).sha
	$$(call timed,extract-$(1)-$(2),env DEF=$(FLOW_OUT)/$(1).def RULES=$(RULES_$(2)) SPEF=$$@ KIT_TECH_LEF=$(KIT_TECH_LEF) $(OPENROAD) -no_splash -exit flow/extract.tcl,$(PARASITICS)/$(1)_$(2).log)
endef
$(foreach stage,5_2_route 6_final,$(foreach corner,slow fast,$(eval $(call extract,$(stage),$(corner)))))

# Worst setup and hold per clock, mode and corner on the final database
TIMING_MODES := func shift
TIMING_CORNERS := slow fast
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(FLOW_OUT)/timing/6_final_$(mode)_$(corner).txt))

$(FLOW_OUT)/timing/6_final_%.txt: $(PARASITICS)/6_final_slow.spef $(PARASITICS)/6_final_fast.spef flow/timing_report.tcl
	@mkdir -p $(dir $@)
	$(call timed,timing-$*,env STAGE=6_final MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SPEF=$(PARASITICS)/6_final_$(word 2,$(subst _, ,$*)).spef REPORT=$@ $(PNR_RUN) flow/timing_report.tcl,$@.log)

timing-report: $(TIMING_REPORTS)
	@grep -h "setup\|limit" $(TIMING_REPORTS)

# HOLD BUDGET OF THE PORT REGISTERS
# The input port registers, the output ports and the paths and scan hops out of the port
# registers, by mode at ss and ff, on any routed level. An ECO level names its DEF after the cell
# swap, its own extraction (HOLD_BUDGET_SPEF_slow.spef and _fast.spef) and the updated kit's
# libraries, and its layer settings (HOLD_BUDGET_RC) for the nets that its extraction leaves
# without connections. A missing input fails the session; nothing is extracted here.
HOLD_BUDGET_DEF ?= $(FLOW_OUT)/6_final.def
HOLD_BUDGET_SPEF ?= $(PARASITICS)/6_final
HOLD_BUDGET_SLOW_LIB ?= $(SLOW_LIB)
HOLD_BUDGET_FAST_LIB ?= $(FAST_LIB)
HOLD_BUDGET_RC ?=
HOLD_BUDGET_OUT ?= $(BUILD)/hold_budget
HOLD_BUDGET_NOTE ?= Hold budget of $(HOLD_BUDGET_DEF)
HOLD_BUDGET_REPORTS := $(foreach session,func_slow func_fast shift_slow shift_fast,$(HOLD_BUDGET_OUT)/$(session).txt)

$(HOLD_BUDGET_OUT)/%.txt: FORCE flow/hold_budget.tcl
	@mkdir -p $(dir $@)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  lib=$$([ $$corner = slow ] && echo $(HOLD_BUDGET_SLOW_LIB) || echo $(HOLD_BUDGET_FAST_LIB)); \
	  spef=$(HOLD_BUDGET_SPEF)_$$corner.spef; \
	  if [ -n "$(HOLD_BUDGET_RC)" ] && [ -f $$spef ]; then \
	    awk '/^\*D_NET/ { if (net != "" && joined) printf "%s", net; net = ""; held = 1; joined = 0 } \
	      /^\*(I|P) / && held { joined = 1 } \
	      held { net = net $$0 "\n"; next } { print } \
	      END { if (net != "" && joined) printf "%s", net }' $$spef > $(HOLD_BUDGET_OUT)/$${mode}_$${corner}.spef; \
	    spef=$(HOLD_BUDGET_OUT)/$${mode}_$${corner}.spef; \
	  fi; \
	  env MODE=$$mode CORNER=$$corner DEF=$(HOLD_BUDGET_DEF) SPEF=$$spef LIB=$$lib RC_SETTINGS=$(HOLD_BUDGET_RC) REPORT=$@ \
	    $(OPENROAD) -threads 1 -no_splash -exit flow/hold_budget.tcl > $@.log 2>&1 || \
	    { rm -f $@; grep -v STA-3192 $@.log | tail -n 20; echo "hold budget $* failed, see $@.log"; exit 1; }

hold-budget: $(HOLD_BUDGET_REPORTS)
	@{ echo "$(HOLD_BUDGET_NOTE)"; \
	  for section in session input output launch; do grep -h "^$$section " $^ | awk '!seen[$$0]++'; done; } \
	  > $(HOLD_BUDGET_OUT)/hold_budget.txt
	@cat $(HOLD_BUDGET_OUT)/hold_budget.txt

# GLOBAL ROUTE PROBE
# Not a stage: a first global route of the placed design, reported as overflow in runs/.
route-probe: $(FLOW_OUT)/4_place.odb
	$(call timed,route-probe,$(PNR_RUN) flow/route_probe.tcl,$(FLOW_OUT)/route_probe.log)
	@grep -i -A12 'overflow' $(FLOW_OUT)/route_probe.log | head -30

# PICTURE
# The routed design once it exists; the placed one is drawn only by hand (make picture PICTURE_STAGE=4_place)
PICTURE_STAGE ?= 6_final
PICTURE := doc/images/ack_proxy.png

$(FLOW_OUT)/picture.sha: FORCE $(FLOW_OUT)/$(PICTURE_STAGE).odb
	$(call stamp,$(FLOW_OUT)/$(PICTURE_STAGE).def flow/picture.tcl,$(OPENROAD))

$(PICTURE): $(FLOW_OUT)/picture.sha
	@mkdir -p $(dir $@)
	$(call timed,picture,env QT_QPA_PLATFORM=offscreen DEF=$(FLOW_OUT)/$(PICTURE_STAGE).def PICTURE=$@ $(OPENROAD) -no_splash -exit flow/picture.tcl,$(FLOW_OUT)/picture.log)

picture: $(PICTURE)

# EQUIVALENCE
$(EQUIV_OUT)/synth/inputs.sha: FORCE $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(RTL_FILES) tools/equiv.sh tools/equiv_job.yaml tools/drop_ports.py,$(EQUIV))

$(EQUIV_OUT)/synth/pass: $(EQUIV_OUT)/synth/inputs.sha
	@rm -f $@
	$(call timed,equiv-synth,$(EQUIV_RUN) $(SYNTH_NETLIST) $(SYNTH_OUT)/stages $(EQUIV_OUT)/synth/run,$(EQUIV_OUT)/synth/run.log)
	@touch $@

equiv-synth: $(EQUIV_OUT)/synth/pass

$(EQUIV_OUT)/place/inputs.sha: FORCE $(FLOW_OUT)/4_place.odb
	$(call stamp,$(FLOW_OUT)/4_place.v $(RTL_FILES) tools/equiv.sh tools/equiv_job.yaml tools/drop_ports.py,$(EQUIV))

$(EQUIV_OUT)/place/pass: $(EQUIV_OUT)/place/inputs.sha
	@rm -f $@
	$(call timed,equiv-place,$(EQUIV_RUN) $(FLOW_OUT)/4_place.v $(SYNTH_OUT)/stages $(EQUIV_OUT)/place/run,$(EQUIV_OUT)/place/run.log)
	@touch $@

equiv-place: $(EQUIV_OUT)/place/pass

# SIGN-OFF OF THE CONSTRAINTS AND TAPS
signoff-early: $(FLOW_OUT)/4_place.odb
	$(SIGNOFF) run signoff/ack_proxy.toml --early $(FLOW_OUT)/4_place.def

# LAYOUT TARGETS
LAYOUT_DEF ?= $(FLOW_OUT)/4_place.def

check-layout: $(LAYOUT_DEF)
	DEF=$(LAYOUT_DEF) $(OPENROAD) -no_splash -exit scripts/check_layout.tcl

# The check must fail on the bad case, and name each planted fault
check-layout-case: $(MACRO_LEFS)
	@mkdir -p $(FLOW_OUT)
	@CHECK_LAYOUT_STRICT=1 DEF=tests/cases/bad_layout.def $(OPENROAD) -no_splash -exit scripts/check_layout.tcl > $(FLOW_OUT)/check_layout_case.log 2>&1; \
	  status=$$?; cat $(FLOW_OUT)/check_layout_case.log; \
	  if [ $$status -eq 0 ]; then echo "check_layout passed a bad layout"; exit 1; fi; \
	  for fault in $$(sed -n 's/^# expect: //p' tests/cases/bad_layout.def); do \
	    grep -q "FAIL $$fault" $(FLOW_OUT)/check_layout_case.log || { echo "check_layout missed $$fault"; exit 1; }; \
	  done; echo "check_layout failed the bad layout as expected"

# TOOL VERSIONS
versions:
	@$(TOOL_VERSIONS)

# CI
# The flow runs on to detailed placement, which takes seconds, so that the layout check and
# sign-off see legal places.
ci-flow: $(FLOW_OUT)/4_place.odb
ci-equiv: equiv-place
ci-early: signoff-early
ci-layout: ci-flow ci-equiv ci-early check-layout check-layout-case
