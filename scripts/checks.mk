NETLIST ?= $(FLOW_OUT)/4_place.v
SCAN_REPORT ?= $(FLOW_OUT)/scan_chains.txt
CHECKS_OUT := $(BUILD)/checks
SCAN_OUT ?= $(CHECKS_OUT)/scan
RESET_OUT ?= $(CHECKS_OUT)/reset
CELL_MODEL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATE_MODELS := $(CELL_MODEL_DIR)/primitives.v $(CELL_MODEL_DIR)/sky130_fd_sc_hd.v \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)

.PHONY: scan-flush scan-flush-case reset-sim reset-sim-case

# $(call check_sim,BENCH,NETLIST,ARGUMENT_FILE,LOG) runs tests/BENCH.sv on NETLIST and prints its
# verdict lines. A run passes only when it exits 0 and its last verdict says pass.
define check_sim
	@mkdir -p $(dir $(4))
	@start=$$(date +%s); status=0; \
	  $(call SIM_NETLIST_RUN,$(1),$(GATE_MODELS) $(2) tests/$(1).sv,$(3)) > $(4) 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|RESULT) ' $(4); \
	  grep -q '^RESULT ' $(4) || tail -n 20 $(4); \
	  echo "$(1) on $(2): exit $$status in $$(( $$(date +%s) - start )) s, log $(4)"; \
	  [ $$status -eq 0 ] && grep '^RESULT ' $(4) | tail -n 1 | grep -q '^RESULT pass:'
endef

# SCAN SHIFT
# The chains are traced in the netlist and held to the stitch report before the shift
scan-flush: $(NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_OUT)
	python3 scripts/scan_chains.py $(NETLIST) $(SCAN_REPORT) $(SCAN_OUT)/chains.f
	$(call check_sim,scan_flush_tb,$(NETLIST),$(SCAN_OUT)/chains.f,$(SCAN_OUT)/sim.log)

# The shift must catch a flop without its scan enable, and the trace a flop taken off its chain
SCAN_CASES := cut-enable:3 drop-flop:6

