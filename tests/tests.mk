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

.PHONY: scan-mbr_chan scan-mbr_top scan-mbr_chan-final scan-mbr_top-final test-check-scan xcheck

# The kit models its RVT cells alone. Cells of the other flavours take the RVT model of the same
# name, which has the same function.
RVT_NAMES = sed -e 's/_ASAP7_75t_S\{0,1\}L /_ASAP7_75t_R /g'

define scan_netlist
	@mkdir -p $(@D)
	$(RVT_NAMES) $< > $@
endef

# a simulator run of level $(1) on the netlists $(2), with the chains traced into folder $(3),
# whose log must end in the bench's pass line
define scan_run
	@mkdir -p $(3)
	@start=$$(date +%s); \
	$(SIM) --timescale 1ns/1ps +incdir+$(3) $(SCAN_CELLS) $(2) $(SCAN_BENCH) tests/scan/$(1)_scan_tb.sv \
	  --top $(1)_scan_tb > $(3)/shift.log 2>&1; \
	status=$$?; \
	grep -E '^SCAN (CHAIN|FAIL|PASS)' $(3)/shift.log; \
	echo "$(1) shift: $$(( $$(date +%s) - start )) s, log $(3)/shift.log"; \
	[ $$status -eq 0 ] && grep -q '^SCAN PASS' $(3)/shift.log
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
	$(call scan_run,mbr_chan,$(SCAN_DIR)/mbr_chan/netlist.v,$(SCAN_DIR)/mbr_chan)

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
	$(call scan_run,mbr_top,models/fakeregfile_128x64.sv $(SCAN_DIR)/mbr_chan/netlist.v $(SCAN_DIR)/mbr_top/netlist.v,$(SCAN_DIR)/mbr_top)

# The same shift on the routed netlists, with the hold cells, clock-tree buffers and lockup
# latches of the layout. The chains must hold the flops that stitching reported after placement.
$(SCAN_DIR)/mbr_chan-final/netlist.v: $(CHAN_DIR)/final.v
	$(scan_netlist)

$(SCAN_DIR)/mbr_chan-final/chains.svh: $(SCAN_DIR)/mbr_chan-final/netlist.v tests/scan/trace_chains.py
	$(PYTHON3) tests/scan/trace_chains.py --netlist $< --report $(CHAN_DIR)/reports/scan_chains.txt --chains 4 \
	  --output $@ --table $(@D)/chains.txt

scan-mbr_chan-final: $(SCAN_DIR)/mbr_chan-final/netlist.v $(SCAN_DIR)/mbr_chan-final/chains.svh
	$(call scan_run,mbr_chan,$(SCAN_DIR)/mbr_chan-final/netlist.v,$(SCAN_DIR)/mbr_chan-final)

$(SCAN_DIR)/mbr_top-final/netlist.v: $(TOP_DIR)/final.v
	$(scan_netlist)

$(SCAN_DIR)/mbr_top-final/chains.svh: $(SCAN_DIR)/mbr_top-final/netlist.v $(SCAN_DIR)/mbr_chan-final/netlist.v \
  tests/scan/trace_chains.py
	@mkdir -p $(@D)
	$(PYTHON3) tests/scan/trace_chains.py --netlist $< --report $(TOP_DIR)/reports/scan_chains.txt --chains 20 \
	  --partition-netlist $(SCAN_DIR)/mbr_chan-final/netlist.v --partition-report $(CHAN_DIR)/reports/scan_chains.txt \
	  --output $@ --table $(@D)/chains.txt

scan-mbr_top-final: $(SCAN_DIR)/mbr_top-final/netlist.v $(SCAN_DIR)/mbr_top-final/chains.svh
	$(call scan_run,mbr_top,models/fakeregfile_128x64.sv $(SCAN_DIR)/mbr_chan-final/netlist.v \
	  $(SCAN_DIR)/mbr_top-final/netlist.v,$(SCAN_DIR)/mbr_top-final)

