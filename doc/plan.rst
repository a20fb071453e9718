VERDEN-SCA design plan
======================

VERDEN-SCA is the upstream spectrum capture and burst analyzer of a cable
headend receiver. It watches all eight upstream RF ports at once. For each port
it keeps the last 2,048 samples in a ring and captures windows of that ring
when a MAP grant armed by software comes due. It computes an averaged and a
peak-held 256-point power spectrum of every frame and measures the modulation
error ratio of every burst from the demodulator's equalized symbols. Software
reaches the block over APB, and the results leave on one 128-bit AXI4-Stream to
the chip's DMA.

The block is built in ASAP7 at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C). One
port slice, ``sca_slice``, is hardened once and placed eight times under the
top level ``verden_sca``.

The ports, registers, packets and latencies are specified in the Interface
specification. The units are specified in separate documents:

.. toctree::
   :maxdepth: 1

   interface
   units/capture
   units/spectrum
   units/burst
   units/top
   units/flow
   integration
   budgets
   design_review

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Macros
     - Signal layers
   * - Slice
     - ``sca_slice``
     - 4 ``fakeram_256x64``, 2 ``fakeregfile_64x64``, 2 ``fakeregfile_128x64``, 1 ``fakeram7_256x32``
     - M1 to M5
   * - Top
     - ``verden_sca``
     - 8 slices
     - M1 to M7, with M8 and M9 for power

The planned sizes are those of the built design. Cells are standard cells
without macros, taps and fill. The finished count adds the buffers of the
clock trees and of the timing repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Finished cells
     - Finished cell area
     - Runs
   * - Slice
     - 60,952
     - 67,357
     - 9,714.8 um2
     - slice-r9
   * - Top, own logic
     - 20,958
     - 37,264
     - 5,630.5 um2
     - verden_sca-p6
   * - Chip, eight slices and the top
     - 508,574
     - 576,120
     - 83,349 um2
     - slice-r9, verden_sca-p6

The first estimate, 30,000 placed cells a slice and 14,000 for the top, was
about half of the slice's size and two thirds of the top's. Most of the
slice's cells are in the spectrum unit, whose multipliers are needed at every
FFT length (section Sizing parameter). The sign-off size check takes 60,000
cells for the slice and 28,000 for the top as planned and allows 1.5 times
that in synthesis.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func`` period
     - ``shift`` period
     - Domain
   * - Core
     - ``clk``
     - 941 ps
     - 10 ns
     - the slices and most of the top
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - the APB slave and its half of the register crossing

In ``func`` the constraints hold ``scan_en`` and ``test_mode`` at 0, and in
``shift`` at 1. Uncertainty is 28 ps for setup and 8 ps for hold in both modes.
Setup is signed off at SS and hold at SS and FF, with 5% OCV on cells and nets
and extracted parasitics. The SRAM views are typical only, so their arcs carry
a further 10% derate at sign-off. The SRAM paths are planned with the kit's SS to
TT ratio of about 1.5 instead (325 ps access and 75 ps setup at SS), because a
10% derate understates them. All figures that rest on these abstract SRAM views
are estimates.

The only crossing between the clocks is the APB register access. It is a
four-phase request and acknowledge with held data, so only the request and the
acknowledge are synchronized. Each reset pin is asynchronous at the pin and is
synchronized on entry.

Stage budget
------------

At SS an RVT gate level costs about 42 ps with its wire. A flip-flop's
clock-to-output is about 60 ps and its setup about 25 ps, and the budget keeps
28 ps of uncertainty and 5% derate. That leaves about 780 ps of logic, so a
stage holds about 16 RVT levels (20 levels would need about 1,035 ps). Deeper
stages get LVT cells, and SLVT stays under 25% of the cells at each level.
Multipliers and 64-bit adders are pipelined to this budget.