scan-flush-case: $(NETLIST) $(SCAN_REPORT)
	@for case in $(SCAN_CASES); do \
	  fault=$${case%:*}; chain=$${case#*:}; out=$(CHECKS_OUT)/scan-case/$$fault; \
	  mkdir -p $$out; \
	  python3 tests/cases/break_netlist.py $$fault $$chain $(NETLIST) $$out/netlist.v || exit 1; \
	  if $(MAKE) --no-print-directory scan-flush NETLIST=$$out/netlist.v SCAN_OUT=$$out > $$out/check.log 2>&1; then \
	    cat $$out/check.log; echo "scan-flush passed a netlist with $$fault on chain $$chain"; exit 1; \
	  fi; \
	  grep '^FAIL' $$out/check.log; \
	  grep -q "^FAIL chain $$chain:" $$out/check.log || { echo "scan-flush did not name chain $$chain"; exit 1; }; \
	  echo "scan-flush failed on $$fault in chain $$chain as expected"; \
	done

# FOUR-STATE RESET
reset-sim: $(NETLIST)
	$(call check_sim,reset_sim_tb,$(NETLIST),,$(RESET_OUT)/sim.log)

RESET_CASE_PORT := phy_tx_valid

reset-sim-case: $(NETLIST)
	@out=$(CHECKS_OUT)/reset-case; mkdir -p $$out; \
	  python3 tests/cases/break_netlist.py drop-reset $(RESET_CASE_PORT) $(NETLIST) $$out/netlist.v || exit 1; \
	  if $(MAKE) --no-print-directory reset-sim NETLIST=$$out/netlist.v RESET_OUT=$$out > $$out/check.log 2>&1; then \
	    cat $$out/check.log; echo "reset-sim passed a netlist whose $(RESET_CASE_PORT) flop has no reset"; exit 1; \
	  fi; \
	  grep '^FAIL' $$out/check.log; \
	  grep -q '^FAIL $(RESET_CASE_PORT):' $$out/check.log || { echo "reset-sim did not name $(RESET_CASE_PORT)"; exit 1; }; \
	  echo "reset-sim failed on $(RESET_CASE_PORT) without its reset as expected"

# CUT LINES
# Nets against routing tracks across every row and column of macros. The DEF and the SRAM views
# are copied first, because the flow rewrites them in place.
CUT_DEF ?= $(FLOW_OUT)/4_place.def
CUT_OUT ?= $(BUILD)/cutline
CUT_LAYERS := $(shell sed -n 's/^set signal_layers //p' flow/settings.tcl)
CUT_LEFS := $(TECH_LEF) $(CELL_LEF) $(addprefix $(CUT_OUT)/,$(notdir $(MACRO_LEFS)))
CUT_CASE := tests/cases/bad_cut_lines.def

.PHONY: cut-lines cut-lines-case

cut-lines:
	@mkdir -p $(CUT_OUT)
	cp $(MACRO_LEFS) $(CUT_OUT)/
	[ $(CUT_DEF) -ef $(CUT_OUT)/$(notdir $(CUT_DEF)) ] || cp $(CUT_DEF) $(CUT_OUT)/
	python3 scripts/cut_lines.py $(CUT_OUT)/$(notdir $(CUT_DEF)) --lef $(CUT_LEFS) --layers $(CUT_LAYERS) \
	  --csv $(CUT_OUT)/$(basename $(notdir $(CUT_DEF)))_cut_lines.csv

# The script must stop on a net pin that it cannot place, and name it
cut-lines-case:
	@mkdir -p $(CUT_OUT)/case
	@cp $(MACRO_LEFS) $(CUT_OUT)/
	@log=$(CUT_OUT)/case/check.log; \
	  if python3 scripts/cut_lines.py $(CUT_CASE) --lef $(CUT_LEFS) --layers $(CUT_LAYERS) \
	      --csv $(CUT_OUT)/case/cut_lines.csv > $$log 2>&1; then \
	    cat $$log; echo "cut_lines read a DEF with a pin it cannot place"; exit 1; \
	  fi; \
	  cat $$log; \
	  expected=$$(sed -n 's/^# expect: //p' $(CUT_CASE)); \
	  grep -qF "$$expected" $$log || { echo "cut_lines did not name the bad pin"; exit 1; }; \
	  echo "cut_lines failed on the bad DEF as expected"

# IR-DROP FEED POINTS
# The feed points follow the supply pins of the final layout. The committed file must match them.
POWER_SOURCES := signoff/ack_proxy_power.toml
POWER_DEF ?= $(FLOW_OUT)/6_final.def
POWER_CASE := tests/cases/bad_supply_pins.def

.PHONY: power-sources power-sources-check power-sources-case

power-sources: $(POWER_DEF)
	python3 scripts/power_sources.py $(POWER_DEF) --source build/flow/6_final.def --out $(POWER_SOURCES)

power-sources-check: $(POWER_DEF)
	python3 scripts/power_sources.py $(POWER_DEF) --source build/flow/6_final.def --out $(POWER_SOURCES) --check

# The script must refuse supply pins that are not met5 straps reaching both side edges
power-sources-case:
	@mkdir -p $(BUILD)/checks
	@log=$(BUILD)/checks/power_sources_case.log; \
	  if python3 scripts/power_sources.py $(POWER_CASE) --out $(BUILD)/checks/power_case.toml > $$log 2>&1; then \
	    cat $$log; echo "power_sources.py passed bad supply pins"; exit 1; \
	  fi; \
	  cat $$log; grep -q "FAIL .*VDD has a pin on met4" $$log || { echo "power_sources.py missed the met4 pin"; exit 1; }; \
	  echo "power_sources.py failed the bad supply pins as expected"

# CORRELATION
# The flow's worst slack by mode and corner against the last whole sign-off run, within 50 ps
CORRELATION_REPORT ?= $(BUILD)/signoff/ack_proxy/report.json

.PHONY: correlation correlation-case

correlation: $(TIMING_REPORTS)
	python3 scripts/correlation.py $(CORRELATION_REPORT) $(TIMING_REPORTS)

# The script must refuse a report without its summary line
correlation-case:
	@mkdir -p $(BUILD)/checks
	@log=$(BUILD)/checks/correlation_case.log; \
	  if python3 scripts/correlation.py tests/cases/signoff_report.json tests/cases/bad_timing_report.txt > $$log 2>&1; then \
	    cat $$log; echo "correlation.py passed a report without its summary"; exit 1; \
	  fi; \
	  cat $$log; grep -q "FAIL .*bad_timing_report.txt: 0 summary lines" $$log || { echo "correlation.py missed the fault"; exit 1; }; \
	  echo "correlation.py failed the bad report as expected"
