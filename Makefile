# Animas-ACK: the acknowledgment proxy block, from RTL to the placed design and its checks.
SHELL := /bin/bash

include tools/tools.mk
include flow/flow.mk
-include murphi/murphi.mk

CONFIG := signoff/ack_proxy.toml
SIGNOFF_JOBS ?= 8

.PHONY: help bench mutants ci

help:
	@echo "make ci          the checks that run on every landing"
	@echo "make bench       design.json and the testbench on the RTL"
	@echo "make mutants     the mutation check of the testbench"
	@echo "make place       synthesis, floorplan, scan and placement"
	@echo "make picture     the layout picture"
	@echo "make model       the protocol models (outside CI)"

# FUNCTION
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mutants

# CI
CI_CHECKS := bench ci-flow equiv-place signoff-early check-layout check-layout-case

ci:
	scripts/ci.sh $(CI_CHECKS)
