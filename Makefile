include tools/tools.mk
include flow/mbr_chan.mk
include flow/mbr_top.mk
include flow/handoff.mk
include tb/tb.mk
include tb/chan.mk
include formal/formal.mk
include tests/tests.mk
include scripts/scripts.mk
include scripts/handoff.mk
include scripts/power/power.mk

SIGNOFF ?= signoff

.DEFAULT_GOAL := all

.PHONY: all signoff release ci-signoff-mbr_chan ci-signoff-mbr_top ci-early-mbr_chan ci-early-mbr_top ci-check-floorplan pictures

all: mbr_chan-place mbr_top-place

# Both levels from a clean checkout to GDS, the sign-off command on each level in turn (the
# top's check of levels reads the partition's run), then the project's own checks. Every step
# runs, and the target fails if any did. The drop sweep, a hundred runs of the ir check, goes
# on beside the rest once the partition's run has given the power of its copies.
SIGNOFF_CORES ?= 6
define signoff_steps
	$(SIGNOFF) run signoff/mbr_chan.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory ir-sweep > build/ir_sweep.log 2>&1 & sweep=$$!; \
	$(SIGNOFF) run signoff/mbr_top.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory -k check-flat check-xtalk check-clocks check-cells test-checks test-check-flat-edges || status=1; \
	$(MAKE) --no-print-directory -k scan-mbr_chan scan-mbr_top scan-mbr_chan-final scan-mbr_top-final xcheck xcheck-core-reset || status=1; \
	$(MAKE) --no-print-directory -k worst-paths spare-cells || status=1; \
	$(MAKE) --no-print-directory -k bench bench-chan test-bench-faults bench-mutants || status=1; \
	$(MAKE) --no-print-directory -k power-window power-whole test-power-top || status=1;
endef
define sweep_end
	wait $$sweep || status=1; \
	cat build/ir_sweep.log; \
	$(MAKE) --no-print-directory ir-currents || status=1;
endef

signoff: mbr_chan-final mbr_top-gds
	@status=0; \
	$(signoff_steps) \
	$(sweep_end) \
	exit $$status

# Release: the whole build with its checks, the hand-off views and their integration check, and
# the sign-off command's release bars at both levels, which leave nothing open. The drop sweep
# ends last.
.PHONY: release
release: mbr_chan-final mbr_top-gds
	@status=0; \
	$(signoff_steps) \
	$(MAKE) --no-print-directory handoff handoff-check test-handoff-check || status=1; \
	$(SIGNOFF) run signoff/mbr_chan.toml --release -j $(SIGNOFF_CORES) || status=1; \
	$(SIGNOFF) run signoff/mbr_top.toml --release -j $(SIGNOFF_CORES) || status=1; \
	$(sweep_end) \
	exit $$status

# What chip integration takes: both levels' views, the black boxes of the neighbours, and a list
# of every file with its checksum and the commit it was built from
.PHONY: handoff
handoff: handoff-views handoff-black-boxes
	@commit="$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" && \
	cd $(HANDOFF_DIR) && find . -type f ! -name '*.log' ! -name '*.inputs' ! -name MANIFEST | sort | \
	  { echo "# hand-off views of jhelum-mbr, commit $$commit"; xargs sha256sum; } > MANIFEST
	@echo "handoff: $$(grep -c -v '^#' $(HANDOFF_DIR)/MANIFEST) files in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST"

# continuous integration: every step runs, its log in build/ci, and the target fails if any did
CI_STEPS := signoff-mbr_chan:ci-signoff-mbr_chan signoff-mbr_top:ci-signoff-mbr_top flow-mbr_chan:ci-mbr_chan \
  early-mbr_chan:ci-early-mbr_chan early-mbr_top:ci-early-mbr_top check-floorplan:ci-check-floorplan \
  checks-fail-once:test-checks scan-shift:scan-mbr_chan+scan-mbr_top xcheck:xcheck+xcheck-core-reset bench-starts:bench-starts \
  bench-proofs:bench-proofs bench-counters:bench-counters bench-rules:bench+bench-chan+test-bench-faults+bench-mutants \
  power-window:power-window

.PHONY: ci
ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  name=$${step%%:*}; targets=$$(echo $${step#*:} | tr + ' '); start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$targets > build/ci/$$name.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$name ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$name ($$(( $$(date +%s) - start )) s)"; tail -n 40 build/ci/$$name.log; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

ci-signoff-mbr_chan:
	$(SIGNOFF) run signoff/mbr_chan.toml --only lock,design,bench,mutants,coverage

ci-signoff-mbr_top:
	$(SIGNOFF) run signoff/mbr_top.toml --only lock,design,bench,mutants,coverage

ci-early-mbr_chan: build/mbr_chan/3_scan.def
	$(SIGNOFF) run signoff/mbr_chan.toml --early build/mbr_chan/3_scan.def

ci-early-mbr_top: build/mbr_top/3_place.def
	$(SIGNOFF) run signoff/mbr_top.toml --early build/mbr_top/3_place.def

ci-check-floorplan: build/mbr_chan/3_scan.odb build/mbr_top/3_place.odb
	LEVEL=mbr_chan DB=build/mbr_chan/3_scan.odb $(PNR) scripts/check_floorplan.tcl
	LEVEL=mbr_top DB=build/mbr_top/3_place.odb $(PNR) scripts/check_floorplan.tcl

# layout pictures of the routed levels, committed under doc/images
pictures: build/mbr_chan/final.def build/mbr_top/final.def
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=build/mbr_chan/final.def PNG=doc/images/mbr_chan_routed.png openroad -exit -no_init scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=build/mbr_top/final.def PNG=doc/images/mbr_top_routed.png \
	  LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef build/mbr_chan_views/mbr_chan.lef" openroad -exit -no_init scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/grid_picture.py --def build/mbr_top/final.def --bumps build/mbr_top/reports/bumps.txt \
	  --die 213.246,250.02,129.276,112.05 --macro fakeregfile_128x64=8.36,33.6 --macro mbr_chan=100.224,48.384 \
	  --png doc/images/mbr_top_upper_grid.png
	$(PYTHON_EXE) scripts/spare_picture.py --def build/mbr_top/final.def \
	  $(foreach flavor,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef build/mbr_chan_views/mbr_chan.lef \
	  --die 213.246,250.02,129.276,112.05 --png doc/images/mbr_top_spares.png
	$(PYTHON_EXE) scripts/spare_picture.py --def build/mbr_top/final.def \
	  $(foreach flavor,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef --lef build/mbr_chan_views/mbr_chan.lef \
	  --die 213.246,250.02,129.276,112.05 --gates --png doc/images/mbr_top_gates.png
