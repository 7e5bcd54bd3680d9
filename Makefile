# Bidarka-ROP build

include tools/flow.mk
-include tb/bench.mk
-include tools/sim.mk
-include model/model.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/handoff.mk
include scripts/correlation.mk

LEVELS := mask_slice fragment_writer rop_backend
PARTITIONS := mask_slice fragment_writer
BUILD := build
STAGE := flow/run_stage.sh

# Extraction of the final layouts, by the extractor and rules that sign-off uses
EXTRACT := openroad -exit -no_splash -threads $(THREADS)

# Views and cells of the kit for the GDS
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT := klayout
GDS_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(foreach name,fakeram_256x128 fakeram7_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(name).lef)
GDS_CELLS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY := fake(ram|regfile).*

# The top is built with the partitions as black boxes, which are placed from their own views.
BLACKBOXES_rop_backend := $(PARTITIONS)
VIEW_LEVELS_rop_backend := $(PARTITIONS)

# Every level's routed layout gets a scripted ECO stage before the final one
ECO_LEVELS := $(LEVELS)
# Levels whose routed layout then gets a stage that routes again the nets of any marker left
CLEAN_LEVELS := rop_backend
routed_stage = $(if $(filter $(1),$(CLEAN_LEVELS)),7_5_clean,$(if $(filter $(1),$(ECO_LEVELS)),7_4_eco,7_route))

# The top's description is design.json, each partition's designs/NAME.json
design_json = $(if $(filter rop_backend,$(1)),design.json,designs/$(1).json)
design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(call design_json,$(1))'))['files']))")
func_sdc = constraints/$(1).func.sdc
shift_sdc = constraints/$(1).shift.sdc
view_lefs = $(foreach name,$(VIEW_LEVELS_$(1)),$(BUILD)/$(name)/views/$(name).lef)
view_files = $(foreach name,$(VIEW_LEVELS_$(1)),$(BUILD)/$(name)/views/$(name).lef $(BUILD)/$(name)/views/$(name)_SS.lib)
flow_shared = flow/common.tcl flow/platform.tcl flow/$(1).tcl $(LAYOUT_HOOKS)
layout_env = env LEVEL=$(1) SDC=$(call func_sdc,$(1)) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
EQUIV_STAGE ?= place
equiv_netlist = $(BUILD)/$(1)/$(if $(filter synth,$(EQUIV_STAGE)),synth/$(1).v,$(if $(filter final,$(EQUIV_STAGE)),final/$(1).v,db/5_place.v))

.PHONY: all synth place pictures check-floorplan ci ci-place
all: place
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))
pictures: $(addprefix picture-,$(LEVELS))
RUNS_PICTURE_WIDTH := 3000

# Landing checks, ending with a count of the passed and failed steps
ci:
	@THREADS=$(THREADS) MAKE="$(MAKE)" sh scripts/ci.sh

# The main partition through placement, held to its constraints, macros and supplies
ci-place: check-place-mask_slice

define level_rules
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) spares-$(1) picture-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) extract-$(1) gds-$(1)
.PHONY: check-place-$(1) check-floorplan-$(1) equiv-$(1)

synth-$(1):
	@$(STAGE) $(BUILD)/$(1)/stamps/synth $(BUILD)/$(1)/logs/synth.log "$(BUILD)/$(1)/synth/$(1).v" \
	  $(SYNTH_SCRIPT) flow/platform.tcl $(call design_json,$(1)) $(call func_sdc,$(1)) $$(call design_files,$(1)) -- \
	  env SYNTH_TOP=$(1) SYNTH_RTL="$$(call design_files,$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" \
	  SYNTH_SDC=$(call func_sdc,$(1)) SYNTH_OUT=$(BUILD)/$(1)/synth THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

floorplan-$(1): synth-$(1) $(addprefix views-,$(VIEW_LEVELS_$(1)))
	@$(STAGE) $(BUILD)/$(1)/stamps/floorplan $(BUILD)/$(1)/logs/2_floorplan.log "$(BUILD)/$(1)/db/2_floorplan.odb" \
	  flow/floorplan.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) $(BUILD)/$(1)/synth/$(1).v $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(PNR) flow/floorplan.tcl

