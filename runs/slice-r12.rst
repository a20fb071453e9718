Slice run 12: smaller outline, tree without delay buffers, repair at global route
================================================================================

Run 12 rebuilt the slice from synthesis (commits 89d27ff to cc074bd). The
delay lines of the FFT keep one register per slot (``g_slot[k].word``), so
that sign-off's RTL comparison can pair them; the netlist is otherwise the
same logic as run 9's.

Outline
-------

Run 9 ended at 51.7% utilization. The core is now 550 rows (148.5 um) high
instead of 566, and the die 177.552 x 149.04 um (26,462 um2 against 27,229).
After the tree the targets script read 53.0%.

Clock tree
----------

Four trees on the same placement, each followed by the gates' hanging
(``flow/lib/clock_balance.tcl``) and the repair, read by ``make
targets-slice`` on ``4_cts.odb`` at SS with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, ps (min / mean / max)
     - Skew, ps
     - Hold buffers
   * - builder's latency-aware mode (as run 9)
     - 408.4 / 446.0 / 495.7
     - 87.2
     - 6,748
   * - the same with ``-delay_buffer_derate 0``, clusters of 12 within 20 um
     - (ungated mean 454.6 before hanging)
     -
     - 6,563
   * - ``-no_insertion_delay``
     - 277.4 / 351.8 / 421.6
     - 144.2
     - 5,889
   * - ``-no_insertion_delay``, hanging with a load cost
     - 255.2 / 345.8 / 395.4
     - 140.2
     - 5,511

