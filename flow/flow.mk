# Layout of each level, from the synthesized netlist to detailed placement

FLOW_LEVELS := noc_router noc_mem noc_segment
FLOW_STAGES := floorplan macro_place pin_place power_grid scan_swap global_place scan_stitch detail_place \
  clock_tree global_route detail_route eco finish
FLOW_TREE_STAGES := clock_tree global_route detail_route eco finish
FLOW_BUILD ?= $(or $(BUILD),build)
FLOW_THREADS ?= 4
FLOW_CPUS ?=
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
# The routed stages time on wires extracted as sign-off extracts them (flow/extract.tcl)
EXTRACT_COMMAND ?= openroad -no_splash -no_init -exit

# The router's command line comes from the tool include (PNR, PNR_FLAGS)
FLOW_RUN = $(if $(FLOW_CPUS),taskset -c $(FLOW_CPUS)) $(PNR) $(PNR_FLAGS)

flow_netlist = $(FLOW_BUILD)/$(1)/synth/$(1).v

# Functional constraints with scan_en left free, as synthesis hands them on
flow_sdc = $(FLOW_BUILD)/$(1)/synth/synth.sdc
flow_common = flow/load.tcl flow/$(1).cfg $(call flow_sdc,$(1)) constraints/noc_common.sdc constraints/$(1).func.sdc

# Python and data read by each stage beside its Tcl script
flow_floorplan_inputs = flow/floorplan.py flow/flowcfg.py
flow_macro_place_inputs = flow/macros.py flow/flowcfg.py
flow_pin_place_inputs = flow/pins.py flow/flowcfg.py
flow_scan_stitch_inputs = flow/scan_chains.py flow/flowcfg.py
flow_global_place_inputs = flow/fences.tcl
flow_detail_place_inputs = flow/fences.tcl
flow_clock_tree_inputs = flow/fences.tcl $(PNR_HOOKS)
flow_global_route_inputs = flow/fences.tcl
flow_detail_route_inputs = $(PNR_HOOKS)
flow_eco_inputs = flow/fences.tcl flow/clock_lift.tcl flow/extract_rc.tcl flow/extract.tcl
flow_finish_inputs = $(PNR_HOOKS) flow/extract_rc.tcl flow/extract.tcl

# Partitions that the top places as abstracts
flow_noc_segment_partitions = noc_router noc_mem
flow_partition_views = $(foreach p,$(flow_$(1)_partitions),$(FLOW_BUILD)/$(p)/abstract.sum)

.PHONY: FORCE router-gpl check-floorplan channel-wires $(addprefix place-,$(FLOW_LEVELS)) \
  $(addprefix check-floorplan-,$(FLOW_LEVELS)) $(addprefix abstract-,$(FLOW_LEVELS))
FORCE:

# Content stamps: a .sum is rewritten only when the checksum of what it covers
# changes, so a stage reruns on new content and never on a new date alone.
define flow_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# One rule set per level and stage
define flow_stage_rules
$(FLOW_BUILD)/$(1)/$(2).sum: $(3) FORCE
	$$(call flow_stamp,$(3) $(call flow_common,$(1)) flow/$(2).tcl $(flow_$(2)_inputs))

$(FLOW_BUILD)/$(1)/$(2).odb: $(FLOW_BUILD)/$(1)/$(2).sum
	@test -n "$(PNR)" || { echo "PNR is not set: the tool include names the layout tool"; exit 1; }
	LEVEL=$(1) STAGE=$(2) OUT=$(FLOW_BUILD)/$(1) BUILD=$(FLOW_BUILD) \
	SETTINGS=flow/$(1).cfg NETLIST=$(call flow_netlist,$(1)) SDC=$(call flow_sdc,$(1)) \
	INPUT_DB=$(FLOW_BUILD)/$(1)/$(4).odb PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) \
	$(if $(filter $(2),$(FLOW_TREE_STAGES)),CORNERS="SS FF") PNR_HOOKS=$(PNR_HOOKS) \
	PYTHON=$(PYTHON) PYTHONDONTWRITEBYTECODE=1 EXTRACT_COMMAND="$(EXTRACT_COMMAND)" \
	$$(FLOW_RUN) flow/$(2).tcl > $(FLOW_BUILD)/$(1)/$(2).log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(1)/$(2).log; rm -f $$@; exit 1; }
	@grep -h -E '^(floorplan|macros|pins|fences|scan|clock|hold|route|worst slack|worst hold|tns|FLOW)' $(FLOW_BUILD)/$(1)/$(2).log || true
