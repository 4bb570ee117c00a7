BUILD ?= build
SEED := $(shell cat flow/seed)
OTHER_SEEDS := 11 23 57
RTL := $(shell find rtl -name '*.v' | sort)
PYTHON ?= python3
PYTEST_DIRS := $(wildcard model checker scripts flow tests/faults)
UNIT_BENCHES := $(sort $(wildcard tb/unit/*/run.sh))
PENDING_BENCHES := $(sort $(wildcard tb/unit/*/pending.sh))
CI_SHORT := lint pytest pins docs budget
CI_LONG := unit tb pack faults

export BUILD
export TMPDIR ?= /tmp

.PHONY: test lint pytest unit tb pins docs budget faults synth pack pnr pnr-seeds long all-results pinout flash
.PHONY: prerequisites
.PHONY: holdover
.PHONY: coverage netlist-smoke fourstate size results-pnr results-long results-checks

# The long steps (unit testbenches, top-level testbench, synthesis and pack) run
# side by side, each into its own log, which is printed when it ends.
test:
	@mkdir -p $(BUILD)/test-logs; \
	start=$$(date +%s); status=0; summary=""; \
	for step in $(CI_LONG); do \
	    ( begin=$$(date +%s); $(MAKE) --no-print-directory $$step > $(BUILD)/test-logs/$$step.log 2>&1; \
	      echo "$$? $$(( $$(date +%s) - begin ))" > $(BUILD)/test-logs/$$step.status ) & \
	done; \
	for step in $(CI_SHORT); do \
	    echo "=== $$step"; begin=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then result=pass; else result=FAIL; status=1; fi; \
	    summary="$$summary$$(printf '%-8s %-4s %5d s' $$step $$result $$(( $$(date +%s) - begin )))\n"; \
	done; \
	wait; \
	for step in $(CI_LONG); do \
	    echo "=== $$step"; cat $(BUILD)/test-logs/$$step.log; \
	    read code seconds < $(BUILD)/test-logs/$$step.status || code=1; \
	    if [ "$$code" = 0 ]; then result=pass; else result=FAIL; status=1; fi; \
	    summary="$$summary$$(printf '%-8s %-4s %5d s' $$step $$result $$seconds)\n"; \
	done; \
	printf "=== summary, %d s in all\n$$summary" $$(( $$(date +%s) - start )); \
	exit $$status

# lint against the vendor cell black boxes of the installed yosys, and against the
# project's DP16KD model, because that library has no DP16KD
lint:
	verilator --lint-only --top-module olinda_top $(RTL) -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	    -v tb/models/dp16kd_model.v

pytest:
	$(PYTHON) -m pytest -q $(PYTEST_DIRS)

# Unit testbenches run side by side, each into its own log, which is printed
# whole when the bench fails.
unit:
	@test -n "$(UNIT_BENCHES)" || { echo "no unit testbenches"; exit 1; }
	@for bench in $(PENDING_BENCHES); do echo "--- $$bench: pending, not run (tb/README.rst)"; done
	@mkdir -p $(BUILD)/unit-logs; \
	for bench in $(UNIT_BENCHES); do \
	    name=$$(basename $$(dirname $$bench)); \
	    ( begin=$$(date +%s); bash $$bench > $(BUILD)/unit-logs/$$name.log 2>&1; \
	      echo "$$? $$(( $$(date +%s) - begin ))" > $(BUILD)/unit-logs/$$name.status ) & \
	done; \
	wait; \
	failed=""; \
	for bench in $(UNIT_BENCHES); do \
	    name=$$(basename $$(dirname $$bench)); \
	    read code seconds < $(BUILD)/unit-logs/$$name.status || code=1; \
	    if [ "$$code" != 0 ]; then cat $(BUILD)/unit-logs/$$name.log; failed="$$failed $$name"; fi; \
	    echo "--- $$bench: exit $$code, $$seconds s"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit testbenches failed:$$failed"; exit 1; fi

tb:
	@test -x tb/run_ci.sh || { echo "tb/run_ci.sh is missing"; exit 1; }
	JOBS=$${JOBS:-8} tb/run_ci.sh

# pins and bank plan, then the same pins and clocks as the golden image
pins:
	$(PYTHON) scripts/check_pins.py
	$(PYTHON) scripts/check_same_pins.py

