# MUTANT PROOFS
# Each proof builds a miter of the RTL and its mutant and proves it by k-induction. It passes only
# on a proof: a counterexample, a failed induction step (undecided) or a time-out fails.
FORMAL_OUT := $(BUILD)/formal
PROOF_SOURCES := formal/miter.py formal/cell_models.sv formal/free_word.v design.json $(RTL_FILES)

.PHONY: proofs proof-next-page proof-rx-active proof-next-page-case proof-rx-active-case proof-clock-gate

proofs: proof-next-page proof-rx-active proof-next-page-case proof-rx-active-case

# $(call prove,PROOF,OUT,ARGUMENTS) writes the miter of formal/PROOF.toml into OUT and runs it
define prove
	@rm -rf $(2); mkdir -p $(2)
	@start=$$(date +%s); status=0; \
	  python3 formal/miter.py formal/$(1).toml --out $(2) $(3) > $(2)/proof.log 2>&1 && \
	  (cd $(2) && sby -f proof.sby) >> $(2)/proof.log 2>&1 || status=$$?; \
	  grep -E '^FAIL|compared with|summary: engine|failed assertion|successful proof|DONE' $(2)/proof.log; \
	  echo "$(1): exit $$status in $$(( $$(date +%s) - start )) s, log $(2)/proof.log"
endef

proof-next-page: $(PROOF_SOURCES) formal/next_page.toml formal/next_page.mutant formal/next_page.sv
	$(call prove,next_page,$(FORMAL_OUT)/next_page,)
	@grep -q 'successful proof by k-induction' $(FORMAL_OUT)/next_page/proof.log
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_OUT)/next_page/proof.log

proof-rx-active: $(PROOF_SOURCES) formal/rx_active.toml formal/rx_active.mutant formal/rx_active.sv
	$(call prove,rx_active,$(FORMAL_OUT)/rx_active,)
	@grep -q 'successful proof by k-induction' $(FORMAL_OUT)/rx_active/proof.log
	@grep -q 'DONE (PASS, rc=0)' $(FORMAL_OUT)/rx_active/proof.log

# Each proof must fail in its base case, with a counterexample on the assertion that the case
# names, on a mutant that changes the ports or on an invariant that is false
# $(call prove_case,PROOF,CASE,ARGUMENTS)
define prove_case
	$(call prove,$(1),$(FORMAL_OUT)/$(1)_case,$(3) --depth 16)
	@expected=$$(sed -n 's/^\(#\|\/\/\) expect: //p' $(2)); \
	  grep -q 'returned FAIL for basecase' $(FORMAL_OUT)/$(1)_case/proof.log || { echo "$(1) found no counterexample for $(2)"; exit 1; }; \
	  grep -q "failed assertion proof_miter.$$expected .* step " $(FORMAL_OUT)/$(1)_case/proof.log || \
	    { echo "$(1) did not fail on $$expected"; exit 1; }; \
	  echo "$(1) failed on $(2) as expected, at $$expected"
endef

NEXT_PAGE_CASE := tests/cases/next_page_on_data.mutant
RX_ACTIVE_CASE := tests/cases/rx_active_ignored_busy.sv

proof-next-page-case: $(PROOF_SOURCES) $(NEXT_PAGE_CASE)
	$(call prove_case,next_page,$(NEXT_PAGE_CASE),--mutant $(NEXT_PAGE_CASE))

proof-rx-active-case: $(PROOF_SOURCES) $(RX_ACTIVE_CASE)
	$(call prove_case,rx_active,$(RX_ACTIVE_CASE),--invariants $(RX_ACTIVE_CASE))

# CLOCK GATE OF THE STATE FIFO
# The surviving mutant that inverts the clock pin of the gate of the state FIFO's entry 1. The
# final netlist is timed at ss on sign-off's extraction as it is and with an inverter at that pin,
# which is the mutant at gate level. The unchanged netlist must meet timing there; the target
# passes only if the mutant does too. It runs outside CI, which stops at placement.
GATE_FLOW ?= $(FLOW_OUT)
GATE_SPEF ?= $(BUILD)/signoff/ack_proxy/parasitics/ss_100C_1v60.spef
GATE_INSTANCE := u_emu_link.u_state_fifo.g_entry[1].u_gate.u_cell
GATE_OUT := $(FORMAL_OUT)/clock_gate
GATE_RUN = env NETLIST=$(1) REPORT=$(2) SPEF=$(GATE_SPEF) \
  GATE_MACRO_LEFS="$(foreach sram,$(SRAMS),$(GATE_FLOW)/macros/$(sram).lef)" \
  GATE_MACRO_LIBS="$(foreach sram,$(SRAMS),$(GATE_FLOW)/macros/$(sram)_TT_1p8V_25C.lib)" \
  $(call PNR_THREADS_RUN,1) formal/clock_gate_timing.tcl

proof-clock-gate: formal/clock_gate_timing.tcl formal/invert_clock_pin.py
	@mkdir -p $(GATE_OUT)
	python3 formal/invert_clock_pin.py $(GATE_FLOW)/6_final.v '$(GATE_INSTANCE)' $(GATE_OUT)/mutant.v
	@$(call GATE_RUN,$(GATE_FLOW)/6_final.v,$(GATE_OUT)/original.txt) > $(GATE_OUT)/original.log 2>&1 || \
	  { tail -n 20 $(GATE_OUT)/original.log; exit 1; }
	@echo "final netlist:"; cat $(GATE_OUT)/original.txt
	@grep -q '^RESULT pass' $(GATE_OUT)/original.txt
	@$(call GATE_RUN,$(GATE_OUT)/mutant.v,$(GATE_OUT)/mutant.txt) > $(GATE_OUT)/mutant.log 2>&1 || \
	  { tail -n 20 $(GATE_OUT)/mutant.log; exit 1; }
	@echo "mutant:"; cat $(GATE_OUT)/mutant.txt
	@grep -q '^RESULT pass' $(GATE_OUT)/mutant.txt
