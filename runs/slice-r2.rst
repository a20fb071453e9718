Slice run 2: constants across modules, outline for 53%
=======================================================

Run 2 repeats run 1 with ``SYNTH_OPT_HIER = 1`` and an outline of 170.640 x
151.200 um (core 170.208 x 150.660 um). It was started by ``make
timing-slice`` at 12:13, on commit 22269e4 with the slice RTL of the checkout
at that time, and ran from synthesis through detailed placement. Timing comes
from ``make timing-slice`` at SS with scan flops and clock gates, 5% derates,
10% on the SRAMs and 28 ps of setup uncertainty, clocks ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement (3_3)
     - Placed (3_place)
   * - Setup WNS, flow constraints and functional mode
     - -4.2 ps (3 endpoints)
     - +5.0 ps
   * - Setup TNS
     - -8.7 ps
     - 0
   * - Hold WNS at FF, ideal clocks
     - -6.8 ps (210 endpoints)
     - -6.7 ps (214 endpoints)
   * - Worst input, setup slack at SS
     - 91.8 ps
     - 97.1 ps
   * - Latest output at SS, from the ideal edge
     - 340.9 ps
     - 335.5 ps
   * - Earliest output at FF, from the ideal edge
     - 66.3 ps
     - 66.1 ps

The three endpoints that missed at global placement were SRAM address pins of
bank 0, reached from the window reader's head pointer
(``u_capture/u_reader/head[0]`` to ``g_bank[0].u_bank/u_macro/addr_in[7]``).

.. list-table::
   :header-rows: 1

   * - Cells at placement
     - Count
   * - all
     - 62,480
   * - logic cells (no buffers, ties, taps)
     - 56,930
   * - scan flops
     - 9,448
   * - clock gates
     - 102
   * - buffers, ties, taps
     - 2,107, 392, 3,042
   * - RVT, LVT (logic, flops, buffers, gates)
     - 39,293, 19,744

The floorplan check (``flow/sca_slice/report.tcl`` and
``scripts/check_floorplan.py``, run by hand with the commands of ``make
check-slice``) passed every check at 51.55% utilization: 8,940.1 um2
of cells, 88.7 um2 of taps and 4,190.0 um2 of macros over 25,643.5 um2.

What it decided
---------------

* Synthesis gave 12,514.0 um2, of which 8,411.0 um2 are standard cells. The
  placed cells are 6.3% larger (scan flops and buffers). Run 3 sizes the core
  by that factor for 53%: (8,411.0 x 1.063 + 88.7 + 4,190.0) / 0.53 =
  24,941 um2, so the die height falls to 146.88 um.
* With constants crossing module boundaries, the placed netlist held 392 tie
  cells against 6,323 in run 1, and the standard cells of synthesis fell from
  9,399 to 8,411 um2. The RTL also changed between the two runs.
* The early sign-off of this database failed on ``signoff/sca_slice.toml``
  because the file names no mode and no SDC. With a scratch configuration in
  the build folder that includes it and adds the two modes and a port budget
  (0 to 300 ps both ways), the early run passed lock, taps, sdc (20 of 20),
  constrained (19 of 19) and exceptions (3 of 3).
