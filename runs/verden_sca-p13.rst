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
