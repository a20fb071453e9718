Top run 7: the pass-through over the slices, a trunk below its taps only
=========================================================================

Run 7 changes the top's floorplan and clock on the views of run slice-r9's
routed slice, as run 6 had them, and was judged at placement, tree and
global route. No detailed route, finish or sign-off ran. Figures are at SS
with placement parasitics unless a line says otherwise. The trials ran in
``build/trials`` (not committed): ``t1`` on run 6's synthesized netlist,
``t2`` from a new synthesis, since the flow's constraints changed.

Cause
-----

Run 6 put the whole 257-bit pass-through station and the south stations of
columns 1 and 2 into 75 um of a 16-row strip, and ran the pass-through up
the middle channel on M3, M5 and M7 beside the clock trunk. Its global
route kept 29 overflows there, and its report after global route read
-529.4 ps on ``u_passthrough_south/data_out[41]`` (81 fF on an SDFHx1),
which no repair buffered, since the stage skipped it for the overflow.

The clock lost most of its time on the trunk. On run 6's tree database the
root's input was 134.6 ps from the pin (the pin's port buffer drove the
186 um channel), the west and east buffers drove 190 um each and the taps
95 um each, so the taps sat at 524 to 554 ps before the column trees began.
The tree builder had also buffered the trunk's branches again. The slices
were hung to meet the mean of all top registers, and their insertion was
taken as the mean of the slow view's earliest and latest register (416.8 ps)
where the slice's own clock record reads 383.5 ps, so the registers that
face a slice came up to 109 ps early.

Flat timing of run 6 (``make flat-timing``, func at SS, rerun for this
record into ``build/trials/p6/flat``) names the far pins of the missed port
groups:

* reset, -34.1 ps at ``u_slice4/input505/A``: ``u_reset_column_2`` lay in its
  143 um spine band and reached ``u_slice4/rst_n`` through 40 fF at 230 ps of
  slew (report on run 6's global-route database);
* scan outputs, -12.0 ps at ``u_slice2/input510/A``: the hops from one
  column's north slice to the next column's south slice (about 240 um) were
  false paths for setup in the flow, so nothing buffered them, while flat
  timing times them through the slices' netlists;
* test, -151.9 ps at ``u_slice0/input510/A``: ``scan_in[0..3]`` go from the
  west pins straight into ``u_slice0``'s chain inputs, about 25 um. The pins
  carry 470 ps of input delay from the top's mean and the slice's own path
  from ``scan_in`` to its first flop takes nearly its whole share, so no top
  placement closes it (open, below).

Fix
---

* Floorplan: the pass-through crosses both rows on M7 in a span of its own,
  257 x 0.192 um = 49.344 um at the west end of column 2 (one M7 track in
  three); ``pt_in`` and ``pt_out`` stand at the same pitch below and above,
  the three station regions fill the span, and the middle channel holds
  only ``clk`` and ``rst_n``. The strips take the rows of that station:
  31 rows (8.37 um), the spine 48.33 um, and 55.35 um with the slice's next
  height of 149.85 um. The arithmetic is in Physical design of the top.
* Each port buffer joins the region of its station before global placement
  (1,438 of them).
* ``u_reset_column_k`` has a region of its own between the ``rst_n`` pins of
  its two slices.
* The flow times the scan hops between slices for setup.
* Clock: a ``BUFx16f`` at the pin, a trunk repeated every 60 um with every
  tap 284 um from the root, the tree builder given the tap and gate nets
  (``-clk_nets``), a common delay chain at each tap where the slices cannot
  hang early enough, the gates hung after it, and each slice hung at the
  mean of the top registers that face it, with the insertion from the
  slice's clock record.
* Repair: design, setup and hold (bounded by the buffer limit) after the tree
  and at global route on its parasitics. ``SKIP_INCREMENTAL_REPAIR`` and the
  wrapper that skipped the incremental routes are gone.

Trials
------

``t1`` had the floorplan and the trunk, but the tree builder still buffered
the trunk's branches (about 60 ps at each of them, 575 ps at the taps) and
the column delay went in after the gates were hung, in steps that were
taken as 15 ps and came to 29 ps: 11 stages, 323 ps more than needed, and
the gates that hung on trunk nets kept their old latency. ``t2`` lists the
tree's nets, sizes the chain at 30 ps a stage and inserts it before the gates
are hung.

Judged at the tree, both corners loaded in the flow's session (the line
``worst slack`` after the repair); latencies at SS from the flow's own
lines (``FLW-0976`` to ``FLW-0978``), midway between early and late; hold
buffers counted as the instances named ``hold*`` in each tree database:

