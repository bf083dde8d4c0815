ifeq ($(origin SIM),undefined)
include tools/tools.mk
endif

BENCH_DIR ?= build/tb
BENCH_TOP := mbr_tb
BENCH_RTL ?= rtl/mbr_pkg.sv $(sort $(filter-out rtl/mbr_pkg.sv,$(wildcard rtl/*.sv))) models/fakeregfile_128x64.sv
BENCH_FILES := tb/mbr_tb_pkg.sv tb/mbr_ref_pkg.sv tb/mbr_tb.sv

# the kit's models of the cells that the clock gate and clock mux wrappers place, read where they lie
BENCH_CELLS ?= $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v)
BENCH_INCLUDES := tb/mbr_tb_tests.svh
PERIOD_NS ?= 1.0

# one entry a run, as test:seed; the sign-off bench list carries the same runs
BENCH_RUNS ?= workload:1 errors:1 reset_alone:2 reset_min:3 tx_reset:4 write_reset:5 handshake_reset:6 \
  conflict_reuse:7 phase:8 slot_phase:9 axil:10 model:11

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb -j $(THREADS)

.PHONY: bench bench-verilator bench-clean

$(BENCH_DIR)/files.f: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	@printf '%s\n' --timescale 1ns/1ps +incdir+tb $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $@

# every run in the simulator, in four states
bench: $(BENCH_DIR)/files.f
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(SIM) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) $(SIM_POWER_UP) mbr_ctl_clock --seed $$seed +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
	  else result=FAIL; failed="$$failed $$test"; fi; \
	  printf '%-16s %-4s %6.1f s  %s\n' $$test $$result $$seconds $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# the same runs as the sign-off bench check builds them
$(BENCH_DIR)/verilator/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bench-verilator: $(BENCH_DIR)/verilator/$(BENCH_TOP)
	@failed=""; total=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/verilator/$$test.log; \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; else result=FAIL; failed="$$failed $$test"; fi; \
	  printf '%-16s %-4s %6.1f s  %s\n' $$test $$result $$seconds $$log; \
	done; \
	printf 'all runs %0.1f s\n' $$total; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

bench-clean:
	rm -rf $(BENCH_DIR)
