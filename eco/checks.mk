ECO_CHECKS_DIR ?= $(ECO_DIR)/checks
ECO_START_GDS ?= $(TOP_DIR)/final.gds
ECO_FINAL_GDS ?= $(ECO_TOP_DIR)/final.gds
ECO_FINAL_DEF ?= $(ECO_TOP_DIR)/final.def
ECO_OUTLINE_DEF ?= $(TOP_DIR)/final.def
ECO_PROCESSES ?= 4

.PHONY: eco-gds-layers eco-changed-windows eco-offpartition eco-drc-draws eco-test-checks

eco-gds-layers:
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) scripts/gds_layers.py $(ECO_START_GDS) $(ECO_FINAL_GDS) --processes $(ECO_PROCESSES) \
	  --report $(ECO_CHECKS_DIR)/gds_layers.txt

# draws of sign-off's drc windows on the changed top, counted with the configuration's own run
ECO_DRC_DIR ?= $(ECO_DIR)/drc_draws
ECO_DRC_SEEDS ?= 1 2 3 4 5 6
ECO_DRC_CORES ?= 4
ECO_SIGNOFF_OUT ?= build/signoff/mbr_top-eco
ECO_DRC_RUNS = $(ECO_SIGNOFF_OUT) $(addprefix $(ECO_DRC_DIR)/seed,$(ECO_DRC_SEEDS))

# A draw is kept while it is newer than the final GDS and DEF, so that seeds can be added a few at
# a time. Every run that the count reads must be newer than the layout, or it judged other shapes.
eco-drc-draws:
	@mkdir -p $(ECO_DRC_DIR)
	@for seed in $(ECO_DRC_SEEDS); do \
	  out=$(ECO_DRC_DIR)/seed$$seed; \
	  if [ $$out/report.json -nt $(ECO_FINAL_GDS) ] && [ $$out/report.json -nt $(ECO_FINAL_DEF) ]; then \
	    echo "seed $$seed: kept, $$(tail -n 1 $$out.log)"; continue; \
	  fi; \
	  $(SIGNOFF) run signoff/mbr_top_eco.toml --only drc --seed $$seed --out $$out -j $(ECO_DRC_CORES) \
	    > $$out.log 2>&1; \
	  echo "seed $$seed: $$(tail -n 1 $$out.log)"; \
	done
	@for run in $(ECO_DRC_RUNS); do \
	  [ $$run/report.json -nt $(ECO_FINAL_GDS) ] && [ $$run/report.json -nt $(ECO_FINAL_DEF) ] || \
	    { echo "eco-drc-draws: $$run/report.json is missing or older than the changed layout"; exit 1; }; \
	done
	$(PYTHON_EXE) scripts/drc_windows.py $(ECO_DRC_RUNS) --outline $(DRC_OUTLINE.mbr_top) \
	  --report $(ECO_DRC_DIR)/windows.txt

ECO_WINDOW_COUNT ?= $(ECO_DRC_DIR)/windows.txt

eco-changed-windows:
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) scripts/changed_windows.py $(ECO_START_GDS) $(ECO_FINAL_GDS) --count $(ECO_WINDOW_COUNT) \
	  --outline $(DRC_OUTLINE.mbr_top) --processes $(ECO_PROCESSES) --list $(ECO_CHECKS_DIR)/changed_windows.list \
	  --report $(ECO_CHECKS_DIR)/changed_windows.txt

eco-offpartition:
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON_EXE) scripts/changed_windows.py $(ECO_START_GDS) $(ECO_FINAL_GDS) --partitions $(ECO_OUTLINE_DEF) \
	  --lef $(CHAN_VIEWS)/mbr_chan.lef --processes $(ECO_PROCESSES) --report $(ECO_CHECKS_DIR)/offpartition.txt

# Tests: copies of release 1.2's top with wiring redrawn on M3, V3 and M4 in the north-east corner,
# and window counts made from release 1.2's drc draws. Each bad input must fail on its own line
# and each plain input pass. The inputs are made again on every run and take no prerequisite on
# the top's GDS, whose rule would start the flow.
ECO_TEST_DIR := $(ECO_CHECKS_DIR)/tests
ECO_TEST_COUNT ?= $(DRC_DRAWS_DIR)/mbr_top/windows.txt
BAD_LAYOUTS = $(PYTHON_EXE) tests/eco/bad_layouts.py

# $(1) test, $(2) the script and its arguments, $(3) pass or fail, as the run must end, and $(4) the
# line that it must print
define eco_test
	@start=$$(date +%s); $(PYTHON_EXE) $(2) > $(ECO_TEST_DIR)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	line=$$(grep -m1 -E '$(4)' $(ECO_TEST_DIR)/$(1).log); \
	case $(3):$$status in pass:0|fail:[1-9]*) ended=yes ;; *) ended=no ;; esac; \
	if [ -z "$$line" ]; then \
	  echo "TEST $(1) FAIL: no line '$(4)' in $(ECO_TEST_DIR)/$(1).log (exit $$status)"; \
	elif [ $$ended = no ]; then \
	  echo "TEST $(1) FAIL: exit $$status where the run must $(3): $$line"; \
	else \
	  echo "TEST $(1) PASS: exit $$status in $$seconds s: $$line"; \
	fi >> $(ECO_TEST_DIR)/results.txt
endef

