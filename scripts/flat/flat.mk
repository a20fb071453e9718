# FLAT TIMING
# The whole chip in OpenSTA, with the slice netlist and SPEF under each copy.
# Results and the summary go to build/flat/final.
PYTHON ?= python3
FLAT_TIMING = $(PYTHON) $(PROJECT_ROOT)/scripts/flat/flat_timing.py
FLAT_DEV = $(PROJECT_ROOT)/build/flat/dev
FLAT_TEST = $(PROJECT_ROOT)/build/flat/test

.PHONY: flat-timing flat-timing-dev test-flat-timing

flat-timing:
	$(FLAT_TIMING) --budget

# Development netlists and placement-estimated SPEF, from the placed databases
$(FLAT_DEV)/exported: $(PROJECT_ROOT)/build/sca_slice/results/asap7/sca_slice/base/3_place.odb \
  $(PROJECT_ROOT)/build/verden_sca/results/asap7/verden_sca/base/3_3_place_gp.odb
	$(FLAT_TIMING) --export-dev --estimate
	touch $@

# Development run on the placed netlists without parasitics
flat-timing-dev: $(FLAT_DEV)/exported
	$(FLAT_TIMING) --dev --budget

# Each bad input must stop the check with its own failure and nothing else:
# a top SPEF that is missing, and a slice SPEF cut off after its first net.
FLAT_TEST_NETLISTS = --slice-netlist $(FLAT_DEV)/sca_slice.v --top-netlist $(FLAT_DEV)/verden_sca.v \
  --modes func --corners slow

test-flat-timing: $(FLAT_DEV)/exported
	@mkdir -p $(FLAT_TEST)
	! $(FLAT_TIMING) $(FLAT_TEST_NETLISTS) --slice-spef $(FLAT_DEV)/sca_slice.estimated.spef \
	  --top-spef $(FLAT_TEST)/absent.spef --out $(FLAT_TEST)/missing_spef > $(FLAT_TEST)/missing_spef.log 2>&1
	grep -q '^  func slow: missing parasitics .*/absent.spef$$' $(FLAT_TEST)/missing_spef.log
	test `grep -c '^  func slow: ' $(FLAT_TEST)/missing_spef.log` -eq 1
	awk '/^\*D_NET/ { nets++ } nets < 2' $(FLAT_DEV)/sca_slice.estimated.spef > $(FLAT_TEST)/one_net.spef
	! $(FLAT_TIMING) $(FLAT_TEST_NETLISTS) --slice-spef $(FLAT_TEST)/one_net.spef \
	  --top-spef $(FLAT_DEV)/verden_sca.estimated.spef --out $(FLAT_TEST)/one_net > $(FLAT_TEST)/one_net.log 2>&1
	grep -q '^  func slow: [0-9]* unannotated and [0-9]* partially annotated drivers, more than' $(FLAT_TEST)/one_net.log
	test `grep -c '^  func slow: ' $(FLAT_TEST)/one_net.log` -eq 1
	@echo "test-flat-timing: both bad inputs failed the check as expected"

# The port budget check must fail where the top's side overruns a budget.
# The bad input is the top's SPEF with 2 pF more on the net into u_slice0's
# smp_valid (stream, input late) and on the net from its rb_valid (readback,
# output late), written by scripts/flat/load_net.py. The same netlists with
# the SPEF as it is run first, so that the failure is the load's. The top's
# netlist and SPEF may be given (FLAT_BUDGET_TOP_NETLIST, _SPEF); by default
# they are the final ones.
FLAT_BUDGET_TOP_NETLIST ?= $(PROJECT_ROOT)/build/verden_sca/results/asap7/verden_sca/base/6_final.v
FLAT_BUDGET_TOP_SPEF ?= $(PROJECT_ROOT)/build/verden_sca/results/asap7/verden_sca/base/6_final.spef
FLAT_BUDGET_THREADS ?= 3
FLAT_BUDGET_ARGS = --budget --modes func --corners slow --threads $(FLAT_BUDGET_THREADS) \
  --top-netlist $(FLAT_BUDGET_TOP_NETLIST)

.PHONY: test-flat-budget
test-flat-budget:
	@mkdir -p $(FLAT_TEST)
	-$(FLAT_TIMING) $(FLAT_BUDGET_ARGS) --top-spef $(FLAT_BUDGET_TOP_SPEF) --out $(FLAT_TEST)/budget_good \
	  > $(FLAT_TEST)/budget_good.log 2>&1
	grep -Eq '^stream +input_late +[0-9.]+ .* pass$$' $(FLAT_TEST)/budget_good/budget.txt
	grep -Eq '^readback +output_late +[0-9.]+ .* pass$$' $(FLAT_TEST)/budget_good/budget.txt
	$(PYTHON) $(PROJECT_ROOT)/scripts/flat/load_net.py $(FLAT_BUDGET_TOP_SPEF) $(FLAT_TEST)/loaded.spef \
	  --netlist $(FLAT_BUDGET_TOP_NETLIST) --pin u_slice0/smp_valid --pin u_slice0/rb_valid
	! $(FLAT_TIMING) $(FLAT_BUDGET_ARGS) --top-spef $(FLAT_TEST)/loaded.spef --out $(FLAT_TEST)/budget_loaded \
	  > $(FLAT_TEST)/budget_loaded.log 2>&1
	grep -Eq '^stream +input_late +-[0-9.]+ +u_slice0 .* FAIL$$' $(FLAT_TEST)/budget_loaded/budget.txt
	grep -Eq '^readback +output_late +-[0-9.]+ +u_slice0 .* FAIL$$' $(FLAT_TEST)/budget_loaded/budget.txt
	@echo "test-flat-budget: the loaded nets failed their budgets (stream input late, readback output late)"
