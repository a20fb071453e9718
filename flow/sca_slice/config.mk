export DESIGN_NAME = sca_slice
export DESIGN_NICKNAME = sca_slice
export PLATFORM = asap7

# SOURCES
SLICE_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))
export VERILOG_FILES = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/sca_slice_common.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# MACROS
SLICE_MACROS = fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
# The regfiles have no layout in the kit
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# The SRAM views are typical only, so both corners read the same file.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Constants cross the kept module boundaries, so that sign bits of the FFT
# adder trees do not stay as tie cells and full adders
export SYNTH_OPT_HIER = 1

# FLOORPLAN
# Run slice-r9 ended at 51.7% utilization on a core 153.36 um tall, with
# 6,391 hold buffers from a tree 194 ps wide. The core is 550 rows, so that
# about 9,650 um2 of standard cells on the final layout come to 53%.
export DIE_AREA = 0 0 177.552 149.04
export CORE_AREA = 0.216 0.27 177.336 148.77
# Macros, pins and the scan swap. As a footprint script it also stops the
# flow from placing the pins again.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/sca_slice/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/sca_slice/pdn.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/sca_slice/place.tcl

# CLOCK TREE AND ROUTING
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/sca_slice/pre_cts.tcl
# Trial trees on the placement of run slice-r9, tree alone, SS, placement
# parasitics (registers, 1st to 99th percentile): the flow's clusters 402 to
# 590 ps; clusters of 12 within 25 um 398 to 590; clusters of 20 within 30 um
# and buffers every 60 um 372 to 516 ps, with 958 buffers against 1,184.
# The builder's latency-aware mode is off (-no_insertion_delay). On the
# placement of run slice-r12 it put four delay buffers (136 ps) in front of a
# register tree of its own and more on the early gate branches, to meet the
# gates' subtrees, although the gates are hung again afterwards
# (flow/lib/clock_balance.tcl). At SS with placement parasitics after the
# repair, registers at 408 to 496 ps with it and 255 to 395 ps without, and
# 6,748 against 5,511 hold buffers. -delay_buffer_derate 0 changed nothing,
# and -balance_levels changed nothing either.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 60 -sink_clustering_size 20 \
  -sink_clustering_max_diameter 30 -buf_list BUFx12_ASAP7_75t_R \
  -no_insertion_delay
# Timing is repaired in the hook once the SDC has been read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/sca_slice/cts.tcl
export SCA_FLOW_SDC = $(PROJECT_ROOT)/constraints/sca_slice_flow.sdc
# Flat timing reads hold inside a block a few ps worse than the block alone
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/sca_slice/pre_grt.tcl

# DETAILED ROUTE
# In run slice-r8 the router reached 38 violations in its fourth iteration
# and held there through the sixth, at about 7 minutes an iteration. The
# stage ends after twelve, and what is left goes to the ECO stage.
export DETAILED_ROUTE_END_ITERATION = 12

# ECO
# flow/eco.tcl: the routed wires are extracted in a session of their own and
# read back for each corner; clock buffers over the clock-slew limit go to
# their loads (flow/clock_eco.tcl), then repair_design, setup and hold
# repair; detailed route runs in a session of its own. In run slice-r10 the
# repair on run slice-r9's routed slice read sign-off's -709.0 ps and ended
# at -8.7 ps setup and -13.3 ps hold, but the detailed route in the same
# session stopped twice on pins without access (DRT-1231) on nets that the
# repair had not touched, each time starting again from its first iteration,
# and its first iteration reworked the whole slice (runs/slice-r10.rst).
# In run slice-r11 the router ran in its own session from the repaired
# database with every signal wire removed (SCA_ECO_REROUTE_ALL) and routed
# the slice from the guides with no violation in 139 minutes at seven
# threads, but sign-off read it worse than run slice-r9 on hold (-423 ps),
# clock-pin slew (799 ps at TT on the u_burst/u_tracker leaf nets) and port
# skew, and about as bad on setup (-732 ps), since the nets that the repair
# could not buffer (RSZ-0075) came out longer (runs/slice-r11.rst); its
# settings were SCA_ECO_CLOCK_SLEW = 50, SCA_ECO_RETRIES = 3 and
# SCA_ECO_REROUTE_ALL = 1. On run slice-r12's routed slice the repair read
# -61.2 ps setup and -192.3 ps hold and ended at -1.6 ps and -124.7 ps, and
# its detailed route stopped on DRT-1231 in its second iteration and began
# again from its first (runs/slice-r12.rst), after 4,022 cells had changed.
# Run slice-r12 passes the routed slice on unchanged. On run slice-r13's
# routed slice sign-off missed setup by 5.5 ps on one endpoint, hold by 8.4
# ps on 11 sample inputs and the slew limit on 40 pins, so the repair here
# keeps to small margins (the flow's own timer read the worst hold 4.5 ps
# worse than sign-off), to touch few nets.
# On run slice-r13's repaired slice (140 cells changed, 196 nets unrouted)
# the router, starting from the routed wires, read 1,132 violations after its
# first iteration and held 737 from its fourth to its twentieth, 731 of them
# metal spacing on M1 and M2 between clock nets, which carry the tree's
# non-default rules, and the rails, at places that the first route had left
# clean; it also stopped once on DRT-1231 at a scan enable pin that the
# repair had not touched (runs/slice-r13.rst). The route session therefore
# removes every signal wire and routes from the guides, as the first detailed
# route did, with the non-default rules in place.
export SCA_ECO_REROUTE_ALL = 1
export SCA_ECO_END_ITERATION = 20
export SCA_ECO_RETRIES = 3
# After the route, drivers of nets over the slew limit take the LVT flavor
# of their cell, which needs no new wire: in run slice-r14 the route from the
# guides left two pins over it that the repair before it had not seen
export SCA_ECO_VT_SWAP = 1
export SCA_ECO_SETUP_MARGIN = 3
export SCA_ECO_HOLD_MARGIN = 8
# A second hold call starts from the first one's database: on the slice of
# run slice-r16 the first stood at -12.8 ps on the scan input of
# u_capture/u_reader/g_slot[0].content[20] for all its iterations (RSZ-0064)
export SCA_ECO_HOLD_ROUNDS = 2
# Clock drivers whose sinks read over 70 ps of slew at SS move towards their
# loads before the repair: run slice-r16 signed off one clock pin at 72.7 ps
# at TT (u_capture/u_feed/feed_sample[30], 91.2 ps at SS)
export SCA_ECO_CLOCK_SLEW = 70
# Two rounds; the second repairs on the first round's routed extraction,
# routes every signal net again from the guides and changes no clock net but
# for registers hung on a branch net of the tree (flow/clock_leaf.tcl; both
# in the Makefile's ECO recipe, run slice-r20). In run
# slice-r18 the route from the guides took hold from the repair's +8.0 ps to
# -6.9 ps at FF on two scan inputs (u_capture/u_reader/g_slot[3].content[59]),
# which sign-off read the same, with nothing after it to repair them.
export SCA_ECO_ROUNDS = 2
export SCA_ECO_CLOCK_ROUNDS = 1

# FINISH
