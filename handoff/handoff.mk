# Views for chip integration, of the base and ECO revisions

HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_REVISIONS ?= base eco
HANDOFF_LEVELS := noc_router noc_mem noc_segment
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Finished layouts of each revision, the targets that make them, and the
# constraints that each mode reads. The ECO stage's targets are named here once
# it has them. Set a revision's targets empty to hand off a finished build as it
# stands.
HANDOFF_BASE_BUILD ?= $(FLOW_BUILD)
HANDOFF_BASE_TARGETS ?= $(addprefix layout-,$(HANDOFF_LEVELS))
HANDOFF_BASE_CONSTRAINTS ?= constraints
HANDOFF_ECO_BUILD ?= $(FLOW_BUILD)/eco
HANDOFF_ECO_TARGETS ?=
HANDOFF_ECO_CONSTRAINTS ?= eco/constraints

handoff_build_base = $(HANDOFF_BASE_BUILD)
handoff_build_eco = $(HANDOFF_ECO_BUILD)
handoff_targets_base = $(HANDOFF_BASE_TARGETS)
handoff_targets_eco = $(HANDOFF_ECO_TARGETS)
handoff_constraints_base = $(HANDOFF_BASE_CONSTRAINTS)
handoff_constraints_eco = $(HANDOFF_ECO_CONSTRAINTS)

# What made the files that are copied
handoff_origin_base_gds = flow/stream.py, make target layout-$(1)
handoff_origin_base_netlist = flow/finish.tcl, make target layout-$(1)
handoff_origin_base_lef = flow/abstract.tcl, make target abstract-$(1)
handoff_origin_base_liberty = flow/abstract.tcl, make target abstract-$(1)
handoff_origin_eco = ECO stage, make target $(or $(HANDOFF_ECO_TARGETS),not named (HANDOFF_ECO_TARGETS is empty))
handoff_origin_eco_gds = $(handoff_origin_eco)
handoff_origin_eco_netlist = $(handoff_origin_eco)
handoff_origin_eco_lef = $(handoff_origin_eco)
handoff_origin_eco_liberty = $(handoff_origin_eco)

# The top is written here from its finished layout; the partitions' LEF and
# Liberty come from their abstracts, which the top was placed with
handoff_partitions_noc_segment := noc_router noc_mem
handoff_is_top = $(if $(handoff_partitions_$(1)),yes)

handoff_views_of = $(HANDOFF_DIR)/$(1)/$(2)
handoff_log_of = $(HANDOFF_DIR)/log/$(1)/$(2)
handoff_lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))
handoff_view_files = $(addprefix $(call handoff_views_of,$(1),$(2))/$(2), \
  .gds .v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(call handoff_lower,$(corner)).lib _$(call handoff_lower,$(corner)).spef) \
  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc) .tied.tsv)

# Inputs of one revision and level: its own finished layout, and the partitions'
# views that the top's timing reads
handoff_inputs = $(addprefix $(handoff_build_$(1))/$(2)/,finish.odb $(2).gds $(2).v) \
  $(if $(call handoff_is_top,$(2)),,$(addprefix $(handoff_build_$(1))/$(2)/$(2),.lef _ss.lib _tt.lib _ff.lib)) \
  $(foreach partition,$(handoff_partitions_$(2)),\
    $(addprefix $(handoff_build_$(1))/$(partition)/$(partition),_ss.lib _tt.lib _ff.lib .constants.tsv))

handoff_mode_sdc = $(handoff_constraints_$(1))/$(2).$(3).sdc $(HANDOFF_BASE_CONSTRAINTS)/$(2).$(3).sdc \
  $(HANDOFF_BASE_CONSTRAINTS)/noc_common.sdc

# Session of the layout tool on a finished layout, as the flow runs its abstracts
# $(call handoff_session,REVISION,LEVEL,SCRIPT,LOG,SETTINGS)
handoff_session = LEVEL=$(2) STAGE=abstract ABSTRACT_STAGE=finish OUT=$(call handoff_views_of,$(1),$(2)) \
  BUILD=$(handoff_build_$(1)) SETTINGS=flow/$(2).cfg INPUT_DB=$(handoff_build_$(1))/$(2)/finish.odb \
  PARTITIONS="$(handoff_partitions_$(2))" PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(PNR_THREADS) $(5) \
  $(PNR) $(PNR_FLAGS) $(3) > $(4) 2>&1