The bank read path takes one cycle, for the SRAM access (about 325 ps at SS),
the 4:1 bank select and the wire to the register after it. With 75 ps of
register setup and margin this leaves about 400 ps for the select and the wire.
The banks are therefore placed close to the capture logic.

Sample path
-----------

A sample passes five registers and is stored by the bank's clock edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 1
     - south station
     - south strip, below the sample's column
   * - 2
     - spine station
     - spine, beside the slice
   * - 3
     - slice input register
     - slice, at its spine-facing edge
   * - 4
     - packing register (first sample of a word)
     - slice
   * - 5
     - write register
     - slice
   * - 6
     - bank write (first sample of a word)
     - slice

The second sample of a word goes from the input register straight into the
write register, so it is stored at edge 5. The bound of 7 cycles therefore
keeps one cycle of margin. Both rows pass the same two stations. Each port bus
is registered in the south strip, runs north over the south-row slice on M7 and
is registered again in the spine. It then enters its slice from the spine side.

Floorplan
---------

The die is a 2:1 rectangle. From south to north it holds a south strip of top
rows, the south row of four slices (placed R0), the spine, the north row of four
slices (placed MX) and a north strip. Every slice therefore has its pins on the
edge that faces the spine. Column k carries ports 2k (south row) and 2k + 1
(north row), so the south pins stay in port order.

The sizes follow from the slice's measured area. The slice outline is derived
in Physical design of the slice.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Slice macro area
     - 4 x 702.2 + 2 x 234.1 + 2 x 280.9 + 351.1 = 4,190 um2
     -
   * - Slice standard cells
     - 8,384 um2 synthesized, 9,715 um2 finished (67,357 cells)
     - slice-r9
   * - Slice core at 53%
     - 27,067.5 um2 (177.120 x 152.820 um), 51.7% used when finished
     - slice-r9
   * - Slice die
     - 177.552 x 153.360 um
     - slice-r9
   * - Die
     - 747.792 x 373.950 um, channels 11.664 um, spine 56.430 um, strips 4.320 um
     - verden_sca-p6

The first estimate of 3,300 um2 of standard cells (30,000 cells at
0.11 um2) gave a slice of about 126 x 112 um and a die of about 542 x
271 um. The die width is four slices, three channels of at most 12 um and
the two edge margins. Its height is half its width and holds two slices,
the spine and the two strips.

Inside the slice the four capture banks sit along the edge away from the
spine in two mirrored pairs, with their pin edges facing the logic between
them. The FFT delay memories are placed beside the window and the first FFT
stages, and the average and peak memories beside the FFT output. The
burst-quality SRAM is placed near the spine edge with the readback logic.

The ``clk`` pin enters at the middle of the south edge and runs up the centre
channel to the root at the middle of the spine, so no sink is more than about
400 um from the pin. The top builds a trunk each way along the spine with one
tap per column. Each tap drives the two slices' clock pins and the spine and
strip flip-flops of that column. The SRAM clock pins hang on the register
tree.

The slice grid has M1 and M2 rails and M5 straps over the macros, which join
the macros' M4 supply stripes. The slice's supply pins are its M5 straps. The
top grid is M8 and M9 over the top's rails and M5 straps in the spine and the
strips. Via stacks join it to those straps and to the slice straps. M6 and M7
carry signals apart from those stacks. The 3% IR-drop limit is split into 1%
inside the slice and 2% at the top.

Sizing parameter
----------------

The FFT length is 256 points. A 512-point FFT would need 256-word average and
peak memories. The kit's deepest 1R1W macro has 128 words, so 512 points would
exceed the count of nine macros per slice. The choice between 128 and 256
points was made on the slice's cell count after a trial synthesis. At 256
points the slice came to about 61,000 cells, most of them in the multipliers.
A 128-point FFT would save only about 3,000 cells, so the FFT keeps 256 points. The
saving is an estimate, because no 128-point netlist was built. The run record
"FFT length after the first synthesis" has the figures.
