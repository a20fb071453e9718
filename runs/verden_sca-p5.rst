Top run 5: stations along their pins, the spine trunk, first routed top
======================================================================

Run 5 built the top against views of run slice-r9's slice after its tree
(commits 4a4840b to the commit of this record). Figures are at SS with
placement parasitics unless a line says otherwise.

Floorplan and placement
-----------------------

Run 4's global route failed with 62 gcells over capacity in the south strip,
all at the ends of the south stations of columns 1 to 3, where the port
buses ran along the 4.32 um strip into stations only as wide as their area
needed. Each south station now spans its column's pins, so that each bit
goes up from its pin into its register and on north over the slice. A global
route of a trial placement and tree with this floorplan
(``build/diag/r9/grt_only.log``, not committed) converged after 3 extra
iterations with no overflow.

The repair after global placement now puts buffers inside the region at the
east end of the spine (the ``axis_*`` outputs' loads), where the legalizer
cannot place cells outside the region's group (DPL-0036 on seven buffers in
the trial). Buffers and inverters that lie in a region now join its group,
except in the register fabric's narrow spine bands: with every cell joined
(895 to 933 of them), the legalizer could not place a station flop in its
band (DPL-0017).

Clock tree
----------

Trial trees on the trial placement (``build/diag/r9/top_t*.log``, not
committed), registers on ``clk``, 5th to 95th percentile, and the worst hold
on ``clk`` before any repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, ps
     - Worst hold on clk, ps
   * - the flow's tree, slices hung at their insertion
     - 677 to 896
     - not read
   * - clusters of 20 within 30 um, buffers every 60 um, gates hung at the mean
     - 682 to 820
     - -243.1
   * - the same below the plan's trunk, one tap a column
     - 842 to 930
     - -169.5

The trunk (``flow/verden_sca/trunk.tcl``) puts a root in the middle of the
spine, a buffer in the middle of each half and a tap in the middle of each
column; every register and clock gate joins its column's tap, and the tree
builder builds each column below its tap. The worst hold misses are the
south stations' inputs from the sample and symbol ports: their registers
are clocked about 170 ps after the mean from which the port budgets count,
at the far ends of their columns' trees. Re-hanging the leaf buffers of the
ungated tree by latency, tried once, did not converge: each move slowed the
nets it joined and the mean moved by 37 to 65 ps a round.

In the run, the trunk had 227, 488, 474 and 366 sinks on its four taps; the
110 clock gates were hung at the ungated registers' mean of 877 ps (largest
remaining miss 48 ps), and each slice hung on a buffer fed at 453 to 455 ps
against a target of 441 ps, so that its registers meet the top's mean. The
repair after the tree ended at setup -25.6 ps and hold -80.0 ps; it stopped
at its buffer limit (RSZ-0060) after 6,103 hold buffers at 3,049 endpoints
(run 4: -150.2 ps and -275.4 ps on 5,853 endpoints).

Global route
------------

The first global route ended with about 120 gcells one over capacity in the
south strip around the pass-through station (x 340 to 400 um), a third of
them at the pins on the die's edge, where a layer has no capacity at all.
The second holds back 15% of each layer instead of 25%, and leaves what
overflow remains to the detailed router (``-allow_congestion``).

That second global route ended with 57 overflows (M6 33, M4 15, M2 8, M7 1)
in 25 gcells of the same place, but the flow's stage then failed four times
on the overflow it had kept:

* its incremental route after ``repair_design`` ran for an hour on one
  thread without ending, and was stopped; the stage now skips the flow's
  repair (``SKIP_INCREMENTAL_REPAIR``);
* its incremental route around power recovery, called without
  ``-allow_congestion``, stopped with GRT-0116;
* with ``-allow_congestion`` added to it, the routes were dropped and the
  parasitics estimate after it failed (EST-0005); the incremental calls now
  do nothing at this stage, since nothing changes the netlist there;
* the antenna repair found no violation but left the stage without routes
  (EST-0005 again); it is off at global route, and antennas are repaired
  after detailed route.

The fifth global route passed. Detailed route (six threads) had reached 60%
of its first iteration with 7,647 violations after 68 minutes, and was
stopped, since it could not end within the session.

Detailed route
--------------

