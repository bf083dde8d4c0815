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

# one entry a run, as test:seed; the design's bench list carries the first twelve (the runs of axil and tx_reset carry
# the tests that release 1.3 adds, because sign-off's bench takes twelve runs at most), the extra bench of the top's
# sign-off configuration the thirteenth, the five tests of release 1.3 then run alone, and last the tests of the
# queued returns at a transmit reset and of the edges at which each reset reaches the logic
BENCH_RUNS ?= workload:1 errors:1 reset_alone:2 reset_min:3 tx_reset,irq_status,discard_irq,discard_clear:4 \
  write_reset:5 handshake_reset:6 conflict_reuse:7 phase:8 slot_phase:9 axil,release_id,irq_enable:10 model:11 \
  saturation:13 release_id:10 irq_enable:10 irq_status:4 discard_irq:4 discard_clear:4 tx_reset_queue:16 \
  core_reset_edge:17 ctl_reset_edge:18

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb -j $(THREADS)

.PHONY: bench bench-verilator bench-starts bench-counters bench-proofs bench-clean test-bench-faults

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

# The reset runs from other power-up states: the whole bridge from random values and from all ones in the
# simulator, and from three random starts and from all ones in Verilator, whose build then leaves every register
# unset. The simulator's all-ones start comes from tools/tools.mk, and a run without it fails.
BENCH_START_RUNS ?= reset_min:3 reset_alone:2 tx_reset:4 write_reset:5 handshake_reset:6
BENCH_START_SEEDS ?= 1 2 3

$(BENCH_DIR)/starts/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --x-initial unique --x-assign unique --top-module $(BENCH_TOP) -Mdir $(@D) \
	  -o $(BENCH_TOP) $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bench-starts: $(BENCH_DIR)/files.f $(BENCH_DIR)/starts/$(BENCH_TOP)
	@failed=""; \
	for run in $(BENCH_START_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  for start in sim-random sim-ones ones $(addprefix random,$(BENCH_START_SEEDS)); do \
	    log=$(BENCH_DIR)/starts/$$test.$$start.log; \
	    case $$start in \
	      sim-random) $(SIM) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) $(SIM_POWER_UP) mbr_top --seed $$seed \
	                    +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1 ;; \
	      sim-ones) if [ -n "$(SIM_ALL_ONES)" ]; then \
	                  $(SIM) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) $(SIM_ALL_ONES) mbr_top --seed $$seed \
	                    +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	                else echo "no all-ones start: SIM_ALL_ONES is not set" > $$log; false; fi ;; \
	      ones) $(BENCH_DIR)/starts/$(BENCH_TOP) +verilator+rand+reset+1 +test=$$test +seed=$$seed \
	              +period_ns=$(PERIOD_NS) > $$log 2>&1 ;; \
	      *) $(BENCH_DIR)/starts/$(BENCH_TOP) +verilator+rand+reset+2 +verilator+seed+$${start#random} \
	           +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1 ;; \
	    esac; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
	    else result=FAIL; failed="$$failed $$test/$$start"; fi; \
	    printf '%-16s %-10s %-4s %s\n' $$test $$start $$result $$log; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "bench starts failed:$$failed"; exit 1; fi

# Runs beyond the sign-off bench: the six counter kinds that saturate in about 300,000 cycles, and the four-cycle rule
# for events that the pins do not show. The event probe reaches inside dut, which the sign-off bench may not, so it
# is bound into this build alone.
BENCH_COUNTER_RUNS ?= saturation_long:14 event_timing:15
BENCH_PROBE := tb/mbr_tb_probe.sv

$(BENCH_DIR)/counters/$(BENCH_TOP): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_PROBE)
	@mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(@D) -o $(BENCH_TOP) \
	  $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_PROBE) > $(@D)/build.log 2>&1 || { tail -n 30 $(@D)/build.log; exit 1; }

