export DESIGN_NAME = verden_sca
export DESIGN_NICKNAME = verden_sca
export PLATFORM = asap7

# SOURCES
# The slice is a black box here. Synthesis takes its ports from its Liberty
# view, so none of its RTL is read.
TOP_RTL ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)) \
  $(addprefix $(PROJECT_ROOT)/rtl/lib/,sca_clock_gate.sv sca_reset_sync.sv sca_sync.sv)
export VERILOG_FILES = $(TOP_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/verden_sca_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941
# The functional constraints leave scan_en live for the flow
export SCAN_EN_FREE = 1

# SLICE VIEWS
# The flow times the slices through their budget views, in which every
# budgeted port's arc is no looser than its slice port budget, so that the
# top's side of each slice pin is repaired against the budget and not only
# the whole path against the slice's slack (flow/verden_sca/budget_view.tcl).
# Sign-off and the flat run read the slice's own views.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/verden_sca/slice_final
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/sca_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/sca_slice_slow_budget.lib

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/sca_slice_slow_budget.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_VIEWS)/sca_slice_fast_budget.lib
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/verden_sca/rc.tcl

# SYNTHESIS
# Hierarchy is kept so that every station's cells carry its instance name.
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/verden_sca/setup.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/verden_sca/floorplan.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/verden_sca/pdn.tcl
# The row halo is half the widest channel, so that the channels keep no rows.
export MACRO_ROWS_HALO_X = 6.0
export MACRO_ROWS_HALO_Y = 0.54
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# At 0.60 global placement of this floorplan diverges or converges with the
# port buffers far from their pins (-2.3 ns). On the routed slice's views
# (run verden_sca-p6, a trial, four threads) 0.54 ended on its
# snapshot of 19.5% overflow with 1,510 port buffers inside the station
# regions beside their pins, and the repair after placement added 209
# buffers on 9 nets, as a trial of run verden_sca-p5 had; 0.56 converged
# with 209 port buffers in regions, the rest pushed out of them, and the
# repair added 4,313 buffers on 2,338 nets; 0.55 on eight threads ended on
# its snapshot too, but the repair added 18,221 buffers and the legalizer
# could not place one of them (DPL-0017). Why these outcomes differ is not
# understood. The stage runs at NUM_CORES=4, as the trial did. Since run
# verden_sca-p7 the port buffers join their station regions before global
# placement (pre_place.tcl).
export PLACE_DENSITY = 0.54
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/verden_sca/pre_place.tcl
# The placement improver stops with an internal error on the station regions
# (DPL-0400), after legalization has succeeded.
export ENABLE_DPO = 0
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/verden_sca/check_placement.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/verden_sca/place.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/verden_sca/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_R
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_BUF_DISTANCE = 60
# Timing is repaired in the hook once the SDC has been read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/verden_sca/cts.tcl
export SCA_FLOW_SDC = $(PROJECT_ROOT)/constraints/verden_sca_func.sdc
# The slice's own clock record (make targets-slice) gives its mean register
# insertion, against which its clock pin is hung.
export SCA_SLICE_CLOCK_RECORD ?= $(PROJECT_ROOT)/build/sca_slice/reports/targets/clock_slow.rec
export HOLD_SLACK_MARGIN = 15
# The strips' registers come this much before the spine's mean (ps). Their
# port inputs hold from the mean against a late-derated capture clock, which
# wants them some 30 ps early at SS, and their hops into the spine hold
# against the spine's own late clock, which allows up to about 50 ps.
export SCA_STRIP_LEAD = 40

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/verden_sca/pre_grt.tcl
# Overflow is kept for the detailed router rather than failing the stage,
# and pre_grt.tcl holds back less of each layer. Runs verden_sca-p5 and p6
# kept 57 and 29 overflows at the south pass-through station; the
# incremental route after the repair ran for an hour on that overflow in
# run p5, so the repair there was skipped until the floorplan of run p7.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
# The antenna repair after it found no violation and left the stage without
# routes (EST-0005 in run verden_sca-p5), as the overflow stands. Antennas
# are repaired after detailed route.
export SKIP_ANTENNA_REPAIR = 1

