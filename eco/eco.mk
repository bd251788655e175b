# Automotive revision: an ECO stage on a copy of each level's routed base, then the
# base's own finish, stream and abstract steps on its result

ECO_LEVELS := noc_router noc_mem noc_segment
ECO_BUILD ?= $(FLOW_BUILD)/eco
ECO_THREADS ?= $(FLOW_THREADS)
eco_partitions_noc_segment := noc_router noc_mem

# Settings of the level with the ECO's own after them, and the constraints that the
# layout steps read (scan_en left free, as synthesis hands the base's on)
eco_settings = $(ECO_BUILD)/$(1)/settings.cfg
eco_sdc = $(ECO_BUILD)/$(1)/eco.sdc
eco_shift_sdc = $(ECO_BUILD)/$(1)/eco_shift.sdc
eco_inputs = flow/load.tcl flow/$(1).cfg eco/eco.cfg eco/constraints/$(1).func.sdc constraints/$(1).func.sdc \
  eco/constraints/$(1).shift.sdc constraints/$(1).shift.sdc constraints/noc_common.sdc
eco_partition_views = $(foreach p,$(eco_partitions_$(1)),$(ECO_BUILD)/$(p)/abstract.sum)

# $(call eco_run,LEVEL,STAGE,SCRIPT,INPUT,LOG,EXTRA)
eco_run = LEVEL=$(1) STAGE=$(2) OUT=$(ECO_BUILD)/$(1) BUILD=$(ECO_BUILD) SETTINGS=$(call eco_settings,$(1)) \
  SDC=$(call eco_sdc,$(1)) INPUT_DB=$(4) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(ECO_THREADS) \
  PNR_HOOKS=$(PNR_HOOKS) PYTHON=$(PYTHON) PYTHONDONTWRITEBYTECODE=1 EXTRACT_COMMAND="$(EXTRACT_COMMAND)" $(6) \
  $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS)) $(PNR) $(subst -threads $(PNR_THREADS),-threads $(ECO_THREADS),$(PNR_FLAGS)) \
  $(3) > $(5) 2>&1

.PHONY: $(addprefix eco-,$(ECO_LEVELS)) $(addprefix layout-eco-,$(ECO_LEVELS)) $(addprefix equiv-eco-,$(ECO_LEVELS))

define eco_rules
# ECO on a copy of the routed base
$(ECO_BUILD)/$(1)/eco.sum: $(FLOW_BUILD)/$(1)/finish.sum $(call eco_partition_views,$(1)) FORCE
	$$(call flow_stamp,$(FLOW_BUILD)/$(1)/finish.sum $(call eco_partition_views,$(1)) eco/eco.tcl eco/shift.tcl eco/recover.tcl eco/targets.tcl flow/extract_rc.tcl flow/extract.tcl flow/fences.tcl $(eco_inputs) $(PNR_HOOKS))

$(ECO_BUILD)/$(1)/eco.odb: $(ECO_BUILD)/$(1)/eco.sum | $(FLOW_BUILD)/$(1)/finish.odb \
  $(foreach p,$(eco_partitions_$(1)),$(ECO_BUILD)/$(p)/$(p).lef)
	@test -n "$(PNR)" || { echo "PNR is not set: the tool include names the layout tool"; exit 1; }
	cp $(FLOW_BUILD)/$(1)/finish.odb $(ECO_BUILD)/$(1)/start.odb
	cp $(FLOW_BUILD)/$(1)/finish.def $(ECO_BUILD)/$(1)/start.def
	cat flow/$(1).cfg eco/eco.cfg > $(call eco_settings,$(1))
	printf 'set ::env(SCAN_EN_FREE) 1\nsource eco/constraints/$(1).func.sdc\n' > $(call eco_sdc,$(1))
	$(call eco_run,$(1),eco,eco/targets.tcl,$(ECO_BUILD)/$(1)/start.odb,$(ECO_BUILD)/$(1)/targets.log,CORNERS="SS FF" BUILD=$(FLOW_BUILD)) \
	  || { tail -30 $(ECO_BUILD)/$(1)/targets.log; rm -f $$@; exit 1; }
	@grep -h -E '^targets' $(ECO_BUILD)/$(1)/targets.log || true
	$(call eco_run,$(1),eco,eco/eco.tcl,$(ECO_BUILD)/$(1)/start.odb,$(ECO_BUILD)/$(1)/eco.log,CORNERS="SS FF" ECO_TARGETS=$(ECO_BUILD)/$(1)/eco.targets.tsv) \
	  || { tail -30 $(ECO_BUILD)/$(1)/eco.log; rm -f $$@; exit 1; }
	@grep -h -E '^(eco|hold|FLOW)' $(ECO_BUILD)/$(1)/eco.log || true
