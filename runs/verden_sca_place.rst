Top placement on the placed slice's views
=========================================

The top ``verden_sca`` was taken through global placement on the top RTL of
commit c6f7451, with ``PLACE_DENSITY`` 0.55 in ``flow/verden_sca/config.mk``
(the commit holds 0.60). The commands were::

   make slice-views place-top report-top image-top NUM_CORES=8 \
     TOP_WORK=build/merge/verden_sca \
     SLICE_VIEW_SOURCE=build/merge/slice_source/3_place.odb

The slice views came from a copy of the slice's placed database of run
slice-r1 (sha256 a4a9bac5...), the 179.712 x 159.840 um outline, taken before
the slice was run again. The die is 756.432 x 378.270 um, with channels of
11.664 um, strips of 4.32 um and a spine of 47.79 um. The slice of run
slice-r5 gives a smaller die, and the top has not been placed on it. Timing is
the ``report-top`` reading at SS in ``func``, with placement parasitics, ideal
clocks, 5% derates and 28 ps of setup uncertainty.

Cause and fix
-------------

On a development slice the first merge read ``WNS -680 ps``. Most endpoints
were at the development slice's pins, but two groups were real. The 8:1
select of 128-bit beats spanned the spine in one cycle (``u_merge``, -376 ps),
and the stream output register was not held at the east edge (``axis_*``
outputs, -150 ps). The same RTL and flow on the views of this run still
missed by 221 ps.

The merge is now a registered eastbound beat bus with one stage per column and
a skid register at each hop, described in the top level's unit document. The
floorplan gives each column a readback group between its two slices' readback
pins: the gather of the south port, the merge stage and the gather of the
north port, one region each across the spine. The stream output has a region
at the east end beside the ``axis_*`` pins, and the APB slave, the crossing
and the fabric one at the west end.

Two flow changes came with it. The rebuffer of timing-driven placement aborted
on the ``scan_en`` net (RSZ-2008, "wire step options empty"), so
``pre_place.tcl`` buffers that port itself and keeps its nets untouched until
``place.tcl`` releases them. Left unbuffered, the net made placement diverge.
The run used a placement density of 0.55 instead of 0.50, after the trials
listed under Not checked.

.. list-table::
   :header-rows: 1

   * - Figure
     - First merge, development slice
     - First merge, slice-r1 views
     - Column merge, slice-r1 views
   * - Setup WNS at SS
     - -680.4 ps
     - -220.8 ps
     - +18.6 ps
   * - Setup TNS at SS, failing endpoints
     - -113,924 ps, 477
     - -11,404 ps, 160
     - 0, 0
   * - Hold WNS at SS / FF
     - +20.4 / +5.1 ps
     - +20.7 / +5.2 ps
     - +20.7 / +5.3 ps
   * - Top cells (logic cells, flip-flops)
     - 27,222 (17,556, 7,790)
     - 27,084 (17,556, 7,790)
     - 27,474 (19,220, 8,277)
   * - Global placement
     - converged at iteration 1,561
     - converged at iteration 1,444
     - diverged, snapshot at overflow 0.195

The first column is the run in ``build/verden_sca``. The second ran the RTL
and flow of commit 22269e4 on the same views (``make place-top report-top``
in ``build/merge/before_root``, ``NUM_CORES=4``). Its misses were the merge
(-220.8 ps, 46 endpoints), the stream outputs (-210.4 ps, 80), the gathers
into the merge (down to -155.6 ps) and ``map_ready`` (-31.2 ps).

Worst paths of the last run, by start and end group, from the 200 worst
endpoints:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst slack
   * - ``scan_in[4]`` into a south station (scan input budget)
     - +18.6 ps
   * - register column 3 back to the fabric, 33 endpoints
     - +19.2 ps
   * - crossing to register column 3, 47 endpoints
     - +68.3 ps
   * - merge stage 0 pop into gather 3
     - +83.9 ps
   * - reset synchronizer to ``axis_tvalid``
     - +85.0 ps
   * - merge stage 2 to merge stage 3, 68 endpoints
     - +86.3 ps
   * - grant input to grant column 3, 30 endpoints
     - +98.2 ps
   * - other merge stage to gather pops
     - +111.0 ps and more

No path of the other bus hops, the stream output or the ``axis_*`` pins is
among the 200 worst endpoints.

Run p2 on the slice-r5 views
----------------------------

Run verden_sca-p2 placed the same RTL with the committed flow
(``PLACE_DENSITY`` 0.60) on views of run slice-r5 (170.640 x 146.880 um), with
``make place-top report-top image-top NUM_CORES=4`` in ``build/verden_sca``.
The die is 720.144 x 360.180 um, with a spine of 55.62 um. Global placement
finished at iteration 482, so this reading is from a converged placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - p2
   * - Setup WNS at SS
     - -119.4 ps
   * - Setup TNS at SS, failing endpoints
     - -468.5 ps, 11
   * - Hold WNS at SS / FF
     - +20.4 / +3.3 ps
   * - Top cells (logic cells)
     - 27,602 (19,220)

All 11 failing endpoints are on paths from the west end of the spine to
column 3, about 600 um away, as in the converged run at 0.55 above: the
crossing's held write data into ``u_register_column_3`` (-119.4 ps) and the
grant input into ``u_grant_column_3`` (-107.7 ps, through the column's clock
gate enable). The register fabric and the grant broadcast need a register per
column, as the merge now has. For the grants that stage must add the same
latency to every column, and the samples and symbols must then gain one
station too, which uses the one cycle of margin of the sample path.

Not checked
-----------

* Global placement diverged after its second timing-driven repair and kept
  its snapshot at iteration 283 (overflow 0.195). In that state 999 cells
  stand over the south row of slices and 259 over the north row, most of them
  repair buffers of the station and pass-through buses. Such a placement is
  less spread than a converged one, so the slacks above are optimistic. On
  the same floorplan the flow diverged at 0.60 as well, and trials of the
  placement step alone diverged at 0.50 and converged at 0.55 on the previous
  netlist.
* A converged run at 0.55 with the merge stages above the column bands and the
  gathers inside them read -102.2 ps. Its misses were the crossing to register
  column 3 (-102.2 ps), register column 3 back to the fabric (-23.6 ps), a
  merge stage pop into gather 6 (-20.3 ps) and the grant input to grant column
  3 (-20.0 ps). The readback groups answer the pop. The register and grant
  paths cross three columns in a cycle and stay open.
* The views come from the slice's placed database without its clock tree.
* No detailed placement, clock tree, routing, IR drop or flat timing has been
  run at the top.

The picture of this run, from ``make image-top``, is ``placement.png`` in the
reports folder of ``build/merge/verden_sca``. The picture
``verden_sca_place.png`` beside this record is from run verden_sca-p2.