bench-counters: $(BENCH_DIR)/counters/$(BENCH_TOP)
	@failed=""; \
	for run in $(BENCH_COUNTER_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/counters/$$test.log; \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  status=$$?; seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
	  else result=FAIL; failed="$$failed $$test"; fi; \
	  printf '%-16s %-4s %6.1f s  %s\n' $$test $$result $$seconds $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "bench failed:$$failed"; exit 1; fi

# The checks of bench-counters and the simulator's all-ones start, each on a deliberate fault of tests/faults applied
# to a copy of the RTL: the run must fail, and its failure lines must name each of the given words. A patch that no
# longer applies fails the target.
BENCH_FAULT_DIR ?= $(BENCH_DIR)/faults
bench_fault_rtl = $(patsubst rtl/%,$(BENCH_FAULT_DIR)/$(1)/rtl/%,$(BENCH_RTL))

define bench_fault_copy
	@rm -rf $(BENCH_FAULT_DIR)/$(1)
	@mkdir -p $(BENCH_FAULT_DIR)/$(1)
	@cp -r rtl $(BENCH_FAULT_DIR)/$(1)/
	@patch -s -p1 -F 0 -d $(BENCH_FAULT_DIR)/$(1) < tests/faults/$(1).patch || { echo "$(1): tests/faults/$(1).patch does not apply"; exit 1; }
endef

define bench_fault_verdict
	@log=$(BENCH_FAULT_DIR)/$(1)/$(2).log; missing=""; \
	for word in $(4); do grep 'BENCH FAIL' $$log | grep -q -- "$$word" || missing="$$missing $$word"; done; \
	if grep -q '^BENCH PASS$$' $$log; then echo "$(1): $(2) passed, so the fault was not caught"; exit 1; \
	elif [ -n "$$missing" ]; then echo "$(1): $(2) failed without naming$$missing, log $$log"; exit 1; \
	else echo "$(1): caught by $(2) ($$(grep -c '^BENCH FAIL at' $$log) failed checks shown), log $$log"; fi
endef

# $(1) fault, $(2) run, $(3) seed, $(4) words, in the build of bench-counters
define bench_fault_counters
	$(call bench_fault_copy,$(1))
	@$(VERILATOR) $(VERILATOR_FLAGS) --top-module $(BENCH_TOP) -Mdir $(BENCH_FAULT_DIR)/$(1)/obj -o $(BENCH_TOP) \
	  $(BENCH_CELLS) $(call bench_fault_rtl,$(1)) $(BENCH_FILES) $(BENCH_PROBE) > $(BENCH_FAULT_DIR)/$(1)/build.log 2>&1 || \
	  { tail -n 30 $(BENCH_FAULT_DIR)/$(1)/build.log; exit 1; }
	@$(BENCH_FAULT_DIR)/$(1)/obj/$(BENCH_TOP) +test=$(2) +seed=$(3) +period_ns=$(PERIOD_NS) \
	  > $(BENCH_FAULT_DIR)/$(1)/$(2).log 2>&1 || true
	$(call bench_fault_verdict,$(1),$(2),$(3),$(4))
endef

# the same from the simulator's all-ones start
define bench_fault_ones
	$(call bench_fault_copy,$(1))
	@test -n "$(SIM_ALL_ONES)" || { echo "$(1): no all-ones start, SIM_ALL_ONES is not set"; exit 1; }
	@$(SIM) --timescale 1ns/1ps +incdir+tb $(BENCH_CELLS) $(call bench_fault_rtl,$(1)) $(BENCH_FILES) --top $(BENCH_TOP) \
	  $(SIM_ALL_ONES) mbr_top --seed $(3) +test=$(2) +seed=$(3) +period_ns=$(PERIOD_NS) \
	  > $(BENCH_FAULT_DIR)/$(1)/$(2).log 2>&1 || true
	$(call bench_fault_verdict,$(1),$(2),$(3),$(4))
endef

test-bench-faults: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_PROBE)
	$(call bench_fault_counters,counters_wrap,saturation_long,14,READ_COUNT WRITE_COUNT CONFLICT_COUNT CRC_ERROR_COUNT TAG_ERROR_COUNT DISCARD_COUNT)
	$(call bench_fault_counters,late_partition_events,event_timing,15,CRC_ERROR_COUNT FRAME_ERROR_COUNT OVERFLOW_COUNT CHANNEL_ERROR)
	$(call bench_fault_counters,late_discard,event_timing,15,DISCARD_COUNT CHANNEL_ERROR)
	$(call bench_fault_counters,late_pipeline_events,axil,10,READ_COUNT BANK_CONFLICT)
	$(call bench_fault_ones,irq_enable_no_reset,reset_min,3,IRQ_ENABLE 0x00000007)

# Hand mutants of the lines that release 1.3 changed (tests/faults/eco_*.patch), each run by the sign-off bench's run
# that carries the new tests, from the bench's usual power-up: the run must fail, and a failed check must name the
# given word. The same runs pass on the RTL itself (make bench). One entry a mutant: name:run:seed:word.
MUTANT_RUN_A := axil,release_id,irq_enable
MUTANT_RUN_B := tx_reset,irq_status,discard_irq,discard_clear
HAND_MUTANTS := \
  eco_id_old:$(MUTANT_RUN_A):10:ID \
  eco_enable_write_two_bits:$(MUTANT_RUN_A):10:IRQ_ENABLE \
  eco_enable_read_two_bits:$(MUTANT_RUN_A):10:IRQ_ENABLE \
  eco_status_read_two_bits:$(MUTANT_RUN_B):4:IRQ_STATUS \
  eco_status_bit2_faults:$(MUTANT_RUN_B):4:IRQ_STATUS \
  eco_fault_read_with_discard:$(MUTANT_RUN_B):4:IRQ_STATUS \
  eco_irq_two_enables:$(MUTANT_RUN_B):4:ctl_irq \
  eco_fault_irq_with_discard:$(MUTANT_RUN_B):4:ctl_irq \
  eco_irq1_as_release_1_2:$(MUTANT_RUN_B):4:ctl_irq \
  eco_irq2_from_faults:$(MUTANT_RUN_B):4:ctl_irq \
  eco_irq2_late:$(MUTANT_RUN_B):4:ctl_irq \
  eco_top_two_status_bits:$(MUTANT_RUN_B):4:ctl_irq

