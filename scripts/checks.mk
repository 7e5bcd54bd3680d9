# The project's own checks beside sign-off

include tools/checks.mk

CHECK_LEVELS := mask_slice fragment_writer rop_backend
CHECK_PARTITIONS := mask_slice fragment_writer
CHECK_BUILD := build
CHECK_OUT := $(CHECK_BUILD)/checks
CELL_MODELS := $(CHECK_OUT)/cells/asap7_cells.v
MACRO_MODELS := models/fakeram_256x128.v models/fakeram7_128x64.v models/fakeregfile_64x64.v

# The final netlist once routing has written it, the placed one before
check_netlist = $(firstword $(wildcard $(CHECK_BUILD)/$(1)/final/$(1).v $(CHECK_BUILD)/$(1)/db/5_place.v))
check_netlists = $(foreach level,$(1) $(if $(filter rop_backend,$(1)),$(CHECK_PARTITIONS)),$(call check_netlist,$(level)))

.PHONY: cell-models flat-timing flat-timing-estimate targets

cell-models:
	@python3 scripts/cell_models.py --out $(CELL_MODELS)

define check_rules
.PHONY: scan-shift-$(1) four-state-$(1)

# A pattern through every chain of the level's netlist
scan-shift-$(1): cell-models
	@python3 scripts/scan_shift.py --level $(1) --build $(CHECK_BUILD) --models $(CELL_MODELS)

# No control output unknown after resets applied as the ports specify
four-state-$(1): cell-models
	@test -n "$$(call check_netlists,$(1))" || { echo "four-state $(1): no final or placed netlist"; exit 1; }
	@mkdir -p $(CHECK_OUT)/four_state_$(1)
	@echo "four-state $(1): $$(call check_netlists,$(1))"
	@log=$(CHECK_OUT)/four_state_$(1)/run.log; \
	$(FOUR_STATE_SIM) --top $(1)_four_state_tb tests/cases/four_state/$(1)_tb.sv $$(call check_netlists,$(1)) \
	  $(CELL_MODELS) $(MACRO_MODELS) > $$$$log 2>&1; status=$$$$?; \
	grep -E '^(unknown|checked)' $$$$log | head -n 20; \
	if [ $$$$status -eq 0 ] && [ "$$$$(tail -n 1 $$$$log)" = "FOUR-STATE PASS" ]; then \
	  echo "four-state $(1): PASS"; \
	else \
	  echo "four-state $(1): FAIL (exit $$$$status, log $$$$log)"; tail -n 5 $$$$log; exit 1; \
	fi
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call check_rules,$(level))))

# Both levels at SS and FF, func and shift, flat and by views. Each mode, corner and analysis runs in
# a session of its own, so that no corner's clock latency leaks into another, and the summary then
# compares flat against views. Netlists and parasitics are sign-off's unless FLAT_NETLIST_<level> and
# FLAT_SPEF_<level> name others.
FLAT_OUT := $(CHECK_OUT)/flat_timing

