ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_CHAN := $(HANDOFF_DIR)/mbr_chan
HANDOFF_TOP := $(HANDOFF_DIR)/mbr_top

HANDOFF_CHAN_FILES := $(addprefix $(HANDOFF_CHAN)/mbr_chan,.gds .lef .v .pins .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/mbr_top,.gds .lef .v .pins .spares .func.sdc .shift.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef _$(corner).latency))

.PHONY: handoff-views

handoff-views: $(HANDOFF_CHAN_FILES) $(HANDOFF_TOP_FILES)

# the partition: its flow's layout, netlist and views as they are
$(HANDOFF_CHAN)/mbr_chan.gds: $(CHAN_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHAN)/mbr_chan.v: $(CHAN_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHAN)/mbr_chan.lef: $(CHAN_VIEWS)/mbr_chan.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHAN)/mbr_chan_%.lib: $(CHAN_VIEWS)/mbr_chan_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_CHAN)/mbr_chan_%.spef: $(CHAN_VIEWS)/mbr_chan_%.lib
	@mkdir -p $(@D)
	cp $(CHAN_VIEWS)/mbr_chan_$*.spef $@

$(HANDOFF_CHAN)/mbr_chan.pins: $(CHAN_VIEW_DB) scripts/pin_order.tcl
	@mkdir -p $(@D)
	DB=$< PINS=$@ $(PNR) scripts/pin_order.tcl > $(HANDOFF_CHAN)/pins.log 2>&1 || { tail -n 20 $(HANDOFF_CHAN)/pins.log; exit 1; }

$(HANDOFF_CHAN)/mbr_chan.%.sdc: $(CHAN_VIEW_DB) constraints/mbr_chan.%.sdc scripts/handoff_sdc.tcl $(foreach corner,$(HANDOFF_CORNERS),$(CHAN_VIEWS)/mbr_chan_$(corner).lib)
	@mkdir -p $(@D)
	LEVEL=mbr_chan MODE=$* VIEW_DB=$< SPEF_DIR=$(CHAN_VIEWS) OUT=$@ $(PNR) scripts/handoff_sdc.tcl \
	  > $(HANDOFF_CHAN)/sdc_$*.log 2>&1 || { tail -n 20 $(HANDOFF_CHAN)/sdc_$*.log; exit 1; }

# the top: timing models and parasitics one corner per session, like the partition's, from the
# functional constraints less drivers and case analysis, with scan_clk defined
$(HANDOFF_TOP)/views.inputs: $(TOP_DIR)/6_eco.odb FORCE
	$(call top_inputs,$< $(CHAN_VIEW_FILES) constraints/mbr_top.func.sdc constraints/mbr_top.view.sdc \
	  flow/mbr_top/views.tcl,$(PNR))

$(HANDOFF_TOP)/views.sdc: $(HANDOFF_TOP)/views.inputs
	grep -v -e set_driving_cell -e set_case_analysis constraints/mbr_top.func.sdc > $@
	cat constraints/mbr_top.view.sdc >> $@

$(HANDOFF_TOP)/mbr_top_%.lib $(HANDOFF_TOP)/mbr_top_%.spef $(HANDOFF_TOP)/mbr_top_%.latency &: $(HANDOFF_TOP)/views.sdc
	$(call top_run,VIEW_DB=$(TOP_DIR)/6_eco.odb VIEW_SDC=$< VIEW_DIR=$(HANDOFF_TOP) VIEW_CORNER=$* \
	  CHAN_VIEWS=$(CHAN_VIEWS) $(PNR) flow/mbr_top/views.tcl,$(HANDOFF_TOP)/views_$*.log)

$(HANDOFF_TOP)/mbr_top.lef: $(TOP_DIR)/6_eco.odb $(CHAN_VIEWS)/mbr_chan.lef flow/mbr_top/abstract.tcl
	$(call top_run,VIEW_DB=$< CHAN_VIEWS=$(CHAN_VIEWS) LEF=$@ $(PNR) flow/mbr_top/abstract.tcl,$(HANDOFF_TOP)/abstract.log)

$(HANDOFF_TOP)/mbr_top.gds: $(TOP_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/mbr_top.v: $(TOP_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

# the spare cells that a metal-only change may use, with their places
$(HANDOFF_TOP)/mbr_top.spares: $(TOP_DIR)/final.def $(TOP_DIR)/1_synth.v scripts/spare_cells.py
	@mkdir -p $(@D)
	$(PYTHON3) scripts/spare_cells.py $< --netlist $(TOP_DIR)/1_synth.v --list $@ > $(HANDOFF_TOP)/spares.log \
	  || { cat $(HANDOFF_TOP)/spares.log; exit 1; }

$(HANDOFF_TOP)/mbr_top.pins: $(TOP_DIR)/6_eco.odb scripts/pin_order.tcl
	$(call top_run,DB=$< PINS=$@ $(PNR) scripts/pin_order.tcl,$(HANDOFF_TOP)/pins.log)

$(HANDOFF_TOP)/mbr_top.%.sdc: $(TOP_DIR)/6_eco.odb constraints/mbr_top.%.sdc scripts/handoff_sdc.tcl $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/mbr_top_$(corner).spef)
	$(call top_run,LEVEL=mbr_top MODE=$* VIEW_DB=$< CHAN_VIEWS=$(CHAN_VIEWS) SPEF_DIR=$(HANDOFF_TOP) OUT=$@ \
	  $(PNR) scripts/handoff_sdc.tcl,$(HANDOFF_TOP)/sdc_$*.log)
