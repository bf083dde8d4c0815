ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

CHAN_DIR ?= build/mbr_chan
TOP_DIR ?= build/mbr_top
CHAN_VIEWS ?= build/mbr_chan_views
PYTHON3 ?= python3

# each level's sign-off outputs: layout/final.v and parasitics/CORNER.spef
CHAN_OUT ?= build/signoff/mbr_chan
TOP_OUT ?= build/signoff/mbr_top

CHECKS_DIR ?= build/checks
CHECKS_DEV_DIR ?= build/checks_dev
CHECK_CORNERS ?= SS TT FF
# the top with its partitions, or the partition alone
FLAT_DESIGN ?= mbr_top
CELL_LEVELS ?= mbr_chan mbr_top

LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
CHECK_LEFS.mbr_chan := $(CELL_LEFS)
CHECK_LEFS.mbr_top := $(CELL_LEFS) $(LEF_DIR)/fakeregfile_128x64.lef $(CHAN_VIEWS)/mbr_chan.lef

# placed and final DEF of each level, as stage:file
CHECK_DEFS.mbr_chan ?= placed:$(CHAN_DIR)/3_place.def final:$(CHAN_DIR)/final.def
CHECK_DEFS.mbr_top ?= placed:$(TOP_DIR)/3_place.def final:$(TOP_DIR)/final.def

.PHONY: check-flat check-xtalk check-clocks check-cells check-dev test-checks test-check-cells test-check-flat \
        test-check-clocks test-check-layouts test-check-flat-edges test-check-xtalk

# A run that stops before it writes its CHECK lines gets a FAIL line of its own: $(1) the check's
# name, $(2) the run's report and log without their extension.
stopped = grep -q '^CHECK ' $(2).txt 2>/dev/null || echo "CHECK $(1) FAIL no-figure no-limit (stopped, see $(2).log)" >> $(2).txt

# The runs' tables go into one report and their CHECK lines into the check's summary, and the
# target fails when any line fails or none was written.
define check_summary
	@cat $(2) > $(CHECKS_DIR)/$(1).txt
	@grep -h '^CHECK ' $(2) > $(CHECKS_DIR)/$(1).summary || true
	@cat $(CHECKS_DIR)/$(1).summary
	@test -s $(CHECKS_DIR)/$(1).summary && ! grep -q '^CHECK [^ ]* FAIL' $(CHECKS_DIR)/$(1).summary
endef

# one session a corner, each level read flat
define flat_runs
	@mkdir -p $(CHECKS_DIR)
	@for corner in $(CHECK_CORNERS); do \
	  stem=$(CHECKS_DIR)/$(1).$(FLAT_DESIGN).$$corner; \
	  rm -f $$stem.txt; \
	  start=$$(date +%s); \
	  FLAT_DESIGN=$(FLAT_DESIGN) CORNER=$$corner TOP_OUT=$(TOP_OUT) CHAN_OUT=$(CHAN_OUT) REPORT=$$stem.txt \
	    $(PNR) scripts/$(1).tcl > $$stem.log 2>&1; \
	  $(call stopped,$(1).$(FLAT_DESIGN).$$corner,$$stem); \
	  echo "$(1) $(FLAT_DESIGN) $$corner: $$(( $$(date +%s) - start )) s, report $$stem.txt"; \
	done
	$(call check_summary,$(1).$(FLAT_DESIGN),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/$(1).$(FLAT_DESIGN).$(corner).txt))
endef

# setup and hold across the hierarchy
check-flat:
	$(call flat_runs,flat_timing)

# setup and hold with the layout tool's coupling terms beside the plain figures: the partition,
# the top on the partition's views, and the two read flat
XTALK_LEVELS ?= mbr_chan mbr_top flat
check-xtalk:
	@mkdir -p $(CHECKS_DIR)
	@for level in $(XTALK_LEVELS); do \
	  for corner in $(CHECK_CORNERS); do \
	    stem=$(CHECKS_DIR)/xtalk_timing.$$level.$$corner; \
	    rm -f $$stem.txt; \
	    start=$$(date +%s); \
	    XTALK_LEVEL=$$level CORNER=$$corner TOP_OUT=$(TOP_OUT) CHAN_OUT=$(CHAN_OUT) CHAN_VIEWS=$(CHAN_VIEWS) \
	      REPORT=$$stem.txt $(PNR) scripts/xtalk_timing.tcl > $$stem.log 2>&1; \
	    $(call stopped,xtalk_timing.$$level.$$corner,$$stem); \
	    echo "xtalk_timing $$level $$corner: $$(( $$(date +%s) - start )) s, report $$stem.txt"; \
	  done; \
	done
	$(call check_summary,xtalk_timing,$(foreach level,$(XTALK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/xtalk_timing.$(level).$(corner).txt)))