flat-timing:
	@rm -rf $(FLAT_OUT) && mkdir -p $(FLAT_OUT)
	@for mode in func shift; do for corner in SS FF; do for analysis in flat views; do \
	  tag=$${analysis}_$${mode}_$${corner}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ANALYSIS=$$analysis FLAT_OUT=$(FLAT_OUT) BUILD_ROOT=$(CHECK_BUILD) \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_OUT)/$$tag.log 2>&1 \
	    || { echo "flat timing: $$tag did not run (log $(FLAT_OUT)/$$tag.log)"; tail -n 5 $(FLAT_OUT)/$$tag.log; }; \
	done; done; done
	@tclsh scripts/flat_timing_summary.tcl $(FLAT_OUT) > $(FLAT_OUT)/summary.txt; status=$$?; \
	  cat $(FLAT_OUT)/summary.txt; exit $$status
	@cat $(FLAT_OUT)/summary.txt $(FLAT_OUT)/*.rpt | sha256sum | cut -d' ' -f1 > $(FLAT_OUT)/stamp

# Earliest arrival at every partition input against the partition's mean clock arrival, flat at FF on
# sign-off's netlists and parasitics, from which the partitions' minimum input delays are taken
PORT_MIN_OUT := $(CHECK_OUT)/port_min_delays

.PHONY: port-min-delays
port-min-delays:
	@rm -rf $(PORT_MIN_OUT) && mkdir -p $(PORT_MIN_OUT)
	@for mode in func shift; do \
	  PORT_MODE=$$mode PORT_CORNER=FF PORT_OUT=$(PORT_MIN_OUT) BUILD_ROOT=$(CHECK_BUILD) \
	    $(FLAT_TIMER) scripts/port_min_delays.tcl > $(PORT_MIN_OUT)/$$mode.log 2>&1 \
	    || { echo "port min delays: $$mode did not run (log $(PORT_MIN_OUT)/$$mode.log)"; tail -n 5 $(PORT_MIN_OUT)/$$mode.log; exit 1; }; \
	done
	@cat $(PORT_MIN_OUT)/*.txt

# What each level's hold buffers pad, on its final layout at FF
HOLD_CAUSES_OUT := $(CHECK_OUT)/hold_causes

.PHONY: hold-causes
hold-causes:
	@rm -rf $(HOLD_CAUSES_OUT) && mkdir -p $(HOLD_CAUSES_OUT)
	@for level in $(CHECK_LEVELS); do \
	  LEVEL=$$level HOLD_STAGE=final HOLD_CORNER=FF HOLD_OUT=$(HOLD_CAUSES_OUT) BUILD_ROOT=$(CHECK_BUILD) \
	    $(FLAT_TIMER) scripts/hold_causes.tcl > $(HOLD_CAUSES_OUT)/$$level.log 2>&1 \
	    || { echo "hold causes: $$level did not run (log $(HOLD_CAUSES_OUT)/$$level.log)"; tail -n 5 $(HOLD_CAUSES_OUT)/$$level.log; exit 1; }; \
	done
	@cat $(HOLD_CAUSES_OUT)/*.txt

# The top's repair buffers by the net group whose path they sit on, against the plan's repeater count
REPEATER_OUT := $(CHECK_OUT)/repeaters

.PHONY: repeater-groups
repeater-groups:
	@mkdir -p $(REPEATER_OUT)
	@DB=$(CHECK_BUILD)/rop_backend/db/8_final.odb OUT=$(REPEATER_OUT)/groups.csv \
	  $(PNR) scripts/repeater_groups.tcl > $(REPEATER_OUT)/groups.log 2>&1 \
	  || { echo "repeater groups: the trace did not run or left repair buffers out (log $(REPEATER_OUT)/groups.log)"; tail -n 3 $(REPEATER_OUT)/groups.log; exit 1; }
	@grep '^repeater groups' $(REPEATER_OUT)/groups.log
	@python3 -c "import csv, collections, sys; count = collections.Counter(); \
	  [count.update({row['group']: int(row['repair'])}) for row in csv.DictReader(open(sys.argv[1]))]; \
	  [print(f'{group:20s} {number:6d}') for group, number in count.most_common()]" $(REPEATER_OUT)/groups.csv

# The same on the top's parasitics estimated from its global route, for a top layout that the
# extractor refuses because of shorts. The partitions keep their sign-off parasitics.
FLAT_ESTIMATE_OUT := $(CHECK_OUT)/flat_timing_estimate

flat-timing-estimate:
	@rm -rf $(FLAT_ESTIMATE_OUT) && mkdir -p $(FLAT_ESTIMATE_OUT)
	@$(call layout_env,rop_backend) $(PNR) flow/estimate_spef.tcl > $(FLAT_ESTIMATE_OUT)/estimate.log 2>&1 \
	  || { echo "flat timing: no estimate of the top's parasitics (log $(FLAT_ESTIMATE_OUT)/estimate.log)"; exit 1; }
	@for mode in func shift; do for corner in SS FF; do for analysis in flat views; do \
	  tag=$${analysis}_$${mode}_$${corner}; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_ANALYSIS=$$analysis FLAT_OUT=$(FLAT_ESTIMATE_OUT) BUILD_ROOT=$(CHECK_BUILD) \
	    FLAT_NETLIST_rop_backend=$(CHECK_BUILD)/rop_backend/final/rop_backend.v \
	    FLAT_SPEF_rop_backend=$(CHECK_BUILD)/rop_backend/final/rop_backend_estimate_%s.spef \
	    $(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_ESTIMATE_OUT)/$$tag.log 2>&1 \
	    || { echo "flat timing: $$tag did not run (log $(FLAT_ESTIMATE_OUT)/$$tag.log)"; tail -n 5 $(FLAT_ESTIMATE_OUT)/$$tag.log; }; \
	done; done; done
	@tclsh scripts/flat_timing_summary.tcl $(FLAT_ESTIMATE_OUT)

# Targets that sign-off does not measure
targets:
	@python3 scripts/measure_targets.py --build $(CHECK_BUILD) --flat $(FLAT_OUT)

# Port budget table of the plan against the partitions' SDC files
# BUDGET_PLAN can name a copy of the section.
BUDGET_PLAN := doc/plan.rst
BUDGET_BAD := tests/cases/port_budgets_bad.rst
BUDGET_MIN_BAD := tests/cases/port_budgets_min_bad.rst

.PHONY: check-budgets check-budgets-bad

check-budgets:
	@python3 scripts/check_port_budgets.py $(BUDGET_PLAN)

# The check must refuse the plan's table with one budget changed (the slice's ret_ inputs, 550 for 600)
# and with one minimum changed (the slice's disp_ inputs, 70 for 60), each for that row, not because it
# could not run
check-budgets-bad:
	@mkdir -p $(CHECK_OUT)/bad
	@python3 scripts/check_port_budgets.py $(BUDGET_BAD) > $(CHECK_OUT)/bad/port_budgets.log 2>&1; \
	status=$$?; cat $(CHECK_OUT)/bad/port_budgets.log; \
	if [ $$status -eq 1 ] && grep -q '^port budgets: FAIL row 3 .*mask_slice ret_.*input 550 in the table, 600 in' $(CHECK_OUT)/bad/port_budgets.log; then \
	  echo "check-budgets-bad: the changed budget fails, as it must"; \
	else \
	  echo "check-budgets-bad: expected exit 1 on row 3 (mask_slice ret_), got exit $$status"; exit 1; \
	fi
	@python3 scripts/check_port_budgets.py $(BUDGET_MIN_BAD) > $(CHECK_OUT)/bad/port_budgets_min.log 2>&1; \
	status=$$?; cat $(CHECK_OUT)/bad/port_budgets_min.log; \
	if [ $$status -eq 1 ] && grep -q '^port budgets: FAIL row 1 .*mask_slice disp_.*input min 70 in the table, 60 in' $(CHECK_OUT)/bad/port_budgets_min.log; then \
	  echo "check-budgets-bad: the changed minimum fails, as it must"; \
	else \
	  echo "check-budgets-bad: expected exit 1 on row 1 (mask_slice disp_ minimum), got exit $$status"; exit 1; \
	fi

# Final cells by class and zone, against the synthesized count
CELLS_OUT := $(CHECK_OUT)/cells

define cell_rules
.PHONY: cells-$(1)
cells-$(1):
	@mkdir -p $(CELLS_OUT)
	@test -f $(CHECK_BUILD)/$(1)/db/8_final.odb || { echo "cells $(1): no final layout"; exit 1; }
	@LEVEL=$(1) DB=$(CHECK_BUILD)/$(1)/db/8_final.odb OUT=$(CELLS_OUT)/$(1)_classes.csv \
	  $(PNR) scripts/cell_classes.tcl > $(CELLS_OUT)/$(1).log 2>&1 \
	  || { echo "cells $(1): the count did not run (log $(CELLS_OUT)/$(1).log)"; exit 1; }
	@python3 scripts/cell_table.py $(1) $(CELLS_OUT)/$(1)_classes.csv $(CHECK_BUILD)/$(1)/synth/$(1).v
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call cell_rules,$(level))))

# Pictures of the routed levels for runs/, cut to 64 colours to keep each file small
ROUTED_PICTURE_WIDTH := 2400

define routed_picture_rules
.PHONY: picture-routed-$(1)
picture-routed-$(1):
	@mkdir -p runs/$(1) $(CHECK_OUT)/pictures
	@test -f $(CHECK_BUILD)/$(1)/final/$(1).def || { echo "picture $(1): no final DEF"; exit 1; }
	@env PARTITIONS="$(if $(filter rop_backend,$(1)),$(CHECK_PARTITIONS))" BUILD_ROOT=$(CHECK_BUILD) \
	  DEF=$(CHECK_BUILD)/$(1)/final/$(1).def PICTURE_WIDTH=$(ROUTED_PICTURE_WIDTH) \
	  PICTURE_OUT=$(CHECK_OUT)/pictures/$(1)_routed.png $(DRAW) scripts/picture_routed.tcl \
	  > $(CHECK_OUT)/pictures/$(1)_routed.log 2>&1 || { echo "picture $(1): not drawn (log $(CHECK_OUT)/pictures/$(1)_routed.log)"; exit 1; }
	@convert $(CHECK_OUT)/pictures/$(1)_routed.png -resize 1600x -colors 64 runs/$(1)/routed.png
	@echo "picture $(1): runs/$(1)/routed.png"
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call routed_picture_rules,$(level))))

# Routing demand of the top's global route, drawn over the die for runs/
.PHONY: congestion-map
congestion-map:
	@mkdir -p $(CHECK_OUT)/maps runs/rop_backend
	@LEVEL=rop_backend SDC=$(call func_sdc,rop_backend) LAYOUT_HOOKS=$(LAYOUT_HOOKS) DB=$(CHECK_BUILD)/rop_backend/db/7_1_groute.odb \
	  OUT=$(CHECK_OUT)/maps/congestion $(PNR) scripts/congestion.tcl > $(CHECK_OUT)/maps/congestion.log 2>&1 \
	  || { echo "congestion map: did not run (log $(CHECK_OUT)/maps/congestion.log)"; exit 1; }
	@python3 scripts/heatmap.py $(CHECK_OUT)/maps/congestion_demand.csv $(CHECK_OUT)/maps/congestion_outlines.csv \
	  runs/rop_backend/congestion_500x250.png "routing demand" --fill --full-scale 2.5

# The top's static drop on each rail from sign-off's drop check, drawn over the die for runs/
.PHONY: drop-maps
drop-maps:
	@mkdir -p $(CHECK_OUT)/maps runs/rop_backend
	@test -f $(CHECK_OUT)/maps/congestion_outlines.csv || $(MAKE) --no-print-directory congestion-map
	@python3 scripts/drop_points.py $(CHECK_BUILD)/signoff/rop_backend/ir/VDD.voltage.csv 0.7 $(CHECK_OUT)/maps/drop_VDD.csv
	@python3 scripts/drop_points.py $(CHECK_BUILD)/signoff/rop_backend/ir/VSS.voltage.csv 0 $(CHECK_OUT)/maps/drop_VSS.csv
	@for rail in VDD VSS; do python3 scripts/heatmap.py $(CHECK_OUT)/maps/drop_$$rail.csv $(CHECK_OUT)/maps/congestion_outlines.csv \
	  runs/rop_backend/drop_$${rail}_500x250.png "$$rail drop" --points --full-scale 14 || exit 1; done

# Picture of the top's GDS, with both partitions merged in place, for runs/
.PHONY: picture-gds
picture-gds:
	@mkdir -p $(CHECK_OUT)/pictures runs/rop_backend
	@klayout -zz -r scripts/gds_picture.py -rd gds_file=$(CHECK_BUILD)/rop_backend/final/rop_backend.gds \
	  -rd out_file=$(CHECK_OUT)/pictures/rop_backend_gds.png > $(CHECK_OUT)/pictures/rop_backend_gds.log 2>&1 \
	  || { echo "gds picture: not drawn (log $(CHECK_OUT)/pictures/rop_backend_gds.log)"; exit 1; }
	@convert $(CHECK_OUT)/pictures/rop_backend_gds.png -colors 64 runs/rop_backend/gds.png
	@echo "gds picture: runs/rop_backend/gds.png"
