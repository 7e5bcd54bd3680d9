# Testbench of rop_backend in Verilator

TB_OUT := build/tb/verilator
TB_DESIGN := design.json
TB_THREADS := 2
TB_PERIOD := +period_ns=1
TB_MODELS := $(sort $(wildcard models/*.v))
TB_VERILATOR := verilator --binary --timing --assert -Wno-fatal --top-module rop_backend_tb -j $(TB_THREADS)

tb_json = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TB_DESIGN)'))$(1)))")
TB_RTL = $(call tb_json,['files'])
TB_FILES = $(call tb_json,['bench']['files'])
TB_RUN_COUNT = $(shell python3 -c "import json; print(len(json.load(open('$(TB_DESIGN)'))['bench']['plusargs']))")

# One log ($(1)) of a run ($(2)), judged as sign-off judges it. Its last line must be BENCH PASS,
# and no line may report BENCH FAIL, an error or a failed assertion.
define tb_judge
last=$$(grep -v '^- ' $(1) | tail -n 1); \
if [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|Aborted' $(1); then \
  echo "pass  $(2)"; \
else \
  echo "FAIL  $(2)  ($(1))"; grep -m 5 -E 'BENCH FAIL|%Error|Assertion failed' $(1); exit 1; \
fi
endef

.PHONY: bench bench-one bench-build

# Rebuilt when the content of a source or the command changes, not on dates
bench-build:
	@mkdir -p $(TB_OUT)
	@test -n "$(TB_FILES)" || { echo "no bench files in $(TB_DESIGN)"; exit 1; }
	@stamp=$$(cat $(TB_MODELS) $(TB_RTL) $(TB_FILES) | sha256sum | cut -c 1-32)-$$(echo '$(TB_VERILATOR)' | sha256sum | cut -c 1-8); \
	if [ -x $(TB_OUT)/obj/rop_backend_tb ] && [ "$$(cat $(TB_OUT)/stamp 2>/dev/null)" = "$$stamp" ]; then exit 0; fi; \
	rm -rf $(TB_OUT)/obj $(TB_OUT)/stamp; \
	echo "building the testbench in $(TB_OUT)"; \
	$(TB_VERILATOR) $(TB_MODELS) $(TB_RTL) $(TB_FILES) --Mdir $(TB_OUT)/obj -o rop_backend_tb > $(TB_OUT)/build.log 2>&1 \
	  || { tail -n 30 $(TB_OUT)/build.log; exit 1; }; \
	echo "$$stamp" > $(TB_OUT)/stamp

# Every run listed in design.json
bench: bench-build
	@mkdir -p $(TB_OUT)/runs
	@test "$(TB_RUN_COUNT)" -gt 0 || { echo "no bench runs in $(TB_DESIGN)"; exit 1; }
	@passed=0; failed=0; start=$$(date +%s); \
	for index in $$(seq 0 $$(($(TB_RUN_COUNT) - 1))); do \
	  args=$$(python3 -c "import json; print(json.load(open('$(TB_DESIGN)'))['bench']['plusargs'][$$index])"); \
	  log=$(TB_OUT)/runs/run$$index.log; \
	  $(TB_OUT)/obj/rop_backend_tb $$args $(TB_PERIOD) > $$log 2>&1; \
	  if ( $(call tb_judge,$$log,$$args) ); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "wall time $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One run, for example RUN="+test=miss"
bench-one: bench-build
	@test -n "$(RUN)" || { echo 'give the run, as RUN="+test=NAME +seed=N"'; exit 1; }
	@mkdir -p $(TB_OUT)/runs
	@log=$(TB_OUT)/runs/one.log; \
	$(TB_OUT)/obj/rop_backend_tb $(RUN) $(TB_PERIOD) > $$log 2>&1; \
	grep -E '^FIGURE|BENCH' $$log; \
	$(call tb_judge,$$log,$(RUN))
