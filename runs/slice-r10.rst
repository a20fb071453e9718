Slice run 10: timing repair on the routed slice
==============================================

Run 10 is run slice-r9's routed slice (``5_3_fillcell.odb``) taken through
the ECO stage again with repair (commits 533bea7 and 06ccdbf), then finish.
Placement, tree, global and first detailed route are run slice-r9's
(``runs/slice-r9.rst``).

Why
---

Run slice-r9's sign-off missed setup by 709.0 ps at SS on 495 endpoints,
hold by 86.1 ps (func, SS) and 96.4 ps (shift, FF), had 894 pins over the
slew limit and 150 clock pins over the 60 ps clock-slew limit at TT. No
repair had run after the repair at the tree: the flow's repair after global
route was skipped (its hold loop), and the first ECO stage repaired on a
timer without wire parasitics.

The worst path (``u_burst/u_power/error_low[20]`` to ``error_carry``, read
on the final database with sign-off's SS SPEF, ``build/diag/r10/ana.tcl``,
not committed) ran through four nets of about 31 fF with slews of 250 to
590 ps. The clock pins over the limit sat on 20 leaf nets of gated
subtrees (``u_burst/u_records`` sums and header clocks, ``u_burst/u_tracker``,
``u_capture/u_reader`` slot clocks) and on single-load nets from a gate's own
buffer to the gate; the leaf buffers of the gated trees of ``u_burst`` stood
in one column at x = 138.3 um and those of ``u_capture/u_reader`` in a row at
the die's south edge, up to 25 um beside their sinks.

ECO stage
---------

``flow/eco.tcl`` now runs in two sessions: the first extracts the routed
wires into ``5_4_eco_in.spef``, the second reads it for each corner and
repairs. Its reading before repair matched sign-off: setup -708.99 ps at SS
(TNS -80,549.8 ps), hold -101.78 ps, the worst slew the scan enable of
``u_burst/u_power/error_carry_row[21]`` at 1,037.9 ps against 320 ps.

In the second session, at SS with the routed parasitics (new and changed
nets without wires):

* 54 clock buffers whose loads read more than 50 ps moved to their loads'
  centroid (``flow/clock_eco.tcl``), 3.5 to 82.4 um;
* ``repair_design``: 285 nets over the slew limit, 86 buffers, 50 cells
  resized;
* setup repair: from -592.7 ps on 416 endpoints to -8.7 ps on 4 endpoints
  (TNS -22.3 ps), 374 cells resized (106 up, 268 to another threshold
  flavor), 46 pin swaps, 4 clones;
* hold repair: 1,189 endpoints from -101.9 ps to -13.3 ps on one endpoint
  (the scan input of ``u_burst/u_power/error_carry_row[17]`` from
  ``scan_in[2]``), 523 buffers; the worst stood at -13.3 ps from the 110th
  iteration on while the other endpoints were repaired, and the repair
  ended by itself after 1,180 iterations.

The legalizer moved no cell more than 17.0 um; 3,268 cells were new, moved or
resized, and the wires of 4,579 nets were removed for the router.

Detailed route after the ECO
----------------------------

The first detailed route stopped eight minutes in with DRT-1231 on
``u_spectrum/u_twiddle2/u_real/stored[29]/SE``, a pin whose instance, net and
neighbours the ECO had not changed (its net ``net5088`` kept its wires). The
stage now reads such stops from its log, removes the wires of every net on
the instances named, and runs detailed route again (``SCA_ECO_RETRIES``); the
second attempt passed the pin. Its first iteration took 56 minutes at six
threads and left 13,029 violations (M2 1,642 and M3 2,099 shorts among them),
about as many as the slice's first detailed route in run slice-r9, since the
router's first iteration works over the whole slice again.

The second attempt's second iteration brought the count to 949, and its
third stopped on DRT-1231 again, on ``u_trigger/u_queue/g_slot[2].content[40]/D``.
Each attempt starts the router afresh from the repaired database, since a
stopped detailed route writes nothing back, so the third attempt began again
at the first iteration; it was stopped at 12:30, as it could not end within
the session. Run 10 has no routed database: the slice stays at run
slice-r9's layout, views and sign-off, and the top was finished against
those.

What it showed
--------------

* The ECO's timing before repair equals sign-off's (-708.99 ps against
  -709.0 ps), so the repair can now be judged on the routed wires.
* On those wires (new and changed nets read without wires), repair brought
  setup from -709 to -8.7 ps and hold from -101.9 to -13.3 ps with about 600
  buffers and 424 resized cells; whether that holds once routed was not
  seen.
* The router's incremental mode is the obstacle: it lost the access points
  of pins on untouched nets, twice on different pins, and its first
  iteration cost as much as a full route. Not tried yet: a detailed route
  from the guides with every signal wire removed (a full route, about two
  hours at eight threads for this slice in run slice-r9), or the flow's
  repair at global route with a bounded hold repair, before the first
  detailed route.