define hand_mutant
	$(call bench_fault_copy,$(1))
	@$(SIM) --timescale 1ns/1ps +incdir+tb $(BENCH_CELLS) $(call bench_fault_rtl,$(1)) $(BENCH_FILES) --top $(BENCH_TOP) \
	  $(SIM_POWER_UP) mbr_ctl_clock --seed $(MUTANT_SEED) +test=$(MUTANT_RUN) +seed=$(MUTANT_SEED) \
	  +period_ns=$(PERIOD_NS) > $(BENCH_FAULT_DIR)/$(1)/$(MUTANT_RUN).log 2>&1 || true
	$(call bench_fault_verdict,$(1),$(MUTANT_RUN),$(MUTANT_SEED),$(MUTANT_WORD))
endef

define hand_mutant_rule
.PHONY: mutant-$(word 1,$(1))
mutant-$(word 1,$(1)): MUTANT_RUN = $(word 2,$(1))
mutant-$(word 1,$(1)): MUTANT_SEED = $(word 3,$(1))
mutant-$(word 1,$(1)): MUTANT_WORD = $(word 4,$(1))
mutant-$(word 1,$(1)): $$(BENCH_RTL) $$(BENCH_FILES) $$(BENCH_INCLUDES)
	$$(call hand_mutant,$(word 1,$(1)))
endef
$(foreach run,$(HAND_MUTANTS),$(eval $(call hand_mutant_rule,$(subst :, ,$(run)))))

# every hand mutant has an entry, and every entry a patch
HAND_MUTANT_NAMES := $(foreach run,$(HAND_MUTANTS),$(word 1,$(subst :, ,$(run))))
.PHONY: bench-mutants
bench-mutants: $(addprefix mutant-,$(HAND_MUTANT_NAMES))
	@for patch_file in tests/faults/eco_*.patch; do \
	  name=$$(basename $$patch_file .patch); \
	  case " $(HAND_MUTANT_NAMES) " in *" $$name "*) ;; *) echo "$$name has no run"; exit 1 ;; esac; \
	done
	@echo "$(words $(HAND_MUTANT_NAMES)) hand mutants of release 1.3's lines caught"

# Proofs of what the bench cannot reach, one harness each in tb/proofs. The formal front end takes no
# concurrent assertions, so it reads a copy of the RTL without them; the read pipeline's mutant is made from that
# copy.
SBY ?= sby
PROOF_DIR ?= build/proofs
# proof_read_valid claimed survivor 92 equivalent; the bench catches that mutant, and the claim fails, so it runs
# only when named (make bench-proofs PROOFS=proof_read_valid)
PROOFS ?= proof_retire proof_return_reset proof_request_buffer

$(PROOF_DIR)/src/.copied: $(wildcard rtl/*.sv) $(wildcard tb/proofs/*)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in rtl/*.sv; do \
	  perl -0pe 's/^[ \t]*assert property\b.*?;[ \t]*\n//gms' $$file > $(@D)/$$(basename $$file); \
	done
	@perl -0pe "s/module mbr_array_pipe \(/module mbr_array_pipe_mutant (/; \
	  s/(always_ff \@\(posedge clk\) begin\n    if \()!rst_n(\) begin\n      read_valid <= '0;)/\$${1}1'b0\$${2}/" \
	  $(@D)/mbr_array_pipe.sv > $(@D)/mbr_array_pipe_mutant.sv
	@grep -q "if (1'b0) begin" $(@D)/mbr_array_pipe_mutant.sv || { echo "read pipeline mutant not made"; exit 1; }
	@cp tb/proofs/* $(@D)/
	@touch $@

bench-proofs: $(PROOF_DIR)/src/.copied
	@failed=""; \
	for proof in $(PROOFS); do \
	  start=$$(date +%s); \
	  if (cd $(PROOF_DIR)/src && $(SBY) -f $$proof.sby) > $(PROOF_DIR)/$$proof.log 2>&1; then result=pass; \
	  else result=FAIL; failed="$$failed $$proof"; fi; \
	  printf '%-24s %-4s %5d s  %s\n' $$proof $$result $$(( $$(date +%s) - start )) $(PROOF_DIR)/$$proof.log; \
	done; \
	if [ -n "$$failed" ]; then echo "proofs failed:$$failed"; exit 1; fi

bench-clean:
	rm -rf $(BENCH_DIR) $(PROOF_DIR)
