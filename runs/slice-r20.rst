Slice run 20: run slice-r19 again from synthesis
================================================

Run slice-r19's build folder did not survive onto the machine of
2026-12-31 afternoon: it was lost in ECO round 2, before finish. Run 20
builds the slice again from synthesis with the same inputs: the RTL of
commit 3f169d0 (all four slice mends since the RTL freeze) and the flow of
run slice-r19 with the clock-slew fix of commit e97b518, at project commit
bedeb72. It runs as ``make`` stages on an otherwise idle machine of 15
cores: ``make grt-slice NUM_CORES=14``, ``make route-slice NUM_CORES=14``,
``make eco-slice NUM_CORES=14``, ``make finish-slice NUM_CORES=14``, then
``make targets-slice``, ``make slice-final``, ``signoff run
signoff/sca_slice.toml -j 10 --record``, ``make sram-ratio-slice`` and
``make scan-slice``.

Synthesis to detailed route
---------------------------

Every figure up to the detailed route equals run slice-r19's: synthesis
12,496.0 um2 of cells; the SRAM clock pins' three passes (largest miss
83.6, 20.0 and 21.0 ps); the six trunk passes (largest miss 97.9 to
15.5 ps against 432.0 ps); 7,284 hold buffers after the tree, setup +3.8 ps
and hold +13.8 ps; global route with no overflow, setup +0.8 ps and hold
-71.6 ps after its repair, left to the ECO. Synthesis to global route took
28 minutes (run slice-r19: 58 minutes at four threads).

``make route-slice NUM_CORES=14``: 14,755, 1,659, 747, 35, 3, 2, 2 and 0
violations after iterations 0 to 7, as in run slice-r19, in 31 minutes
(run slice-r19: 87 minutes at 12 threads beside CI).

ECO stage
---------

``make eco-slice NUM_CORES=14`` from 16:25. Round 1 repeated run slice-r19's
second attempt figure for figure: on the route's extraction setup +2.5 ps
and hold -53.8 ps; the clock-slew step moved the same three buffers (44.0,
65.7 and 7.7 um); two hold calls (6 and 9 buffers) reached the 8 ps margin,
setup +3.3 ps; 201 cells new, moved or resized, the wires of 104 nets
removed. The route from the guides read 14,685, 1,559, 840, 12, 1, 1 and 0
violations after iterations 0 to 6, in 34 minutes. On its extraction:
setup +5.6 ps, hold -5.5 ps, six data pins at 324 to 364 ps of slew; four
drivers went to LVT, which left ``u_capture/u_banks/g_bank[0].u_bank/place4496/A``
at 320.18 ps against 320 ps.

