# Bench runs of the change, through the bench target of tb/tb.mk on the patched copies. The tests that release 1.3
# adds, one run each; sign-off runs them behind axil and tx_reset, because its bench takes twelve runs at most.
ECO_TESTS := release_id:10 irq_enable:10 irq_status:4 discard_irq:4 discard_clear:4
ECO_SIGNOFF_RUNS := axil,release_id,irq_enable:10 tx_reset,irq_status,discard_irq,discard_clear:4

ECO_BENCH_DIR ?= $(ECO_DIR)/tb
ECO_BENCH_1_2_DIR ?= $(ECO_DIR)/tb-1.2
ECO_BENCH_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter rtl/%,$(BENCH_RTL))) $(filter-out rtl/%,$(BENCH_RTL))
ECO_BENCH_FILES = $(addprefix $(ECO_SRC)/tb/,mbr_tb_pkg.sv mbr_ref_pkg.sv mbr_tb.sv)

.PHONY: eco-bench eco-bench-on-1.2

# The file list names the copies' own folder for includes, because the simulator takes the first folder that holds
# the file, and the bench target's own list puts tb/ first. It is written before the bench target runs, so that the
# target finds it newer than its inputs, and checked after.
define eco_bench_run
	@mkdir -p $(1)
	@printf '%s\n' --timescale 1ns/1ps +incdir+$(ECO_SRC)/tb $(BENCH_CELLS) $(2) $(ECO_BENCH_FILES) > $(1)/files.f
	$(MAKE) --no-print-directory bench BENCH_DIR=$(1) BENCH_RTL="$(2)" BENCH_FILES="$(ECO_BENCH_FILES)" \
	  BENCH_INCLUDES=$(ECO_SRC)/tb/mbr_tb_tests.svh BENCH_RUNS="$(3)" $(4)
	@grep -qx -- '+incdir+$(ECO_SRC)/tb' $(1)/files.f || { echo "$(1)/files.f was rewritten without $(ECO_SRC)/tb"; exit 1; }
endef

# release 1.2's runs, the new tests alone, and the runs that carry them in sign-off, on the patched RTL
eco-bench: $(ECO_SRC)/patched
	$(call eco_bench_run,$(ECO_BENCH_DIR),$(ECO_BENCH_RTL),$(BENCH_RUNS) $(ECO_TESTS) $(ECO_SIGNOFF_RUNS))

# Each new test on release 1.2's RTL must fail, and for its own subject: release 1.2 already fails every run at the
# identifier read after power-up, so another failed check must name the word given here.
ECO_SUBJECT_release_id := ID
ECO_SUBJECT_irq_enable := IRQ_ENABLE
ECO_SUBJECT_irq_status := IRQ_STATUS
ECO_SUBJECT_discard_irq := ctl_irq
ECO_SUBJECT_discard_clear := IRQ_STATUS

define eco_verdict
log=$(ECO_BENCH_1_2_DIR)/$(1).log; \
own=$$(grep '^BENCH FAIL at' $$log | grep -v 'ID after reset' | grep -m 1 -- '$(ECO_SUBJECT_$(1))'); \
if grep -q '^BENCH PASS$$' $$log; then echo "$(1): passed on release 1.2, log $$log"; status=1; \
elif [ -z "$$own" ]; then echo "$(1): failed on release 1.2 with no failed check on $(ECO_SUBJECT_$(1)), log $$log"; status=1; \
else echo "$(1): fails on release 1.2 ($$(grep -c '^BENCH FAIL at' $$log) failed checks shown), first on $(ECO_SUBJECT_$(1)): $${own#BENCH FAIL at }"; fi;
endef

eco-bench-on-1.2: $(ECO_SRC)/patched
	$(call eco_bench_run,$(ECO_BENCH_1_2_DIR),$(BENCH_RTL),$(ECO_TESTS),|| true)
	@status=0; \
	$(foreach run,$(ECO_TESTS),$(call eco_verdict,$(firstword $(subst :, ,$(run))))) \
	exit $$status

# The bench's runs outside sign-off on release 1.3's sources. The frozen rules of tb/tb.mk run, with eco/bench_more.mk,
# in a folder of their own that holds copies of the patched RTL and testbench, the models and the simulator's options
# by link, and the deliberate faults of tests/faults with the change's mutants (eco/mutants) beside them. Its results
# are under $(ECO_MORE_DIR)/build.
ECO_MORE_DIR := $(abspath $(ECO_DIR))/more
ECO_MORE_MAKE = $(MAKE) --no-print-directory -C $(ECO_MORE_DIR) -f tb/tb.mk -f $(abspath eco/bench_more.mk)

$(ECO_MORE_DIR)/.ready: $(ECO_SRC)/patched $(wildcard tests/faults/*.patch eco/mutants/*.patch) eco/bench_more.mk
	rm -rf $(ECO_MORE_DIR)
	mkdir -p $(ECO_MORE_DIR)/tests/faults
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_MORE_DIR)/
	ln -s $(abspath models) $(abspath tools) $(ECO_MORE_DIR)/
	cp tests/faults/*.patch eco/mutants/*.patch $(ECO_MORE_DIR)/tests/faults/
	touch $@

.PHONY: eco-bench-counters eco-bench-starts eco-bench-proofs eco-test-bench-faults eco-mutants
eco-bench-counters eco-bench-starts eco-bench-proofs: $(ECO_MORE_DIR)/.ready
	$(ECO_MORE_MAKE) $(subst eco-,,$@)
eco-test-bench-faults: $(ECO_MORE_DIR)/.ready
	$(ECO_MORE_MAKE) faults-1.3
eco-mutants: $(ECO_MORE_DIR)/.ready
	$(ECO_MORE_MAKE) -k mutants
