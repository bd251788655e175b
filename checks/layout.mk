# The project's own layout checks of targets that the sign-off command does not measure

CHECKS_LEVELS := noc_router noc_mem noc_segment
CHECKS_NAMES := utilization slvt hold-area idle-power ir-drop clock-slew
CHECKS_BUILD ?= $(or $(BUILD),build)
CHECKS_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECKS_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
CHECKS_OPENROAD ?= openroad
CHECKS_THREADS ?= 2

# Layout under test: the routed DEF of each level and its extracted parasitics. Before
# routing, CHECKS_LAYOUT=detail_place CHECKS_PARASITICS=placement checks the placed DEFs
# with parasitics estimated from placement. The ECO adds its stage to the hold lists.
CHECKS_LAYOUT ?= finish
CHECKS_PARASITICS ?= extracted
CHECKS_HOLD_STAGES ?= clock_tree global_route detail_route eco

# Another revision of the layout (the ECO's) is checked with these pointed at its files:
# the folder of each level's DEF and partition views, the suffix of its sign-off run's
# name, its constraints, more hold lists beside its DEF, and a folder of its own reports.
# The hold lists of CHECKS_HOLD_STAGES are always the base's, in CHECKS_BUILD.
CHECKS_LAYOUT_BUILD ?= $(CHECKS_BUILD)
CHECKS_SIGNOFF_SUFFIX ?=
CHECKS_SDC_DIR ?= constraints
CHECKS_ADDED_HOLD_LISTS ?=
CHECKS_REPORTS ?= $(CHECKS_BUILD)/checks

# Power and IR drop at the sign-off's power corner, its typical one, whose libraries
# give VDD 0.7 V. CHECKS_VSRC_<level> may name a file of feed points for the grid, with
# NET in its name for one file per net. The top is fed where sign-off feeds it.
CHECKS_VSRC_noc_segment ?= $(CHECKS_REPORTS)/noc_segment/feed_NET.vsrc
checks_vsrc_noc_segment = $(CHECKS_PYTHON) flow/ir_sources.py --def $(call checks_def,noc_segment) \
  --rows-VDD $(IR_ROWS_VDD) --rows-VSS $(IR_ROWS_VSS) --vsrc $(CHECKS_VSRC_noc_segment) --volts $(CHECKS_SUPPLY_V)
CHECKS_CORNER ?= TT
CHECKS_SUPPLY_V ?= 0.7
checks_corner_lib := $(shell echo $(CHECKS_CORNER) | tr A-Z a-z)

checks_def = $(CHECKS_LAYOUT_BUILD)/$(1)/$(CHECKS_LAYOUT).def
checks_partitions_noc_segment := noc_router noc_mem
checks_lefs = $(foreach p,$(checks_partitions_$(1)),$(CHECKS_LAYOUT_BUILD)/$(p)/$(p).lef)
checks_libs = $(foreach p,$(checks_partitions_$(1)),$(CHECKS_LAYOUT_BUILD)/$(p)/$(p)_$(checks_corner_lib).lib)
checks_signoff = $(CHECKS_BUILD)/signoff/$(1)$(CHECKS_SIGNOFF_SUFFIX)
checks_spef = $(if $(filter extracted,$(CHECKS_PARASITICS)),$(call checks_signoff,$(1))/parasitics/$(CHECKS_CORNER).spef)
checks_sdc = $(CHECKS_SDC_DIR)/$(1).func.sdc
checks_hold_lists = $(foreach stage,$(CHECKS_HOLD_STAGES),$(CHECKS_BUILD)/$(1)/$(stage).hold_cells.txt) \
  $(foreach list,$(CHECKS_ADDED_HOLD_LISTS),$(CHECKS_LAYOUT_BUILD)/$(1)/$(list))
