Slice run 11: the ECO repair routed from the guides
===================================================

Run 11 is run slice-r9's routed slice (``5_3_fillcell.odb``) taken through
the ECO stage with repair once more, as run slice-r10 did, but with the
detailed route in a session of its own and from the global route's guides
(commit 6ee1001). Placement, tree, global and first detailed route are run
slice-r9's (``runs/slice-r9.rst``).

Why
---

Run slice-r10's repair reached -8.7 ps setup and -13.3 ps hold on the
routed wires, but the detailed route in the repair session stopped twice on
pins without access point (DRT-1231) on nets that the repair had not
touched, and each attempt began again at the router's first iteration,
which reworked the whole slice (13,029 violations). ``flow/eco.tcl`` now
runs as three sessions (extract, repair, route); the route session reads
the repaired database, removes the wires of every signal net
(``SCA_ECO_REROUTE_ALL``) and routes the slice from the guides, as the
first detailed route did.

ECO stage
---------

Extraction and repair repeated run slice-r10 exactly (the session reads
sign-off's figures back: setup -708.99 ps, hold -101.78 ps): 54 clock
buffers moved to their loads, ``repair_design`` 86 buffers and 50 cells
resized on 285 nets, setup repair from 416 endpoints to -8.7 ps (374 cells
resized, 46 pin swaps, 4 clones), hold repair 523 buffers on 1,189
endpoints to -13.3 ps on one scan input
(``u_burst/u_power/error_carry_row[17]``, from ``scan_in[2]``); the
legalizer moved no cell more than 17.0 um.

The route session removed the wires of all 62,892 routed signal nets and
ran the detailed router from the guides at seven threads, beside the top's
runs: 8,343 s (2 h 19 min), 15,930 violations after iteration 0, 1,543
after iteration 1, 566 after iteration 2, 24 after iteration 3, 5 after iterations 4 and 5, and none
after iteration 6. No pin lacked an access point. The antenna check found
no violation. Finish (fill, GDS) followed.

The abstract of this routed slice reaches lower than run slice-r9's on M1
to M5 and the implant layers (y = 0.031 against 0.067 um); the top of run
verden_sca-p6 was built and finished against run slice-r9's views and GDS,
so it keeps run slice-r9's slice (``runs/verden_sca-p6.rst``).

Sign-off
--------

``signoff run signoff/sca_slice.toml -j 4 --record`` ran on the finished
slice from 18:42 and was stopped at 19:18, after 20 of its checks, once the
timing checks had come back (lines in ``build/diag/p6``, not committed):

* passed: lock, placement, size, structure, design, grid, lvs (no short, no
  open), equiv, crossings, parasitics, corners, exceptions, constrained,
  sdc; antenna, frozen and rebuilt not applicable;
* slack: setup -732.1 ps at SS in func (782 endpoints; the worst from
  ``scan_in[3]`` through its input buffer, whose input slew is 1.79 ns),
  -464.0 ps at TT, -365.7 ps at FF; hold -423.0 ps at SS and -365.2 ps at FF
  (1,951 endpoints at FF), the worst into the scan input of
  ``u_burst/u_tracker/burst_order[1]``, whose clock pin sees 799 ps of slew
  at TT; minimum pulse width missed on nine clock pins of that leaf net;
* clocks: clock-pin slew 799.4 ps at TT on 37 of 9,448 pins (run slice-r9:
  190.3 ps on 150); port skew 291.6 ps at SS (627 of 1,392 port registers
  over 47 ps; run slice-r9: 81.8 ps, 60);
* electrical: 696 pins over the slew limit at SS (run slice-r9: 894), the
  worst 1.79 ns; 22 pins over the capacitance limit.

Routing, DRC, bench, coverage, mutants, gatesim, rtl, power, ir and the
record did not run.

What it showed
--------------

The leaf net ``clknet_1_1__leaf_u_burst/u_tracker/header_clk`` (seven
clock pins) read 28.5 fF and 154.7 ps of slew in run slice-r9 and 58.0 fF
and 811.4 ps after this route, and ``u_burst/u_power/u_square/net4604``
went from 824 to 1,551 ps at the same pin: nets that the repair had left
unbuffered (RSZ-0075, ``makeBufferedNet failed`` on drivers in
``u_burst/u_power`` and ``u_capture/u_reader``) came out longer from the
new route, and the repair's estimate of the changed nets did not hold. A
repaired slice needs the repair to hold on routed wires: the next step is
the flow's repair at global route, before the first detailed route, with
the hold repair bounded, then repair_design on the nets that the ECO
cannot buffer. The slice stays at run slice-r9 (its ECO passes it on
unchanged again), whose final layout the stage rebuilt and sign-off read
again (below).
