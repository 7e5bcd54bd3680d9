# Correlation of the layout flow's extraction, timing and wire estimates with sign-off's

CORRELATION_COUNT := 50
CORRELATION_TOLERANCE_PS := 10
CORRELATION_SPEF_TOLERANCE_PCT := 1
# The groups come from make repeater-groups on the same final layout
ESTIMATE_GROUPS_CSV = $(REPEATER_OUT)/groups.csv

.PHONY: correlate-extraction estimate-groups

correlate-extraction: correlate-extraction-rop_backend

# The flow's SPEF of a level against sign-off's, net by net
correlate-extraction-%:
	@mkdir -p $(BUILD)/$*/reports
	@python3 scripts/compare_spef.py $(BUILD)/$*/final/$*.spef $(BUILD)/signoff/$*/parasitics/SS.spef \
	  --tolerance $(CORRELATION_SPEF_TOLERANCE_PCT) > $(BUILD)/$*/reports/correlate_extraction.txt; \
	status=$$?; cat $(BUILD)/$*/reports/correlate_extraction.txt; exit $$status

# The flow's worst endpoints at SS (setup) and FF (hold) against sign-off's slack for them, and sign-off's
# worst against the flow's slack. Each corner is timed in a session of its own, as sign-off times it. The layout tool times sign-off's worst endpoints from a list, since
# they need not be among its own worst.
correlate-timing-%:
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	@python3 scripts/correlate_timing.py --level $* --build-root $(BUILD) -n $(CORRELATION_COUNT) \
	  --write-list $(BUILD)/$*/reports/signoff_worst_endpoints.txt
	@for corner in SS FF; do \
	  $(call layout_env,$*) BUILD_ROOT=$(BUILD) ENDPOINT_CORNER=$$corner ENDPOINT_COUNT=$(CORRELATION_COUNT) \
	    ENDPOINT_LIST=$(BUILD)/$*/reports/signoff_worst_endpoints.txt \
	    $(EXTRACT) scripts/final_endpoints.tcl > $(BUILD)/$*/logs/final_endpoints_$$corner.log 2>&1 || \
	    { echo "correlate timing $*: the flow's endpoints were not timed at $$corner (log $(BUILD)/$*/logs/final_endpoints_$$corner.log)"; \
	      tail -n 5 $(BUILD)/$*/logs/final_endpoints_$$corner.log; exit 1; }; \
	done
	@{ cat $(BUILD)/$*/reports/final_endpoints_SS.tsv; tail -n +2 $(BUILD)/$*/reports/final_endpoints_FF.tsv; } \
	  > $(BUILD)/$*/reports/final_endpoints.tsv
	@python3 scripts/correlate_timing.py --level $* --build-root $(BUILD) -n $(CORRELATION_COUNT) \
	  --tolerance $(CORRELATION_TOLERANCE_PS) > $(BUILD)/$*/reports/correlate_timing.txt; \
	status=$$?; cat $(BUILD)/$*/reports/correlate_timing.txt; exit $$status

# Port ends of the routed repair's layout in the layout stages' own timing, both corners loaded as the
# repair loads them, against sign-off's in each mode: setup at SS, hold at FF. The layout is extracted
# by sign-off's extractor from a DEF of its own. Sign-off times the final layout, which adds fill and,
# at the top, follows the clean stage's reroute, so a difference that these explain is reported all the same.
port_layout = $(BUILD)/$(1)/db/$(call routed_stage,$(1))
port_log = $(BUILD)/$(1)/logs/correlate_ports_$(2).log

