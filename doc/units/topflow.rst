Physical design of the top
==========================

The top ``verden_sca`` is one level over eight placed copies of the hardened
slice. The slices stand in two rows of four, with their pin edges facing a
horizontal spine between the rows. The top's own cells sit in the spine and in
two thin strips along the south and north edges of the die. The channels
between the slice columns hold no cells and are left to routing and the clock.

Every size of the floorplan follows from the slice. The flow reads the slice's
width and height from the master of its placed copies, so a new slice abstract
gives a new die without any edit. The top routes signals on M1 to M7 and uses
M8 and M9 for power alone.

Floorplan
---------

From south to north the die holds the south strip, the south row of slices
(placed R0), the spine, the north row (placed MX) and the north strip. Column k,
counted from the west, carries port 2k in the south row and port 2k + 1 in the
north row, so ``u_slice2k`` and ``u_slice2k+1`` stand one above the other.

The sizes are derived as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Placement grid
     - x on multiples of 0.432 um (the site width 0.054 um and the M5 pitch 0.048 um), y on the 0.27 um rows
   * - Edge margins
     - 1.296 um on the west and east, 1.08 um on the south and north
   * - Column pitch
     - slice width plus 12 um, rounded down to the x grid
   * - Channel
     - column pitch less the slice width, at most 12 um
   * - Die width
     - both margins, three column pitches and one slice width, rounded up to the x grid
   * - Die height
     - half the die width, rounded to whole rows
   * - Strips
     - the rows of the pass-through station (below), plus the two rows of the slices' row halo
   * - Spine
     - what the two rows and strips leave of the height, at least 20 um

