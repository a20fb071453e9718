Top placement on the placed slice's views
=========================================

The top ``verden_sca`` was taken through global placement
(``make place-top`` then ``make report-top``, with ``SLICE_VIEW_SOURCE`` set to
a copy of the slice's placed database) on the top RTL of commit c6f7451. The
slice views (``make slice-views``) came from the placed database of run
slice-r1, the 179.712 x 159.840 um outline, because that copy was taken before
run slice-r5 finished. The die is 756.432 x 378.270 um, with channels of
11.664 um, strips of 4.32 um and a spine of 47.79 um. The slice of run
slice-r5 (170.640 x 146.880 um) gives a smaller die, and the top has not been
placed on it yet. Timing is at SS in ``func`` with placement
parasitics and ideal clocks, 5% derates and 28 ps of setup uncertainty. Hold is
read at SS and FF.

Cause and fix
-------------

The first placement, on a development slice and the first merge, read
``WNS -680 ps``. Most endpoints were at the development slice's pins and not
real, but two groups were. The 8:1 select of 128-bit beats spanned the spine
in one cycle (``u_merge``, -376 ps), and the stream output register was not
held at the east edge (``axis_*`` outputs, -150 ps). The merge became a
registered eastbound beat bus with one stage per column, and placement regions
now hold the merge stages at their columns, the stream output at the east end
and the APB side at the west end.

.. list-table::
   :header-rows: 1

   * - Figure
     - First merge, development slice
     - Column merge, slice-r1 views
   * - Setup WNS at SS
     - -680.4 ps
     - +18.3 ps
   * - Setup TNS at SS
     - -113,924 ps
     - 0
   * - Hold WNS at SS / FF
     - +20.4 / +5.1 ps
     - +20.9 / +5.3 ps
   * - Top cells (logic cells)
     - 27,222 (17,556)
     - 27,502 (19,284)
   * - Top standard-cell area (strips, spine and cells over the rows)
     - not read
     - 4,505 um2

Lines from ``placement_report.log``::

   timing func setup slow wns_ps 18.3 tns_ps 0.0 failing 0
   timing func hold fast wns_ps 5.3 tns_ps 0.0 failing 0
   group func u_merge_column_0->u_merge_column_1 worst_ps 131.9 paths 51
   spine          21826     3748.4    35211.9  10.6%

The worst path is a scan input into a south station, and the merge stages
now keep more than 127 ps.

Not checked
-----------

* At global placement 991 cells stand over the south row of slices and 263
  over the north row. Detailed placement, which would move them off the
  macros, was not run on the top yet.
* The views come from the slice's placed database, without its clock tree, so
  the port timing at the slice pins rests on ideal clocks on both sides.
* No clock tree, routing, IR drop or flat timing has been run at the top.
