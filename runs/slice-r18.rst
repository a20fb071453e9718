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