# $(call handoff_record,REVISION,LEVEL,KIND,VIEW,OPTIONS)
handoff_record = PYTHONDONTWRITEBYTECODE=1 $(PYTHON) handoff/manifest.py record --handoff $(HANDOFF_DIR) \
  --revision $(1) --level $(2) --kind $(3) --view $(4) --target handoff-$(1)-$(2) \
  --database $(handoff_build_$(1))/$(2)/finish.odb --inputs $(call handoff_log_of,$(1),$(2))/inputs.sha256 $(5)

# $(call handoff_copy,REVISION,LEVEL,KIND,FILE,OPTIONS)
define handoff_copy
	cp $(handoff_build_$(1))/$(2)/$(4) $$@.part && mv $$@.part $$@ || { rm -f $$@.part; exit 1; }
	@$(call handoff_record,$(1),$(2),$(3),$$@,--step copy --source $(handoff_build_$(1))/$(2)/$(4) \
	  --origin "$(call handoff_origin_$(1)_$(3),$(2))" $(5))
endef

define handoff_level_rules
handoff_views_$(1)_$(2) := $(call handoff_view_files,$(1),$(2))

# A missing input stops the hand-off. The stamp is rewritten only when the
# inputs' content changes, so views are remade on new content alone. The
# manifest is removed first, so that a run that fails leaves none.
$(call handoff_log_of,$(1),$(2))/inputs.sum: $(handoff_targets_$(1)) FORCE
	@rm -f $(HANDOFF_DIR)/manifest.tsv $(HANDOFF_DIR)/manifest.txt
	@mkdir -p $$(@D) $(call handoff_views_of,$(1),$(2))
	@missing=""; for file in $(call handoff_inputs,$(1),$(2)); do test -s $$$$file || missing="$$$$missing $$$$file"; done; \
	if test -n "$$$$missing"; then echo "hand-off of $(1) $(2) is missing its inputs:$$$$missing"; exit 1; fi
	@sha256sum $(call handoff_inputs,$(1),$(2)) > $$(@D)/inputs.sha256.new
	@new=$$@.new.$$$$$$$$; sha256sum < $$(@D)/inputs.sha256.new > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new $$(@D)/inputs.sha256.new; else mv $$$$new $$@; mv $$(@D)/inputs.sha256.new $$(@D)/inputs.sha256; fi

# Copies of what the flow already made
$(call handoff_views_of,$(1),$(2))/$(2).gds: $(call handoff_log_of,$(1),$(2))/inputs.sum
$(call handoff_copy,$(1),$(2),gds,$(2).gds)

$(call handoff_views_of,$(1),$(2))/$(2).v: $(call handoff_log_of,$(1),$(2))/inputs.sum
$(call handoff_copy,$(1),$(2),netlist,$(2).v)

# Parasitics, one extraction written once for each corner
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_views_of,$(1),$(2))/$(2)_$(call handoff_lower,$(corner)).spef) &: \
  $(call handoff_log_of,$(1),$(2))/inputs.sum handoff/spef.tcl flow/load.tcl flow/$(2).cfg
	$(call handoff_session,$(1),$(2),handoff/spef.tcl,$(call handoff_log_of,$(1),$(2))/spef.log,\
	  CORNER=SS SCAN_EN_FREE=1 SDC=$(handoff_constraints_$(1))/$(2).func.sdc) \
	  || { tail -20 $(call handoff_log_of,$(1),$(2))/spef.log; rm -f $(call handoff_views_of,$(1),$(2))/$(2)_*.spef; exit 1; }
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_record,$(1),$(2),spef,\
	  $(call handoff_views_of,$(1),$(2))/$(2)_$(call handoff_lower,$(corner)).spef,--corner $(corner) \
	  --step handoff/spef.tcl --log $(call handoff_log_of,$(1),$(2))/spef.log) &&) true

