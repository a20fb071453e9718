Slice run 18: the three mends on paused samples, with the gate trunk
=====================================================================

Run 18 builds the slice from synthesis on the RTL and constraints of run
slice-r16, with the clock-tree stage of commit 4fc1cbd: the clock gates on a
trunk of their own (``flow/sca_slice/gate_trunk.tcl``, trial run slice-r17),
and an ECO that moves clock drivers whose sinks read over 70 ps of slew at
SS (``SCA_ECO_CLOCK_SLEW = 70``). The build folder of runs slice-r16 and
verden_sca-p12 was not kept on this machine, so both levels are built again
from committed files. It runs as ``make`` stages: ``make grt-slice
NUM_CORES=4`` (synthesis to global route), ``make route-slice NUM_CORES=14``.

Synthesis to global route
-------------------------

Synthesis, floorplan and placement repeat run slice-r16's at four threads,
and the clock tree and global route repeat trial run slice-r17's figures
exactly:

* SRAM clock pins: 13 hung on the register tree at 307.8 ps, the ungated
  registers' mean (1,418 registers); largest miss 21.4 ps after three passes.
* Trunk: 159 clock gates on 4 quadrants and 14 clusters, 3 delay stages
  before the register tree; target 435.7 ps, largest miss 104.9, 31.4, 20.9,
  24.1, 25.3 and 24.1 ps over six passes.
* Repair after the tree: 2,222 hold buffers (run slice-r16: 3,382); setup
  -0.00 ps, hold +13.2 ps on the flow's timer.
* Global route (1,528 s): no overflow (M2 48.4%, M3 40.7%, M4 25.1%, M5
  9.3%); setup +0.2 ps, hold -77.4 ps after the repair, left to the ECO.

Detailed route
--------------

``make route-slice NUM_CORES=14``: 15,520, 1,491, 713, 8, 1, 1 and 0
violations after iterations 0 to 6 (the trial's figures at four threads), in
78 minutes, peak 26.8 GB.

ECO stage
---------

``make eco-slice finish-slice NUM_CORES=14``. On the route's extraction the
repair session read setup -17.9 ps and hold -65.8 ps. The clock-slew step
moved two clock buffers to their loads: the trunk's cluster buffer
``clk_gate_cluster_0`` (6 gates, 91.6 ps at SS, 16.6 um) and the leaf
buffer ``clkbuf_3_1__f_clk`` (15 loads, 91.4 ps, 4.5 um). ``repair_design``
inserted 6 buffers on 9 slew violations; the setup repair swapped two cells
to LVT. The first hold call inserted 144 buffers and stopped at -56.4 ps
(RSZ-0064), the second 59 more and reached the 8 ps margin. After the
repair: setup +11.2 ps and hold +8.0 ps on the flow's timer, 332 cells new,
moved or resized, 327 nets unrouted; every signal wire was then removed and
the slice routed again from the guides.

All signal nets routed again from the guides: 15,591, 1,619, 719, 9 and 0
violations after iterations 0 to 4, about 70 minutes at 14 threads. On the
route's extraction the flavor-swap session read setup +14.9 ps and hold
-6.9 ps (flow's timer) and swapped one buffer to LVT for a slew pin
(``u_capture/u_reader/place4638``). Finish wrote the final database, SPEF
and GDS at 21:08.

Targets
-------

``make targets-slice`` (``runs/slice-r18-targets.txt``), against run
slice-r16:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run slice-r16
     - Run slice-r18
   * - utilization (53% within one point)
     - 54.511%
     - 54.068% (fails)
   * - register clock pins, min / mean / max
     - 266.1 / 326.8 / 431.9 ps
     - 288.4 / 349.0 / 411.5 ps
   * - register skew (at most 60 ps)
     - 165.8 ps
     - 123.1 ps (fails)
   * - insertion (at most 300 ps)
     - 431.9 ps
     - 411.5 ps (fails)
   * - largest clock-pin slew
     - 91.2 ps
     - 66.4 ps (``u_capture/u_feed/feed_sample[30]``)

No SLVT. At FF the registers read 152.7 to 242.5 ps (skew 89.9 ps). The
earliest register at SS is ``u_capture/u_feed/feed_sample[30]``, the same
leaf whose slew run slice-r16 missed; the latest sit behind the capture
reader's slot gates.

Picture: ``runs/sca_slice-r18_final.png``.
