# Bidarka-ROP build: synthesis, layout, checks

include tools/flow.mk
-include tb/bench.mk
-include tools/sim.mk
-include model/model.mk

LEVELS := mask_slice fragment_writer rop_backend
PARTITIONS := mask_slice fragment_writer
BUILD := build
STAGE := flow/run_stage.sh

# The top is built with the partitions as black boxes, which are placed from their own views.
BLACKBOXES_rop_backend := $(PARTITIONS)
VIEW_LEVELS_rop_backend := $(PARTITIONS)

design_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
func_sdc = constraints/$(1).func.sdc
view_files = $(foreach name,$(VIEW_LEVELS_$(1)),$(BUILD)/$(name)/views/$(name).lef $(BUILD)/$(name)/views/$(name)_SS.lib)
flow_shared = flow/common.tcl flow/platform.tcl flow/$(1).tcl $(LAYOUT_HOOKS)
layout_env = env LEVEL=$(1) SDC=$(call func_sdc,$(1)) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
EQUIV_STAGE ?= place
equiv_netlist = $(if $(filter synth,$(EQUIV_STAGE)),$(BUILD)/$(1)/synth/$(1).v,$(BUILD)/$(1)/db/5_place.v)

.PHONY: all synth place check-floorplan ci-place
all: place
synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# CI: the main partition through placement, held to its constraints, floorplan and scan targets
ci-place: check-place-mask_slice check-floorplan-mask_slice

define level_rules
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) scan-$(1) place-$(1) check-place-$(1) check-floorplan-$(1) equiv-$(1)

synth-$(1):
	@$(STAGE) $(BUILD)/$(1)/stamps/synth $(BUILD)/$(1)/logs/synth.log "$(BUILD)/$(1)/synth/$(1).v" \
	  $(SYNTH_SCRIPT) flow/platform.tcl designs/$(1).json $(call func_sdc,$(1)) $$(call design_files,$(1)) -- \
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
	  flow/place.tcl flow/scan_stitch.tcl flow/report_place.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) \
	  $(BUILD)/$(1)/db/4_scan.odb $(call view_files,$(1)) -- \
	  $(call layout_env,$(1)) $(PNR) flow/place.tcl
	@$(STAGE) $(BUILD)/$(1)/stamps/picture $(BUILD)/$(1)/logs/5_place_picture.log "$(BUILD)/$(1)/reports/5_place.png" \
	  flow/picture.tcl flow/platform.tcl $(BUILD)/$(1)/db/5_place.def $(foreach name,$(VIEW_LEVELS_$(1)),$(BUILD)/$(name)/views/$(name).lef) -- \
	  env LEVEL=$(1) PARTITIONS="$(VIEW_LEVELS_$(1))" PICTURE_STAGE=5_place $(DRAW) flow/picture.tcl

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

# The placed netlist by default; EQUIV_STAGE=synth proves the synthesized one
equiv-$(1): $(if $(filter synth,$(EQUIV_STAGE)),synth-$(1),place-$(1))
	@$(STAGE) $(BUILD)/$(1)/stamps/equiv_$(EQUIV_STAGE) $(BUILD)/$(1)/logs/equiv_$(EQUIV_STAGE).log "" \
	  $(EQUIV_RUN) $(call equiv_netlist,$(1)) $$(call design_files,$(1)) -- \
	  $(EQUIV_RUN) $(1) $(call equiv_netlist,$(1)) $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv_$(EQUIV_STAGE) \
	  "$(EQUIV_CLOCKS_$(1))" "$(BLACKBOXES_$(1))" $$(call design_files,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Partition abstracts for the top: LEF and one Liberty view per corner, each written in a session of its own
define view_rules
.PHONY: views-$(1)
views-$(1): place-$(1)
	@$(STAGE) $(BUILD)/$(1)/stamps/views $(BUILD)/$(1)/logs/views.log \
	  "$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_SS.lib $(BUILD)/$(1)/views/$(1)_TT.lib $(BUILD)/$(1)/views/$(1)_FF.lib" \
	  flow/write_views.tcl $(call flow_shared,$(1)) $(call func_sdc,$(1)) $(BUILD)/$(1)/db/5_place.odb -- \
	  sh -c 'for corner in SS TT FF; do VIEW_CORNER=$$$$corner $(call layout_env,$(1)) $(PNR) flow/write_views.tcl || exit 1; done'
endef

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))