checks_work = $(CHECKS_REPORTS)/$(CHECKS_LAYOUT)-$(CHECKS_PARASITICS)/$(1)
checks_inputs = --platform $(CHECKS_PLATFORM) $(foreach lef,$(call checks_lefs,$(1)),--lef $(lef))

# A check whose inputs could not be made still prints its line
# $(call checks_fail_line,LEVEL,NAME,WHY)
checks_fail_line = printf '%-12s %-18s %12s   limit %-12s FAIL (could not run: %s)\n' $(1) '$(2)' - '' '$(3)'

FORCE:

.PHONY: checks-layout checks-layout-selftest $(addprefix check-,$(CHECKS_NAMES)) \
  $(foreach name,$(CHECKS_NAMES),$(addprefix check-$(name)-,$(CHECKS_LEVELS)))

# Utilization or channel widths, SLVT share and hold cell area, read from the DEF
define checks_layout_rules
check-utilization-$(1):
	@$(CHECKS_PYTHON) checks/utilization.py --level $(1) --def $(call checks_def,$(1)) $(call checks_inputs,$(1)) \
	  --reports $(CHECKS_REPORTS)

check-slvt-$(1):
	@$(CHECKS_PYTHON) checks/slvt_share.py --level $(1) --def $(call checks_def,$(1)) $(call checks_inputs,$(1)) \
	  --reports $(CHECKS_REPORTS)

check-hold-area-$(1):
	@$(CHECKS_PYTHON) checks/hold_area.py --level $(1) --def $(call checks_def,$(1)) $(call checks_inputs,$(1)) \
	  $(foreach list,$(call checks_hold_lists,$(1)),--list $(list)) --reports $(CHECKS_REPORTS)
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_layout_rules,$(level))))

# Activity of the testbench at RTL. The workload's steady window loads router 1 fully
# (run "full"); the full-load run's window loads every router and the controller port
# (run "fullload"); the idle run has the clocks running and no traffic. The router's
# idle share is taken against the first, the memory partition's and the segment's
# against the second, in which routers 0, 2 and 3 carry their memory traffic too.
CHECKS_ACTIVITY := $(CHECKS_BUILD)/checks/activity
checks_bench_files := tb/bench.f $(shell cat tb/bench.f 2>/dev/null) tb/noc_segment_idle.svh

$(CHECKS_ACTIVITY)/workload.saif $(CHECKS_ACTIVITY)/fullload.saif $(CHECKS_ACTIVITY)/idle.saif: $(CHECKS_ACTIVITY)/%.saif: $(checks_bench_files) \
  tools/sim_activity.py
	@mkdir -p $(@D)
	$(call sim_activity_command,tb/bench.f,noc_segment_tb,+test=$*,$*,noc_segment_tb.dut,$@) || { rm -f $@; exit 1; }

# Instances of each level in the testbench. The workload loads router 1 fully, so its
# share is the router's figure, and the top's figure is that of the whole segment.
checks_instances_noc_router := u_router0 u_router1 u_router2 u_router3
checks_instances_noc_mem := u_mem
checks_instances_noc_segment := top
checks_judge_noc_router := u_router1
checks_judge_noc_mem := u_mem
checks_judge_noc_segment := all
checks_loaded_noc_router := u_router1
checks_loaded_noc_mem := u_mem
checks_loaded_noc_segment := top
checks_full_run_noc_router := full
checks_full_run_noc_mem := fullload
checks_full_run_noc_segment := fullload
checks_scope = noc_segment_tb.dut$(if $(filter top,$(1)),,.$(1))

# The layout's files are made by the flow, so they are never prerequisites here, which
# would start the flow. A stamp of their content stands for them, and a missing file
# makes the check fail on its line.
define checks_stamp_rules
$(call checks_work,$(1))/layout.sum: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; \
	for file in $(call checks_def,$(1)) $(call checks_spef,$(1)) $(call checks_lefs,$(1)) $(call checks_libs,$(1)); do \
	  if [ -f $$$$file ]; then sha256sum $$$$file; else echo "missing $$$$file"; fi; \
	done | sha256sum > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_stamp_rules,$(level))))

