Top run 8: run 7's floorplan and clock, routed on run slice-r12's slice
=======================================================================

Run 8 builds the top with the floorplan and clock of run verden_sca-p7
(trial t6 settings, ``runs/verden_sca-p7.rst``) on the views of run
slice-r12's final slice (``make slice-final``: LEF abstract with its
obstructions over the whole die, Liberty at SS, TT and FF written one
corner a session from ``6_final.odb`` and its SPEF). Two changes came with
it (commits aa061b5 and abec541):

* the clock stage marks the whole clock network of ``clk`` not to be
  touched before its repair (1,993 buffers, inverters and gates), so that
  the repair can no longer swap the trunk's buffers to LVT after the slices
  were hung (design review T3);
* detailed route runs up to its 20th iteration, where runs p5 and p6
  stopped it after its second.

The stages ran with ``make route-top NUM_CORES=6`` (placement pinned at four
threads).

Clock tree
----------

The slice's clock record (``make targets-slice`` on run slice-r12's final
layout) gave an insertion of 268.5 ps. The four columns' ungated registers
sat at 591.6 to 642.5 ps before their delay stages; the strips were chained
to 704.5 ps (south) and 712.3 ps (north) against a spine mean of 754.2 ps,
and 110 gates were hung for 783.4 ps. The slices' clock pins came at 529.7
to 560.9 ps and their registers at 798.1 to 829.4 ps. After the third pass
of the facing gates the registers that face each slice lay -46.9 to +25.3
ps from it (``u_slice6`` the worst, -46.9 ps), so that slices 4 to 7 miss
the 30 ps bar by up to 16.9 ps at this stage (trial t6 of run p7: -35.3 to
+20.7 ps).

The repair after the tree inserted 405 buffers for 219 slew violations and
2,100 hold buffers (trial t6: 4,295), and ended at setup -140.7 ps and hold
-77.4 ps with placement parasitics.

Global route
------------

No overflow on any layer (M2 17.0%, M3 15.3%, M7 4.6% used). The repair on
global-route parasitics took setup from -163.6 ps (671 endpoints) to
-152.5 ps in its 600 iterations, and its hold pass inserted 727 buffers and
stopped at its buffer limit with hold at -61.9 ps.

Both the worst setup and the worst hold end in ``u_axis_out``, read on the
tree database with placement parasitics (``build/diag/p8``, not
committed):

* setup, -129.6 ps at ``skid_beat[22]``: ``axis_tready`` carries 470 ps of
  input delay from the port reference register (clocked at 907.1 ps), the
  skid registers are clocked 85.4 ps before it, and the enable's fanout to
  the 137 skid registers takes 447 ps, 227 ps of it in two wire buffers
  (``u_axis_out/place7395``, ``rebuffer11747``) driving about 29 fF each
  along the east edge;
* hold, -111.4 ps at ``beat_taken`` with placement parasitics (-61.9 ps on
  global-route parasitics after the repair): the same input at 0 ps reaches
  it through two cells, while its register is clocked 163.3 ps after the
  reference, on a leaf net of 21 registers that takes 101.8 ps. The repair
  cannot add delay there, since the register's setup fails too (from
  ``u_core_reset_sync``, across half the die).

The registers of ``u_axis_out`` are clocked between 821.7 and 954.7 ps by
their leaf nets along the east edge, a spread that the port budgets of
``axis_tready`` do not allow.

Detailed route
--------------

``make route-top NUM_CORES=6`` with ``DETAILED_ROUTE_END_ITERATION = 20``:
14,981 violations after iteration 0 (87.5 minutes; M2 eolKeepOut 3,339,
M2 recheck 2,117, M3 metal spacing 1,159, M2 shorts 1,296 and M3 shorts
915 the largest classes; run p5: 16,803), then 2,466, 1,780, 77, 15, 15
and none after iteration 6. The stage took 4 hours 25 minutes at six
threads (peak 19.2 GB), most of it in the first two iterations while other
runs shared the machine. This is the first top routed with no violation
(runs p5 and p6 stopped with 3,552 and 3,707).