Strips and spine are split as follows. The pass-through station under its
span of 49.344 um (see Bus plan) holds 514 cells of 112.4 um2 after the scan
swap and 257 port buffers, 131.1 um2 together. At the regions' density of
35% that takes 131.1 / 0.35 / 49.344 / 0.27 = 28.1, so 29 rows, and with
the halo 31 rows (8.37 um) for each strip. The other stations need far less
(73.2 um2 for a south station over a column's width). The spine takes the
rest of the 373.95 um of die height:

.. list-table::
   :header-rows: 1

   * - Slice height
     - Strips
     - Spine
   * - 153.36 um (run slice-r9)
     - 2 x 8.37 um
     - 373.95 - 2 x 1.08 - 2 x 8.37 - 2 x 153.36 = 48.33 um
   * - 149.04 um (run slice-r12)
     - 2 x 8.37 um
     - 373.95 - 2 x 1.08 - 2 x 8.37 - 2 x 149.04 = 56.97 um

The spine's own regions take their width from their area and the spine's
height, so either height serves. The tallest fixed need of the spine is the
west pin row, which the floorplan keeps at 0.192 um a pin for up to 180
pins (34.6 um), and the middle bands, which stay under 8 um together.

For the plan's slice of 126 x 112 um, ``flow/verden_sca/setup.tcl`` in
``make floorplan-top`` gives a die of 542.160 x 271.080 um, channels of
11.808 um and a spine of 36.230 um. A slice that is too tall for a 2:1 die
leaves a spine under 20 um and stops the floorplan with an error, as does a
channel wider than 12 um.

The copies are found as the block instances of the netlist and placed by their
index, so the order follows the RTL. They are fixed before the macro placer
runs, which then has nothing left to place.

Rows stop 6 um short of each slice on the west and east sides, so the channels
have no rows at all. On the north and south sides the rows keep two rows
(0.54 um) away from the slices.

Station regions
~~~~~~~~~~~~~~~

The stations are held in place by inclusive regions, one group of instances
each. A region is sized for its cells at 35% of its area. The placer keeps all
other cells out of the regions, so the regions take only what they need and
leave the rest of each strip and of the spine to the port buffers, the APB
crossing, the merge and later repair buffers.

.. list-table::
   :header-rows: 1

   * - Region
     - Instances
     - Place
   * - ``passthrough_south``, ``_north``
     - ``u_passthrough_south``, ``_north``
     - the pass-through span over the whole strip
   * - ``passthrough_spine``
     - ``u_passthrough_spine``
     - the pass-through span, a band in the middle of the spine
   * - ``south_station_k``
     - ``u_south_station_k``
     - south strip, across the pins of column k, east of the pass-through span in column 2
   * - ``reset_spine``
     - ``u_core_reset_sync``, ``u_reset_spine``
     - 6.048 x 1.62 um below the spine's pass-through band, at the middle channel
   * - ``reset_column_k``
     - ``u_reset_column_k``
     - 6.048 x 1.62 um in the spine between the ``rst_n`` pins of slices 2k and 2k + 1, above the middle bands
   * - ``spine_column_k``
     - ``u_spine_station_k``, ``u_grant_column_k``, ``u_register_column_k``
     - a band across column k in the middle of the spine, west of the readback group, as tall as its cells need
   * - ``gather_2k``, ``merge_column_k``, ``gather_2k+1``
     - ``u_gather_2k``, ``u_merge_column_k``, ``u_gather_2k+1``
     - the readback group between the readback pins of column k's slices, over the spine's height
   * - ``spine_west``
     - ``u_apb``, ``u_apb_core``, ``u_reg_fabric``, ``u_apb_reset_sync``, ``u_core_flag_sync``
     - west end of the spine beside the APB pins
   * - ``spine_east``
     - ``u_axis_out``
     - east end of the spine beside the ``axis_*`` pins

Each buffer that the flow puts on a port joins the region of the station it
feeds or is fed by, at the point of the region nearest its pin, before
global placement (``pre_place.tcl``). The instances are matched by name, so
the synthesis keeps the hierarchy of the top. ``u_grant_input`` and the
second reset stages of the west and east ends have no region, and the placer
puts them by their connections.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Order
   * - South
     - ``smpN_*`` and ``symN_*`` of ports 2k and 2k + 1 under column k
     - M5
     - port order from west to east, names in order within a port and bits from 0 up, spread over the column's width
   * - South, middle
     - ``rst_n``, ``clk``
     - M5
     - in the middle channel, ``clk`` at the middle of the die
   * - South, column 2
     - ``pt_in``
     - M5
     - 0.192 um apart over the pass-through span, bit 0 at the west
   * - North
     - ``pt_out``
     - M5
     - each bit straight above the same bit of ``pt_in``
   * - West
     - ``map_*``, then ``pclk``, ``presetn`` and ``apb_*``, then ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - M4
     - groups from south to north, names in order within a group, centred on the spine
   * - East
     - ``axis_*``
     - M4
     - centred on the spine

The side pins are 0.192 um apart, or closer if the spine is short (its height
divided by 180). Every pin is placed by the floorplan script on a track of its
layer, so the flow's pin placer finds nothing left to place. The script stops
if a port is left without a pin.

Bus plan
--------

This is the first draft. The north-row buses cross their column's south slice
on M7, above the slice's M1 to M5. In the spine, the buses that run east and
west use M6 and M4, and the short drops into the slice pins use M5. The last
column is the worst slack over all eight slices and the four flat runs
(func and shift at SS and FF) of the flat timing of runs verden_sca-p10 and
slice-r15, the signed-off slice in every copy
(``runs/flat-verden_sca-p10-slice-r15.txt``), by the slice's port groups; negative
figures are misses.

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Stations
     - Route
     - Cycles
     - Worst slack, setup / hold, ps
   * - Samples and symbols of port 2k
     - 86
     - ``u_south_station_k``, ``u_spine_station_k``
     - south pins into the strip, north over ``u_slice2k`` on M7, then down into the slice's pins at the spine's south side
     - 2 to the slice input register
     - 294.5 / 48.2 (group stream, both ports)
   * - Samples and symbols of port 2k + 1
     - 86
     - ``u_south_station_k``, ``u_spine_station_k``
     - as for port 2k, then across the spine into ``u_slice2k+1`` at its north side
     - 2
     - as above
   * - Pass-through
     - 257
     - ``u_passthrough_south``, ``_spine``, ``_north``
     - straight north over ``u_slice4`` and ``u_slice5`` on M7 in the span, with M6 for the short jogs, south pins to north pins
     - 3
     - not among the ten worst setup paths of any flat run; hold from ``u_passthrough_south`` to ``u_passthrough_spine`` holds +2.9 ps at SS and misses by up to 16.2 ps at FF (shift)
   * - MAP grants
     - 66 in, 1 out
     - ``u_grant_input``, ``u_grant_column_k``
     - west pins, then east along the spine
     - 2 to the slice input register
     - 346.5 / 70.2 (group grant); the chip's ``map_valid`` and ``map_data`` inputs into ``u_grant_input`` miss setup by up to 24.3 ps at SS
   * - Register requests and answers
     - 48 out and 33 back for each slice
     - ``u_apb``, ``u_apb_core``, ``u_reg_fabric``, ``u_register_column_k``
     - west end of the spine, then along it to each column
     - as in the Top level section
     - requests 417.2 / 59.8, answers 146.8 / 61.4
   * - Readback
     - 70 and a ready for each slice
     - ``u_gather_j``, ``u_merge``, ``u_axis_out``
     - from each slice into the spine band of its column, along the spine to the middle and to the east pins
     - as in the Top level section
     - data 492.4 / 26.6, ready 175.2 / 69.9
   * - Scan chains 0 to 3
     - 4
     - none
     - through the slices in order 0 to 7, hop by hop along the spine
     - not timed in functional mode
     - scan outputs 94.5 / 99.7; test inputs 33.2 / 32.6; inside ``u_gather_3`` the top's own hops miss hold by up to 17.7 ps at FF

Pass-through span
~~~~~~~~~~~~~~~~~

Over a slice the top has M6 (horizontal) and M7 (vertical) alone, since the
slice's abstract blocks M1 to M5 and the grid holds M8 and M9. The 257
pass-through bits therefore cross both rows of slices on M7. They get a
span of their own at the west end of column 2, from 0.864 um inside the
slice's west edge (x = 380.592 um) to x = 429.936 um:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Pitch of one bit
     - 0.192 um, the least common multiple of the M5 pitch (0.048 um, 4 tracks) and the M7 pitch (0.064 um, 3 tracks)
   * - Span
     - 257 x 0.192 = 49.344 um
   * - M7 tracks in the span
     - 49.344 / 0.064 = 771, of which 655 are left after the 15% that global route holds back
   * - M7 tracks used by the pass-through
     - 257, one in three of all and 39% of those left
   * - M7 tracks used by the sample and symbol buses
     - none in the span, since the pins of column 2 start 1 um east of it

``pt_in`` and ``pt_out`` stand on M5 tracks at the same pitch, each bit
straight below and above its M7 run, and the three station regions fill the
span, so that no bit runs along a strip or the spine. Column 2's own pins and
its spine band start east of the span. The column's other M7 traffic (172
bits of ports 4 and 5) keeps to x = 430.9 to 556.3 um. The middle channel
carries only ``clk`` and ``rst_n``.

