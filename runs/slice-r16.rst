Slice run 16: the three mends on paused samples, laid out from synthesis
=======================================================================

Run 16 builds the slice from synthesis on the RTL with the FFT drain, the
trigger's reference count and the odd-first window mends, and the
constraints of commit 8ee6bd9 (SRAM checks derated with their delays,
outputs held 50 ps past the mean edge). It ran as ``make`` stages in the
project's build folder on a new machine: ``make grt-slice NUM_CORES=4``
(synthesis to global route), ``make route-slice NUM_CORES=11``, then
``make eco-slice finish-slice NUM_CORES=12``.

Synthesis to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis (3.5 minutes)
     - 61,116 standard cells at the floorplan (run slice-r12: 60,847)
   * - Placement
     - 62,588 cells, 50.2% of the core; setup +16.1 ps after detailed
       placement (placement parasitics)
   * - Clock tree and repair
     - 3,382 hold buffers (run slice-r12: 5,511 to 6,748 in its trials);
       setup +1.8 ps, hold +14.8 ps after the repair
   * - Global route
     - no overflow (M2 48.1%, M3 40.0%, M4 24.8%, M5 9.3%);
       ``repair_design`` inserted 291 buffers in 195 nets; setup +4.1 ps,
       hold -44.9 ps, left to the ECO stage

The new per-slot clock gates of the flip-flop FFT delays (57 more gates)
each get a small subtree of their own.

Detailed route
--------------

14,911, 1,564, 820, 21, 1, 1 and 0 violations after iterations 0 to 6, 73
minutes at eleven threads, peak 25.6 GB.

ECO stage
---------

On the route's extraction the repair read setup -2.5 ps and hold -44.3 ps.
The first hold call inserted 318 buffers and stood at -12.8 ps on the scan
input of ``u_capture/u_reader/g_slot[0].content[20]`` for all its
iterations (RSZ-0064). The stage was stopped in its route and run again
with a second hold call (``SCA_ECO_HOLD_ROUNDS = 2``, commit 3fa0a8b), which
took hold to +8.0 ps with setup at +11.8 ps (flow's timer); 919 cells were
new, moved or resized and 1,206 nets lost their wires.

All signal nets routed again from the guides: 15,445, 1,583, 790, 5 and 0
violations after iterations 0 to 4, 73 minutes at twelve threads, peak
25.3 GB. On the route's extraction the flavor-swap session read setup -8.0
ps and hold +0.0 ps and swapped one register to LVT for a slew pin. Finish
wrote the final database, SPEF and GDS.

Sign-off
--------

``signoff run signoff/sca_slice.toml -j 12 --record`` (signoff 1.6d, 22
minutes; excerpt ``runs/slice-r16-signoff.txt``): SIGNOFF FAIL, 26 groups
passed, slack and clocks failed.

* slack: setup -7.5 ps at SS in func, ``rst_n`` into the enable of
  ``u_spectrum/u_twiddle3/u_real/u_stored_gate``, 3 of 19,702 endpoints;
  hold +0.0 ps.
* clocks: 104 of 1,406 port registers outside the port window at SS (72 at
  TT, worst ``u_trigger/u_entries/g_entry[4].entry_match_sid[8]``, 82.8 ps
  from the mean against 47.1 ps); one clock pin at 72.7 ps of slew at TT
  (``u_capture/u_feed/feed_sample[30]``).
* The SRAM checks carry the 10% derate now (commit 8ee6bd9).

Targets and the SRAM ratio run
------------------------------

``make targets-slice`` (``runs/slice-r16-targets.txt``): utilization
54.511% (fails 53% within one point; run slice-r15 53.293%), no SLVT,
register skew 165.8 ps and insertion 431.9 ps at SS (fail; run slice-r15
86.9 and 345.4 ps).

``make sram-ratio-slice`` (``runs/slice-r16-sram-ratio.txt``; SRAM delays
and checks at 1.5 times typical, 5% OCV on the delays; Design review, R10):
bank reads +224.0 ps setup; SRAM inputs -12.1 ps setup, from
``u_capture/u_reader/head[0]`` to the address of bank 3. Hold +169.3 and
+56.8 ps.

``make scan-slice`` passed on the final netlist. The timing views for the
top were written (``make slice-final``).

Causes, not yet traced in detail
--------------------------------

* The new per-slot clock gates of the FFT delays and the hold buffers of
  the new output budget raised the cell area (utilization +1.2 points) and
  the tree's spread: the latest register sits behind the capture reader's
  slot gates at 431.9 ps, the earliest at 266.1 ps.
* The port window fails because the port registers follow the wider tree.
* The setup miss is a reset path into a clock-gate enable.

Picture: ``runs/sca_slice-r16_final.png``.