correlate-ports-%:
	@mkdir -p $(BUILD)/$*/reports $(BUILD)/$*/logs
	@rm -f $(BUILD)/$*/reports/port_endpoints_func.tsv $(BUILD)/$*/reports/port_endpoints_shift.tsv
	@env DEF_FROM=$(call port_layout,$*).odb DEF_TO=$(call port_layout,$*).def $(PNR) scripts/write_def.tcl \
	  > $(call port_log,$*,def) 2>&1 || \
	  { echo "correlate ports $*: no DEF of $(call port_layout,$*).odb (log $(call port_log,$*,def))"; \
	    tail -n 5 $(call port_log,$*,def); exit 1; }
	@env LEVEL=$* BUILD_ROOT=$(BUILD) PARTITIONS="$(VIEW_LEVELS_$*)" EXTRACT_DEF=$(call port_layout,$*).def \
	  EXTRACT_SPEF=$(call port_layout,$*).spef $(EXTRACT) flow/extract_rcx.tcl > $(call port_log,$*,extract) 2>&1 || \
	  { echo "correlate ports $*: the routed layout was not extracted (log $(call port_log,$*,extract))"; \
	    tail -n 5 $(call port_log,$*,extract); exit 1; }
	@$(foreach mode,func shift, \
	  python3 scripts/correlate_timing.py --ports --mode $(mode) --level $* --build-root $(BUILD) -n $(CORRELATION_COUNT) \
	    --write-list $(BUILD)/$*/reports/signoff_port_ends_$(mode).txt || exit 1; \
	  $(call layout_env,$*) BUILD_ROOT=$(BUILD) PORT_STAGE=$(call routed_stage,$*) PORT_SDC=$(call $(mode)_sdc,$*) \
	    PORT_SPEF=$(call port_layout,$*).spef PORT_COUNT=$(CORRELATION_COUNT) \
	    PORT_LIST=$(BUILD)/$*/reports/signoff_port_ends_$(mode).txt PORT_OUT=$(BUILD)/$*/reports/port_endpoints_$(mode).tsv \
	    $(PNR) scripts/port_endpoints.tcl > $(call port_log,$*,$(mode)) 2>&1 || \
	    { echo "correlate ports $*: the port ends were not timed in $(mode) (log $(call port_log,$*,$(mode)))"; \
	      tail -n 5 $(call port_log,$*,$(mode)); exit 1; };)
	@python3 scripts/correlate_timing.py --ports --mode func --mode shift --level $* --build-root $(BUILD) \
	  -n $(CORRELATION_COUNT) --tolerance $(CORRELATION_TOLERANCE_PS) > $(BUILD)/$*/reports/correlate_ports.txt; \
	status=$$?; cat $(BUILD)/$*/reports/correlate_ports.txt; exit $$status

# Placement and global-route estimates of the top against its extraction, by net group, and per-layer
# values fitted to the extraction
ESTIMATE_OUT = $(BUILD)/rop_backend/reports/estimate

estimate-groups:
	@test -f $(ESTIMATE_GROUPS_CSV) || { echo "estimate groups: no $(ESTIMATE_GROUPS_CSV), which make repeater-groups writes"; exit 1; }
	@mkdir -p $(ESTIMATE_OUT)
	@for from in placement global_routing; do \
	  $(call layout_env,rop_backend) BUILD_ROOT=$(BUILD) ESTIMATE_FROM=$$from ESTIMATE_OUT=$(ESTIMATE_OUT) \
	    ESTIMATE_GROUPS_CSV=$(ESTIMATE_GROUPS_CSV) $(PNR) scripts/estimate_by_group.tcl > $(ESTIMATE_OUT)/$$from.log 2>&1 \
	    || { echo "estimate groups: the $$from estimate did not run (log $(ESTIMATE_OUT)/$$from.log)"; \
	         tail -n 5 $(ESTIMATE_OUT)/$$from.log; exit 1; }; \
	done
	@python3 scripts/estimate_by_group.py --nets $(ESTIMATE_OUT)/nets.csv \
	  --extraction $(BUILD)/rop_backend/final/rop_backend.spef --placement $(ESTIMATE_OUT)/placement.spef \
	  --global-routing $(ESTIMATE_OUT)/global_routing.spef > $(ESTIMATE_OUT)/estimate_by_group.txt; \
	status=$$?; cat $(ESTIMATE_OUT)/estimate_by_group.txt; exit $$status