# clock insertion and skew per domain and level
check-clocks:
	$(call flat_runs,clock_trees)

# hold-buffer and SLVT shares and utilization of each level's placed and final DEF
cell_run = stem=$(CHECKS_DIR)/cell_shares.$(1).$(2); \
  rm -f $$stem.txt; \
  $(PYTHON3) scripts/cell_shares.py --def $(3) $(addprefix --lef ,$(CHECK_LEFS.$(1))) --level $(1) --stage $(2) \
    --report $$stem.txt > $$stem.log 2>&1; \
  $(call stopped,cell_shares.$(1).$(2),$$stem)
cell_entries = $(foreach level,$(CELL_LEVELS),$(foreach entry,$(CHECK_DEFS.$(level)),$(level):$(entry)))
cell_field = $(word $(2),$(subst :, ,$(1)))

check-cells:
	@mkdir -p $(CHECKS_DIR)
	@$(foreach entry,$(cell_entries),$(call cell_run,$(call cell_field,$(entry),1),$(call cell_field,$(entry),2),$(call cell_field,$(entry),3));)
	$(call check_summary,cell_shares,$(foreach entry,$(cell_entries),$(CHECKS_DIR)/cell_shares.$(call cell_field,$(entry),1).$(call cell_field,$(entry),2).txt))

# Development runs of the flat checks on the top's newest database, before its sign-off outputs
# exist: the netlist is written from that database and the top's parasitics are estimated from
# its placement. Their lines read DEVELOPMENT and are never a check.
TOP_DEV_DBS = $(wildcard $(TOP_DIR)/5_route.odb $(TOP_DIR)/4_cts.odb $(TOP_DIR)/3_place.odb)
TOP_DEV_DB ?= $(if $(TOP_DEV_DBS),$(firstword $(shell ls -t $(TOP_DEV_DBS))))

check-dev:
	@mkdir -p $(CHECKS_DEV_DIR)
	@test -n "$(TOP_DEV_DB)" || { echo "no database of the top under $(TOP_DIR)"; exit 1; }
	DB=$(TOP_DEV_DB) NETLIST=$(CHECKS_DEV_DIR)/mbr_top.v SPEF=$(CHECKS_DEV_DIR)/mbr_top.spef \
	  $(PNR) scripts/development_netlist.tcl > $(CHECKS_DEV_DIR)/netlist.log 2>&1
	@for corner in $(CHECK_CORNERS); do \
	  for script in flat_timing clock_trees; do \
	    stem=$(CHECKS_DEV_DIR)/$$script.$$corner; \
	    FLAT_DESIGN=mbr_top FLAT_DEVELOPMENT_NETLIST=$(CHECKS_DEV_DIR)/mbr_top.v FLAT_DEVELOPMENT_SPEF=$(CHECKS_DEV_DIR)/mbr_top.spef \
	      CORNER=$$corner TOP_OUT=$(TOP_OUT) CHAN_OUT=$(CHAN_OUT) REPORT=$$stem.txt \
	      $(PNR) scripts/$$script.tcl > $$stem.log 2>&1; \
	    grep '^DEVELOPMENT ' $$stem.log; \
	  done; \
	done; \
	echo "development runs on $(TOP_DEV_DB) in $(CHECKS_DEV_DIR): not checks"

# Tests: each check runs on an input with one fault and must fail on the line for that fault,
# while the same run on the unchanged input passes that line. The cell-share tests read the
# partition's stitched DEF of the flow through global placement. The flat and clock tests read
# the partition alone, from the flow's routed netlist and parasitics, which the top's views
# already need.
TEST_DIR := $(CHECKS_DIR)/tests
TEST_DEF ?= $(CHAN_DIR)/3_scan.def
TEST_NETLIST ?= $(CHAN_DIR)/final.v
TEST_SPEF ?= $(CHAN_DIR)/final.spef
BAD_INPUTS = $(PYTHON3) tests/checks/bad_inputs.py

