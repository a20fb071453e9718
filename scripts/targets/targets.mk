# SPECIFICATION TARGETS
# Utilization, channels, flavors and clocks of the final layouts. A record
# file is written by each openroad session and judged by check_targets.py.
PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
SLICE_RESULTS ?= $(PROJECT_ROOT)/build/sca_slice/results/asap7/sca_slice/base
TOP_RESULTS ?= $(PROJECT_ROOT)/build/verden_sca/results/asap7/verden_sca/base
# The final layouts are timed against the routed slice's views
TARGETS_SLICE_VIEWS ?= $(PROJECT_ROOT)/build/verden_sca/slice_final

TARGETS_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
TARGETS_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
TARGETS_SLICE_SPEF ?= $(basename $(TARGETS_SLICE_DB)).spef
TARGETS_TOP_SPEF ?= $(basename $(TARGETS_TOP_DB)).spef
TARGETS_SLICE_OUT ?= $(PROJECT_ROOT)/build/sca_slice/reports/targets
TARGETS_TOP_OUT ?= $(PROJECT_ROOT)/build/verden_sca/reports/targets
# Bars for the judge, for example --slvt 20
TARGETS_ARGS ?=

TARGETS_SCRIPTS = $(PROJECT_ROOT)/scripts/targets
TARGETS_CHECK = $(PYTHON) $(TARGETS_SCRIPTS)/check_targets.py
TARGETS_SRAM_LIBS = $(foreach macro,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

# One openroad session: level, database, script, corner, Liberty, SDC, RC
# script, SPEF and record. Its output goes to a log beside the record, and a
# failed session sets status to 1 for the recipe.
targets_session = PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) TARGETS_LEVEL=$(strip $(1)) \
  TARGETS_DB=$(strip $(2)) TARGETS_CORNER=$(strip $(4)) TARGETS_LIBERTY="$(strip $(5))" \
  TARGETS_SDC=$(strip $(6)) TARGETS_RC=$(strip $(7)) TARGETS_SPEF=$(strip $(8)) TARGETS_RECORD=$(strip $(9)) \
  $(OPENROAD) -no_init -no_splash -exit -threads 2 $(TARGETS_SCRIPTS)/$(strip $(3)).tcl \
  > $(basename $(strip $(9))).log 2>&1 \
  || { echo "$(strip $(3)) session failed ($(basename $(strip $(9))).log): $$(tail -n 1 $(basename $(strip $(9))).log)"; status=1; }

