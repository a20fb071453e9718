Top run 6: the top on the routed slice's views
==============================================

Run 6 builds the top against the views of run slice-r9's routed slice
(``build/verden_sca/slice_final``: LEF abstract, Liberty for SS, TT and FF,
each corner written in a session of its own), where run 5 had used the views
of the slice after its tree. Sign-off's macros check had failed run 5 on
that: the routed slice's abstract reaches 0.18 um lower on M1 to M5 and the
implant layers. Figures are at SS with placement parasitics unless a line
says otherwise.

Changes
-------

* ``flow/verden_sca/verden_sca.mk``: the top's views are the routed slice's
  (``SLICE_VIEW_STAGE`` is ``final`` unless CI asks for ``place``).
* ``flow/verden_sca/pdn.tcl``: each via stack from M5 to M8 has at most
  eight rows of cuts. Run 5's sign-off found 2,118 markers of M6.W.2 (an M6
  shape at most 640 nm tall); the stacks' M6 and M7 pads were as tall as the
  M8 strap (1.514 to 1.592 um under the mesh, 1.124 to 1.146 um under the
  strips). A trial on the floorplan (``build/diag/p6``, not committed)
  counted 9,744 M6 and M7 pads of 0.578 to 0.6 um with eight rows, against
  9,192 and 552 taller ones without.
* ``flow/verden_sca/config.mk``: ``PLACE_DENSITY`` 0.54, placement at four
  threads (below).

Placement
---------

With the new views and the old density (0.55, eight threads) the
timing-driven global placement ended on its snapshot after diverging in two
regions; the repair after it inserted 18,221 buffers on 4,426 nets, and the
detailed placer could not place one of them (DPL-0017). Placement driven by
wirelength alone (``GPL_TIMING_DRIVEN = 0``, tried next) pushed the port
buffers out of the station regions beside their pins (``sym1_sid[8]``: pin
at x = 171.6 um, its buffer at 1.9 um) and left -455 ps after the tree;
moving each port buffer to its pin after global placement left -4,080 ps
before repair on the stations' internal paths (``u_merge_column_3`` to
``u_gather_7``, chains of long-wire buffers). Both were stopped and undone.

Two global placements of the same inputs at 0.54 and 0.56 (four threads
each, ``build/diag/p6/gp054`` and ``gp056``, not committed) decided the
setting:

.. list-table::
   :header-rows: 1

   * - Density
     - End of global placement
     - Port buffers inside their regions
     - Repair after placement
   * - 0.54
     - snapshot at 19.5% overflow (divergence in one region)
     - 1,510
     - 209 buffers on 9 nets
   * - 0.56
     - converged
     - 209
     - 4,313 buffers on 2,338 nets

A trial placement of run 5 (``build/top-p5x``, not committed) had also
ended on its snapshot (19.5% overflow), with 1,508 port buffers in their
regions and 208 repair buffers on 10 nets. Why the outcomes differ is
not understood; the port buffers belong in their regions before global
placement, which is not done yet. The place stage ran at 0.54 on four
threads and repeated the trial exactly (HPWL 590,363,077, 1,510 port
buffers joined, 209 repair buffers).

Clock tree
----------

The trunk and the tree as in run 5. Registers on ``clk`` have a mean
arrival of 873.8 ps; the slices need their clock at 421.9 ps so that their
registers meet it, and the taps of the trunk give them 402.7 ps (two) and
453.2 to 455.3 ps (six). The repair after the tree ended at setup -23.8 ps
and hold -81.1 ps; it stopped at its buffer limit (RSZ-0060) after 6,115
hold buffers on 3,915 endpoints (run 5: -25.6 and -80.0 ps, 6,103 buffers).

Global route
------------

29 overflows after 30 extra iterations (M6 21, M4 5, M2 3; run 5: 57), kept
for the detailed router. The flow's report after global route reads setup
-529.4 ps: ``u_passthrough_south/data_out[41]`` drives 81 fF towards the
spine station with an SDFHx1 (slew 1.3 ns), which no repair after global
route buffers, as the stage skips it (``SKIP_INCREMENTAL_REPAIR``).

Detailed route
--------------

The router's iterations 0 and 1 as in run 5, at twelve threads (seven of
them shared with the slice's run slice-r11 for the first 50 minutes): 104
minutes. Iteration 0 took 49 minutes and left 17,596 violations (run 5:
16,803); iteration 1 took 55 minutes and left 3,707 (run 5: 3,552): 516
shorts (M2 203, M3 184, M4 96, M6 16, M5 8, V2 7, V6 and M7 1 each), 1,587
end-of-line keep-outs (891 on M2), 712 metal spacing (495 on M3), 337 end
of line, 390 to recheck and 164 cut spacing.

