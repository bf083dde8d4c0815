ifeq ($(origin SYNTH),undefined)
include tools/tools.mk
endif

CHAN_DIR ?= build/mbr_chan
# the top takes its views of the partition from the routed database
CHAN_VIEW_DB ?= $(CHAN_DIR)/6_eco.odb
CHAN_RTL := $(shell tclsh flow/common/rtl_files.tcl mbr_chan $(wildcard rtl/*.sv))
CHAN_SDC := constraints/mbr_chan.func.sdc constraints/mbr_chan.shift.sdc
CHAN_FLOW := $(sort $(wildcard flow/common/*.tcl)) flow/mbr_chan/setup.tcl $(CHAN_SDC) $(PNR_HOOK_FILES)
CHAN_CLOCKS := core_clk rx_clk tx_clk scan_clk
KLAYOUT ?= klayout -zz

# parameter overrides for synthesis trials, as NAME=VALUE
CHAN_PARAMS ?=
CHAN_SYNTH_OPTIONS = -top mbr_chan -vt "R L SL" -sdc constraints/mbr_chan.func.sdc $(addprefix -param ,$(CHAN_PARAMS))

CHAN_SLOW_LIBS := $(foreach flavor,RVT LVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*)))

.PHONY: mbr_chan-synth mbr_chan-floorplan mbr_chan-place-global mbr_chan-scan mbr_chan-place \
        mbr_chan-cts mbr_chan-route mbr_chan-eco mbr_chan-gds mbr_chan-final \
        mbr_chan-checks mbr_chan-equiv ci-mbr_chan mbr_chan-clean FORCE
.DELETE_ON_ERROR:

mbr_chan-synth: $(CHAN_DIR)/1_synth.v
mbr_chan-floorplan: $(CHAN_DIR)/2_floorplan.odb
mbr_chan-place-global: $(CHAN_DIR)/3_place_global.odb
mbr_chan-scan: $(CHAN_DIR)/3_scan.odb
mbr_chan-place: $(CHAN_DIR)/3_place.odb
mbr_chan-cts: $(CHAN_DIR)/4_cts.odb
mbr_chan-route: $(CHAN_DIR)/5_route.odb
mbr_chan-eco: $(CHAN_DIR)/6_eco.odb
mbr_chan-gds: $(CHAN_DIR)/final.gds
mbr_chan-final: mbr_chan-gds mbr_chan-views
mbr_chan-checks: $(CHAN_DIR)/reports/checks.txt
mbr_chan-equiv: $(CHAN_DIR)/equiv.pass

# continuous integration: through global placement and the scan stitch, with the design checks
# and the proof of the stitched netlist against the RTL
ci-mbr_chan: mbr_chan-checks mbr_chan-equiv

mbr_chan-clean:
	rm -rf $(CHAN_DIR)

# A stage's .inputs file is rewritten only when the content of its inputs or its command
# changes, so that a stage is redone for a real change and not for a new time stamp.
define chan_inputs
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage's run, its log kept and its tail shown on failure
define chan_run
	@mkdir -p $(CHAN_DIR)/logs
	BUILD_DIR=$(CHAN_DIR) $(1) > $(CHAN_DIR)/logs/$(2).log 2>&1 || { tail -n 30 $(CHAN_DIR)/logs/$(2).log; exit 1; }
endef

# synthesis
$(CHAN_DIR)/1_synth.inputs: FORCE
	$(call chan_inputs,$(CHAN_RTL) constraints/mbr_chan.func.sdc tools/synth.tcl,$(SYNTH) $(CHAN_SYNTH_OPTIONS))

$(CHAN_DIR)/1_synth.v: $(CHAN_DIR)/1_synth.inputs
	rm -rf $(CHAN_DIR)/1_synth.stages
	$(call chan_run,$(SYNTH) $(CHAN_SYNTH_OPTIONS) -netlist $@ -reports $(CHAN_DIR)/reports -stages $(CHAN_DIR)/1_synth.stages $(CHAN_RTL),1_synth)

# floorplan, pins, power grid and scan swap
$(CHAN_DIR)/2_floorplan.inputs: $(CHAN_DIR)/1_synth.v FORCE
	$(call chan_inputs,$< $(CHAN_FLOW) flow/mbr_chan/floorplan.tcl flow/mbr_chan/pins.tcl flow/mbr_chan/pdn.tcl,$(PNR_CHECKED))

$(CHAN_DIR)/2_floorplan.odb: $(CHAN_DIR)/2_floorplan.inputs
	$(call chan_run,$(PNR_CHECKED) flow/mbr_chan/floorplan.tcl,2_floorplan)

# global placement
$(CHAN_DIR)/3_place_global.inputs: $(CHAN_DIR)/2_floorplan.odb FORCE
	$(call chan_inputs,$< $(CHAN_FLOW) flow/mbr_chan/place_global.tcl,$(PNR_CHECKED))

$(CHAN_DIR)/3_place_global.odb: $(CHAN_DIR)/3_place_global.inputs
	$(call chan_run,$(PNR_CHECKED) flow/mbr_chan/place_global.tcl,3_place_global)

# scan chains by location
$(CHAN_DIR)/3_scan.inputs: $(CHAN_DIR)/3_place_global.odb FORCE
	$(call chan_inputs,$< $(CHAN_FLOW) flow/mbr_chan/scan.tcl,$(PNR_CHECKED))

$(CHAN_DIR)/3_scan.odb $(CHAN_DIR)/3_scan.v $(CHAN_DIR)/3_scan.def &: $(CHAN_DIR)/3_scan.inputs
	$(call chan_run,$(PNR_CHECKED) flow/mbr_chan/scan.tcl,3_scan)

# unconstrained endpoints, macros and supplies on the stitched design
$(CHAN_DIR)/checks.inputs: $(CHAN_DIR)/3_scan.odb FORCE
	$(call chan_inputs,$< $(CHAN_FLOW) flow/mbr_chan/checks.tcl,$(PNR))

$(CHAN_DIR)/reports/checks.txt: $(CHAN_DIR)/checks.inputs
	$(call chan_run,$(PNR) flow/mbr_chan/checks.tcl,checks)

# detailed placement with timing repair
$(CHAN_DIR)/3_place.inputs: $(CHAN_DIR)/3_scan.odb FORCE
	$(call chan_inputs,$< $(CHAN_FLOW) flow/mbr_chan/place.tcl,$(PNR))

$(CHAN_DIR)/3_place.odb $(CHAN_DIR)/3_place.def &: $(CHAN_DIR)/3_place.inputs
	$(call chan_run,$(PNR) flow/mbr_chan/place.tcl,3_place)

# clock trees, then setup and hold repair on the propagated clocks
$(CHAN_DIR)/4_cts.inputs: $(CHAN_DIR)/3_place.odb FORCE
	$(call chan_inputs,$< $(CHAN_FLOW) flow/mbr_chan/cts.tcl,$(PNR))

$(CHAN_DIR)/4_cts.odb: $(CHAN_DIR)/4_cts.inputs
	$(call chan_run,$(PNR) flow/mbr_chan/cts.tcl,4_cts)

# global and detailed routing with repair on the global routes
$(CHAN_DIR)/5_route.inputs: $(CHAN_DIR)/4_cts.odb FORCE
	$(call chan_inputs,$< $(CHAN_FLOW) flow/mbr_chan/route.tcl,$(PNR))

$(CHAN_DIR)/5_route.odb: $(CHAN_DIR)/5_route.inputs
	$(call chan_run,$(PNR) flow/mbr_chan/route.tcl,5_route)

# repair on extracted wires, the changed nets routed again, fill, and the routed DEF ahead of any
# extraction
$(CHAN_DIR)/6_eco.inputs: $(CHAN_DIR)/5_route.odb FORCE
	$(call chan_inputs,$< $(CHAN_FLOW) flow/mbr_chan/eco.tcl,$(PNR))

$(CHAN_DIR)/6_eco.odb $(CHAN_DIR)/final.def $(CHAN_DIR)/final.v &: $(CHAN_DIR)/6_eco.inputs
	$(call chan_run,$(PNR) flow/mbr_chan/eco.tcl,6_eco)

# layout, streamed from the routed DEF with the cells kept as instances
$(CHAN_DIR)/final.inputs: $(CHAN_DIR)/final.def FORCE
	$(call chan_inputs,$< flow/mbr_chan/gds.py,$(KLAYOUT))

$(CHAN_DIR)/final.gds: $(CHAN_DIR)/final.inputs
	$(call chan_run,$(KLAYOUT) -rd def_file=$(CHAN_DIR)/final.def -rd gds_file=$@ -r flow/mbr_chan/gds.py,final_gds)

# equivalence of the stitched netlist with the RTL, scan outputs removed and scan_en held at 0
CHAN_EQUIV_OPTIONS = -top mbr_chan $(addprefix -clock ,$(CHAN_CLOCKS)) -constant scan_en=0 -remove scan_out \
  $(addprefix -param ,$(CHAN_PARAMS)) $(addprefix -lib ,$(CHAN_SLOW_LIBS))

$(CHAN_DIR)/equiv.inputs: $(CHAN_DIR)/3_scan.v FORCE
	$(call chan_inputs,$< $(CHAN_DIR)/1_synth.v $(CHAN_RTL) $(EQUIV_FILES),$(EQUIV) $(CHAN_EQUIV_OPTIONS))

$(CHAN_DIR)/equiv.pass: $(CHAN_DIR)/equiv.inputs
	$(call chan_run,$(EQUIV) $(CHAN_EQUIV_OPTIONS) -netlist $(CHAN_DIR)/3_scan.v -stages $(CHAN_DIR)/1_synth.stages -work $(CHAN_DIR)/equiv $(CHAN_RTL),equiv)
	echo pass > $@
