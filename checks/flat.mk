# Flat timing and noc_clk skew of the segment across its levels

FLAT_TOP := noc_segment
FLAT_PARTITIONS := noc_router noc_mem
FLAT_INSTANCES_noc_router := u_router0 u_router1 u_router2 u_router3
FLAT_INSTANCES_noc_mem := u_mem

# Final netlist and extracted parasitics (<CORNER>.spef) of each level, as its whole sign-off run leaves them.
# A run named <level>$(FLAT_NAME_SUFFIX) stands for another revision (-eco for the ECO's).
FLAT_SOURCE ?= $(BUILD)/signoff
FLAT_NAME_SUFFIX ?=
FLAT_DATA ?= final netlists and extracted parasitics in $(FLAT_SOURCE)
$(foreach level,$(FLAT_TOP) $(FLAT_PARTITIONS),\
  $(eval FLAT_NETLIST_$(level) ?= $$(FLAT_SOURCE)/$(level)$$(FLAT_NAME_SUFFIX)/layout/final.v)\
  $(eval FLAT_PARASITICS_$(level) ?= $$(FLAT_SOURCE)/$(level)$$(FLAT_NAME_SUFFIX)/parasitics))
FLAT_NETLISTS = $(foreach level,$(FLAT_PARTITIONS) $(FLAT_TOP),$(FLAT_NETLIST_$(level)))
FLAT_TOP_SDC_DIR ?= constraints
FLAT_PARTITION_SDC_DIR ?= constraints
FLAT_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_REPORTS ?= $(BUILD)/checks/flat
FLAT_THREADS ?= $(PNR_THREADS)

# The sign-off setting; ideal only compares data without a clock tree, and never passes
FLAT_CLOCKS ?= propagated

# Modes, corners and limits
FLAT_MODES := func shift
FLAT_SETUP_CORNERS ?= SS
FLAT_HOLD_CORNERS ?= FF
FLAT_TIMING_CORNERS = $(FLAT_SETUP_CORNERS) $(filter-out $(FLAT_SETUP_CORNERS),$(FLAT_HOLD_CORNERS))
FLAT_TIMING_LIMIT := 0
FLAT_SKEW_MODE := func
FLAT_SKEW_CORNERS ?= SS FF
FLAT_SKEW_CLOCK := noc_clk
FLAT_SKEW_LIMIT := 100

# Cells that the skew reports apart or leaves out, and cells without timing
FLAT_MACROS := fakeregfile_64x64
FLAT_CLOCK_GATES := ICG*
FLAT_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# $(call flat_session,SCRIPT,MODE,CORNER,SIDES), with MODE and CORNER as shell variables
flat_session = CORNER=$(3) MODE=$(2) SIDES="$(4)" REPORTS=$(FLAT_REPORTS) CLOCKS=$(FLAT_CLOCKS) \
  THREADS=$(FLAT_THREADS) LIB_DIR=$(FLAT_LIB_DIR) NETLISTS="$(FLAT_NETLISTS)" TOP=$(FLAT_TOP) \
  SDC=$(FLAT_TOP_SDC_DIR)/$(FLAT_TOP).$(2).sdc TOP_SPEF=$(FLAT_PARASITICS_$(FLAT_TOP))/$(3).spef \
  PARTITIONS="$(FLAT_PARTITIONS)" $(foreach partition,$(FLAT_PARTITIONS),\
    INSTANCES_$(partition)="$(FLAT_INSTANCES_$(partition))" SPEF_$(partition)=$(FLAT_PARASITICS_$(partition))/$(3).spef \
    SDC_$(partition)=$(FLAT_PARTITION_SDC_DIR)/$(partition).$(2).sdc) \
  PHYSICAL_CELLS="$(FLAT_PHYSICAL_CELLS)" MACROS="$(FLAT_MACROS)" CLOCK_GATES="$(FLAT_CLOCK_GATES)" \
  CLOCK=$(FLAT_SKEW_CLOCK) $(PNR) $(PNR_FLAGS) checks/$(1).tcl

