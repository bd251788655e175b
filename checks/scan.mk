# Netlist simulations of every level: shift through each scan chain, and control outputs after reset

SCAN_LEVELS := noc_router noc_mem noc_segment
SCAN_OUT = $(BUILD)/checks/scan
SCAN_PLATFORM_DIR ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
SCAN_OWN_MODELS := sim/ICGx2_ASAP7_75t_R.sv sim/fakeregfile_64x64.sv
SCAN_MODELS = $(SCAN_OUT)/cells.v $(SCAN_OWN_MODELS)
SCAN_SIMULATE = $(call sim_netlist_command,{top},{files})
SCAN_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(or $(PYTHON),python3)

# Netlists and stitch records. By default these are the flow's final netlists. With
# SCAN_DEF_DIR set, each netlist is written from that folder's placed DEF instead,
# and the stitch records are read from beside it.
SCAN_DEF_DIR ?=
SCAN_DEF_STAGE ?= detail_place
ifneq ($(SCAN_DEF_DIR),)
scan_netlist_default = $(SCAN_OUT)/netlists/$(1).v
scan_chains_default = $(SCAN_DEF_DIR)/$(1)/scan_stitch.chains.tsv
else
scan_netlist_default = $(BUILD)/$(1)/$(1).v
scan_chains_default = $(BUILD)/$(1)/scan_stitch.chains.tsv
endif
NETLIST_noc_router ?= $(call scan_netlist_default,noc_router)
NETLIST_noc_mem ?= $(call scan_netlist_default,noc_mem)
NETLIST_noc_segment ?= $(call scan_netlist_default,noc_segment)
CHAINS_noc_router ?= $(call scan_chains_default,noc_router)
CHAINS_noc_mem ?= $(call scan_chains_default,noc_mem)
CHAINS_noc_segment ?= $(call scan_chains_default,noc_segment)

# The top is simulated with its partitions' netlists
scan_partitions_noc_segment = --partition noc_router $(NETLIST_noc_router) --partition noc_mem $(NETLIST_noc_mem)

# Reset: each reset is held low for 8 cycles of its clock, the least that the
# interface specification allows (Clocks and resets). The outputs are watched for
# 400 noc_clk cycles after the last release, well past the 16 cycles before a
# link's up rises.
SCAN_RESET_CYCLES := 8
SCAN_RESET_WINDOW := 400
scan_straps_noc_router = --strap seg_id 5 --strap router_id 2
scan_straps_noc_mem = --strap seg_id 5
scan_straps_noc_segment = --strap seg_id 5

.PHONY: checks-scan checks-scan-shift checks-scan-reset checks-scan-netlists checks-scan-selftest \
  $(addprefix checks-scan-shift-,$(SCAN_LEVELS)) $(addprefix checks-scan-reset-,$(SCAN_LEVELS))

# Cell models of every threshold flavour
$(SCAN_OUT)/cells.v: checks/cell_models.py $(SCAN_OWN_MODELS)
	@mkdir -p $(@D)
	$(SCAN_PYTHON) checks/cell_models.py --kit $(SCAN_PLATFORM_DIR)/verilog/stdcell \
	  --own $(SCAN_OWN_MODELS) --out $@

# Netlists from placed DEFs, the top's with its partitions' abstracts
scan_lefs_noc_segment = $(SCAN_DEF_DIR)/noc_router/noc_router.lef $(SCAN_DEF_DIR)/noc_mem/noc_mem.lef
$(SCAN_OUT)/netlists/%.v: $(SCAN_DEF_DIR)/%/$(SCAN_DEF_STAGE).def tools/def_netlist.tcl
	@test -n "$(SCAN_DEF_DIR)" || { echo "SCAN_DEF_DIR names no folder of placed DEFs"; exit 1; }
	@mkdir -p $(@D)
	PLATFORM_DIR=$(SCAN_PLATFORM_DIR) DEF=$< NETLIST=$@ LEFS="$(scan_lefs_$*)" \
	  $(PNR) $(PNR_FLAGS) tools/def_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }

checks-scan-netlists: $(foreach level,$(SCAN_LEVELS),$(SCAN_OUT)/netlists/$(level).v)

scan_prepared = $(if $(SCAN_DEF_DIR),$(foreach level,$(SCAN_LEVELS),$(SCAN_OUT)/netlists/$(level).v))

# $(call scan_shift_command,LEVEL)
scan_shift_command = $(SCAN_PYTHON) checks/scan_shift.py --level $(1) --netlist $(NETLIST_$(1)) \
  --stitch $(CHAINS_$(1)) $(scan_partitions_$(1)) --models $(SCAN_MODELS) --simulate '$(SCAN_SIMULATE)' \
  --work $(SCAN_OUT)/work/shift_$(1) --report $(SCAN_OUT)

