# Animas-ACK: the acknowledgment proxy block, from RTL to the placed design and its checks.
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
include flow/gds.mk
-include murphi/murphi.mk
-include scripts/checks.mk
-include scripts/eco.mk
-include scripts/handoff.mk
-include formal/formal.mk

CONFIG := signoff/ack_proxy.toml
SIGNOFF_JOBS ?= 8

.PHONY: help bench mutants coverage ci signoff own-checks layout-report

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       design.json and the testbench on the RTL"
	@echo "make mutants     the mutation check of the testbench"
	@echo "make proofs      the proofs of the surviving mutants and their failing cases"
	@echo "make place       synthesis, floorplan, scan and placement"
	@echo "make final       clock trees, routing, fill and the final database"
	@echo "make gds         the GDS of the final database"
	@echo "make signoff     everything from the RTL to GDS, the sign-off command and the own checks"
	@echo "make picture     the layout picture"
	@echo "make model       the protocol models (outside CI)"

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/coverage

# SIGN-OFF
# The whole sign-off run on the final layout, then the project's own checks on the same layout.
# Each own check runs even when an earlier one failed, and the target fails if any did.
FINAL_NETLIST := $(FLOW_OUT)/6_final.v
OWN_CHECKS := check-layout scan-flush scan-flush-case reset-sim reset-sim-case eco-trial power-sources-check correlation \
  eco-count eco-correlation

own-checks: $(FLOW_OUT)/6_final.gds
	NETLIST=$(FINAL_NETLIST) LAYOUT_DEF=$(FLOW_OUT)/6_final.def scripts/ci.sh $(OWN_CHECKS)

# The ECO level follows: the kit update's ECO on the final database, and its own sign-off run.
ECO_CONFIG := signoff/ack_proxy_eco.toml

signoff: $(FLOW_OUT)/6_final.gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ack_proxy; status=$$?; \
	  $(MAKE) --no-print-directory eco || status=1; \
	  $(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ack_proxy_eco || status=1; \
	  $(MAKE) --no-print-directory own-checks || status=1; exit $$status

# CI
CI_CHECKS := bench coverage mutants ci-flow equiv-place signoff-early check-layout check-layout-case gds-case metal-holes-case \
  scan-flush scan-flush-case reset-sim reset-sim-case eco-rules-case cut-lines-case cut-units-case handoff-pins-case \
  handoff-compare-case power-sources-case correlation-case kit-update-case eco-count-case proof-next-page \
  proof-next-page-case proof-rx-active proof-rx-active-case session-hazard-case

ci:
	scripts/ci.sh $(CI_CHECKS)
