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

# Stand-alone SDC of each level, mode and corner, with the port budgets resolved against the level's
# own clock latency at that corner, so that a timer reads it without the sign-off helpers
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS FF
HANDOFF_SDC_TIMER = $(FLAT_TIMER)
handoff_sdc_dir = $(BUILD)/$(1)/handoff_sdc
handoff_partitions = $(if $(filter rop_backend,$(1)),$(TOP_PARTITIONS))
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_dir,$(1))/$(1).$(mode).$(corner).sdc))

define handoff_sdc_rules
.PHONY: handoff-sdc-$(1)
handoff-sdc-$(1): $(if $(filter no,$(HANDOFF_REMAKE)),,extract-$(1) $(addprefix views-,$(call handoff_partitions,$(1))))
	@$$(STAGE) $$(BUILD)/$(1)/stamps/handoff_sdc $$(BUILD)/$(1)/logs/handoff_sdc.log "$$(call handoff_sdc_files,$(1))" \
	  scripts/handoff_sdc.tcl flow/platform.tcl $$(call func_sdc,$(1)) $$(call shift_sdc,$(1)) \
	  $$(BUILD)/$(1)/final/$(1).v $$(call signoff_spef,$(1),SS) $$(call signoff_spef,$(1),FF) \
	  $$(foreach name,$(call handoff_partitions,$(1)),$$(foreach corner,$$(HANDOFF_CORNERS),$$(BUILD)/$$(name)/views/$$(name)_$$(corner).lib)) -- \
	  sh -c 'for mode in $$(HANDOFF_MODES); do for corner in $$(HANDOFF_CORNERS); do \
	    LEVEL=$(1) HANDOFF_MODE=$$$$mode HANDOFF_CORNER=$$$$corner HANDOFF_PARTITIONS="$(call handoff_partitions,$(1))" BUILD_ROOT=$$(BUILD) \
	    HANDOFF_SPEF=$$(CHECK_BUILD)/signoff/$(1)/parasitics/$$$$corner.spef \
	    HANDOFF_SDC_OUT=$$(call handoff_sdc_dir,$(1)) $$(HANDOFF_SDC_TIMER) scripts/handoff_sdc.tcl || exit 1; done; done'
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sdc_rules,$(level))))

# Files of one level, each as VIEW:COPY:SOURCE:TARGET:STAMP, with - for a file of the repository.
# The SPEF of each corner is sign-off's own extraction, which the hand-off SDC stage reads and
# stamps. The layout flow's extraction timed the top's func SS setup 19 ps below sign-off's (base of
# release 1.2), because its data cells read 4 to 13 ps slower and its clock about 19 ps earlier.
signoff_spef = $(CHECK_BUILD)/signoff/$(1)/parasitics/$(2).spef
handoff_files = \
  gds:$(1)/$(1).gds:$(BUILD)/$(1)/final/$(1).gds:gds-$(1):$(BUILD)/$(1)/stamps/gds \
  netlist:$(1)/$(1).v:$(BUILD)/$(1)/final/$(1).v:final-$(1):$(BUILD)/$(1)/stamps/final \
  $(foreach corner,SS FF,spef_$(corner):$(1)/$(1)_$(corner).spef:$(call signoff_spef,$(1),$(corner)):handoff-sdc-$(1):$(BUILD)/$(1)/stamps/handoff_sdc) \
  lef:$(1)/$(1).lef:$(BUILD)/$(1)/views/$(1).lef:views-$(1):$(BUILD)/$(1)/stamps/views \
  $(foreach corner,SS TT FF,liberty_$(corner):$(1)/$(1)_$(corner).lib:$(BUILD)/$(1)/views/$(1)_$(corner).lib:views-$(1):$(BUILD)/$(1)/stamps/views) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    sdc_$(mode)_$(corner):$(1)/$(1).$(mode).$(corner).sdc:$(call handoff_sdc_dir,$(1))/$(1).$(mode).$(corner).sdc:handoff-sdc-$(1):$(BUILD)/$(1)/stamps/handoff_sdc))