# Each level removes its old records first, so that none of them can pass
# for a session that failed.
targets_slice_run = mkdir -p $(TARGETS_SLICE_OUT); rm -f $(TARGETS_SLICE_OUT)/*.rec $(TARGETS_SLICE_OUT)/targets.txt; \
  $(call targets_session,slice,$(TARGETS_SLICE_DB),layout,,,,,,$(TARGETS_SLICE_OUT)/layout.rec); \
  for corner in slow fast; do \
    $(call targets_session,slice,$(TARGETS_SLICE_DB),clock,$$corner,$(TARGETS_SRAM_LIBS), \
      $(PROJECT_ROOT)/constraints/sca_slice_func.sdc,$(FLOW_HOME)/platforms/asap7/setRC.tcl, \
      $(TARGETS_SLICE_SPEF),$(TARGETS_SLICE_OUT)/clock_$$corner.rec); \
  done; \
  $(TARGETS_CHECK) --level slice $(TARGETS_ARGS) --report $(TARGETS_SLICE_OUT)/targets.txt \
    --records $(addprefix $(TARGETS_SLICE_OUT)/,layout.rec clock_slow.rec clock_fast.rec) || status=1

# The slice's clock records feed the check across the hierarchy.
targets_top_run = mkdir -p $(TARGETS_TOP_OUT); rm -f $(TARGETS_TOP_OUT)/*.rec $(TARGETS_TOP_OUT)/targets.txt; \
  $(call targets_session,top,$(TARGETS_TOP_DB),layout,,,,,,$(TARGETS_TOP_OUT)/layout.rec); \
  for corner in slow fast; do \
    $(call targets_session,top,$(TARGETS_TOP_DB),clock,$$corner,$(TARGETS_SLICE_VIEWS)/sca_slice_$$corner.lib, \
      $(PROJECT_ROOT)/constraints/verden_sca_func.sdc,$(PROJECT_ROOT)/flow/verden_sca/rc.tcl, \
      $(TARGETS_TOP_SPEF),$(TARGETS_TOP_OUT)/clock_$$corner.rec); \
  done; \
  $(TARGETS_CHECK) --level top $(TARGETS_ARGS) --report $(TARGETS_TOP_OUT)/targets.txt \
    --records $(addprefix $(TARGETS_TOP_OUT)/,layout.rec clock_slow.rec clock_fast.rec) \
    --slice-records $(addprefix $(TARGETS_SLICE_OUT)/,clock_slow.rec clock_fast.rec) \
    --slice-database $(TARGETS_SLICE_DB) || status=1

# The bank read path and the SRAM inputs with the macros at the kit's SS to
# TT ratio (Design review, R10)
sram-ratio-slice:
	@status=0; mkdir -p $(TARGETS_SLICE_OUT); rm -f $(TARGETS_SLICE_OUT)/sram_ratio*; \
	$(call targets_session,slice,$(TARGETS_SLICE_DB),sram_ratio,slow,$(TARGETS_SRAM_LIBS), \
	  $(PROJECT_ROOT)/constraints/sca_slice_func.sdc,$(FLOW_HOME)/platforms/asap7/setRC.tcl, \
	  $(TARGETS_SLICE_SPEF),$(TARGETS_SLICE_OUT)/sram_ratio.rec); \
	cat $(TARGETS_SLICE_OUT)/sram_ratio.rec 2>/dev/null || status=1; \
	grep -q "^result PASS" $(TARGETS_SLICE_OUT)/sram_ratio.rec 2>/dev/null || status=1; exit $$status

.PHONY: targets targets-slice targets-top test-targets sram-ratio-slice

targets-slice:
	@status=0; $(targets_slice_run); exit $$status

targets-top:
	@status=0; $(targets_top_run); exit $$status

# Both levels run, whatever the slice's check finds
targets:
	@status=0; $(targets_slice_run); $(targets_top_run); exit $$status

# The judge must fail on each prepared bad record, and pass the top's bad
# record once its two bars are loosened past the faults. The slice records
# at the limits are written at test time, one just inside and two outside.
TARGETS_CASES = $(PROJECT_ROOT)/tests/cases
TARGETS_TEST_OUT = $(PROJECT_ROOT)/build/targets/test

test-targets:
	@mkdir -p $(TARGETS_TEST_OUT)
	! $(TARGETS_CHECK) --level slice --records $(TARGETS_CASES)/targets_slice_over.txt \
	  > $(TARGETS_TEST_OUT)/slice_over.txt
	grep -q "^FAIL utilization: 54.1" $(TARGETS_TEST_OUT)/slice_over.txt
	grep -q "^FAIL vt: SLVT 26.0" $(TARGETS_TEST_OUT)/slice_over.txt
	grep -q "^FAIL clock_slew: clk 72.4 ps" $(TARGETS_TEST_OUT)/slice_over.txt
	grep -q "^PASS clock: tree built" $(TARGETS_TEST_OUT)/slice_over.txt
	grep -q "^FAIL skew: clk register skew 118.5 ps at SS" $(TARGETS_TEST_OUT)/slice_over.txt
	grep -q "^FAIL insertion: clk insertion 476.8 ps at SS" $(TARGETS_TEST_OUT)/slice_over.txt
	test "$$(grep -c '^FAIL' $(TARGETS_TEST_OUT)/slice_over.txt)" -eq 5
	! $(TARGETS_CHECK) --level slice --records $(TARGETS_CASES)/targets_slice_no_tree.txt \
	  > $(TARGETS_TEST_OUT)/slice_no_tree.txt
	grep -q "^FAIL clock: slice: no clock tree for clk .* at SS and FF" $(TARGETS_TEST_OUT)/slice_no_tree.txt
	grep -q "^N/A clock_slew: no limit in SDC" $(TARGETS_TEST_OUT)/slice_no_tree.txt
	grep -q "^FAIL skew: slice: no clock tree" $(TARGETS_TEST_OUT)/slice_no_tree.txt
	grep -q "^FAIL insertion: slice: no clock tree" $(TARGETS_TEST_OUT)/slice_no_tree.txt
	test "$$(grep -c '^FAIL' $(TARGETS_TEST_OUT)/slice_no_tree.txt)" -eq 3
	! $(TARGETS_CHECK) --level top --records $(TARGETS_CASES)/targets_top_over.txt \
	  --slice-records $(TARGETS_CASES)/targets_slice_over.txt > $(TARGETS_TEST_OUT)/top_over.txt
	grep -q "^FAIL channels: 1 of 6 channels are wider than 12.0 um" $(TARGETS_TEST_OUT)/top_over.txt
	grep -q "^FAIL clock_hierarchy: 1 of 2 registers of u_slice3 beyond 30 ps, worst +45.4 ps .* at FF" $(TARGETS_TEST_OUT)/top_over.txt
	test "$$(grep -c '^FAIL' $(TARGETS_TEST_OUT)/top_over.txt)" -eq 2
	$(TARGETS_CHECK) --level top --channel 13.5 --port-skew 50 --records $(TARGETS_CASES)/targets_top_over.txt \
	  --slice-records $(TARGETS_CASES)/targets_slice_over.txt > $(TARGETS_TEST_OUT)/top_loose.txt
	! $(TARGETS_CHECK) --level slice --records $(TARGETS_CASES)/targets_cut_short.txt \
	  > $(TARGETS_TEST_OUT)/cut_short.txt
	grep -q "^FAIL records: .* the session has no end record" $(TARGETS_TEST_OUT)/cut_short.txt
	! $(TARGETS_CHECK) --level slice --records $(TARGETS_CASES)/targets_unparsed.txt \
	  > $(TARGETS_TEST_OUT)/unparsed.txt
	grep -q "^FAIL records: .* cannot parse" $(TARGETS_TEST_OUT)/unparsed.txt
	! $(TARGETS_CHECK) --level slice --records $(TARGETS_TEST_OUT)/none.rec > $(TARGETS_TEST_OUT)/missing.txt
	grep -q "^FAIL records: no file" $(TARGETS_TEST_OUT)/missing.txt
	test "$$(grep -c '^FAIL' $(TARGETS_TEST_OUT)/missing.txt)" -eq 7
	$(PYTHON) $(PROJECT_ROOT)/tests/targets_limits/records.py $(TARGETS_TEST_OUT)
	$(TARGETS_CHECK) --level slice --records $(TARGETS_TEST_OUT)/slice_inside.txt > $(TARGETS_TEST_OUT)/inside.txt
	! $(TARGETS_CHECK) --level slice --records $(TARGETS_TEST_OUT)/slice_outside.txt > $(TARGETS_TEST_OUT)/outside.txt
	grep -q "^FAIL utilization: 51.980%, below 53.0%" $(TARGETS_TEST_OUT)/outside.txt
	grep -q "^FAIL skew: clk register skew 60.1 ps" $(TARGETS_TEST_OUT)/outside.txt
	grep -q "^FAIL insertion: clk insertion 300.1 ps" $(TARGETS_TEST_OUT)/outside.txt
	test "$$(grep -c '^FAIL' $(TARGETS_TEST_OUT)/outside.txt)" -eq 3
	! $(TARGETS_CHECK) --level slice --records $(TARGETS_TEST_OUT)/slice_above.txt > $(TARGETS_TEST_OUT)/above.txt
	grep -q "^FAIL utilization: 54.020%, above 53.0%" $(TARGETS_TEST_OUT)/above.txt
	test "$$(grep -c '^FAIL' $(TARGETS_TEST_OUT)/above.txt)" -eq 1
	@echo "check_targets.py failed on every bad record as expected"
