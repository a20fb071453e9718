Top run 9: run slice-r13's views, the two-entry stream output and the reset region
=================================================================================

Run 9 builds the top from synthesis on the views of run slice-r13's routed
slice (LEF abstract and Liberty at SS, TT and FF, written one corner a
session with ``make slice-final`` from the slice's ``6_final.odb`` and SPEF
before its ECO stage). Its pins moved against run slice-r12's (312 of 382),
so the top of run verden_sca-p8 no longer fits the slice. The slice's ECO
stage ran beside this run and changes none of the abstract's pins or
obstructions, but its timing views differ slightly. The top's stages through
detailed route read the views from before that ECO (``make`` was kept from
rebuilding them with ``-o`` on the slice's finish stamp), so a clean
``make`` builds this top again on the final views.

Changes against run verden_sca-p8, each from a report of that run:

* ``u_axis_out`` holds its two beats in two entries written and read in
  turn (commit 88c7ce0). ``axis_tready`` reaches the read pointer, the two
  occupied flags and ``beat_taken`` only; in run p8 it reached the enables of
  the 274 data registers and missed setup by 244.5 ps at sign-off.
  ``tests/top/run.py`` passed 25 of 25 and ``tests/reset_x/run.py`` 26;
  ``signoff run --only design,bench,coverage,mutants`` passed 4 of 4 groups
  (bench 13 of 13, mutants in 990 s at three threads).
* The clock stage gives each tie load a tie of its own beside it after the
  regions are dropped (50 TIELO and 17 TIEHI cells). Run p8 left five ties 45
  to 166 um from their loads, which drove the reset synchronizers' pins at up
  to 1.19 ns of slew.
* ``pclk`` has a tree of its own (63 registers, ``pclk_regs``).
* A region ``reset_spine`` (6.048 x 1.62 um) holds ``u_core_reset_sync`` and
  ``u_reset_spine`` below the spine's pass-through band at the middle
  channel. The first placement of this run, without it, put the synchronizer
  at the west end, and after the tree its path to ``u_axis_out`` at the east
  end read -502.5 ps (placement parasitics, before repair; the setup repair
  stopped at -154.5 ps on it). The run was stopped and placed again.

The stages ran with ``make grt-top NUM_CORES=6`` (placement pinned at four
threads) and ``make route-top NUM_CORES=8``, beside the slice's ECO at eight
threads.

Clock tree
----------

The slice's clock record of run slice-r13 gives an insertion of 286.6 ps.
The columns' ungated registers sat at 593.4 to 642.1 ps before their delay
stages (5 to 7 each). The south strip's registers were chained from 536.5 to
738.2 ps (mean) and the north strip's from 424.0 to 742.1 ps, and 110 clock
gates were hung for 818.8 ps. The slices' clock pins came at 552.4 to 562.8
ps and their registers at 839.1 to 849.5 ps. After the third pass of the
facing gates the top registers that face each slice lay -37.7 to +18.0 ps
from it (run p8: -46.9 to +25.3 ps); ``u_slice6`` misses the 30 ps bar by
7.7 ps, the other seven are within it.

The repair after the tree inserted 156 buffers on 87 slew violations, took
setup from -343.3 ps to +0.2 ps, and inserted 4,103 hold buffers (run p8:
2,100), after which the legalized tree database read setup -71.5 ps and hold
-89.0 ps with placement parasitics.

Global route
------------

No overflow on any layer (M2 16.0%, M3 14.7%, M7 4.8% used). The repair on
global-route parasitics inserted 86 buffers on 66 slew violations and took
setup from -136.8 ps (226 endpoints, the worst into an entry of
``u_axis_out``) to +0.2 ps; its bounded hold pass inserted 730 buffers and
stopped at -50.4 ps (``u_gather_3`` scan input, a shift path). Run p8 ended
this stage at setup -152.5 ps and hold -61.9 ps.

Detailed route
--------------

``make route-top NUM_CORES=8``, up to its 20th iteration: 11,544
violations after iteration 0 (75 minutes, beside the slice's ECO at seven
threads; run p8: 14,981), then 2,499, 2,110, 164, 19, 1 and none after
iteration 6 (run p8: 2,466, 1,780, 77, 15, 15, 0). The stage took 3 hours 46
minutes at eight threads, peak 14.4 GB, 358,051 vias.

Finish and sign-off
-------------------

The ECO stage passed the routed top on unchanged (the top has no repair
after detailed route) and finish wrote the final database, SPEF and the GDS
merged with the slice's GDS of the same views (``make finish-top
NUM_CORES=8``, 12 minutes). Picture: ``runs/verden_sca-p9_final.png``.