.PHONY: check-flat check-flat-timing check-flat-skew checks-flat-selftest

check-flat: check-flat-timing check-flat-skew

# Setup at the setup corners and hold at the hold corners, one session per mode and corner.
# Every session runs even after one fails, and the judge fails a session that left no figures.
check-flat-timing:
	@test -n "$(PNR)" || { echo "PNR is not set: the tool include names the layout tool"; exit 1; }
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/timing_*
	@for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_TIMING_CORNERS); do \
	    sides=""; \
	    case " $(FLAT_SETUP_CORNERS) " in *" $$corner "*) sides="setup";; esac; \
	    case " $(FLAT_HOLD_CORNERS) " in *" $$corner "*) sides="$$sides hold";; esac; \
	    $(call flat_session,flat_timing,$$mode,$$corner,$$sides) > $(FLAT_REPORTS)/timing_$${mode}_$${corner}.log 2>&1; \
	  done; \
	done; \
	$(PYTHON) checks/flat_judge.py timing --reports $(FLAT_REPORTS) --summary $(FLAT_REPORTS)/timing.txt \
	  --modes "$(FLAT_MODES)" --setup-corners "$(FLAT_SETUP_CORNERS)" --hold-corners "$(FLAT_HOLD_CORNERS)" \
	  --limit $(FLAT_TIMING_LIMIT) --data "$(FLAT_DATA)"

check-flat-skew:
	@test -n "$(PNR)" || { echo "PNR is not set: the tool include names the layout tool"; exit 1; }
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/skew_*
	@for corner in $(FLAT_SKEW_CORNERS); do \
	  $(call flat_session,flat_skew,$(FLAT_SKEW_MODE),$$corner,) > $(FLAT_REPORTS)/skew_$${corner}.log 2>&1; \
	done; \
	$(PYTHON) checks/flat_judge.py skew --reports $(FLAT_REPORTS) --summary $(FLAT_REPORTS)/skew.txt \
	  --corners "$(FLAT_SKEW_CORNERS)" --clock $(FLAT_SKEW_CLOCK) --limit $(FLAT_SKEW_LIMIT) --data "$(FLAT_DATA)"

# Bad inputs that each check must fail on, each for its own stated reason
FLAT_CASES := tests/cases/flat
FLAT_SELFTEST := $(FLAT_REPORTS)/selftest
flat_recurse = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
comma := ,
flat_one_session = FLAT_MODES=func FLAT_SETUP_CORNERS=SS FLAT_HOLD_CORNERS= FLAT_SKEW_CORNERS=SS

# $(call flat_expect_failure,CASE,PATTERN,COMMAND): the command must fail, and its output must name the reason
flat_expect_failure = \
  if $(3) > $(FLAT_SELFTEST)/$(1).log 2>&1; then \
    echo "$(1): passed, and must fail"; status=1; \
  elif grep -q -E '$(2)' $(FLAT_SELFTEST)/$(1).log; then \
    echo "$(1): fails as it must: $$(grep -m1 -E '$(2)' $(FLAT_SELFTEST)/$(1).log | sed 's/^ *//')"; \
  else \
    echo "$(1): failed without '$(2)', see $(FLAT_SELFTEST)/$(1).log"; status=1; \
  fi;