Round 2 as the flow then stood (repair on round 1's routed extraction, then
an incremental route that keeps the routed wires): ``repair_design``
inserted 2 buffers on 3 nets, one hold call 25 buffers (+8.13 ps); 61 cells
new, moved or resized, the wires of 83 nets removed. The detailed route
stopped twice on a pin without access point (DRT-1231, the scan inputs of
``u_burst/u_power/error_carry_row[14]`` and
``u_burst/u_records/g_slot[1].slot_sequence[27]``), began again each time,
and read 1,160, 1,081, 2,272, 2,165 and then 2,162 violations from its
fourth iteration to its twentieth, in 66 minutes: all metal spacing on M1
(824) and M2 (1,336) plus 2 shorts, between gated clock nets
(``clknet_0_*``, with the tree's non-default rules) and the rails. That is
the fault that run slice-r13 met and that made round 1 route from the guides
(flow/sca_slice/config.mk, section ECO).

That layout was finished and signed off anyway, to read it
(``signoff run signoff/sca_slice.toml -j 10 --record``, 17 minutes):
SIGNOFF FAIL with 25 groups passing, DRC (54 of 270 windows), routing and
LVS among them; setup +5.6 ps and hold +8.1 ps (slack fails only because
its pending row should now go), and three faults:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 1 pins over; worst u_capture/u_banks/g_bank[0].u_bank/place4496/A 0.3201 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.04994 ns (at most 0.04705), u_readback/rb_data[30]$_DFFE_PP_/CLK at 0.3036, mean 0.3536
                      slew/func/TT: 72.839 ps (at most 60), u_readback/rb_data[30]$_DFFE_PP_/CLK; 1 of 9462 pins over

``u_readback/rb_data[30]`` is clocked from ``clknet_3_7__leaf_clk``, the
net of fifteen leaf buffers, 18 um from its driver: the tree builder hung
it one buffer stage above the other registers. Its layout was not kept as
the result (the router's 2,162 violations stand against it), and the
targets, views, SRAM ratio and scan runs made on it are not reported.

Round 2 now routes every signal net from the guides, as round 1 does, and
the slice's later rounds move a register hung on a branch net to the
nearest leaf net (``flow/clock_leaf.tcl``; on the final database above it
moved ``rb_data[30]`` to ``clknet_leaf_40_clk``, 4.8 um away, and no other
register). Round 1's route and stamp stand (``make eco-slice`` kept round 1),
and round 2 ran again from 18:44.

Round 2 from the guides
-----------------------

``make eco-slice NUM_CORES=14`` from 18:44 kept round 1 (same stamp) and ran
round 2 with the flow of commit 5ce5549. The repair session moved
``u_readback/rb_data[30]/CLK`` to ``clknet_leaf_40_clk`` (FLW-0931, one
register), read setup +5.6 ps and hold -7.2 ps on round 1's extraction, and
one hold call reached +8.0 ps; 62 cells new, moved or resized. The route
from the guides read 14,687, 1,671, 787, 39, 2, 2, 6 and 0 violations after
iterations 0 to 7, in about 30 minutes. On its extraction the flow's timer
read setup +3.2 ps and hold +7.7 ps, with no pin over the slew limit, so the
flavor swap changed nothing. Finish took 5 minutes (19:23 to 19:28).

Sign-off
--------

``signoff run signoff/sca_slice.toml -j 10 --record`` (signoff 1.6d, 16
minutes): 27 groups passed, among them DRC, LVS, routing, electrical,
clocks (port window and clock-pin slew), IR drop, power (99.36 mW), gate-level
simulation, equivalence, the RTL comparison, bench, coverage and mutants.
The slack group met every check and failed only on its pending row
(``sca_slice:slack``, "nothing fails under the pending row: remove the
row"). With the row removed from ``signoff/pending``, the same command ran
again (19:49 to 20:05, beside the top's global route): ``SIGNOFF PASS
sca_slice: 28 passed`` (excerpt ``runs/slice-r20-signoff.txt``), with the
figures below.

=========== ============ ============ ==============================
Mode/corner Setup (ps)   Hold (ps)    Worst hold endpoint
=========== ============ ============ ==============================
func SS     +3.2         +18.8        ``in_grant_length[9]``
func TT     +182.0       +13.9        ``u_capture/u_writer/write_data[39]``
func FF     +263.7       +7.7         ``u_trigger/u_queue/g_slot[2].content[83]``
shift       (10 ns)      as in func
=========== ============ ============ ==============================

The worst setup path runs from ``u_capture/u_reader/head[0]`` to the address
of bank 1, with the SRAM checks derated 10%.

Project checks on the final layout
----------------------------------

* ``make targets-slice`` (``runs/slice-r20-targets.txt``): utilization
  53.989% (met; run slice-r18: 54.068%), no SLVT (met), register skew
  162.9 ps and insertion 484.0 ps at SS (failed; mean 353.1 ps). The latest
  registers are the capture reader's slot-1 content registers (484.0 ps at
  ``g_slot[1].content[14]``), behind the two leaf buffers that round 1's
  clock-slew step moved 44.0 and 65.7 um; the earliest is
  ``u_spectrum/u_stage1/count[4]`` at 321.1 ps.
* ``make sram-ratio-slice`` (``runs/slice-r20-sram-ratio.txt``): with the
  SRAM delays and checks at 1.5 times typical, the SRAM inputs miss by
  16.8 ps (``u_capture/u_reader/head[0]`` to the address of bank 1); bank
  reads +136.6 ps, hold +135.8 and +72.7 ps. Run slice-r18 passed this run
  at +2.0 ps.
* ``make scan-slice`` (``runs/slice-r20-scan.txt``): 9 of 9, four chains of
  2,365 and 2,366 flops, 9,462 of 9,462 scan flops on the chains.
* ``make slice-final``: the LEF abstract and the Liberty views at SS, TT and
  FF, one corner a session, for the top (run verden_sca-p13).