# $(call checks_map_rules,LEVEL,INSTANCE,RUN,SIMULATION)
define checks_map_rules
$(call checks_work,$(1))/$(2).$(3).saif: $(CHECKS_ACTIVITY)/$(4).saif $(call checks_work,$(1))/layout.sum \
  checks/activity_map.py checks/layout_files.py
	@mkdir -p $$(@D)
	$(CHECKS_PYTHON) checks/activity_map.py --saif $$< --scope $(call checks_scope,$(2)) --def $(call checks_def,$(1)) \
	  $(call checks_inputs,$(1)) --clock noc_clk --clock fab_clk --clock mc_clk --out $$@ || { rm -f $$@; exit 1; }
endef
$(foreach level,$(CHECKS_LEVELS),$(foreach inst,$(checks_instances_$(level)),\
  $(eval $(call checks_map_rules,$(level),$(inst),full,workload))\
  $(eval $(call checks_map_rules,$(level),$(inst),fullload,fullload))\
  $(eval $(call checks_map_rules,$(level),$(inst),idle,idle))))

checks_design_env = PLATFORM_DIR=$(CHECKS_PLATFORM) CORNER=$(CHECKS_CORNER) DEF=$(call checks_def,$(1)) \
  SDC=$(call checks_sdc,$(1)) SPEF="$(call checks_spef,$(1))" PARTITION_LEFS="$(call checks_lefs,$(1))" \
  PARTITION_LIBS="$(call checks_libs,$(1))" THREADS=$(CHECKS_THREADS)
checks_activities = $(foreach inst,$(checks_instances_$(1)),$(foreach run,full fullload idle,$(call checks_work,$(1))/$(inst).$(run).saif))

# Standard-cell power of each instance of a level, for both runs
define checks_power_rules
$(call checks_work,$(1))/power.tsv: $(call checks_activities,$(1)) $(call checks_work,$(1))/layout.sum \
  checks/power.tcl checks/open_design.tcl $(call checks_sdc,$(1)) constraints/$(1).func.sdc constraints/noc_common.sdc
	$(call checks_design_env,$(1)) RESULTS=$$@ \
	  ACTIVITIES="$(foreach inst,$(checks_instances_$(1)),$(foreach run,full fullload idle,$(inst).$(run) $(call checks_work,$(1))/$(inst).$(run).saif))" \
	  $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/power.tcl > $(call checks_work,$(1))/power.log 2>&1 \
	  || { tail -5 $(call checks_work,$(1))/power.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_power_rules,$(level))))

checks_results_noc_router = $(call checks_work,noc_router)/power.tsv
checks_results_noc_mem = $(call checks_work,noc_mem)/power.tsv
checks_results_noc_segment = $(foreach level,$(CHECKS_LEVELS),$(call checks_work,$(level))/power.tsv)

# Partitions at the top draw their standard cells' full-load power and 1.2 mW for each register file
$(call checks_work,noc_segment)/macro_power.txt: $(checks_results_noc_router) $(checks_results_noc_mem) \
  checks/partition_power.py checks/targets.toml
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) checks/partition_power.py --out $@ \
	  --macro-mw $$($(CHECKS_PYTHON) checks/toml_value.py checks/targets.toml noc_segment macro_mw) \
	  $(foreach level,noc_router noc_mem,--partition $(checks_results_$(level)):$(call checks_def,$(level)))

checks_ir_inputs = $(call checks_work,$(1))/$(checks_loaded_$(1)).full.saif \
  $(if $(checks_partitions_$(1)),$(call checks_work,$(1))/macro_power.txt)