Two stages of the core reset pipeline carry ``rst_n`` from the middle of the
spine to every column, as the Top level section describes. In the flat run of
runs verden_sca-p10 and slice-r15 the slices' reset inputs keep 165.6 ps of
setup (group reset, func at SS) and 65.4 ps of hold; run verden_sca-p6
missed setup by 34.1 ps.

Clock plan
----------

``clk`` enters at the middle of the south edge. A ``BUFx16f`` at the pin
drives the middle channel, which has no rows, up to the root at the middle
of the spine. From the root a trunk runs each way along the spine to a
buffer midway between two columns, which feeds the taps of those two
columns, so every tap is 189 + 95 um of trunk from the root. The trunk is
repeated every 60 um (``CTS_BUF_DISTANCE``). Every register and clock gate
in the spine joins the tap of the nearest column.

Each strip has a tap of its own. The south tap stands beside the buffer at
the pin and is fed from it, and from there a row of column taps runs along
the strip as the spine's does, since one tree across the whole strip
spread its registers over 160 ps in a trial of run verden_sca-p7. The north tap stands at the foot of the
north strip above the middle channel and is fed from the root. The north
strip holds only the pass-through station in its span. Before these taps,
the strip stations hung on their column's tap, and the tree builder reached
them across a slice: in the second trial of run
verden_sca-p7 the south pass-through station came about 70 ps after the
spine and the north one about 250 ps before it.