test-checks: test-check-cells test-check-flat test-check-xtalk test-check-clocks test-check-scan
	@cat $(foreach test,$^,$(TEST_DIR)/$(test).results) > $(TEST_DIR)/results.txt
	@echo "test-checks: $$(grep -c '^TEST [^ ]* PASS' $(TEST_DIR)/results.txt) passed, $$(grep -c '^TEST [^ ]* FAIL' $(TEST_DIR)/results.txt) failed"
	@! grep -q '^TEST [^ ]* FAIL' $(TEST_DIR)/results.txt

# $(1) test, $(2) run without extension, $(3) the CHECK line that must fail, $(4) the run on the
# unchanged input and $(5) a CHECK line that it must pass; the result goes to $(6)
define expect_miss
	@line=$$(grep -m1 -E '^CHECK $(3) FAIL' $(2).log); \
	if [ ! -s $(2).status ] || [ "$$(cat $(2).status)" = 0 ] || [ -z "$$line" ]; then \
	  echo "TEST $(1) FAIL: no failing CHECK $(3) in $(2).log" >> $(6); \
	elif ! grep -q -E '^CHECK $(5) PASS' $(4).log; then \
	  echo "TEST $(1) FAIL: CHECK $(5) does not pass on the unchanged input ($(4).log)" >> $(6); \
	else \
	  echo "TEST $(1) PASS: $$line" >> $(6); \
	fi
endef

# a run of a check whose exit status is kept beside its log
kept_status = > $(1).log 2>&1; echo $$? > $(1).status

cell_test_run = $(PYTHON3) scripts/cell_shares.py --def $(1) $(addprefix --lef ,$(CELL_LEFS)) --level mbr_chan \
  --stage test --report $(2).txt $(call kept_status,$(2))

test-check-cells:
	@mkdir -p $(TEST_DIR)
	@rm -f $(TEST_DIR)/$@.results
	@test -f $(TEST_DEF) || { echo "$(TEST_DEF) is missing (make mbr_chan-scan)"; exit 1; }
	@rm -f $(TEST_DIR)/missing.def
	$(BAD_INPUTS) slvt $(TEST_DEF) $(TEST_DIR)/slvt.def
	$(BAD_INPUTS) hold-cells $(TEST_DEF) $(TEST_DIR)/hold_cells.def
	$(BAD_INPUTS) truncate $(TEST_DEF) $(TEST_DIR)/truncated.def
	@$(call cell_test_run,$(TEST_DEF),$(TEST_DIR)/cells_unchanged)
	@$(call cell_test_run,$(TEST_DIR)/slvt.def,$(TEST_DIR)/cells_slvt)
	@$(call cell_test_run,$(TEST_DIR)/hold_cells.def,$(TEST_DIR)/cells_hold)
	@$(call cell_test_run,$(TEST_DIR)/truncated.def,$(TEST_DIR)/cells_truncated)
	@$(call cell_test_run,$(TEST_DIR)/missing.def,$(TEST_DIR)/cells_missing)
	$(call expect_miss,cells_slvt,$(TEST_DIR)/cells_slvt,slvt_share\.mbr_chan\.test,$(TEST_DIR)/cells_unchanged,slvt_share\.mbr_chan\.test,$(TEST_DIR)/$@.results)
	$(call expect_miss,cells_hold,$(TEST_DIR)/cells_hold,hold_share\.mbr_chan\.test,$(TEST_DIR)/cells_unchanged,hold_share\.mbr_chan\.test,$(TEST_DIR)/$@.results)
	$(call expect_miss,cells_truncated,$(TEST_DIR)/cells_truncated,cell_shares\.mbr_chan\.test,$(TEST_DIR)/cells_unchanged,slvt_share\.mbr_chan\.test,$(TEST_DIR)/$@.results)
	$(call expect_miss,cells_missing,$(TEST_DIR)/cells_missing,cell_shares\.mbr_chan\.test,$(TEST_DIR)/cells_unchanged,slvt_share\.mbr_chan\.test,$(TEST_DIR)/$@.results)
	@cat $(TEST_DIR)/$@.results

