# Release build and hand-off views

HANDOFF := build/handoff
HANDOFF_LEVELS := mask_slice fragment_writer rop_backend
HANDOFF_REMAKE := yes
TOP_PARTITIONS := mask_slice fragment_writer

.PHONY: signoff handoff views-rop_backend

# Every level from a clean build to GDS, sign-off and the project's own checks. RELEASE=1 runs
# sign-off with its release bars, and SIGNOFF_JOBS sets its parallel checks.
signoff:
	@THREADS=$(THREADS) SIGNOFF_JOBS=$(SIGNOFF_JOBS) RELEASE=$(RELEASE) MAKE="$(MAKE)" sh scripts/signoff.sh

# The top's own abstract and timing views, written like the partitions' from its final layout and
# parasitics, one session a corner, over the partitions' views of the same corner
top_view_inputs = $(foreach name,$(TOP_PARTITIONS),$(BUILD)/$(name)/views/$(name).lef \
  $(foreach corner,SS TT FF,$(BUILD)/$(name)/views/$(name)_$(corner).lib))

views-rop_backend: extract-rop_backend $(addprefix views-,$(TOP_PARTITIONS))
	@$(STAGE) $(BUILD)/rop_backend/stamps/views $(BUILD)/rop_backend/logs/views.log \
	  "$(foreach file,rop_backend.lef rop_backend_SS.lib rop_backend_TT.lib rop_backend_FF.lib,$(BUILD)/rop_backend/views/$(file))" \
	  flow/write_views.tcl $(call flow_shared,rop_backend) $(call func_sdc,rop_backend) \
	  $(BUILD)/rop_backend/db/8_final.odb $(BUILD)/rop_backend/final/rop_backend.spef $(top_view_inputs) -- \
	  sh -c 'for corner in SS TT FF; do VIEW_CORNER=$$corner VIEW_STAGE=8_final $(call layout_env,rop_backend) $(PNR) flow/write_views.tcl || exit 1; done'

# Files of one level, each as VIEW:COPY:SOURCE:TARGET:STAMP, with - for a file of the repository.
# The kit has one set of extraction rules, so one extraction serves SS and FF, as it does in sign-off.
handoff_files = \
  gds:$(1)/$(1).gds:$(BUILD)/$(1)/final/$(1).gds:gds-$(1):$(BUILD)/$(1)/stamps/gds \
  netlist:$(1)/$(1).v:$(BUILD)/$(1)/final/$(1).v:final-$(1):$(BUILD)/$(1)/stamps/final \
  $(foreach corner,SS FF,spef_$(corner):$(1)/$(1)_$(corner).spef:$(BUILD)/$(1)/final/$(1).spef:extract-$(1):$(BUILD)/$(1)/stamps/extract) \
  lef:$(1)/$(1).lef:$(BUILD)/$(1)/views/$(1).lef:views-$(1):$(BUILD)/$(1)/stamps/views \
  $(foreach corner,SS TT FF,liberty_$(corner):$(1)/$(1)_$(corner).lib:$(BUILD)/$(1)/views/$(1)_$(corner).lib:views-$(1):$(BUILD)/$(1)/stamps/views) \
  $(foreach mode,func shift,sdc_$(mode):$(1)/$(1).$(mode).sdc:constraints/$(1).$(mode).sdc:-:-)

# The top's flat timing report, from the last make flat-timing, whose stamp stands for its run
flat_files = \
  flat_timing_summary:rop_backend/flat_timing/summary.txt:$(FLAT_OUT)/summary.txt:flat-timing:$(FLAT_OUT)/stamp \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(foreach check,setup hold,\
    flat_timing_$(check):rop_backend/flat_timing/flat_$(mode)_$(corner).$(check).rpt:$(FLAT_OUT)/flat_$(mode)_$(corner).$(check).rpt:flat-timing:$(FLAT_OUT)/stamp)))

handoff_stages = $(if $(filter no,$(HANDOFF_REMAKE)),,$(foreach level,$(HANDOFF_LEVELS),gds-$(level) extract-$(level) views-$(level)))

# GDS, LEF, Liberty, netlist, SPEF and SDC of each level, and the top's flat timing report, with a
# manifest. HANDOFF_LEVELS can name fewer levels, and HANDOFF_REMAKE=no packs the files as they stand
# in build/ without running their stages, which the manifest then says. Flat timing is never rerun
# here, so make flat-timing must have run on the same layouts.
handoff: $(handoff_stages)
	@test "$(VIEW_STAGE)" = 8_final || { echo "handoff: the views must come from the final layout, not $(VIEW_STAGE)" >&2; exit 1; }
	@rm -rf $(HANDOFF)
	@python3 scripts/pack_handoff.py --out $(HANDOFF) --remade $(HANDOFF_REMAKE) \
	  $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level))) \
	  $(if $(filter rop_backend,$(HANDOFF_LEVELS)),$(flat_files))

# Released partition abstracts, committed under views/ and compared with a fresh build by sign-off
RELEASED_VIEWS := $(foreach name,$(TOP_PARTITIONS),$(foreach file,$(name).lef $(name)_SS.lib $(name)_TT.lib $(name)_FF.lib,views/$(name)/$(file)))

.PHONY: released-views
released-views: $(addprefix views-,$(TOP_PARTITIONS))
	@for name in $(TOP_PARTITIONS); do \
	  mkdir -p views/$$name && \
	  cp $(BUILD)/$$name/views/$$name.lef $(BUILD)/$$name/views/$${name}_SS.lib \
	    $(BUILD)/$$name/views/$${name}_TT.lib $(BUILD)/$$name/views/$${name}_FF.lib views/$$name/ || exit 1; \
	done
	@echo "released-views: $(RELEASED_VIEWS)"