Finish
------

The ECO passed the routed top on unchanged, and the finish stage wrote
``6_final.gds`` with run slice-r9's routed slice merged in
(``build/verden_sca/slice_final``, views and GDS written again from run
slice-r9's final database and compared equal to the earlier ones), at about
19:55. As in run 5 the top's stages ran with ``SLICE_FINAL_VIEWS=`` on the
command line, which leaves the slice's stamps out of the top's, since the
slice's ECO settings changed twice during the run (run slice-r11). Picture:
``runs/verden_sca_route.png``.

Sign-off
--------

``signoff run signoff/verden_sca.toml -j 6 --record`` started at 19:57;
its check lines as far as they had come when this record was written:

* passed: lock, size, placement, structure, design, grid, equiv, crossings,
  parasitics, corners, rtl, bench, coverage, exceptions, constrained, sdc;
  macros passes all its items (7 of 8; the eighth is the stale pending row
  of run 5, now removed);
* slack: setup -357.4 ps at SS (83 endpoints), from
  ``u_passthrough_south/data_out[41]`` to ``u_passthrough_spine``, whose
  flip-flops drive up to 72.6 fF with an SDFHx1; hold -0.7 ps at SS (one
  endpoint, run 5: -82.3 ps), -55.8 ps at FF (262 endpoints, run 5: -94.7
  ps on 211), the worst scan inputs in ``u_south_station_2``; removal -31.1
  ps at SS in shift from ``presetn``;
* clocks: port registers up to 144.7 ps from the mean at SS (379 of 1,553;
  run 5: 114.5 ps), clock-pin slew 167.2 ps at TT on 22 pins (run 5: 83.2
  on 17);
* electrical: 404 pins over the slew limit at SS (run 5: 771), 3 over the
  capacitance limit, the worst on the south pass-through;
* routing: 3,194 violations (run 5: 2,969), 4 of 35 items pass;
* lvs: 207 shorts (run 5: 172), one of them joining VDD and VSS with
  signal nets;
* gatesim, power, ir: the command's model fails as in run 5 (``tool:`` rows
  in ``signoff/pending``); ``make gate-apb`` on this top's and run
  slice-r9's final netlists: 6 of 6.

The run ended at 22:23 with SIGNOFF FAIL (18 passed; failed: macros, on
its stale pending row alone; open: gatesim, routing, power, ir, drc, lvs,
slack, clocks, electrical, levels); record wrote 16 figures to
``runs/signoff.csv``:

* mutants passed;
* drc (8,319 s, 570 of 2,850 windows): 15 rules fail with 1 to 170 markers
  each (M4 spacing 170 and 64, M4 bends 94, V4 spacing 29, M6 bends 22, M5
  spacing 20, M6 spacing 16 and 4, the rest 1 to 3), nearly all at the
  south pass-through station (x 318 to 336 um, y 0 to 7 um) and a few in
  the spine; run 5's 2,118 M6.W.2 markers on the grid's via stacks and its
  342 V7.M7.EN.1 markers are gone;
* levels ran before the slice's report had been written again and found no
  file; ``--only levels --out build/signoff-top-levels`` afterwards read the
  slice's report as OPEN.

Project scripts on the final layout:

* flat timing (``runs/flat-verden_sca-p6.txt``), with run slice-r9 in every
  copy: func at SS setup -706.7 ps (the slice's own paths), hold -73.1 ps;
  func at FF setup -23.8 ps, hold -96.4 ps (2,324 endpoints); shift hold
  -32.6 ps at SS (``presetn``) and -24.1 ps at FF. Port budgets missed on
  reset (-34.1 ps setup; run 5: -173.5), test (-151.9 ps), scan outputs
  (-12.0 ps; run 5: -111.2) and stream hold (-16.6 ps).
* scan shift (``make scan-top``): 15 of 15.
* targets (``runs/verden_sca-p6-targets.txt``): channels 11.664 um and no
  SLVT (met); top register skew 192.6 ps at SS; across the hierarchy the top
  registers that face the slices are clocked up to 109.4 ps before the
  slices' mean register arrival at SS (u_slice3's up to 37.6 ps after it),
  against a bar of 30 ps.

What it showed
--------------

The top now stands on the routed slice's abstract, and the grid's stacks no
longer draw M6 pads over 640 nm. What is left is the top's own closure: the
south pass-through's long nets need buffering after global route (the stage
skips the flow's repair there because of its overflow), the trunk's taps
feed the slices 19 ps early or up to 33 ps late against their target and leave the
top's port registers up to 109 ps ahead of the slices, and detailed route
needs more than two iterations, which the spine's congestion makes about an
hour each. The port buffers should join their station regions before
global placement, so that the placement no longer depends on where the
timing-driven iterations stop.
