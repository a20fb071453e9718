Run verden_sca-p13: the top on run slice-r20
============================================

Run p13 builds the top from synthesis on the views of run slice-r20's final
slice (``make slice-final``: LEF abstract, Liberty at SS, TT and FF written
one corner a session; the slice's clock record of ``make targets-slice``),
so that both levels carry the four slice mends. The top's RTL is that of
run verden_sca-p12; the flow is that of commit 5ce5549, in which the ECO's
second round routes every signal net from the guides. It runs as ``make
grt-top NUM_CORES=14`` (placement pinned at four threads) and then ``make
finish-top NUM_CORES=14``, both at ``nice 5`` beside the slice's sign-off.

Synthesis to global route
-------------------------

* Synthesis to placement: 19:34 to about 19:45.
* Clock tree (flow's timer, SS, placement parasitics): the slice's insertion
  read from its clock record is 333.6 ps (run p12: 307.5 ps); the slices'
  clock pins come at 523.6 to 559.5 ps. The top's 110 clock gates were hung
  on the tree with a largest miss of 113.1, 64.9 and 59.1 ps over three
  passes; after the third pass of the facing gates the top registers that
  face each slice lay -25.1 to +26.5 ps from it (means -2.0 to +10.4 ps).
  The hold repair after the tree found 3,659 endpoints and inserted only 42
  buffers (RSZ-0064), ending at -93.6 ps (run p12: 4,230 buffers, -92.2 ps);
  setup -18.9 ps. This was not looked into further in this run.
* Global route: no overflow (M2 16.5%, M3 14.8%, M7 4.9% used; 835,883 um).
  The repair on global-route parasitics inserted 72 buffers on 59 slew
  violations and 5 for setup, ending at setup -32.5 ps; its hold pass
  inserted 737 buffers and stopped at its buffer limit (RSZ-0060) at
  -46.0 ps (the scan input of ``u_gather_3/g_entry[1].low_q[28]``, a shift
  path). Run p12 ended this stage at -9.8 ps and -52.4 ps.
* Global route ended at 20:10 (``make grt-top``); ``make finish-top
  NUM_CORES=14`` (detailed route, two ECO rounds, finish) started at once.

Budget check on the global route
--------------------------------

As on run p12, ``flat_timing.py --budget`` ran in func at SS on this run's
global-route netlist with placement-estimated SPEF and run slice-r20's final
netlist and SPEF in every copy (``make test-flat-budget`` with the netlist
and SPEF given, ``runs/verden_sca-p13-grt-budget.txt``). The top's side
misses seven groups before detailed route and ECO: stream input late
-31.2 ps, grant input late -86.8 ps, register request input late -59.1 ps,
readback ready input late -55.6 ps, test input late -349.1 ps and early
-3.0 ps, register answer output late -166.4 ps and scan output late
-253.2 ps; reset, readback and the other early checks pass. Run p12 on run
slice-r16 missed five of them at this stage; stream and readback ready are
new misses. The test stopped at its first run, so its loaded-net part did
not run on this netlist. These figures rest on estimated wires.

Detailed route
--------------

``make finish-top NUM_CORES=14``, detailed route: 15,197, 2,789, 1,968, 112,
9 and 0 violations after iterations 0 to 5, in 60 minutes (20:10 to about
21:11; peak 16.5 GB). Run p12: 0 after iteration 7 in 2 hours 39 minutes
beside other runs.

ECO round 1
-----------

Repair session on the route's extraction (flow's timer): setup -2.2 ps,
hold -61.4 ps before the repair.

* 1,093 register clock pins behind 1,067 data input ports took 12 ps more
  hold uncertainty;
* clock-pin slew step: three leaf drivers moved 40.1, 61.5 and 7.3 um to
  their loads; eleven buffers that each drive one clock gate read 70.9 to
  121.1 ps at SS and stayed (FLW-0923), as in runs p11 and p12;
* port latency: 1,099 of 1,555 port registers outside the window at SS
  before (544 at FF), none after;
* ``repair_design``: 77 buffers on 79 nets;
* hold repair: 2,004 endpoints; call 1 inserted 3,027 buffers and reached
  its buffer limit at -32.3 ps, call 2 inserted 1,657 and ended at
  -18.1 ps; setup +4.5 ps;
* 7,390 cells new, moved or resized; the wires of 6,271 nets removed.

The shift session inserted 55 hold buffers and reached +8.0 ps. Round 1's
route from the guides read 13,272, 2,091, 1,643, 99, 3, 3 and 0 violations
after iterations 0 to 6 (about 21:17 to 22:10). On its extraction (flow's
timer) setup read -64.1 ps and hold -9.1 ps, with many pins over the 320 ps
slew limit, up to 579.8 ps at ``wire10554/A``: wire buffers and the
pass-through's ``u_passthrough_north/data_out`` inputs, the long nets that
run verden_sca-p11 signed off over the limit.

ECO round 2
-----------

Repair on round 1's routed extraction, with no clock change: 42 buffers on
49 nets, hold calls of 426 and 5 buffers, setup +6.7 ps and hold +8.0 ps on
the flow's timer, with one pin still over the slew limit
(``u_passthrough_north/data_out[12]/D``, 435.5 ps against 320 ps); 1,888
cells new, moved or resized and the wires of 2,337 nets removed. The shift
session changed nothing (+8.1 ps). Its route from the guides started at
about 22:15 and was running when this was written, near the end of the
session. Finish, sign-off, flat timing with the budget check, the targets,
chip scan and the gate-level latency checks have not run on this top.
