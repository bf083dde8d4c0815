ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif

CHAN_DIR ?= build/mbr_chan
TOP_DIR ?= build/mbr_top
SCAN_DIR ?= build/scan
XCHECK_DIR ?= build/xcheck
PYTHON3 ?= python3

# the kit's cell models, read where they lie; empty.v gives the tap cells
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(addprefix $(CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_BENCH := tests/scan/scan_shift_check.sv

.PHONY: scan-mbr_chan scan-mbr_top xcheck

# The kit models its RVT cells alone. Cells of the other flavours take the RVT model of the same
# name, which has the same function.
define scan_netlist
	@mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_S\{0,1\}L /_ASAP7_75t_R /g' $< > $@
endef

# a simulator run whose log must end in the bench's pass line
define scan_run
	@mkdir -p $(SCAN_DIR)/$(1)
	@start=$$(date +%s); \
	$(SIM) --timescale 1ns/1ps +incdir+$(SCAN_DIR)/$(1) $(SCAN_CELLS) $(2) $(SCAN_BENCH) tests/scan/$(1)_scan_tb.sv \
	  --top $(1)_scan_tb > $(SCAN_DIR)/$(1)/shift.log 2>&1; \
	status=$$?; \
	grep -E '^SCAN (CHAIN|FAIL|PASS)' $(SCAN_DIR)/$(1)/shift.log; \
	echo "$(1) shift: $$(( $$(date +%s) - start )) s, log $(SCAN_DIR)/$(1)/shift.log"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(SCAN_DIR)/$(1)/shift.log
endef

# partition
$(SCAN_DIR)/mbr_chan/netlist.v: $(CHAN_DIR)/3_scan.v
	$(scan_netlist)

# traced on the renamed copy, so that the chains and the simulation see one netlist
$(SCAN_DIR)/mbr_chan/chains.svh: $(SCAN_DIR)/mbr_chan/netlist.v tests/scan/trace_chains.py
	@mkdir -p $(@D)
	$(PYTHON3) tests/scan/trace_chains.py --netlist $< --report $(CHAN_DIR)/reports/scan_chains.txt --chains 4 \
	  --output $@ --table $(@D)/chains.txt

scan-mbr_chan: $(SCAN_DIR)/mbr_chan/netlist.v $(SCAN_DIR)/mbr_chan/chains.svh
	$(call scan_run,mbr_chan,$(SCAN_DIR)/mbr_chan/netlist.v)

# top, with the stitched partition netlist under each of its four instances; chains 4 to 19 pass
# through the partitions
$(SCAN_DIR)/mbr_top/netlist.v: $(TOP_DIR)/3_scan.v
	$(scan_netlist)

$(SCAN_DIR)/mbr_top/chains.svh: $(SCAN_DIR)/mbr_top/netlist.v $(SCAN_DIR)/mbr_chan/netlist.v tests/scan/trace_chains.py
	@mkdir -p $(@D)
	$(PYTHON3) tests/scan/trace_chains.py --netlist $< --report $(TOP_DIR)/reports/scan_chains.txt --chains 20 \
	  --partition-netlist $(SCAN_DIR)/mbr_chan/netlist.v --partition-report $(CHAN_DIR)/reports/scan_chains.txt \
	  --output $@ --table $(@D)/chains.txt

scan-mbr_top: $(SCAN_DIR)/mbr_top/netlist.v $(SCAN_DIR)/mbr_top/chains.svh
	$(call scan_run,mbr_top,models/fakeregfile_128x64.sv $(SCAN_DIR)/mbr_chan/netlist.v $(SCAN_DIR)/mbr_top/netlist.v)

# control outputs after reset, in four states, from the top's RTL
XCHECK_RTL ?= rtl/mbr_pkg.sv $(sort $(filter-out rtl/mbr_pkg.sv,$(wildcard rtl/*.sv))) models/fakeregfile_128x64.sv
XCHECK_CELLS := $(addprefix $(CELL_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)

xcheck: $(XCHECK_RTL) tests/xcheck/mbr_top_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@$(SIM) --timescale 1ns/1ps $(XCHECK_CELLS) $(XCHECK_RTL) tests/xcheck/mbr_top_xcheck_tb.sv --top mbr_top_xcheck_tb \
	  $(SIM_POWER_UP) mbr_ctl_clock > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	grep '^XCHECK' $(XCHECK_DIR)/xcheck.log; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log
