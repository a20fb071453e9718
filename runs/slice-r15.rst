Slice run 15: the ECO stage again with the dont-use list applied
================================================================

Run 15 is run slice-r13 (synthesis of run slice-r12, same placement, tree,
global route and detailed route) taken through the ECO stage of commit
f5d8783, whose sessions apply ``DONT_USE_CELLS`` as the flow's own stages
do. Run slice-r14 had been through the stage of commit 4993539, whose hold
repair took 59 ``HB4xp67_ASAP7_75t_R`` cells, a cell that the list
(``*xp*_ASAP7*``) bars. Run 15 is the slice that ``make`` builds on the
current flow; run slice-r14 stays in ``runs/slice-r14.rst`` as the record of
the older stage.

The stage ran with ``make eco-slice finish-slice NUM_CORES=6`` in a folder
of its own beside the top's ECO, and the folder then became the project's
slice folder. The content stamps of every stage matched their ``.done``
copies after the move, so make took the slice as built.

Repair
------

On the stage's extraction, with the project's SDC read again on the routed
clock: setup -5.5 ps, hold -7.2 ps, as in run slice-r14. ``repair_design``
found 6 nets over the slew limit and inserted one buffer; the hold repair
found 59 endpoints and inserted 87 buffers, all ``BUFx2_ASAP7_75t_R`` (run
slice-r14: 59 ``HB4xp67``), and ended at hold +8.0 ps and setup +16.2 ps
on the flow's timer. 172 cells were new, moved or resized and 213 nets lost
their wires. The final netlist holds no ``xp`` cell.

Detailed route
--------------

All 67,153 signal nets routed from the guides: 14,595, 1,318, 649, 10 and 0
violations after iterations 0 to 4 (run slice-r14: 14,590, 1,388, 681, 1
and 0), 98 minutes at six threads, peak 22.4 GB. On the route's extraction
the flavor-swap session read setup +20.1 ps and hold +5.6 ps and found no
pin over the slew limit, so no cell changed flavor. The final report reads
setup +20.1 ps at SS and no negative slack.

Sign-off
--------

``signoff run signoff/sca_slice.toml -j 8 --record`` from the checkout
(signoff 1.6d, 33 minutes; excerpt ``runs/slice-r15-signoff.txt``):
**SIGNOFF PASS**, 28 groups passed, the lock compared (2 of 2). A first run
from a clone outside the checkout had also passed, but there the lock read
N/A, so it is not the record.

* ``slack``: setup +20.1 ps at SS (``u_capture/u_reader/state[7]`` to an
  address pin of bank 1's macro), +166.4 ps at TT, +238.2 ps at FF; hold
  +9.1 ps at SS and +11.0 ps at TT (sample inputs), +5.6 ps at FF (a scan
  input in ``u_spectrum/u_update``); the same hold in shift.
* ``clocks``: port skew 33.5 ps at SS against 47.05 ps, no port register
  over; clock-pin slew 53.0 ps at TT against 60 ps.
* ``electrical``: no pin over a limit.
* ``power`` 97.473 mW at TT on the workload; ``ir`` 0.87% on VDD and 0.82%
  on VSS against 1%.
* ``routing``, ``drc``, ``lvs``, ``macros``, ``grid``, ``gatesim`` (18 of
  18), ``rtl``, ``equiv``, ``bench``, ``coverage``, ``mutants`` (the two
  survivors listed in the verification notes) and the rest pass.

Targets and scan
----------------

``make targets-slice`` (``runs/slice-r15-targets.txt``): utilization
53.293% (pass), no SLVT (pass), 20,073 LVT and 47,254 RVT cells without
fill, decap and taps. Register skew 86.9 ps and insertion 345.4 ps at SS
(258.5 to 345.4 ps, mean 304.8 ps) against the targets of 60 ps and 300
ps: both fail, as in runs slice-r13 and slice-r14 (the tree is theirs). At
FF 133.0 to 185.9 ps.

``make scan-slice``: 9 of 9 (four chains of 2,362 flops shift, not
inverted, no mismatch).

Views for the top
-----------------

``make slice-final NUM_CORES=4`` wrote the LEF abstract and the Liberty for
SS, TT and FF, each corner in a session of its own, and the GDS. The LEF is
byte for byte the one written from run slice-r14, so the top's layout of
run verden_sca-p9 places this slice unchanged.

Picture: ``runs/sca_slice-r15_final.png``.
