Slice run 19: the snapshot trailer mend
=======================================

Run 19 builds the slice from synthesis on the RTL of commit 3f169d0, in
which a snapshot's trailer counts the frame in writing instead of waiting for
that frame's last word (Spectrum arithmetic, section Snapshots). It holds all
four slice mends since the RTL freeze, and its flow, constraints and
settings are those of run slice-r18 (commit 4fc1cbd and the two-round ECO
stage). It runs as ``make`` stages: ``make grt-slice NUM_CORES=4``
(synthesis to global route), ``make route-slice NUM_CORES=12``, ``make
eco-slice NUM_CORES=12``, ``make finish-slice``.

Synthesis to global route
-------------------------

Synthesis gives 61,453 cells (12,496.0 um2; run slice-r18: 61,124), 329
more, most of them the trailer's count and time selection. Synthesis to
global route took 58 minutes at four threads.

* SRAM clock pins: 13 hung on the register tree at 310.0 ps, the ungated
  registers' mean (1,419 registers); largest miss 21.0 ps after three
  passes.
* Trunk: 159 clock gates on 4 quadrants and 16 clusters, 3 delay stages
  before the register tree; target 432.0 ps, largest miss 97.9, 32.4, 20.9,
  15.5, 15.0 and 15.5 ps over six passes (run slice-r18: 24.1 ps last).
* Repair after the tree: 7,284 hold buffers for +3.9% of area (run
  slice-r18: 2,222 buffers for +4.0%, so smaller buffers this time);
  setup +3.8 ps, hold +13.8 ps on the flow's timer.
* Global route (23.6 minutes): no overflow after the extra iterations (M2
  48.2%, M3 40.9%, M4 24.2%, M5 9.3%); setup +0.8 ps, hold -71.6 ps after
  the repair, left to the ECO (run slice-r18: +0.2 and -77.4 ps).

Detailed route
--------------

``make route-slice NUM_CORES=12``: 14,755, 1,659, 747, 35, 3, 2, 2 and 0
violations after iterations 0 to 7, in 87 minutes (beside CI at three
threads for most of it), peak 25.9 GB.

ECO stage
---------

``make eco-slice NUM_CORES=12`` started at 05:27. Round 1's repair session,
on the route's extraction, read setup +2.5 ps and hold -53.8 ps. The
clock-slew step moved three clock buffers to their loads, among them the
capture reader's slot-1 leaf buffer
``clkbuf_3_3__f_u_capture/u_reader/g_slot[1].slot_clk`` (8 loads, 329.7 ps
of slew at SS, 38.5 um). ``repair_design`` found 3 slew violations and the
setup repair swapped one cell's flavor. The first hold call inserted 6
buffers and stopped at -15.9 ps (RSZ-0064), the second 9 more and reached
the 8 ps margin. After the repair: setup +3.3 ps, hold +8.0 ps on the
flow's timer, 198 cells new, moved or resized, the wires of 94 nets
removed; the signal nets are then routed again from the guides.

All signal nets were then routed again from the guides: 14,733, 1,439, 800,
13, 1, 1 and 0 violations after iterations 0 to 6, in about 55 minutes at
12 threads. On the route's extraction the flavor-swap session read setup
+9.9 ps and hold -60.2 ps, and one pin far over the slew limit:

.. code-block:: text

   clkload593/A                          320.00  555.80 -235.80 (VIOLATED)

``clkload593`` is the tree builder's dummy load (INVx5) on the leaf net of
``clkbuf_3_2__f_u_capture/u_reader/g_slot[1].slot_clk``. Placement had put
twelve of the slot-1 content registers near x = 68 um, about 40 um from the
rest of the slot and from the gate's leaf buffers at x = 107 um. The
clock-slew step moved that leaf buffer 54.8 um to the centroid of its
loads, the dummy load among them, so the buffer sat beside the five
registers and the dummy stayed 58 um away at (106.6, 36.6) um. Swapping the
buffer to LVT left 549.2 ps, and hold at -25.3 ps.

The round was stopped at 07:05 in round 2's extraction, since a clock net
changes in round 1 only and sign-off's slew check would fail on that pin.
The step now keeps dummy loads out of the centroid and moves them with
their buffer (``flow/clock_eco.tcl``, commit e97b518); on the
routed slice before the ECO a trial of the step moved ``clkload593`` to
(68.0, 9.6) um with its buffer. ``make eco-slice NUM_CORES=14`` runs the
stage again from round 1 on the same route, from 07:06.

ECO stage again, with the fix
-----------------------------

Round 1's repair session read the same setup +2.5 ps and hold -53.8 ps. The
clock-slew step moved the same three buffers, now to their real loads with
the dummy loads beside them: ``clkbuf_3_3__f_u_capture/u_reader/g_slot[1].slot_clk``
44.0 um (7 registers, 329.7 ps), ``clkbuf_3_2__f_...g_slot[1].slot_clk``
65.7 um (5 registers, 88.7 ps) and ``clkbuf_3_7__f_clk`` 7.7 um (15 loads,
74.9 ps). Two hold calls (6 and 9 buffers) reached the 8 ps margin; setup
+3.3 ps; 201 cells new, moved or resized, the wires of 104 nets removed.
The route from the guides went through 14,685, 1,559, 840, 12, 1, 1 and 0
violations in iterations 0 to 6, about 75 minutes at 14 threads.

On that route's extraction the flavor-swap session read setup +5.6 ps and
hold -5.5 ps on the flow's timer (the first attempt: +9.9 and -60.2 ps),
with six data pins at 324 to 364 ps of slew in the capture feed and bank 0's
inputs and no clock pin over the limit. Four cells went to LVT, which left
one pin at 320.18 ps against 320 ps. Round 2, which repairs on this route's
extraction and routes only the nets that it changes, started at 08:29. Its
finish, the targets, the views and sign-off follow in the same chain
(``make eco-slice finish-slice``, ``make targets-slice slice-final``,
``signoff run signoff/sca_slice.toml -j 8 --record``) and were not done
when this was written.

End of the run
--------------

The build folder did not survive onto the next machine: the run was lost in
ECO round 2, before finish. Run slice-r20 (``runs/slice-r20.rst``) built
the slice again from synthesis on the same inputs (the clock-slew fix
included) and repeated every figure above up to the detailed route, and those
of the ECO stage run again with the fix up to the end of round 1.