The tree builder builds only below the nine taps (four in the spine, four
in the south strip and one in the north) and below the clock gates
(``-clk_nets``), with clusters of 20 within 30 um and buffers every 60 um.
Left without that list, it buffered the trunk's branches again.

Latency is then set in this order (``cts.tcl``):

#. Column delay. A slice's registers can be no earlier than its column's
   tap plus its clock buffer (35 ps) and its insertion. Where the spine's
   ungated registers come earlier than that, each column gets a chain of
   ``BUFx12`` stages between its tap and its tree (``sca_column_delay``).
   A column whose tree is faster than the slowest column's gets the stages
   that make up the difference, so that paths between columns see little
   skew.
#. Strip delay. Each strip gets a chain of its own between its tap and its
   tree, so that its registers come ``SCA_STRIP_LEAD`` (40 ps) before the
   spine's ungated mean (``sca_strip_delay``). The strip stations take the
   port inputs, whose earliest arrival counts from the mean while the capture
   clock is late-derated, and at SS that wants them about 30 ps early. Their
   hops into the spine hold against the spine's late clock, which allows
   about 50 ps.
#. Clock gates. The gates are hung at the ungated registers' mean as in the
   slice (``flow/lib/clock_balance.tcl``). The gates of the strip stations
   are then hung again on their own strip's tree at the strip's mean, and a
   gate of the spine that was hung on a strip's tree goes back to the
   spine's (``sca_strip_gates``). Such a gate would drive its registers
   across a slice.
#. Slices. The slices' clock pins leave the net before the tree is built
   (``pre_cts.tcl``). Afterwards each slice's pin hangs on a ``BUFx12`` of
   its own beside the pin, fed from the spine's trunk or tree net whose
   latency plus the buffer and the slice's insertion meets the mean latency
   of the ungated top registers that face the slice (those that launch into
   its inputs or capture its outputs, as ``make targets-top`` finds them).
   The insertion is the slice's mean register latency less its clock entry,
   from the slice's own clock record at SS.
#. Facing gates. Most registers that face a slice sit behind gates of their
   own (a gather's word gate, a column's request and answer gates, a
   station's sample and symbol gates). Each such gate is moved on the spine's
   tree so that its registers meet the mean of the slices it faces
   (``sca_facing_gates``, three passes).

The facing registers of a slice are compared with the slice's registers
through the flow's lines ``FLW-0978``, every register against the bar of
30 ps.

The strip lead holds the port inputs' hold but puts the strip stations
outside the window in which sign-off's ``clocks`` check holds the registers
on port paths (5% of the period from the mean register latency at every
corner). On run verden_sca-p10's final layout they came 40 to 136 ps
before the mean at SS, since the routed trees also came earlier than the
tree stage's placement estimate. The ECO stage therefore ends the latency
plan on the routed extraction: the port registers of each clock net that
come more than 25 ps before the mean at SS get a chain of ``BUFx4`` stages
of their own (``sca_port_latency`` in ``flow/clock_eco.tcl``,
``SCA_PORT_REGISTERS`` and ``SCA_ECO_PORT_LATENCY``), and the port inputs
then take their hold from the stage's hold repair, which runs up to twice
(``SCA_ECO_HOLD_ROUNDS``). On run p10's route, before routing, 149 stages
left no port register outside the window at SS or FF
(``runs/verden_sca-p10-port-latency.rst``). Routed and signed off in run
verden_sca-p11 after a second round of the stage, the port window passes
at SS, TT and FF (``runs/verden_sca-p11.rst``).

The stage runs in two rounds at the top (``SCA_ECO_ROUNDS``). The hold
that a round buys on the port inputs is timed on wires that are not yet
routed, and on run p10's route it came out 29 ps short once routed (-21.1
ps at SS after an 8 ps margin); the second round repairs on the first
round's extraction and routes every signal net again from the guides, as
the first does. Only the first round takes the clock pins of the registers, clock gates and macros to
70 ps at SS or less (``SCA_ECO_CLOCK_SLEW``): a leaf driver goes to the
centroid of its loads, or takes twice the drive where it stands there
already.