# Idle power and IR drop. Their inputs are made first, and a stale input is removed when
# that fails, so that the check reports the failure on its own line.
define checks_power_check_rules
check-idle-power-$(1):
	@$$(MAKE) --no-print-directory $(checks_results_$(1)) || rm -f $(checks_results_$(1))
	@$(CHECKS_PYTHON) checks/idle_power.py --level $(1) $(foreach file,$(checks_results_$(1)),--results $(file)) \
	  --judge $(checks_judge_$(1)) --full-run $(checks_full_run_$(1)) --reports $(CHECKS_REPORTS)

check-ir-drop-$(1):
	@$$(MAKE) --no-print-directory $(call checks_ir_inputs,$(1)) || rm -f $(call checks_ir_inputs,$(1))
	@mkdir -p $(CHECKS_REPORTS)/$(1) $(call checks_work,$(1)); rm -f $(CHECKS_REPORTS)/$(1)/ir_drop.txt
	@$(if $(checks_vsrc_$(1)),$(checks_vsrc_$(1)) > $(call checks_work,$(1))/feed.log 2>&1 || true)
	@limit=$$$$($(CHECKS_PYTHON) checks/toml_value.py signoff/$(1).limits.toml limits ir_drop_pct); \
	macro=$$$$($(CHECKS_PYTHON) checks/toml_value.py checks/targets.toml $(1) macro_mw); \
	$(call checks_design_env,$(1)) LEVEL=$(1) IR_LIMIT_PCT="$$$$limit" MACRO_MW="$$$$macro" SUPPLY_V=$(CHECKS_SUPPLY_V) \
	  ACTIVITY=$(call checks_work,$(1))/$(checks_loaded_$(1)).full.saif \
	  MACRO_POWER="$(if $(checks_partitions_$(1)),$(call checks_work,$(1))/macro_power.txt)" VSRC="$(CHECKS_VSRC_$(1))" \
	  REPORT=$(CHECKS_REPORTS)/$(1)/ir_drop.txt SIGNOFF_REPORT=$(call checks_signoff,$(1))/report.json \
	  $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/ir_drop.tcl \
	  > $(call checks_work,$(1))/ir_drop.log 2>&1; status=$$$$?; \
	if [ -f $(CHECKS_REPORTS)/$(1)/ir_drop.txt ]; then head -1 $(CHECKS_REPORTS)/$(1)/ir_drop.txt; \
	else $(call checks_fail_line,$(1),IR drop,see $(call checks_work,$(1))/ir_drop.log); fi; \
	test $$$$status -eq 0 -a -f $(CHECKS_REPORTS)/$(1)/ir_drop.txt
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_power_check_rules,$(level))))

# Clock transition at SS, where it is largest, on the slow corner's extraction. The
# sign-off command holds clock pins to the signal limit, not to the clock limit.
CHECKS_SLEW_CORNER := SS
checks_slew_spef = $(if $(filter extracted,$(CHECKS_PARASITICS)),$(call checks_signoff,$(1))/parasitics/$(CHECKS_SLEW_CORNER).spef)
define checks_clock_slew_rules
check-clock-slew-$(1):
	@mkdir -p $(CHECKS_REPORTS)/$(1) $(call checks_work,$(1)); rm -f $(CHECKS_REPORTS)/$(1)/clock_slew.txt
	@limit=$$$$($(CHECKS_PYTHON) checks/toml_value.py checks/targets.toml $(1) clock_transition_max_ps); \
	PLATFORM_DIR=$(CHECKS_PLATFORM) CORNER=$(CHECKS_SLEW_CORNER) DEF=$(call checks_def,$(1)) SDC=$(call checks_sdc,$(1)) \
	  SPEF="$(call checks_slew_spef,$(1))" PARTITION_LEFS="$(call checks_lefs,$(1))" \
	  PARTITION_LIBS="$(foreach p,$(checks_partitions_$(1)),$(CHECKS_LAYOUT_BUILD)/$(p)/$(p)_ss.lib)" THREADS=$(CHECKS_THREADS) \
	  LEVEL=$(1) LIMIT_PS="$$$$limit" REPORT=$(CHECKS_REPORTS)/$(1)/clock_slew.txt \
	  $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/clock_slew.tcl \
	  > $(call checks_work,$(1))/clock_slew.log 2>&1; status=$$$$?; \
	if [ -f $(CHECKS_REPORTS)/$(1)/clock_slew.txt ]; then head -1 $(CHECKS_REPORTS)/$(1)/clock_slew.txt; \
	  echo "             report $(CHECKS_REPORTS)/$(1)/clock_slew.txt"; \
	else $(call checks_fail_line,$(1),clock transition,see $(call checks_work,$(1))/clock_slew.log); fi; \
	test $$$$status -eq 0 -a -f $(CHECKS_REPORTS)/$(1)/clock_slew.txt
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_clock_slew_rules,$(level))))