.. list-table::
   :header-rows: 1

   * - Item
     - run p6
     - ``t1``
     - ``t2``
   * - Strips, spine
     - 16 rows, 56.43 um
     - 31 rows, 48.33 um
     - 31 rows, 48.33 um
   * - Port buffers in their regions
     - 1,510, after global placement
     - 1,438 before it
     - 1,438 before it
   * - End of global placement
     - snapshot, 19.5% overflow
     - snapshot, 19.3%
     - converged at iteration 508
   * - Repair after placement
     - 209 buffers on 9 nets
     - 209 on 9
     - 1,361 on 643
   * - Taps at SS (late arrival)
     - 524 to 554 ps
     - 569 to 576 ps
     - 474 to 488 ps
   * - Delay stages a column
     - none
     - 11
     - 7
   * - Top registers on ``clk``, mean
     - 767.5 ps (final layout, SPEF)
     - 1,154.6 ps
     - 885.6 ps
   * - Top registers facing a slice, against its registers
     - -109.4 to +37.6 ps (final layout, SPEF)
     - -103.5 to +82.4 ps
     - -47.2 to +53.3 ps; means -18.5 to +11.6 ps
   * - Setup / hold after the tree's repair
     - -23.8 / -81.1 ps
     - -311.7 / -220.9 ps
     - -69.8 / -87.9 ps
   * - Hold buffers
     - 10,542 (RSZ-0060)
     - 5,871 (RSZ-0060)
     - 9,548 (no limit reached)
   * - Global route
     - 29 overflows, no repair
     - not run
     - no overflow after 2 extra iterations (M2 to M7); repair not ended when this was written

Lines from ``t2``'s tree stage:

.. code-block:: text

   [INFO FLW-0976] Ungated registers 680.2 ps, latest tap 462.4 ps, slice nets needed at 261.8 ps: 7 delay stages a column
   [INFO FLW-0978] u_slice0 at slow: clk pin 503.0 ps, registers 886.5 ps; 304 top registers at -27.2 to +21.5 ps, mean +1.1
   [INFO FLW-0978] u_slice3 at slow: clk pin 530.5 ps, registers 914.0 ps; 304 top registers at -47.0 to +3.3 ps, mean -18.5
   [INFO FLW-0978] u_slice4 at slow: clk pin 501.3 ps, registers 884.8 ps; 304 top registers at -13.4 to +53.3 ps, mean +1.2

The slices now meet the mean of the registers that face them within 19 ps,
and slices 0 and 1 meet every one within 30 ps. The rest miss the bar by up
to 23 ps, from the spread of the column trees below the taps. The trunk
itself is 130 ps faster than run 6's, but the column delay gives it back:
with the slice's 418.5 ps below its own buffer, the registers that face a
slice can come no earlier than the tap's latency plus that. Late arrivals
by station in ``t2`` (``build/trials/t2/latency_groups.txt``) show what
the tree builder does not balance within a column: ``u_passthrough_north``
731 ps, ``u_passthrough_spine`` 985 ps, ``u_passthrough_south`` 1,054 ps,
``u_south_station_0`` 594 to 753 ps against 915 to 966 ps in the spine.
The worst hold miss after the tree's repair is the south pass-through's
``pt_in`` input (``u_passthrough_south/data_out[34]``, -88.8 ps), whose flop
is clocked late at the far end of its column's tree.

What went unchecked
-------------------

* ``t2``'s repair after global route (design, setup and bounded hold on
  global-route parasitics) was still running when this record was written
  (``build/trials/t2/grt.make.log``); its slack and hold buffers are not
  in the table. Its first route:

  .. code-block:: text

     [INFO GRT-0096] Final congestion report:
     Total         17090020       1254162            7.34%             0 /  0 /  0

* No detailed route, no sign-off, no flat timing and no ``make targets-top``
  on these trials; the port budgets of reset and scan outputs are fixed at
  their cause here but were not measured again. Flat timing needs a finished
  layout.
* Trial ``t1`` ran its tree and ``t2`` its global route by calling the flow's
  targets directly, since the constraints changed after ``t1``'s placement
  and a comment in the placement section changed after ``t2``'s; a plain
  ``make grt-top`` now reruns the top from synthesis.
