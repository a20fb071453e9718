# TOP
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
  $(addprefix $(PROJECT_ROOT)/rtl/lib/,sca_clock_gate.sv sca_reset_sync.sv sca_sync.sv)
TOP_WORK ?= $(PROJECT_ROOT)/build/verden_sca
TOP_RESULTS = $(TOP_WORK)/results/asap7/verden_sca/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/verden_sca/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = $(PROJECT_ROOT)/flow/verden_sca/config.mk
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# The top is built against the routed slice's views (SLICE_FINAL: LEF
# abstract, Liberty for SS, TT and FF, GDS), so that the abstract that places
# the slices is the one that sign-off compares with the slice's layout. Run
# verden_sca-p5 was built against views of the slice after its tree, whose
# abstract differed from the routed slice's (sign-off's macros check). CI
# places the slice only, and checks the top's netlist early against views of
# the placed slice (SLICE_VIEW_STAGE=place). Each corner's Liberty is written
# in a session of its own, from the slice's SDC without its driving cell.
SLICE_VIEW_STAGE ?= final
ifeq ($(SLICE_VIEW_STAGE),place)
SLICE_VIEWS ?= $(TOP_WORK)/slice_views
else
SLICE_VIEWS ?= $(TOP_WORK)/slice_final
endif
SLICE_VIEW_SOURCE = $(SLICE_RESULTS)/3_place.odb
SLICE_FINAL = $(TOP_WORK)/slice_final
SLICE_FINAL_VIEWS = $(SLICE_FINAL)/sca_slice.lef $(SLICE_FINAL)/sca_slice_slow.lib \
  $(SLICE_FINAL)/sca_slice_typical.lib $(SLICE_FINAL)/sca_slice_fast.lib $(SLICE_FINAL)/sca_slice.gds \
  $(SLICE_FINAL)/sca_slice_slow_budget.lib $(SLICE_FINAL)/sca_slice_fast_budget.lib
SLICE_VIEW_SDC = $(PROJECT_ROOT)/constraints/sca_slice_common.sdc

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(TOP_WORK) \
  TOP_RTL='$(TOP_RTL)' \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

# The flow times the slices through their budget views (flow/verden_sca/budget_view.tcl).
TOP_VIEWS = $(SLICE_VIEWS)/sca_slice.lef $(SLICE_VIEWS)/sca_slice_slow.lib \
  $(SLICE_VIEWS)/sca_slice_typical.lib $(SLICE_VIEWS)/sca_slice_fast.lib \
  $(SLICE_VIEWS)/sca_slice_slow_budget.lib $(SLICE_VIEWS)/sca_slice_fast_budget.lib
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_STAMPS)/synth.config $(TOP_VIEWS) \
  $(PROJECT_ROOT)/constraints/verden_sca_func.sdc
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.hash $(TOP_STAMPS)/floorplan.config $(FLOW_LIB) \
  $(PROJECT_ROOT)/flow/verden_sca/setup.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/floorplan.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/pdn.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/rc.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/place.config $(FLOW_LIB) \
  $(PROJECT_ROOT)/flow/verden_sca/pre_place.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/check_placement.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/place.tcl
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/cts.config \
  $(PROJECT_ROOT)/flow/verden_sca/pre_cts.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/trunk.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/slice_clock.tcl \
  $(PROJECT_ROOT)/flow/lib/sram_clock.tcl \
  $(PROJECT_ROOT)/flow/lib/clock_balance.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/cts.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/repair.tcl \
  $(wildcard $(SLICE_WORK)/reports/targets/clock_slow.rec)
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/grt.config \
  $(PROJECT_ROOT)/flow/verden_sca/pre_grt.tcl $(PROJECT_ROOT)/flow/verden_sca/check_placement.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/repair.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt.hash $(TOP_STAMPS)/route.config
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/eco.config $(PROJECT_ROOT)/flow/eco.tcl \
  $(PROJECT_ROOT)/flow/clock_eco.tcl $(PROJECT_ROOT)/flow/lib/clock_balance.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/check_placement.tcl $(PROJECT_ROOT)/flow/verden_sca/eco_pre.tcl \
  $(PROJECT_ROOT)/constraints/verden_sca_shift.sdc