# the partition alone at the slow corner; $(1) run, $(2) script, $(3) sign-off output folder, and
# further variables in $(4)
flat_test_run = FLAT_DESIGN=mbr_chan CORNER=SS CHAN_OUT=$(3) REPORT=$(1).txt $(4) $(PNR) scripts/$(2).tcl \
  $(call kept_status,$(1))

# the partition alone at the slow corner with coupling, as routed and with every coupling
# capacitance of its parasitics twenty times larger
xtalk_test_run = XTALK_LEVEL=mbr_chan CORNER=SS CHAN_OUT=$(2) REPORT=$(1).txt $(PNR) scripts/xtalk_timing.tcl \
  $(call kept_status,$(1))

test-check-xtalk: test-check-layouts
	@rm -f $(TEST_DIR)/$@.results
	$(BAD_INPUTS) layout --netlist $(TEST_NETLIST) --spef $(TEST_SPEF) --output $(TEST_DIR)/coupled_out --coupling-scale 20
	@$(call xtalk_test_run,$(TEST_DIR)/xtalk_unchanged,$(TEST_DIR)/chan_out)
	@$(call xtalk_test_run,$(TEST_DIR)/xtalk_coupled,$(TEST_DIR)/coupled_out)
	$(call expect_miss,xtalk_coupled,$(TEST_DIR)/xtalk_coupled,xtalk_setup\.mbr_chan\.SS,$(TEST_DIR)/xtalk_unchanged,xtalk_setup\.mbr_chan\.SS,$(TEST_DIR)/$@.results)
	@cat $(TEST_DIR)/$@.results

# sign-off output folders of the partition: as routed, with every second clock leaf buffer made a
# delay cell, without parasitics, and without the parasitics of one signal net
test-check-layouts:
	@mkdir -p $(TEST_DIR)
	@test -f $(TEST_NETLIST) -a -f $(TEST_SPEF) || { echo "$(TEST_NETLIST) or $(TEST_SPEF) is missing (make mbr_chan-route)"; exit 1; }
	$(BAD_INPUTS) layout --netlist $(TEST_NETLIST) --spef $(TEST_SPEF) --output $(TEST_DIR)/chan_out
	$(BAD_INPUTS) layout --netlist $(TEST_NETLIST) --spef $(TEST_SPEF) --output $(TEST_DIR)/slow_leaves_out --slow-clock-leaves
	$(BAD_INPUTS) layout --netlist $(TEST_NETLIST) --spef $(TEST_SPEF) --output $(TEST_DIR)/bare_out --no-parasitics
	$(BAD_INPUTS) layout --netlist $(TEST_NETLIST) --spef $(TEST_SPEF) --output $(TEST_DIR)/dropped_net_out --drop-signal-net

test-check-flat: test-check-layouts
	@rm -f $(TEST_DIR)/$@.results
	$(BAD_INPUTS) constraints constraints/mbr_chan.func.sdc $(TEST_DIR)/short_period.sdc --period core_clk=400
	$(BAD_INPUTS) constraints constraints/mbr_chan.func.sdc $(TEST_DIR)/hold_margin.sdc --hold-uncertainty core_clk=300
	@$(call flat_test_run,$(TEST_DIR)/flat_unchanged,flat_timing,$(TEST_DIR)/chan_out)
	@$(call flat_test_run,$(TEST_DIR)/flat_short_period,flat_timing,$(TEST_DIR)/chan_out,FLAT_FUNC_SDC=$(TEST_DIR)/short_period.sdc)
	@$(call flat_test_run,$(TEST_DIR)/flat_hold_margin,flat_timing,$(TEST_DIR)/chan_out,FLAT_FUNC_SDC=$(TEST_DIR)/hold_margin.sdc)
	@$(call flat_test_run,$(TEST_DIR)/flat_no_parasitics,flat_timing,$(TEST_DIR)/bare_out)
	@$(call flat_test_run,$(TEST_DIR)/flat_dropped_net,flat_timing,$(TEST_DIR)/dropped_net_out)
	$(call expect_miss,flat_short_period,$(TEST_DIR)/flat_short_period,flat_setup\.mbr_chan\.SS,$(TEST_DIR)/flat_unchanged,flat_setup\.mbr_chan\.SS,$(TEST_DIR)/$@.results)
	$(call expect_miss,flat_hold_margin,$(TEST_DIR)/flat_hold_margin,flat_hold\.mbr_chan\.SS,$(TEST_DIR)/flat_unchanged,flat_hold\.mbr_chan\.SS,$(TEST_DIR)/$@.results)
	$(call expect_miss,flat_no_parasitics,$(TEST_DIR)/flat_no_parasitics,flat_timing\.mbr_chan\.SS,$(TEST_DIR)/flat_unchanged,flat_hold\.mbr_chan\.SS,$(TEST_DIR)/$@.results)
	$(call expect_miss,flat_dropped_net,$(TEST_DIR)/flat_dropped_net,flat_parasitics\.mbr_chan\.SS,$(TEST_DIR)/flat_unchanged,flat_parasitics\.mbr_chan\.SS,$(TEST_DIR)/$@.results)
	@cat $(TEST_DIR)/$@.results

