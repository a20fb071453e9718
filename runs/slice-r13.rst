Slice run 13: readback-point SRAM on the west edge, pin tracks clear of the straps
=================================================================================

Run 13 is run slice-r12's synthesized netlist (same RTL, same settings from
the placement on) with two changes to the floorplan
(``flow/sca_slice/floorplan.tcl``), both from run slice-r12's final layout
(``runs/slice-r12.rst``):

* The readback-point SRAM (``u_burst/u_points/u_memory/u_macro``) stands on
  the west edge above the FFT delay memories (x 0.22 to 8.58 um, y 106.75
  to 148.75 um, pins to the east), where run 12 placed it against the
  north edge at three quarters of the width. There it cut the region of the
  ``u_burst/u_records`` slot registers in two, and their gated clock
  subtrees ran round its south end, which made the slice's latest
  registers, its worst hold and its clock-pin slew.
* The pin tracks keep clear of each strap pair from half a strap width
  before the pair's offset, where run 12 counted from the offset and left
  three pins 36 nm from a VSS strap.

The stages ran in a separate build folder (``make grt-slice NUM_CORES=4``,
then ``make route-slice NUM_CORES=8``).

Placement
---------

The ``u_records`` slot registers now lie together at x 82 to 133 um, y 124
to 147 um, with their eight gates at x 86.6 to 92.6 um, y 140.4 to 142.0 um
(run 12: x 101 to 167 um with the SRAM between, gates at x 126.7 to 139.4
um).

Clock tree
----------

``make targets-slice`` on ``4_cts.odb`` at SS with placement parasitics:
registers 297.4 / 356.2 / 405.1 ps (min / mean / max), skew 107.6 ps,
largest clock-pin slew 47.5 ps (run 12: 255.2 to 395.4 ps, skew 140.2 ps).
At FF 158.8 to 233.3 ps. The repair after the tree inserted 6,049 hold
buffers (run 12: 5,511) and ended at setup +11.9 ps and hold +15.0 ps.
Utilization 53.131% before routing.

Global route
------------

No overflow (M2 46.8%, M3 37.4%, M4 21.7%, M5 7.5%; run 12 28.8% in all
against 26.4% now). The repair after it found 144 nets over the slew limit
(228 buffers, 59 cells resized) and 23 setup endpoints, and ended at
setup +0.72 ps and hold +3.43 ps on global-route parasitics (run 12:
-133.6 ps and -273.4 ps).

The same reading as for run 12 (global route of the tree database without
repair, clock nets on M4 and M5, late-derated arrivals at SS,
``build/diag/clk_layers``, not committed): the ``u_records`` registers' latest
arrival is 417.0 ps (run 12: 556.6 ps) and all registers' 95th percentile
429.9 ps (run 12: 450.8 ps).

Detailed route
--------------

``make route-slice NUM_CORES=8`` (95 minutes for the router, 102 for the
stage; peak 23.9 GB): 14,582, 1,360, 642, 12, 5, 5 and 0 violations after iterations 0
to 6. The ECO stage passed the routed slice on
unchanged and finish wrote the final database, SPEF and GDS (10 minutes).

Targets on the final layout
---------------------------

``make targets-slice`` on ``6_final.odb`` with its SPEF:

* utilization 53.268% (9,735.2 um2 of cells, 4,190.0 um2 of SRAM over
  26,302.3 um2): passes;
* no SLVT cell: passes;
* registers at SS 257.8 / 304.8 / 343.2 ps (min / mean / max), skew 85.5
  ps, largest clock-pin slew 60.5 ps; at FF 131.9 / 162.5 / 184.5 ps, skew
  52.6 ps. Skew (60 ps) and insertion (300 ps) still fail, by 25.5 ps and
  43.2 ps (run 12: 296.4 ps and 503.2 ps). The earliest and the latest
  registers are both in ``u_trigger/u_queue`` (``g_slot[4]`` and
  ``g_slot[7]``).