# Tests of the shift on the partition's routed netlist: the chain cut ahead of a flop, two flops
# swapped, and one flop's scan enable held low, each against the unchanged netlist. The faults are
# placed from the flop order that the tracer writes for the unchanged netlist. Each run keeps its
# log and exit status in its own folder.
SCAN_TEST_DIR = $(CHECKS_DIR)/tests/scan
SCAN_TEST_NETLIST ?= $(CHAN_DIR)/final.v

scan_test_run = { $(PYTHON3) tests/scan/trace_chains.py --netlist $(1)/netlist.v --report $(CHAN_DIR)/reports/scan_chains.txt \
    --chains 4 --output $(1)/chains.svh --table $(1)/chains.txt $(2) && \
  $(SIM) --timescale 1ns/1ps +incdir+$(1) $(SCAN_CELLS) $(1)/netlist.v $(SCAN_BENCH) tests/scan/mbr_chan_scan_tb.sv \
    --top mbr_chan_scan_tb; } > $(1)/shift.log 2>&1; echo $$? > $(1)/shift.status

# $(1) test, $(2) its run, $(3) the failing line it must print, $(4) the run on the unchanged
# netlist; the result goes to $(5)
define expect_scan_miss
	@line=$$(grep -m1 -E '$(3)' $(2)/shift.log); \
	if [ ! -s $(2)/shift.status ] || [ "$$(cat $(2)/shift.status)" = 0 ] || [ -z "$$line" ]; then \
	  echo "TEST $(1) FAIL: no line '$(3)' in $(2)/shift.log" >> $(5); \
	elif [ "$$(cat $(4)/shift.status)" != 0 ] || ! grep -q '^SCAN PASS' $(4)/shift.log; then \
	  echo "TEST $(1) FAIL: the shift does not pass on the unchanged netlist ($(4)/shift.log)" >> $(5); \
	else \
	  echo "TEST $(1) PASS: $$line" >> $(5); \
	fi
endef

test-check-scan:
	@test -f $(SCAN_TEST_NETLIST) || { echo "$(SCAN_TEST_NETLIST) is missing (make mbr_chan-route)"; exit 1; }
	@rm -rf $(SCAN_TEST_DIR) $(CHECKS_DIR)/tests/$@.results
	@mkdir -p $(SCAN_TEST_DIR)/unchanged $(SCAN_TEST_DIR)/cut $(SCAN_TEST_DIR)/swap $(SCAN_TEST_DIR)/enable
	$(RVT_NAMES) $(SCAN_TEST_NETLIST) > $(SCAN_TEST_DIR)/unchanged/netlist.v
	@$(call scan_test_run,$(SCAN_TEST_DIR)/unchanged,--order $(SCAN_TEST_DIR)/unchanged/order.txt)
	@test -s $(SCAN_TEST_DIR)/unchanged/order.txt || { echo "no chains traced in $(SCAN_TEST_DIR)/unchanged/shift.log"; exit 1; }
	$(BAD_INPUTS) scan --netlist $(SCAN_TEST_DIR)/unchanged/netlist.v --order $(SCAN_TEST_DIR)/unchanged/order.txt \
	  --chain 1 --fault cut --output $(SCAN_TEST_DIR)/cut/netlist.v
	$(BAD_INPUTS) scan --netlist $(SCAN_TEST_DIR)/unchanged/netlist.v --order $(SCAN_TEST_DIR)/unchanged/order.txt \
	  --chain 0 --fault swap --output $(SCAN_TEST_DIR)/swap/netlist.v
	$(BAD_INPUTS) scan --netlist $(SCAN_TEST_DIR)/unchanged/netlist.v --order $(SCAN_TEST_DIR)/unchanged/order.txt \
	  --chain 2 --fault enable --output $(SCAN_TEST_DIR)/enable/netlist.v
	@$(call scan_test_run,$(SCAN_TEST_DIR)/cut)
	@$(call scan_test_run,$(SCAN_TEST_DIR)/swap)
	@$(call scan_test_run,$(SCAN_TEST_DIR)/enable)
	$(call expect_scan_miss,scan_cut,$(SCAN_TEST_DIR)/cut,^SCAN TRACE FAIL .* chain 1: ,$(SCAN_TEST_DIR)/unchanged,$(CHECKS_DIR)/tests/$@.results)
	$(call expect_scan_miss,scan_swap,$(SCAN_TEST_DIR)/swap,^SCAN TRACE FAIL .* chain 0: runs from ,$(SCAN_TEST_DIR)/unchanged,$(CHECKS_DIR)/tests/$@.results)
	$(call expect_scan_miss,scan_enable,$(SCAN_TEST_DIR)/enable,^SCAN FAIL chain 2 ,$(SCAN_TEST_DIR)/unchanged,$(CHECKS_DIR)/tests/$@.results)
	@cat $(CHECKS_DIR)/tests/$@.results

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

