# The change stitches spare registers into the top's chains and may use spare cells as hold
# delay, so the checks of the changed top read its own chain report and list of spare cells used
# in place of the flow's. A used spare counts as logic, or as a hold buffer where its role is hold.
ECO_CHANGE_DIR ?= $(ECO_TOP_DIR)
ECO_CHANGE_DB ?= $(ECO_CHANGE_DIR)/6_eco.odb
ECO_CHAIN_REPORT ?= $(ECO_CHANGE_DIR)/reports/scan_chains.txt
ECO_SPARES_USED ?= $(ECO_CHANGE_DIR)/spares_used.txt
ECO_SPARE_LIST ?= $(ECO_CHANGE_DIR)/spare_cells.txt
ECO_SCAN_DIR ?= $(SCAN_DIR)/mbr_top-change

.PHONY: eco-scan-final eco-test-scan-tied eco-check-floorplan eco-check-cells eco-spare-cells

# scan shift through every chain of the changed top's routed netlist, with the partitions' own
$(ECO_SCAN_DIR)/netlist.v: $(ECO_CHANGE_DIR)/final.v
	$(scan_netlist)

# $(1) netlist, traced into folder $(2)
eco_trace = $(PYTHON3) tests/scan/trace_chains.py --netlist $(1) --report $(ECO_CHAIN_REPORT) --chains 20 \
  --partition-netlist $(SCAN_DIR)/mbr_chan-final/netlist.v --partition-report $(CHAN_DIR)/reports/scan_chains.txt \
  --spares-used $(ECO_SPARES_USED) --output $(2)/chains.svh --table $(2)/chains.txt

$(ECO_SCAN_DIR)/chains.svh: $(ECO_SCAN_DIR)/netlist.v $(SCAN_DIR)/mbr_chan-final/netlist.v $(ECO_CHAIN_REPORT) \
  $(ECO_SPARES_USED) tests/scan/trace_chains.py
	@mkdir -p $(@D)
	$(call eco_trace,$<,$(@D)) --order $(@D)/order.txt

eco-scan-final: $(ECO_SCAN_DIR)/netlist.v $(ECO_SCAN_DIR)/chains.svh
	$(call scan_run,mbr_top,models/fakeregfile_128x64.sv $(SCAN_DIR)/mbr_chan-final/netlist.v \
	  $(ECO_SCAN_DIR)/netlist.v,$(ECO_SCAN_DIR))

# Each spare register that the change uses, with its scan input left on the tie net that it had
# in release 1.2, must fail the trace on the chain that it was stitched into, while the changed
# netlist itself traces (the prerequisite).
ECO_TIED_DIR = $(CHECKS_DIR)/tests/scan_tied

eco-test-scan-tied: $(ECO_SCAN_DIR)/chains.svh
	@rm -rf $(ECO_TIED_DIR) $(CHECKS_DIR)/tests/$@.results
	@mkdir -p $(ECO_TIED_DIR)
	@results=$(CHECKS_DIR)/tests/$@.results; \
	flops=$$(awk '!/^#/ && $$1 != "instance" && $$2 ~ /^SDF/ {print $$1}' $(ECO_SPARES_USED)); \
	[ -n "$$flops" ] || echo "TEST scan_tied FAIL: no spare register in $(ECO_SPARES_USED)" >> $$results; \
	for flop in $$flops; do \
	  run=$(ECO_TIED_DIR)/$$flop; \
	  mkdir -p $$run; \
	  tie=$$(perl -0ne 'print $$1 if /\b'$$flop'\s*\([^;]*?\.SI\(([^)]*)\)/s' $(TOP_DIR)/final.v); \
	  chain=$$(awk -v name=$$flop '$$3 == name {print $$1}' $(ECO_SCAN_DIR)/order.txt); \
	  if [ -z "$$tie" ] || ! grep -Eq "^ *TIELO[^ ]* [^ ]+ \(\.L\($$tie\)\);" $(TOP_DIR)/final.v; then \
	    echo "TEST scan_tied_$$flop FAIL: no tie-low net on $$flop/SI in $(TOP_DIR)/final.v" >> $$results; continue; \
	  fi; \
	  if [ -z "$$chain" ]; then \
	    echo "TEST scan_tied_$$flop FAIL: $$flop is on no chain in $(ECO_SCAN_DIR)/order.txt" >> $$results; continue; \
	  fi; \
	  perl -0pe 's/(\b'$$flop'\s*\([^;]*?\.SI\()[^)]*\)/$${1}'$$tie')/s' $(ECO_SCAN_DIR)/netlist.v > $$run/netlist.v; \
	  if cmp -s $(ECO_SCAN_DIR)/netlist.v $$run/netlist.v; then \
	    echo "TEST scan_tied_$$flop FAIL: $$flop/SI could not be tied in $$run/netlist.v" >> $$results; continue; \
	  fi; \
	  $(call eco_trace,$$run/netlist.v,$$run) > $$run/trace.log 2>&1; \
	  echo $$? > $$run/trace.status; \
	  line=$$(grep -m1 -E "^SCAN TRACE FAIL $$run/netlist.v chain $$chain: " $$run/trace.log); \
	  if [ "$$(cat $$run/trace.status)" = 0 ] || [ -z "$$line" ]; then \
	    echo "TEST scan_tied_$$flop FAIL: the trace of chain $$chain does not fail ($$run/trace.log)" >> $$results; \
	  else \
	    echo "TEST scan_tied_$$flop PASS: $$line" >> $$results; \
	  fi; \
	done; \
	cat $$results; \
	! grep -q '^TEST [^ ]* FAIL' $$results

# floorplan and scan targets on the changed database; the chains must hold what the change's
# report gives, the used spare registers among the design's scan flops
eco-check-floorplan: $(ECO_CHANGE_DB) $(ECO_CHAIN_REPORT) $(ECO_SPARES_USED)
	LEVEL=mbr_top DB=$(ECO_CHANGE_DB) SCAN_REPORT=$(ECO_CHAIN_REPORT) SPARES_USED=$(ECO_SPARES_USED) \
	  $(PNR) scripts/check_floorplan.tcl

# hold-buffer and SLVT shares of the changed top's final DEF, against the bars of check-cells
eco-check-cells: $(ECO_CHANGE_DIR)/final.def $(ECO_SPARES_USED)
	@mkdir -p $(CHECKS_DIR)
	@stem=$(CHECKS_DIR)/cell_shares.mbr_top.change; \
	rm -f $$stem.txt; \
	$(PYTHON3) scripts/cell_shares.py --def $< $(addprefix --lef ,$(CHECK_LEFS.mbr_top)) --level mbr_top --stage change \
	  --spares-used $(ECO_SPARES_USED) --report $$stem.txt > $$stem.log 2>&1; \
	$(call stopped,cell_shares.mbr_top.change,$$stem)
	$(call check_summary,cell_shares.change,$(CHECKS_DIR)/cell_shares.mbr_top.change.txt)

# the spare list of the changed top for the hand-off, with the cells in use marked; the list of
# spare cells used must match the DEF's connections
eco-spare-cells: $(ECO_CHANGE_DIR)/final.def $(ECO_SPARES_USED)
	@$(PYTHON3) scripts/spare_cells.py $< --netlist $(TOP_DIR)/1_synth.v --used $(ECO_SPARES_USED) \
	  --list $(ECO_SPARE_LIST) > $(ECO_SPARE_LIST:.txt=.summary); \
	status=$$?; cat $(ECO_SPARE_LIST:.txt=.summary); exit $$status
