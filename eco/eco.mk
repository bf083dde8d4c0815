# Release 1.3: a metal-only change at the top on release 1.2's database (Integration chapter,
# section Metal-only changes). The frozen design (rtl/, tb/, constraints/, flow/) rebuilds release
# 1.2; the change's RTL, reference model and testbench are patches applied here to copies, and
# the change itself is a script on the routed top.

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched

# the frozen sources copied and patched; redone when a source or a patch changes
$(ECO_SRC)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*.sv tb/*.svh) $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch_file || exit 1; \
	done
	touch $@

ECO_TOP_DIR ?= $(ECO_DIR)/mbr_top

# synthesis of the patched RTL, as the top's own, for the change's equivalence check
$(ECO_TOP_DIR)/1_synth.inputs: $(ECO_SRC)/patched $(CHAN_VIEWS)/mbr_chan_SS.lib FORCE
	$(call top_inputs,$(ECO_RTL) $(CHAN_VIEWS)/mbr_chan_SS.lib constraints/mbr_top.func.sdc tools/synth.tcl,$(SYNTH) $(TOP_SYNTH_OPTIONS))

$(ECO_TOP_DIR)/1_synth.v: $(ECO_TOP_DIR)/1_synth.inputs
	rm -rf $(ECO_TOP_DIR)/1_synth.stages
	$(call top_run,$(SYNTH) $(TOP_SYNTH_OPTIONS) -netlist $@ -reports $(ECO_TOP_DIR)/reports \
	  -stages $(ECO_TOP_DIR)/1_synth.stages $(ECO_RTL),$(ECO_TOP_DIR)/logs/1_synth.log)

# Release 1.2's rebuilt top, checked against the release build's GDS (run 042) before the change
# starts from its routed database
ECO_START_GDS_SHA256 := f388cd93614b5d85ea659a7fa97dd973bb895b4cbc567bcd40b350312ea4e107

$(ECO_TOP_DIR)/start.inputs: $(TOP_DIR)/final.gds $(TOP_DIR)/6_eco.odb FORCE
	$(call top_inputs,$(TOP_DIR)/final.gds $(TOP_DIR)/6_eco.odb,release 1.2 start)

$(ECO_TOP_DIR)/start.odb: $(ECO_TOP_DIR)/start.inputs
	@echo "$(ECO_START_GDS_SHA256)  $(TOP_DIR)/final.gds" | sha256sum --check --quiet || \
	  { echo "the rebuilt top's final.gds differs from release 1.2's"; exit 1; }
	@echo "$(TOP_DIR)/final.gds has release 1.2's checksum"
	cp $(TOP_DIR)/6_eco.odb $@

# The change on the routed database: spare cells joined, the changed nets routed again. Its
# database takes the name of the flow's last stage, so that the hand-off views read it.
$(ECO_TOP_DIR)/change.inputs: $(ECO_TOP_DIR)/start.odb FORCE
	$(call top_inputs,$< $(TOP_DIR)/reports/scan_chains.txt $(TOP_FLOW) eco/change.tcl,$(PNR))

$(ECO_TOP_DIR)/6_eco.odb $(ECO_TOP_DIR)/final.def $(ECO_TOP_DIR)/final.v $(ECO_TOP_DIR)/final.spef \
  $(ECO_TOP_DIR)/spares_used.txt $(ECO_TOP_DIR)/reports/scan_chains.txt &: $(ECO_TOP_DIR)/change.inputs
	$(call top_run,BUILD_DIR=$(ECO_TOP_DIR) START_DIR=$(TOP_DIR) CHAN_VIEWS=$(CHAN_VIEWS) $(PNR) eco/change.tcl,\
	  $(ECO_TOP_DIR)/logs/7_change.log)

# layout merged with the partition's
$(ECO_TOP_DIR)/final.inputs: $(ECO_TOP_DIR)/final.def $(CHAN_DIR)/final.gds $(CHAN_VIEWS)/mbr_chan.lef FORCE
	$(call top_inputs,$(ECO_TOP_DIR)/final.def $(CHAN_DIR)/final.gds $(CHAN_VIEWS)/mbr_chan.lef flow/mbr_top/gds.py,$(KLAYOUT))

$(ECO_TOP_DIR)/final.gds: $(ECO_TOP_DIR)/final.inputs
	$(call top_run,$(KLAYOUT) -rd def_file=$(ECO_TOP_DIR)/final.def -rd gds_file=$@ -rd chan_lef=$(CHAN_VIEWS)/mbr_chan.lef \
	  -rd chan_gds=$(CHAN_DIR)/final.gds -r flow/mbr_top/gds.py,$(ECO_TOP_DIR)/logs/final_gds.log)

.PHONY: eco-change eco-gds
eco-change: $(ECO_TOP_DIR)/6_eco.odb
eco-gds: $(ECO_TOP_DIR)/final.gds $(ECO_TOP_DIR)/1_synth.v

include eco/project_checks.mk

include eco/checks.mk
include eco/bench.mk

# the changed top's sign-off output, which the project's checks read
ECO_OUT ?= build/signoff/mbr_top-eco
ECO_CHECKS_DIR ?= $(ECO_DIR)/checks

.PHONY: eco-rerouted eco-check-flat eco-check-xtalk eco-check-clocks eco-xtalk-hold-pins eco-xcheck eco-ir-sweep \
        eco-worst-paths eco-checks

# nets whose routing differs from the start's, against the change's own list
eco-rerouted: $(ECO_TOP_DIR)/final.def
	@mkdir -p $(ECO_CHECKS_DIR)
	$(PYTHON3) scripts/rerouted_nets.py $(TOP_DIR)/final.def $(ECO_TOP_DIR)/final.def \
	  --changed $(ECO_TOP_DIR)/changed_nets.txt --report $(ECO_CHECKS_DIR)/rerouted_nets.txt

# flat timing, crosstalk and clocks of the changed top, as for release 1.2
eco-check-flat eco-check-xtalk eco-check-clocks eco-xtalk-hold-pins eco-worst-paths:
	$(MAKE) --no-print-directory $(subst eco-,,$@) TOP_OUT=$(ECO_OUT) CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  WORST_DIR=$(ECO_DIR)/worst

# four states from reset on the patched RTL
eco-xcheck: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory xcheck XCHECK_RTL="$(ECO_RTL) models/fakeregfile_128x64.sv" XCHECK_DIR=$(ECO_DIR)/xcheck

# the drop sweep over both bump maps on the changed layout
ECO_IR_SWEEP_DIR ?= $(ECO_DIR)/ir_sweep
eco-ir-sweep: $(ECO_TOP_DIR)/final.def
	@mkdir -p $(ECO_IR_SWEEP_DIR)
	@test -f build/signoff/mbr_chan/report.json || \
	  { echo "eco-ir-sweep: no sign-off run of the partition, whose power the top's ir check takes"; exit 1; }
	$(PYTHON3) scripts/ir_sweep.py --config signoff/mbr_top_eco.toml --bumps $(TOP_DIR)/reports/bumps.txt \
	  --def $(ECO_TOP_DIR)/final.def --die 213.246,250.02,129.276,112.05 --out $(ECO_IR_SWEEP_DIR) \
	  --parallel $(IR_SWEEP_PARALLEL) --cores 1 > $(ECO_IR_SWEEP_DIR)/sweep.txt; status=$$?; \
	  cat $(ECO_IR_SWEEP_DIR)/sweep.txt; exit $$status

# current of each bump and on the M8 and M9 straps of the changed layout, from its sweep's unmoved maps
.PHONY: eco-ir-currents
eco-ir-currents:
	$(MAKE) --no-print-directory ir-currents IR_SWEEP_DIR=$(ECO_IR_SWEEP_DIR) IR_CURRENTS_DEF=$(ECO_TOP_DIR)/final.def
include eco/handoff.mk
