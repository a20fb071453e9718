Slice run 1: first placement of the whole slice
================================================

The first run took ``sca_slice`` from RTL through detailed placement with
``make place-slice``, on the RTL of commit 7756466 and the spectrum files that
were in the checkout at 10:16 (not yet committed). The outline was 179.712 x
159.84 um (core 179.28 x 159.30 um), sized from that synthesis for 53%.
Timing comes from ``make timing-slice`` at SS with scan flops and clock gates,
5% derates, 10% on the SRAMs and 28 ps of setup uncertainty, clocks ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement (3_3)
     - Placed (3_place)
   * - Setup WNS, flow constraints (scan_en free)
     - -49.0 ps
     - +10.2 ps
   * - Setup WNS, functional mode
     - +22.2 ps
     - +42.2 ps
   * - Setup TNS, flow constraints
     - -1,069 ps (22 endpoints)
     - 0
   * - Hold WNS at FF, ideal clocks
     - -6.9 ps (235 endpoints)
     - -7.0 ps (235 endpoints)
   * - Cells (logic cells)
     - 74,083 (62,250)
     - 75,642 (63,673)
   * - Design area (cells, taps, macros)
     - 14,795 um2
     - 14,772 um2

All 22 failing endpoints at global placement were the SE pins of one FFT
delay line, reached from ``scan_en`` before the port was buffered. Resizing
at placement buffered the net and they passed. The placer's congestion
estimate stopped at 1.18 without reaching its target.

What it decided
---------------

* The placed netlist held 6,323 tie cells, against 52 in synthesis. They drive
  constant inputs of the FFT adder trees (majority and XNOR gates in
  ``sca_fft_csa`` under the twiddle multipliers and the power squarer), which
  kept module boundaries had hidden from constant propagation. A synthesis
  with ``SYNTH_OPT_HIER = 1`` on a checkout of about 10:53 gave 60,925 cells
  and 12,538 um2, against 68,939 cells and 13,793 um2 without it on one of
  about 10:56 (the two differ by 41 flip-flops of RTL change). Run 2 set
  ``SYNTH_OPT_HIER = 1`` and a smaller outline.
* Placement grew the standard-cell area by 12.6% over synthesis (scan flops,
  buffers, split ties, taps). The outline of run 2 uses that factor.
