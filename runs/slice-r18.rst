Slice run 18: the three mends on paused samples, with the gate trunk
=====================================================================

Run 18 builds the slice from synthesis on the RTL and constraints of run
slice-r16, with the clock-tree stage of commit 4fc1cbd: the clock gates on a
trunk of their own (``flow/sca_slice/gate_trunk.tcl``, trial run slice-r17),
and an ECO that moves clock drivers whose sinks read over 70 ps of slew at
SS (``SCA_ECO_CLOCK_SLEW = 70``). The build folder of runs slice-r16 and
verden_sca-p12 was not kept on this machine, so both levels are built again
from committed files. It runs as ``make`` stages: ``make grt-slice
NUM_CORES=4`` (synthesis to global route), ``make route-slice NUM_CORES=14``.

Synthesis to global route
-------------------------

Synthesis, floorplan and placement repeat run slice-r16's at four threads,
and the clock tree and global route repeat trial run slice-r17's figures
exactly:

* SRAM clock pins: 13 hung on the register tree at 307.8 ps, the ungated
  registers' mean (1,418 registers); largest miss 21.4 ps after three passes.
* Trunk: 159 clock gates on 4 quadrants and 14 clusters, 3 delay stages
  before the register tree; target 435.7 ps, largest miss 104.9, 31.4, 20.9,
  24.1, 25.3 and 24.1 ps over six passes.
* Repair after the tree: 2,222 hold buffers (run slice-r16: 3,382); setup
  -0.00 ps, hold +13.2 ps on the flow's timer.
* Global route (1,528 s): no overflow (M2 48.4%, M3 40.7%, M4 25.1%, M5
  9.3%); setup +0.2 ps, hold -77.4 ps after the repair, left to the ECO.

Detailed route
--------------

``make route-slice NUM_CORES=14``: 15,520, 1,491, 713, 8, 1, 1 and 0
violations after iterations 0 to 6 (the trial's figures at four threads), in
78 minutes, peak 26.8 GB.

ECO stage
---------

``make eco-slice finish-slice NUM_CORES=14``. On the route's extraction the
repair session read setup -17.9 ps and hold -65.8 ps. The clock-slew step
moved two clock buffers to their loads: the trunk's cluster buffer
``clk_gate_cluster_0`` (6 gates, 91.6 ps at SS, 16.6 um) and the leaf
buffer ``clkbuf_3_1__f_clk`` (15 loads, 91.4 ps, 4.5 um). ``repair_design``
inserted 6 buffers on 9 slew violations; the setup repair swapped two cells
to LVT. The first hold call inserted 144 buffers and stopped at -56.4 ps
(RSZ-0064), the second 59 more and reached the 8 ps margin. After the
repair: setup +11.2 ps and hold +8.0 ps on the flow's timer, 332 cells new,
moved or resized, 327 nets unrouted; every signal wire was then removed and
the slice routed again from the guides.

All signal nets routed again from the guides: 15,591, 1,619, 719, 9 and 0
violations after iterations 0 to 4, about 70 minutes at 14 threads. On the
route's extraction the flavor-swap session read setup +14.9 ps and hold
-6.9 ps (flow's timer) and swapped one buffer to LVT for a slew pin
(``u_capture/u_reader/place4638``). Finish wrote the final database, SPEF
and GDS at 21:08.

Targets
-------

``make targets-slice`` (``runs/slice-r18-targets.txt``), against run
slice-r16:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run slice-r16
     - Run slice-r18
   * - utilization (53% within one point)
     - 54.511%
     - 54.068% (fails)
   * - register clock pins, min / mean / max
     - 266.1 / 326.8 / 431.9 ps
     - 288.4 / 349.0 / 411.5 ps
   * - register skew (at most 60 ps)
     - 165.8 ps
     - 123.1 ps (fails)
   * - insertion (at most 300 ps)
     - 431.9 ps
     - 411.5 ps (fails)
   * - largest clock-pin slew
     - 91.2 ps
     - 66.4 ps (``u_capture/u_feed/feed_sample[30]``)

No SLVT. At FF the registers read 152.7 to 242.5 ps (skew 89.9 ps). The
earliest register at SS is ``u_capture/u_feed/feed_sample[30]``, the same
leaf whose slew run slice-r16 missed; the latest sit behind the capture
reader's slot gates.

Picture: ``runs/sca_slice-r18_final.png``.

Sign-off of ECO round 1
-----------------------

``signoff run signoff/sca_slice.toml -j 6 --record --out
build/signoff-slice-r18`` (signoff 1.6d, 42 minutes beside the top's stages
at eight threads; excerpt ``runs/slice-r18-signoff.txt``): SIGNOFF FAIL, 26
groups passed (DRC, LVS, routing, IR drop, power 99.346 mW, gate-level
simulation 24 of 24, equivalence, the RTL comparison, bench, coverage and
mutants among them).

* slack: setup +14.3 ps at SS (``rst_n`` into the enable of
  ``u_capture/u_reader/g_slot[1].u_slot_gate``; run slice-r16: -7.5 ps);
  hold +14.3 ps at SS and +2.5 ps at TT, -6.9 ps at FF in func and shift on 2
  of 19,702 endpoints, from ``u_capture/u_writer/write_data[7]`` into the
  scan input of ``u_capture/u_reader/g_slot[3].content[59]``. The flow's
  timer read the same -6.9 ps after the route from the guides, which took
  the repair's +8.0 ps away.
* clocks: every item of the port window and the clock-pin slew passes; the
  group fails only because its pending row no longer covers a failure, and
  the row was removed.

``make sram-ratio-slice`` (``runs/slice-r18-sram-ratio.txt``) passes: SRAM
inputs +2.0 ps (bank 2's address from ``u_capture/u_reader/state[1]``),
bank reads +171.3 ps, hold +225.9 and +74.3 ps (run slice-r16: -12.1 ps
into the SRAM inputs). ``make scan-slice`` passed 9 of 9 on the final
netlist.

ECO round 2
-----------

The slice's ECO stage now runs two rounds as the top's does (commit of
``SCA_ECO_ROUNDS = 2``): the second repairs on the first round's routed
extraction, routes only the nets that it changes and changes no clock net.
Round 1 here is the single-round stage above; its route was kept as
``5_4_eco_round1.odb`` with the new stage's stamp, by hand, since the
round's commands and settings are unchanged (the stage's recipe sets no
variable that round 1 reads). Round 2 started at 22:00 at six threads.

Round 2's repair session, on round 1's routed extraction, read setup +14.9
ps and hold -6.9 ps; one hold call took hold to +8.1 ps with setup
unchanged, 30 cells new, moved or resized and the wires of 41 nets removed.
Its route is incremental, yet its iteration 0 reworks the whole slice, as
the slice's incremental routes did in runs slice-r12 and slice-r13: at six
threads it stood at 60% of iteration 0 with 763 violations after 27
minutes (22:50), so the round's finish and sign-off come after this record.
Iteration 0 ended with 1,271 violations; iteration 1 was running at 23:31.

End of the run
--------------

Round 2's route was stopped at the session's end, before its finish. The
slice RTL then changed once more (snapshot trailer, commit 3f169d0), so run
slice-r18 is not carried on: run slice-r19 builds the slice again from
synthesis on that RTL with this run's flow (``runs/slice-r19.rst``). The
figures above stay those of ECO round 1.