* The test group's -151.9 ps (``scan_in[0..3]`` into ``u_slice0``) stays open.
  Its cause is the split of the path between the top's port budget of 470 ps
  and the slice's own path to its first scan flop, not the top's placement.
* Hold is not yet fixed by skew: the strip stations hang on their column's
  tap 180 um away and come 130 ps after the spine or 250 ps before it. A tap
  of their own for each strip, fed from the buffer at the pin for the south
  strip, is the next step.
* The slice's next views (149.85 um tall, about 300 ps of insertion) were
  not tried. The floorplan and the column delay read both from the views and
  the slice's clock record.

Trials on the slice of run slice-r12
------------------------------------

Run slice-r12 made the slice 149.04 um tall (153.36 um before) with the same
pins, and its tree now reaches the registers at 255.18 to 395.40 ps at SS
(mean 345.78 ps, clock entry 33.53 ps, so 312.2 ps of insertion against
run slice-r9's 383.5 ps). Its views were written from a copy of its database
after the tree (``4_cts.odb`` of 00:45 today) in ``build/trials/r12_cts``,
one session for each of the slow, typical and fast corners as
``slice_view_session`` does, with placement parasitics and the tree built,
and its clock record from the same copy with ``scripts/targets/clock.tcl``.
The abstract's nine obstructions cover the die (``FLW-0961``). The slice's
database after global route had not been rewritten when the trials ran, so
no views came from it.

On the new views the floorplan gives a die of 747.792 x 373.950 um, channels
of 11.664 um, strips of 31 rows and a spine of 56.970 um. ``t3`` was
synthesized, placed and given its tree on them; ``t4`` to ``t6`` took
``t3``'s placement and ran the tree again, ``t4`` with the tree builder's
``-no_insertion_delay`` (in ``t3`` the builder had put in no delay buffers
of its own, ``CTS-0036``). ``t2s`` ran the first form of
the strip taps (a tap and a chain for each strip, the gates and slices hung
as in ``t2``, the repair of ``t2``) on ``t2``'s placement and run slice-r9's
views, to see the strip taps alone.

Cause
-----

The hold buffers of ``t2`` were counted by the endpoint they feed (each
chain of ``hold*`` buffers followed to its load, in each tree database):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - ``t2``
     - ``t2s``
   * - ``u_south_station_k`` data inputs (the ``smp*`` and ``sym*`` ports)
     - 3,051
     - 3,346
   * - ``u_gather_j`` scan inputs
     - 2,247
     - 3,310
   * - ``u_passthrough_south`` data inputs (``pt_in``)
     - 1,542
     - 467
   * - ``u_merge_column_k`` scan inputs
     - 1,069
     - 228
   * - all
     - 9,548
     - 9,915

The port inputs take most of them. Their earliest arrival counts from the
register that the port budgets refer to (``u_merge_column_1/east_beat[122]``
in ``t2``, clocked at 902.5 ps), while ``u_passthrough_south`` was clocked at
1,223.9 ps, late-derated, at the far end of column 2's tree
(``wire11657``, a ``BUFx24`` of 150 ps, reaches the strip across the slice).
With the strip taps of ``t2s`` the pass-through came down to 467 buffers,
but the clock gates of the south stations were hung by the tree's balance
on whatever net cost least, some 200 ps early on the strip's tree, and
their port inputs took more buffers than before. A gate of the spine
(``u_gather_0/g_entry[2].u_high_gate``) was likewise hung on the south
strip's tree in ``t5``, 184 ps from its clock pin to its output across the
slice, and its scan inputs missed hold by 162 ps.

The registers that face a slice sit mostly behind gates of their own, each
group within 2 ps of itself, while the groups lay -100 to +24 ps from the
slice they face (``t2s``, ``u_gather_3/u_word_gate`` the earliest). The
spread within a column's tree matters less than where the gates hang.

The repair after placement added 1,264 buffers on 576 nets in ``t3``
(1,361 on 643 in ``t2``). It is not the scan hops: 815 of them (976 in
``t2``) sit on the hops from the south stations into the spine, which an
``INVx2`` at the station drives across the slice (read in ``t2``), 110 on
``scan_en`` and about 200 behind the buffers of timing-driven placement.
The hops between slices took two in ``t2``. Why run p6 needed only 209 was
not looked into.

The hold repair that does not gain was read in the repair logs and in path
reports of ``t2``, ``t2s`` and ``t5`` (``report_checks``):

* ``u_axis_out/beat_taken`` (-115.7 ps in ``t2s``) takes ``axis_tready``
  through one ``AND4`` into its D pin, whose other inputs come from
  ``u_axis_out``'s own registers on paths that miss setup. A buffer at the
  D pin would delay both, and the repair adds none. Only the clock can
  close it (on that path ``u_axis_out`` is clocked at 992.7 ps, late,
  against 816.3 ps, early, at the reference register).
* ``u_passthrough_south/data_out[34]`` (-88.8 ps in ``t2``) had six hold
  buffers in series, 22 ps each, and the worst slack stayed put for more
  than 600 iterations of each pass while the total fell. Why the repair
  stopped adding there was not found.
* The repair takes back a hold buffer that lowers the design's worst setup
  slack below the margin, and the design's worst setup misses throughout.
  It goes on through every failing endpoint in each pass, with no bound but
  its passes (20) and the buffer limit. On global-route parasitics a pass
  took 20 to 40 iterations a minute: ``t3``'s repair at global route was
  stopped after 1,650 iterations (its bound of 1,500 did not end it), with
  2,493 endpoints at the start, the worst from -253.3 to -202.9 ps (on
  ``u_south_station_0/smp_valid_out[0]/SI``, unchanged from iteration 130 on)
  and the total from -33,287 to -2,494 ps.

Fix
---

* Each strip has a tap of its own: the south one beside the buffer at the
  pin and fed from it, with a row of column taps along the strip like the
  spine's (from ``t5``), the north one at the foot of the north strip, fed
  from the root. A chain between each strip's tap and its tree brings the
  strip's registers to the spine's ungated mean less 40 ps
  (``SCA_STRIP_LEAD``).
* The gates of the strips are hung again on their own strip's tree (from
  ``t3``), and a gate of the spine that the balance hung on a strip's tree
  goes back to the spine's (``t6``).
