# The project's own checks of the ECO revision against the routed base it was made from

ECO_BUILD ?= $(CHECKS_BUILD)/eco
ECO_SDC_DIR ?= eco/constraints
ECO_REPORTS ?= $(CHECKS_BUILD)/checks/eco
ECO_SETUP_MODES := func shift
ECO_SETUP_CORNER := SS
ECO_NAMES := moves setup scan reset slvt hold-area idle-power ir-drop clock-slew

# The layout checks and the flat check, pointed at the ECO's files. The base's hold
# lists still count, since their cells stay in the layout, and the ECO adds its own.
eco_layout_variables = CHECKS_LAYOUT=finish CHECKS_PARASITICS=extracted CHECKS_LAYOUT_BUILD=$(ECO_BUILD) \
  CHECKS_SIGNOFF_SUFFIX=-eco CHECKS_SDC_DIR=$(ECO_SDC_DIR) CHECKS_ADDED_HOLD_LISTS=eco.hold_cells.txt \
  CHECKS_REPORTS=$(ECO_REPORTS)
eco_flat_variables = FLAT_NAME_SUFFIX=-eco FLAT_TOP_SDC_DIR=$(ECO_SDC_DIR) FLAT_PARTITION_SDC_DIR=$(ECO_SDC_DIR) \
  FLAT_REPORTS=$(ECO_REPORTS)/flat \
  FLAT_DATA="the ECO revision: final netlists and extracted parasitics of the -eco runs in $(FLAT_SOURCE)"

# Base and ECO layouts of a level, by the name of its layout
eco_folder_base = $(CHECKS_BUILD)
eco_folder_eco = $(ECO_BUILD)
eco_suffix_base :=
eco_suffix_eco := -eco

.PHONY: checks-eco checks-eco-selftest check-eco-flat $(addprefix checks-eco-,$(CHECKS_LEVELS)) \
  $(foreach name,$(ECO_NAMES),$(addprefix check-eco-$(name)-,$(CHECKS_LEVELS)))

# Cells moved and macros, against the start
define eco_moves_rules
check-eco-moves-$(1):
	@$(CHECKS_PYTHON) checks/eco_moves.py --level $(1) --start $(CHECKS_BUILD)/$(1)/finish.def \
	  --def $(ECO_BUILD)/$(1)/finish.def $(call checks_inputs,$(1)) --reports $(ECO_REPORTS)
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call eco_moves_rules,$(level))))

# $(call eco_setup_session,LEVEL,LAYOUT,MODE)
eco_setup_session = PLATFORM_DIR=$(CHECKS_PLATFORM) CORNER=$(ECO_SETUP_CORNER) DEF=$(eco_folder_$(2))/$(1)/finish.def \
  SDC=constraints/$(1).$(3).sdc SPEF=$(CHECKS_BUILD)/signoff/$(1)$(eco_suffix_$(2))/parasitics/$(ECO_SETUP_CORNER).spef \
  PARTITION_LEFS="$(foreach p,$(checks_partitions_$(1)),$(eco_folder_$(2))/$(p)/$(p).lef)" \
  PARTITION_LIBS="$(foreach p,$(checks_partitions_$(1)),$(eco_folder_$(2))/$(p)/$(p)_$(eco_corner_lib).lib)" \
  THREADS=$(CHECKS_THREADS) MODE=$(3) LAYOUT=$(2) RESULTS=$(ECO_REPORTS)/$(1)/setup_$(2)_$(3).tsv \
  $(CHECKS_OPENROAD) -no_init -no_splash -exit -threads $(CHECKS_THREADS) checks/eco_setup.tcl \
  > $(ECO_REPORTS)/$(1)/setup_$(2)_$(3).log 2>&1 \
  || { echo "$(1) $(2) $(3): $$(grep -h -m1 -E 'CHECK-ERROR|ERROR' $(ECO_REPORTS)/$(1)/setup_$(2)_$(3).log)"; \
  rm -f $(ECO_REPORTS)/$(1)/setup_$(2)_$(3).tsv; };
eco_corner_lib = $(shell echo $(ECO_SETUP_CORNER) | tr A-Z a-z)

