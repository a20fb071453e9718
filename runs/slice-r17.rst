Run slice-r17 (trial): clock gates on a trunk of their own
=========================================================

Run slice-r17 is run slice-r16's placement (the same synthesis, floorplan
and placement databases, copied with their stamps) taken again from the
clock tree with the clock gates on a trunk of their own
(``flow/sca_slice/gate_trunk.tcl``). It runs in a folder of its own under
``/var/cache`` from a work tree whose ``flow/sca_slice/cts.tcl`` calls
``sca_trunk_balance`` in place of ``sca_balance_tree`` and whose Makefile
adds the script to the stage's inputs. Commit 4fc1cbd made this the
project's clock-tree stage, and run slice-r18 (``runs/slice-r18.rst``) builds
the slice with it from synthesis.

Cause
-----

``make tree-balance-slice`` on run slice-r16's tree database (before the
repair; SS; placement parasitics) read the registers from 325.8 to 496.2 ps,
with 67 of the 159 clock gates more than 20 ps late and 24 more than 20 ps
early against the ungated registers' mean of 390.7 ps. The balance
(``flow/lib/clock_balance.tcl``) can hang a gate only on a net of the
register tree, whose levels lay at 133, 230 to 238, 306 to 318 and 366 to
432 ps, while the gates needed about 190 ps (a gate's own delay and subtree
take 93 to 188 ps). Its 172 hung buffers sat on the root buffer's net and
the four below it (27 to 30 on each) and slowed the ungated registers from
307.8 to 392.6 ps over its passes, which never settled (largest miss 146.3,
119.5 and 119.6 ps).

Trials
------

Each trial ran the clock-tree stage to its tree database at four threads
(``do-cts`` with the session stopped before the repair) and the tree
report on it; SS, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Result
   * - t1
     - a trunk buffer beside the root buffer, on the clock port's net, one
       buffer for each of 12 clusters and one buffer at each gate
     - all 159 gates late, by up to 132.6 ps (gate clock pins at 265 to
       355 ps)
   * - t2
     - 12 cluster buffers on the root buffer's net, the gates straight on
       them
     - the clusters read 137 to 279 ps of slew at their inputs (long wires
       from one driver); registers 361.5 to 456.2 ps (1st to 99th
       percentile), 86 gates more than 20 ps late
   * - t3
     - one delay stage before the register tree; a buffer for each quadrant
       of the gates and for each cluster of about twelve; late gates moved
       to a buffer of their own on the root buffer's net
     - the moved gates loaded that net, the target went from 370.8 to
       528.2 ps, not used
   * - t4
     - three delay stages before the register tree; quadrant and cluster
       buffers; delay chains only
     - registers 407.7 to 463.0 ps (1st to 99th percentile; 361.8 to
       474.1 ps in all); gates -20.9 to +31.3 ps from the mean; 390 delay
       buffers
   * - t5
     - two delay stages; late gates moved onto their quadrant's net
     - the quadrant nets slowed, 72 gates more than 20 ps late, registers
       up to 590.5 ps; not used

Trial t4 is the script as committed.

Run to global route
-------------------

``make grt-slice NUM_CORES=4`` in the trial's work tree (clock tree,
repair and global route):

* balance: target 435.7 ps, largest miss 104.9, 31.4, 20.9, 24.1, 25.3 and
  24.1 ps over its six passes;
* repair after the tree: 2,222 hold buffers (run slice-r16: 3,382); setup
  -0.00 ps and hold +13.2 ps on the flow's timer;
* global route: no overflow (M2 48.4%, M3 40.7%, M4 25.1%, M5 9.3%);
  setup +0.2 ps, hold -77.4 ps after the repair, left to the ECO (run
  slice-r16: +4.1 ps and -44.9 ps).

``tree_balance.tcl`` with ``SCA_TREE_STAGE=5_1_grt`` (global-route
parasitics), against run slice-r16's global route:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run slice-r16
     - Run slice-r17
   * - register clock pins, 1st to 99th percentile
     - 339.6 to 500.6 ps
     - 415.1 to 473.2 ps
   * - all register clock pins
     - 334.0 to 518.7 ps, mean 405.9 ps
     - 369.5 to 526.8 ps, mean 437.8 ps
   * - gates more than 20 ps late / early
     - 62 / 27
     - 5 / 1

So the spread between the 1st and the 99th percentile falls from 161 to
58 ps, while the mean rises by about 32 ps (the three delay stages). The
slice's sign-off measured run slice-r16's final tree from 266.1 to 431.9
ps (mean 326.8 ps), so the global-route figures run about 80 ps above the
final ones.

Detailed route
--------------

``make route-slice NUM_CORES=4`` ran from 03:16 in the trial's work tree: 15,520, 1,491, 713, 8, 1, 1 and 0 violations after iterations 0 to 6.
The trial's configuration also lets the slice's ECO move clock drivers
over 70 ps at SS (``SCA_ECO_CLOCK_SLEW``), for run slice-r16's clock pin
at 72.7 ps at TT. The ECO stage has not run. Not finished, not signed off.
