# NoC segment: synthesis, layout, equivalence and sign-off of its three levels
#
# Files handed from step to step:
#   build/<level>/synth/<level>.v        synthesized netlist, with a copy named synth.v
#   build/<level>/synth/synth.sdc        functional constraints with scan_en left free, for the layout flow
#   constraints/<level>.<mode>.sdc       constraints, read in place by every step
#   build/<level>/global_place.{odb,def} the layout after global placement (flow/flow.mk)
#   build/noc_router/global_place.v      its netlist, for the equivalence check

LEVELS := noc_router noc_mem noc_segment
BUILD ?= build
FLOW_BUILD ?= $(BUILD)
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME
.DEFAULT_GOAL := all

include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
HANDOFF_ECO_TARGETS = $(addprefix layout-eco-,$(LEVELS))
-include handoff/handoff.mk
-include protocol/model.mk
include tb/review.mk
include checks/scan.mk
include checks/flat.mk
include checks/layout.mk
include checks/eco.mk

.PHONY: all test signoff FORCE \
  $(addprefix synth-,$(LEVELS)) $(addprefix equiv-,$(LEVELS)) $(addprefix early-,$(LEVELS)) \
  $(addprefix function-,$(LEVELS)) equiv-router-gpl
FORCE:

all: $(addprefix synth-,$(LEVELS))

# Design files, as each level's JSON lists them
design_files = $(shell $(PYTHON) -c 'import glob, json, sys; found = [path for pattern in json.load(open(sys.argv[1]))["files"] for path in sorted(glob.glob(pattern)) or [pattern]]; print(" ".join(dict.fromkeys(found)))' designs/$(1).json)

# Clocks of each level
clocks_noc_router := noc_clk fab_clk
clocks_noc_mem := noc_clk mc_clk
clocks_noc_segment := noc_clk fab_clk mc_clk

# Resets, active low
resets_noc_router := noc_rst_n fab_rst_n
resets_noc_mem := noc_rst_n mc_rst_n
resets_noc_segment := noc_rst_n fab_rst_n mc_rst_n

# The top keeps its partitions as instances of hardened blocks
blackboxes_noc_segment := noc_router noc_mem

# NUM_VCS=N overrides a partition's default, for size studies only. The segment takes its
# VC count from noc_pkg, as its partitions do.
SYNTH_PARAMETERS = $(if $(NUM_VCS),NUM_VCS=$(NUM_VCS))

# Content stamps
# A .sum is rewritten only when the checksum of its inputs changes, so a step
# reruns on new content and never on a new date alone.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Synthesis
define synth_rules
$(BUILD)/synth/$(1)/inputs.sum: FORCE
	$$(call content_stamp,$(call design_files,$(1)) constraints/noc_common.sdc constraints/$(1).func.sdc \
	  designs/$(1).json tools/synth.tcl tools/tools.mk,$$(SYNTH_PARAMETERS))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/synth/$(1)/inputs.sum
	rm -rf $(BUILD)/synth/$(1)/run
	mkdir -p $(BUILD)/synth/$(1)/run $$(@D)
	$$(call synth_command,$(1),$(call design_files,$(1)),constraints/$(1).func.sdc,$(BUILD)/synth/$(1)/run,$(blackboxes_$(1)),$$(SYNTH_PARAMETERS)) \
	  || { tail -20 $(BUILD)/synth/$(1)/run/synth.log; exit 1; }
	@grep -h -E 'FLOW-04[0-2]|standard cells' $(BUILD)/synth/$(1)/run/synth.log || true
	cp $(BUILD)/synth/$(1)/run/$(1).v $$@
	cp $$@ $$(@D)/synth.v
	printf 'set ::env(SCAN_EN_FREE) 1\nsource constraints/$(1).func.sdc\n' > $$(@D)/synth.sdc

synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Equivalence of each synthesized netlist with its RTL
define equiv_rules
equiv-$(1): $(BUILD)/$(1)/synth/$(1).v
	$$(call equiv_command,$(1),$$<,$(BUILD)/synth/$(1)/equiv,$(clocks_$(1)),$(blackboxes_$(1)),$$(SYNTH_PARAMETERS),$(BUILD)/synth/$(1)/run/stages,$(call design_files,$(1)),$(resets_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call equiv_rules,$(level))))

# Equivalence of the router after global placement
$(BUILD)/noc_router/global_place.v: $(BUILD)/noc_router/global_place.odb
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(BUILD)/noc_router/global_place.def NETLIST=$@ \
	  $(PNR) $(PNR_FLAGS) tools/def_netlist.tcl > $(BUILD)/noc_router/global_place_netlist.log 2>&1 \
	  || { tail -20 $(BUILD)/noc_router/global_place_netlist.log; rm -f $@; exit 1; }

equiv-router-gpl: $(BUILD)/noc_router/global_place.v
	$(call equiv_command,noc_router,$<,$(BUILD)/synth/noc_router/equiv-gpl,$(clocks_noc_router),,$(SYNTH_PARAMETERS),$(BUILD)/synth/noc_router/run/stages,$(call design_files,noc_router),$(resets_noc_router))

# Early sign-off: constraints against the limits, on the synthesized netlist unless EARLY_INPUT names a placed DEF
define early_rules
early-$(1): $$(if $$(EARLY_INPUT),,$(BUILD)/$(1)/synth/$(1).v)
	signoff run signoff/$(1).toml --early $$(or $$(EARLY_INPUT),$(BUILD)/$(1)/synth/$(1).v) \
	  --out $(BUILD)/signoff-early/$(1) -j 4