``pclk`` enters on the west edge beside the APB pins and clocks only the APB
half of the crossing at the west end of the spine.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, spacing, pitch (um)
   * - M1, M2
     - rails on every row of the strips and the spine
     - 0.018, pitch 0.54
   * - M5
     - straps over the rows
     - 0.12, 0.072, 5.4
   * - M8
     - one pair in the middle of each strip, and pairs over each row of slices and over the spine, at most 10.8 apart
     - 1.6, 0.8 (strips 1.2, 0.6)
   * - M9
     - straps over the whole die, the top's supply pins
     - 1.6, 0.8, 10.8

Via stacks join M2 to M5, M5 to M8 and M8 to M9. The stacks from M8 land both
on the top's own M5 straps and on each slice's M5 supply straps, which are the
slice's supply pins. M6 and M7 carry signals apart from these stacks. The
default via arrays above M6 break the cut spacing, so the M5 to M8 stacks use a
cut pitch of 0.078 um and the M8 to M9 vias one of 0.114 um. The platform gives
M8 and M9 no resistance, which stops the drop analysis, so every stage of the
flow sets it to 8.4e-3 and 8.9e-3, in the units of the platform's other layers.

The die is fed from a bump array of 16 um pads on an 80 um pitch, VDD and VSS
alternating as on a chessboard, centred on the die (9 x 4 bumps, 18 on each
net). Each bump feeds the M9 straps of its net under its pad, at three points
5 um apart on each strap. ``make bumps-top`` writes these feed points from the
floorplan into ``signoff/verden_sca.bumps.toml``, which sign-off reads as the
power sources.

The IR drop share of the top is 2% of the supply. With the slice's own 1% the
drop from the bumps to any cell stays within 3%.

Budgets at the slice ports
--------------------------

The slice registers every input and drives every output from a register. Its
constraints give each port a budget against the mean clock arrival at the
slice's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Slice budget
     - Top side
   * - ``smp_*``, ``sym_*``
     - input, 300 ps latest, 0 ps earliest
     - ``u_spine_station_k`` in the band of the column
   * - ``grant_*``
     - input, 300 ps latest, 0 ps earliest
     - ``u_grant_column_k``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_strb``
     - input, 300 ps latest, 0 ps earliest
     - ``u_register_column_k``
   * - ``reg_ack``, ``reg_rdata``
     - output, 300 ps left to the top
     - ``u_register_column_k``
   * - ``rb_valid``, ``rb_data``, ``rb_last``, ``rb_user``
     - output, 300 ps left to the top
     - ``u_gather_j``
   * - ``rb_ready``
     - input, 300 ps latest, 0 ps earliest
     - ``u_gather_j``
   * - ``rst_n``
     - input, 300 ps latest, 0 ps earliest
     - ``u_reset_column_k``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 300 ps each way
     - port buffers and the previous slice's chain

Each top register on these paths sits in its column's spine band, at most
about half the spine height from the slice pins. Sign-off reads the slice
through its Liberty view, whose arcs at each pin carry the slice's own share
as built, so that it times whole paths. The top's flow reads a budget view
instead (``flow/verden_sca/budget_view.tcl``): the same Liberty with each
budgeted port's arc made no looser than its budget, counted from the slice's
mean register latency at that corner, so that placement, the tree's repair
and the ECO repair the top's side of each slice pin against the budget in all
eight placements. The scan groups keep the slice's arcs but for the early
budget of ``scan_in``, since their late budgets cannot both hold on a hop from
one slice's ``scan_out`` to the next slice's ``scan_in``, and the chip's
``scan_in`` pins arrive 470 ps after the mean edge by the top's constraints.

Constraints
-----------

The constraints are in ps and fF. There are two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``, ``test_mode``
   * - ``func``
     - 941 ps
     - 10 ns
     - 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1

