ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif

CHAN_BENCH_DIR ?= build/tb_chan
CHAN_BENCH_TOP := mbr_chan_tb
CHAN_BENCH_FILE := tb/mbr_chan_tb.sv
CHAN_BENCH_RTL_DIR ?= rtl
CHAN_BENCH_RTL = $(shell tclsh flow/common/rtl_files.tcl mbr_chan $(wildcard $(CHAN_BENCH_RTL_DIR)/*.sv))
CHAN_BENCH_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)

# the design places the partition at RX_FIFO_DEPTH 12, and 8 is the smallest depth allowed
CHAN_BENCH_DEPTHS ?= 12 8
CHAN_BENCH_SEEDS ?= 1 2 3

VERILATOR ?= verilator
CHAN_VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS)

.PHONY: bench-chan bench-chan-verilator FORCE

# the file list is rewritten only when it changes, so that a build follows a change of CHAN_BENCH_RTL_DIR
$(CHAN_BENCH_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' --timescale 1ns/1ps $(CHAN_BENCH_CELLS) $(CHAN_BENCH_RTL) $(CHAN_BENCH_FILE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# every depth and seed in the simulator, in four states
bench-chan: $(CHAN_BENCH_DIR)/files.f
	@failed=""; \
	for depth in $(CHAN_BENCH_DEPTHS); do \
	  for seed in $(CHAN_BENCH_SEEDS); do \
	    log=$(CHAN_BENCH_DIR)/depth$$depth.seed$$seed.log; \
	    start=$$(date +%s.%N); \
	    $(SIM) -f $< --top $(CHAN_BENCH_TOP) $(SIM_PARAMETER) RX_FIFO_DEPTH=$$depth --seed $$seed +seed=$$seed > $$log 2>&1; \
	    status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
	    else result=FAIL; failed="$$failed depth$$depth/seed$$seed"; fi; \
	    printf 'depth %-3s seed %-3s %-4s %6.1f s  %s\n' $$depth $$seed $$result $$seconds $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "partition bench failed:$$failed"; exit 1; fi

# one Verilator build a depth
$(CHAN_BENCH_DIR)/verilator/depth%/$(CHAN_BENCH_TOP): $(CHAN_BENCH_DIR)/files.f $(CHAN_BENCH_RTL) $(CHAN_BENCH_FILE)
	@mkdir -p $(@D)
	$(VERILATOR) $(CHAN_VERILATOR_FLAGS) --top-module $(CHAN_BENCH_TOP) -GRX_FIFO_DEPTH=$* -Mdir $(@D) \
	  -o $(CHAN_BENCH_TOP) $(CHAN_BENCH_CELLS) $(CHAN_BENCH_RTL) $(CHAN_BENCH_FILE) > $(@D)/build.log 2>&1 || \
	  { tail -n 30 $(@D)/build.log; exit 1; }

bench-chan-verilator: $(foreach depth,$(CHAN_BENCH_DEPTHS),$(CHAN_BENCH_DIR)/verilator/depth$(depth)/$(CHAN_BENCH_TOP))
	@failed=""; \
	for depth in $(CHAN_BENCH_DEPTHS); do \
	  for seed in $(CHAN_BENCH_SEEDS); do \
	    log=$(CHAN_BENCH_DIR)/verilator/depth$$depth/seed$$seed.log; \
	    start=$$(date +%s.%N); \
	    $(CHAN_BENCH_DIR)/verilator/depth$$depth/$(CHAN_BENCH_TOP) +seed=$$seed > $$log 2>&1; \
	    status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
	    else result=FAIL; failed="$$failed depth$$depth/seed$$seed"; fi; \
	    printf 'depth %-3s seed %-3s %-4s %6.1f s  %s\n' $$depth $$seed $$result $$seconds $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "partition bench failed:$$failed"; exit 1; fi
