Integration of the slice
========================

The port slice ``sca_slice`` is a hard block of 177.552 x 149.040 um that
``verden_sca`` places eight times. The top reads the routed slice through its
LEF abstract, its Liberty views at SS, TT and FF and its GDS, which
``make slice-final`` writes from the slice's final database. The figures in
these notes come from run slice-r15 (the slice) and run verden_sca-p10 (the
top) unless a line names another run. Timing figures that pass through the
SRAM macros rest on their typical-only views and are estimates.

Placement
---------

Every slice pin lies on the slice's north edge, on M5. The top places each
copy so that this edge faces the spine.

.. list-table::
   :header-rows: 1

   * - Instances
     - Row
     - Orientation
     - Pin edge in the top
     - Lower edge (runs verden_sca-p9 and p10)
   * - ``u_slice0``, ``u_slice2``, ``u_slice4``, ``u_slice6``
     - south
     - R0
     - north
     - y = 9.450 um
   * - ``u_slice1``, ``u_slice3``, ``u_slice5``, ``u_slice7``
     - north
     - MX
     - south
     - y = 215.460 um

Slice N stands in column N / 2 (rounded down), and the columns start at
x = 1.296, 190.512, 379.728 and 568.944 um. The column pitch of 189.216 um
is the slice width plus an 11.664 um channel, and the spine between the rows
is 56.970 um high (runs verden_sca-p9 and p10).

* Only R0 and MX are used. Both keep the pins in the same order from west to
  east, so the top's buses meet every copy in the same order. MY or R180
  would reverse it.
* Columns lie on multiples of 0.432 um, which keeps the slice's sites
  (0.054 um) and its M5 pins (0.048 um pitch) on the top's grids. The slice
  is 411 times 0.432 um wide, and its height of 69 times 2.16 um is a whole
  number of rows and of M4 tracks, so both orientations land on the grids.