# The same check with the ctl_clk divider unknown at power-up like every other register. The divider is cleared only
# in the first cycles of a core reset after a release, and the run has none after the power-up reset, so the divider
# stays unknown and this target fails (a listed miss).
.PHONY: xcheck-divider
xcheck-divider: $(XCHECK_RTL) tests/xcheck/mbr_top_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@$(SIM) --timescale 1ns/1ps $(XCHECK_CELLS) $(XCHECK_RTL) tests/xcheck/mbr_top_xcheck_tb.sv --top mbr_top_xcheck_tb \
	  > $(XCHECK_DIR)/xcheck_divider.log 2>&1; \
	status=$$?; \
	grep '^XCHECK' $(XCHECK_DIR)/xcheck_divider.log; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck_divider.log

# The same four-state run, the divider unknown like every other register, with a core reset after the power-up
# reset's release and a ctl reset within it, then a register write and read: ctl_clk_out is judged from the third
# core_clk edge of that core reset and every control output from its end.
.PHONY: xcheck-core-reset
xcheck-core-reset: $(XCHECK_RTL) tests/xcheck/mbr_top_xcheck_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@$(SIM) --timescale 1ns/1ps $(XCHECK_CELLS) $(XCHECK_RTL) tests/xcheck/mbr_top_xcheck_tb.sv --top mbr_top_xcheck_tb \
	  +core_reset > $(XCHECK_DIR)/xcheck_core_reset.log 2>&1; \
	status=$$?; \
	grep '^XCHECK' $(XCHECK_DIR)/xcheck_core_reset.log; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck_core_reset.log

# A clear of the divider in the reset held from power-up, which the Interface chapter does not promise: from the
# power-up state that skips it (reset_seen set, the core reset synchronizer low), with the divider low and high, and
# every reset low from time 0, ctl_clk_out must be low after the third core_clk edge. With the divider low it is high
# there, so this target fails (listed).
.PHONY: power-up-divider
power-up-divider: $(XCHECK_RTL) tests/xcheck/mbr_top_power_up_tb.sv
	@mkdir -p $(XCHECK_DIR)
	@failed=""; \
	for divider in 0 1; do \
	  log=$(XCHECK_DIR)/power_up_divider$$divider.log; \
	  $(SIM) --timescale 1ns/1ps $(XCHECK_CELLS) $(XCHECK_RTL) tests/xcheck/mbr_top_power_up_tb.sv \
	    --top mbr_top_power_up_tb +divider=$$divider > $$log 2>&1; \
	  status=$$?; \
	  grep '^POWER-UP' $$log; \
	  { [ $$status -eq 0 ] && grep -q '^POWER-UP PASS' $$log; } || failed="$$failed $$divider"; \
	done; \
	if [ -n "$$failed" ]; then echo "power-up divider failed from divider$$failed"; exit 1; fi