# The top read flat with its partitions, from the sign-off outputs, with one partition pin's net
# unextracted on the partition's side (a request output) or the top's (a return input). These
# need the routed top, so make signoff runs them and CI does not.
EDGE_INPUTS = $(BAD_INPUTS) edge --top-netlist $(TOP_OUT)/layout/final.v --top-spef $(TOP_OUT)/parasitics/SS.spef \
  --partition-netlist $(CHAN_OUT)/layout/final.v --partition-spef $(CHAN_OUT)/parasitics/SS.spef
flat_top_test_run = FLAT_DESIGN=mbr_top CORNER=SS TOP_OUT=$(2) CHAN_OUT=$(3) REPORT=$(1).txt $(PNR) scripts/flat_timing.tcl \
  $(call kept_status,$(1))

test-check-flat-edges:
	@mkdir -p $(TEST_DIR)
	@rm -f $(TEST_DIR)/$@.results
	@test -f $(TOP_OUT)/parasitics/SS.spef -a -f $(CHAN_OUT)/parasitics/SS.spef || { echo "the sign-off outputs of both levels are missing under $(TOP_OUT) and $(CHAN_OUT)"; exit 1; }
	$(EDGE_INPUTS) --pin u_chan2/req_valid --side inside --output $(TEST_DIR)/edge_inside
	$(EDGE_INPUTS) --pin u_chan1/ret_valid --side outside --output $(TEST_DIR)/edge_outside
	@$(call flat_top_test_run,$(TEST_DIR)/flat_top_unchanged,$(TOP_OUT),$(CHAN_OUT))
	@$(call flat_top_test_run,$(TEST_DIR)/flat_edge_inside,$(TEST_DIR)/edge_inside/top,$(TEST_DIR)/edge_inside/chan)
	@$(call flat_top_test_run,$(TEST_DIR)/flat_edge_outside,$(TEST_DIR)/edge_outside/top,$(TEST_DIR)/edge_outside/chan)
	$(call expect_miss,flat_edge_inside,$(TEST_DIR)/flat_edge_inside,flat_parasitics\.mbr_top\.SS,$(TEST_DIR)/flat_top_unchanged,flat_parasitics\.mbr_top\.SS,$(TEST_DIR)/$@.results)
	$(call expect_miss,flat_edge_outside,$(TEST_DIR)/flat_edge_outside,flat_parasitics\.mbr_top\.SS,$(TEST_DIR)/flat_top_unchanged,flat_parasitics\.mbr_top\.SS,$(TEST_DIR)/$@.results)
	@cat $(TEST_DIR)/$@.results

test-check-clocks: test-check-layouts
	@rm -f $(TEST_DIR)/$@.results
	$(BAD_INPUTS) constraints constraints/mbr_chan.func.sdc $(TEST_DIR)/late_rx_clock.sdc --source-latency rx_clk=400
	@$(call flat_test_run,$(TEST_DIR)/clocks_unchanged,clock_trees,$(TEST_DIR)/chan_out)
	@$(call flat_test_run,$(TEST_DIR)/clocks_late_source,clock_trees,$(TEST_DIR)/chan_out,FLAT_FUNC_SDC=$(TEST_DIR)/late_rx_clock.sdc)
	@$(call flat_test_run,$(TEST_DIR)/clocks_slow_leaves,clock_trees,$(TEST_DIR)/slow_leaves_out)
	@$(call flat_test_run,$(TEST_DIR)/clocks_no_parasitics,clock_trees,$(TEST_DIR)/bare_out)
	$(call expect_miss,clocks_late_source,$(TEST_DIR)/clocks_late_source,clock_insertion\.rx_clk\.mbr_chan\.SS,$(TEST_DIR)/clocks_unchanged,clock_insertion\.rx_clk\.mbr_chan\.SS,$(TEST_DIR)/$@.results)
	$(call expect_miss,clocks_slow_leaves,$(TEST_DIR)/clocks_slow_leaves,clock_level_skew\.core_clk\.mbr_chan\.SS,$(TEST_DIR)/clocks_unchanged,clock_level_skew\.core_clk\.mbr_chan\.SS,$(TEST_DIR)/$@.results)
	$(call expect_miss,clocks_no_parasitics,$(TEST_DIR)/clocks_no_parasitics,clock_trees\.mbr_chan\.SS,$(TEST_DIR)/clocks_unchanged,clock_level_skew\.core_clk\.mbr_chan\.SS,$(TEST_DIR)/$@.results)
	@cat $(TEST_DIR)/$@.results