# SS setup of both layouts, timed alike, then judged; every session runs even after one fails
define eco_setup_rules
check-eco-setup-$(1):
	@mkdir -p $(ECO_REPORTS)/$(1)
	@rm -f $(ECO_REPORTS)/$(1)/setup*.tsv
	@$$(foreach layout,base eco,$$(foreach mode,$$(ECO_SETUP_MODES),$$(call eco_setup_session,$(1),$$(layout),$$(mode)))) true
	@cat $(ECO_REPORTS)/$(1)/setup_*_*.tsv 2> /dev/null > $(ECO_REPORTS)/$(1)/setup.tsv; true
	@$(CHECKS_PYTHON) checks/eco_setup_judge.py --level $(1) --results $(ECO_REPORTS)/$(1)/setup.tsv \
	  --modes "$(ECO_SETUP_MODES)" --reports $(ECO_REPORTS)
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call eco_setup_rules,$(level))))

# The base's checks on the ECO's files
define eco_layout_rules
check-eco-$(2)-$(1):
	@$$(MAKE) --no-print-directory check-$(2)-$(1) $$(eco_layout_variables)
endef
$(foreach level,$(CHECKS_LEVELS),$(foreach name,slvt hold-area idle-power ir-drop clock-slew,\
  $(eval $(call eco_layout_rules,$(level),$(name)))))

# Shift through every chain and reset, by the base's simulations on the ECO's netlists.
# The ECO restitches nothing, so the base's stitch records stand; it adds hold and
# slew cells on shift and reset paths.
eco_scan_variables = NETLIST_noc_router=$(ECO_BUILD)/noc_router/noc_router.v NETLIST_noc_mem=$(ECO_BUILD)/noc_mem/noc_mem.v \
  NETLIST_noc_segment=$(ECO_BUILD)/noc_segment/noc_segment.v SCAN_OUT=$(ECO_REPORTS)/scan
define eco_scan_rules
check-eco-scan-$(1):
	@$$(MAKE) --no-print-directory checks-scan-shift-$(1) $$(eco_scan_variables)
check-eco-reset-$(1):
	@$$(MAKE) --no-print-directory checks-scan-reset-$(1) $$(eco_scan_variables)
endef
$(foreach level,$(CHECKS_LEVELS),$(eval $(call eco_scan_rules,$(level))))

check-eco-flat:
	@status=0; \
	$(MAKE) --no-print-directory check-flat-timing $(eco_flat_variables) || status=1; \
	$(MAKE) --no-print-directory check-flat-skew $(eco_flat_variables) || status=1; \
	exit $$status

checks-eco:
	@status=0; for level in $(CHECKS_LEVELS); do \
	  $(MAKE) --no-print-directory checks-eco-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory check-eco-flat || status=1; \
	exit $$status

# Every check of one level, so that a level's checks can start once its runs are done
$(addprefix checks-eco-,$(CHECKS_LEVELS)): checks-eco-%:
	@status=0; for name in $(ECO_NAMES); do \
	  $(MAKE) --no-print-directory check-eco-$$name-$* || status=1; \
	done; exit $$status

# Bad inputs that each ECO check must fail on, each for its own stated reason. The base's
# SLVT, hold cell, idle power, IR drop and flat checks run on bad inputs with the ECO's
# variables, to show that those variables reach them.
ECO_CASES := tests/cases/eco
ECO_SELFTEST := $(ECO_REPORTS)/selftest
eco_selftest_layout := $(ECO_SELFTEST)/layout

# The base's small block stands for the router's ECO layout in the power and IR drop
# cases, with its activity under each router of the testbench and its parasitics as the
# -eco run's. Its activity files are made here, so they are newer than the testbench and
# never start a simulation.
eco_selftest_power := $(ECO_SELFTEST)/power
eco_power_case = CHECKS_BUILD=$(eco_selftest_power)/base ECO_BUILD=$(eco_selftest_power)/eco \
  ECO_SDC_DIR=$(eco_selftest_power)/constraints ECO_REPORTS=$(ECO_SELFTEST)/$(1)
