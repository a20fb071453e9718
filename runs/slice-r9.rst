Slice run 9: first routed slice
===============================

Run 9 took the slice of run 8's outline from placement to GDS (commits
4a4840b to the commit of this record). Figures are at SS with placement
parasitics unless a line says otherwise.

Placement
---------

The placer's density came down from 0.60 to 0.50, towards the utilization,
so that the logic spreads over the corners that run 8 left empty
(``runs/sca_slice_grt.png``). After placement: 62,615 standard cells,
9,026 um2 of them, setup +13.6 ps and hold -6.9 ps with ideal clocks.

Clock tree
----------

Trial trees on this placement, each the tree builder alone followed by the
SRAM clock pins' attachment and timed at SS with placement parasitics
(``build/diag/r9/cts_*.log``, not committed), registers from the 1st to the
99th percentile:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, ps
     - Largest clock-pin slew, ps
     - Tree buffers
   * - the flow's clusters
     - 402 to 590
     - 174 (an SRAM clock pin)
     - 1,184
   * - clusters of 12 within 25 um
     - 398 to 590
     - 182
     - 1,118
   * - clusters of 20 within 30 um, buffers every 60 um
     - 372 to 516
     - 187
     - 958
   * - the same, then gates and SRAM pins hung at the mean
     - 379 to 513
     - 70
     - 958 and 115

The registers fell into two groups, those behind a clock gate about 90 ps
later than the ungated ones, since the tree builder treats a gate's clock
pin as a leaf of the register tree and builds the gated registers a subtree
below it. ``flow/lib/clock_balance.tcl`` now gives each of the 102 clock
gates and 13 SRAM clock pins a BUFx12 of its own, fed from the net of the
ungated tree whose latency brings the registers below the gate (or the SRAM
pin) to the ungated registers' mean, and moves the buffers three times as the
new loads slow the tree. Its largest remaining miss was 61 ps.
``-balance_levels`` changed nothing on this placement.

After the tree, the SDC read again and the repair: setup +1.18 ps, hold
+14.76 ps against the 15 ps margin, with 6,391 hold buffers at 4,081
endpoints (7,688 at 4,297 in run 7). The hold misses are mostly the scan
hops from one flop's output to the next flop's scan input, which no tree
balance removes.

Global route
------------

With 15% of each layer held back (as in run 8), global route converged
after 27 extra iterations with M2 at 36.9%, M3 33.5%, M4 14.4% and M5 7.0%,
and then the setup repair crashed (signal 11) after some 590 iterations on
the enable of one clock gate, ``u_capture/u_feed/g_buffer[0].u_slot_gate``,
at -29.1 ps: the gates, now clocked earlier than before, leave their enables
less of the cycle.

A trial global route of the same tree with 45% of M2 and 35% of M3 held back
(``build/diag/r9/grt_slice_a.log``, not committed) converged after 11 extra
iterations with M4 and M5 carrying 55% and 61% more. The second global route
used that, and its setup repair, limited to 200 iterations, ended at
-56.5 ps on ``u_burst/u_power/held_magnitude[1]`` (107 endpoints). The hold
repair that followed held at -70.4 ps on
``u_capture/u_reader/g_slot[1].content[9]`` for more than 1,000 iterations
while it added and removed buffers, and was stopped.

The third global route has no repair (``SKIP_INCREMENTAL_REPAIR``); the ECO
stage (``flow/eco.tcl``) repairs setup and then hold, bounded by a buffer
limit, on parasitics extracted from the routed wires.

The same corner of bank 2 (x 104.9 um, y 0 to 1.7 um) held the last overflow
in each global route: bank 2's data pins lie within 2 um of the die's edge,
where M3 has no capacity.

Detailed route
--------------

Detailed route (``make route-slice``, eight threads, peak 25.4 GB) ended
with no violation after seven iterations: 15,111, 1,542, 777, 10, 5, 5 and
0 violations, in 1 hour 50 minutes (run 8: 20,245 after the first iteration
and 38 left from the fourth to the sixth). No antenna violation.
``runs/sca_slice_route.png`` shows the routed slice (``flow/image_final.tcl``
on ``5_3_fillcell.odb``).

ECO
---

On parasitics extracted from the routed wires, before any ECO repair, setup
read +99.8 ps and hold -39.3 ps (TNS -7,546 ps on 2,054 endpoints). The
first ECO found no setup violation; its hold repair reached -19.5 ps on
``u_trigger/u_queue/g_slot[4].content[35]`` (scan input) with TNS -186.6 ps
by its 1,000th iteration and then held there to its 1,730th without change,
and was stopped. The hold repair is now bounded to 1,000 iterations, and the
ECO ran again.