In the builder's latency-aware mode the register tree gets four delay buffers
(136 ps) at its root, and the gate branches more, to meet the gates'
subtrees. ``-delay_buffer_derate 0`` left them in place. Without that mode
the ungated registers came to 301.7 ps on average, but once the 115 gate and
SRAM buffers were hung on the same tree they slowed to 351.6 ps, and the
passes that move the buffers did not converge (largest miss 68, 79, 83 ps).
Without a cost for the loads already on a net, 99 of the 115 went onto three
nets (27 on the root's first net). With 3 ps a load, the passes moved 63,
32 and 28 buffers and ended at 62.5 ps. The last tree went on.

Global route
------------

With the clock nets held to M4 and M5, global route converged (no overflow)
after 30 and then 25 extra iterations, with M2 at 48.4%, M3 41.6%, M4 21.6%
and M5 11.5% (run 9: 36.9%, 33.5%, 14.4% and 7.0% on a core 2.8% larger).
``repair_design`` found 323 slew violations and inserted 519 buffers in 323
nets. On global-route parasitics setup read -359.8 ps (281 endpoints); the
setup repair ended its 200 iterations at -133.6 ps, the worst the enable of
``u_burst/u_tracker/u_header_gate`` and the SRAM address of
``u_burst/u_points``.

The hold repair after it did not end. In the first global route it found
1,419 endpoints, the worst at -241.9 ps on ``u_burst/u_records/g_slot[0]``,
reached its 260th iteration in 25 minutes with that endpoint unchanged, and
then printed nothing for more than 20 minutes. With ``-max_iterations 100``
the second attempt passed its 130th iteration along the same course. Both
were ended by hand (logs in ``build/diag/r12/``, not committed). The third
global route (``flow/sca_slice/pre_grt.tcl``) repairs design and setup and
leaves hold to the repair after the tree. It ended with setup -133.6 ps and
hold -273.4 ps.

The hold misses are in the clock tree. Read again on the third global
route's database with its parasitics (``build/diag/r12/grt_hold.log``):

.. code-block:: text

   clkbuf_0_clk/Y                                     62.4    94.8
   u_burst_u_records_g_slot__0___u_header_gate_..._tree_buffer/Y   50.8   145.6
   u_burst/u_records/g_slot[0].u_header_gate/u_icg/GCLK  96.8   242.4
   clkbuf_0_u_burst/u_records/header_clk[0]/Y  (57.6 fF) 45.9   288.4
   clkbuf_3_0__f_u_burst/u_records/header_clk[0]/Y      380.3   668.6
   u_burst/u_records/g_slot[0].slot_count[27]$_DFF_P_/CLK        671.0
   slack (VIOLATED)                                            -273.4

The first net of this gate's subtree carries 57.6 fF and about 340 ps of
wire delay, where the same tree read 48 ps and 64 ps for its two levels with
placement parasitics. The registers of ``g_slot[0]`` spread over the slice,
and with clock nets held to M4 and M5 (and the tree builder's double-width
rule, which global route dropped on several of these nets) the route of this
net is long. Next: let clock
nets use M3 as well, and place each gate's registers near their gate before
the tree.

The same behavior of the hold repair was found at the top (run
verden_sca-p7): a hold buffer is taken out again when it lowers the design's
worst setup below the margin, so that with setup failing somewhere the worst
hold endpoints never improve. ``-allow_setup_violations`` is the next thing
to try at both levels.

Detailed route
--------------

Detailed route (``make route-slice``, twelve threads, about 24 GB) ran from
the third global route: 15,031, 1,485, 814, 25, 10 and 10 violations after
iterations 0 to 5 (run 9: 15,111, 1,542, 777, 10, 5, 5 and 0), then 5 from
iteration 7 to its twelfth and last, in 88 minutes. The stage wrote
``5_route.odb`` with those 5 violations.

Finish and sign-off
-------------------

The ECO stage passed the routed slice on unchanged (``SCA_ECO_NO_REPAIR``,
``SCA_ECO_ROUTE = 0``, as configured at commit 5c3c490), and finish wrote
the final database, SPEF and GDS (``make finish-slice``, eight threads, 11
minutes). The timing views for the top were written from them, one corner a
session (``make slice-final``). Picture of the final layout:
``runs/sca_slice-r12_final.png``.

``make targets-slice`` on ``6_final.odb`` with its SPEF:

* utilization 53.397% (9,760.0 um2 of cells, 4,190.0 um2 of SRAM over a
  core of 26,302.3 um2): passes 53% within one point;
* no SLVT cell (passes the 25% bar);
* registers at SS 206.8 / 287.2 / 503.2 ps (min / mean / max), skew 296.4
  ps, against 60 ps and 300 ps: both fail. At FF 113.9 / 161.4 / 358.7 ps.
  After the tree the same registers read 255.2 to 395.4 ps with placement
  parasitics; the 108 ps more at the late end is routed wire (below).

``signoff run signoff/sca_slice.toml -j 6 --record`` (signoff 1.6d, 2,653
s): SIGNOFF FAIL, 22 groups passed; failed rtl, routing, lvs; open slack,
clocks, electrical.

* ``rtl``: every register pairs with the RTL now (run 9: 480 mispaired in
  the delay lines); the item fails only because the pending row
  ``sca_slice:rtl`` no longer has anything under it, so the row is removed.
* ``slack``: setup -43.6 ps at SS on 9 endpoints, all from ``rst_n`` to
  clock-gate enables (``u_burst/u_tracker/u_header_gate``), against -709.0
  ps in run 9. Hold -172.8 ps at SS, -187.9 ps at TT and -192.3 ps at FF
  (688 endpoints at FF), into the scan and data inputs of the
  ``u_burst/u_records`` slot registers.
* ``clocks``: 77 of 1,393 port registers more than 47 ps from the mean at
  SS (worst 80.4 ps, ``u_trigger/u_time_base/map_count[28]``, early);
  clock-pin slew 263.7 ps at TT against 60 ps on 49 pins, all in
  ``u_burst/u_records``.
* ``electrical``: 58 pins over the 320 ps slew limit at SS, the worst the
  inputs of the leaf buffers of ``u_burst/u_records/header_clk[0]`` at
  468.1 ps (run 9: 894 pins, worst 1.02 ns).
* ``routing`` and ``lvs``: the 5 violations that detailed route left
  (below).
* ``drc`` (54 of 270 windows), ``gatesim`` (18 of 18), ``bench``,
  ``equiv``, ``power`` (97.6 mW), ``ir``, ``macros``, ``mutants`` and the
  rest pass.

Cause of the late registers
---------------------------

Read on the final database at SS with its SPEF and the func constraints
(``build/diag/r12f``, not committed; arrivals late-derated, the path
figures from the capture clock of a setup report): the registers of the
``u_burst/u_records`` slots (header and sums gates of four slots, about 190
registers a slot) lie in a region of about 65 x 25 um at the slice's north
east corner, and their gates stand at its middle. Each gate is hung at the
root (``clkbuf_0_clk``, 74.6 ps) through a buffer placed beside the root that
drives about 96 um of wire to the gate (46.6 ps of wire). The first net of
the subtree (``clknet_0_u_burst/u_records/header_clk[0]``) fans out to
eight leaf buffers across the region, carries 41.3 fF, and arrives with 133
ps of wire delay and 441 ps of slew, so that the leaf buffers take 116 ps
each; the registers arrive at 530 to 541 ps (late-derated). The subtrees
of ``u_records`` hold the 137 latest registers (above 450 ps in that
reading), and they carry
the worst hold, the clock-pin slew and the slew misses above.

The readback-point SRAM (``u_burst/u_points/u_memory/u_macro``,
x 128.84 to 137.20 um, y 106.75 um to the core's top) stands in the middle
of that region, and its obstructions cover M1 to M4, so no horizontal wire
of the slice's layers crosses it. The gates stand just east of it
(x 138.3 um) and their registers on both sides, so every branch to the west
half runs down round the SRAM's south end and back, about three times the
registers' spread.

Clock layers were ruled out as the cause. Global route of this run's tree
database (``build/diag/clk_layers``, not committed; no repair, late-derated
arrivals at SS on global-route parasitics) with the clock nets on M4-M5 (as
in this run), M3-M5 and M2-M5 gave the ``u_records`` registers a latest
arrival of 556.6, 609.0 and 536.6 ps, against 450.8, 435.4 and 450.7 ps at
the 95th percentile of all registers.

The fix belongs to the floorplan and the tree: the readback-point SRAM out
of the ``u_records`` region (or those registers kept on the gates' side of
it), and the gate's buffer beside the gate rather than beside the root. The
ECO's move of clock buffers to their loads (``SCA_ECO_CLOCK_SLEW``) moves
the hang buffers about 96 um, which puts the long wire on the root's net
instead.

Routing violations
------------------

* Three M5 spacing violations at the north edge (``grant_data[46]``,
  ``reg_rdata[31]``, ``rb_data[37]``): each pin stands 36 nm from the edge
  of a VSS strap. The pin tracks are chosen clear of the straps
  (``flow/sca_slice/floorplan.tcl``), but the blocked span was counted from
  the strap's center, which the grid places on the offset, so the span began
  half a strap width too late.
* A short on V4/M4 between ``u_burst/u_points/u_memory/net6910`` and VSS at
  a pin of the readback-point SRAM (137.146, 135.996 um), which detailed
  route did not remove in its last six iterations.

ECO with repair (not kept)
-------------------------

The ECO stage was also run with repair on this run's routed slice, in a
build folder of its own (``SCA_ECO_NO_REPAIR`` off, ``SCA_ECO_CLOCK_SLEW =
50``, ``SCA_ECO_RETRIES = 3``, ``SCA_ECO_END_ITERATION = 20``, eight
threads). On its own extraction, before repair: setup -61.2 ps, hold
-192.3 ps (hold TNS -36,867 ps). The stage moved 56 clock buffers to their
loads (the gates' buffers of ``u_records`` about 96 um each), and the
repair ended at setup -1.6 ps and hold -124.7 ps in its own estimate, with
502 hold buffers, the worst hold again a scan input of ``u_records``
(``g_slot[0].slot_sequence[5]/SI``); 4,022 cells were new, moved or resized.
Detailed route left 1,048 violations after its first iteration and stopped
in its second on a pin without access point
(``u_burst/u_power/error_carry_row[17]/SE``, DRT-1231); the stage removed
that instance's wires and started the router again from its first
iteration. It was stopped by hand in the second attempt's second iteration,
once run slice-r13's global route had read +0.7 ps setup and +3.4 ps hold
(``runs/slice-r13.rst``), and wrote no routed database.

Not checked
-----------

No flat timing or scan simulation ran on this run's final netlist. The
drc deck ran on 54 of the 270 windows that sign-off draws.
