Physical design of the slice
============================

The port slice ``sca_slice`` is hardened once and placed eight times under
``verden_sca``. It is built from RTL to GDS with the ORFS flow for the asap7
platform, driven by the project's ``Makefile``.

The slice is a block of about 61,000 cells (60,952 synthesized in run
slice-r9) with nine SRAM macros, all its pins on the north edge, a grid that
ends in M5 straps, and four scan chains. The top level builds on its
outline, its pins and its port budgets.

Running the flow
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make synth-slice``
     - ``1_synth.odb`` and ``1_2_yosys.v``
   * - ``make floorplan-slice``
     - outline, macros, pins, scan flops, taps and grid (``2_floorplan.odb``)
   * - ``make place-slice``
     - scan chains, global and detailed placement (``3_place.odb``)
   * - ``make check-slice``
     - ``scripts/check_floorplan.py`` on the placed database
   * - ``make ci-flow``
     - all of the above, and the check on its two bad reports
   * - ``make timing-slice``
     - setup and hold at global placement and after placement
   * - ``make budget-slice``
     - the outside share of the port budgets
   * - ``make early-slice``
     - the early sign-off run on the placed database

Results, logs and reports go to ``build/sca_slice/{results,logs,reports}/asap7/sca_slice/base``,
and ORFS keeps a database for every step. Every run uses four threads
(``NUM_CORES``).

ORFS decides by file dates, but the build folder outlives the checkout. Each
stage therefore has a stamp in ``build/sca_slice/stamps`` that holds a hash of
its inputs and is rewritten only when that hash changes. A stage reruns when
its stamp is newer than its result. The hash covers the RTL, the SDC, the Tcl
scripts that the stage sources, the tool version, and ``config.mk`` up to the
next stage's section, so that a change to the placement settings does not
resynthesize the slice.

