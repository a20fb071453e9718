Trial on run verden_sca-p10: port registers to the mean register latency
========================================================================

This trial judges, on run verden_sca-p10's routed top and before any
route, a change to the ECO stage against sign-off's ``clocks`` check. It
ran in a folder of its own under ``/var/cache`` (run p10's ``5_route.odb``
and its extraction taken as the stage's input, as in the second ECO round
of ``runs/verden_sca-p10.rst``). Nothing here was routed or signed off.

Cause
-----

Sign-off counts 1,554 registers on the top's port paths and holds them
within 5% of the period (47.05 ps) of the mean register latency at every
corner. On run p10, at SS the mean is 753.4 ps and 965 of them lie outside,
at FF 38 (mean 424.1 ps). A timing session on run p10's final database
with the flow's timer and the routed SPEF for each corner read the same
figures as sign-off (setup -7.33 ps, hold -17.66 ps, mean 753.4 ps,
earliest port register ``u_south_station_0/smp_valid_out[1]`` at 617.3 ps,
965 over at SS and 38 at FF). Per group, sign-off's clock arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Port registers
     - Count
     - Latency at SS (ps)
   * - south stations, data
     - 672
     - 690 to 728
   * - south stations, ``smp_valid_out`` and ``sym_valid_out``
     - 16
     - 617 to 716
   * - ``u_passthrough_south``
     - 257
     - 663 to 712
   * - ``u_passthrough_north``
     - 257
     - 684 to 689
   * - ``u_grant_input``
     - 74
     - 720 to 790
   * - ``u_axis_out``
     - 279
     - 758 to 772

The strip stations are early by design: the clock step sets the strips'
trees ``SCA_STRIP_LEAD`` (40 ps) before the spine's ungated mean, for the
hold of the port inputs, whose earliest arrival counts from the mean while
the capture clock is late-derated. On the routed layout they came earlier
still than the placement estimate of the clock step (south strip 738.2 ps
and north strip 742.1 ps there). So the lead that held the input hold is
what the ``clocks`` check fails, and the input hold then has to come from
delay on the data.

Change
------

A step in the ECO's repair session (``sca_port_latency`` in
``flow/clock_eco.tcl``, ``SCA_PORT_REGISTERS`` and
``SCA_ECO_PORT_LATENCY = 15 10 47.05`` in ``flow/verden_sca/config.mk``):
the port registers of each clock net whose latency at SS is more than 25
ps before the mean get a chain of ``BUFx4`` stages of their own, driven
from that net, one stage at a time until their mean comes within 25 ps of
the mean (a target 15 ps before it, 10 ps either way). The SDC is
then read again (the budgets count from the new mean), and the stage's
repair runs as before.

Results, flow timer, before route
---------------------------------

Timing session (``make ... run``, script under ``/var/cache``, routed SPEF,
new nets without parasitics; ``BUFx4`` stages inserted the same way):

* 149 stages on 105 clock nets. At SS the mean went to 760.7 ps and the
  port registers to 728.5 to 790.2 ps, none outside the window; at FF 427.8
  ps, 395.3 to 446.0 ps, none outside.
* Hold fell to -60.7 ps (TNS -16.1 ns), nearly all on port inputs of the
  south stations and ``u_passthrough_south``. One hold repair
  (``repair_timing -hold``, 8% buffer bound, no margin) inserted 932
  buffers and left hold at +0.38 ps and setup at -7.33 ps.

The ECO's repair session with the step (``SCA_ECO_STEP=repair``, the
committed ``flow/eco.tcl`` and ``flow/verden_sca/config.mk`` at six
threads, log ``5_4_eco_lat2_repair.log`` in that folder):

* port latency: 149 stages on 105 clock nets, none outside the window at SS
  or FF after (the same figures as above);
* hold after the step -52.2 ps; ``repair_design`` 48 slew buffers; setup to
  +15.3 ps;
* first call of the hold repair with the stage's 8 ps margin: 1,050
  endpoints, 1,549 ``BUFx2``, stopped at -15.9 ps on
  ``u_south_station_1/g_port[0].symbol_q[6]/D`` (RSZ-0064), where it stood
  from its 270th iteration on. That path (``sym2_data[6]``) had three
  buffers and 260 ps of setup slack; its input delay counts from a register
  at 711 ps (early, SS) and the register captures at 811 ps (late), so at
  SS it needs about 100 ps of delay on the data;
* second call (``SCA_ECO_HOLD_ROUNDS = 2``): 12 endpoints, 18 buffers, hold
  +8.00 ps, setup +15.26 ps.

A first attempt of the session, with a single call, stopped as in the first
bullet above; a timing session on the database that it wrote (new nets
without parasitics) and one more call of the repair inserted 424 buffers
and reached the margin, which led to the second call.

The shift session (``SCA_ECO_STEP=shift``) then read hold +8.19 ps in the
shift mode and inserted nothing (run p10's shift session had inserted 396
buffers). Together the two sessions changed 3,247 cells and removed the
wires of 3,307 nets for the route.

Incremental route of the trial (``SCA_ECO_STEP=route``, 12 threads,
``SCA_ECO_REROUTE_ALL=0``, not a make target): 3,043, 238, 116, 9 and 0
violations after iterations 0 to 4, 4,340 s, no DRT-1231. On the route's
extraction (``SCA_ECO_STEP=routed_extract`` and ``vt``, then a timing
session with the routed SPEF for each corner):

* port registers: none outside the window (SS mean 761.8 ps, 734.9 to
  790.0 ps; FF mean 428.4 ps, 399.0 to 445.9 ps), so the step holds once
  routed;
* setup +15.2 ps; hold -21.1 ps at SS and -7.9 ps at FF, TNS -724 ps, on
  the port inputs of the south stations (``u_south_station_0``,
  ``u_south_station_2``): the hold that the repair bought on estimated
  wires came short once the buffers were routed;
* slew: the flavor swap took 3 cells to LVT; pins over the limit remain,
  the worst ``hold17001/A`` at 567.7 ps and
  ``u_passthrough_north/data_out[96]/D`` at 538.7 ps, on pass-through nets
  again.

Not finished or signed off.

So on the flow's timer the step takes the port window at both corners, and
the hold it costs at the port inputs is repaired within the stage. Still
open: the port-input hold on the routed wires (a margin for it, or a
repair on the route's own extraction), the slews of the pass-through's wire buffers on M3,
the 16 clock pins over 60 ps at TT, and a sign-off run.