endef

# The first stage covers the netlist, and for the top the partitions' views
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage_rules,$(level),floorplan,$(call flow_netlist,$(level)) $(call flow_partition_views,$(level)),none)))
$(foreach level,$(FLOW_LEVELS),\
  $(foreach index,$(wordlist 2,$(words $(FLOW_STAGES)),$(shell seq 1 $(words $(FLOW_STAGES)))),\
    $(eval $(call flow_stage_rules,$(level),$(word $(index),$(FLOW_STAGES)),$(FLOW_BUILD)/$(level)/$(word $(shell expr $(index) - 1),$(FLOW_STAGES)).sum,$(word $(shell expr $(index) - 1),$(FLOW_STAGES))))))

# Each stage waits for the database of the one before it
$(foreach level,$(FLOW_LEVELS),\
  $(foreach index,$(shell seq 2 $(words $(FLOW_STAGES))),\
    $(eval $(FLOW_BUILD)/$(level)/$(word $(index),$(FLOW_STAGES)).odb: | $(FLOW_BUILD)/$(level)/$(word $(shell expr $(index) - 1),$(FLOW_STAGES)).odb)))

router-gpl: $(FLOW_BUILD)/noc_router/global_place.odb

$(addprefix place-,$(FLOW_LEVELS)): place-%: $(FLOW_BUILD)/%/detail_place.odb

# Abstracts of a partition: LEF, and a timing view per corner in a session of its
# own. They come from the finished layout; CI's early checks of the top take them
# from detailed placement (ABSTRACT_STAGE=detail_place) to stay short.
flow_corners := SS FF TT
ABSTRACT_STAGE ?= finish
# Supply pins are cut into tiles clear of the top's straps over each copy
flow_tile_inputs = flow/pin_tiles.py flow/flowcfg.py flow/noc_segment.cfg flow/noc_router.cfg flow/noc_mem.cfg
define flow_abstract_rules
$(FLOW_BUILD)/$(1)/abstract.sum: $(FLOW_BUILD)/$(1)/$(ABSTRACT_STAGE).sum FORCE
	$$(call flow_stamp,$(FLOW_BUILD)/$(1)/$(ABSTRACT_STAGE).sum flow/abstract.tcl $(call flow_common,$(1)) $(flow_tile_inputs))

$(FLOW_BUILD)/$(1)/$(1).lef: $(FLOW_BUILD)/$(1)/abstract.sum | $(FLOW_BUILD)/$(1)/$(ABSTRACT_STAGE).odb
	@test -n "$(PNR)" || { echo "PNR is not set: the tool include names the layout tool"; exit 1; }
	for corner in $(flow_corners); do \
	  LEVEL=$(1) STAGE=abstract CORNER=$$$$corner NOC_VIEWS=1 OUT=$(FLOW_BUILD)/$(1) BUILD=$(FLOW_BUILD) \
	  SETTINGS=flow/$(1).cfg SDC=$(call flow_sdc,$(1)) INPUT_DB=$(FLOW_BUILD)/$(1)/$(ABSTRACT_STAGE).odb ABSTRACT_STAGE=$(ABSTRACT_STAGE) \
	  PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(FLOW_THREADS) \
	  $$(FLOW_RUN) flow/abstract.tcl > $(FLOW_BUILD)/$(1)/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/$(1)/abstract_$$$$corner.log; rm -f $$@; exit 1; }; \
	done
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) flow/pin_tiles.py --lef $$@ --level $(1) --top-settings flow/noc_segment.cfg \
	  --settings $(foreach p,noc_router noc_mem,$(p)=flow/$(p).cfg) || { rm -f $$@; exit 1; }

abstract-$(1): $(FLOW_BUILD)/$(1)/$(1).lef
endef
$(foreach level,noc_router noc_mem,$(eval $(call flow_abstract_rules,$(level))))
$(FLOW_BUILD)/noc_segment/floorplan.odb: | $(FLOW_BUILD)/noc_router/noc_router.lef $(FLOW_BUILD)/noc_mem/noc_mem.lef

# GDS: the routed DEF with the layouts of the kit's cells, and at the top those
# of the partitions. The register file has no layout in the kit.
flow_cell_gds = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
flow_cell_lef = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
define flow_gds_rules
$(FLOW_BUILD)/$(1)/gds.sum: $(FLOW_BUILD)/$(1)/finish.sum $(foreach p,$(flow_$(1)_partitions),$(FLOW_BUILD)/$(p)/gds.sum $(FLOW_BUILD)/$(p)/abstract.sum) FORCE
	$$(call flow_stamp,$(FLOW_BUILD)/$(1)/finish.sum flow/stream.py $(foreach p,$(flow_$(1)_partitions),$(FLOW_BUILD)/$(p)/gds.sum $(FLOW_BUILD)/$(p)/abstract.sum))

