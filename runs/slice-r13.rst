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

Sign-off
--------

``signoff run signoff/sca_slice.toml -j 8 --record`` (signoff 1.6d,
1,829 s, commit bb0ccb3; excerpt ``runs/slice-r13-signoff.txt``): SIGNOFF
FAIL with 23 groups passed, open on slack and electrical. Routing, LVS and
clocks failed only on their pending rows (``pending/*: nothing fails under
the pending row``), so those rows are removed; every other item of those
groups passed.

* ``slack``: setup -5.5 ps at SS on one endpoint
  (``u_capture/u_reader/head[0]`` to ``u_capture/u_packet/packet_data[53]``);
  hold -8.4 ps at SS on 11 endpoints, -3.4 ps at TT on 4 and -3.1 ps at FF
  on 5, the worst from the sample input ``smp_data[29]`` to
  ``in_smp_data[29]``, in func and in shift.
* ``electrical``: 40 pins over the 320 ps slew limit at SS (20 at TT, 27
  at FF), the worst ``u_capture/u_reader/_2029_/A`` at 343.4 ps.
* ``clocks`` passes: port skew and clock-pin slew within sign-off's limits
  at every corner (run 12: 77 port registers outside, clock-pin slew 263.7
  ps).
* ``routing`` and ``lvs`` pass: no violation and no short.
* ``drc`` (54 of 270 windows), ``rtl``, ``equiv``, ``gatesim`` (18 of 18),
  ``bench``, ``coverage``, ``mutants``, ``power`` (97.4 mW), ``ir`` and the
  rest pass.

No repair ran on the routed slice. The misses left are the ECO stage's to
take: a few ps of setup and hold and 40 slew pins, where run slice-r12's
repair met a detailed route that began again from its first iteration.

Scan
----

``make scan-slice`` on the final netlist: 9 of 9 checks passed (four chains
of 2,362 flops shift, not inverted, no mismatch).

ECO stage with repair
---------------------

The ECO stage then ran on this run's routed slice with repair, in a build
folder of its own (commits 3249b44 and c9f79d0):
margins of its own (``SCA_ECO_SETUP_MARGIN = 3``, ``SCA_ECO_HOLD_MARGIN =
8``), and the project's SDC read again on the routed clock before the
repair. The first attempt used the stage's SDC as written at global route,
whose mean register arrival came from the unrouted clock: it read the worst
hold at -0.4 ps, against -12.9 ps with the SDC read again (sign-off -8.4
ps), so it was stopped and the stage changed.

On the stage's extraction, before repair: setup -5.5 ps, hold -7.2 ps (TNS
-29.3 ps). ``repair_design`` found 6 nets over the slew limit and inserted
one buffer; the setup repair then found no violation within its margin, as
the worst setup path ran through one of those nets; the hold repair
inserted 59 buffers and ended at +8.0 ps. 140 cells were new, moved or
resized (the legalizer moved none more than 0.8 um), and the wires of 196
nets were removed for the router (run slice-r12's repair: 4,022 cells).
Detailed route (eight threads) worked over the whole slice again in its
first iteration (about four minutes a tenth) and left 1,254 violations, then
stopped in its second on a pin without access point
(``u_spectrum/u_stage5/g_flops.u_delay/g_slot[2].word[24]/SE``, DRT-1231),
as the repair on run slice-r12 had. The stage now computes the access
points again after the repair's placement, as the flow's global route stage
does (commit 9b4d1ba). Run so (ten threads), the first iteration again left
1,254 violations and the second 859, without the error. The session ended
in the third.

The stage ran again from its start in the next session (eight threads,
beside the top's detailed route), with the same repair (1 buffer on 6 slew
nets, 59 hold buffers, 140 cells, 196 nets). Iterations 0 and 1 left 1,254
and 859 violations, and iteration 2 stopped on DRT-1231 at the same pin,
although the router's pin access had found access points for every pin at
its start (``#stdCellPinNoAp = 0``). The stage's second attempt, with the
wires of that flop's five nets removed, left 2,106, 1,718, 1,718 and 864
violations, and then 859 in each of its iterations 4 to 20. 857 of them were
metal spacing on M1 and M2 between clock nets and VDD or VSS, and at the
three that were read a decap filler stood beside a clock buffer
(``clkbuf_0_u_spectrum/u_stage1/g_pair.u_delay/upper_clk`` beside
``FILLER_177_290``, a DECAPx4). The stage had placed fill before its
detailed route, where the flow's own route stage places it after, so the
router saw the fillers' supply shapes. The stage does not fail on
violations, and the finish stage had begun on this database when it was
stopped.

The stage now places fill after its detailed route, as the flow's route
stage does (commit 1b9cb67, ``flow/eco.tcl``), and was run again with
seven threads. The repair was the same. Iterations 0 and 1 left 1,115 and
737 violations, iteration 2 stopped on DRT-1231 at the same pin, and the
second attempt left 1,862, 1,474, 1,474 and 742, and then 737 in each of
iterations 4 to 20. Fill was therefore not the cause: 735 of the 737 are
again metal spacing on M1 and M2 between clock nets and VDD or VSS, at the
same places (the first again beside
``clkbuf_0_u_spectrum/u_stage1/g_pair.u_delay/upper_clk``). None of the
cells there moved in the repair. The clock nets carry the tree stage's
non-default rules (``CTS_NDR_0`` to ``_3`` in the database), and the first
detailed route, from the guides, ended with no violation on the same
wires. Why the router reads them as violations in the ECO session and can't
clear them was not traced. The slice of this stage was not finished or
signed off; sign-off stays that of the routed slice without the ECO
(above).


Not checked
-----------

No flat timing and no top on this slice: the top of run verden_sca-p8 was
built on run slice-r12's views, and the slice's pins moved where the pin
tracks now keep clear of the straps, so the top is to be built again on
this run's views.
