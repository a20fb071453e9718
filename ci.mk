# CI
# The steps run side by side in four lanes, each on its own share of
# CI_THREADS: the slice's function checks, the top's function checks, the
# slice flow with its early run, and, once the slice's floorplan is there,
# the top's early run with the latency and reset tests. Every step runs, and
# ci fails at the end if any step failed.
CI_THREADS ?= 12
CI_OUT = $(PROJECT_ROOT)/build/ci
CI_FLOW_THREADS = $(shell echo $$(( $(CI_THREADS) / 2 > 1 ? $(CI_THREADS) / 2 : 1 )))
CI_TOP_THREADS = $(shell echo $$(( $(CI_THREADS) / 3 > 1 ? $(CI_THREADS) / 3 : 1 )))
CI_LANE_THREADS = $(shell echo $$(( $(CI_THREADS) / 6 > 1 ? $(CI_THREADS) / 6 : 1 )))
CI_CHECKS = lock,design,bench,mutants,coverage
CI_STEPS = slice-function latency reset-x top-function slice-floorplan slice-flow slice-early top-early

# One step: its log, its result line with the time it took, and the tail of
# the log if it failed. A failed step does not stop the others.
define ci_step
	@echo "== $(1) started"
	@start=`date +%s`; \
	if $(2) > $(CI_OUT)/$(1).log 2>&1; then result=PASS; else result=FAIL; fi; \
	echo "$$result $(1) $$(( `date +%s` - $$start )) s" > $(CI_OUT)/$(1).result; \
	cat $(CI_OUT)/$(1).result; \
	if [ $$result = FAIL ]; then tail -n 30 $(CI_OUT)/$(1).log; fi
endef

.PHONY: ci early-top-synth $(addprefix ci-,$(CI_STEPS))
ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)
	@echo "CI on $(CI_THREADS) threads: slice flow $(CI_FLOW_THREADS), top function $(CI_TOP_THREADS), other lanes $(CI_LANE_THREADS) each"
	@start=`date +%s`; \
	$(MAKE) --no-print-directory -j 4 $(addprefix ci-,slice-function top-function slice-early reset-x); \
	echo "ci took $$(( `date +%s` - $$start )) s"
	@passed=0; failed=""; \
	for step in $(CI_STEPS); do \
	  if grep -q '^PASS' $(CI_OUT)/$$step.result 2>/dev/null; then passed=$$((passed + 1)); \
	  else failed="$$failed $$step"; fi; \
	done; \
	echo "failed steps:$${failed:- none}"; \
	echo "$$passed passed, `echo $$failed | wc -w` failed"; \
	test -z "$$failed"

# FUNCTION OF BOTH LEVELS
# The top's mutants take longest of the function checks, so the top gets the
# larger share.
ci-slice-function:
	$(call ci_step,slice-function,signoff run signoff/sca_slice.toml --only $(CI_CHECKS) \
	  -j $(CI_LANE_THREADS) --out $(CI_OUT)/signoff-slice)

ci-top-function:
	$(call ci_step,top-function,signoff run signoff/verden_sca.toml --only $(CI_CHECKS) \
	  -j $(CI_TOP_THREADS) --out $(CI_OUT)/signoff-top)

# FLOW OF THE SLICE THROUGH PLACEMENT, AND ITS EARLY RUN
ci-slice-floorplan:
	$(call ci_step,slice-floorplan,$(MAKE) -j 1 floorplan-slice NUM_CORES=$(CI_FLOW_THREADS))

ci-slice-flow: ci-slice-floorplan
	$(call ci_step,slice-flow,$(MAKE) -j 1 ci-flow NUM_CORES=$(CI_FLOW_THREADS))

ci-slice-early: ci-slice-flow
	$(call ci_step,slice-early,signoff run signoff/sca_slice.toml -j $(CI_FLOW_THREADS) \
	  --early $(SLICE_RESULTS)/3_place.odb --out $(CI_OUT)/signoff-early-slice)

# EARLY RUN OF THE TOP, LATENCY AND RESET
# The top's netlist is synthesized against views of the slice's floorplan,
# which carry the slice's outline and pins, so that the top's early run needs
# no placed slice. The synthesized netlist is the same as against the final
# views, and the early run reads no slice view. The views depend on the
# floorplan database alone, because only the flow steps may recompute the
# slice's stamps.
CI_SLICE_VIEWS = $(TOP_WORK)/slice_views_floorplan
CI_SLICE_VIEW_FILES = $(CI_SLICE_VIEWS)/sca_slice.lef $(CI_SLICE_VIEWS)/sca_slice_slow.lib \
  $(CI_SLICE_VIEWS)/sca_slice_typical.lib $(CI_SLICE_VIEWS)/sca_slice_fast.lib \
  $(CI_SLICE_VIEWS)/sca_slice_slow_budget.lib $(CI_SLICE_VIEWS)/sca_slice_fast_budget.lib

ci-top-early: ci-slice-floorplan
	$(call ci_step,top-early,grep -q '^PASS' $(CI_OUT)/slice-floorplan.result && \
	  $(MAKE) -j 1 early-top-synth SLICE_VIEWS=$(CI_SLICE_VIEWS) NUM_CORES=$(CI_LANE_THREADS))

ci-latency: ci-top-early
	$(call ci_step,latency,$(PYTHON) tests/latency/run.py)

ci-reset-x: ci-latency
	$(call ci_step,reset-x,$(PYTHON) tests/reset_x/run.py)

ifeq ($(SLICE_VIEWS),$(CI_SLICE_VIEWS))
$(CI_SLICE_VIEW_FILES) &: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_VIEW_SDC) $(PROJECT_ROOT)/flow/verden_sca/abstract.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/libraries.tcl $(PROJECT_ROOT)/flow/verden_sca/budget_view.tcl
	mkdir -p $(CI_SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(call slice_view_session,$$corner,$(SLICE_RESULTS)/2_floorplan.odb,,0,$(CI_SLICE_VIEWS)) || exit 1; \
	done
endif

early-top-synth: $(TOP_STAMPS)/synth.done
	signoff run signoff/verden_sca.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff-early-top-synth