In the next session the detailed router ran again from the same global
route at eight threads. Its first iteration took 62 minutes and left 16,803
violations: on M2 3,564 end-of-line keep-outs, 2,142 to recheck, 1,465
shorts and 600 end-of-line and 362 spacing violations; on M3 1,676 to
recheck, 1,267 spacing, 902 keep-outs and 731 shorts; M4 about 2,400 and
M5 to M7 about 700 together. The wires came to 724.5 mm (M2 145.5, M3
219.3, M4 122.2, M5 90.4, M6 23.0, M7 124.1 mm) with 391,504 vias. After 17
minutes the second iteration had brought the count to 14,864 at a fifth of
its work, about an hour an iteration at that pace, and it was stopped. The
route stage now ends after the first iteration (``DETAILED_ROUTE_END_ITERATION
= 1``) without the flow's antenna repair, whose rounds each run the router
again, and the ECO passes the routed top on unchanged, so that this pass
reaches a routed top, its GDS and its sign-off with the violations left
(figures below, as the runs ended).

The route stage with ``DETAILED_ROUTE_END_ITERATION = 1`` ran the router's
iterations 0 and 1 (the setting counts from 0): 73.5 minutes at nine
threads, ending with 3,552 violations (465 shorts: M2 196, M3 148, M4 101;
1,439 end-of-line keep-outs, most on M2; 746 spacing). The ECO passed the
routed top on, and the finish stage wrote ``6_final.gds`` with run
slice-r9's routed slice merged in (``build/verden_sca/slice_final``), at
12:42. That finish ran as ``make finish-top SLICE_FINAL_VIEWS=``, which
leaves the slice's stamps out of the top's: the slice's ECO settings had
changed (run slice-r10) and a plain ``make finish-top`` would have run the
slice's ECO first. The top therefore carries run slice-r9's slice.

The flow's final report (SS, its own extraction read once, the views of run
slice-r9's slice after its tree): setup -85.96 ps, 356 endpoints, TNS
-5,277.9 ps; 289 endpoints miss hold; 772 pins over the slew limit; drop on
the grid 1.24% (the flow's own analysis). Picture:
``runs/verden_sca-p5_route.png``.

Sign-off
--------

``signoff run signoff/verden_sca.toml -j 8 --record`` started on the
finished top at 12:43 (``runs/verden_sca-p5-signoff.txt`` holds its check
lines as far as they had come at landing). Passed: lock, design, bench,
coverage, mutants, sdc, constrained, exceptions; size, placement, equiv,
rtl, grid, antenna (the kit has no antenna rules), corners and parasitics
passed but for their stale pending rows. Structure and crossings passed in
a run of their own once the allowed constant outputs (``axis_tkeep[7:0]``),
unread inputs (``apb_paddr[1:0]``) and the five crossings of the APB bridge
and the resets were entered. Open: slack (setup -86.0 ps at SS, hold -94.7
ps at FF), clocks (port registers up to 114.5 ps from the mean, clock-pin
slew 83.2 ps at TT), electrical (771 pins over the slew limit), routing
(2,969 violations), lvs (172 shorts), macros (the top was built against the
slice's views after its tree, whose abstract differs from the routed
slice's), gatesim, power and ir (the command's Verilator model of the top
netlist leaves gates fed by the APB inputs at stale values, so no access is
answered: a ``tool:`` row in ``signoff/pending``; ``make gate-apb`` stands
in and passes). The run ended at 14:52 with SIGNOFF FAIL: its drc (7,711 s,
570 of 2,850 windows) fails 15 rules, among them 2,118 markers of 'Max.
vertical width of M6' (1,853 of them on M6 shapes 1.536 um tall and 54 nm
wide) and 342 of V7 enclosure, spread over the whole die and not yet traced
to the grid or the router, and spacing and bends of M3 to V6 at the
pass-through station on the south edge; levels is open because the slice's run says FAIL; goals
passes; record wrote its 16 figures to ``runs/signoff.csv``.

Flat timing (``make flat-timing``, ``runs/flat-verden_sca-p5.txt``), on
this top with run slice-r9's netlist and SPEF in each copy: func at SS
setup -706.6 ps (the slice's own paths), hold -82.3 ps; func at FF setup
-23.8 ps, hold -96.4 ps (2,250 endpoints); shift at SS and FF hold -82.3 and
-94.7 ps. The slice port budgets miss on the reset group (-173.5 ps setup),
test and scan outputs (-111.2 ps) and stream hold (-12.6 ps). Scan shift on
the final netlists: 15 of 15 (``make scan-top``). Targets on the final
layout: ``runs/verden_sca-p5-targets.txt``.