# $(call scan_reset_command,LEVEL)
scan_reset_command = $(SCAN_PYTHON) checks/reset_x.py --level $(1) --netlist $(NETLIST_$(1)) \
  $(scan_partitions_$(1)) --models $(SCAN_MODELS) --sdc constraints/$(1).func.sdc \
  --reset-cycles $(SCAN_RESET_CYCLES) --window-cycles $(SCAN_RESET_WINDOW) $(scan_straps_$(1)) \
  --simulate '$(SCAN_SIMULATE)' --work $(SCAN_OUT)/work/reset_$(1) --report $(SCAN_OUT)

define scan_level_rules
checks-scan-shift-$(1): $(SCAN_OUT)/cells.v $(scan_prepared)
	@$(call scan_shift_command,$(1))

checks-scan-reset-$(1): $(SCAN_OUT)/cells.v $(scan_prepared)
	@$(call scan_reset_command,$(1))
endef
$(foreach level,$(SCAN_LEVELS),$(eval $(call scan_level_rules,$(level))))

# Every level runs even after one fails, and the summary keeps the first line of each report
# $(call scan_run_all,shift|reset)
scan_run_all = status=0; rm -f $(SCAN_OUT)/$(1).txt $(foreach level,$(SCAN_LEVELS),$(SCAN_OUT)/$(1)_$(level).txt); \
  $(foreach level,$(SCAN_LEVELS),$(call scan_$(1)_command,$(level)) || status=1; \
    head -n 1 $(SCAN_OUT)/$(1)_$(level).txt >> $(SCAN_OUT)/$(1).txt 2> /dev/null \
    || echo "$(level): FAIL, no report" >> $(SCAN_OUT)/$(1).txt;) \
  test $$status -eq 0

checks-scan-shift: $(SCAN_OUT)/cells.v $(scan_prepared)
	@$(call scan_run_all,shift)

checks-scan-reset: $(SCAN_OUT)/cells.v $(scan_prepared)
	@$(call scan_run_all,reset)

checks-scan: $(SCAN_OUT)/cells.v $(scan_prepared)
	@status=0; \
	( $(call scan_run_all,shift) ) || status=1; \
	( $(call scan_run_all,reset) ) || status=1; \
	exit $$status

# Self-test: each check must fail on a bad copy of the router's netlist
SCAN_BAD = $(SCAN_OUT)/selftest
scan_mutate = $(SCAN_PYTHON) tests/cases/scan_bad/mutate_netlist.py --models $(SCAN_MODELS) --netlist $(NETLIST_noc_router)

# $(call scan_expect_failure,NAME,COMMAND,TEXT): the command must exit non-zero and print TEXT
scan_expect_failure = \
	if $(2) > $(SCAN_BAD)/$(1).out 2>&1; then cat $(SCAN_BAD)/$(1).out; echo "selftest $(1): the check passed a bad netlist"; status=1; \
	elif grep -q '$(3)' $(SCAN_BAD)/$(1).out; then echo "selftest $(1): failed as it must: $$(cat $(SCAN_BAD)/$(1).out)"; \
	else cat $(SCAN_BAD)/$(1).out; echo "selftest $(1): failed without naming $(3)"; status=1; fi;

checks-scan-selftest: $(SCAN_OUT)/cells.v $(scan_prepared)
	@mkdir -p $(SCAN_BAD)
	@status=0; \
	for case in broken-chain scan-enable-low reset-removed; do \
	  $(scan_mutate) --case $$case --result $(SCAN_BAD)/$$case.v || status=1; \
	done; \
	$(call scan_expect_failure,broken-chain,$(SCAN_PYTHON) checks/scan_shift.py --level noc_router \
	  --netlist $(SCAN_BAD)/broken-chain.v --stitch $(CHAINS_noc_router) --models $(SCAN_MODELS) \
	  --simulate '$(SCAN_SIMULATE)' --work $(SCAN_BAD)/work/broken-chain --report $(SCAN_BAD)/broken-chain,1 of 13 chains fail) \
	$(call scan_expect_failure,scan-enable-low,$(SCAN_PYTHON) checks/scan_shift.py --level noc_router \
	  --netlist $(SCAN_BAD)/scan-enable-low.v --stitch $(CHAINS_noc_router) --models $(SCAN_MODELS) \
	  --simulate '$(SCAN_SIMULATE)' --work $(SCAN_BAD)/work/scan-enable-low --report $(SCAN_BAD)/scan-enable-low,1 of 13 chains fail) \
	$(call scan_expect_failure,reset-removed,$(SCAN_PYTHON) checks/reset_x.py --level noc_router \
	  --netlist $(SCAN_BAD)/reset-removed.v --models $(SCAN_MODELS) --sdc constraints/noc_router.func.sdc \
	  --reset-cycles $(SCAN_RESET_CYCLES) --window-cycles $(SCAN_RESET_WINDOW) $(scan_straps_noc_router) \
	  --simulate '$(SCAN_SIMULATE)' --work $(SCAN_BAD)/work/reset-removed --report $(SCAN_BAD)/reset-removed,unknown: outer_rx_up) \
	exit $$status
