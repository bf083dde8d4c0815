# Read after tb/tb.mk, in the folder that eco/bench.mk prepares with release 1.3's sources, so that the frozen bench
# rules and these run on the patched RTL and testbench.

.PHONY: faults-1.3 mutants

# The bench's deliberate faults, with release 1.3's values: IRQ_ENABLE has three bits, so that the all-ones start
# leaves 0x00000007 in it where release 1.2 left 0x00000003.
faults-1.3: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) $(BENCH_PROBE)
	$(call bench_fault_counters,counters_wrap,saturation_long,14,READ_COUNT WRITE_COUNT CONFLICT_COUNT CRC_ERROR_COUNT TAG_ERROR_COUNT DISCARD_COUNT)
	$(call bench_fault_counters,late_partition_events,event_timing,15,CRC_ERROR_COUNT FRAME_ERROR_COUNT OVERFLOW_COUNT CHANNEL_ERROR)
	$(call bench_fault_counters,late_discard,event_timing,15,DISCARD_COUNT CHANNEL_ERROR)
	$(call bench_fault_counters,late_pipeline_events,axil,10,READ_COUNT BANK_CONFLICT)
	$(call bench_fault_ones,irq_enable_no_reset,reset_min,3,IRQ_ENABLE 0x00000007)

# Mutants of the lines that release 1.3 changes (eco/mutants), each run by the sign-off bench's run that carries the
# new tests, from the bench's usual power-up: the run must fail, and a failed check must name the given word. The
# same runs pass on the unmutated copies (make eco-bench). One entry a mutant: name:run:seed:word.
ECO_RUN_A := axil,release_id,irq_enable
ECO_RUN_B := tx_reset,irq_status,discard_irq,discard_clear
ECO_MUTANT_RUNS := \
  eco_id_old:$(ECO_RUN_A):10:ID \
  eco_enable_write_two_bits:$(ECO_RUN_A):10:IRQ_ENABLE \
  eco_enable_read_two_bits:$(ECO_RUN_A):10:IRQ_ENABLE \
  eco_status_read_two_bits:$(ECO_RUN_B):4:IRQ_STATUS \
  eco_status_bit2_faults:$(ECO_RUN_B):4:IRQ_STATUS \
  eco_fault_read_with_discard:$(ECO_RUN_B):4:IRQ_STATUS \
  eco_irq_two_enables:$(ECO_RUN_B):4:ctl_irq \
  eco_fault_irq_with_discard:$(ECO_RUN_B):4:ctl_irq \
  eco_irq1_as_release_1_2:$(ECO_RUN_B):4:ctl_irq \
  eco_irq2_from_faults:$(ECO_RUN_B):4:ctl_irq \
  eco_irq2_late:$(ECO_RUN_B):4:ctl_irq \
  eco_top_two_status_bits:$(ECO_RUN_B):4:ctl_irq

define eco_mutant
	$(call bench_fault_copy,$(1))
	@$(SIM) --timescale 1ns/1ps +incdir+tb $(BENCH_CELLS) $(call bench_fault_rtl,$(1)) $(BENCH_FILES) --top $(BENCH_TOP) \
	  $(SIM_POWER_UP) mbr_ctl_clock --seed $(MUTANT_SEED) +test=$(MUTANT_RUN) +seed=$(MUTANT_SEED) \
	  +period_ns=$(PERIOD_NS) > $(BENCH_FAULT_DIR)/$(1)/$(MUTANT_RUN).log 2>&1 || true
	$(call bench_fault_verdict,$(1),$(MUTANT_RUN),$(MUTANT_SEED),$(MUTANT_WORD))
endef

define eco_mutant_rule
.PHONY: mutant-$(word 1,$(1))
mutant-$(word 1,$(1)): MUTANT_RUN = $(word 2,$(1))
mutant-$(word 1,$(1)): MUTANT_SEED = $(word 3,$(1))
mutant-$(word 1,$(1)): MUTANT_WORD = $(word 4,$(1))
mutant-$(word 1,$(1)): $$(BENCH_RTL) $$(BENCH_FILES) $$(BENCH_INCLUDES)
	$$(call eco_mutant,$(word 1,$(1)))
endef
$(foreach run,$(ECO_MUTANT_RUNS),$(eval $(call eco_mutant_rule,$(subst :, ,$(run)))))

# every mutant has an entry, and every entry a mutant
ECO_MUTANT_NAMES := $(foreach run,$(ECO_MUTANT_RUNS),$(word 1,$(subst :, ,$(run))))
mutants: $(addprefix mutant-,$(ECO_MUTANT_NAMES))
	@for patch_file in tests/faults/eco_*.patch; do \
	  name=$$(basename $$patch_file .patch); \
	  case " $(ECO_MUTANT_NAMES) " in *" $$name "*) ;; *) echo "$$name has no run"; exit 1 ;; esac; \
	done
	@echo "$(words $(ECO_MUTANT_NAMES)) mutants of release 1.3's lines caught"
