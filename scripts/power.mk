# Cells, area and workload power of the final layouts by cell class, against sign-off's power

POWER_BUILD := $(CHECK_BUILD)
POWER_OUT := $(CHECK_OUT)/power
POWER_TOLERANCE_PCT := 1.0
POWER_ACTIVITY = $(POWER_BUILD)/signoff/$(1)/activity/activity.tcl
POWER_SPEF = $(POWER_BUILD)/$(1)/final/$(1).spef

power_figures = $(shell python3 -c "import json; f = json.load(open('$(POWER_BUILD)/signoff/$(1)/report.json'))['figures']; \
  print(' '.join(f'{name} {f[name]}' for name in ('power_mw', 'leakage_power_mw', 'macro_power_mw') if name in f))")
macro_model = $(shell python3 -c "import tomllib; p = tomllib.load(open('signoff/$(1).limits.toml', 'rb')).get('power', {}); \
  print(' '.join(f'{name} {value}' for name, value in p.get('macro_mw', {}).items()))")

# One level ($(1)) with an activity file ($(2)) into a folder ($(3)), its log last
power_run = mkdir -p $(3)/$(1) && env LEVEL=$(1) DB=$(POWER_BUILD)/$(1)/db/8_final.odb SPEF=$(call POWER_SPEF,$(1)) \
  ACTIVITY=$(2) SIGNOFF_POWER="$(call power_figures,$(1))" MACRO_MODEL_MW="$(call macro_model,$(1))" \
  TOLERANCE_PCT=$(POWER_TOLERANCE_PCT) PARTITIONS="$(if $(filter rop_backend,$(1)),$(CHECK_PARTITIONS))" \
  BUILD_ROOT=$(POWER_BUILD) WORK_DIR=$(3)/$(1) OUT=$(3)/$(1)_power.csv \
  $(PNR) scripts/power_by_class.tcl > $(3)/$(1).log 2>&1

.PHONY: power-classes power-classes-bad
power-classes: $(addprefix power-classes-,$(CHECK_LEVELS))

define power_rules
.PHONY: power-classes-$(1)
power-classes-$(1): $(if $(filter rop_backend,$(1)),$(addprefix power-classes-,$(CHECK_PARTITIONS)))
	@test -f $(POWER_BUILD)/signoff/$(1)/report.json || { echo "power by class $(1): no sign-off report"; exit 1; }
	@$$(call power_run,$(1),$(call POWER_ACTIVITY,$(1)),$(POWER_OUT)); status=$$$$?; \
	  grep -E '^(activity|power by class| |[a-z_0-9]+ +class)' $(POWER_OUT)/$(1).log; \
	  [ $$$$status -eq 0 ] || { echo "power by class $(1): exit $$$$status (log $(POWER_OUT)/$(1).log)"; tail -n 3 $(POWER_OUT)/$(1).log; exit 1; }
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call power_rules,$(level))))

# The report must refuse a missing activity file and one that names a pin the layout lacks
power-classes-bad:
	@for case in missing:$(POWER_OUT)/bad/none.tcl:'missing input' \
	  unknown_pin:tests/cases/power/mask_slice_unknown_pin.tcl:'1 activity entries match no pin'; do \
	  name=$${case%%:*}; rest=$${case#*:}; activity=$${rest%%:*}; expected=$${rest#*:}; \
	  $(call power_run,mask_slice,$$activity,$(POWER_OUT)/bad/$$name); status=$$?; \
	  grep 'FAIL' $(POWER_OUT)/bad/$$name/mask_slice.log; \
	  if [ $$status -ne 0 ] && grep -q "FAIL $$expected" $(POWER_OUT)/bad/$$name/mask_slice.log; then \
	    echo "power-classes-bad $$name: refused, as it must"; \
	  else \
	    echo "power-classes-bad $$name: expected a failure on '$$expected', got exit $$status"; exit 1; \
	  fi; \
	done