pdn-$(1): floorplan-$(1)
	@$(STAGE) $(BUILD)/$(1)/stamps/pdn $(BUILD)/$(1)/logs/3_pdn.log "$(BUILD)/$(1)/db/3_pdn.odb" \
	  flow/pdn.tcl $(call flow_shared,$(1)) $(BUILD)/$(1)/db/2_floorplan.odb -- \
	  $(call layout_env,$(1)) $(PNR) flow/pdn.tcl

scan-$(1): pdn-$(1)
	@$(STAGE) $(BUILD)/$(1)/stamps/scan $(BUILD)/$(1)/logs/4_scan.log "$(BUILD)/$(1)/db/4_scan.odb" \
	  flow/scan_swap.tcl $(call flow_shared,$(1)) $(BUILD)/$(1)/db/3_pdn.odb -- \
	  $(call layout_env,$(1)) $(PNR) flow/scan_swap.tcl

place-$(1): scan-$(1)
	@$(STAGE) $(BUILD)/$(1)/stamps/place $(BUILD)/$(1)/logs/5_place.log \
	  "$(BUILD)/$(1)/db/5_place.odb $(BUILD)/$(1)/db/5_place.def $(BUILD)/$(1)/db/5_place.v" \
	  flow/place.tcl flow/scan_stitch.tcl flow/repeaters.tcl flow/net_groups.tcl scripts/repeater_chains.py flow/report_place.tcl \
	  $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/4_scan.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(PNR) flow/place.tcl
	@$(STAGE) $(BUILD)/$(1)/stamps/picture $(BUILD)/$(1)/logs/5_place_picture.log "$(BUILD)/$(1)/reports/5_place.png" \
	  flow/picture.tcl flow/platform.tcl $(BUILD)/$(1)/db/5_place.def $(foreach name,$(VIEW_LEVELS_$(1)),$(BUILD)/$(name)/views/$(name).lef) -- \
	  env LEVEL=$(1) PARTITIONS="$(VIEW_LEVELS_$(1))" PICTURE_STAGE=5_place $(DRAW) flow/picture.tcl

# Small placement picture for runs/. It is drawn large and then cut to 16 grey levels, to keep the file
# to a few hundred kB.
picture-$(1): place-$(1)
	@mkdir -p runs/$(1)
	env LEVEL=$(1) PARTITIONS="$(VIEW_LEVELS_$(1))" PICTURE_STAGE=5_place PICTURE_WIDTH=$(RUNS_PICTURE_WIDTH) \
	  PICTURE_OUT=$(BUILD)/$(1)/reports/5_place_small.png $(DRAW) flow/picture.tcl > $(BUILD)/$(1)/logs/picture_small.log 2>&1
	convert $(BUILD)/$(1)/reports/5_place_small.png -resize 1200x -colors 16 runs/$(1)/place.png

# Spare groups, placed and legalized among the placed cells
spares-$(1): place-$(1)
	@$(STAGE) $(BUILD)/$(1)/stamps/spares $(BUILD)/$(1)/logs/5_spares.log "$(BUILD)/$(1)/db/5_spares.odb" \
	  flow/spares.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/5_place.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(PNR) flow/spares.tcl

cts-$(1): spares-$(1)
	@$(STAGE) $(BUILD)/$(1)/stamps/cts $(BUILD)/$(1)/logs/6_1_cts.log "$(BUILD)/$(1)/db/6_1_cts.odb" \
	  flow/cts.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/5_spares.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(PNR) flow/cts.tcl
	@$(STAGE) $(BUILD)/$(1)/stamps/cts_repair $(BUILD)/$(1)/logs/6_2_cts_repair.log "$(BUILD)/$(1)/db/6_2_repair.odb" \
	  flow/cts_repair.tcl flow/scan_order.tcl flow/report_timing.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/6_1_cts.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(PNR) flow/cts_repair.tcl
	@$(STAGE) $(BUILD)/$(1)/stamps/shift_hold $(BUILD)/$(1)/logs/6_3_shift_hold.log "$(BUILD)/$(1)/db/6_cts.odb" \
	  flow/shift_hold.tcl $(call flow_shared,$(1)) $(call shift_sdc,$(1)) \
	  $(BUILD)/$(1)/db/6_2_repair.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) SHIFT_SDC=$(call shift_sdc,$(1)) $(PNR) flow/shift_hold.tcl

