PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
OPENROAD ?= openroad
PYTHON ?= python3

.PHONY: all ci-flow
all: place-slice

# ORFS decides by file dates, and the build folder outlives the checkout.
# Each stage therefore reruns only when the hash of its inputs changes: the
# stamp is rewritten only then, and the stage depends on the stamp.
# A stage hashes its configuration only up to the next stage's section.
define config_until
	@mkdir -p $(@D)
	sed -n '1,/^# $(2)/p' $(1) > $(@D)/$(basename $(@F)).config
endef

define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

FORCE:
.PHONY: FORCE

# SLICE
SLICE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))
SLICE_WORK ?= $(PROJECT_ROOT)/build/sca_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/sca_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/asap7/sca_slice/base
SLICE_LOGS = $(SLICE_WORK)/logs/asap7/sca_slice/base
SLICE_STAMPS = $(SLICE_WORK)/stamps
SLICE_CONFIG = $(PROJECT_ROOT)/flow/sca_slice/config.mk
FLOW_LIB = $(sort $(wildcard $(PROJECT_ROOT)/flow/lib/*.tcl))

# The platform's list is replaced, so it is repeated here. DFFHQx4 has no scan
# twin, and the scan flops and clock gates are allowed.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(SLICE_WORK) \
  SLICE_RTL='$(SLICE_RTL)' \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)'

SLICE_SYNTH_INPUTS = $(SLICE_RTL) $(SLICE_STAMPS)/synth.config \
  $(PROJECT_ROOT)/constraints/sca_slice_common.sdc
SLICE_FLOORPLAN_INPUTS = $(SLICE_STAMPS)/synth.hash $(SLICE_STAMPS)/floorplan.config \
  $(PROJECT_ROOT)/flow/lib/floorplan.tcl $(PROJECT_ROOT)/flow/lib/scan.tcl \
  $(PROJECT_ROOT)/flow/sca_slice/setup.tcl \
  $(PROJECT_ROOT)/flow/sca_slice/floorplan.tcl \
  $(PROJECT_ROOT)/flow/sca_slice/pdn.tcl
SLICE_PLACE_INPUTS = $(SLICE_STAMPS)/floorplan.hash $(SLICE_STAMPS)/place.config \
  $(PROJECT_ROOT)/flow/lib/scan.tcl \
  $(PROJECT_ROOT)/flow/sca_slice/setup.tcl \
  $(PROJECT_ROOT)/flow/sca_slice/place.tcl

.PHONY: synth-slice floorplan-slice place-slice check-slice clean-slice
synth-slice: $(SLICE_STAMPS)/synth.done
floorplan-slice: $(SLICE_STAMPS)/floorplan.done
place-slice: $(SLICE_STAMPS)/place.done

$(SLICE_STAMPS)/synth.hash: FORCE
	$(call config_until,$(SLICE_CONFIG),FLOORPLAN)
	$(call write_stamp,$(SLICE_DONT_USE) $(shell yosys -V),$(SLICE_SYNTH_INPUTS))

$(SLICE_STAMPS)/floorplan.hash: $(SLICE_STAMPS)/synth.hash FORCE
	$(call config_until,$(SLICE_CONFIG),PLACEMENT)
	$(call write_stamp,$(shell $(OPENROAD) -version),$(SLICE_FLOORPLAN_INPUTS))

$(SLICE_STAMPS)/place.hash: $(SLICE_STAMPS)/floorplan.hash FORCE
	$(call config_until,$(SLICE_CONFIG),CLOCK TREE)
	$(call write_stamp,,$(SLICE_PLACE_INPUTS))

$(SLICE_STAMPS)/synth.done: $(SLICE_STAMPS)/synth.hash
	rm -f $(SLICE_RESULTS)/clock_period.txt
	$(SLICE_ORFS) $(SLICE_RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/floorplan.hash $(SLICE_STAMPS)/synth.done
	$(SLICE_ORFS) do-floorplan
	cp $< $@

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/place.hash $(SLICE_STAMPS)/floorplan.done
	$(SLICE_ORFS) do-place
	cp $< $@

# CLOCK TREE, ROUTING AND FINISH
SLICE_CTS_INPUTS = $(SLICE_STAMPS)/place.hash $(SLICE_STAMPS)/cts.config $(FLOW_LIB) \
  $(PROJECT_ROOT)/flow/sca_slice/setup.tcl \
  $(PROJECT_ROOT)/flow/sca_slice/pre_cts.tcl \
  $(PROJECT_ROOT)/flow/sca_slice/cts.tcl \
  $(PROJECT_ROOT)/flow/sca_slice/gate_trunk.tcl \
  $(PROJECT_ROOT)/constraints/sca_slice_common.sdc \
  $(PROJECT_ROOT)/constraints/sca_slice_flow.sdc
SLICE_GRT_INPUTS = $(SLICE_STAMPS)/cts.hash $(SLICE_STAMPS)/grt.config \
  $(PROJECT_ROOT)/flow/sca_slice/pre_grt.tcl
SLICE_ROUTE_INPUTS = $(SLICE_STAMPS)/grt.hash $(SLICE_STAMPS)/route.config
SLICE_ECO_INPUTS = $(SLICE_STAMPS)/route.hash $(SLICE_STAMPS)/eco.config $(PROJECT_ROOT)/flow/eco.tcl \
  $(PROJECT_ROOT)/flow/clock_eco.tcl $(PROJECT_ROOT)/flow/lib/clock_balance.tcl
# Read only by the ECO rounds after the first, whose stamps hash them with
# the round's settings, so that a change here leaves round 1 standing
SLICE_ECO_LATER_INPUTS = $(PROJECT_ROOT)/flow/clock_leaf.tcl
SLICE_FINISH_INPUTS = $(SLICE_STAMPS)/eco.hash $(SLICE_STAMPS)/eco_later.hash $(SLICE_STAMPS)/finish.config

.PHONY: cts-slice grt-slice route-slice eco-slice finish-slice
cts-slice: $(SLICE_STAMPS)/cts.done
grt-slice: $(SLICE_STAMPS)/grt.done
route-slice: $(SLICE_STAMPS)/route.done
eco-slice: $(SLICE_STAMPS)/eco.done
finish-slice: $(SLICE_STAMPS)/finish.done

$(SLICE_STAMPS)/cts.hash: $(SLICE_STAMPS)/place.hash FORCE
	$(call config_until,$(SLICE_CONFIG),GLOBAL ROUTE)
	$(call write_stamp,,$(SLICE_CTS_INPUTS))

$(SLICE_STAMPS)/grt.hash: $(SLICE_STAMPS)/cts.hash FORCE
	$(call config_until,$(SLICE_CONFIG),DETAILED ROUTE)
	$(call write_stamp,,$(SLICE_GRT_INPUTS))

$(SLICE_STAMPS)/route.hash: $(SLICE_STAMPS)/grt.hash FORCE
	$(call config_until,$(SLICE_CONFIG),ECO)
	$(call write_stamp,,$(SLICE_ROUTE_INPUTS))

$(SLICE_STAMPS)/eco.hash: $(SLICE_STAMPS)/route.hash FORCE
	$(call config_until,$(SLICE_CONFIG),FINISH)
	$(call write_stamp,,$(SLICE_ECO_INPUTS))

$(SLICE_STAMPS)/eco_later.hash: FORCE
	$(call write_stamp,,$(SLICE_ECO_LATER_INPUTS))

$(SLICE_STAMPS)/finish.hash: $(SLICE_STAMPS)/eco.hash $(SLICE_STAMPS)/eco_later.hash FORCE
	$(call config_until,$(SLICE_CONFIG),END OF FILE)
	$(call write_stamp,$(shell klayout -v),$(SLICE_FINISH_INPUTS))

$(SLICE_STAMPS)/cts.done: $(SLICE_STAMPS)/cts.hash $(SLICE_STAMPS)/place.done
	$(SLICE_ORFS) do-cts
	cp $< $@

$(SLICE_STAMPS)/grt.done: $(SLICE_STAMPS)/grt.hash $(SLICE_STAMPS)/cts.done
	$(SLICE_ORFS) do-5_1_grt
	cp $< $@

$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/route.hash $(SLICE_STAMPS)/grt.done
	$(SLICE_ORFS) do-5_2_route do-5_3_fillcell
	cp $< $@

# The flow's run target ends with tee, so the stage is judged by its output:
# the repair session stops (FLW-0997) without the first session's SPEF, and
# the route session without the repaired database.
#
# The stage runs SCA_ECO_ROUNDS rounds (flow/sca_slice/config.mk), as the
# top's does (flow/verden_sca/verden_sca.mk): each round after the first
# reads the route of the round before it (5_4_eco_roundN.odb) and its own
# extraction, and routes every signal net again from the guides
# (SCA_ECO_REROUTE_ALL in the configuration), as round 1 does: in run
# slice-r20 the incremental route of round 2, which kept the routed wires,
# stopped twice on pins without access (DRT-1231) and ended with 2,162 metal
# spacing violations on M1 and M2 between the clock nets, read with their
# non-default rules, and the rails, as run slice-r13's did. Rounds after
# SCA_ECO_CLOCK_ROUNDS change no clock net except that they move registers
# hung on a branch net of the tree to a leaf net (flow/clock_leaf.tcl). Each
# round keeps its route and a stamp (eco_roundN.done): round 1's is the
# stage's input hash, a later round's hashes that with its settings and
# SLICE_ECO_LATER_INPUTS, so that a stage stopped between rounds, or whose
# later rounds changed, starts again from the last round that finished on
# the same inputs.
SLICE_ECO_ROUNDS := $(or $(shell sed -n 's/^export SCA_ECO_ROUNDS *= *//p' $(SLICE_CONFIG)),1)
SLICE_ECO_CLOCK_ROUNDS := $(or $(shell sed -n 's/^export SCA_ECO_CLOCK_ROUNDS *= *//p' $(SLICE_CONFIG)),$(SLICE_ECO_ROUNDS))
eco_slice_session = SCA_ECO_STEP=$(1) $(SLICE_ORFS) $(2) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(3)
$(SLICE_STAMPS)/eco.done: $(SLICE_STAMPS)/eco.hash $(SLICE_STAMPS)/eco_later.hash $(SLICE_STAMPS)/route.done
	round_settings() { \
	  if [ $$1 -eq 1 ]; then s=""; else \
	    s="SCA_ECO_INPUT=5_4_eco_round$$(($$1 - 1)).odb SCA_ECO_PRE_TCL=$(PROJECT_ROOT)/flow/clock_leaf.tcl"; fi; \
	  if [ $$1 -gt $(SLICE_ECO_CLOCK_ROUNDS) ]; then s="$$s SCA_ECO_CLOCK_SLEW= SCA_ECO_PORT_LATENCY="; fi; \
	  echo "$$s"; }; \
	round_stamp() { if [ $$1 -eq 1 ]; then cat $<; else \
	  { cat $<; round_settings $$1; cat $(SLICE_ECO_LATER_INPUTS); } | sha256sum; fi; }; \
	start=1; \
	for round in $$(seq 1 $(SLICE_ECO_ROUNDS)); do \
	  if round_stamp $$round | cmp -s - $(SLICE_STAMPS)/eco_round$$round.done && test -s $(SLICE_RESULTS)/5_4_eco_round$$round.odb \
	    -a -s $(SLICE_RESULTS)/5_4_eco_round$$round.sdc; then start=$$((round + 1)); else break; fi; \
	done; \
	if [ $$start -gt 1 ]; then echo "ECO stage: rounds 1 to $$((start - 1)) kept from an earlier run on the same inputs"; fi; \
	for round in $$(seq $$start $(SLICE_ECO_ROUNDS)); do \
	  rm -f $(SLICE_STAMPS)/eco_round$$round.done $(SLICE_RESULTS)/5_4_eco_round$$round.odb \
	    $(SLICE_RESULTS)/5_4_eco_round$$round.sdc $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route.sdc \
	    $(SLICE_RESULTS)/5_4_eco_repaired.odb; \
	  settings=$$(round_settings $$round); \
	  for step in extract repair route routed_extract vt; do \
	    if [ $$round -eq 1 ]; then stem=5_4_eco_$$step; [ $$step = repair ] && stem=5_4_eco; \
	    else stem=5_4_eco_round$${round}_$$step; fi; \
	    $(call eco_slice_session,$$step,$$settings,$$stem) || exit 1; \
	  done; \
	  test -s $(SLICE_RESULTS)/5_route.odb -a -s $(SLICE_RESULTS)/5_route.sdc || exit 1; \
	  cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_4_eco_round$$round.odb || exit 1; \
	  cp $(SLICE_RESULTS)/5_route.sdc $(SLICE_RESULTS)/5_4_eco_round$$round.sdc || exit 1; \
	  round_stamp $$round > $(SLICE_STAMPS)/eco_round$$round.done || exit 1; \
	done; \
	last=$(SLICE_RESULTS)/5_4_eco_round$(SLICE_ECO_ROUNDS); \
	cmp -s $$last.odb $(SLICE_RESULTS)/5_route.odb || cp $$last.odb $(SLICE_RESULTS)/5_route.odb || exit 1; \
	cmp -s $$last.sdc $(SLICE_RESULTS)/5_route.sdc || cp $$last.sdc $(SLICE_RESULTS)/5_route.sdc || exit 1
	cp $< $@

$(SLICE_STAMPS)/finish.done: $(SLICE_STAMPS)/finish.hash $(SLICE_STAMPS)/eco.done
	$(SLICE_ORFS) do-finish do-gds
	cp $< $@

# REPORTS
SLICE_TIMING_STAGES = 3_3_place_gp 3_place

.PHONY: timing-slice budget-slice tree-balance-slice
# The clock balance of the slice's tree before the repair: register spread and each
# clock gate against the ungated registers (flow/sca_slice/tree_balance.tcl)
tree-balance-slice: $(SLICE_STAMPS)/cts.done
	@mkdir -p $(SLICE_REPORTS)
	rm -f $(SLICE_REPORTS)/tree_balance.txt
	$(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/sca_slice/tree_balance.tcl RUN_LOG_NAME_STEM=tree_balance \
	  SCA_TREE_REPORT=$(SLICE_REPORTS)/tree_balance.txt
	grep -q '^gates [0-9]' $(SLICE_REPORTS)/tree_balance.txt

timing-slice: $(SLICE_STAMPS)/place.done
	@mkdir -p $(SLICE_REPORTS)
	for stage in $(SLICE_TIMING_STAGES); do \
	  $(SLICE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/sca_slice/timing.tcl RUN_LOG_NAME_STEM=timing_$$stage \
	    SCA_STAGE=$$stage SCA_TIMING_REPORT=$(SLICE_REPORTS)/timing_$$stage.txt || exit 1; \
	done

budget-slice:
	@mkdir -p $(SLICE_REPORTS)
	SCA_BUDGET_DIR=$(SLICE_WORK)/objects/budget sta -no_init -no_splash -exit \
	  $(PROJECT_ROOT)/flow/sca_slice/budget.tcl > $(SLICE_REPORTS)/port_budget.log
	grep -E "^(station|capture|wire_um)" $(SLICE_REPORTS)/port_budget.log | tee $(SLICE_REPORTS)/port_budget.txt
	test "$$(wc -l < $(SLICE_REPORTS)/port_budget.txt)" -eq 5

# CHECKS
SLICE_CHECK_REPORT = $(SLICE_REPORTS)/floorplan_check.txt

check-slice: $(SLICE_STAMPS)/place.done
	@mkdir -p $(SLICE_REPORTS)
	PROJECT_ROOT=$(PROJECT_ROOT) SCA_DB=$(SLICE_RESULTS)/3_place.odb SCA_REPORT=$(SLICE_CHECK_REPORT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
	  $(PROJECT_ROOT)/flow/sca_slice/report.tcl
	$(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py \
	  --report $(SLICE_CHECK_REPORT) --config $(SLICE_CONFIG)

# The check must fail on each prepared bad report
CHECK_CASES = $(PROJECT_ROOT)/tests/cases

.PHONY: test-check-floorplan
test-check-floorplan:
	@mkdir -p $(SLICE_REPORTS)
	! $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	  --report $(CHECK_CASES)/check_floorplan_truncated.txt > $(SLICE_REPORTS)/check_truncated.txt
	grep -q "^FAIL report: the report has no end record" $(SLICE_REPORTS)/check_truncated.txt
	! $(PYTHON) $(PROJECT_ROOT)/scripts/check_floorplan.py --config $(SLICE_CONFIG) \
	  --report $(CHECK_CASES)/check_floorplan_faults.txt > $(SLICE_REPORTS)/check_faults.txt
	test "$$(grep -c '^FAIL' $(SLICE_REPORTS)/check_faults.txt)" -eq 9
	@echo "check_floorplan.py failed on both bad reports as expected"

# The slice's budget view for the top's flow (flow/verden_sca/budget_view.tcl)
# on a small Liberty: the expected bounds on a good input, FLW-0963 on an
# input with a table that it cannot read.
.PHONY: test-budget-view
test-budget-view:
	@mkdir -p $(PROJECT_ROOT)/build/tests/budget_view
	BUDGET_TEST_OUT=$(PROJECT_ROOT)/build/tests/budget_view PROJECT_ROOT=$(PROJECT_ROOT) \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/tests/budget_view/run.tcl \
	  > $(PROJECT_ROOT)/build/tests/budget_view/run.log 2>&1 || { cat $(PROJECT_ROOT)/build/tests/budget_view/run.log; exit 1; }
	grep -q '^test-budget-view: PASS$$' $(PROJECT_ROOT)/build/tests/budget_view/run.log
	@echo "test-budget-view: expected bounds on the good input, FLW-0963 on the bad one"

ci-flow: check-slice test-check-floorplan test-budget-view

# SIGN-OFF
.PHONY: early-slice
early-slice: $(SLICE_STAMPS)/place.done
	signoff run signoff/sca_slice.toml --early $(SLICE_RESULTS)/3_place.odb \
	  --out build/signoff-early-slice

clean-slice:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports \
	  $(SLICE_WORK)/objects $(SLICE_STAMPS)

-include $(PROJECT_ROOT)/flow/verden_sca/verden_sca.mk
-include $(PROJECT_ROOT)/tests/tests.mk
-include $(PROJECT_ROOT)/ci.mk
-include $(PROJECT_ROOT)/scripts/targets/targets.mk
-include $(PROJECT_ROOT)/scripts/flat/flat.mk
-include $(PROJECT_ROOT)/tests/scan/scan.mk
-include $(PROJECT_ROOT)/tests/gate_apb/gate_apb.mk
include $(PROJECT_ROOT)/checks.mk
include $(PROJECT_ROOT)/handoff.mk

# FULL SIGN-OFF
.PHONY: signoff
signoff: gate-latency
	bash scripts/signoff.sh

# The picture needs no display. The offscreen platform renders it.
.PHONY: image-slice
image-slice: $(SLICE_STAMPS)/place.done
	SLICE_DB=$(SLICE_RESULTS)/3_place.odb SLICE_IMAGE=$(SLICE_REPORTS)/placement.png \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(SLICE_REPORTS)/placement_image.log \
	  $(PROJECT_ROOT)/flow/sca_slice/image.tcl
	test -s $(SLICE_REPORTS)/placement.png

# Pictures of the routed levels (after detailed route, or final)
IMAGE_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
IMAGE_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
.PHONY: image-final
image-final:
	@mkdir -p $(SLICE_REPORTS) $(TOP_REPORTS)
	LAYOUT_DB=$(IMAGE_SLICE_DB) LAYOUT_IMAGE=$(SLICE_REPORTS)/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/image_final.tcl
	test -s $(SLICE_REPORTS)/layout.png
	LAYOUT_DB=$(IMAGE_TOP_DB) LAYOUT_IMAGE=$(TOP_REPORTS)/layout.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/image_final.tcl
	test -s $(TOP_REPORTS)/layout.png