* Each slice is hung at the mean of the ungated top registers that face it,
  and each gate whose registers face a slice is then moved, three passes, to
  meet the slices it faces (from ``t3``).
* Each column's delay chain also makes up what its tree is faster than the
  slowest column's (``t6``).
* Repair (``repair.tcl``): setup first, then hold, each bounded, and the
  worst endpoints of each listed. After the tree ``t3`` and ``t4`` ran 300
  setup iterations, ``t5`` and ``t6`` 1,000, all with 20 hold passes of at
  most 3,000 iterations. At global route the hold repair runs one pass and
  stops at 2% of the instances in buffers, since an iteration bound did not
  end it (``t3``, above).

Results
-------

Figures at SS with placement parasitics after the tree, the slack lines
being the flow's own (both corners loaded). Hold buffers are the instances
named ``hold*`` in each tree database. Facing registers are the flow's
``FLW-0978`` lines after the last step, every register against its slice's
mean.

.. list-table::
   :header-rows: 1

   * - Item
     - run p6
     - ``t2``
     - ``t2s``
     - ``t3``
     - ``t4``
     - ``t5``
     - ``t6``
   * - Slice views
     - slice-r9, routed
     - slice-r9, routed
     - slice-r9, routed
     - slice-r12, tree
     - slice-r12, tree
     - slice-r12, tree
     - slice-r12, tree
   * - Strip taps
     - none
     - none
     - one each
     - one each
     - one each
     - south: a tap a column
     - south: a tap a column
   * - Column chains
     - none
     - 7 stages
     - 8
     - 6
     - 7
     - 6
     - 6 / 8 / 6 / 6
   * - Facing registers against their slice
     - -109.4 to +37.6 ps
     - -47.2 to +53.3 ps
     - -93.8 to +65.9 ps
     - -36.3 to +29.2 ps
     - -31.3 to +23.2 ps
     - -35.0 to +31.5 ps
     - -35.3 to +20.7 ps
   * - Setup / hold after the tree's repair
     - -23.8 / -81.1 ps
     - -69.8 / -87.9 ps
     - -24.5 / -116.6 ps
     - -163.4 / -188.6 ps
     - -164.4 / -236.2 ps
     - -140.0 / -162.2 ps
     - -139.9 / -48.5 ps
   * - Hold buffers
     - 10,542
     - 9,548
     - 9,915
     - 4,473
     - 4,674
     - 4,831
     - 4,295

``t6`` after the last step of its tree:

.. code-block:: text

   [INFO FLW-0976] Columns' ungated registers 628.1 / 592.5 / 640.3 / 640.4 ps, latest tap 456.7 ps, slice nets needed at 293.1 ps: 6 / 8 / 6 / 6 delay stages
   [INFO FLW-0941] Strip south after its chain: 684.5 / 768.2 / 788.5 ps
   [INFO FLW-0941] Strip north after its chain: 769.5 / 771.0 / 772.6 ps
   [INFO FLW-0978] u_slice4 at slow: clk pin 564.6 ps, registers 876.8 ps; 304 top registers at -35.3 to +4.8 ps, mean -5.7
   [INFO FLW-0978] u_slice6 at slow: clk pin 563.3 ps, registers 875.5 ps; 304 top registers at -23.1 to +20.7 ps, mean +1.0

Six of the eight slices meet every register that faces them within 30 ps
in ``t6``; slices 4 and 5 miss by 5.3 and 4.3 ps at their earliest
registers. The stations now sit near the spine's mean at SS: the south
pass-through at 772.7 ps, the north one at 771.0 ps and the spine's at
849.3 ps, against 988.3, 681.6 and 922.5 ps in ``t2`` (mean of each
station's registers midway between early and late, both tree databases
read in a session of their own).

Global route
~~~~~~~~~~~~

``t3`` and ``t6`` were routed globally from their tree databases, ``t6``
through the flow's target directly, since the bounds in ``repair.tcl``
changed after its tree. ``t6``'s stage took 26.5 minutes on four threads.
Both first routes end without overflow:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total         17910175       1354107            7.56%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Item
     - run p6
     - ``t2``
     - ``t3``
     - ``t6``
   * - Overflow
     - 29
     - 0
     - 0
     - 0
   * - Setup after the repair
     - not repaired
     - not ended
     - -74.1 ps (300 iterations)
     - -78.0 ps (600 iterations)
   * - Hold
     - not repaired
     - not ended
     - -253.3 ps before, -202.9 ps when stopped after 1,650 iterations
     - -146.4 ps before, -121.0 ps after one pass, -121.8 ps at the stage's end
   * - Hold buffers added
     - none
     - not ended
     - not counted (stopped)
     - 730, at the limit of 2% (``RSZ-0060``, ``FLW-0974``)

The worst setup at global route is ``u_axis_out/axis_tvalid`` (-78.0 ps, the
reset path above), then the enable of ``u_merge_column_0/u_output_gate``
(-58.8 ps). The worst hold endpoints are the south strip's port inputs
(``u_passthrough_south/data_out[150]`` and ``u_south_station_k`` samples and
symbols, all near -121 ps). An own session on ``t6``'s tree database, with
global route run again without the flow's pin access and its parasitics,
read -230.5 ps of setup and -54.4 ps of hold before any repair, and every
slice's facing registers at -27.6 to +34.1 ps (slices 6 and 7 over the bar
by 4.1 and 3.6 ps). The flow's hold pass started from -146.4 ps after its
setup repair, which had resized 233 cells, 173 of them to a faster
threshold; whether those cells made the port inputs faster was not
checked.

What went unchecked on the new slice
------------------------------------

* The views are from the slice after its tree with placement parasitics.
  The slice's database after global route had not been rewritten when the
  trials ran (its ``5_1_grt.odb`` was still that of 03:00 on 2026-12-26 at
  03:25 today), so no views came from it.
* No detailed route, finish, sign-off, flat timing or ``make targets-top``
  ran on these trials, and none of them ran the whole flow from one commit:
  ``t3`` to ``t6`` share ``t3``'s synthesis and placement, and the flow's
  scripts changed between the trials as written above.
* ``t4`` gave no clear gain over ``t3`` from ``-no_insertion_delay``, and
  that setting was not kept.
* Hold at SS alone was not split out of the flow's slack lines, which take
  both corners. The worst hold after ``t6``'s tree, -48.5 ps, is at FF on
  ``u_gather_3``'s scan inputs.
* The hold repair at global route still stops short of its margin (-121.0
  ps) at its buffer limit, on the south strip's port inputs, whose clock
  comes later on global-route parasitics than the strip lead allows for.
* The setup that misses after the tree and at global route lies on the
  reset path from ``u_core_reset_sync`` to ``u_axis_out`` across the whole
  spine. Neither the clock nor the repair closes it.

The full run would take ``t6``'s flow as committed (strip taps with
the south row, strip and facing gates, balanced column chains, the bounded
repairs), on the slice's final views and clock record, and set the strips'
lead from global-route parasitics once the cause of the later strip clock
there is known.