Both modes use 28 ps of setup and 8 ps of hold uncertainty, a BUFx4 as the
driver of every input, 5 fF on every output and 5% derates, early and late, on
cells and nets. The top holds no cell with only a typical view, so it needs no
further derate. Every port budget counts from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` budget (ps)
   * - ``smp*``
     - ``clk``
     - input 380
   * - ``sym*``
     - ``clk``
     - input 420
   * - ``pt_in``, ``pt_out``
     - ``clk``
     - input 330, output 330
   * - ``map_*``
     - ``clk``
     - input 470, output 470
   * - ``axis_*``
     - ``clk``
     - input 470, output 470
   * - ``apb_*``
     - ``pclk``
     - input 4,000, output 4,000
   * - ``scan_en``, ``test_mode``, ``scan_in[4:0]``, ``scan_out[4:0]``
     - ``clk``
     - input 470, output 470
   * - ``scan_in[5]``, ``scan_out[5]``
     - ``pclk``
     - input 4,000, output 4,000

In ``shift`` every input and output has 4,000 ps on its own clock. The
earliest arrival of every budget is 0 ps.

The exceptions are few:

- ``rst_n`` and ``presetn`` assert asynchronously. In ``func`` their paths to
  the reset synchronizers are bounded to one ``clk`` period, without a hold
  check. In ``shift`` the synchronizers pass the pins through and the pins are
  timed as inputs.
- Every path between ``clk`` and ``pclk`` is bounded to one ``clk`` period,
  without a hold check, in both modes. This keeps the held data of the APB
  crossing ahead of its synchronized request and acknowledge.
- The flow reads the ``func`` constraints with ``scan_en`` live (the variable
  ``SCAN_EN_FREE``), so that the scan paths are timed and get hold repair.

Flow
----

The top runs in ORFS with the platform asap7, from the project's makefile
fragment ``flow/verden_sca/verden_sca.mk``. Each stage keeps its database, and
a stage runs again only when the hash of its inputs changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Does
   * - ``slice-views``
     - the slice's LEF and its Liberty at the slow, typical and fast corners, from the slice after its tree, and the budget views of each corner for the flow
   * - ``slice-final``
     - the same views and the GDS of the routed slice, for sign-off, the GDS merge and flat timing, and the budget views for the flow
   * - ``synth-top``
     - synthesis with the slice as a black box
   * - ``floorplan-top``
     - die, slices, scan flops, pins, regions, taps and grid
   * - ``place-top``
     - global placement, the scan chains, resizing and detailed placement
   * - ``cts-top``
     - the clock tree, the slices' clock buffers, the SDC read again and repair
   * - ``grt-top``, ``route-top``, ``eco-top``, ``finish-top``
     - global route with repair of design, setup and hold on its parasitics (overflow, if any, left to the detailed router), detailed route and fill cells, the ECO on the routed database (``flow/eco.tcl``: repair of design, setup and hold on the routed extraction with ``test_mode`` freed for ``repair_design``, a hold repair in the shift mode in a session of its own, and an incremental detailed route with the tree's non-default rules taken off), density fill, final report and the merged GDS
   * - ``bumps-top``
     - the power sources of the bump array for sign-off
   * - ``report-top``
     - cells, utilization of the strips, the spine and each region, scan hops, and slack at both corners
   * - ``early-top``
     - sign-off's early checks on the placed database

The slice views are written in one session for each corner, so that no corner
takes another's delays. They are written from the slice's constraints read
without their driving cell, which would otherwise count into every arc.
Synthesis takes the slice's ports from its slow Liberty view, so none of the
slice's RTL is read at the top.

.. list-table::
   :header-rows: 1

   * - Script
     - Stage
     - Content
   * - ``setup.tcl``
     - before the floorplan
     - slice size from its master, die, core, channels, strips and spine
   * - ``floorplan.tcl``
     - after the floorplan
     - slice placement, scan flops, pins, station regions
   * - ``pdn.tcl``
     - grid
     - the power grid above
   * - ``pre_place.tcl``
     - before global placement
     - the ``scan_en`` buffer, the flow's port buffers into their station regions
   * - ``place.tcl``
     - after global placement
     - buffers of the ports that the flow leaves out, scan chains 4 and 5
   * - ``rc.tcl``
     - every stage
     - the platform's layer resistance and capacitance, with M8 and M9
   * - ``abstract.tcl``
     - ``slice-views``, ``slice-final``
     - one corner's slice views
   * - ``pre_cts.tcl``, ``trunk.tcl``, ``slice_clock.tcl``, ``cts.tcl``
     - clock tree
     - the slices' clock pins off the net, the station regions removed, the trunk, the strip taps and the tree's list of nets, the column and strip delays, the gates hung at the mean and the strip gates on their strip, the slices' clock buffers, the facing gates, the SDC, repair
   * - ``repair.tcl``
     - clock tree, global route
     - setup repair (1,000 iterations after the tree, 600 at global route), then hold repair (20 passes of at most 3,000 iterations after the tree, one pass stopped at 2% of the instances in buffers at global route), and the worst endpoints of each
   * - ``pre_grt.tcl``
     - global route
     - layer adjustment, the bounded repair of ``repair.tcl``
   * - ``check_placement.tcl``
     - detailed placement, clock tree, global route, fill cells, ECO
     - reports check_placement's internal error on the top's rows (below) instead of stopping; buffers that lie in a region (but a spine band) join its group
   * - ``bumps.tcl``
     - ``bumps-top``
     - the bump array's feed points
   * - ``report.tcl``
     - ``report-top``
     - the report of the placed top
   * - ``libraries.tcl``
     - ``slice-views``, ``report-top``
     - the kit's Liberty of one corner

Every flop becomes a scan flop except the reset synchronizers and the first
stages of the clock-domain synchronizers. After global placement the flops are
stitched by place into one chain on ``clk`` (``scan_in[4]``) and one on
``pclk`` (``scan_in[5]``). A chain starts and ends at the west pins. It runs east
along the south strip and back west through the spine, with a detour through
the north strip where the spine passes below its flops. The hops between these
parts are about a slice's height long and are left to the repair after
placement.

Known tool faults
-----------------

- The placement improver (DPL-0400) and ``check_placement`` (an index error,
  ``vector::_M_range_check``) stop with internal errors on the top, whose rows
  exist only in the strips and the spine. The improver is off
  (``ENABLE_DPO = 0``), and the check's internal error is reported as a
  warning, while any other error still stops the stage. Legalization itself
  places every cell on a row. Sign-off judges the final placement.
- The station regions are removed before the clock tree. The tree builder and
  the repairs add buffers that join no group, and the legalizer keeps such
  cells out of every region (DPL-0036 on two clock buffers of ``u_axis_out``).

Open items
----------

- ``scan_in[0..3]`` enter ``u_slice0``'s chains straight from the west pins,
  so the port's 470 ps and the slice's own path to its first scan flop meet
  with no top register between them; flat timing of run verden_sca-p6 reads
  -151.9 ps there.
- The top is built against views of the slice after its tree, with placement
  parasitics, so that it need not wait for the slice's routing. Sign-off reads
  the routed slice's views, and the difference shows as slack there.
- Clock-gate enables that come straight from a port (``axis_tready`` into the
  gates of ``u_axis_out``) meet the gate's early clock and its 60 to 80 ps
  setup, and were the worst setup paths after the first tree.
- ``u_axis_out`` sits at the east end of the spine. In run verden_sca-p7's
  trial ``t2s`` it was clocked 176 ps after the register that the port
  budgets count from (late against early), and its ``axis_tready`` input
  missed hold by 116.6 ps,
  which the repair can't delay, since the same D pin ends register paths
  that miss setup.
- The worst setup after the tree in the trials on run slice-r12's views
  (-139.9 ps in ``t6``) runs from ``u_core_reset_sync`` at the west end of
  the spine through six buffers to ``u_axis_out/axis_tvalid`` at the east
  end, some 950 ps of data path in one cycle.
- With global-route parasitics the south stations' port inputs miss hold by
  up to 146 ps after the setup repair (``t6``), against 48.5 ps on
  placement parasitics after the tree. The cause was not traced.