# Each check at every level, and all of them; every one runs even after one fails
$(addprefix check-,$(CHECKS_NAMES)): check-%:
	@status=0; for level in $(CHECKS_LEVELS); do \
	  $(MAKE) --no-print-directory check-$*-$$level || status=1; \
	done; exit $$status

checks-layout:
	@status=0; for name in $(CHECKS_NAMES); do for level in $(CHECKS_LEVELS); do \
	  $(MAKE) --no-print-directory check-$$name-$$level || status=1; \
	done; done; exit $$status

# Each check must fail on its bad input, by its figure and not for want of an input
CHECKS_CASES := tests/cases/layout_checks
CHECKS_SELFTEST := $(CHECKS_BUILD)/checks/selftest
checks_tiny_env = PLATFORM_DIR=$(CHECKS_PLATFORM) CORNER=$(CHECKS_CORNER) DEF=$(CHECKS_SELFTEST)/tiny.def \
  SDC=$(CHECKS_CASES)/tiny.sdc SPEF= PARTITION_LEFS= PARTITION_LIBS= THREADS=$(CHECKS_THREADS)

# The IR drop check prints its line into its report
checks_tiny_ir = $(checks_tiny_env) LEVEL=noc_router SUPPLY_V=$(CHECKS_SUPPLY_V) \
  IR_LIMIT_PCT=$$($(CHECKS_PYTHON) checks/toml_value.py signoff/noc_router.limits.toml limits ir_drop_pct) \
  MACRO_MW=$$($(CHECKS_PYTHON) checks/toml_value.py checks/targets.toml noc_router macro_mw) \
  ACTIVITY=$(CHECKS_SELFTEST)/tiny.full.saif MACRO_POWER= VSRC= REPORT=$(CHECKS_SELFTEST)/ir_drop.txt \
  SIGNOFF_REPORT=none $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/ir_drop.tcl \
  > $(CHECKS_SELFTEST)/ir_drop.log 2>&1; code=$$?; cat $(CHECKS_SELFTEST)/ir_drop.txt; exit $$code

# $(call checks_expect_fail,NAME,COMMAND)
checks_expect_fail = echo "=== $(1)"; output=$$($(2) 2>&1); code=$$?; \
  echo "$$output" | grep -E ' (PASS|FAIL)( |$$)'; \
  if [ $$code -eq 0 ]; then echo "selftest: $(1) passed its bad input"; status=1; \
  elif ! echo "$$output" | grep -E ' FAIL( |$$)' | grep -qv 'could not run'; then \
    echo "$$output" | tail -5; echo "selftest: $(1) failed without a figure"; status=1; fi

$(CHECKS_SELFTEST)/tiny.def: $(CHECKS_CASES)/make_layout.tcl $(CHECKS_CASES)/tiny.v $(CHECKS_CASES)/tiny.sdc
	@mkdir -p $(@D)
	PLATFORM_DIR=$(CHECKS_PLATFORM) OUT=$@ $(CHECKS_OPENROAD) -no_init -no_splash -exit $< > $(@D)/tiny.log 2>&1 \
	  || { tail -5 $(@D)/tiny.log; rm -f $@; exit 1; }

