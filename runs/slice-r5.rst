Slice runs 3 to 5: outline for 53%, current state
==================================================

Run 3 (``make ci-flow`` at 12:44) kept run 2's synthesis and placed it in the
smaller outline that run 2 gave: a die of 170.640 x 146.880 um and a core of
170.208 x 146.340 um. Its floorplan check passed at 53.09% (8,947.6 um2 of
cells, 86.3 um2 of taps, 4,190.0 um2 of macros). It was not timed before run 4
replaced it.

Run 4 started when ``make timing-slice`` found new slice RTL (commit 8060458),
and ran from synthesis through placement in the same outline. Run 5 started
the same way from ``make ci-flow`` at 13:31 and gave the same timing. The
build folder holds run 5.

.. list-table::
   :header-rows: 1

   * - Figure, run 5
     - Global placement (3_3)
     - Placed (3_place)
   * - Setup WNS, flow constraints and functional mode
     - +16.3 ps
     - +13.1 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS at FF, functional mode, ideal clocks
     - -6.9 ps (229 endpoints)
     - -6.8 ps (234 endpoints)
   * - Cells
     - 62,118
     - 62,118
   * - Design area (cells, taps, macros)
     - 13,192 um2
     - 13,192 um2

* ``make ci-flow`` took 20 minutes: synthesis 3.5, floorplan 1.4, first
  placement and stitching 0.8, global placement 7.3, resizing 2.8 and
  detailed placement 2.8, and the checks. Every check passed, at 52.96%, and
  the check failed on both prepared bad reports.
* ``make early-slice`` ended SIGNOFF PARTIAL with lock, taps, sdc,
  constrained and exceptions passed, on ``signoff/sca_slice.toml`` as it now
  stands with both modes and the port budgets.
* The placer's congestion estimate ended at 1.16 without reaching its target.

What it decided
---------------

The outline of 170.640 x 146.880 um stays for the clock and routing stages
unless the RTL grows by more than the 1.5 points that the check allows.
