PYTHON_EXE ?= /opt/eda/bin/python

# GDS STREAM
STREAM_TECH := $(PLATFORM_DIR)/sky130hd.lyt
STREAM_LEFS = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
STREAM_LAYOUTS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
STREAM = TMPDIR=/tmp $(PYTHON_EXE) flow/stream_gds.py
STREAM_OPTIONS = --top $(DESIGN) --tech $(STREAM_TECH) --lef $(STREAM_LEFS) --gds $(STREAM_LAYOUTS)

.PHONY: gds gds-case metal-holes-case

# Holes in routing metal under the kit's minimum enclosed area, filled by the final stage
HOLE_FINDER = $(PYTHON_EXE) scripts/metal_holes.py --tech $(STREAM_TECH) --lef $(STREAM_LEFS)
HOLE_CASE := tests/cases/metal_holes.def

# Every stage writes its DEF together with its database
$(FLOW_OUT)/%.def: $(FLOW_OUT)/%.odb ;

$(FLOW_OUT)/%.gds: $(FLOW_OUT)/%.def flow/stream_gds.py $(MACRO_LEFS)
	$(call timed,stream-$*,$(STREAM) $< $@ $(STREAM_OPTIONS),$(FLOW_OUT)/$*_gds.log)
	@tail -n 1 $(FLOW_OUT)/$*_gds.log

gds: $(FLOW_OUT)/6_final.gds

# The stream must refuse the bad case, and name each planted fault
gds-case: $(MACRO_LEFS)
	@mkdir -p $(FLOW_OUT)
	@$(STREAM) tests/cases/bad_stream.def $(FLOW_OUT)/bad_stream.gds $(STREAM_OPTIONS) > $(FLOW_OUT)/stream_case.log 2>&1; \
	  status=$$?; cat $(FLOW_OUT)/stream_case.log; \
	  if [ $$status -eq 0 ]; then echo "the stream passed a bad layout"; exit 1; fi; \
	  if [ -e $(FLOW_OUT)/bad_stream.gds ]; then echo "the stream left a GDS of a bad layout"; exit 1; fi; \
	  for fault in $$(sed -n 's/^# expect: //p' tests/cases/bad_stream.def); do \
	    grep -q "FAIL $$fault:" $(FLOW_OUT)/stream_case.log || { echo "the stream missed $$fault"; exit 1; }; \
	  done; echo "the stream refused the bad layout as expected"

# The hole finder must name the net of a one-net hole, refuse a hole between two nets and write no patch
metal-holes-case:
	@mkdir -p $(FLOW_OUT)
	@rm -f $(FLOW_OUT)/metal_holes_case.tcl
	@$(PYTHON_EXE) scripts/metal_holes.py --tech $(STREAM_TECH) --lef $(TECH_LEF) --def $(HOLE_CASE) \
	  --out $(FLOW_OUT)/metal_holes_case.tcl > $(FLOW_OUT)/metal_holes_case.log 2>&1; \
	  status=$$?; cat $(FLOW_OUT)/metal_holes_case.log; \
	  if [ $$status -eq 0 ]; then echo "the hole finder passed a hole between two nets"; exit 1; fi; \
	  if [ -e $(FLOW_OUT)/metal_holes_case.tcl ]; then echo "the hole finder wrote a patch for a bad layout"; exit 1; fi; \
	  sed -n 's/^# expect: //p' $(HOLE_CASE) | while IFS= read -r line; do \
	    grep -qF "$$line" $(FLOW_OUT)/metal_holes_case.log || { echo "the hole finder missed: $$line"; exit 1; }; \
	  done && echo "the hole finder refused the bad layout as expected"