# Detailed routing starts only from a global route without overflow, which that stage enforces.
route-$(1): cts-$(1)
	@$(STAGE) $(BUILD)/$(1)/stamps/global_route $(BUILD)/$(1)/logs/7_1_groute.log "$(BUILD)/$(1)/db/7_1_groute.odb" \
	  flow/global_route.tcl flow/report_timing.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/6_cts.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(PNR) flow/global_route.tcl
	@$(STAGE) $(BUILD)/$(1)/stamps/detailed_route $(BUILD)/$(1)/logs/7_2_route.log "$(BUILD)/$(1)/db/7_route.odb" \
	  flow/detailed_route.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/7_1_groute.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(PNR) flow/detailed_route.tcl

# ECO on the routed layout, functional mode first and then hold in shift
eco-$(1): route-$(1)
ifneq ($(filter $(1),$(ECO_LEVELS)),)
	@$(STAGE) $(BUILD)/$(1)/stamps/eco_func $(BUILD)/$(1)/logs/7_3_eco_func.log "$(BUILD)/$(1)/db/7_3_eco_func.odb" \
	  flow/eco.tcl flow/extract_rcx.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/7_route.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) ECO_FROM=7_route ECO_TO=7_3_eco_func ECO_SDC=$(call func_sdc,$(1)) EXTRACT="$(EXTRACT)" \
	  $(PNR) flow/eco.tcl
	@$(STAGE) $(BUILD)/$(1)/stamps/eco_shift $(BUILD)/$(1)/logs/7_4_eco_shift.log "$(BUILD)/$(1)/db/7_4_eco.odb" \
	  flow/eco.tcl flow/extract_rcx.tcl $(call flow_shared,$(1)) $(call shift_sdc,$(1)) \
	  $(BUILD)/$(1)/db/7_3_eco_func.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) ECO_FROM=7_3_eco_func ECO_TO=7_4_eco ECO_SDC=$(call shift_sdc,$(1)) EXTRACT="$(EXTRACT)" \
	  $(PNR) flow/eco.tcl
endif
ifneq ($(filter $(1),$(CLEAN_LEVELS)),)
	@$(STAGE) $(BUILD)/$(1)/stamps/route_clean $(BUILD)/$(1)/logs/7_5_clean.log "$(BUILD)/$(1)/db/7_5_clean.odb" \
	  flow/route_clean.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/7_4_eco.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) CLEAN_FROM=7_4_eco CLEAN_TO=7_5_clean $(PNR) flow/route_clean.tcl
endif

final-$(1): eco-$(1)
	@$(STAGE) $(BUILD)/$(1)/stamps/final $(BUILD)/$(1)/logs/8_final.log \
	  "$(BUILD)/$(1)/db/8_final.odb $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v" \
	  flow/final.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/$(call routed_stage,$(1)).odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(if $(filter $(1),$(ECO_LEVELS)),ROUTED_STAGE=$(call routed_stage,$(1))) $(PNR) flow/final.tcl

# Extraction and timing of the final layout, which a layout with shorts does not pass
extract-$(1): final-$(1)
	@$(STAGE) $(BUILD)/$(1)/stamps/extract $(BUILD)/$(1)/logs/8_extract.log "$(BUILD)/$(1)/final/$(1).spef" \
	  flow/extract_rcx.tcl flow/platform.tcl $(BUILD)/$(1)/final/$(1).def $(call view_lefs,$(1)) -- \
	  env LEVEL=$(1) PARTITIONS="$(VIEW_LEVELS_$(1))" EXTRACT_DEF=$(BUILD)/$(1)/final/$(1).def \
	  EXTRACT_SPEF=$(BUILD)/$(1)/final/$(1).spef $(EXTRACT) flow/extract_rcx.tcl
	@$(STAGE) $(BUILD)/$(1)/stamps/final_timing $(BUILD)/$(1)/logs/8_timing.log "$(BUILD)/$(1)/reports/8_final_setup.rpt" \
	  flow/extract.tcl flow/report_timing.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/8_final.odb $(BUILD)/$(1)/final/$(1).spef $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(PNR) flow/extract.tcl