function-$(1):
	signoff run signoff/$(1).toml --only $$(FUNCTION_CHECKS_$(1)) --out $(BUILD)/signoff-early/$(1)-function -j $$(FUNCTION_JOBS_$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call early_rules,$(level))))

# CI
# Mutants are drawn over every module of the segment, so they run once, at the top, where the bench
# stands. Coverage runs at every level, over that level's own files. The three lanes run side by
# side, each step in a lane after the one before, and every step runs even after one fails. The
# closing line counts them. The second lane synthesizes the memory partition and the top first, long
# before the third lane's floorplan check places them. The top's early run comes last in the third
# lane, so that it always reads the partitions' finished views: with a view half written it judged
# some partition pins and not others.
FUNCTION_CHECKS_noc_router := lock,design,bench,coverage
FUNCTION_CHECKS_noc_mem := lock,design,bench,coverage
FUNCTION_CHECKS_noc_segment := lock,design,bench,coverage,mutants
FUNCTION_JOBS_noc_router := 4
FUNCTION_JOBS_noc_mem := 4
FUNCTION_JOBS_noc_segment := 6

TEST_LANE_1 := function-noc_segment
TEST_LANE_2 := synth-noc_mem synth-noc_segment function-noc_router function-noc_mem early-noc_mem \
  function-regress@REVIEW_SIMULATOR=verilator
TEST_LANE_3 := router-gpl equiv-router-gpl early-noc_router@EARLY_INPUT=$(BUILD)/noc_router/global_place.def \
  check-floorplan early-noc_segment

test: export ABSTRACT_STAGE := detail_place
test:
	@mkdir -p $(BUILD)/ci
	@rm -f $(BUILD)/ci/lane*.result; \
	for lane in 1 2 3; do \
	  case $$lane in 1) steps="$(TEST_LANE_1)";; 2) steps="$(TEST_LANE_2)";; 3) steps="$(TEST_LANE_3)";; esac; \
	  ( for step in $$steps; do \
	      target=$${step%%@*}; setting=$$(echo "$$step" | sed -n 's/^[^@]*@//p'); \
	      echo "=== $$target $$setting"; \
	      if $(MAKE) --no-print-directory $$target $$setting; then echo "$$target passed" >> $(BUILD)/ci/lane$$lane.result; \
	      else echo "$$target failed" >> $(BUILD)/ci/lane$$lane.result; fi; \
	    done > $(BUILD)/ci/lane$$lane.log 2>&1 ) & \
	done; \
	wait; \
	for lane in 1 2 3; do echo "##### lane $$lane"; cat $(BUILD)/ci/lane$$lane.log; done; \
	cat $(BUILD)/ci/lane*.result; \
	passed=$$(cat $(BUILD)/ci/lane*.result | grep -c ' passed$$'); \
	failed=$$(cat $(BUILD)/ci/lane*.result | grep -c ' failed$$'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $(words $(TEST_LANE_1) $(TEST_LANE_2) $(TEST_LANE_3))

# The project's own checks on the finished levels, and each check on its bad input
.PHONY: checks checks-selftest
checks: checks-scan check-flat checks-layout
checks-selftest: checks-scan-selftest checks-flat-selftest checks-layout-selftest checks-eco-selftest

# Whole sign-off, outside CI
# Both revisions of every level are built to GDS first: the base, and the automotive revision
# by ECO on a copy of the routed base. Each level is then signed off whole, one run at a time,
# the partitions ahead of the top whose check of its levels reads their reports. The ECO
# netlists' equivalence and the project's own checks of both revisions follow on the results.
SIGNOFF_JOBS ?= 4
SIGNOFF_RUNS := noc_router noc_mem noc_router-eco noc_mem-eco noc_segment noc_segment-eco
# Levels with nothing open in signoff/pending run with the release bars
SIGNOFF_RELEASE ?= $(filter-out $(shell cut -d: -f1 signoff/pending 2>/dev/null),$(SIGNOFF_RUNS))
# The equivalence proofs run beside the sign-off runs. The base's own checks, and the automotive
# partitions', run beside the last run, which is the automotive top's; its own checks follow it.
signoff: $(addprefix layout-,$(LEVELS)) $(addprefix layout-eco-,$(LEVELS))
	@status=0; \
	( for level in $(LEVELS); do \
	    $(MAKE) --no-print-directory equiv-eco-$$level > $(BUILD)/eco/equiv-$$level.log 2>&1 \
	      && echo "equiv-eco-$$level passed" || { echo "equiv-eco-$$level failed"; tail -5 $(BUILD)/eco/equiv-$$level.log; }; \
	  done > $(BUILD)/eco/equiv.log ) & equiv=$$!; \
	for name in $(SIGNOFF_RUNS); do \
	  if [ $$name = noc_segment-eco ]; then \
	    ( status=0; $(MAKE) --no-print-directory -k checks || status=1; \
	      $(MAKE) --no-print-directory -k checks-eco-noc_router checks-eco-noc_mem || status=1; \
	      exit $$status ) > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	  fi; \
	  release=$$(echo " $(SIGNOFF_RELEASE) " | grep -q " $$name " && echo --release); \
	  signoff run signoff/$$name.toml -j $(SIGNOFF_JOBS) $$release > $(BUILD)/signoff-$$name.log 2>&1 || status=1; \
	  tail -3 $(BUILD)/signoff-$$name.log; \
	done; \
	wait $$equiv; cat $(BUILD)/eco/equiv.log; grep -q failed $(BUILD)/eco/equiv.log && status=1; \
	wait $$checks || status=1; cat $(BUILD)/checks.log; \
	$(MAKE) --no-print-directory -k checks-eco-noc_segment check-eco-flat || status=1; \
	exit $$status