# buffers and delay cells of the top by net class, at each stage's database
REPAIR_STAGES ?= 3_place 4_cts 5_route 6_eco
REPAIR_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(CHAN_VIEWS)/mbr_chan.lef

.PHONY: repair-classes
repair-classes: $(foreach stage,$(REPAIR_STAGES),$(TOP_DIR)/$(stage).odb)
	@mkdir -p $(TOP_DIR)/reports/repair
	@for stage in $(REPAIR_STAGES); do \
	  DB=$(TOP_DIR)/$$stage.odb LEFS="$(REPAIR_LEFS)" REPORT=$(TOP_DIR)/reports/repair/$$stage.txt \
	    $(PNR) scripts/repair_buffers.tcl > $(TOP_DIR)/reports/repair/$$stage.log 2>&1 || exit 1; \
	done
	@$(PYTHON3) scripts/repair_classes.py $(foreach stage,$(REPAIR_STAGES),$(stage):$(TOP_DIR)/reports/repair/$(stage).txt) \
	  > $(TOP_DIR)/reports/repair_classes.txt; status=$$?; cat $(TOP_DIR)/reports/repair_classes.txt; exit $$status

# static drop of the top on the plan's 40 um map for each net and on the 25 um checkerboard, each
# moved over a pitch and each position judged by the sign-off command's ir check on the final
# layout
IR_SWEEP_DIR ?= build/ir_sweep
IR_SWEEP_PARALLEL ?= 8

.PHONY: ir-sweep
ir-sweep: $(TOP_DIR)/final.def
	@mkdir -p $(IR_SWEEP_DIR)
	@test -f build/signoff/mbr_chan/report.json || \
	  { echo "ir-sweep: no sign-off run of the partition, whose power the top's ir check takes"; exit 1; }
	$(PYTHON3) scripts/ir_sweep.py --bumps $(TOP_DIR)/reports/bumps.txt --def $(TOP_DIR)/final.def \
	  --die 213.246,250.02,129.276,112.05 --out $(IR_SWEEP_DIR) --parallel $(IR_SWEEP_PARALLEL) --cores 1 \
	  > $(IR_SWEEP_DIR)/sweep.txt; status=$$?; cat $(IR_SWEEP_DIR)/sweep.txt; exit $$status

# further draws of the sign-off command's drc windows, with its own seeds, and the windows judged
# over those draws and the level's own sign-off run
DRC_DRAWS_DIR ?= build/drc_draws
DRC_SEEDS ?= 1 2 3 4 5 6
DRC_CORES ?= 6
DRC_OUTLINE.mbr_chan := 0,0,100.224,48.384
DRC_OUTLINE.mbr_top := 0,0,213.246,250.02

define drc_draws
.PHONY: drc-draws-$(1)
drc-draws-$(1):
	@mkdir -p $(DRC_DRAWS_DIR)/$(1)
	@for seed in $(DRC_SEEDS); do \
	  $$(SIGNOFF) run signoff/$(1).toml --only drc --seed $$$$seed --out $(DRC_DRAWS_DIR)/$(1)/seed$$$$seed -j $(DRC_CORES) \
	    > $(DRC_DRAWS_DIR)/$(1)/seed$$$$seed.log 2>&1; \
	  tail -n 1 $(DRC_DRAWS_DIR)/$(1)/seed$$$$seed.log; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py build/signoff/$(1) $(addprefix $(DRC_DRAWS_DIR)/$(1)/seed,$(DRC_SEEDS)) \
	  --outline $(DRC_OUTLINE.$(1)) --report $(DRC_DRAWS_DIR)/$(1)/windows.txt