TOP_FINISH_INPUTS = $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/finish.config $(SLICE_FINAL_VIEWS)

.PHONY: slice-views synth-top floorplan-top place-top cts-top grt-top route-top eco-top finish-top
.PHONY: report-top image-top early-top clean-top
slice-views: $(TOP_VIEWS)
synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done
cts-top: $(TOP_STAMPS)/cts.done
grt-top: $(TOP_STAMPS)/grt.done
route-top: $(TOP_STAMPS)/route.done
eco-top: $(TOP_STAMPS)/eco.done
finish-top: $(TOP_STAMPS)/finish.done

# SLICE VIEWS
# Built only into the top's own folder. A run that names another folder reads
# the views that are there.
slice_view_session = SLICE_VIEW_CORNER=$(1) SLICE_DB=$(2) SLICE_SPEF=$(3) SLICE_TREE=$(4) \
  SLICE_SDC=$(SLICE_VIEW_SDC) SLICE_VIEWS=$(5) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) -log $(5)/abstract_$(1).log \
  $(PROJECT_ROOT)/flow/verden_sca/abstract.tcl

ifeq ($(SLICE_VIEWS),$(TOP_WORK)/slice_views)
$(TOP_VIEWS) &: $(SLICE_STAMPS)/place.done $(SLICE_VIEW_SDC) $(PROJECT_ROOT)/flow/verden_sca/abstract.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/libraries.tcl $(PROJECT_ROOT)/flow/verden_sca/budget_view.tcl
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  $(call slice_view_session,$$corner,$(SLICE_VIEW_SOURCE),,0,$(SLICE_VIEWS)) || exit 1; \
	done
endif

$(SLICE_FINAL_VIEWS) &: $(SLICE_STAMPS)/finish.done $(SLICE_VIEW_SDC) $(PROJECT_ROOT)/flow/verden_sca/abstract.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/libraries.tcl $(PROJECT_ROOT)/flow/verden_sca/budget_view.tcl
	mkdir -p $(SLICE_FINAL)
	for corner in slow typical fast; do \
	  $(call slice_view_session,$$corner,$(SLICE_RESULTS)/6_final.odb,$(SLICE_RESULTS)/6_final.spef,1,$(SLICE_FINAL)) || exit 1; \
	done
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL)/sca_slice.gds

.PHONY: slice-final
slice-final: $(SLICE_FINAL_VIEWS)