# Outputs tied inside the level, to which its timing view has no arc
$(call handoff_views_of,$(1),$(2))/$(2).tied.tsv: $(call handoff_log_of,$(1),$(2))/inputs.sum \
  handoff/tied.tcl flow/load.tcl flow/$(2).cfg
	$(call handoff_session,$(1),$(2),handoff/tied.tcl,$(call handoff_log_of,$(1),$(2))/tied.log,\
	  SDC=$(handoff_constraints_$(1))/$(2).func.sdc TIED_OUT=$$@.part) \
	  && mv $$@.part $$@ || { tail -20 $(call handoff_log_of,$(1),$(2))/tied.log; rm -f $$@.part; exit 1; }
	@$(call handoff_record,$(1),$(2),tied,$$@,--step handoff/tied.tcl \
	  --source $(handoff_constraints_$(1))/$(2).func.sdc --log $(call handoff_log_of,$(1),$(2))/tied.log)

# Constraints of each mode, read on the finished layout and written out whole
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(1),$(2),$(mode))))

# LEF and Liberty: copies for a partition, written from the layout for the top
$(if $(call handoff_is_top,$(2)),\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_abstract_rules,$(1),$(2),$(corner)))),\
  $(eval $(call handoff_partition_view_rules,$(1),$(2))))

handoff-$(1)-$(2): $$(handoff_views_$(1)_$(2))
.PHONY: handoff-$(1)-$(2)
endef

define handoff_sdc_rules
$(call handoff_views_of,$(1),$(2))/$(2).$(3).sdc: $(call handoff_log_of,$(1),$(2))/inputs.sum \
  $(call handoff_views_of,$(1),$(2))/$(2)_ss.spef $(call handoff_mode_sdc,$(1),$(2),$(3)) handoff/sdc.tcl
	$(call handoff_session,$(1),$(2),handoff/sdc.tcl,$(call handoff_log_of,$(1),$(2))/$(3).sdc.log,\
	  SDC=$(handoff_constraints_$(1))/$(2).$(3).sdc SPEF=$(call handoff_views_of,$(1),$(2))/$(2)_ss.spef SDC_OUT=$$@ \
	  FIGURES_OUT=$(call handoff_log_of,$(1),$(2))/$(3).sdc.figures) \
	  || { tail -20 $(call handoff_log_of,$(1),$(2))/$(3).sdc.log; rm -f $$@; exit 1; }
	@$(call handoff_record,$(1),$(2),sdc,$$@,--mode $(3) --step handoff/sdc.tcl \
	  --source $(handoff_constraints_$(1))/$(2).$(3).sdc --log $(call handoff_log_of,$(1),$(2))/$(3).sdc.log)

# The written file read back on the same layout must time every endpoint alike
$(call handoff_log_of,$(1),$(2))/$(3).readback: $(call handoff_views_of,$(1),$(2))/$(2).$(3).sdc
	$(call handoff_readback,$(1),$(2),$$<,$$@.figures,$$@.log)
	@if cmp -s $(call handoff_log_of,$(1),$(2))/$(3).sdc.figures $$@.figures; then \
	  echo "$(1) $(2) $(3): the written constraints read back with the same timing" | tee $$@; \
	else echo "$(1) $(2) $(3): the written constraints read back with other timing"; \
	  diff $(call handoff_log_of,$(1),$(2))/$(3).sdc.figures $$@.figures; rm -f $$@; exit 1; fi
endef

# $(call handoff_readback,REVISION,LEVEL,SDC,FIGURES,LOG)
handoff_readback = $(call handoff_session,$(1),$(2),handoff/sdc.tcl,$(5),\
  SDC=$(3) SPEF=$(call handoff_views_of,$(1),$(2))/$(2)_ss.spef FIGURES_OUT=$(4)) \
  || { tail -20 $(5); rm -f $(4); exit 1; }