* ``clk`` is in the middle of the pin edge (x = 88.992 to 89.016 um in the
  slice's frame), where the top's clock buffer for that slice is placed.

The top's rows stop 6 um short of each slice on its west and east sides
(``MACRO_ROWS_HALO_X``) and two rows (0.54 um) short on its north and south
sides (``MACRO_ROWS_HALO_Y``). The channels are narrower than twice the halo,
so they hold no rows and no cells and are left to routing and the clock trunk.
The floorplan stops with an error if a channel is wider than 12 um or
if the halo would leave rows in it.

Layers
~~~~~~

The slice routes on M1 to M5, and its abstract blocks M1 to M5 and the Vt
implant layers over its whole outline (0 to 177.552 um by 0 to 149.040 um,
written from the fixed outline, so that a reroute of the slice leaves the
abstract as it is). Over a slice the top may use:

* M6 and M7 for signals. The top routes up to M7, and the sample and symbol
  buses of the north-row ports cross their column's south slice on M7.
* M8 and M9 for its power grid.
* via stacks from its M8 straps down to the slice's M5 straps, which leave
  pads on M6 and M7 at every crossing.

The abstract leaves the top no room on M1 to M5 over a slice, and the top
places no cell there.

Power
-----

The slice's grid has rails on M1 and M2 in every row and strap pairs on M5
that run over the whole height of the slice, macros included. The M5 straps
are 0.12 um wide on a 5.4 um pitch. In each pair the VSS strap lies on the
west and the VDD strap 0.192 um east of it (the first pair at x = 1.356 and
1.548 um in the slice's abstract). These straps are the slice's ``VDD`` and
``VSS`` pins. The macros' M4 supply stripes join them with M4 to M5 vias.

The top reaches the straps from its own grid (``flow/verden_sca/pdn.tcl``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the slices
   * - M8
     - strap pairs 1.6 um wide and 0.8 um apart, spread evenly over the height
       of each row of slices at a pitch of at least 10.8 um
   * - M9
     - strap pairs 1.6 um wide and 0.8 um apart on a 10.8 um pitch over the
       whole die, fed by the bumps
   * - M5 to M8
     - a via stack wherever an M8 strap crosses a slice strap of its net, cut
       pitch 0.078 um, at most eight rows of cuts
   * - M8 to M9
     - vias at every crossing, cut pitch 0.114 um

The stacks are limited to eight rows of cuts so that their M6 and M7 pads
stay under the deck's 640 nm limit on M6 height (M6.W.2). Run verden_sca-p5,
whose stacks were as tall as the M8 strap, had 2,118 such markers, and run
verden_sca-p6 has none.

The supply drop of 3% from the bumps to any cell is split into 1% inside the
slice and 2% in the top. The slice's 1% passed in its sign-off run (run
slice-r15, 0.87%). The top's drop has not been measured, because sign-off's
workload simulation of the top netlist fails in the command's own model and
gives no activity.

Clock
-----

The slice clocks its registers through its own tree. From its ``clk`` pin to
the mean of its registers it adds 286.7 ps at SS and 152.4 ps at FF, after
18.1 ps and 10.0 ps at its clock entry (``make targets-top`` on run
verden_sca-p10's final layout, reading run slice-r15's clock records). A
slice's registers therefore arrive at the latency of its ``clk`` pin plus
that insertion. Its own registers spread over 86.9 ps at SS (258.5 to 345.4
ps from the pin, ``make targets-slice``, run slice-r15).

The top must clock the registers that face a slice within 30 ps of the
slice's mean register arrival at SS. These are the top registers that launch
into a slice input or capture a slice output. They are in the stations, the
grant and register columns, the reset stage and the gathers, 304 for each
slice. The ``clk`` pin of each slice must therefore see the mean latency of its
facing registers less the slice's insertion, and those registers must stay
within a 60 ps window around that mean. ``make targets-top`` checks the 30 ps
limit at SS and at FF.

The ``clk`` pin of each slice is driven by a ``BUFx12`` placed beside the pin
(``u_sliceN_clock_buffer``). The buffer is fed from the tree net whose
latency, plus the buffer and the slice's insertion, best meets the mean
latency of the registers that face that slice
(``flow/verden_sca/slice_clock.tcl``). The flow takes the insertion from the
slice's own clock record at SS.

.. list-table::
   :header-rows: 1

   * - Slice
     - ``clk`` pin at SS, ps
     - Mean register arrival at SS, ps
     - Facing top registers against that mean, ps
   * - ``u_slice0``
     - 498.2
     - 784.9
     - -27.8 to +5.9
   * - ``u_slice1``
     - 498.0
     - 784.7
     - -36.2 to +6.1
   * - ``u_slice2``
     - 498.8
     - 785.4
     - -36.1 to +8.1
   * - ``u_slice3``
     - 498.6
     - 785.3
     - -39.3 to +11.1
   * - ``u_slice4``
     - 537.4
     - 824.1
     - -28.2 to +16.1
   * - ``u_slice5``
     - 537.6
     - 824.3
     - -28.4 to +13.8
   * - ``u_slice6``
     - 515.1
     - 801.8
     - -41.3 to +20.2
   * - ``u_slice7``
     - 514.8
     - 801.4
     - -41.6 to +20.6

Run verden_sca-p10 meets the limit at ``u_slice0``, ``u_slice4`` and
``u_slice5``. The top's facing registers are clocked up to 41.6 ps ahead of
the slices' registers at SS and up to 20.6 ps behind them, and at FF from
24.7 ps ahead to 19.2 ps behind. The slice pins see 498.0 to 537.6 ps, a
spread of 39.6 ps. The top's tree was built on run slice-r13's views, whose
insertion (286.6 ps at SS) was within 1 ps of run slice-r15's. Run
verden_sca-p9 with run slice-r14's record met the limit at ``u_slice0``
only (-44.5 to +17.1 ps).

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum assertion
     - Synchronizer
     - Reaches
   * - ``rst_n``
     - 64 ``clk`` cycles and 4 ``pclk`` periods
     - ``u_core_reset_sync`` at the middle of the spine, and ``u_core_flag_sync`` on ``pclk``
     - every slice and every top flip-flop on ``clk``, through two register stages
   * - ``presetn``
     - 4 ``pclk`` periods
     - ``u_apb_reset_sync`` at the west end of the spine
     - the APB half of the register crossing

The slice's ``rst_n`` is a synchronous reset, active low. It comes from
``u_reset_column_k``, the second stage of the core reset pipeline in the
slice's column, and every slice and top register on ``clk`` sees the same
reset in the same cycle:

#. The pin is asserted, and the synchronizer output falls at once.
   ``map_ready`` falls at the next edge.
#. Stage 1 (``u_reset_spine``) follows at the next edge and stage 2 at the
   edge after, so the slices are in reset from the third edge.
#. On release the synchronizer rises at the second edge after the pin, and
   the slices see ``rst_n`` high after the fourth edge. ``map_ready`` rises
   one edge after stage 2.

The minimum assertion of 64 cycles therefore holds every slice in reset for
more than 60 cycles. The two pins need no order. Either may be asserted
alone, and both are low at power-up. With ``test_mode`` high the three
synchronizers pass their pins through, and the two pipeline stages still
add their two edges.

The slice budgets ``rst_n`` like its other inputs (Slice port budgets). Inside
the slice the pin fans out to every register with a reset. In the flat timing
of runs verden_sca-p10 and slice-r15 this group holds 165.6 ps of setup and
65.4 ps of hold (run verden_sca-p6 missed setup by up to 34.1 ps in
``u_slice4``).

Scan
----

Every slice flip-flop is a scan flip-flop (``SDFH``), and the slice has four
chains of 2,362 flops each (run slice-r15). The core is cut into four
vertical stripes of equal flop count, and each chain starts at the pin edge,
runs down the west half of its stripe and back up the east half.
``SDFH`` has only a ``QN`` output, so every stage inverts.

.. list-table::
   :header-rows: 1

   * - Chip chain
     - Clock
     - Path
     - Flops (runs slice-r15, verden_sca-p10)
   * - ``scan_in[c]`` to ``scan_out[c]``, c = 0 to 3
     - ``clk``
     - slice chain c of ``u_slice0``, ``u_slice1``, ... ``u_slice7`` in that order
     - 18,896 each
   * - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk``
     - top flops, east along the south strip and back west through the spine
     - 8,152
   * - ``scan_in[5]`` to ``scan_out[5]``
     - ``pclk``
     - top flops on ``pclk``, in the APB half of the crossing
     - 90

The order of the slices is fixed in the RTL of ``verden_sca``, and the top
chains 4 and 5 are stitched after placement. The slice chains meet with no
top flop between two slices, so each hop is a wire through the port buffers
of both slices and any buffers that the top's repair adds. A hop crosses the
spine from a south slice to the north slice of the same column, or it runs
about one column pitch along the spine to the next column. All scan ports are
on the west edge, so the hop from ``u_slice7`` back to ``scan_out[c]`` spans
the width of the die. The flip-flops of the reset synchronizers and the first
stages of the clock-domain synchronizers are left out of the chains. In test
mode the SRAM enables are held low, so shift and capture cannot write a bank.

``make scan-top`` passed 15 of 15 checks on the final netlists of runs
verden_sca-p10 and slice-r15, in a simulation without delays. The hops' hold
in shift is left to the top's timing and to ``make flat-timing``.

SRAM models
-----------

The slice holds nine SRAM macros of the kit's abstract set: four
``fakeram_256x64``, two ``fakeregfile_64x64``, two ``fakeregfile_128x64`` and
one ``fakeram7_256x32``. They are models for placement and timing, not
memories, and the following limits carry over into every figure that
involves them:

* Their Liberty has a typical view only (TT, 0.7 V, 25 C), and the flow reads
  the same file at SS and at FF. The constraints add 10% early and late
  derate on the macros' cell delays. The design plan counts an SS access as
  1.5 times the typical one (325 ps), so timing through the macros is an
  estimate. It is optimistic at SS, and at FF it does not give the hold of a
  fast macro.
* The macros have no layout in the kit. ``GDS_ALLOW_EMPTY = fake.*`` lets the
  GDS merge pass, and in the merged GDS of run slice-r9 all four masters are
  empty cells. DRC and LVS therefore see no shapes inside the macros, only
  the routing to their pins.
* Their LEF gives pins on the west edge on M4, M4 supply stripes and
  blockages, and nothing of the inside. The slice places them upright or
  mirrored (R0 or MY), so that the pins meet the M4 tracks.
* Sign-off counts their power as a fixed figure for each master, given in
  the locked limits, not from a characterized view.
* Simulation uses the project's behavioural models (``sim/models``), written
  from the macros' LEF and Liberty pins. A write makes the read data unknown.

Every slice port is registered, so none of the arcs of the slice's Liberty
views passes through a macro. The paths inside the slice that do are
estimates.
