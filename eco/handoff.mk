# hand-off of the changed top, by the frozen rules in a sub-make
ECO_HANDOFF_DIR ?= build/handoff
ECO_HANDOFF_CHECK_DIR ?= $(ECO_HANDOFF_DIR)_check
ECO_HANDOFF_TEST_DIR ?= $(ECO_HANDOFF_DIR)_tests
ECO_HANDOFF_TOP ?= $(ECO_TOP_DIR)
ECO_HANDOFF_SPARES_DEF ?= $(ECO_HANDOFF_TOP)/final.def
ECO_HANDOFF_SPARES_USED ?= $(ECO_HANDOFF_TOP)/spares_used.txt
ECO_HANDOFF_LAYERS ?= $(ECO_CHECKS_DIR)/gds_layers.txt

# The sub-make takes these as they are (make -o), so that no rule of the layout flow runs: the
# frozen stage rules would otherwise try to rebuild the changed top from inputs it never had. It
# gets the change's folder by its absolute path as well, so that the change's own rules name other
# targets than the frozen ones for the same files.
ECO_HANDOFF_LAYOUT := $(addprefix $(ECO_HANDOFF_TOP)/,6_eco.odb final.def final.v final.gds 1_synth.v) \
  $(CHAN_DIR)/final.gds $(CHAN_DIR)/final.v $(CHAN_VIEW_DB) $(CHAN_VIEWS)/mbr_chan.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(CHAN_VIEWS)/mbr_chan_$(corner).lib)

ECO_HANDOFF_OPTIONS = --no-print-directory TOP_DIR=$(ECO_HANDOFF_TOP) ECO_TOP_DIR=$(abspath $(ECO_TOP_DIR)) \
  HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
  HANDOFF_CHECK_DIR=$(ECO_HANDOFF_CHECK_DIR) HANDOFF_TEST_DIR=$(ECO_HANDOFF_TEST_DIR) \
  $(addprefix -o ,$(ECO_HANDOFF_LAYOUT) $(ECO_HANDOFF_DIR)/mbr_top/mbr_top.spares)

.PHONY: eco-handoff-inputs eco-handoff eco-handoff-check eco-test-handoff-check

eco-handoff-inputs:
	@for file in $(ECO_HANDOFF_LAYOUT) $(ECO_HANDOFF_SPARES_USED); do \
	  [ -s $$file ] || { echo "eco-handoff: $$file is missing"; exit 1; }; \
	done
	@[ ! $(ECO_HANDOFF_TOP)/final.gds -ot $(ECO_HANDOFF_TOP)/final.def ] || \
	  { echo "eco-handoff: $(ECO_HANDOFF_TOP)/final.gds is older than its DEF (make eco-gds)"; exit 1; }

# A folder that holds views of another layout (release 1.2's hand-off, say) loses the top's
# views, because the copies, the abstract and the pin order follow time stamps alone.
	@views=$(ECO_HANDOFF_DIR)/mbr_top; \
	if [ -n "$$(ls -A $$views 2>/dev/null)" ] && ! { grep -qxF "$$(sha256sum $(ECO_HANDOFF_TOP)/6_eco.odb)" $$views/views.inputs && \
	  cmp -s $(ECO_HANDOFF_TOP)/final.gds $$views/mbr_top.gds && cmp -s $(ECO_HANDOFF_TOP)/final.v $$views/mbr_top.v; \
	  } 2>/dev/null; then \
	  echo "eco-handoff: $$views holds views of another layout, removed"; rm -rf $$views; \
	fi

# spare cells, those in use marked
	@mkdir -p $(ECO_HANDOFF_DIR)/mbr_top
	$(PYTHON3) scripts/spare_cells.py $(ECO_HANDOFF_SPARES_DEF) --netlist $(TOP_DIR)/1_synth.v \
	  --used $(ECO_HANDOFF_SPARES_USED) --list $(ECO_HANDOFF_DIR)/mbr_top/mbr_top.spares \
	  > $(ECO_HANDOFF_DIR)/mbr_top/spares.log || { cat $(ECO_HANDOFF_DIR)/mbr_top/spares.log; exit 1; }

# mask layers that differ from release 1.2, compared again when either GDS is newer
	@if [ ! -s $(ECO_HANDOFF_LAYERS) ] || [ $(ECO_HANDOFF_LAYERS) -ot $(ECO_START_GDS) ] || \
	  [ $(ECO_HANDOFF_LAYERS) -ot $(ECO_HANDOFF_TOP)/final.gds ]; then \
	  $(MAKE) --no-print-directory eco-gds-layers ECO_FINAL_GDS=$(ECO_HANDOFF_TOP)/final.gds || exit 1; \
	fi
	@grep -qxF "final $(ECO_HANDOFF_TOP)/final.gds (top mbr_top)" $(ECO_HANDOFF_LAYERS) || \
	  { echo "eco-handoff: $(ECO_HANDOFF_LAYERS) compares another GDS"; exit 1; }
	@tail -n 1 $(ECO_HANDOFF_LAYERS) | grep -q '^GDS_LAYERS PASS' || \
	  { tail -n 1 $(ECO_HANDOFF_LAYERS); exit 1; }
	cp $(ECO_HANDOFF_LAYERS) $(ECO_HANDOFF_DIR)/mbr_top/mbr_top.layers

eco-handoff: eco-handoff-inputs
	@$(MAKE) $(ECO_HANDOFF_OPTIONS) handoff

eco-handoff-check: eco-handoff-inputs
	@$(MAKE) $(ECO_HANDOFF_OPTIONS) handoff-check

eco-test-handoff-check: eco-handoff-inputs
	@$(MAKE) $(ECO_HANDOFF_OPTIONS) test-handoff-check
