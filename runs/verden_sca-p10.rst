Top run 10: run verden_sca-p9 through the ECO stage on run slice-r15's views
============================================================================

Run 10 is run verden_sca-p9 (synthesis, placement, tree, global and
detailed route unchanged) taken through the ECO stage of the current flow,
on the views of run slice-r15, the signed-off slice. ``make slice-final``
wrote those views from run slice-r15's final database. The LEF abstract is
byte for byte the one that run p9 was placed with, so only the Liberty
timing changed. ``make`` was kept from rebuilding the top from synthesis on
the new views with ``-o`` on the top's synthesis and clock stamps, as in run
p9 (a clean ``make`` synthesizes the top on these views and may differ).

Changes to the stage against its attempt on run p9:

* The ECO sessions apply the flow's dont-use list (commit f5d8783), so the
  hold buffers are ``BUFx2`` in place of the barred ``HB4xp67``.
* The route session removes every signal wire and routes from the guides
  (``SCA_ECO_REROUTE_ALL = 1`` in ``flow/verden_sca/config.mk``, commit
  f8b00ac). The incremental route of run p9's attempt had spent 53 and 59
  minutes on its first two iterations and stopped twice on DRT-1231.

``make eco-top NUM_CORES=12`` ran alone on the machine for the route.

Repair
------

On the extraction of run p9's route, with the project's SDC read again:
setup -34.0 ps, hold -56.7 ps at FF, as sign-off read run p9.

.. list-table::
   :header-rows: 1

   * - Session
     - Found
     - Inserted
     - After, flow timer
   * - func, ``repair_design`` (``test_mode`` freed)
     - 82 nets over the slew limit
     - 89 buffers
     -
   * - func, setup
     - 1 endpoint
     - pin swap
     - setup +5.8 ps
   * - func, hold (8% bound)
     - 873 endpoints
     - 1,696 ``BUFx2``
     - hold -41.9 ps (RSZ-0064)
   * - shift, hold
     - 266 endpoints (-35.0 ps)
     - 396 ``BUFx2``
     - hold +8.0 ps in shift

The functional hold repair stopped at -41.9 ps on
``u_passthrough_spine/data_out[173]`` after its worst slack had risen from
-27.1 ps to -41.9 ps while it worked. The nets that the repair splits lose
their extracted parasitics and are estimated from placement, so the repair
sees some paths faster than they are routed. A timing session on the
repaired database read that path at +10.5 ps once the shift session's
buffers were in, and the worst functional hold at -22.1 ps (the
``u_spine_station_2`` inputs from ``u_south_station_2``, launched 136 ps
earlier at FF than they are captured).

Detailed route
--------------

All 30,803 signal nets routed from the guides, with the tree's non-default
rules taken off 261 nets: 13,189, 2,132, 1,758, 142, 9 and 0 violations
after iterations 0 to 5 (run p9's first route: 15,272 after iteration 0,
none after iteration 7), 1 hour 42 minutes at 12 threads, peak 14.7 GB.

On the route's extraction the flavor-swap session read setup -7.3 ps, hold
-17.7 ps at FF and 121 lines of slew violators. It then stopped on
FLW-0955, since the timer prints a flop's bus brackets bare and the database
holds them escaped (``u_passthrough_north/data_out\[23\]$_DFF_P_``). The
lookup was fixed (commit f8b00ac) and the session run again by hand: 23
drivers went to LVT, 79 pins stayed over the limit at SS. The stage's stamp
was then written from the committed script, and ``make finish-top`` finished
the top.

The worst slews are on nets that the ECO's ``repair_design`` created on the
pass-through (``wire16846`` to ``u_passthrough_north/data_out[23]``, 184.3
um, 155.1 um of it on M3, 573.9 ps at the flop). Their global route came
from the stage's incremental global route, which chose M3 over the slices,
where the first global route had carried the pass-through higher.

The fix to ``flow/eco.tcl`` also changed the slice's ECO stamp, so
``make finish-top`` started the slice's ECO again and removed the slice's
``5_route.odb``. It was stopped in its repair session. ``5_route.odb`` and
``5_route.sdc`` were restored from ``6_1_fill.odb`` and ``6_1_fill.sdc``,
which the finish stage copies from them unchanged (same SHA-1), and the
slice's stamps were written again. Run slice-r15's flavor-swap session had
found no pin over the limit, so the fixed lookup does not change that slice.

Sign-off
--------