A second ECO, with the hold repair allowed to trade setup slack, held at the
same -19.5 ps past its 1,480th iteration although it was given a limit of
1,000, and was stopped too. The likely cause, not yet checked, is that the
nets the repair changes keep their extracted parasitics, so that no move
shows a gain (see below: the timer had no wire parasitics at all). The ECO stage now reports the routed slice's timing and passes
the routed slice on unchanged (``SCA_ECO_NO_REPAIR``, ``SCA_ECO_ROUTE = 0``):
the routed slice goes to sign-off with the hold misses above.

Finish
------

``make finish-slice`` wrote ``6_final.odb``, its SPEF and the merged GDS.
The flow's final report and sign-off (``signoff run signoff/sca_slice.toml``,
``build/signoff/sca_slice``) agree: setup -709.0 ps at SS on
``u_burst/u_power/error_low[20]`` to ``error_carry`` (495 endpoints), -251.6
ps at TT and -24.4 ps at FF; hold -86.1 ps at SS (39 endpoints), -91.2 ps at
TT and -96.4 ps at FF (285 endpoints, scan inputs in ``u_capture/u_reader``).
The worst path crosses four nets of about 31 fF with 0.25 to 0.5 ns of slew,
and sign-off's electrical check finds 894 pins over the slew limit at SS,
the worst the scan enables of ``u_burst/u_power`` at 1.02 ns.

So the +99.8 ps and -39.3 ps that the ECO stage printed after its
``extract_parasitics`` were not the routed slice's timing. Checked in a
session of its own on ``6_final.odb`` (``build/diag/r9/ext_test.log``, not
committed): the worst setup read +99.76 ps with no parasitics and the same
+99.76 ps after ``extract_parasitics``; the timer takes the extraction only
once the SPEF is read back, as the flow's final report does. The ECO's
repair therefore worked with no wire parasitics, which also explains why its
hold repair saw no gain. The routed
slice had no repair after the tree at all: the third global route skipped
the flow's repair, which also drops ``repair_design`` (slew, capacitance and
long nets), and the ECO repaired nothing. The next pass keeps the flow's
repair after global route, with the hold repair bounded, and reads the
ECO's extraction back as SPEF for each corner before it repairs.

Project scripts on the final layout: ``make scan-slice`` passed 9 of 9
(every chain shifts, on ``6_final.v``); ``make targets-slice``
(``runs/slice-r9-targets.txt``) read 51.729% utilization, no SLVT, register
skew 193.7 ps at SS and 144.4 ps at FF, and the largest clock-pin slew
196.3 ps at SS, all on the flow's SPEF.

First whole sign-off run
------------------------

``signoff run signoff/sca_slice.toml -j 6 --record`` on the routed slice
(``build/signoff/sca_slice``). Passed: lock, design, bench, coverage, sdc,
constrained and exceptions; and, failing only because their pending rows
still stood, antenna, placement, size, structure, equiv, crossings,
parasitics, grid, corners, power, macros, IR drop and gate-level simulation
(the rows are now gone). Open:

* slack and electrical as above;
* clocks: clock-pin slew 190.3 ps at TT against 60 ps (150 of 9,448 pins),
  and 60 of 1,392 port registers more than 47 ps from the mean at SS (the
  worst 81.8 ps, ``u_burst/u_tracker/sequence_number[11]``);
* routing: 15,043 M2, 689 M3 and 280 M4 minimum-area violations, 3,326 M3
  corner-spacing violations and a few others, and in LVS and DRC 19 wires
  and vias of the database missing from the GDS, with 15,906 V1-in-M2
  enclosure markers. Sign-off notes that no wire has a patch, and that
  ``extract_parasitics`` drops them: the ECO stage had extracted before it
  wrote the database. It now writes every database before it extracts.

Second whole sign-off run
-------------------------

With the ECO stage writing the database before it extracts, the slice was
finished again (same netlist) and ``signoff run signoff/sca_slice.toml -j 10
--record`` ran once more: 20 checks passed, among them routing, DRC (58 of
288 windows drawn), LVS, IR drop, power, gate-level simulation, equivalence,
bench, coverage and mutants; routing, DRC and LVS failed only because their
pending rows still stood, and the rows are gone. Open, as listed in
``signoff/pending``: slack and electrical (no repair after the tree), clocks
(clock-pin slew 190.3 ps at TT, port registers up to 81.8 ps from the mean)
and the RTL comparison (693 registers and 15 macro inputs not matched). The
scan shift simulation (9 of 9) and the targets (51.729%, no SLVT) gave the
same results on this layout.