A partial sign-off run (``signoff run signoff/verden_sca.toml -j 8 --only``
with every group but bench, coverage, mutants, gatesim, rtl, power, ir and
drc, as for run p8; excerpt ``runs/verden_sca-p9-signoff.txt``), so no
sign-off:

* ``slack``: setup -34.0 ps at SS on one endpoint, from
  ``u_merge_column_2/last_port[1]`` to ``u_merge_column_2/east_beat[102]``
  (run p8: -244.5 ps on 180 endpoints from ``axis_tready``). Hold -49.2 ps at
  SS (53 endpoints), -55.1 ps at TT (142) and -56.7 ps at FF (383), the worst
  into the scan input of ``u_gather_3/g_entry[1].low_q[23]`` (run p8: -55.8
  ps at SS). Removal in shift -33.9 ps at SS from ``presetn`` to
  ``u_apb_reset_sync`` (run p8: -56.7 ps).
* ``electrical``: 168 pins over the slew limit at SS (run p8: 286), the worst
  the ``test_mode`` inputs of ``u_core_reset_sync`` at 1.101 ns. The
  synchronizer now sits at the middle of the spine, about 370 um from the
  ``test_mode`` pin on the west edge, and no repair buffered
  ``test_mode_buffered``. The net is constant under the flow's case
  analysis (``test_mode`` at 0), which is the likely reason; it was not
  traced. The tie slews of run p8 are gone.
* ``clocks``: ``pclk`` has its tree (95 pins, skew 17.6 ps at SS). Port skew
  137.6 ps at SS, with 1,037 of 1,554 port registers more than 47 ps from
  the mean, the worst in the south stations
  (``u_south_station_0/smp_valid_out[1]`` at 616.2 ps against a mean of
  753.8 ps; run p8: 128.7 ps, 1,147 registers). 17 clock pins are over 60
  ps of slew at TT, the worst ``u_register_column_1/ack_out`` at 99.1 ps
  (run p8: 80 pins, 134.5 ps on ``u_apb``).
* ``routing``: one Corner_Spacing violation on M3 between ``net11158`` and
  ``net16024`` at 6.291, 172.197 um, at the west end of the spine, where
  the detailed router had reported none. A row for it is in the pending
  list. The check notes that nets with a non-default rule were held to the
  LEF's spacing.
* ``lvs`` passes (no short, no open), as do lock, size, structure,
  crossings, placement, design, grid, equiv, parasitics, corners, macros,
  sdc, constrained and exceptions.
* ``levels``: the slice's own sign-off has not passed. ``goals`` reads no
  bench figure, as the bench did not run. ``record``: cell area and setup
  slack differ from the figures recorded for run p6.

Targets and latencies
---------------------

``make targets-top`` on the final layout (excerpt
``runs/verden_sca-p9-targets.txt``): channels 11.664 um and no SLVT
(pass), a tree on both clocks (pass). Top registers on ``clk`` lie at 616.2
to 837.4 ps at SS (skew 221.1 ps) and the slices' clock pins at 504.4 to
539.4 ps. The top registers that face each slice lie -45.4 to +16.2 ps from
its mean register arrival at SS. Six of the eight slices miss the 30 ps bar
(the worst ``u_slice7`` at -45.4 ps; after the tree all but ``u_slice6``
were within it), and at FF all are within 26.6 ps. The clock-hierarchy item
fails because the slice's clock record was written from run slice-r13's
final database in another build folder.

``python3 tests/gate_latency/run.py`` on the RTL and on the final netlists
of this run and of run slice-r13 (before its ECO): 12 of 12 each. The
pass-through is 3 cycles over 882 compared cycles, and every port's samples
are stored 6 and 5 edges after the pin, the same on all eight ports.


Flat timing
-----------