``signoff run signoff/verden_sca.toml -j 6 --only`` every group but bench,
coverage, mutants and drc (signoff 1.6d, 27 minutes; excerpt
``runs/verden_sca-p10-signoff.txt``). DRC was left out because it takes
over two hours at the top; a run of it alone (``--only drc``) was stopped
after about 1 hour 30 minutes without a result. Bench, coverage and mutants read only the RTL,
which this run did not change; they were not run here.

.. list-table::
   :header-rows: 1

   * - Item
     - Run p9 (partial run, run slice-r13's views)
     - Run p10
   * - setup, func, SS
     - -34.0 ps, 1 endpoint
     - -7.3 ps, 18 endpoints (``u_merge_column_3/east_beat``)
   * - hold, func, SS / TT / FF
     - -49.2 / -55.1 / -56.7 ps
     - +2.9 / -8.0 / -17.7 ps (4 endpoints at TT, 26 at FF)
   * - removal, shift, SS
     - -33.9 ps
     - +61.7 ps
   * - slew pins, SS
     - 168 (worst ``test_mode`` at 1.101 ns)
     - 79 (worst 591.4 ps, the ECO's pass-through buffers)
   * - port skew, SS
     - 137.6 ps
     - 136.1 ps
   * - clock pins over 60 ps at TT
     - 17
     - 16
   * - routing
     - 1 M3 corner spacing
     - pass
   * - LVS, levels, equiv, rtl
     - pass, fail, pass, not run
     - pass, pass, pass, pass

``gatesim`` failed again in every test and start state on the synthesized
and the final netlist, with no ``pready`` in 400 ``pclk`` cycles, so
``power`` and ``ir`` have no workload (the ``tool:`` rows stand). The
``routing`` and ``levels`` groups fail only because their pending rows
found nothing to hold, and the rows were taken out. ``goals`` read no bench
figure (the bench was not run), and ``record`` compares this run's slack
with the figures recorded from run verden_sca-p6.

Targets, scan and latency
-------------------------

``make targets-top`` (``runs/verden_sca-p10-targets.txt``): channels
11.664 um and no SLVT (pass). The registers that face a slice are within 30
ps of its registers at SS for ``u_slice0``, ``u_slice4`` and ``u_slice5``;
the rest miss by up to 41.6 ps (``u_gather_7``). Run p9 with run slice-r14's
record: one slice within the bar, -44.5 to +17.1 ps. ``make scan-top``: 15
of 15. ``tests/gate_latency/run.py netlist`` on both final netlists: 12 of
12.

Picture: ``runs/verden_sca-p10_final.png``.

Second ECO round
----------------

A second pass of the stage ran on this routed top in a folder of its own
(``/var/cache``, not a make target: run p10's ``5_route.odb`` taken as the
stage's input, ``make eco-top NUM_CORES=6 SCA_ECO_REROUTE_ALL=0``), to judge
whether a repair on the route's own extraction closes what run p10 left.

* Repair: 48 nets over the slew limit (48 buffers), setup to +15.3 ps,
  250 hold buffers in func (stopped at -38.1 ps on the flow's timer,
  RSZ-0064, for the reason above) and 76 in shift (+8.0 ps).
* Incremental route: 1,706, 101, then 1, 1 and 0 violations, 2 hours 32
  minutes (9,132 s) at six threads beside other runs, with no DRT-1231.
* On the route's extraction: setup +15.5 ps, hold -16.1 ps at FF, and 21
  lines of slew violators after 4 flavor swaps, again on wire buffers that
  the repair put on pass-through nets whose new global route lies on M3
  (``wire10827/A`` at 534.0 ps).

So the second round mends setup and most slews but not hold, and it adds
slew misses of the same kind. It was not finished or signed off. The next
change belongs in the repair itself: the split nets need global-route
parasitics (or their old extraction) during the hold repair, and the
pass-through nets need their layers kept (M6 and M7) in the stage's
incremental global route.

DRC
---

``signoff run signoff/verden_sca.toml --only drc --out
build/signoff-top-p10-drc`` on this run's final GDS passed the deck: 258
rules on the 570 of 2,850 windows that the command draws, no marker outside
the 20 rules that stock blocks break (175,979 markers there, not judged),
no wire, via, pin or cell of the database missing from the GDS, 5,053 s
beside other runs (``runs/verden_sca-p10-drc.txt``). The group failed only
on its stale pending row, which was removed.

