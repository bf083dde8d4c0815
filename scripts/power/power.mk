ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif

POWER_DIR ?= build/power
CHAN_POWER_OUT ?= build/signoff/mbr_chan
TOP_POWER_OUT ?= $(POWER_DIR)/mbr_top

.PHONY: power-window power-chan power-top test-power-top

# The workload run's steady full-rate window, from the bench's build as sign-off makes it, with a probe bound in that
# prints the core clock edges where the bench's access-rate window opens and closes; both sign-off configurations
# must carry the same times.
$(POWER_DIR)/window/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) scripts/power/window_probe.sv
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) $(BENCH_CELLS) $(BENCH_RTL) \
	  $(BENCH_FILES) scripts/power/window_probe.sv > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

power-window: $(POWER_DIR)/window/$(BENCH_TOP)
	@$< +test=workload +seed=1 +period_ns=$(PERIOD_NS) > $(POWER_DIR)/window/workload.log 2>&1; \
	grep -q '^BENCH PASS$$' $(POWER_DIR)/window/workload.log || { echo "the workload run failed"; exit 1; }; \
	from=$$(awk '/^WINDOW from_ns/ {print $$3}' $(POWER_DIR)/window/workload.log); \
	to=$$(awk '/^WINDOW to_ns/ {print $$3}' $(POWER_DIR)/window/workload.log); \
	test -n "$$from" -a -n "$$to" || { echo "no window printed"; exit 1; }; \
	echo "full-rate window of the workload run: $$from to $$to ns"; status=0; \
	for config in signoff/mbr_chan.toml signoff/mbr_top.toml; do \
	  set_from=$$(awk '/^from_ns/ {print $$3}' $$config); set_to=$$(awk '/^to_ns/ {print $$3}' $$config); \
	  if awk -v a="$$from" -v b="$$set_from" -v c="$$to" -v d="$$set_to" 'BEGIN {exit !(a == b && c == d)}'; then \
	    echo "$$config: $$set_from to $$set_to ns, the same"; \
	  else echo "$$config: $$set_from to $$set_to ns, not the window"; status=1; fi; \
	done; exit $$status

# the partition's power alone, for a change that is being judged; the top counts its copies only by the partition's
# whole sign-off run under build/signoff
CHAN_TRIAL_OUT ?= $(POWER_DIR)/mbr_chan
power-chan:
	@test -f $(CHAN_DIR)/final.gds || { echo "no $(CHAN_DIR)/final.gds: make mbr_chan-final first"; exit 1; }
	$(SIGNOFF) run signoff/mbr_chan.toml --only power -j 4 --out $(CHAN_TRIAL_OUT)
	$(PYTHON3) scripts/power/power_split.py $(CHAN_TRIAL_OUT) --label mbr_chan

# The top's power counts each partition at its own run's figure, and at 0 mW without a note when that run is not in
# the build folder, so the target refuses unless the partition's run is there, has a power figure and read the GDS
# that the top's configuration names.
define power_top_guard
	@test -f $(1)/report.json || { echo "refused: no partition run in $(1), so the top would count its partitions at 0 mW"; exit 1; }
	@$(PYTHON3) -c 'import json, sys; r = json.load(open("$(1)/report.json")); \
	  sys.exit("refused: the partition run in $(1) has no power figure" if "power_mw" not in r.get("figures", {}) else \
	           0 if r.get("verdict") == "PASS" else "refused: the partition run in $(1) is " + str(r.get("verdict")) + \
	           ", and the top counts a partition only by a run that passed")'
	@$(PYTHON3) scripts/power/same_gds.py $(1)/report.json $(2)
endef

power-top:
	@test -f $(TOP_DIR)/final.gds || { echo "no $(TOP_DIR)/final.gds: make mbr_top-gds first"; exit 1; }
	$(call power_top_guard,$(CHAN_POWER_OUT),signoff/mbr_top.toml)
	$(SIGNOFF) run signoff/mbr_top.toml --only power -j 6 --out $(TOP_POWER_OUT)
	$(PYTHON3) scripts/power/power_split.py $(TOP_POWER_OUT) --label mbr_top --partition $(CHAN_POWER_OUT)

# the refusal, on a folder with no partition run
test-power-top:
	@rm -rf $(POWER_DIR)/no_partition && mkdir -p $(POWER_DIR)/no_partition
	@if $(MAKE) --no-print-directory power-top CHAN_POWER_OUT=$(POWER_DIR)/no_partition TOP_POWER_OUT=$(POWER_DIR)/no_top \
	    > $(POWER_DIR)/no_partition.log 2>&1; then echo "power-top ran without the partition's run"; exit 1; \
	  else grep -m1 '^refused' $(POWER_DIR)/no_partition.log; fi

# The same figures over the whole workload run, reported beside the window's: copies of both configurations without
# the window, the partition's power alone on the same GDS, and the top's with each copy at that figure.
WHOLE_DIR ?= $(POWER_DIR)/whole
.PHONY: power-whole
power-whole:
	@mkdir -p $(WHOLE_DIR)
	$(PYTHON3) scripts/power/whole_config.py signoff/mbr_chan.toml $(WHOLE_DIR)/mbr_chan.toml
	$(SIGNOFF) run $(WHOLE_DIR)/mbr_chan.toml --only power -j 4 --out $(WHOLE_DIR)/mbr_chan
	@$(PYTHON3) scripts/power/same_gds.py $(WHOLE_DIR)/mbr_chan/report.json signoff/mbr_top.toml $(CHAN_POWER_OUT)/report.json
	$(PYTHON3) scripts/power/whole_config.py signoff/mbr_top.toml $(WHOLE_DIR)/mbr_top.toml --partition-run $(WHOLE_DIR)/mbr_chan
	$(SIGNOFF) run $(WHOLE_DIR)/mbr_top.toml --only power -j 6 --out $(WHOLE_DIR)/mbr_top
	$(PYTHON3) scripts/power/power_split.py $(WHOLE_DIR)/mbr_chan --label "mbr_chan, whole run"
	$(PYTHON3) scripts/power/power_split.py $(WHOLE_DIR)/mbr_top --label "mbr_top, whole run" --partition $(WHOLE_DIR)/mbr_chan

# The README's tables of power by kind and unit, release 1.3 against release 1.4, over the window and the whole run,
# from the splits that the records keep in runs/excerpts.
POWER_BEFORE_CHAN := runs/excerpts/047-power_split.mbr_chan.txt
POWER_BEFORE_TOP := runs/excerpts/047-power_split.mbr_top.txt
POWER_AFTER_CHAN := runs/excerpts/051-power_split.mbr_chan.txt
POWER_AFTER_TOP := runs/excerpts/051-power_split.mbr_top.txt
.PHONY: power-tables
power-tables:
	@$(PYTHON3) scripts/power/power_table.py --title "Partition, release 1.3 and 1.4 (mW)" \
	  "window, 1.3=$(POWER_BEFORE_CHAN):2" "window, 1.4=$(POWER_AFTER_CHAN):1" \
	  "whole run, 1.3=$(POWER_BEFORE_CHAN):1" "whole run, 1.4=$(POWER_AFTER_CHAN):2"
	@echo
	@$(PYTHON3) scripts/power/power_table.py --title "Top, release 1.3 and 1.4 (mW)" \
	  "window, 1.3=$(POWER_BEFORE_TOP):2" "window, 1.4=$(POWER_AFTER_TOP):1" \
	  "whole run, 1.3=$(POWER_BEFORE_TOP):1" "whole run, 1.4=$(POWER_AFTER_TOP):2"