# The top's flat timing report, from the last make flat-timing, whose stamp stands for its run
flat_files = \
  flat_timing_summary:rop_backend/flat_timing/summary.txt:$(FLAT_OUT)/summary.txt:flat-timing:$(FLAT_OUT)/stamp \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(foreach check,setup hold,\
    flat_timing_$(check):rop_backend/flat_timing/flat_$(mode)_$(corner).$(check).rpt:$(FLAT_OUT)/flat_$(mode)_$(corner).$(check).rpt:flat-timing:$(FLAT_OUT)/stamp)))

handoff_stages = $(if $(filter no,$(HANDOFF_REMAKE)),,$(foreach level,$(HANDOFF_LEVELS),gds-$(level) extract-$(level) views-$(level) handoff-sdc-$(level)))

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

# Each level and mode timed from the packed hand-off alone, the top over the partitions' views as at
# sign-off, with setup and hold slack at SS and FF against sign-off's report of the same layouts
HANDOFF_CHECK_OUT = $(CHECK_OUT)/handoff_sdc
# 10 ps: the hand-off carries sign-off's own extraction, so what remains is the SDC's plain delays
# against sign-off's helpers and the two timers' versions, which differed by 0.8 ps at most over all
# 48 items in the base of release 1.2. Over the layout flow's extraction, which the hand-off carried
# until then, the top's func SS setup read 19 ps apart, and 12.2 ps in a build before release 1.1.
HANDOFF_SDC_TOLERANCE := 10
handoff_check_env = LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF=$(HANDOFF) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK_OUT) \
  SIGNOFF_REPORT=$(CHECK_BUILD)/signoff/$(1)/report.json HANDOFF_SDC_TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
  HANDOFF_PARTITIONS="$(call handoff_partitions,$(1))"
handoff_checks = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))

.PHONY: check-handoff-sdc check-handoff-sdc-bad

check-handoff-sdc:
	@rm -rf $(HANDOFF_CHECK_OUT) && mkdir -p $(HANDOFF_CHECK_OUT)
	@status=0; \
	$(foreach tag,$(handoff_checks),\
	  $(call handoff_check_env,$(word 1,$(subst ., ,$(tag))),$(word 2,$(subst ., ,$(tag))),$(word 3,$(subst ., ,$(tag)))) \
	    $(HANDOFF_SDC_TIMER) scripts/check_handoff_sdc.tcl > $(HANDOFF_CHECK_OUT)/$(tag).log 2>&1 \
	    || { status=1; grep '^check handoff sdc' $(HANDOFF_CHECK_OUT)/$(tag).log || tail -n 3 $(HANDOFF_CHECK_OUT)/$(tag).log; }; \
	  test -f $(HANDOFF_CHECK_OUT)/$(tag).txt || { status=1; echo "check handoff sdc: $(tag): no result"; };) \
	{ echo "level            mode  corner check  slack(ns) signoff(ns) diff(ps) within $(HANDOFF_SDC_TOLERANCE) ps"; \
	  cat $(HANDOFF_CHECK_OUT)/*.*.*.txt; } \
	  > $(HANDOFF_CHECK_OUT)/summary.txt; \
	cat $(HANDOFF_CHECK_OUT)/summary.txt; \
	if [ $$status -eq 0 ]; then echo "check-handoff-sdc: PASS"; else echo "check-handoff-sdc: FAIL"; exit 1; fi

# The check must refuse a copy that still sources a helper, and for that reason
HANDOFF_SDC_BAD := tests/cases/handoff_sdc_bad.sdc

check-handoff-sdc-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@$(call handoff_check_env,mask_slice,func,SS) HANDOFF_SDC_FILE=$(HANDOFF_SDC_BAD) HANDOFF_CHECK_OUT=$(CHECK_OUT)/bad \
	  $(HANDOFF_SDC_TIMER) scripts/check_handoff_sdc.tcl > $(CHECK_OUT)/bad/handoff_sdc.log 2>&1; \
	status=$$?; grep '^check handoff sdc' $(CHECK_OUT)/bad/handoff_sdc.log; \
	if [ $$status -ne 0 ] && grep -q '^check handoff sdc: mask_slice.func.SS: FAIL .*sources signoff_helpers.tcl, which does not exist' $(CHECK_OUT)/bad/handoff_sdc.log; then \
	  echo "check-handoff-sdc-bad: the copy that sources a missing file fails, as it must"; \
	else \
	  echo "check-handoff-sdc-bad: expected a failure on the missing signoff_helpers.tcl, got exit $$status"; exit 1; \
	fi