eco_power_parasitics := $(eco_selftest_power)/base/signoff/noc_router$(eco_suffix_eco)/parasitics
eco_power_activity := $(eco_selftest_power)/base/checks/activity

# The router's clock tree wires at this many times their resistance, in the flat skew case
ECO_SLOW_CLOCK_FACTOR := 20

# $(call eco_expect_failure,CASE,PATTERN,COMMAND): the command must fail, and its output must name the reason
eco_expect_failure = \
  if $(3) > $(ECO_SELFTEST)/$(1).log 2>&1; then \
    echo "$(1): passed, and must fail"; status=1; \
  elif grep -q -E '$(2)' $(ECO_SELFTEST)/$(1).log; then \
    echo "$(1): fails as it must: $$(grep -m1 -E '$(2)' $(ECO_SELFTEST)/$(1).log | sed 's/^ *//')"; \
  else \
    echo "$(1): failed without '$(2)', see $(ECO_SELFTEST)/$(1).log"; status=1; \
  fi;

checks-eco-selftest: $(CHECKS_SELFTEST)/tiny.def
	@rm -rf $(ECO_SELFTEST)
	@mkdir -p $(ECO_SELFTEST) $(eco_selftest_layout)/noc_router $(ECO_SELFTEST)/base/noc_router
	@ln -s $(CURDIR)/$(CHECKS_CASES)/noc_router_slvt.def $(eco_selftest_layout)/noc_router/finish.def
	@ln -s $(CURDIR)/$(CHECKS_CASES)/hold/noc_router.def $(ECO_SELFTEST)/base/noc_router/finish.def
	@cp $(ECO_CASES)/hold/clock_tree.hold_cells.txt $(ECO_SELFTEST)/base/noc_router/
	@mkdir -p $(ECO_SELFTEST)/hold/noc_router
	@ln -s $(CURDIR)/$(CHECKS_CASES)/hold/noc_router.def $(ECO_SELFTEST)/hold/noc_router/finish.def
	@cp $(ECO_CASES)/hold/eco.hold_cells.txt $(ECO_SELFTEST)/hold/noc_router/
	@mkdir -p $(eco_selftest_power)/eco/noc_router $(eco_selftest_power)/constraints $(eco_power_parasitics) \
	  $(eco_power_activity)
	@ln -s $(abspath $(CHECKS_SELFTEST)/tiny.def) $(eco_selftest_power)/eco/noc_router/finish.def
	@ln -s $(CURDIR)/$(CHECKS_CASES)/tiny.sdc $(eco_selftest_power)/constraints/noc_router.func.sdc
	@PLATFORM_DIR=$(CHECKS_PLATFORM) DEF=$(CHECKS_SELFTEST)/tiny.def OUT=$(eco_power_parasitics)/$(CHECKS_CORNER).spef \
	  $(CHECKS_OPENROAD) -no_init -no_splash -exit $(ECO_CASES)/power/tiny_spef.tcl > $(eco_selftest_power)/spef.log 2>&1 \
	  || { tail -5 $(eco_selftest_power)/spef.log; exit 1; }
	@for run in workload:full fullload:full idle:idle; do \
	  $(CHECKS_PYTHON) $(ECO_CASES)/power/router_saif.py $(CHECKS_CASES)/rtl_$${run#*:}.saif \
	    $(eco_power_activity)/$${run%:*}.saif || exit 1; \
	done
	@mkdir -p $(ECO_SELFTEST)/slow_clock
	@$(CHECKS_PYTHON) $(ECO_CASES)/flat_skew/slow_clock.py $(FLAT_SOURCE)/noc_router$(eco_suffix_eco)/parasitics/SS.spef \
	  $(ECO_SELFTEST)/slow_clock/SS.spef $(ECO_SLOW_CLOCK_FACTOR) > $(ECO_SELFTEST)/slow_clock.log 2>&1 \
	  || { cat $(ECO_SELFTEST)/slow_clock.log; exit 1; }
	@status=0; \
	$(call eco_expect_failure,moved_cells,ECO moved cells +9.09 % .* FAIL,\
	  $(CHECKS_PYTHON) checks/eco_moves.py --level noc_router --start $(ECO_CASES)/start.def \
	  --def $(ECO_CASES)/moved.def --platform $(CHECKS_PLATFORM) --reports $(ECO_SELFTEST)/moved_cells) \
	$(call eco_expect_failure,macro_flipped,ECO macros +1.00 .* FAIL,\
	  $(CHECKS_PYTHON) checks/eco_moves.py --level noc_router --start $(ECO_CASES)/start.def \
	  --def $(ECO_CASES)/macro_flipped.def --platform $(CHECKS_PLATFORM) --reports $(ECO_SELFTEST)/macro_flipped) \
	$(call eco_expect_failure,setup_worse,SS setup WNS func noc_clk +12.33 ps +limit >= 12.34 ps +FAIL,\
	  $(CHECKS_PYTHON) checks/eco_setup_judge.py --level noc_router --results $(ECO_CASES)/setup_worse.tsv \
	  --reports $(ECO_SELFTEST)/setup_worse) \
	$(call eco_expect_failure,setup_cut,could not run: .* no complete eco session in shift mode,\
	  $(CHECKS_PYTHON) checks/eco_setup_judge.py --level noc_router --results $(ECO_CASES)/setup_cut.tsv \
	  --reports $(ECO_SELFTEST)/setup_cut) \
	$(call eco_expect_failure,slvt_eco,SLVT share +60.00 % .* FAIL,\
	  $(MAKE) --no-print-directory check-eco-slvt-noc_router ECO_BUILD=$(eco_selftest_layout) \
	  ECO_REPORTS=$(ECO_SELFTEST)/slvt_eco) \
	if $(MAKE) --no-print-directory check-hold-area-noc_router CHECKS_BUILD=$(ECO_SELFTEST)/base \
	  CHECKS_HOLD_STAGES=clock_tree > $(ECO_SELFTEST)/hold_base.log 2>&1; then \
	  echo "hold_base: passes without the ECO's list, as it must"; \
	else echo "hold_base: fails without the ECO's list, see $(ECO_SELFTEST)/hold_base.log"; status=1; fi; \
	$(call eco_expect_failure,hold_eco,hold cell area +15.3. % .* FAIL,\
	  $(MAKE) --no-print-directory check-eco-hold-area-noc_router CHECKS_BUILD=$(ECO_SELFTEST)/base \
	  CHECKS_HOLD_STAGES=clock_tree ECO_BUILD=$(ECO_SELFTEST)/hold ECO_REPORTS=$(ECO_SELFTEST)/hold_eco) \
	$(call eco_expect_failure,flat_eco_crossings,$(ECO_CASES)/flat_sdc/noc_router.func.sdc has no clock groups or crossings,\
	  $(MAKE) --no-print-directory check-flat-timing $(eco_flat_variables) $(flat_one_session) \
	  FLAT_PARTITION_SDC_DIR=$(ECO_CASES)/flat_sdc FLAT_REPORTS=$(ECO_SELFTEST)/flat_eco_crossings) \
	$(call eco_expect_failure,idle_power_eco,noc_router +idle power +100.00 % +limit <= 15 % +FAIL \(u_router1\),\
	  $(MAKE) --no-print-directory check-eco-idle-power-noc_router $(call eco_power_case,idle_power_eco)) \
	$(call eco_expect_failure,ir_drop_eco,noc_router +IR drop +54.00 % +limit <= 1.5 % +FAIL,\
	  $(MAKE) --no-print-directory check-eco-ir-drop-noc_router $(call eco_power_case,ir_drop_eco)) \
	$(call eco_expect_failure,flat_eco_skew,flat skew noc_clk SS: spread [0-9.]+ ps over [0-9]+ registers.*: FAIL,\
	  $(MAKE) --no-print-directory check-flat-skew $(eco_flat_variables) $(flat_one_session) \
	  FLAT_PARASITICS_noc_router=$(ECO_SELFTEST)/slow_clock FLAT_REPORTS=$(ECO_SELFTEST)/flat_eco_skew) \
	exit $$status
