Slice run 14: run slice-r13's routed slice through the ECO, routed again from the guides
========================================================================================

Run 14 is run slice-r13 (same synthesis, placement, tree, global route and
detailed route) taken through the ECO stage with repair, after the stage's
two attempts on it in the previous session had ended with 859 and 737
violations (``runs/slice-r13.rst``). Changes to the stage (``flow/eco.tcl``,
``flow/sca_slice/config.mk``, commit 4993539):

* The route session removes every signal wire and routes from the guides
  (``SCA_ECO_REROUTE_ALL = 1``), with the tree's non-default rules in place,
  as the first detailed route did. Started from the routed wires, the
  router had read 1,132 violations after its first iteration, 731 of the
  737 it kept being metal spacing on M1 and M2 between clock nets and the
  rails.
* After the route, its wires are extracted in a session of their own, and
  the next session swaps the driver of each net over the slew limit to the
  LVT flavor of its cell (``SCA_ECO_VT_SWAP = 1``). The flavors share their
  layout, so no wire changes.
* The retry loop of the route session ends on a flag. With a ``break`` in
  it, the session's script ended with "invoked break outside of a loop"
  once its database was written, and make took the stage as failed.

The stage ran with ``make eco-slice finish-slice NUM_CORES=8``, beside the
top's ECO at six threads. Its first pass reached the same route (14,590
violations after iteration 0 and none after iteration 4) and ended on the
Tcl error above. Its database was then removed when make started the
stage again on the changed script, so the stage ran a second time with the
loop fixed; that pass is the one recorded here. The flavor-swap sessions
were added after it and ran by hand with the stage's own command line;
the stage's stamp was then written from the committed script, and
``make finish-slice`` finished the slice. A clean ``make`` runs all five
sessions.

Repair
------

On the stage's extraction, with the project's SDC read again on the routed
clock: setup -5.5 ps, hold -7.2 ps (TNS -29.3 ps). ``repair_design`` found
6 nets over the slew limit and inserted one buffer, the setup repair found
no violation within its 3 ps margin, and the hold repair inserted 59
buffers and ended at +8.0 ps (setup +16.2 ps; the new nets have no
parasitics yet). 140 cells were new, moved or resized and 196 nets lost
their wires, as in run slice-r13's attempts.

Detailed route
--------------

All 67,170 signal nets routed from the guides: 14,590, 1,388, 681, 1 and 0
violations after iterations 0 to 4 (run slice-r13's first route: 14,582,
1,360, 642, 12, 5, 5 and 0). The router took 86 minutes at eight threads
(peak 23.1 GB). Fill was placed after it, and the antenna check found no
violation.

Flavor swap
-----------

On the route's extraction, read for each corner with the project's SDC
again: setup +22.7 ps, hold +4.0 ps, and two pins over the 320 ps slew
limit at SS, ``u_capture/u_reader/_1805_/A2`` at 345.0 ps and its driver's
output ``u_capture/u_reader/_1801_/Y`` at 332.8 ps. Rerouted, these nets
came out longer than in run slice-r13, where the repair had seen them under
the limit. ``u_capture/u_reader/_1801_`` went from ``OAI21x1_ASAP7_75t_R``
to ``OAI21x1_ASAP7_75t_L``, after which no pin was over the limit and
setup and hold read as before (+22.7 ps, +4.0 ps).

Finish
------

``make finish-slice NUM_CORES=8``: density fill, final report and GDS (6
minutes). The final report reads setup +22.7 ps at SS with the flow's SDC.
Picture: ``runs/sca_slice-r14_final.png``.

Sign-off
--------

``signoff run signoff/sca_slice.toml -j 6 --record`` (signoff 1.6d, 35
minutes; excerpt ``runs/slice-r14-signoff.txt``): **SIGNOFF PASS**, 28
groups passed. The rows ``sca_slice:slack`` and ``sca_slice:electrical``
were taken out of ``signoff/pending`` for it, after a first run on the
same database had found nothing under them (the run before the flavor swap
had read the two slew pins above).

* ``slack``: setup +22.7 ps at SS, +161.0 ps at TT, +233.7 ps at FF; hold
  +7.4 ps at SS, +9.8 ps at TT, +4.0 ps at FF, the worst at the sample
  inputs (``smp_data`` to ``in_smp_data``); the same in shift for hold.
  Run slice-r13: setup -5.5 ps, hold -8.4 ps.
* ``electrical``: no pin over a limit (run slice-r13: 40 slew pins).
* ``clocks``, ``routing``, ``drc``, ``lvs``, ``macros``, ``grid``,
  ``power`` (97.454 mW), ``ir``, ``gatesim`` (18 of 18), ``rtl``,
  ``equiv``, ``bench``, ``coverage``, ``mutants`` and the rest pass.

Targets, scan and latency
-------------------------

``make targets-slice`` (``runs/slice-r14-targets.txt``): utilization
53.291% (pass), no SLVT (pass), 20,074 LVT and 47,225 RVT cells without
fill, decap and taps. Register skew 88.4 ps and insertion 345.6 ps at SS
(257.3 to 345.6 ps, mean 303.9 ps) against the targets of 60 ps and 300
ps: both fail, as in run slice-r13 (85.5 ps, 343.2 ps); the route from
the guides moved them by about 3 ps. At FF 134.1 to 186.9 ps.

``make scan-slice``: 9 of 9 (four chains of 2,362 flops shift, not
inverted, no mismatch). On the final netlists of this run and of run
verden_sca-p9, ``make scan-top`` passed 15 of 15 and
``tests/gate_latency/run.py netlist`` 12 of 12; flat timing is in
``runs/verden_sca-p9.rst`` (section With run slice-r14).

Weakness found after sign-off
-----------------------------

The 59 hold buffers of the ECO's repair are ``HB4xp67_ASAP7_75t_R``, a cell
that the flow's ``DONT_USE_CELLS`` (``*xp*_ASAP7*``) bars. The flow's own
stages apply that list in each of their sessions, and the ECO's sessions
did not. Sign-off does not judge the list, and the slice passed it with
these cells. The ECO stage applies the list from the commit after this
record, so a clean ``make`` on that commit repairs with other cells and
builds a slice that differs from this run; run slice-r14 is the result of
the flow at commit 4993539.
