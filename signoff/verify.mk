# Verification targets: bench, coverage and mutants through the sign-off
# command, the project's own checks, and the CI sequence

.PHONY: bench function xreset scan-shift targets own-checks check-own-faults select-equiv ci

SIGNOFF      = signoff run signoff/bdec.toml -j $(THREADS)
OWN          = $(BUILD)/own
SCAN_STAGE  ?= route
TARGETS_STAGE ?= route
REQUIRE_CLOCK_TREE ?= 1

# Bench runs on the RTL
bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

# Bench, coverage and mutants, as CI runs them
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# Four-state reset simulation of the RTL
xreset:
	signoff/xreset/run.sh --out $(OWN)/xreset

# Shift through every chain of the stitched netlist
scan-shift: $(BUILD)/$(SCAN_STAGE)/bdec.odb
	mkdir -p $(OWN)/scan_shift
	SCAN_ODB=$< SCAN_NETLIST=$(OWN)/scan_shift/bdec.v $(OPENROAD) signoff/scan_shift/write_netlist.tcl \
	  > $(OWN)/scan_shift/write_netlist.log 2>&1 || { tail -20 $(OWN)/scan_shift/write_netlist.log; exit 1; }
	python3 signoff/scan_shift/scan_shift.py $(OWN)/scan_shift/bdec.v --chains $(BUILD)/$(SCAN_STAGE)/scan_chains.txt \
	  --models tb/models/*.v --hold core_rst_n=1 --hold ring_rst_n=1 --out $(OWN)/scan_shift

# Targets that the sign-off command does not measure
targets: $(BUILD)/$(TARGETS_STAGE)/bdec.odb
	mkdir -p $(OWN)/targets
	STAGE_DIR=$(OWN)/targets TARGETS_ODB=$< REQUIRE_CLOCK_TREE=$(REQUIRE_CLOCK_TREE) \
	  $(OPENROAD) signoff/targets.tcl > $(OWN)/targets/targets.log 2>&1 || { tail -12 $(OWN)/targets/targets.log; exit 1; }
	cat $(OWN)/targets/targets.txt

own-checks: xreset scan-shift targets

# The trap and completion queues against their form before the ready-port
# selects (commit 3a9e08a): a proof each, and its failure on a turned select
select-equiv:
	tests/cases/select_equiv/run.sh

# Each own check fails on a bad input
check-own-faults: $(BUILD)/detail/bdec.odb
	tests/cases/xreset_lost_reset/run.sh
	tests/cases/scan_shift_small/run.sh
	tests/cases/targets_bad/run.sh $<

# CI: function checks, the flow through placement with its own checks, and
# the early sign-off on the stitched database. Each step runs, and the summary
# line counts them.
CI_STEPS = function select-equiv detail check early xreset targets-placed check-own-faults

targets-placed:
	$(MAKE) targets TARGETS_STAGE=detail REQUIRE_CLOCK_TREE=0

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