``scripts/flat/flat_timing.py --budget`` on this run's final netlist and
SPEF with run slice-r13's routed slice, before its ECO, in every copy (two
sessions at a time, one thread each; ``runs/flat-verden_sca-p9.txt``). The
script heads the summary as a development run, because the slice's netlist
was given from another build folder. Setup -34.0 ps at SS in func (17
endpoints, the top's own ``u_merge_column_2``), hold -49.2 ps at SS and
-56.7 ps at FF in func (scan inputs in ``u_gather_3``), -35.0 and -24.7 ps in
shift; run p8: -298.5 ps setup, -192.3 ps hold. Every slice port group
holds in all eight placements, the least being test at +35.2 ps setup
(``scan_in`` into ``u_slice0``) and readback at +27.3 ps hold. Run p8
missed test by 161.1 ps and the scan outputs by 94.1 ps.

With run slice-r14
------------------

Run slice-r14 (the slice through its ECO, signed off) changes no pin or
obstruction of the abstract, and its insertion at SS reads 285.7 ps from
the ``clk`` pin against run slice-r13's 286.6 ps. On this run's final
layout and netlists with it:

* ``make targets-top`` (``runs/verden_sca-p9-targets-slice-r14.txt``): the
  registers that face each slice lie -44.5 to +17.1 ps from its mean at SS;
  only ``u_slice0`` is within the 30 ps bar. The clock-hierarchy item now
  reads the slice's record from this build folder and fails on the bar
  alone.
* Flat timing (``runs/flat-verden_sca-p9-slice-r14.txt``): setup -34.0 ps
  at SS in func on 10 endpoints (``u_merge_column_2`` and the grant inputs
  ``map_valid`` and ``map_sync``, whose budgets count from the mean register
  arrival of the whole chip), hold -49.2 ps at SS and -56.7 ps at FF (the
  same ``u_gather_3`` scan inputs), and in shift -35.0 ps and -24.7 ps
  (``presetn`` removal at ``u_apb_reset_sync`` and the pass-through's hop
  from the south station into the spine). Every slice port group holds in
  all eight placements: test at +32.7 ps setup and readback at +23.3 ps
  hold are the least.
* ``make scan-top``: 15 of 15 (chains 0 to 3 of 18,896 flops, chain 4 of
  8,152, chain 5 of 90). ``tests/gate_latency/run.py netlist``: 12 of 12.

No sign-off run of the top was made on these views: the top's GDS merges
run slice-r13's slice layout from before its ECO.

ECO stage with repair
---------------------

The ECO stage then ran on this run's routed top with repair for the first
time (``flow/eco.tcl`` and ``flow/verden_sca/config.mk``, commit 4993539;
``make eco-top NUM_CORES=6``, beside the slice's ECO at eight threads):

* Extraction, then repair on it with the project's SDC read again: before
  it, setup -34.0 ps and hold -56.7 ps (TNS -4,212.8 ps), as sign-off had
  read them. ``repair_design``, run with ``test_mode`` freed from its case
  analysis, found 82 nets over the slew limit, the worst the
  ``test_mode`` input of ``u_core_reset_sync`` at 1,100.8 ps, and inserted
  88 buffers. The setup repair took the one failing endpoint to +5.8 ps by
  a pin swap. The hold repair found 873 endpoints and inserted 919 buffers
  (RSZ-0064: some stayed inside the 8 ps margin) and ended at +6.3 ps. One
  pin stayed over the slew limit (``u_south_station_2/_357_/Y``, 354.5 ps).
  1,960 cells were new, moved or resized (the legalizer moved one 75.2 um)
  and 2,519 nets lost their wires.
* The shift session, with only the shift constraints read: hold -35.0 ps
  before it (158 endpoints, the ``presetn`` removal among them), 157 hold
  buffers, +8.0 ps after it; 376 cells and 297 nets.
  A first attempt to take the removal into the functional session, by
  lifting the constraints' hold exception on ``rst_n`` and ``presetn``,
  read -695.4 ps at the core reset synchronizer, since the functional
  input delay of the reset ports counts from the ideal edge; it was
  stopped before the repair buffered it, and the shift session took its
  place.
* The route session took the tree's non-default rules off 261 nets and the
  wires off ``net11158`` and ``net16024`` (sign-off's M3 corner spacing),
  and routed from the remaining wires. Its first attempt stopped at a fifth
  of iteration 0 on DRT-1231 at
  ``u_gather_4/g_entry[1].high_q[33]/SE``. The second, with that flop's
  five nets unrouted, left 6,927 and 1,235 violations after iterations 0
  and 1 (about 50 minutes each) and stopped at the start of iteration 2 on
  DRT-1231 at ``u_gather_5/g_entry[2].high_q[16]/SE``. The third began again
  from iteration 0 (7,222 violations) and had reached 2,710 at eight
  tenths of iteration 1 when it was stopped, after 4 hours 10 minutes.
  Both pins are scan enables, as was the pin of the slice's attempts on
  run slice-r13.

The stage was stopped because its repair had used a cell that the flow
bars: all 1,076 hold buffers are ``HB4xp67_ASAP7_75t_R``, and
``DONT_USE_CELLS`` bars ``*xp*_ASAP7*``. The flow's own stages apply the
list in each session, and the ECO's sessions did not. One of the two
DRT-1231 pins, ``u_gather_5/g_entry[2].high_q[16]/SE``, abuts such a buffer
(``hold17335``); whether these cells cause the missing access points was
not shown. The stage now applies the list (``flow/eco.tcl``), and its run
on this top is to be made again.