# The shift mode, timed on the base for its targets and then on the repaired layout
	printf 'set ::env(SCAN_EN_FREE) 0\nsource eco/constraints/$(1).shift.sdc\n' > $(call eco_shift_sdc,$(1))
	$(call eco_run,$(1),eco,eco/targets.tcl,$(ECO_BUILD)/$(1)/start.odb,$(ECO_BUILD)/$(1)/targets_shift.log,CORNERS="SS FF" BUILD=$(FLOW_BUILD) \
	  ECO_MODE=shift SDC=$(call eco_shift_sdc,$(1))) || { tail -30 $(ECO_BUILD)/$(1)/targets_shift.log; rm -f $$@; exit 1; }
	@grep -h -E '^targets' $(ECO_BUILD)/$(1)/targets_shift.log || true
	$(call eco_run,$(1),eco,eco/shift.tcl,$(ECO_BUILD)/$(1)/eco.odb,$(ECO_BUILD)/$(1)/shift.log,CORNERS="SS FF" \
	  ECO_TARGETS=$(ECO_BUILD)/$(1)/eco.targets.shift.tsv SDC=$(call eco_shift_sdc,$(1))) \
	  || { tail -30 $(ECO_BUILD)/$(1)/shift.log; rm -f $$@; exit 1; }
	@grep -h -E '^(eco|FLOW)' $(ECO_BUILD)/$(1)/shift.log || true

# Fill and the final netlist, by the base's finish step
$(ECO_BUILD)/$(1)/finish.sum: $(ECO_BUILD)/$(1)/eco.sum FORCE
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/eco.sum flow/finish.tcl flow/extract_rc.tcl flow/extract.tcl $(eco_inputs) $(PNR_HOOKS))

$(ECO_BUILD)/$(1)/finish.odb: $(ECO_BUILD)/$(1)/finish.sum | $(ECO_BUILD)/$(1)/eco.odb
	$(call eco_run,$(1),finish,flow/finish.tcl,$(ECO_BUILD)/$(1)/eco.odb,$(ECO_BUILD)/$(1)/finish.log,CORNERS="SS FF") \
	  || { tail -30 $(ECO_BUILD)/$(1)/finish.log; rm -f $$@; exit 1; }
	@grep -h -E '^(route|worst|FLOW)' $(ECO_BUILD)/$(1)/finish.log || true

# GDS, with the partitions' own ECO layouts at the top
$(ECO_BUILD)/$(1)/gds.sum: $(ECO_BUILD)/$(1)/finish.sum $(foreach p,$(eco_partitions_$(1)),$(ECO_BUILD)/$(p)/gds.sum $(ECO_BUILD)/$(p)/abstract.sum) FORCE
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/finish.sum flow/stream.py $(foreach p,$(eco_partitions_$(1)),$(ECO_BUILD)/$(p)/gds.sum $(ECO_BUILD)/$(p)/abstract.sum))

$(ECO_BUILD)/$(1)/$(1).gds: $(ECO_BUILD)/$(1)/gds.sum | $(ECO_BUILD)/$(1)/finish.odb $(foreach p,$(eco_partitions_$(1)),$(ECO_BUILD)/$(p)/$(p).gds $(ECO_BUILD)/$(p)/$(p).lef)
	$(PYTHON) flow/stream.py --top $(1) --def $(ECO_BUILD)/$(1)/finish.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(flow_cell_lef) $(foreach p,$(eco_partitions_$(1)),$(ECO_BUILD)/$(p)/$(p).lef)) \
	  --gds $(flow_cell_gds) $(foreach p,$(eco_partitions_$(1)),$(ECO_BUILD)/$(p)/$(p).gds) \
	  --allow-empty 'fake.*' --out $$@ > $(ECO_BUILD)/$(1)/stream.log 2>&1 || { tail -20 $(ECO_BUILD)/$(1)/stream.log; rm -f $$@; exit 1; }

