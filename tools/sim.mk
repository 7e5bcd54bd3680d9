# Testbench of rop_backend in Poppy, in four states

# poppy sim exits 1 on $error or a failed assertion, and the bench's own verdict is its
# last line, BENCH PASS or BENCH FAIL.

SIM_OUT := build/tb/poppy
SIM_DESIGN := design.json
SIM_SEED ?= 1
SIM_PERIOD := +period_ns=1
SIM_POPPY := poppy sim -f tb/files.f --top rop_backend_tb --threads 1 --seed $(SIM_SEED)

SIM_RUN_COUNT = $(shell python3 -c "import json; print(len(json.load(open('$(SIM_DESIGN)'))['bench']['plusargs']))")

# Verdict on one log ($(1) log file, $(2) exit code, $(3) the run's plusargs)
define sim_judge
last=$$(grep -v '^- ' $(1) | tail -n 1); \
if [ $(2) -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|Error|Assertion' $(1); then \
  echo "pass  $(3)"; \
else \
  echo "FAIL  $(3)  (exit $(2), $(1))"; grep -m 5 -E 'BENCH FAIL|Error|Assertion' $(1); exit 1; \
fi
endef

.PHONY: sim sim-one sim-files

# tb/files.f must list the RTL of design.json and the bench, in that order
sim-files:
	@python3 -c "import json, sys; d = json.load(open('$(SIM_DESIGN)')); \
	listed = [l.strip() for l in open('tb/files.f') if l.strip() and not l.startswith('models/')]; \
	want = d['files'] + d['bench']['files']; \
	sys.exit(0 if listed == want else 'tb/files.f does not follow $(SIM_DESIGN)')"

# Every run listed in design.json, seed SIM_SEED
sim: sim-files
	@mkdir -p $(SIM_OUT)
	@test "$(SIM_RUN_COUNT)" -gt 0 || { echo "no bench runs in $(SIM_DESIGN)"; exit 1; }
	@passed=0; failed=0; \
	for index in $$(seq 0 $$(($(SIM_RUN_COUNT) - 1))); do \
	  args=$$(python3 -c "import json; print(json.load(open('$(SIM_DESIGN)'))['bench']['plusargs'][$$index])"); \
	  log=$(SIM_OUT)/run$$index.log; \
	  $(SIM_POPPY) $$args $(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  if ( $(call sim_judge,$$log,$$code,$$args) ); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# One run, such as RUN="+test=miss"
sim-one: sim-files
	@test -n "$(RUN)" || { echo 'give the run, as RUN="+test=NAME +seed=N"'; exit 1; }
	@mkdir -p $(SIM_OUT)
	@log=$(SIM_OUT)/one.log; \
	$(SIM_POPPY) $(RUN) $(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	grep -E '^FIGURE|BENCH' $$log; \
	$(call sim_judge,$$log,$$code,$(RUN))