# DETAILED ROUTE
# Runs verden_sca-p5 and p6 stopped the router after its iterations 0 and 1
# (62 minutes for the first at eight threads, 16,803 violations left in run
# p5), since their global route kept overflow at the south pass-through
# station. From run verden_sca-p8 global route ends without overflow, and
# the router runs up to its 20th iteration.
export DETAILED_ROUTE_END_ITERATION = 20
# The flow's antenna repair after detailed route runs the detailed router
# again after each round of diodes (up to five), each as long as the first.
# The top's antennas are left to sign-off in this pass.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# ECO
# flow/eco.tcl on the routed top, on its extraction read back for each
# corner. check_placement needs the wrapper here too, and the port inputs
# their hold margin (flow/verden_sca/eco_pre.tcl). Run verden_sca-p9 went
# on without repair after detailed route and sign-off read setup -34.0 ps on
# one endpoint, hold -56.7 ps at FF on the scan inputs of u_gather_3 (383
# endpoints), removal -33.9 ps in shift from presetn, and 168 slew pins, the
# worst the test_mode inputs of the core reset synchronizer at 1.101 ns
# (runs/verden_sca-p9.rst). repair_design runs with test_mode freed from its
# case analysis, and the hold repair may add up to 8% of the cells as
# buffers (the repair at global route stopped at -50.4 ps on the gather scan
# inputs). A session of its own repairs hold in the shift mode, where
# presetn's removal is timed. The router starts from the routed wires with
# the tree's non-default rules taken off (flow/eco.tcl).
export SCA_ECO_PRE_TCL = $(PROJECT_ROOT)/flow/verden_sca/eco_pre.tcl
export SCA_ECO_FREE_CASE = test_mode
export SCA_ECO_SHIFT_SDC = $(PROJECT_ROOT)/constraints/verden_sca_shift.sdc
export SCA_ECO_HOLD_BUFFER_PERCENT = 8
export SCA_ECO_HOLD_ROUNDS = 2
export SCA_ECO_SETUP_MARGIN = 3
export SCA_ECO_HOLD_MARGIN = 8
# The registers behind the data input ports are repaired 12 ps further
# (flow/verden_sca/eco_pre.tcl): once routed, their hold buffers lost 29 ps
# (run verden_sca-p10's port latency trial) and 19 ps (run verden_sca-p11)
# against the flow's timer. A 20 ps margin on every endpoint (run
# verden_sca-p12's first ECO session) reached the buffer limit in both hold
# calls, 6,241 buffers, and stopped at -27.1 ps. The two uncertainties are
# the SDC's, which a pin's own uncertainty replaces.
export SCA_ECO_PORT_HOLD_EXTRA = 12
export SCA_ECO_PORT_SETUP_UNCERTAINTY = 28
export SCA_ECO_PORT_HOLD_UNCERTAINTY = 8
export SCA_ECO_CLEAR_NDR = 1
# The two nets of the M3 corner spacing that sign-off found at the west end
# of the spine in run verden_sca-p9, where the router had reported none
export SCA_ECO_UNROUTE_NETS = net11158 net16024
# The router routes the whole top again from the guides (flow/eco.tcl). On
# run verden_sca-p9 the incremental route after the repair took 53 and 59
# minutes for its first two iterations, as a route from the guides does, and
# stopped twice on DRT-1231 at scan enable pins in its second or third
# iteration; the slice's incremental routes stopped the same way (runs
# slice-r12 and slice-r13), its routes from the guides did not (runs
# slice-r14 and slice-r15).
export SCA_ECO_REROUTE_ALL = 1
export SCA_ECO_END_ITERATION = 20
export SCA_ECO_RETRIES = 3
# Drivers of nets over the slew limit after the route take the LVT flavor of
# their cell (flow/eco.tcl)
export SCA_ECO_VT_SWAP = 1
# The port registers (the strip stations, the grant input and the stream
# output) get delay stages on their clock until they come within 15 ps (10
# ps either way) of the mean register latency at SS, so that sign-off's
# clocks check finds them within its window of 47.05 ps (5% of the period)
# at every corner (flow/clock_eco.tcl). On run verden_sca-p10 965 of the
# 1,554 came earlier than that at SS, down to 136.1 ps before the mean.
export SCA_PORT_REGISTERS = ^(u_south_station_[0-9]|u_passthrough_south|u_passthrough_north|u_grant_input|u_axis_out)/
export SCA_ECO_PORT_LATENCY = 15 10 47.05
# Clock nets with a clock pin over 70 ps at SS: the driver goes to the
# centroid of its loads, or takes a buffer of twice the drive where it
# stands there already or drives one load (flow/clock_eco.tcl). On run
# verden_sca-p10's route with the port latency step, 36 register clock pins
# read over sign-off's 60 ps at TT, on five nets whose registers read 72 to
# 105 ps at SS: three leaf nets whose BUFx12 stood up to 84 um from its
# farthest register, and two BUFx4 stages of the step with 20 registers
# each. The session times SS and FF only; the ratio of SS to TT slew on
# these pins ran from 1.06 to 1.45.
export SCA_ECO_CLOCK_SLEW = 70
# SCA_ECO_SLEW_MARGIN (flow/eco.tcl) is not set: a third round on run
# verden_sca-p11's route with 40% inserted 1,127 buffers, lost setup
# (-14.5 ps) and left more pins over the slew limit once routed
# (runs/verden_sca-p11.rst).
# Two rounds of the stage (flow/verden_sca/verden_sca.mk). On run
# verden_sca-p10's route the round with the port registers' clock stages
# ended at its 8 ps hold margin on the flow's timer, and its routed
# extraction read -21.1 ps at SS on the south stations' port inputs
# (runs/verden_sca-p10-port-latency.rst). The second round repairs on that
# extraction and routes every signal net again from the guides, as the first
# does (flow/verden_sca/verden_sca.mk): run verden_sca-p12's incremental
# round 2 read 2,491 violations after its first iteration, and run
# slice-r20's ended with 2,162.
export SCA_ECO_ROUNDS = 2
# Only the first round changes clock nets (flow/verden_sca/verden_sca.mk).
# In run verden_sca-p11 the second round's clock-pin slew step moved the
# leaf driver of u_merge_column_0/sent_out, timed on estimated wires, and
# sign-off then read -17.0 ps of hold at FF on that register's scan input and
# 66.3 ps of clock-pin slew at TT; no repair came after that route. The
# port latency stages of the first round held the window once routed (run
# verden_sca-p10's port latency trial: none outside at SS or FF).
export SCA_ECO_CLOCK_ROUNDS = 1

# FINISH
export PRE_FILLCELL_TCL = $(PROJECT_ROOT)/flow/verden_sca/check_placement.tcl
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/verden_sca/slice_final/sca_slice.gds
# The regfiles inside the slice have no layout in the kit
export GDS_ALLOW_EMPTY = fake.*