eco-$(1): $(ECO_BUILD)/$(1)/finish.odb
layout-eco-$(1): $(ECO_BUILD)/$(1)/$(1).gds $(if $(filter $(1),noc_router noc_mem),$(ECO_BUILD)/$(1)/$(1).lef)

# Equivalence of the ECO's netlist with the RTL
equiv-eco-$(1): $(ECO_BUILD)/$(1)/finish.odb
	$$(call equiv_command,$(1),$(ECO_BUILD)/$(1)/$(1).v,$(ECO_BUILD)/$(1)/equiv,$$(clocks_$(1)),$$(blackboxes_$(1)),$$(SYNTH_PARAMETERS),$(BUILD)/synth/$(1)/run/stages,$$(call design_files,$(1)),$$(resets_$(1)))
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_rules,$(level))))

# Partition views of the ECO, for the top's ECO and its sign-off, one corner a session
define eco_abstract_rules
$(ECO_BUILD)/$(1)/abstract.sum: $(ECO_BUILD)/$(1)/finish.sum FORCE
	$$(call flow_stamp,$(ECO_BUILD)/$(1)/finish.sum flow/abstract.tcl $(eco_inputs) $(flow_tile_inputs))

$(ECO_BUILD)/$(1)/$(1).lef: $(ECO_BUILD)/$(1)/abstract.sum | $(ECO_BUILD)/$(1)/finish.odb
	for corner in $(flow_corners); do \
	  $(call eco_run,$(1),abstract,flow/abstract.tcl,$(ECO_BUILD)/$(1)/finish.odb,$(ECO_BUILD)/$(1)/abstract_$$$$corner.log,CORNER=$$$$corner NOC_VIEWS=1 ABSTRACT_STAGE=finish) \
	    || { tail -20 $(ECO_BUILD)/$(1)/abstract_$$$$corner.log; rm -f $$@; exit 1; }; \
	done
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) flow/pin_tiles.py --lef $$@ --level $(1) --top-settings flow/noc_segment.cfg \
	  --settings $(foreach p,noc_router noc_mem,$(p)=flow/$(p).cfg) || { rm -f $$@; exit 1; }
endef
$(foreach level,noc_router noc_mem,$(eval $(call eco_abstract_rules,$(level))))

eco-all: $(addprefix layout-eco-,$(ECO_LEVELS))

# Picture of the automotive top, drawn as the base's
.PHONY: pictures-eco
pictures-eco: $(ECO_BUILD)/noc_segment/finish.odb
	mkdir -p doc/images
	WIDTH=1200 DEF=$(ECO_BUILD)/noc_segment/finish.def PNG=doc/images/noc_segment_eco_routed.png \
	  PARTITION_LEFS="$(ECO_BUILD)/noc_router/noc_router.lef $(ECO_BUILD)/noc_mem/noc_mem.lef" \
	  $(PICTURE_RUN) > $(ECO_BUILD)/noc_segment/picture.log 2>&1

# The automotive sign-off configurations, generated from the base's whole runs and
# the ECO's changes, and committed
ECO_BASE_RUN ?= run 019
.PHONY: eco-configs
eco-configs: $(foreach level,$(ECO_LEVELS),$(ECO_BUILD)/$(level)/eco.odb)
	for level in $(ECO_LEVELS); do \
	  $(PYTHON) eco/signoff_configs.py --level $$level --base-report $(BUILD)/signoff/$$level/report.json \
	    --run "$(ECO_BASE_RUN)" --changes $(ECO_BUILD)/$$level/eco.changes.tsv --out signoff/$$level-eco.toml || exit 1; \
	done