docs:
	$(PYTHON) scripts/check_docs.py

# stamp error budget before routing, routed terms at their bounds
budget:
	$(PYTHON) flow/stamp_budget.py

# planted faults, each must be caught by its check
faults:
	$(PYTHON) scripts/faults/run.py

pinout:
	$(PYTHON) scripts/make_pinout.py -o constraints/olinda.lpf

synth:
	flow/synth.sh $(BUILD)/synth

pack: synth
	flow/pack.sh $(BUILD)/synth/olinda.json $(BUILD)/pack

pnr: synth
	flow/pnr.sh $(BUILD)/synth/olinda.json $(BUILD)/pnr/seed-$(SEED) $(SEED)

# flash image of the golden bitstream, rebuilt by the golden commit's own flow,
# and the operational bitstream of this tree, outside CI (two place-and-route runs)
flash:
	flow/flash.sh

pnr-seed-%: synth
	flow/pnr.sh $(BUILD)/synth/olinda.json $(BUILD)/pnr/seed-$* $*

pnr-seeds: synth
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEED) $(OTHER_SEEDS)); \
	status=$$?; \
	$(PYTHON) flow/pnr_summary.py --table $(addprefix $(BUILD)/pnr/seed-,$(SEED) $(OTHER_SEEDS)); \
	exit $$status

# full-rate runs at the clock-offset extremes, outside CI
long:
	tb/long/run_long.sh

# holdover acceptance runs of the time unit, outside CI
holdover:
	tb/unit/time/holdover_run.sh

# release checks, outside CI
coverage:
	tb/coverage.sh

netlist-smoke: synth
	tb/netlist/run_smoke.sh $(BUILD)/synth/olinda.json

fourstate:
	tb/fourstate/run.sh

# growth of each unit over the golden commit's RTL through this tree's flow, with the
# LUT4 of that commit's own synthesis beside it
size: synth
	flow/unit_size.sh $(BUILD)/size

# Tools and Python modules of a release run. Missing Python modules are installed
# with pip for python3 and for PYTHON, and anything still missing fails the target.
prerequisites:
	PYTHON=$(PYTHON) scripts/prerequisites.sh

# Every result from the committed files. The prerequisites are checked and
# synthesis runs first, then three streams side by side, each into its own log: the
# place-and-route seeds, the long runs (the full-load live update alone takes about
# 100 minutes), and the test command followed by the release checks.
RESULT_STREAMS := pnr long checks
RELEASE_CHECKS := test holdover coverage netlist-smoke fourstate size

all-results:
	@$(MAKE) --no-print-directory prerequisites || exit 1; \
	mkdir -p $(BUILD)/results; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory synth > $(BUILD)/results/synth.log 2>&1 || { cat $(BUILD)/results/synth.log; exit 1; }; \
	for stream in $(RESULT_STREAMS); do \
	    ( begin=$$(date +%s); $(MAKE) --no-print-directory results-$$stream > $(BUILD)/results/$$stream.log 2>&1; \
	      echo "$$? $$(( $$(date +%s) - begin ))" > $(BUILD)/results/$$stream.status ) & \
	done; \
	wait; \
	status=0; summary=""; \
	for stream in $(RESULT_STREAMS); do \
	    echo "=== $$stream"; cat $(BUILD)/results/$$stream.log; \
	    read code seconds < $(BUILD)/results/$$stream.status || code=1; \
	    if [ "$$code" = 0 ]; then result=pass; else result=FAIL; status=1; fi; \
	    summary="$$summary$$(printf '%-8s %-4s %6d s' $$stream $$result $$seconds)\n"; \
	done; \
	printf "=== all-results, %d s in all\n$$summary" $$(( $$(date +%s) - start )); \
	exit $$status

results-pnr:
	@status=0; \
	$(MAKE) --no-print-directory pnr-seeds || status=1; \
	echo "=== flash"; \
	$(MAKE) --no-print-directory flash || { echo "=== flash FAIL"; status=1; }; \
	exit $$status

results-long:
	$(MAKE) --no-print-directory long

results-checks:
	@status=0; \
	for step in $(RELEASE_CHECKS); do \
	    echo "=== $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "=== $$step FAIL"; status=1; }; \
	done; \
	exit $$status
