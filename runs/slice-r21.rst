Slice run 21: run slice-r20 again from its placement, for the top's views
========================================================================

The views of run slice-r20's final slice (LEF abstract, Liberty at SS, TT
and FF, GDS, clock record) did not survive onto the machine of 2027-01-02,
while the slice's synthesis, floorplan and placement databases did, with
stamps whose hashes match the current inputs. Run slice-r21 builds the rest
again with the inputs of run slice-r20: RTL 3f169d0 and the slice flow of
commit 5ce5549 (the slice's files are unchanged since but for a comment in
``flow/sca_slice/config.mk``), at project commit 1570157. It runs as one
chain on a machine of 15 cores at 2.0 GHz: ``make finish-slice
NUM_CORES=14`` (clock tree, global route, detailed route, two ECO rounds,
finish), then ``make targets-slice`` and ``make slice-final``, whose views
now include the budget views of the top's flow (commit 947f5e5).

Clock tree to ECO round 1
-------------------------

Every figure read so far equals run slice-r20's:

* clock tree: trunk pass 1 with a largest miss of 97.9 ps, as in run
  slice-r20;
* global route (04:08 to 04:21): setup +0.76 ps and hold -71.55 ps after its
  repair, left to the ECO;
* detailed route (04:21 to 05:23, 61 minutes at 14 threads; run slice-r20:
  31 minutes on its machine): 14,755, 1,659, 747, 35, 3, 2, 2 and 0
  violations after iterations 0 to 7;
* ECO round 1's repair (05:23 to 05:29): setup +2.51 ps and hold -53.82 ps
  on the route's extraction; the clock-slew step moved the same three
  buffers (44.0, 65.7 and 7.7 um); two hold calls, -15.88 ps and then
  +8.00 ps; setup +3.25 ps; 201 cells new, moved or resized and the wires of
  104 nets removed. Its route from the guides read 14,685 violations after
  iteration 0, as in run slice-r20.
  Its route from the guides read 14,685, 1,559, 840, 12, 1, 1 and 0
  violations after iterations 0 to 6 (05:29 to 06:21); on its extraction
  setup +5.57 ps and hold -5.51 ps, and the flavor swap moved the same four
  drivers to LVT, as in run slice-r20.
* ECO round 2's repair (06:24 to 06:36) moved ``u_readback/rb_data[30]/CLK``
  to ``clknet_leaf_40_clk`` (FLW-0931, 4.8 um), read setup +5.57 ps and hold
  -7.19 ps, and one hold call reached +8.01 ps; 62 cells new, moved or
  resized and the wires of 83 nets removed. Its route from the guides read
  14,687 and 1,671 violations after iterations 0 and 1, as in run slice-r20.
  The route read 14,687, 1,671, 787, 39, 2, 2, 6 and 0 violations after
  iterations 0 to 7 (06:36 to 07:23). On its extraction the flow's timer
  read setup +3.20 ps and hold +7.66 ps with no pin over the slew limit, so
  the flavor swap changed nothing; finish ran from 07:25 to 07:31.

Every figure of the chain equals run slice-r20's, so the layout is taken as
run slice-r20's own, built again; the figures that follow are read on it.

Targets
-------

``make targets-slice`` (07:31 to 07:33) read what run slice-r20 read
(``runs/slice-r21-targets.txt``): utilization 53.989% and no SLVT (met);
register latency at SS 321.1 / 353.1 / 484.0 ps (min / mean / max), skew
162.9 ps against 60 ps and insertion 484.0 ps against 300 ps (both failed);
at FF 167.5 / 187.2 / 292.9 ps. The target exits with an error on the two
failed targets, which stopped the chain before ``make slice-final``; that
target then ran on its own from 09:55 to 09:59.

Sign-off
--------

``signoff run signoff/sca_slice.toml -j 5 --record`` (signoff 1.6d, 09:59 to
10:33, beside the top's run verden_sca-p14): ``SIGNOFF PASS sca_slice: 28
passed`` (excerpt ``runs/slice-r21-signoff.txt``), with every recorded figure
equal to run slice-r20's, so ``runs/signoff.csv`` did not change: setup
+3.2 ps and hold +7.7 ps, 61,444 synthesized cells, 9,925 um2 of cells,
379,310 um of wire and 99.36 mW. The SRAM ratio and scan runs were not run
again on this layout; run slice-r20's stand for it.
