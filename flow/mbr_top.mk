ifeq ($(origin SYNTH),undefined)
include tools/tools.mk
endif

TOP_DIR ?= build/mbr_top
CHAN_DIR ?= build/mbr_chan
CHAN_VIEWS ?= build/mbr_chan_views
CHAN_VIEW_DB ?= $(CHAN_DIR)/3_place.odb
TOP_RTL ?= rtl/mbr_pkg.sv $(sort $(filter-out rtl/mbr_pkg.sv,$(wildcard rtl/*.sv)))
TOP_SDC := constraints/mbr_top.func.sdc constraints/mbr_top.shift.sdc
TOP_FLOW := $(sort $(wildcard flow/common/*.tcl)) flow/mbr_top/setup.tcl $(TOP_SDC) $(PNR_HOOK_FILES)
CHAN_VIEW_FILES := $(CHAN_VIEWS)/mbr_chan.lef $(foreach corner,SS TT FF,$(CHAN_VIEWS)/mbr_chan_$(corner).lib)
CHAN_LATENCY_FILES := $(foreach corner,SS TT FF,$(CHAN_VIEWS)/mbr_chan_$(corner).latency)
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
SRAM_VIEWS ?= build/sram_views
SRAM_VIEW_FILES := $(foreach corner,SS TT FF,$(SRAM_VIEWS)/fakeregfile_128x64_$(corner).lib)
TOP_FLOW += $(SRAM_VIEW_FILES)
TOP_PNR = BUILD_DIR=$(TOP_DIR) CHAN_VIEWS=$(CHAN_VIEWS) SRAM_VIEWS=$(SRAM_VIEWS) $(PNR)

# the partition and the sram enter as their slow views, both after the cells
TOP_SYNTH_OPTIONS = -top mbr_top -vt "R L SL" -sdc constraints/mbr_top.func.sdc \
  -lib $(CHAN_VIEWS)/mbr_chan_SS.lib -lib $(SRAM_VIEWS)/fakeregfile_128x64_SS.lib

.PHONY: mbr_chan-views sram-views mbr_top-synth mbr_top-floorplan mbr_top-place-global mbr_top-scan mbr_top-place mbr_top-cts mbr_top-route mbr_top-eco mbr_top-gds \
        early-mbr_top mbr_top-clean FORCE
.DELETE_ON_ERROR:

mbr_chan-views: $(CHAN_VIEW_FILES)
sram-views: $(SRAM_VIEW_FILES)
mbr_top-synth: $(TOP_DIR)/1_synth.v
mbr_top-floorplan: $(TOP_DIR)/2_floorplan.odb
mbr_top-place-global: $(TOP_DIR)/3_place_global.odb
mbr_top-scan: $(TOP_DIR)/3_scan.odb
mbr_top-place: $(TOP_DIR)/3_place.odb
mbr_top-cts: $(TOP_DIR)/4_cts.odb
mbr_top-route: $(TOP_DIR)/5_route.odb
mbr_top-eco: $(TOP_DIR)/6_eco.odb
mbr_top-gds: $(TOP_DIR)/final.gds

mbr_top-clean:
	rm -rf $(TOP_DIR)

# A stage's .inputs file is rewritten only when the content of its inputs or its command
# changes, so that a stage is redone for a real change and not for a new time stamp.
define top_inputs
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage's run, its log kept and its tail shown on failure
define top_run
	@mkdir -p $(dir $(2))
	$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# the sram's corner views, scaled from its typical view by the kit's own spread
$(SRAM_VIEW_FILES) &: scripts/sram_views.py $(SRAM_LIB)
	@mkdir -p $(SRAM_VIEWS)
	python3 scripts/sram_views.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(SRAM_LIB) $(SRAM_VIEWS)

# partition views, one corner per session, from the functional constraints without drivers and
# with the scan arcs
$(CHAN_VIEWS)/views.inputs: $(CHAN_VIEW_DB) FORCE
	$(call top_inputs,$< constraints/mbr_chan.func.sdc constraints/mbr_chan.view.sdc flow/mbr_chan/views.tcl \
	  flow/mbr_chan/abstract.py,$(PNR))

$(CHAN_VIEWS)/views.sdc: $(CHAN_VIEWS)/views.inputs
	grep -v -e set_driving_cell -e set_case_analysis constraints/mbr_chan.func.sdc > $@
	cat constraints/mbr_chan.view.sdc >> $@

$(CHAN_VIEWS)/mbr_chan.lef: $(CHAN_VIEWS)/mbr_chan.raw.lef $(CHAN_DIR)/final.def flow/mbr_chan/abstract.py
	python3 flow/mbr_chan/abstract.py $< $(CHAN_DIR)/final.def $@

$(CHAN_VIEWS)/mbr_chan.raw.lef $(CHAN_VIEWS)/mbr_chan_SS.lib $(CHAN_VIEWS)/mbr_chan_SS.latency &: $(CHAN_VIEWS)/views.sdc
	$(call top_run,VIEW_DB=$(CHAN_VIEW_DB) VIEW_SDC=$< VIEW_DIR=$(CHAN_VIEWS) VIEW_CORNER=SS VIEW_LEF=1 \
	  $(PNR) flow/mbr_chan/views.tcl,$(CHAN_VIEWS)/views_SS.log)

$(CHAN_VIEWS)/mbr_chan_%.lib $(CHAN_VIEWS)/mbr_chan_%.latency: $(CHAN_VIEWS)/views.sdc
	$(call top_run,VIEW_DB=$(CHAN_VIEW_DB) VIEW_SDC=$< VIEW_DIR=$(CHAN_VIEWS) VIEW_CORNER=$* VIEW_LEF=0 \
	  $(PNR) flow/mbr_chan/views.tcl,$(CHAN_VIEWS)/views_$*.log)

# synthesis
$(TOP_DIR)/1_synth.inputs: $(CHAN_VIEWS)/mbr_chan_SS.lib $(SRAM_VIEW_FILES) FORCE
	$(call top_inputs,$(TOP_RTL) $< $(SRAM_VIEW_FILES) constraints/mbr_top.func.sdc tools/synth.tcl,$(SYNTH) $(TOP_SYNTH_OPTIONS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/1_synth.inputs
	rm -rf $(TOP_DIR)/1_synth.stages
	$(call top_run,$(SYNTH) $(TOP_SYNTH_OPTIONS) -netlist $@ -reports $(TOP_DIR)/reports \
	  -stages $(TOP_DIR)/1_synth.stages $(TOP_RTL),$(TOP_DIR)/logs/1_synth.log)

# floorplan, macros, pins, scan swap and power grid
$(TOP_DIR)/2_floorplan.inputs: $(TOP_DIR)/1_synth.v $(CHAN_VIEW_FILES) FORCE
	$(call top_inputs,$(TOP_DIR)/1_synth.v $(CHAN_VIEW_FILES) $(TOP_FLOW) \
	  $(addprefix flow/mbr_top/,floorplan.tcl macros.tcl pins.tcl pdn.tcl),$(PNR))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/2_floorplan.inputs
	$(call top_run,$(TOP_PNR) flow/mbr_top/floorplan.tcl,$(TOP_DIR)/logs/2_floorplan.log)

# global placement
$(TOP_DIR)/3_place_global.inputs: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call top_inputs,$< $(TOP_FLOW) flow/mbr_top/place_global.tcl,$(PNR))

$(TOP_DIR)/3_place_global.odb: $(TOP_DIR)/3_place_global.inputs
	$(call top_run,$(TOP_PNR) flow/mbr_top/place_global.tcl,$(TOP_DIR)/logs/3_place_global.log)

# scan chains by location
$(TOP_DIR)/3_scan.inputs: $(TOP_DIR)/3_place_global.odb FORCE
	$(call top_inputs,$< $(TOP_FLOW) flow/mbr_top/scan.tcl,$(PNR))

$(TOP_DIR)/3_scan.odb $(TOP_DIR)/3_scan.v &: $(TOP_DIR)/3_scan.inputs
	$(call top_run,$(TOP_PNR) flow/mbr_top/scan.tcl,$(TOP_DIR)/logs/3_scan.log)

# detailed placement with timing repair
$(TOP_DIR)/3_place.inputs: $(TOP_DIR)/3_scan.odb FORCE
	$(call top_inputs,$< $(TOP_FLOW) flow/mbr_top/place.tcl flow/mbr_top/spares.tcl,$(PNR))

$(TOP_DIR)/3_place.odb $(TOP_DIR)/3_place.def &: $(TOP_DIR)/3_place.inputs
	$(call top_run,$(TOP_PNR) flow/mbr_top/place.tcl,$(TOP_DIR)/logs/3_place.log)

# clock trees, balanced to the partitions' registers behind their pins, with timing repair
$(TOP_DIR)/4_cts.inputs: $(TOP_DIR)/3_place.odb $(CHAN_LATENCY_FILES) FORCE
	$(call top_inputs,$< $(CHAN_LATENCY_FILES) $(TOP_FLOW) flow/mbr_top/cts.tcl flow/mbr_top/hold_buffers.tcl,$(PNR))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/4_cts.inputs
	$(call top_run,$(TOP_PNR) flow/mbr_top/cts.tcl,$(TOP_DIR)/logs/4_cts.log)

# global and detailed routing with repair on the global routes
$(TOP_DIR)/5_route.inputs: $(TOP_DIR)/4_cts.odb FORCE
	$(call top_inputs,$< $(TOP_FLOW) flow/mbr_top/route.tcl,$(PNR))

$(TOP_DIR)/5_route.odb: $(TOP_DIR)/5_route.inputs
	$(call top_run,$(TOP_PNR) flow/mbr_top/route.tcl,$(TOP_DIR)/logs/5_route.log)

# repair on extracted wires, the changed nets routed again, fill, and the routed DEF ahead of any
# extraction
$(TOP_DIR)/6_eco.inputs: $(TOP_DIR)/5_route.odb FORCE
	$(call top_inputs,$< $(TOP_FLOW) flow/mbr_top/eco.tcl flow/mbr_top/hold_buffers.tcl flow/mbr_top/hold_pads.txt,$(PNR))

$(TOP_DIR)/6_eco.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v &: $(TOP_DIR)/6_eco.inputs
	$(call top_run,$(TOP_PNR) flow/mbr_top/eco.tcl,$(TOP_DIR)/logs/6_eco.log)

# layout merged with the partition's
$(TOP_DIR)/final.inputs: $(TOP_DIR)/final.def $(CHAN_DIR)/final.gds $(CHAN_VIEWS)/mbr_chan.lef FORCE
	$(call top_inputs,$(TOP_DIR)/final.def $(CHAN_DIR)/final.gds $(CHAN_VIEWS)/mbr_chan.lef flow/mbr_top/gds.py,$(KLAYOUT))

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.inputs
	$(call top_run,$(KLAYOUT) -rd def_file=$(TOP_DIR)/final.def -rd gds_file=$@ -rd chan_lef=$(CHAN_VIEWS)/mbr_chan.lef \
	  -rd chan_gds=$(CHAN_DIR)/final.gds -r flow/mbr_top/gds.py,$(TOP_DIR)/logs/final_gds.log)

# signoff's early run reads the placed DEF
early-mbr_top: $(TOP_DIR)/3_place.def