$(FLOW_BUILD)/$(1)/$(1).gds: $(FLOW_BUILD)/$(1)/gds.sum | $(FLOW_BUILD)/$(1)/finish.odb $(foreach p,$(flow_$(1)_partitions),$(FLOW_BUILD)/$(p)/$(p).gds $(FLOW_BUILD)/$(p)/$(p).lef)
	$(PYTHON) flow/stream.py --top $(1) --def $(FLOW_BUILD)/$(1)/finish.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(abspath $(flow_cell_lef) $(foreach p,$(flow_$(1)_partitions),$(FLOW_BUILD)/$(p)/$(p).lef)) \
	  --gds $(flow_cell_gds) $(foreach p,$(flow_$(1)_partitions),$(FLOW_BUILD)/$(p)/$(p).gds) \
	  --allow-empty 'fake.*' --out $$@ > $(FLOW_BUILD)/$(1)/stream.log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1)/stream.log; rm -f $$@; exit 1; }

layout-$(1): $(FLOW_BUILD)/$(1)/$(1).gds $(if $(filter $(1),noc_router noc_mem),$(FLOW_BUILD)/$(1)/$(1).lef)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_gds_rules,$(level))))
.PHONY: $(addprefix layout-,$(FLOW_LEVELS))

# Placed design against the floorplan and scan targets
define flow_check_rules
check-floorplan-$(1): $(FLOW_BUILD)/$(1)/detail_place.odb
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) flow/check_floorplan.py --settings flow/$(1).cfg --level $(1) \
	  --def $(FLOW_BUILD)/$(1)/detail_place.def --lef-dir $(PLATFORM_DIR)/lef --build $(FLOW_BUILD)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_check_rules,$(level))))

check-floorplan: $(addprefix check-floorplan-,$(FLOW_LEVELS))

# Wires along the top's channel segments, from the partitions' abstracts
channel-wires: $(FLOW_BUILD)/noc_router/noc_router.lef $(FLOW_BUILD)/noc_mem/noc_mem.lef
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) flow/channel_wires.py --settings flow/noc_segment.cfg --build $(FLOW_BUILD)

# Pictures for the documents, drawn by OpenROAD from the placed DEFs
PICTURE_RUN = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_splash flow/picture.tcl

.PHONY: pictures
pictures: $(FLOW_BUILD)/noc_router/finish.odb $(FLOW_BUILD)/noc_mem/finish.odb $(FLOW_BUILD)/noc_segment/finish.odb
	mkdir -p doc/images
	WIDTH=640 DEF=$(FLOW_BUILD)/noc_router/finish.def PNG=doc/images/noc_router_routed.png \
	  $(PICTURE_RUN) > $(FLOW_BUILD)/noc_router/picture.log 2>&1
	WIDTH=520 DEF=$(FLOW_BUILD)/noc_mem/finish.def PNG=doc/images/noc_mem_routed.png \
	  $(PICTURE_RUN) > $(FLOW_BUILD)/noc_mem/picture.log 2>&1
	WIDTH=1200 DEF=$(FLOW_BUILD)/noc_segment/finish.def PNG=doc/images/noc_segment_routed.png \
	  PARTITION_LEFS="$(FLOW_BUILD)/noc_router/noc_router.lef $(FLOW_BUILD)/noc_mem/noc_mem.lef" \
	  $(PICTURE_RUN) > $(FLOW_BUILD)/noc_segment/picture.log 2>&1

# Feed points of the top's grid for the sign-off drop analysis: the device's grid
# above the segment has a VDD and a VSS strap side by side every 38 um, joined to
# each M7 strap of their net where they cross it (NoC segment plan, Clock and
# power structure). Written into the top's sign-off configuration.
IR_ROWS_VDD ?= 17.1 55.1 93.1 131.1
IR_ROWS_VSS ?= 20.9 58.9 96.9 134.9
.PHONY: ir-sources
ir-sources: $(FLOW_BUILD)/noc_segment/finish.odb
	$(PYTHON) flow/ir_sources.py --def $(FLOW_BUILD)/noc_segment/finish.def \
	  --rows-VDD $(IR_ROWS_VDD) --rows-VSS $(IR_ROWS_VSS) --config signoff/noc_segment.toml
