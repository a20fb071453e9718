FFT length after the first synthesis
====================================

The plan sets the FFT length after the first synthesis, at 128 or 256 points,
whichever brings the slice nearer 30,000 placed cells.

.. list-table::
   :header-rows: 1

   * - Length
     - Slice cells
     - Source
   * - 256
     - 68,939 synthesized, 75,642 placed (run 1); 60,961 synthesized and
       62,118 placed with constants propagated across modules (run 5)
     - ``make synth-slice`` and ``make place-slice``, runs/slice-r1.rst and
       runs/slice-r5.rst
   * - 128
     - about 58,000 synthesized (estimate, not synthesized)
     - the per-module breakdown of run 5's ``synth_stat.txt``

The 128-point figure is an estimate. The spectrum RTL is written for 256
points, so no 128-point netlist was built. The estimate removes one butterfly
stage (about 400 cells) and half of the delay lines held in flip-flops (about
2,600 of 5,200 cells). The three twiddle multipliers, the power squarer and
the window stay, and they are most of the unit.

Neither length comes near 30,000 cells. The multipliers, which no length
change removes, decide the size, so the FFT keeps 256 points, the plan's length,
and the slice outline follows the measured area at 53% (Physical design of
the slice). The slice stays within the specification's planned size of
60,000 cells, which allows 90,000 in synthesis.
