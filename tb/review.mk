# Review runs: directed tests of the design review's cases, outside CI
#
# make function-review runs every one of them and fails while any fails, listed misses
# included. make function-review-bad shows each of the bench's review checks failing on
# its bad input. REVIEW_SIMULATOR=verilator runs them as the sign-off bench does, in two
# states; the default is the four-state simulator of tools/tools.mk.

REVIEW_BUILD = $(BUILD)/review
REVIEW_THREADS ?= 3
REVIEW_SIMULATOR ?= four-state

# Each run is a file list and its plusargs. plain is the segment testbench with every
# two-clock FIFO checked; jitter adds the testbench's synchronizer model in place of
# rtl/noc_sync.sv, so that a synchronizer can take one cycle more.
review_fence_tail := plain +test=fence_tail
review_crossing_equal := plain +test=crossing_reset
review_crossing_late := jitter +test=crossing_reset +sync_late=alive_sync
review_crossing_state_late := jitter +test=crossing_reset +sync_late=state_sync
review_resets_jitter := jitter +test=resets +sync_jitter=50
review_slot_reuse := plain +test=slot_reuse
review_late_response := plain +test=late_response +watchdog_ns=150000
review_reset_drain := plain +test=reset_drain
review_route_change := plain +test=route_change

# Retired tags that must not leave a fabric port stopped
review_retire_fab_reset := plain +test=retire_fab_reset +watchdog_ns=60000
review_retire_two_rounds := plain +test=retire_two_rounds +watchdog_ns=30000
review_retire_round_reset := plain +test=retire_round_reset +watchdog_ns=30000
review_retire_two_resets := plain +test=retire_two_resets +watchdog_ns=30000
review_retire_long_burst := plain +test=retire_long_burst +watchdog_ns=40000

# Retired tags across noc_rst_n and fab_rst_n one after the other, in both orders, after a
# time-out and with the time-out off
review_retire_fab_then_noc := plain +test=retire_fab_then_noc +watchdog_ns=30000
review_retire_noc_then_fab := plain +test=retire_noc_then_fab +watchdog_ns=30000
review_cut_noc_then_fab := plain +test=cut_noc_then_fab +watchdog_ns=20000
review_cut_fab_then_noc := plain +test=cut_fab_then_noc +watchdog_ns=20000

# A tag retired by fab_rst_n, then noc_rst_n, while the port comes round all 8,192 tags
review_retire_tag_wrap := plain +test=retire_tag_wrap +watchdog_ns=80000

# A timed-out tag across resets of both sides that overlap or nearly touch. The runs with
# fab_rst_n at noc_rst_n's release take one trial at each phase of fab_clk.
review_retire_overlap_fab_first := plain +test=retire_overlap_fab_first +watchdog_ns=30000
review_retire_overlap_noc_first := plain +test=retire_overlap_noc_first +watchdog_ns=30000
review_retire_after_noc_release := plain +test=retire_after_noc_release +watchdog_ns=40000
review_retire_at_noc_release := plain +test=retire_at_noc_release +watchdog_ns=40000
review_retire_together := plain +test=retire_together +watchdog_ns=30000

# The memory outputs have no credit time-out: a controller reset longer than CREDIT_TIMEOUT,
# and full load with CREDIT_TIMEOUT 1 on every router, with two VCs and with four
review_mem_credit_mc_reset := plain +test=mem_credit_mc_reset +watchdog_ns=45000
review_mem_credit_fullload := plain +test=mem_credit_fullload +watchdog_ns=140000
review_mem_credit_mc_reset_4vc := four_vcs +test=mem_credit_mc_reset +watchdog_ns=45000
review_mem_credit_fullload_4vc := four_vcs +test=mem_credit_fullload +watchdog_ns=140000

# Seeds at which the random run once failed, each kept as a run of its own, since the
# sign-off's bench takes at most 12 runs (runs/010)
review_random_166 := plain +test=random +seed=166
review_random_167 := plain +test=random +seed=167
review_random_598 := plain +test=random +seed=598

# Seeds at which the resets test failed on the model's matching of controller commands
review_resets_10 := plain +test=resets +seed=10
review_resets_28 := plain +test=resets +seed=28
review_resets_35 := plain +test=resets +seed=35
review_resets_65 := plain +test=resets +seed=65
review_resets_149 := plain +test=resets +seed=149
review_resets_162 := plain +test=resets +seed=162
RETIRE_RUNS := retire_fab_reset retire_two_rounds retire_round_reset retire_two_resets retire_long_burst \
  retire_fab_then_noc retire_noc_then_fab cut_noc_then_fab cut_fab_then_noc retire_tag_wrap \
  retire_overlap_fab_first retire_overlap_noc_first retire_after_noc_release retire_at_noc_release retire_together
MEM_CREDIT_RUNS := mem_credit_mc_reset mem_credit_fullload mem_credit_mc_reset_4vc mem_credit_fullload_4vc
REGRESSION_RUNS := random_166 random_167 random_598 resets_10 resets_28 resets_35 resets_65 resets_149 resets_162 \
  $(RETIRE_RUNS) $(MEM_CREDIT_RUNS)