# GDS from the final DEF, with every placed cell filled from its own GDS. The kit's memories have none.
# The partitions' LEFs are given by absolute path, because the DEF reader looks for relative paths in
# the DEF's folder. With relative paths it missed them, placed empty dummies and set the mirrored
# slices off their places.
gds-$(1): final-$(1) $(addprefix gds-,$(VIEW_LEVELS_$(1)))
	@$(STAGE) $(BUILD)/$(1)/stamps/gds $(BUILD)/$(1)/logs/9_gds.log "$(BUILD)/$(1)/final/$(1).gds" \
	  flow/stream_gds.py $(BUILD)/$(1)/final/$(1).def $(foreach name,$(VIEW_LEVELS_$(1)),$(BUILD)/$(name)/final/$(name).gds) -- \
	  $(KLAYOUT) -zz -rd def_file=$(BUILD)/$(1)/final/$(1).def -rd out_file=$(BUILD)/$(1)/final/$(1).gds \
	  -rd tech_file=$(GDS_TECH) -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -rd lef_files="$(GDS_LEFS) $(foreach name,$(VIEW_LEVELS_$(1)),$(abspath $(BUILD)/$(name)/views/$(name).lef))" \
	  -rd gds_files="$(GDS_CELLS) $(foreach name,$(VIEW_LEVELS_$(1)),$(BUILD)/$(name)/final/$(name).gds)" \
	  -r flow/stream_gds.py

check-place-$(1): place-$(1)
	@$(call layout_env,$(1)) $(PNR) flow/check_place.tcl > $(BUILD)/$(1)/logs/check_place.log 2>&1 || \
	  { cat $(BUILD)/$(1)/logs/check_place.log; exit 1; }
	@if grep -E '$(SDC_UNMATCHED)' $(BUILD)/$(1)/logs/5_place.log $(BUILD)/$(1)/logs/check_place.log; then \
	  echo "check-place $(1): a constraint matches nothing" >&2; exit 1; fi
	@tail -n 8 $(BUILD)/$(1)/logs/check_place.log

check-floorplan-$(1): place-$(1)
	@for stage in floorplan place; do \
	  CHECK_STAGE=$$$$stage $(call layout_env,$(1)) $(PNR) scripts/check_floorplan.tcl > $(BUILD)/$(1)/logs/check_floorplan_$$$$stage.log 2>&1; \
	  status=$$$$?; grep -E '^(PASS|FAIL|floorplan check)' $(BUILD)/$(1)/logs/check_floorplan_$$$$stage.log || tail -n 5 $(BUILD)/$(1)/logs/check_floorplan_$$$$stage.log; \
	  [ $$$$status -eq 0 ] || exit 1; \
	done

# The placed netlist, or with EQUIV_STAGE=synth or final the synthesized or the final one
equiv-$(1): $(if $(filter synth,$(EQUIV_STAGE)),synth-$(1),$(if $(filter final,$(EQUIV_STAGE)),final-$(1),place-$(1)))
	@$(STAGE) $(BUILD)/$(1)/stamps/equiv_$(EQUIV_STAGE) $(BUILD)/$(1)/logs/equiv_$(EQUIV_STAGE).log "" \
	  $(EQUIV_RUN) $(call equiv_netlist,$(1)) $$(call design_files,$(1)) -- \
	  $(EQUIV_RUN) $(1) $(call equiv_netlist,$(1)) $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv_$(EQUIV_STAGE) \
	  "$(EQUIV_CLOCKS_$(1))" "$(BLACKBOXES_$(1))" $$(call design_files,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstracts for the top, a LEF and a Liberty view per corner, each corner in its own session.
# They come from the final layout, or with VIEW_STAGE=5_place from the placement as early views.
VIEW_STAGE ?= 8_final
view_inputs = $(BUILD)/$(1)/db/$(VIEW_STAGE).odb $(if $(filter 8_final,$(VIEW_STAGE)),$(BUILD)/$(1)/final/$(1).spef)

define view_rules
.PHONY: views-$(1)
views-$(1): $(if $(filter 8_final,$(VIEW_STAGE)),extract-$(1),place-$(1))
	@$(STAGE) $(BUILD)/$(1)/stamps/views $(BUILD)/$(1)/logs/views.log \
	  "$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_SS.lib $(BUILD)/$(1)/views/$(1)_TT.lib $(BUILD)/$(1)/views/$(1)_FF.lib" \
	  flow/write_views.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) $(call view_inputs,$(1)) -- \
	  sh -c 'for corner in SS TT FF; do VIEW_CORNER=$$$$corner VIEW_STAGE=$(VIEW_STAGE) $(call layout_env,$(1)) $(PNR) flow/write_views.tcl || exit 1; done'
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))