Finish and sign-off
-------------------

The ECO stage passed the routed top on unchanged and finish wrote the final
database, SPEF and the GDS merged with run slice-r12's slice (``make
finish-top NUM_CORES=6``, 17 minutes, from a checkout at commit 3e80ac5, the
flow files the top was built with). Picture: ``runs/verden_sca-p8_final.png``.

A partial sign-off run (``signoff run signoff/verden_sca.toml -j 10 --only``
with every group but bench, coverage, mutants, gatesim, rtl, power, ir and
drc; excerpt ``runs/verden_sca-p8-signoff.txt``), so no sign-off:

* ``routing`` and ``lvs`` pass on their items: no violation, no short (run
  p6: 3,194 violations, 207 shorts). Both groups failed only on their
  pending rows, which nothing failed under any more, so the rows are
  removed. DRC was not run.
* ``slack``: setup -244.5 ps at SS on 180 endpoints, all from
  ``axis_tready`` into ``u_axis_out``'s skid registers; hold -55.8 ps at SS
  (21 endpoints) and -46.5 ps at FF (385), from ``axis_tready`` to
  ``beat_taken`` and similar; removal -56.7 ps in shift at SS from
  ``presetn`` to ``u_apb_reset_sync`` (run p6: setup -357.4 ps).
* ``clocks``: ``pclk`` drives 63 registers with no tree between (the tree
  builder was not given the port's net, fixed for the next run in
  ``flow/verden_sca/pre_cts.tcl``), which also gives the 80 clock pins over
  the 60 ps clock-pin slew at TT (134.5 ps on ``u_apb``); port skew at SS
  128.7 ps, 1,147 of 1,553 port registers more than 47 ps from the mean,
  the worst the south stations.
* ``electrical``: 286 pins over the slew limit at SS, the worst the inputs
  of ``u_core_reset_sync`` at 1.187 ns; ``pclk`` reaches logic with no
  port buffer.
* ``levels``: the slice's own sign-off (run slice-r12) says FAIL.
* lock, size, structure, crossings, placement, equiv, design, grid,
  parasitics, corners, macros, constrained, exceptions and sdc pass.

Latencies
---------

``make gate-latency`` (from the same checkout) on the final netlists of
this run and of run slice-r12: 12 of 12 on the RTL and 12 of 12 on the
netlists; the pass-through at 3 cycles over 882 compared cycles, and every
port's samples at 6 and 5 edges from pin to bank write. ``make scan-top``
on the same netlists: 15 of 15 (every chain through the eight slices
shifts, not inverted, no mismatch).

Flat timing
-----------

``make flat-timing`` on this run's final netlist and SPEF with run
slice-r12's in every slice (``runs/flat-verden_sca-p8.txt``): setup -298.5
ps at SS in func (``axis_tready`` into ``u_axis_out``), hold -172.7 ps at SS
and -192.3 ps at FF (run slice-r12's own ``u_burst/u_records`` misses in
every copy). The slice's port budgets hold in every placement on stream
(hold +38.2 ps), grants, register requests and answers, readback and reset
(setup +102.1 ps; run p6: -34.1 ps), and miss on test (-161.1 ps setup,
``scan_in`` into ``u_slice0``, as in run p6) and on the scan outputs
(-94.1 ps at ``u_slice5``; run p6: -12.0 ps).

Open
----

* The stream output stage: ``axis_tready``'s fanout and the clock spread of
  ``u_axis_out`` (above).
* The facing registers of slices 4 to 7 miss the 30 ps bar by up to 16.9 ps
  after the tree.
* The bar is not read again at the end of the clock stage (design review
  T3).
* ``pclk`` without a tree, the reset synchronizer's input slew, the port
  skew of the south stations.
* DRC, gate-level simulation, power, IR, bench, coverage, mutants and the
  RTL comparison were not run on this top.
* The top is to be built again on run slice-r13's views, whose pins moved.