GDS_LAYERS_TEST = scripts/gds_layers.py $(ECO_START_GDS) $(ECO_TEST_DIR)/$(1) --processes $(ECO_PROCESSES)
WINDOWS_TEST = scripts/changed_windows.py $(ECO_START_GDS) $(ECO_TEST_DIR)/changed.gds \
  --count $(ECO_TEST_DIR)/$(1) --outline $(DRC_OUTLINE.mbr_top) --processes $(ECO_PROCESSES)
PARTITION_TEST = scripts/changed_windows.py $(ECO_START_GDS) $(ECO_TEST_DIR)/$(1) --partitions $(ECO_OUTLINE_DEF) \
  --lef $(CHAN_VIEWS)/mbr_chan.lef --processes $(ECO_PROCESSES)

eco-test-checks:
	@test -f $(ECO_START_GDS) && test -f $(ECO_TEST_COUNT) || \
	  { echo "eco-test-checks: $(ECO_START_GDS) or $(ECO_TEST_COUNT) is missing"; exit 1; }
	@rm -rf $(ECO_TEST_DIR)
	@mkdir -p $(ECO_TEST_DIR)
	$(BAD_LAYOUTS) changed $(ECO_START_GDS) $(ECO_TEST_DIR)/changed.gds --outline $(DRC_OUTLINE.mbr_top) \
	  --windows $(ECO_TEST_DIR)/changed.windows
	$(BAD_LAYOUTS) extra $(ECO_TEST_DIR)/changed.gds $(ECO_TEST_DIR)/m1.gds --layer M1 --box 200.0,245.0,200.018,245.2
	$(BAD_LAYOUTS) extra $(ECO_TEST_DIR)/changed.gds $(ECO_TEST_DIR)/m7_over_partition.gds --layer M7 \
	  --box 60.0,90.0,90.0,90.032
	$(BAD_LAYOUTS) truncated $(ECO_TEST_DIR)/changed.gds $(ECO_TEST_DIR)/truncated.gds
	$(BAD_LAYOUTS) count $(ECO_TEST_COUNT) $(ECO_TEST_DIR)/judged.txt --windows $(ECO_TEST_DIR)/changed.windows
	$(BAD_LAYOUTS) count $(ECO_TEST_COUNT) $(ECO_TEST_DIR)/unjudged.txt --windows $(ECO_TEST_DIR)/changed.windows \
	  --unjudged $$(tail -n 1 $(ECO_TEST_DIR)/changed.windows)
	$(BAD_LAYOUTS) count $(ECO_TEST_COUNT) $(ECO_TEST_DIR)/marker.txt --windows $(ECO_TEST_DIR)/changed.windows \
	  --marker $$(head -n 1 $(ECO_TEST_DIR)/changed.windows) --outline $(DRC_OUTLINE.mbr_top)
	$(BAD_LAYOUTS) count $(ECO_TEST_COUNT) $(ECO_TEST_DIR)/garbled.txt --windows $(ECO_TEST_DIR)/changed.windows \
	  --garbled
	$(call eco_test,layers_changed,$(call GDS_LAYERS_TEST,changed.gds),pass,^GDS_LAYERS PASS: 3 layers differ)
	$(call eco_test,layers_m1,$(call GDS_LAYERS_TEST,m1.gds),fail,^GDS_LAYERS FAIL: .*M1 19/0)
	$(call eco_test,layers_truncated,$(call GDS_LAYERS_TEST,truncated.gds),fail,^GDS_LAYERS FAIL: .*truncated.gds)
	$(call eco_test,windows_judged,$(call WINDOWS_TEST,judged.txt) --list $(ECO_TEST_DIR)/judged.list,pass,^CHANGED_WINDOWS PASS)
	@{ cmp -s $(ECO_TEST_DIR)/judged.list $(ECO_TEST_DIR)/changed.windows \
	  && echo "TEST windows_found PASS: windows $$(tr '\n' ' ' < $(ECO_TEST_DIR)/changed.windows)found, as edited" \
	  || echo "TEST windows_found FAIL: windows $$(tr '\n' ' ' < $(ECO_TEST_DIR)/judged.list 2>/dev/null)found," \
	    "$$(tr '\n' ' ' < $(ECO_TEST_DIR)/changed.windows)edited"; } >> $(ECO_TEST_DIR)/results.txt
	$(call eco_test,windows_unjudged,$(call WINDOWS_TEST,unjudged.txt),fail,^CHANGED_WINDOWS FAIL: 1 of 3 differing windows not judged)
	$(call eco_test,windows_marker,$(call WINDOWS_TEST,marker.txt),fail,^CHANGED_WINDOWS FAIL: judged markers in 1 of 3 differing windows)
	$(call eco_test,windows_garbled,$(call WINDOWS_TEST,garbled.txt),fail,^CHANGED_WINDOWS FAIL: .*unparsed line)
	$(call eco_test,partition_clear,$(call PARTITION_TEST,changed.gds),pass,^OFF_PARTITION PASS)
	$(call eco_test,partition_m7,$(call PARTITION_TEST,m7_over_partition.gds),fail,^OFF_PARTITION FAIL: .*u_chan1)
	@cat $(ECO_TEST_DIR)/results.txt
	@echo "eco-test-checks: $$(grep -c '^TEST [^ ]* PASS' $(ECO_TEST_DIR)/results.txt) passed," \
	  "$$(grep -c '^TEST [^ ]* FAIL' $(ECO_TEST_DIR)/results.txt) failed"
	@! grep -q '^TEST [^ ]* FAIL' $(ECO_TEST_DIR)/results.txt
