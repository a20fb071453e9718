# TOP
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
  $(addprefix $(PROJECT_ROOT)/rtl/lib/,sca_clock_gate.sv sca_reset_sync.sv sca_sync.sv)
TOP_WORK ?= $(PROJECT_ROOT)/build/verden_sca
TOP_RESULTS = $(TOP_WORK)/results/asap7/verden_sca/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/verden_sca/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = $(PROJECT_ROOT)/flow/verden_sca/config.mk
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*

# First views of the slice, from its placed database until it is routed
SLICE_VIEWS ?= $(TOP_WORK)/slice_views
SLICE_VIEW_SOURCE ?= $(SLICE_RESULTS)/3_place.odb
SLICE_VIEW_SDC = $(PROJECT_ROOT)/constraints/sca_slice_common.sdc

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) \
  PROJECT_ROOT=$(PROJECT_ROOT) \
  WORK_HOME=$(TOP_WORK) \
  TOP_RTL='$(TOP_RTL)' \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_VIEWS = $(SLICE_VIEWS)/sca_slice.lef $(SLICE_VIEWS)/sca_slice_slow.lib \
  $(SLICE_VIEWS)/sca_slice_typical.lib $(SLICE_VIEWS)/sca_slice_fast.lib
TOP_SYNTH_INPUTS = $(TOP_RTL) $(TOP_CONFIG) $(TOP_VIEWS) \
  $(PROJECT_ROOT)/constraints/verden_sca_func.sdc
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.hash $(TOP_CONFIG) $(FLOW_LIB) \
  $(PROJECT_ROOT)/flow/verden_sca/setup.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/floorplan.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/pdn.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/rc.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.hash $(TOP_CONFIG) $(FLOW_LIB) \
  $(PROJECT_ROOT)/flow/verden_sca/pre_place.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/place.tcl

.PHONY: slice-views synth-top floorplan-top place-top report-top image-top early-top clean-top
slice-views: $(TOP_VIEWS)
synth-top: $(TOP_STAMPS)/synth.done
floorplan-top: $(TOP_STAMPS)/floorplan.done
place-top: $(TOP_STAMPS)/place.done

# SLICE VIEWS
# One session for each corner.
$(TOP_VIEWS) &: $(SLICE_VIEW_SOURCE) $(SLICE_VIEW_SDC) $(PROJECT_ROOT)/flow/verden_sca/abstract.tcl \
  $(PROJECT_ROOT)/flow/verden_sca/libraries.tcl
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
	  SLICE_VIEW_CORNER=$$corner SLICE_DB=$(SLICE_VIEW_SOURCE) SLICE_SDC=$(SLICE_VIEW_SDC) \
	  SLICE_VIEWS=$(SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) PROJECT_ROOT=$(PROJECT_ROOT) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
	    -log $(SLICE_VIEWS)/abstract_$$corner.log \
	    $(PROJECT_ROOT)/flow/verden_sca/abstract.tcl || exit 1; \
	done

# STAGES
$(TOP_STAMPS)/synth.hash: $(TOP_VIEWS) FORCE
	$(call write_stamp,$(TOP_DONT_USE) $(shell yosys -V),$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/floorplan.hash: $(TOP_STAMPS)/synth.hash FORCE
	$(call write_stamp,$(shell $(OPENROAD) -version),$(TOP_FLOORPLAN_INPUTS))

$(TOP_STAMPS)/place.hash: $(TOP_STAMPS)/floorplan.hash FORCE
	$(call write_stamp,,$(TOP_PLACE_INPUTS))

$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.hash
	rm -f $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) $(TOP_RESULTS)/clock_period.txt do-yosys-canonicalize do-yosys do-1_synth
	$(TOP_ORFS) do-synth-report
	cp $< $@

$(TOP_STAMPS)/floorplan.done: $(TOP_STAMPS)/floorplan.hash $(TOP_STAMPS)/synth.done
	$(TOP_ORFS) do-floorplan
	cp $< $@

# Global placement is the last stage for now.
$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.hash $(TOP_STAMPS)/floorplan.done
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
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