# Runs that pass, and runs that fail on the RTL as it stands (the README's known misses)
REVIEW_PASSING := fence_tail crossing_equal crossing_late crossing_state_late resets_jitter slot_reuse late_response reset_drain route_change \
  $(RETIRE_RUNS) $(MEM_CREDIT_RUNS)
REVIEW_MISSES :=

.PHONY: function-review function-review-bad $(addprefix review-,$(REVIEW_PASSING) $(REVIEW_MISSES))

review_sources := $(shell cat tb/bench.f) tb/noc_review_tests.svh tb/noc_cdc_fifo_check.sv tb/noc_sync_jitter.sv

$(REVIEW_BUILD)/plain.f: tb/bench.f tb/review.mk
	@mkdir -p $(@D)
	{ cat tb/bench.f; echo tb/noc_cdc_fifo_check.sv; } > $@

$(REVIEW_BUILD)/jitter.f: $(REVIEW_BUILD)/plain.f
	sed 's#^rtl/noc_sync.sv$$#tb/noc_sync_jitter.sv#' $< > $@
	grep -q '^tb/noc_sync_jitter.sv$$' $@

# Two-state builds, as the sign-off bench builds the testbench
$(REVIEW_BUILD)/verilator-%/noc_segment_tb: $(REVIEW_BUILD)/%.f $(review_sources)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(REVIEW_THREADS) --top-module noc_segment_tb --timescale 1ns/1ps \
	  -Wno-fatal -Wno-lint -Wno-style -f $< -Mdir $(@D) -o noc_segment_tb > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

# $(call review_command,LIST,PLUSARGS)
review_command_four-state = $(call sim_bench_command,$(REVIEW_BUILD)/$(1).f,noc_segment_tb,$(REVIEW_BUILD)/cache-$(1)) $(2)
review_command_verilator = $(REVIEW_BUILD)/verilator-$(1)/noc_segment_tb $(2)
review_command = $(review_command_$(REVIEW_SIMULATOR))

review_inputs_four-state = $(REVIEW_BUILD)/$(1).f
review_inputs_verilator = $(REVIEW_BUILD)/verilator-$(1)/noc_segment_tb

# A run passes when it prints BENCH PASS and no BENCH FAIL and exits with 0. The
# simulator's own report may follow the verdict.
define review_rule
review-$(1): $(call review_inputs_$(REVIEW_SIMULATOR),$(firstword $(review_$(1))))
	@mkdir -p $(REVIEW_BUILD)/$(REVIEW_SIMULATOR)
	@log=$(REVIEW_BUILD)/$(REVIEW_SIMULATOR)/$(1).log; \
	$(call review_command,$(firstword $(review_$(1))),$(wordlist 2,20,$(review_$(1))) +period_ns=1.0) > $$$$log 2>&1; \
	status=$$$$?; \
	if [ $$$$status -eq 0 ] && grep -q '^BENCH PASS$$$$' $$$$log && ! grep -q '^BENCH FAIL' $$$$log; then \
	  echo "review $(1): passed"; \
	else \
	  echo "review $(1): failed$(if $(filter $(1),$(REVIEW_MISSES)), (listed miss)), $$$$log"; \
	  grep -m 6 '^ERROR' $$$$log | sed 's/^/  /'; \
	  exit 1; \
	fi
endef
$(foreach run,$(sort $(REVIEW_PASSING) $(REVIEW_MISSES) $(REGRESSION_RUNS)),$(eval $(call review_rule,$(run))))

.PHONY: function-regress $(addprefix review-,$(REGRESSION_RUNS))
function-regress:
	@failed=0; \
	for run in $(REGRESSION_RUNS); do \
	  $(MAKE) --no-print-directory review-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(REGRESSION_RUNS)) regression runs failed"; \
	test $$failed -eq 0

function-review:
	@failed=0; \
	for run in $(REVIEW_PASSING) $(REVIEW_MISSES); do \
	  $(MAKE) --no-print-directory review-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(REVIEW_PASSING) $(REVIEW_MISSES)) review runs failed"; \
	test $$failed -eq 0

# Bad inputs: each must fail, with the message of the check that it is kept for
define review_bad
	@mkdir -p $(REVIEW_BUILD)/bad
	@log=$(REVIEW_BUILD)/bad/$(1).log; \
	$(2) > $$log 2>&1; \
	if grep -q '^BENCH FAIL' $$log && grep -q '$(3)' $$log; then \
	  echo "bad input $(1): failed as it must"; \
	else \
	  echo "bad input $(1): not caught, $$log"; exit 1; \
	fi
endef