# The views are written from the functional constraints with scan_en free and no
# driving cell at the inputs, as the flow writes a partition's
define handoff_abstract_rules
$(call handoff_views_of,$(1),$(2))/$(2)_$(call handoff_lower,$(3)).lib $(if $(filter SS,$(3)),$(call handoff_views_of,$(1),$(2))/$(2).lef) &: \
  $(call handoff_log_of,$(1),$(2))/inputs.sum $(call handoff_views_of,$(1),$(2))/$(2)_ss.spef \
  $(call handoff_mode_sdc,$(1),$(2),func) handoff/abstract.tcl flow/load.tcl flow/$(2).cfg
	$(call handoff_session,$(1),$(2),handoff/abstract.tcl,$(call handoff_log_of,$(1),$(2))/abstract_$(3).log,\
	  CORNER=$(3) NOC_VIEWS=1 SCAN_EN_FREE=1 SDC=$(handoff_constraints_$(1))/$(2).func.sdc \
	  SPEF=$(call handoff_views_of,$(1),$(2))/$(2)_ss.spef) \
	  || { tail -20 $(call handoff_log_of,$(1),$(2))/abstract_$(3).log; rm -f $$@ $(call handoff_views_of,$(1),$(2))/$(2).lef; exit 1; }
	@$(call handoff_record,$(1),$(2),liberty,$(call handoff_views_of,$(1),$(2))/$(2)_$(call handoff_lower,$(3)).lib,\
	  --corner $(3) --step handoff/abstract.tcl --source $(handoff_constraints_$(1))/$(2).func.sdc \
	  --log $(call handoff_log_of,$(1),$(2))/abstract_$(3).log)
	$(if $(filter SS,$(3)),@$(call handoff_record,$(1),$(2),lef,$(call handoff_views_of,$(1),$(2))/$(2).lef,\
	  --step handoff/abstract.tcl --log $(call handoff_log_of,$(1),$(2))/abstract_$(3).log))
endef

define handoff_partition_view_rules
$(call handoff_views_of,$(1),$(2))/$(2).lef: $(call handoff_log_of,$(1),$(2))/inputs.sum
$(call handoff_copy,$(1),$(2),lef,$(2).lef)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_partition_liberty_rule,$(1),$(2),$(corner))))
endef

define handoff_partition_liberty_rule
$(call handoff_views_of,$(1),$(2))/$(2)_$(call handoff_lower,$(3)).lib: $(call handoff_log_of,$(1),$(2))/inputs.sum
$(call handoff_copy,$(1),$(2),liberty,$(2)_$(call handoff_lower,$(3)).lib,--corner $(3))
endef

$(foreach revision,base eco,$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level_rules,$(revision),$(level)))))

.PHONY: handoff handoff-base handoff-eco
handoff-base: $(foreach level,$(HANDOFF_LEVELS),handoff-base-$(level))
handoff-eco: $(foreach level,$(HANDOFF_LEVELS),handoff-eco-$(level))

# The manifest lists every view of the revisions asked for, with its size,
# checksum and the run that made it
handoff_views = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(handoff_views_$(revision)_$(level))))
handoff_readbacks = $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),\
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_log_of,$(revision),$(level))/$(mode).readback)))
handoff: $(handoff_views) $(handoff_readbacks) handoff/manifest.py
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) handoff/manifest.py write --handoff $(HANDOFF_DIR) \
	  --revisions $(HANDOFF_REVISIONS) --levels $(HANDOFF_LEVELS) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# The readback on a bad input: the router's functional constraints with the
# period of noc_clk changed by 10 ps must not time alike. It reads the finished
# hand-off and leaves its manifest in place.
HANDOFF_SELFTEST_DIR ?= $(FLOW_BUILD)/handoff-selftest
.PHONY: handoff-selftest
handoff-selftest:
	@test -s $(call handoff_log_of,base,noc_router)/func.readback \
	  || { echo "handoff-selftest: no readback of the router's functional SDC; run make handoff first"; exit 1; }
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	sed -e '/^create_clock -name noc_clk/s/-period 1000\.0*/-period 1010.0000/' \
	  $(call handoff_views_of,base,noc_router)/noc_router.func.sdc > $(HANDOFF_SELFTEST_DIR)/noc_router.func.sdc
	@! cmp -s $(call handoff_views_of,base,noc_router)/noc_router.func.sdc $(HANDOFF_SELFTEST_DIR)/noc_router.func.sdc \
	  || { echo "handoff-selftest: the bad copy equals the view"; exit 1; }
	$(call handoff_readback,base,noc_router,$(HANDOFF_SELFTEST_DIR)/noc_router.func.sdc,$(HANDOFF_SELFTEST_DIR)/figures,$(HANDOFF_SELFTEST_DIR)/readback.log)
	@if cmp -s $(call handoff_log_of,base,noc_router)/func.sdc.figures $(HANDOFF_SELFTEST_DIR)/figures; then \
	  echo "handoff-selftest: the readback did not see the changed period"; exit 1; \
	else echo "handoff-selftest: the readback fails on the bad constraints, as it must"; \
	  diff $(call handoff_log_of,base,noc_router)/func.sdc.figures $(HANDOFF_SELFTEST_DIR)/figures || true; fi