endef
$(foreach level,mbr_chan mbr_top,$(eval $(call drc_draws,$(level))))

# which of the top's spare-cell groups lie in windows that those draws judged
.PHONY: spare-windows
spare-windows: spare-cells
	$(PYTHON3) scripts/spare_windows.py $(DRC_DRAWS_DIR)/mbr_top/windows.txt build/spare_cells.txt

# the 20 worst setup paths of each path group at SS, at the top on the partition's view as sign-off
# times it and across the hierarchy, with what limits each
WORST_DIR ?= build/worst
.PHONY: worst-paths
worst-paths:
	@mkdir -p $(WORST_DIR)
	@for view in top flat; do \
	  VIEW=$$view CORNER=SS TOP_OUT=$(TOP_OUT) CHAN_OUT=$(CHAN_OUT) CHAN_VIEWS=$(CHAN_VIEWS) FLAT_DESIGN=mbr_top \
	    REPORT=$(WORST_DIR)/$$view.json $(PNR) scripts/worst_paths.tcl > $(WORST_DIR)/$$view.log 2>&1 \
	    || { tail -n 20 $(WORST_DIR)/$$view.log; exit 1; }; \
	  $(PYTHON3) scripts/worst_paths.py $(WORST_DIR)/$$view.json --title "$$view, func at SS" || exit 1; \
	done > $(WORST_DIR)/worst_paths.txt; status=$$?; cat $(WORST_DIR)/worst_paths.txt; exit $$status

# the top's spare cells with their kind and place, and how far the logic is from a group
.PHONY: spare-cells
spare-cells: $(TOP_DIR)/final.def
	@$(PYTHON3) scripts/spare_cells.py $(TOP_DIR)/final.def --netlist $(TOP_DIR)/1_synth.v \
	  --list build/spare_cells.txt > build/spare_cells.summary; status=$$?; cat build/spare_cells.summary; exit $$status

# current of each bump and on the M8 and M9 straps, from the drop sweep's unmoved maps
IR_CURRENTS_DEF ?= $(TOP_DIR)/final.def
.PHONY: ir-currents
ir-currents:
	@for case in grid40_x+0p0_y+0p0 grid25_x+0p0_y+0p0; do \
	  echo "$$case"; \
	  $(PYTHON3) scripts/ir_currents.py $(IR_SWEEP_DIR)/$$case --config $(IR_SWEEP_DIR)/$$case.toml \
	    --def $(IR_CURRENTS_DEF) || exit 1; \
	done > $(IR_SWEEP_DIR)/currents.txt; status=$$?; cat $(IR_SWEEP_DIR)/currents.txt; exit $$status

# scan inputs of the top that flat timing with coupling reads within 3 ps of hold, for the top's
# ECO stage to pad; the list is committed as flow/mbr_top/hold_pads.txt
XTALK_PAD_MARGIN ?= 3
.PHONY: xtalk-hold-pins
xtalk-hold-pins:
	@mkdir -p $(CHECKS_DIR)
	@for corner in $(CHECK_CORNERS); do \
	  MARGIN=$(XTALK_PAD_MARGIN) CORNER=$$corner TOP_OUT=$(TOP_OUT) CHAN_OUT=$(CHAN_OUT) \
	    PINS=$(CHECKS_DIR)/hold_pads.$$corner.txt $(PNR) scripts/xtalk_hold_pins.tcl \
	    > $(CHECKS_DIR)/hold_pads.$$corner.log 2>&1 & \
	done; wait
	@for corner in $(CHECK_CORNERS); do \
	  test -f $(CHECKS_DIR)/hold_pads.$$corner.txt || { tail -n 20 $(CHECKS_DIR)/hold_pads.$$corner.log; exit 1; }; \
	done
	@{ echo "# written by make xtalk-hold-pins (scripts/xtalk_hold_pins.tcl) on the layout of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- flow || echo " with local changes")"; \
	  cat $(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/hold_pads.$(corner).txt) | awk '{print $$1}' | sort -u; } \
	  > $(CHECKS_DIR)/hold_pads.txt
	@cat $(CHECKS_DIR)/hold_pads.txt