# STAGES
$(TOP_STAMPS)/synth.hash: $(TOP_VIEWS) FORCE
	$(call config_until,$(TOP_CONFIG),FLOORPLAN)
	$(call write_stamp,$(TOP_DONT_USE) $(shell yosys -V),$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.hash FORCE
	$(call config_until,$(TOP_CONFIG),PLACEMENT)
	$(call write_stamp,$(shell $(OPENROAD) -version),$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.hash FORCE
	$(call config_until,$(TOP_CONFIG),CLOCK TREE)
	$(call write_stamp,,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/cts.hash: $(TOP_STAMPS)/place.hash FORCE
	$(call config_until,$(TOP_CONFIG),GLOBAL ROUTE)
	$(call write_stamp,,$(TOP_CTS_INPUTS))

$(TOP_STAMPS)/grt.hash: $(TOP_STAMPS)/cts.hash FORCE
	$(call config_until,$(TOP_CONFIG),DETAILED ROUTE)
	$(call write_stamp,,$(TOP_GRT_INPUTS))

$(TOP_STAMPS)/route.hash: $(TOP_STAMPS)/grt.hash FORCE
	$(call config_until,$(TOP_CONFIG),ECO)
	$(call write_stamp,,$(TOP_ROUTE_INPUTS))

$(TOP_STAMPS)/eco.hash: $(TOP_STAMPS)/route.hash FORCE
	$(call config_until,$(TOP_CONFIG),FINISH)
	$(call write_stamp,,$(TOP_ECO_INPUTS))

$(TOP_STAMPS)/finish.hash: $(TOP_STAMPS)/eco.hash $(SLICE_FINAL_VIEWS) FORCE
	$(call config_until,$(TOP_CONFIG),END OF FILE)
	$(call write_stamp,$(shell klayout -v),$(TOP_FINISH_INPUTS))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	rm -f $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) $(TOP_RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
	$(TOP_ORFS) do-synth-report
	cp $< $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) do-floorplan
	cp $< $@

# Global placement of the top ends where its timing-driven iterations stop.
# The trial that chose PLACE_DENSITY ran on four threads, and the stage,
# run so, repeated it exactly (run verden_sca-p6); the thread count is
# pinned so that every run repeats it (flow/verden_sca/config.mk).
TOP_PLACE_CORES = 4
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) NUM_CORES=$(TOP_PLACE_CORES) do-place
	cp $< $@

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.hash $(TOP_STAMPS)/place.done
	$(TOP_ORFS) do-cts
	cp $< $@

$(TOP_STAMPS)/grt.done: $(TOP_STAMPS)/grt.hash $(TOP_STAMPS)/cts.done
	$(TOP_ORFS) do-5_1_grt
	cp $< $@

$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.hash $(TOP_STAMPS)/grt.done
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell
	cp $< $@

# The flow's run target ends with tee, so the stage is judged by its output:
# the repair session stops (FLW-0997) without the first session's SPEF, and
# the route session without the repaired database.
#
# The stage runs SCA_ECO_ROUNDS rounds (flow/verden_sca/config.mk). Each
# round after the first reads the route of the round before it
# (5_4_eco_roundN.odb) and its own extraction; every round routes as
# SCA_ECO_REROUTE_ALL says, from the guides (an incremental round 2 ended
# with 2,162 spacing violations between clock nets and rails in run
# slice-r20; see the slice's recipe in the Makefile). Rounds after
# SCA_ECO_CLOCK_ROUNDS change no clock net: their clock-pin slew and port
# latency steps are left out, so that the last repair times every clock on
# its routed wires.
#
# Each round keeps its route (5_4_eco_roundN.odb and .sdc) and a stamp
# (eco_roundN.done): round 1's is the stage's input hash, a later round's
# hashes that with the round's settings, so that a stage stopped between
# rounds starts again from the last round that finished on the same inputs. A round
# of the top takes one to two hours.
TOP_ECO_ROUNDS := $(or $(shell sed -n 's/^export SCA_ECO_ROUNDS *= *//p' $(TOP_CONFIG)),1)
TOP_ECO_CLOCK_ROUNDS := $(or $(shell sed -n 's/^export SCA_ECO_CLOCK_ROUNDS *= *//p' $(TOP_CONFIG)),$(TOP_ECO_ROUNDS))
eco_top_session = SCA_ECO_STEP=$(1) $(TOP_ORFS) $(2) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=$(3)
$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.hash $(TOP_STAMPS)/route.done
	round_settings() { \
	  if [ $$1 -eq 1 ]; then s=""; else s="SCA_ECO_INPUT=5_4_eco_round$$(($$1 - 1)).odb"; fi; \
	  if [ $$1 -gt $(TOP_ECO_CLOCK_ROUNDS) ]; then s="$$s SCA_ECO_CLOCK_SLEW= SCA_ECO_PORT_LATENCY="; fi; \
	  echo "$$s"; }; \
	round_stamp() { if [ $$1 -eq 1 ]; then cat $<; else { cat $<; round_settings $$1; } | sha256sum; fi; }; \
	start=1; \
	for round in $$(seq 1 $(TOP_ECO_ROUNDS)); do \
	  if round_stamp $$round | cmp -s - $(TOP_STAMPS)/eco_round$$round.done && test -s $(TOP_RESULTS)/5_4_eco_round$$round.odb \
	    -a -s $(TOP_RESULTS)/5_4_eco_round$$round.sdc; then start=$$((round + 1)); else break; fi; \
	done; \
	if [ $$start -gt 1 ]; then echo "ECO stage: rounds 1 to $$((start - 1)) kept from an earlier run on the same inputs"; fi; \
	for round in $$(seq $$start $(TOP_ECO_ROUNDS)); do \
	  rm -f $(TOP_STAMPS)/eco_round$$round.done $(TOP_RESULTS)/5_4_eco_round$$round.odb \
	    $(TOP_RESULTS)/5_4_eco_round$$round.sdc $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc \
	    $(TOP_RESULTS)/5_4_eco_repaired.odb; \
	  settings=$$(round_settings $$round); \
	  for step in extract repair shift route routed_extract vt; do \
	    if [ $$round -eq 1 ]; then stem=5_4_eco_$$step; [ $$step = repair ] && stem=5_4_eco; \
	    else stem=5_4_eco_round$${round}_$$step; fi; \
	    $(call eco_top_session,$$step,$$settings,$$stem) || exit 1; \
	  done; \
	  test -s $(TOP_RESULTS)/5_route.odb -a -s $(TOP_RESULTS)/5_route.sdc || exit 1; \
	  cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_4_eco_round$$round.odb || exit 1; \
	  cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/5_4_eco_round$$round.sdc || exit 1; \
	  round_stamp $$round > $(TOP_STAMPS)/eco_round$$round.done || exit 1; \
	done; \
	last=$(TOP_RESULTS)/5_4_eco_round$(TOP_ECO_ROUNDS); \
	cmp -s $$last.odb $(TOP_RESULTS)/5_route.odb || cp $$last.odb $(TOP_RESULTS)/5_route.odb || exit 1; \
	cmp -s $$last.sdc $(TOP_RESULTS)/5_route.sdc || cp $$last.sdc $(TOP_RESULTS)/5_route.sdc || exit 1
	cp $< $@

$(TOP_STAMPS)/finish.done: $(TOP_STAMPS)/finish.hash $(TOP_STAMPS)/eco.done
	$(TOP_ORFS) do-finish do-gds
	cp $< $@

# REPORTS
report-top: $(TOP_STAMPS)/place.done
	mkdir -p $(TOP_REPORTS)
	TOP_DB=$(TOP_RESULTS)/3_3_place_gp.odb \
	  SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(TOP_REPORTS)/placement_report.log \
	  $(PROJECT_ROOT)/flow/verden_sca/report.tcl

# The picture needs no display. The offscreen platform renders it.
image-top: $(TOP_STAMPS)/place.done
	mkdir -p $(TOP_REPORTS)
	TOP_DB=$(TOP_RESULTS)/3_3_place_gp.odb TOP_IMAGE=$(TOP_REPORTS)/placement.png \
	  QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
	  -log $(TOP_REPORTS)/placement_image.log \
	  $(PROJECT_ROOT)/flow/verden_sca/image.tcl
	test -s $(TOP_REPORTS)/placement.png

early-top: $(TOP_STAMPS)/place.done
	signoff run signoff/verden_sca.toml -j $(NUM_CORES) --early $(TOP_RESULTS)/3_3_place_gp.odb \
	  --out build/signoff-early-top

clean-top:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports \
	  $(TOP_WORK)/objects $(TOP_STAMPS)

# POWER SOURCES
# signoff/verden_sca.bumps.toml is generated from the floorplan and committed.
.PHONY: bumps-top
bumps-top: $(TOP_STAMPS)/floorplan.done
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb BUMPS_TOML=$(PROJECT_ROOT)/signoff/verden_sca.bumps.toml \
	  $(OPENROAD) -no_init -no_splash -exit $(PROJECT_ROOT)/flow/verden_sca/bumps.tcl
