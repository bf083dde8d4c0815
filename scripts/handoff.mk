ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_TEST_DIR ?= build/handoff_tests
HANDOFF_CORNERS ?= SS TT FF
PYTHON3 ?= python3

# y of the partitions u_chan0 to u_chan3, at which the PHY channels abut the west edge
HANDOFF_PHY_Y ?= 10.752,69.888,129.024,188.16

HANDOFF_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
HANDOFF_CELL_MODELS := $(addprefix $(HANDOFF_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

.PHONY: handoff-black-boxes handoff-check test-handoff-check

# black boxes of the PHY channel and the array sequencer, from the partition's and the top's views
HANDOFF_BLACK_BOXES := $(HANDOFF_DIR)/phy_channel/mbr_phy_channel_bb.v $(HANDOFF_DIR)/array_sequencer/mbr_array_sequencer_bb.v

$(HANDOFF_BLACK_BOXES) &: scripts/handoff/black_boxes.py $(HANDOFF_DIR)/mbr_chan/mbr_chan.pins \
  $(HANDOFF_DIR)/mbr_top/mbr_top.pins $(foreach corner,SS TT FF,$(HANDOFF_DIR)/mbr_top/mbr_top_$(corner).latency)
	$(PYTHON3) scripts/handoff/black_boxes.py --partition-pins $(HANDOFF_DIR)/mbr_chan/mbr_chan.pins \
	  --top-pins $(HANDOFF_DIR)/mbr_top/mbr_top.pins --latency $(HANDOFF_DIR)/mbr_top/mbr_top_CORNER.latency \
	  --driver-lib $(HANDOFF_NLDM)/asap7sc7p5t_INVBUF_RVT_CORNER_nldm_220122.lib.gz \
	  --output $(HANDOFF_DIR)

handoff-black-boxes: $(HANDOFF_BLACK_BOXES)

# the check on the views in $(1), written to $(2)
handoff_check_run = HANDOFF_DIR=$(1) OUT=$(2) CORNERS="$(HANDOFF_CORNERS)" PHY_Y=$(HANDOFF_PHY_Y) \
  TOP_SDC=constraints/mbr_top.func.sdc PNR="$(PNR)" SIM="$(SIM)" PYTHON3=$(PYTHON3) CELL_MODELS="$(HANDOFF_CELL_MODELS)" \
  bash scripts/handoff/handoff_check.sh

handoff-check: handoff-black-boxes
	@$(call handoff_check_run,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR))

# Tests: the check on a copy of the views with one fault must fail on the line for it, and the
# unchanged views must pass that line. Each run keeps its log and exit status.
handoff_test_run = $(call handoff_check_run,$(2),$(1)) $(call kept_status,$(1))

test-handoff-check: handoff-black-boxes
	@mkdir -p $(HANDOFF_TEST_DIR)
	@rm -rf $(HANDOFF_TEST_DIR)/views_* $(HANDOFF_TEST_DIR)/$@.results
	$(PYTHON3) tests/handoff/bad_views.py moved-pin --pin 'rx_data[5]' --views $(HANDOFF_DIR) --output $(HANDOFF_TEST_DIR)/views_moved_pin
	$(PYTHON3) tests/handoff/bad_views.py renamed-port --pin rx_sof --new-name rx_sop --views $(HANDOFF_DIR) --output $(HANDOFF_TEST_DIR)/views_renamed_port
	$(PYTHON3) tests/handoff/bad_views.py dropped-arc --pin rx_valid --corner SS --views $(HANDOFF_DIR) --output $(HANDOFF_TEST_DIR)/views_dropped_arc
	@$(call handoff_test_run,$(HANDOFF_TEST_DIR)/unchanged,$(HANDOFF_DIR))
	@$(call handoff_test_run,$(HANDOFF_TEST_DIR)/moved_pin,$(HANDOFF_TEST_DIR)/views_moved_pin)
	@$(call handoff_test_run,$(HANDOFF_TEST_DIR)/renamed_port,$(HANDOFF_TEST_DIR)/views_renamed_port)
	@$(call handoff_test_run,$(HANDOFF_TEST_DIR)/dropped_arc,$(HANDOFF_TEST_DIR)/views_dropped_arc)
	$(call expect_miss,handoff_moved_pin,$(HANDOFF_TEST_DIR)/moved_pin,handoff_abutment\.phy_channel,$(HANDOFF_TEST_DIR)/unchanged,handoff_abutment\.phy_channel,$(HANDOFF_TEST_DIR)/$@.results)
	$(call expect_miss,handoff_moved_pin_order,$(HANDOFF_TEST_DIR)/moved_pin,handoff_pin_order\.phy_channel,$(HANDOFF_TEST_DIR)/unchanged,handoff_pin_order\.phy_channel,$(HANDOFF_TEST_DIR)/$@.results)
	$(call expect_miss,handoff_renamed_port,$(HANDOFF_TEST_DIR)/renamed_port,handoff_link\.SS,$(HANDOFF_TEST_DIR)/unchanged,handoff_link\.SS,$(HANDOFF_TEST_DIR)/$@.results)
	$(call expect_miss,handoff_dropped_arc,$(HANDOFF_TEST_DIR)/dropped_arc,handoff_endpoints\.rx0\.setup\.SS,$(HANDOFF_TEST_DIR)/unchanged,handoff_endpoints\.rx0\.setup\.SS,$(HANDOFF_TEST_DIR)/$@.results)
	@cat $(HANDOFF_TEST_DIR)/$@.results
	@! grep -q '^TEST [^ ]* FAIL' $(HANDOFF_TEST_DIR)/$@.results