checks-flat-selftest:
	@rm -rf $(FLAT_SELFTEST)
	@mkdir -p $(FLAT_SELFTEST)
	@status=0; \
	$(call flat_expect_failure,timing_violated,func SS setup: WNS -23.40 .*: FAIL,\
	  $(PYTHON) checks/flat_judge.py timing --reports $(FLAT_CASES)/timing_violated \
	  --summary $(FLAT_SELFTEST)/timing_violated.txt --modes func --setup-corners SS --hold-corners FF --limit 0) \
	$(call flat_expect_failure,timing_incomplete,did not run .*no hold tns,\
	  $(PYTHON) checks/flat_judge.py timing --reports $(FLAT_CASES)/timing_incomplete \
	  --summary $(FLAT_SELFTEST)/timing_incomplete.txt --modes func --setup-corners SS --hold-corners FF --limit 0) \
	$(call flat_expect_failure,skew_spread,spread 130.0 ps .*: FAIL,\
	  $(PYTHON) checks/flat_judge.py skew --reports $(FLAT_CASES)/skew_spread \
	  --summary $(FLAT_SELFTEST)/skew_spread.txt --corners "SS FF" --clock noc_clk --limit 100) \
	$(call flat_expect_failure,skew_no_arrival,no clock arrival at u_router2,\
	  $(PYTHON) checks/flat_judge.py skew --reports $(FLAT_CASES)/skew_no_arrival \
	  --summary $(FLAT_SELFTEST)/skew_no_arrival.txt --corners SS --clock noc_clk --limit 100) \
	$(call flat_expect_failure,unmatched_sdc,constraints match nothing,\
	  $(flat_recurse) check-flat-timing $(flat_one_session) FLAT_CLOCKS=ideal \
	  FLAT_TOP_SDC_DIR=$(FLAT_CASES)/unmatched_sdc FLAT_REPORTS=$(FLAT_SELFTEST)/unmatched_sdc) \
	$(call flat_expect_failure,unlinked_partition,instances have no timing view|not linked|link of noc_segment is incomplete,\
	  $(flat_recurse) check-flat-timing $(flat_one_session) FLAT_NETLIST_noc_mem= \
	  FLAT_REPORTS=$(FLAT_SELFTEST)/unlinked_partition) \
	$(call flat_expect_failure,missing_parasitics,missing file $(FLAT_CASES)/no_parasitics/SS.spef,\
	  $(flat_recurse) check-flat-timing $(flat_one_session) FLAT_PARASITICS_noc_mem=$(FLAT_CASES)/no_parasitics \
	  FLAT_REPORTS=$(FLAT_SELFTEST)/missing_parasitics) \
	$(call flat_expect_failure,swapped_parasitics,describes noc_router$(comma) not noc_mem,\
	  $(flat_recurse) check-flat-timing $(flat_one_session) FLAT_PARASITICS_noc_mem=$(FLAT_PARASITICS_noc_router) \
	  FLAT_REPORTS=$(FLAT_SELFTEST)/swapped_parasitics) \
	mkdir -p $(FLAT_SELFTEST)/bare_driver; \
	$(PYTHON) $(FLAT_CASES)/drop_net.py $(FLAT_PARASITICS_noc_mem)/SS.spef $(FLAT_SELFTEST)/bare_driver/SS.spef \
	  > $(FLAT_SELFTEST)/bare_driver.spef.log || status=1; \
	$(call flat_expect_failure,bare_driver,driven nets have no parasitics,\
	  $(flat_recurse) check-flat-timing $(flat_one_session) FLAT_PARASITICS_noc_mem=$(FLAT_SELFTEST)/bare_driver \
	  FLAT_REPORTS=$(FLAT_SELFTEST)/bare_driver) \
	$(call flat_expect_failure,corner_not_loaded,corner SS not loaded,\
	  $(flat_recurse) check-flat-timing $(flat_one_session) FLAT_LIB_DIR=$(FLAT_CASES) \
	  FLAT_REPORTS=$(FLAT_SELFTEST)/corner_not_loaded) \
	$(call flat_expect_failure,skew_ideal_clocks,skew needs propagated clocks,\
	  $(flat_recurse) check-flat-skew $(flat_one_session) FLAT_CLOCKS=ideal \
	  FLAT_REPORTS=$(FLAT_SELFTEST)/skew_ideal_clocks) \
	exit $$status