$(CHECKS_SELFTEST)/tiny.%.saif: $(CHECKS_CASES)/rtl_%.saif $(CHECKS_SELFTEST)/tiny.def checks/activity_map.py \
  checks/layout_files.py
	$(CHECKS_PYTHON) checks/activity_map.py --saif $< --scope tb.dut --def $(CHECKS_SELFTEST)/tiny.def \
	  --platform $(CHECKS_PLATFORM) --clock clk --out $@ > /dev/null || { rm -f $@; exit 1; }

checks-layout-selftest: $(CHECKS_SELFTEST)/tiny.full.saif $(CHECKS_SELFTEST)/tiny.idle.saif
	@status=0; \
	$(call checks_expect_fail,utilization,$(CHECKS_PYTHON) checks/utilization.py --level noc_router \
	  --def $(CHECKS_CASES)/noc_router_sparse.def $(call checks_inputs,noc_router) --reports $(CHECKS_SELFTEST)/checks); \
	$(call checks_expect_fail,channel width,$(CHECKS_PYTHON) checks/utilization.py --level noc_segment \
	  --def $(CHECKS_CASES)/noc_segment_wide.def --platform $(CHECKS_PLATFORM) --lef $(CHECKS_CASES)/partitions.lef \
	  --reports $(CHECKS_SELFTEST)/checks); \
	$(call checks_expect_fail,SLVT share,$(CHECKS_PYTHON) checks/slvt_share.py --level noc_router \
	  --def $(CHECKS_CASES)/noc_router_slvt.def $(call checks_inputs,noc_router) --reports $(CHECKS_SELFTEST)/checks); \
	$(call checks_expect_fail,hold cell area,$(CHECKS_PYTHON) checks/hold_area.py --level noc_router \
	  --def $(CHECKS_CASES)/hold/noc_router.def $(call checks_inputs,noc_router) \
	  $(foreach list,$(sort $(wildcard $(CHECKS_CASES)/hold/*.hold_cells.txt)),--list $(list)) --reports $(CHECKS_SELFTEST)/checks); \
	$(checks_tiny_env) RESULTS=$(CHECKS_SELFTEST)/power.tsv \
	  ACTIVITIES="tiny.full $(CHECKS_SELFTEST)/tiny.full.saif tiny.idle $(CHECKS_SELFTEST)/tiny.idle.saif" \
	  $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/power.tcl \
	  > $(CHECKS_SELFTEST)/power.log 2>&1 || rm -f $(CHECKS_SELFTEST)/power.tsv; \
	$(call checks_expect_fail,idle power,$(CHECKS_PYTHON) checks/idle_power.py --level noc_router \
	  --results $(CHECKS_SELFTEST)/power.tsv --judge tiny --reports $(CHECKS_SELFTEST)/checks); \
	rm -f $(CHECKS_SELFTEST)/ir_drop.txt; \
	$(call checks_expect_fail,IR drop,$(checks_tiny_ir)); \
	$(call checks_expect_fail,clock transition,$(checks_tiny_env) SDC=$(CHECKS_CASES)/tiny_slow_clock.sdc LEVEL=noc_router \
	  LIMIT_PS=$$($(CHECKS_PYTHON) checks/toml_value.py checks/targets.toml noc_router clock_transition_max_ps) \
	  REPORT=$(CHECKS_SELFTEST)/clock_slew.txt $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) \
	  checks/clock_slew.tcl); \
	exit $$status

# Margin for the ECO revision, a report and no check: nets over its slew limit at SS,
# and hold endpoints at FF with less slack than the hold uncertainty it adds
ECO_SLEW_LIMIT_PS := 90
ECO_HOLD_ADDED_PS := 5
define checks_eco_margin_rules
eco-margin-$(1):
	@mkdir -p $(CHECKS_BUILD)/checks/$(1)
	@status=0; for mode in func shift; do for side in slew hold; do \
	  corner=$$$$(test $$$$side = slew && echo SS || echo FF); \
	  $(MAKE) --no-print-directory eco-margin-one-$(1) CHECKS_CORNER=$$$$corner ECO_MODE=$$$$mode ECO_SIDE=$$$$side || status=1; \
	done; done; exit $$$$status

eco-margin-one-$(1):
	@$(call checks_design_env,$(1)) SDC=constraints/$(1).$(ECO_MODE).sdc MODE=$(ECO_MODE) SIDE=$(ECO_SIDE) \
	  SLEW_LIMIT_PS=$(ECO_SLEW_LIMIT_PS) HOLD_ADDED_PS=$(ECO_HOLD_ADDED_PS) \
	  REPORT=$(CHECKS_BUILD)/checks/$(1)/eco_margin_$(ECO_MODE)_$(ECO_SIDE).txt \
	  $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/eco_margin.tcl \
	  > $(CHECKS_BUILD)/checks/$(1)/eco_margin_$(ECO_MODE)_$(ECO_SIDE).log 2>&1 \
	  && grep -h '^eco margin' $(CHECKS_BUILD)/checks/$(1)/eco_margin_$(ECO_MODE)_$(ECO_SIDE).log \
	  || { tail -5 $(CHECKS_BUILD)/checks/$(1)/eco_margin_$(ECO_MODE)_$(ECO_SIDE).log; exit 1; }
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_eco_margin_rules,$(level))))

# Power of every cell of the loaded instance of each level, and the table that breaks
# it down by clock and by part: the tree, the registers and the logic, each ahead of
# or behind the clock gates, and leakage
POWER_TABLE ?= $(CHECKS_BUILD)/checks/power_breakdown.rst
checks_breakdown_runs := idle fullload full

define checks_breakdown_rules
$(call checks_work,$(1))/cells/power.tsv: $(foreach run,$(checks_breakdown_runs),$(call checks_work,$(1))/$(checks_loaded_$(1)).$(run).saif) \
  $(call checks_work,$(1))/layout.sum checks/power_cells.tcl checks/open_design.tcl constraints/$(1).func.sdc constraints/noc_common.sdc
	@mkdir -p $$(@D)
	$(call checks_design_env,$(1)) RESULTS=$$@ CELLS=$$(@D)/cells.tsv PORTS=$$(@D)/ports.tsv \
	  ACTIVITIES="$(foreach run,$(checks_breakdown_runs),$(checks_loaded_$(1)).$(run) $(call checks_work,$(1))/$(checks_loaded_$(1)).$(run).saif)" \
	  $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/power_cells.tcl > $$(@D)/power.log 2>&1 \
	  || { tail -5 $$(@D)/power.log; rm -f $$@; exit 1; }
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_breakdown_rules,$(level))))

.PHONY: power-breakdown
POWER_LEVELS ?= $(CHECKS_LEVELS)
POWER_LAYOUTS ?= the layouts in $(CHECKS_BUILD)
power-breakdown: $(foreach level,$(POWER_LEVELS),$(call checks_work,$(level))/cells/power.tsv) checks/power_breakdown.py
	$(CHECKS_PYTHON) checks/power_breakdown.py $(foreach level,$(POWER_LEVELS),\
	  --level $(level):$(call checks_work,$(level))/cells:$(checks_loaded_$(level))) \
	  --run idle:Idle --run fullload:'Full load' --run full:Workload --clock noc_clk --clock fab_clk --clock mc_clk \
	  --registers 12 $(if $(filter noc_segment,$(POWER_LEVELS)),$(call checks_inputs,noc_segment),--platform $(CHECKS_PLATFORM)) \
	  --source "the power of each cell of $(POWER_LAYOUTS) ($(CHECKS_LAYOUT) stage, $(CHECKS_PARASITICS) parasitics, $(CHECKS_CORNER))" \
	  --out $(POWER_TABLE)
