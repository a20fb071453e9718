Run verden_sca-p12: the top on run slice-r16
============================================

Run p12 builds the top from synthesis on the views of run slice-r16's final
slice (LEF abstract, Liberty at SS, TT and FF written one corner a session
with ``make slice-final``, and the slice's clock record of ``make
targets-slice``), so that both levels carry the three mends on paused
samples. The top's RTL is that of run verden_sca-p11. Synthesis to
detailed route ran with the flow of commit d37d01e, with ``make grt-top
NUM_CORES=8`` (placement pinned at four threads) and ``make route-top
NUM_CORES=11``, beside trials of the slice's clock tree at four threads.
The ECO stage now keeps each round's route and a stamp, so that a stopped
stage starts again from the last round finished, and changes clock nets in
its first round only (commit 8d79dd2); its hold margins are those of commit
74d90ff (below).

Synthesis to global route
-------------------------

* Synthesis: 21,230 cells (Yosys statistics of the top module).
* Clock tree (flow's timer, SS, placement parasitics): the slice's
  insertion read from its clock record is 307.5 ps; the slices' clock pins
  come at 478.6 to 508.3 ps against targets of 487.9 to 518.0 ps. The top's
  110 clock gates were hung on the tree for 844.2 ps; the three passes of the
  balance ended at a largest miss of 150.0, 134.7 and 144.3 ps, as the same
  method does on the slice (runs/slice-r16.rst). After the third pass of the
  facing gates the top registers that face each slice lay -35.6 to +30.5 ps
  from it. The repair after the tree inserted 136 buffers on 79 nets and 4,230
  hold buffers, and the tree database read setup -51.9 ps and hold -92.2 ps.
* Global route: no overflow (M2 16.5%, M3 14.8%, M7 4.8% used). The repair
  on global-route parasitics inserted 66 buffers on 50 slew violations and
  took setup from -139.1 ps (``u_grant_column_3/u_data_gate`` enable) to
  -9.8 ps; its hold pass inserted 732 buffers and stopped at its buffer
  limit at -52.4 ps (``u_gather_3`` scan input, a shift path). Run p9 ended
  this stage at setup +0.2 ps and hold -50.4 ps.

Flat budget check on the global route
-------------------------------------

``make test-flat-budget`` ran on this run's global-route netlist with
placement-estimated SPEF and run slice-r16's final netlist and SPEF in every
copy, func at SS (``runs/verden_sca-p12-grt-budget-test.txt``). Its bad input
failed as expected. As given, the check already fails on the top's side of
five groups, before detailed route and ECO: grant input late -95.2 ps,
register request input late -27.3 ps, test input late -366.6 ps and early
-18.7 ps, register answer output late -235.2 ps and scan output late
-344.7 ps. These figures rest on estimated wires; the final run decides.

Detailed route
--------------

``make route-top NUM_CORES=11``: 15,386 violations after iteration 0
(run p9: 11,544), then 2,847, 2,100, 101, 9, 2, 2 and none after iteration
7, in 2 hours 39 minutes (02:08 to 04:47) beside the slice trials at four
threads.

ECO
---

A first ``make eco-top NUM_CORES=11`` (04:47) ran with a hold margin of
20 ps on every endpoint. Its repair session reached the hold repair's buffer
limit in both calls (3,001 and 3,240 buffers) and stopped at -27.1 ps on the
flow's timer; the stage was stopped during its shift session, and the margin
went back to 8 ps with 12 ps more on the registers behind the data input
ports only (commit of ``flow/verden_sca/eco_pre.tcl``).

The stage was started again at 05:02 with the flow of commit 74d90ff (two rounds; the first routes from the
guides, the second only the nets that it changes, and only the first
changes clock nets). Round 1, repair session, on the route's extraction:

* 1,093 register clock pins behind 1,067 data input ports took 12 ps more
  hold uncertainty;
* clock-pin slew step: one leaf driver moved 37.6 um to its loads; twelve
  buffers that each drive one clock gate read 71 to 98 ps at SS and stayed
  (FLW-0923), as in run verden_sca-p11;
* port latency: 436 of 1,555 port registers outside the window at SS before
  (13 at FF), none after, with 125 delay stages;
* ``repair_design``: 85 buffers on 87 nets; setup repair to +7.1 ps;
* hold repair: 1,968 endpoints at -67.5 ps (``u_south_station_0``) at the
  start; call 1 inserted 3,001 buffers and reached its buffer limit at
  -23.5 ps, call 2 inserted 1,414 and ended at -27.8 ps;
* 7,060 cells new, moved or resized; the wires of 6,253 nets removed.

The shift session reached +8.0 ps (853 cells). The route from the guides
read 13,165, 2,397, 1,663, 72, 11, 4, 4 and no violations after iterations
0 to 7. On its extraction (flow's timer) the flavor swap took 11 drivers
to LVT and found 30 drivers without an LVT flavor; setup -5.4 ps, hold
-5.6 ps. Round 1's route and stamp were kept.

Round 2, on round 1's routed extraction, with no clock change: 34 slew
buffers, 428 and 13 hold buffers in two calls, setup +3.9 ps and hold +8.0
ps on the flow's timer, 2,008 cells new, moved or resized and the wires of
2,722 nets removed; the shift session inserted nothing (+8.2 ps). Its
incremental route read 2,491 violations after iteration 0 and was still
running at 08:10. The session ended in that route, and the build folder
did not survive onto the next machine, so round 2's route, finish, sign-off
and flat timing never ran on this top. The top is built again on run
slice-r18's views as run verden_sca-p13.