function-review-bad: $(REVIEW_BUILD)/plain.f
	$(call review_bad,route_change_unsafe,$(call review_command_four-state,plain,$$(cat tests/cases/route_change_unsafe/plusargs) +period_ns=1.0),changed with)
	$(call review_bad,cdc_fifo_split_reset,$(call sim_bench_command,tests/cases/cdc_fifo_split_reset/files.f,noc_cdc_fifo_split_reset_tb,$(REVIEW_BUILD)/cache-fifo),holds no entry written)
	$(call review_bad,model_rules_route,$(call sim_bench_command,tests/cases/model_rules/files.f,noc_model_rules_tb,$(REVIEW_BUILD)/cache-model),changed with)
	$(call review_bad,model_rules_tag,$(call sim_bench_command,tests/cases/model_rules/files.f,noc_model_rules_tb,$(REVIEW_BUILD)/cache-model),sent tag)
	$(call review_bad,model_rules_timeout,$(call sim_bench_command,tests/cases/model_rules/files.f,noc_model_rules_tb,$(REVIEW_BUILD)/cache-model),fab1 BRESP SLVERR)

# Random sweep: one test over many seeds in the two-state build, one seed a run and
# RANDOM_JOBS runs at a time on the cores RANDOM_CPUS. The summary lists each failing seed
# with its first error, and the target fails while any seed fails. A run that times out
# fails too. random-sweep runs the random test and resets-sweep the resets test.
RANDOM_FIRST ?= 1
RANDOM_LAST ?= 1000
RANDOM_JOBS ?= 4
RANDOM_CPUS ?= 0-3
RANDOM_TIMEOUT ?= 300
RANDOM_BUILD = $(REVIEW_BUILD)/random
RESETS_FIRST ?= 1
RESETS_LAST ?= 200
RESETS_BUILD = $(REVIEW_BUILD)/resets

# $(call seed_sweep,TEST,FIRST,LAST,FOLDER)
define seed_sweep
	@rm -rf $(4)
	@mkdir -p $(4)
	@seq $(2) $(3) | taskset -c $(RANDOM_CPUS) xargs -P $(RANDOM_JOBS) -I{} sh -c '\
	  log=$(4)/seed{}.log; \
	  timeout $(RANDOM_TIMEOUT) $< +test=$(1) +seed={} +period_ns=1.0 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	    echo "seed {} passed"; \
	  else \
	    echo "seed {} failed, exit $$status, $$(grep -m 1 "^ERROR" $$log)"; \
	  fi' | sort -k 2 -n > $(4)/summary.txt
	@grep ' failed' $(4)/summary.txt || true
	@echo "$$(grep -c ' failed' $(4)/summary.txt) of $$(wc -l < $(4)/summary.txt) seeds failed, test $(1), seeds $(2) to $(3)"
	@test $$(wc -l < $(4)/summary.txt) -eq $$(($(3) - $(2) + 1))
	@! grep -q ' failed' $(4)/summary.txt
endef

.PHONY: random-sweep resets-sweep bench-four-state

random-sweep: $(REVIEW_BUILD)/verilator-plain/noc_segment_tb
	$(call seed_sweep,random,$(RANDOM_FIRST),$(RANDOM_LAST),$(RANDOM_BUILD))

resets-sweep: $(REVIEW_BUILD)/verilator-plain/noc_segment_tb
	$(call seed_sweep,resets,$(RESETS_FIRST),$(RESETS_LAST),$(RESETS_BUILD))

# The bench's runs, as the design file lists them, in the four-state simulator
bench-four-state: $(REVIEW_BUILD)/plain.f
	@mkdir -p $(REVIEW_BUILD)/bench
	@python3 -c 'import json; print("\n".join(json.load(open("designs/noc_segment.json"))["bench"]["plusargs"]))' \
	  > $(REVIEW_BUILD)/bench/runs.txt
	@failed=0; total=0; \
	while read -r args; do \
	  total=$$((total + 1)); \
	  log=$(REVIEW_BUILD)/bench/$$(echo $$args | tr -d '+' | tr ' =' '_-').log; \
	  $(call review_command_four-state,plain,$$args +period_ns=1.0) > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "bench $$args: passed"; \
	  else \
	    echo "bench $$args: failed, $$log"; grep -m 6 '^ERROR' $$log | sed 's/^/  /'; failed=$$((failed + 1)); \
	  fi; \
	done < $(REVIEW_BUILD)/bench/runs.txt; \
	echo "$$failed of $$total bench runs failed in four states"; \
	test $$total -gt 0 && test $$failed -eq 0

# Four VCs on every link. The run has a file list of its own that defines NOC_NUM_VCS for
# the bench and the segment, so its builds stand apart from the two-VC ones. Its error limit
# is raised because each step restarts from reset, and a fault in one step should not hide
# what the later steps find.
review_four_vcs := four_vcs +test=four_vcs +watchdog_ns=80000 +error_limit=200
REVIEW_PASSING += four_vcs
REGRESSION_RUNS += four_vcs
.PHONY: review-four_vcs
$(eval $(call review_rule,four_vcs))

$(REVIEW_BUILD)/four_vcs.f: $(REVIEW_BUILD)/plain.f
	{ echo +define+NOC_NUM_VCS=4; cat $<; } > $@

$(REVIEW_BUILD)/verilator-four_vcs/noc_segment_tb: tb/noc_segment_tb_vcs.svh
