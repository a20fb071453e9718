Run verden_sca-p14: the top on run slice-r21 with the budget views
=================================================================

Run p14 builds the top from synthesis on the views of run slice-r21 (run
slice-r20's layout built again), with the flow of commit 947f5e5, in which
the top's flow times the slices through their budget views
(``flow/verden_sca/budget_view.tcl``; Slice port budgets, section Budgets
in the top's flow). The top's RTL is that of runs verden_sca-p12 and p13. It
runs as ``make slice-final NUM_CORES=14`` and then ``make finish-top
NUM_CORES=14`` (placement pinned at four threads), beside the slice's
sign-off at ``-j 5``, on a machine of 15 cores at 2.0 GHz.

Views
-----

``make slice-final`` (09:55 to 09:59) wrote the slice's own views and the
budget views of each corner. The mean register latency of the slice, read in
each view session (midway between early and late, as the budgets count it),
and the bounds that follow from it:

====== ============ ================= ================ ===================
Corner Mean (ps)    Input setup (ps)  Input hold (ps)  Output delay (ps)
====== ============ ================= ================ ===================
SS     326.8        at least 291.2    at least 318.8   at least 899.8
TT     231.9        at least 386.1    at least 223.9   at least 809.4
FF     177.6        at least 440.4    at least 169.6   at least 757.7
====== ============ ================= ================ ===================

1,008 tables were bounded in each view. Seven budgeted checks have no arc in
the slice's view and so nothing to bound: setup and hold of
``grant_data[50]`` to ``grant_data[52]``, which reach no register, and the
clock-to-pin arc of ``rb_user[3]``.

Synthesis and floorplan
-----------------------

Synthesis (09:59 to 10:00) and floorplan (to 10:02) ran on the budget views.
The top's netlist synthesized against budget views of the slice's floorplan
is the same file, byte for byte, as the one synthesized against the slice's
own floorplan views (a trial in a build folder of its own, compared with
``cmp``).

Placement and clock tree
------------------------

Global placement ran from 10:02 to 10:09 and the placement stage ended at
10:12; the clock-tree stage ran to 10:19 (flow's timer, SS, placement
parasitics):

* the slice's insertion read from its clock record is 333.6 ps, as for run
  verden_sca-p13; the 110 clock gates were hung on the tree for 875.0 ps
  with a largest miss of 115.3, 142.1 and 146.5 ps over three passes;
* the setup repair found 144 violating endpoints and stopped at -52.1 ps
  (RSZ-0062) on ``u_register_column_1/u_answer_gate/u_icg/ENA``: a register
  answer from ``u_slice3``, whose budget view requires the top to capture
  it within 300 ps of the pin, reaches the enable of a clock gate, whose
  clock comes ahead of the registers that it gates. Run verden_sca-p13,
  without the budget views, read -18.9 ps here;
* the hold repair found 3,502 endpoints, inserted 4,320 buffers and stopped
  at -109.7 ps (RSZ-0064) on the scan input of ``u_gather_4/rb_ready``; run
  verden_sca-p13 inserted 42 buffers and ended at -93.6 ps.

Global route
------------

``make grt-top`` part of the chain, 10:19 to 10:33: no overflow (M2 10.0%,
M3 11.3%, M4 10.7%, M7 5.1% used; 745,073 um). The repair on global-route
parasitics found 209 setup endpoints and 2,473 hold endpoints, inserted 709
hold buffers and stopped at its buffer limit (RSZ-0060), ending at setup
-56.8 ps and hold -81.5 ps on the flow's timer with the budget views (run
verden_sca-p13 without them: -32.5 ps and -46.0 ps).

Budget check on the global route
--------------------------------

``flat_timing.py --budget`` ran in every mode at SS and FF on this run's
global-route netlist with placement-estimated SPEF and run slice-r21's final
netlist and SPEF in every copy (``runs/verden_sca-p14-grt-budget.txt``,
10:40 to 10:53, three sessions of one thread beside the detailed route).
These figures rest on estimated wires, before the detailed route and the
ECO. In func at SS, the only run that run verden_sca-p13's global route had,
the least margins against the budgets moved as follows:

================== ============ ======================= ===================
Group              Check        Run p13 (no budget view) Run p14 (budget view)
================== ============ ======================= ===================
stream             input late   -31.2                   -3.7
grant              input late   -86.8                   -11.9
register request   input late   -59.1                   0.0
readback ready     input late   -55.6                   +7.1
test               input early  -3.0                    +69.8
register answer    output late  -166.4                  -22.3
test               input late   -349.1                  -397.1
scan out           output late  -253.2                  -251.1
================== ============ ======================= ===================

Over all four runs five groups still miss: stream input late -3.7 ps
(``u_slice4``, func SS) and input early -2.2 ps (``u_slice5``, func FF),
grant input late -14.3 ps (``u_slice5``, shift SS), register answer output
late -22.3 ps (``u_slice2``, func SS), test input late and scan output late.
The last two miss by the structure of their budgets, not by the top's
layout: ``test`` at ``u_slice0`` is the chip's ``scan_in`` pin (-397.1 ps in
func at SS, -3,916.7 ps in shift, where the top's constraints put the pin
4,000 ps after the mean edge), and ``scan_out`` at ``u_slice3`` in func is the hop into
``u_slice4``'s ``scan_in``, behind which that slice takes its share of the
cycle (-251.1 ps), and at ``u_slice7`` in shift the chip's ``scan_out`` pin
(-4,264.5 ps). Whole paths in this run: func at SS setup -99.9 ps on 38
endpoints, hold -67.0 ps; func at FF hold -57.2 ps; shift at SS and FF hold
-32.3 and -57.2 ps, all before the ECO. ``make test-flat-budget`` on this
netlist (10:53 to 11:05) stopped at its first run, as on run p13's, since
stream input late reads -3.7 ps there, so its loaded-net part did not run on
this netlist.

The detailed route started at 10:33 and was in its first iteration at 11:05
(about 10,200 violations at 90% of iteration 0), running when this was
written.
No figure of the detailed route, ECO, finish, sign-off, flat timing, targets,
chip scan or gate-level latency exists for this run.