.. list-table::
   :header-rows: 1

   * - File
     - Role
   * - ``flow/sca_slice/config.mk``
     - ORFS settings, arranged by stage
   * - ``flow/sca_slice/setup.tcl``
     - the slice's own parameters, and the flow library
   * - ``flow/sca_slice/floorplan.tcl``
     - macros, pins and the scan swap (``FOOTPRINT_TCL``)
   * - ``flow/sca_slice/pdn.tcl``
     - the power grid (``PDN_TCL``)
   * - ``flow/sca_slice/place.tcl``
     - first placement and scan stitching (``POST_GLOBAL_PLACE_SKIP_IO_TCL``)
   * - ``flow/lib/*.tcl``
     - procedures: scan swap and stitching, macro and pin placement, SRAM clock pins, reports

The floorplan script runs as ORFS's footprint script because ORFS then leaves
the pins where the script put them. Because every pin is placed, ORFS also
skips its first placement, and ``place.tcl`` places the cells once before it
stitches the chains.

Synthesis
---------

Synthesis uses the ORFS Yosys script with the slang frontend at the slow
corner (``CORNER = WC``).

* Vt: ``ASAP7_USE_VT = RVT LVT``. RVT comes first, so the flops, ties and
  clock buffers are RVT, and ABC takes LVT where it is faster. SLVT is not
  loaded. It is the next step if a stage misses, and it must then stay at or
  below 25% of the cells of each hierarchy level.
* Adders: ``ADDER_MAP_FILE`` is empty and ``SYNTH_ARGS = -noabc``, so ABC
  maps the adders for delay instead of the kit's slow full-adder cells.
* Hierarchy: ``SYNTH_HIERARCHICAL = 1`` with ``SYNTH_MINIMUM_KEEP_SIZE = 0``,
  so every cell keeps its module's name. ``SYNTH_OPT_HIER = 1`` lets constants
  cross the module boundaries. Without it the sign bits of the FFT adder trees
  stayed as tie cells and full adders (run 1 in ``runs/slice-r1.rst``).
* Flops: ``DFFHQx4`` is in ``DONT_USE_CELLS``, so Yosys maps every flop to a
  ``DFFHQNx*`` that has a scan twin. The list is given on make's command line
  because the platform replaces it.
* Clock gates are explicit in the RTL (``sca_clock_gate`` around
  ``ICGx2_ASAP7_75t_R``). ``ICG*`` and ``SDF*`` are taken off the platform's
  dont-use list, so the instantiated gates and the scan flops stay sizable.
  Nothing in the flow infers a clock gate.
* SRAMs: the four macros are black boxes with the kit's LEF and Liberty.
  The kit has no layout for any of them, and ``GDS_ALLOW_EMPTY = fake.*``
  lets them pass the GDS merge as empty cells.

Outline
-------

The outline follows from the measured area at a utilization of 53%, counted
as standard cells with taps and macros over the core area. The first
outline was sized from run 2's synthesis and the area that placement adds.
Run 6 (``runs/slice-r6.rst``) then measured the area after the clock tree,
with its hold buffers, at 56.54% of that core. The outline grew to 53% of
that area, with some room for routing repair.

.. list-table::
   :header-rows: 1

   * - Item
     - First outline (runs 3 to 6)
     - Current outline (run 7 on)
   * - Area counted
     - 13,192 um2 placed (run 5)
     - 14,083 um2 after the tree (run 6)
   * - Core
     - 170.208 x 146.340 um = 24,908.2 um2
     - 177.120 x 152.820 um = 27,067.5 um2
   * - Die
     - 170.640 x 146.880 um
     - 177.552 x 153.360 um
   * - Utilization of the counted area
     - 52.96%
     - 52.03%

Run slice-r12 takes the core down to 550 rows (177.120 x 148.500 um =
26,302.3 um2, die 177.552 x 149.040 um), because run slice-r9 finished at
51.7%. After its tree the targets script read 53.0%.

The die width is a multiple of 0.432 um, so that the slice stays on both the
site grid (0.054 um) and the M5 pitch (0.048 um) wherever the top places it.
The die height is a multiple of 2.16 um, which is both a row pitch multiple
and an M4 pitch multiple. The core is inset by 0.216 um at the sides and by
one row (0.27 um) at the top and bottom. The inset keeps the M1 and M2 rails
off the die edge, where the grid generator would otherwise make them pins.
The die is 1.16 times as wide as it is tall, near the 1.13 of the first
estimate in the VERDEN-SCA design plan (section Floorplan). The slice is
larger than that estimate of 126 x 112 um, because synthesis gave about
8,400 um2 of standard cells against the 3,300 um2 assumed there. The
floorplan check projects the placed standard-cell area to the end with run
6's growth (x 1.10) before it compares the utilization with 53%.

Macro placement
---------------

Macros are found by their master's name and sorted by instance name, so the
order follows the RTL's indices. Every macro is upright (R0) or mirrored
about the vertical axis (MY), because the kit's SRAM pins all lie on the left
edge on M4. Each macro's lower edge is on a multiple of 0.048 um, so its pins
meet the M4 tracks. The macros are fixed. The tap step cuts the rows 1 um
around each one (``MACRO_ROWS_HALO_X`` and ``_Y``), and this halo is the
keep-out.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Place
     - Orientation
   * - 4 x ``fakeram_256x64``
     - ``u_capture/u_banks/g_bank[0..3].u_bank/u_macro``
     - south edge, two pairs
     - MY, R0, MY, R0
   * - 2 x ``fakeregfile_64x64``
     - FFT delay memories of ``u_stage1`` and ``u_stage2``
     - west edge, stacked above bank 0
     - MY
   * - 2 x ``fakeregfile_128x64``
     - ``u_update/u_average`` and ``u_update/u_peak``
     - east edge, stacked above bank 3
     - R0
   * - ``fakeram7_256x32``
     - ``u_burst/u_points/u_memory/u_macro``
     - west edge, above the FFT delay memories, against the north edge
     - MY

* The capture banks are the largest macros, and the ring logic reads all four
  each cycle. They are placed along the edge away from the spine in two
  mirrored pairs. Each pair's pins face the channel between them (51.7 um
  wide), which holds the bank access logic and the hold buffers on their
  inputs. The backs of the two inner banks meet, so no short rows are left
  between them.
* The FFT delay memories of the first stages are placed beside the banks that
  feed the window. The average and peak memories are at the other side,
  beside the FFT output and the snapshot logic. Both pairs face the middle of
  the core.
* The burst point memory is placed on the west edge above the FFT delay
  memories, flush with the north edge. Run slice-r12 placed it against the
  north edge at three quarters of the width, near the readback pins. There
  its 42 um stood in the middle of the ``u_burst/u_records`` registers, and
  their gated clock subtrees ran round its south end. This gave that run's
  latest registers (503 ps at SS), its worst hold (-192 ps) and its
  clock-pin slew (264 ps at TT). With the memory on the west edge, global
  route of run slice-r13 read +0.7 ps setup and +3.4 ps hold.
* Every macro is flush with the core edge or at least 14 um from it, and from
  any macro beside it, so that no row beside a macro is too short for a tap.

Pins
----

All pins are on the north edge, which faces the spine when the slice is
placed R0 in the south row and MX in the north row. They are on M5, 0.024 x
0.192 um, on M5 tracks.

* Pins keep 0.1 um clear of the M5 supply straps and 1 um clear of the burst
  point memory.
* ``clk`` is in the middle of the edge, where the top's column tap reaches it.
* West of the clock, in this order: ``scan_en``, ``test_mode``, ``scan_in``,
  ``scan_out``, ``rst_n``, the grant ports, and the register access ports.
* East of the clock: the sample ports, the symbol ports and the readback
  ports.
* The pins of each half are spread evenly over its free tracks in that
  order, buses from bit 0 upwards. That keeps the pins of one interface
  together, and the top sees the same order in all eight copies.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
   * - M1, M2
     - rails on every row, 0.018 um
   * - M5
     - strap pairs, 0.12 um wide, 0.072 um apart, 5.4 um pitch, from 1.2 um, VSS west of VDD in the abstract of run slice-r9
   * - M2 to M5
     - via stacks at every rail and strap crossing
   * - M4 to M5
     - vias where the straps cross the macros' M4 supply stripes

The M5 straps run over the macros and are the slice's supply pins. The top
reaches them with via stacks from its M8 and M9 grid. The slice routes
signals on M1 to M5 only (``MAX_ROUTING_LAYER = M5``), so M6 and above stay
free for the top. The slice's share of the IR drop is 1%, which the routed
slice met in its sign-off (run slice-r9).

Scan
----

Every flop is a scan flop and the slice has four chains.

* After the floorplan, ``sca_scan_swap`` rebuilds each ``DFFHQNx*`` as the
  ``SDFHx*`` of the same drive and ties its SE pin to ``scan_en``. odb cannot
  swap masters with different pin counts, so each flop is recreated with the
  same name and connections.
* After the first placement, ``sca_scan_stitch`` cuts the core into four
  vertical stripes with equal flop counts. Each chain starts at the north
  edge, runs down the west half of its stripe and back up the east half, in a
  serpentine over 2.16 um bands. Chain c runs from ``scan_in[c]`` to
  ``scan_out[c]``, and the tie cell behind ``scan_out[c]`` is removed.
* SDFH has only a QN output, so every stage inverts. The chains' length and
  polarity are for the test patterns to follow.
* The slice has no synchronizer, so no chain can end on one. The procedures
  take a list of instances to leave out, which the top uses for its
  synchronizers.
* The full placement then runs with the chains in place, and the resizer
  buffers ``scan_in`` and ``scan_out`` like any other port.

Modes and constraints
---------------------

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``constraints/sca_slice_common.sdc``
     - clock, derates, drivers, loads and port budgets. Read alone, it is the flow's SDC, with ``scan_en`` and ``test_mode`` free and the functional period.
   * - ``constraints/sca_slice_func.sdc``
     - functional mode: 941 ps, ``scan_en`` and ``test_mode`` held at 0
   * - ``constraints/sca_slice_shift.sdc``
     - scan shift: 10 ns, ``scan_en`` and ``test_mode`` held at 1

Both modes have 28 ps of setup and 8 ps of hold uncertainty, 5% early and
late derates on cell and net delays, and 10% on the SRAMs' cell delays,
because their Liberty has only a typical view. Setup is judged at SS and hold
at SS and FF (``CORNERS = slow fast``, each with the SRAM views).

The flow times the shift paths at the functional period, which is stricter
than shift, so the flow's repairs hold for both modes. The case analysis of
each mode is set only in its mode file.

Port budgets
------------

Every slice input comes from a station register in the spine beside the
slice, and every output goes to one. The constraints give each port a
budget of 300 ps late and 0 ps early against the mean clock arrival at the
slice's registers (``at_mean_arrival clk``). Slice port budgets gives the
budgets, their derivation from a model of the top's station
(``make budget-slice``) and the slack in all eight placements.

Timing at placement
-------------------

The figures below are from run 5 (``make ci-flow``, then ``make
timing-slice``, on commit 8060458 of the slice RTL). The routed slice's
timing is in its run records. ``make timing-slice`` times the global
placement (``3_3_place_gp.odb``) and the placed database (``3_place.odb``) at
SS with the scan flops and clock gates in place. It uses 5% derates, 10% on
the SRAMs, 28 ps of setup uncertainty and ideal clocks, and it times both the
flow's constraints (``scan_en`` and ``test_mode`` free) and the functional
mode. Hold is at FF with ideal clocks, so it is not yet meaningful.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Placed
   * - Setup WNS, flow constraints and functional mode
     - +16.3 ps
     - +13.1 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS at FF, functional mode
     - -6.9 ps (229 endpoints)
     - -6.8 ps (234 endpoints)
   * - Worst input, setup slack
     - 38.6 ps
     - 37.1 ps
   * - Latest output at SS, from the ideal edge
     - 371.6 ps
     - 369.7 ps

The target of -47 ps at global placement is met with 63 ps to spare. The
worst setup paths at global placement fall into these groups:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack
     - Example
   * - window reader to the capture bank addresses (SRAM inputs)
     - +16.3 ps
     - ``u_capture/u_reader/head[1]`` to ``g_bank[2].u_bank/u_macro/addr_in[7]``
   * - ``scan_en`` to the SE pins of the FFT delay lines (flow constraints only)
     - +24.6 ps
     - ``scan_en`` to ``u_spectrum/u_stage3/g_flops.u_delay/line[0][389]``
   * - ``rst_n`` to reset flops and clock-gate enables
     - +38.6 ps
     - ``rst_n`` to ``u_spectrum/u_stage2/g_word.u_delay/index[4]``
   * - FFT datapath, stage 6 into the third twiddle multiplier
     - +88.3 ps
     - ``u_spectrum/u_stage6/out_real[0]`` to ``u_spectrum/u_twiddle3/u_imag/stored[11]``

.. list-table::
   :header-rows: 1

   * - Cells, run 5
     - Synthesis
     - Placed
   * - all
     - 60,961
     - 62,118
   * - logic cells (no buffers, ties, taps)
     - 56,642
     - 56,642
   * - scan flops (plain flops in synthesis)
     - 9,448
     - 9,448
   * - clock gates
     - 102
     - 102
   * - buffers, ties, taps
     - 4,223, 87, 0
     - 2,114, 392, 2,961
   * - RVT, LVT (logic, flops, buffers, gates)
     - 38,335, 22,530
     - 38,833, 19,923

The placed design uses 52.96% of the core: 8,916.0 um2 of cells, 86.3 um2 of
taps and 4,190.0 um2 of macros over 24,908.2 um2. ``make ci-flow`` took 20
minutes on four threads, of which global placement took 7.3, resizing 2.8,
detailed placement 2.8 and synthesis 3.5. The placer's congestion estimate
ended at 1.16 without reaching its target. The routing stage must watch this
on M1 to M5.

The early sign-off (``make early-slice``, ``signoff run signoff/sca_slice.toml
--early``) on this database ends SIGNOFF PARTIAL, with lock, taps, sdc (20 of
20), constrained (19 of 19) and exceptions (3 of 3) passed in both modes.

Checks
------

``scripts/check_floorplan.py`` reads the record file that
``sca_write_floorplan_report`` writes from the placed database, and the
slice's ``config.mk``. It fails if a line does not parse, if a record is
missing, or if the file has no end record. It checks:

* utilization, 53% within 1.5 points
* the macro count of each master, that each macro is fixed, on the
  manufacturing grid, inside the core and apart from the others, and flush or
  14 um clear beside
* the macro orientation, that at least 10 um is free in front of every pin
  edge, that the banks form two facing pairs on the south edge, and that the
  point memory is within 1 um of the north edge
* the keep-out, that no cell lies within the row halo of a macro
* that every signal pin is placed once, on the north edge, on M4 or M5
* that ``MAX_ROUTING_LAYER`` is M5, that no supply wire lies above M5, and
  that the supply pins are M5 alone
* that no plain flop is left, that every SE pin is on ``scan_en``, and that
  four chains run from each ``scan_in`` to its ``scan_out``, through buffers,
  with every scan flop on exactly one chain and lengths within one flop

``make test-check-floorplan`` runs it on ``tests/cases/check_floorplan_truncated.txt``,
which it rejects as cut short, and on ``tests/cases/check_floorplan_faults.txt``,
where all nine checks but the macro count fail.

Clock tree and routing
----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Make target
     - Hooks and settings
   * - Clock tree
     - ``make cts-slice``
     - ``pre_cts.tcl`` takes the SRAM clock pins off the clock net and sets the
       clock wire estimate to M4. The tree builder makes clusters of 20 sinks
       within 30 um and buffers every 60 um (``BUFx12`` only), without its
       latency-aware delay buffers (``-no_insertion_delay``, run slice-r12).
       ``cts.tcl`` attaches the SRAM clock pins and the clock gates to the
       tree at the ungated registers' mean (``flow/lib/clock_balance.tcl``).
       Each load on a net counts as 3 ps of miss, so that the loads spread
       over a level. The script then reads
       ``constraints/sca_slice_flow.sdc`` with ``::clock_tree_built`` set and
       repairs setup and hold (``HOLD_SLACK_MARGIN`` 15 ps).
   * - Global route
     - ``make grt-slice``
     - ``pre_grt.tcl`` holds back 45% of M2, 35% of M3 and 15% of M4 and M5,
       keeps clock nets on M4 and M5, and repairs design and setup (200
       iterations) on global-route parasitics. Hold is repaired after the
       tree only, because the hold repair here did not keep to its bound in
       run slice-r12 (``runs/slice-r12.rst``).
   * - Detailed route and fill cells
     - ``make route-slice``
     - at most twelve iterations (``DETAILED_ROUTE_END_ITERATION``)
   * - ECO
     - ``make eco-slice``
     - ``flow/eco.tcl`` in sessions of its own. The first extracts the
       routed wires into ``5_4_eco_in.spef``. The second reads it for each
       corner, because the timer takes an extraction only once the SPEF is
       read back, and reads the project's SDC again on the routed clock. It
       runs ``repair_design``, setup repair and hold repair (with
       ``-max_passes 100``, which the hold loop of run slice-r9 lacked), with
       margins of its own (3 ps setup, 8 ps hold), so that it touches few
       nets, places the new cells and routes the changed nets globally. The
       session that writes the database does not extract before it writes,
       because an extraction drops the router's patches from the database
       in memory (run slice-r9's first sign-off). The last session removes
       every signal wire and runs detailed route from the guides
       (``SCA_ECO_REROUTE_ALL``), then places fill. Two more sessions
       extract the route and swap the driver of any net over the slew
       limit to the LVT flavor of its cell (``SCA_ECO_VT_SWAP``). Each
       session applies ``DONT_USE_CELLS``, as the flow's stages do; before
       it did, the hold repair of run slice-r14 took ``HB4xp67`` cells. On run slice-r13's
       routed slice a detailed route that started from the routed wires
       stopped once on a pin without access point (DRT-1231) and then held
       737 violations, nearly all spacing between clock nets, which carry
       the tree's non-default rules, and the rails (``runs/slice-r13.rst``). The top
       routes from the guides as well; its incremental route on run
       verden_sca-p9 stopped twice on DRT-1231, and the route from the
       guides of run verden_sca-p10 took 1 hour 42 minutes at 12 threads
       with no violation left. A split net's new global route can land on
       M3 over the slices, where its slew then exceeds the limit (run
       verden_sca-p10, up to 591 ps). At the top the repair session first
       delays the clocks of the port registers that come early against
       the mean register latency (``SCA_ECO_PORT_LATENCY``), and calls the
       hold repair a second time when the first stops short of its margin
       (``SCA_ECO_HOLD_ROUNDS``) (``runs/verden_sca-p10-port-latency.rst``).
       It also moves each clock buffer with a clock pin over 70 ps at SS
       among its loads to their centroid, or gives it twice the drive where
       it stays (``SCA_ECO_CLOCK_SLEW``). The top runs the stage twice
       (``SCA_ECO_ROUNDS``): the second round reads the first round's route
       (``SCA_ECO_INPUT``) and its extraction, repairs, and routes only the
       nets that it changed.
   * - Finish
     - ``make finish-slice``
     - density fill, final report with SPEF, GDS merge

* The SRAM clock pins are first attached to the nearest net of the ungated
  tree that clocks flops (``sca_sram_clock_attach``). There they read up to
  186 ps of slew at SS. The tree builder treats a clock gate's clock pin as a
  leaf and builds the gated registers a subtree below it, so those registers
  came about 90 ps after the ungated ones. ``sca_balance_tree`` then gives
  each gate and each SRAM pin a separate ``BUFx12``. Each buffer is fed from
  the net of the ungated tree whose latency brings the gate's registers (or
  the SRAM pin) to the ungated registers' mean. The procedure moves them
  three times as their loads slow the tree. On the placement of run slice-r9
  the registers then spread 379 to 513 ps from the 1st to the 99th
  percentile at SS, against 402 to 590 ps with the flow's tree. The largest
  clock-pin slew fell to 70 ps (``runs/slice-r9.rst``). The gates are clocked
  earlier than before, so their enables have less of the cycle.
* The port budgets use ``at_mean_arrival``, so the SDC is read again after
  the tree (``SKIP_CTS_REPAIR_TIMING = 1`` and the ``POST_CTS_TCL`` above).
* ``constraints/sca_slice_flow.sdc`` is the common file with one addition
  for the flow alone, which makes the setup paths from ``scan_en`` and
  ``test_mode`` false. The flow leaves both inputs live so that the scan
  paths get hold repair. No mode times them as data, because func holds both
  at 0 and shift at 1. Without this addition the repair after the tree
  stopped on 1,357 SE and enable pins (run 6, ``runs/slice-r6.rst``).
* The clock gates are 180 to 350 ps into a tree whose flops see about
  400 ps, and the ICGx2 needs 60 to 80 ps of setup at SS. Gate enables are
  therefore the tightest setup paths after the tree. The worst came from
  ``rst_n`` through the placement's buffers. The repair met them with
  resizing.
* Global route keeps only non-leaf clock nets on M4 and M5 and routes leaf
  nets as signals. In run 6 leaf nets detoured through crowded M2 and M3
  around the burst logic (one net of 20 um ran over 90 um, with 322 ps of
  slew at a flop), and hold read -164 ps after global route. Run 7 (the
  larger outline) still needed 22 extra iterations and read -222 ps. Run 8,
  with 15% held back instead of 25%, needed 9 and read -109 ps. Its repair
  ended at -42.9 ps against the 15 ps margin (-27.9 ps of slack) on
  ``u_burst/u_power/held_symbol[25]``.
* Hold repair after the tree inserts about 7,700 buffers (4% of the area),
  most on scan hops between flops of different tree branches and on SRAM
  inputs.
