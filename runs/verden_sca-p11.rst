Run verden_sca-p11: a second ECO round on the port latency trial's route
=========================================================================

Run p11 is the route of the port latency trial
(``runs/verden_sca-p10-port-latency.rst``, run p10's route taken through
one round of the ECO stage with the port latency step) taken through a
second round of the stage, then finished and signed off. It ran in a
folder of its own under ``/var/cache`` (the trial's ``5_route.odb`` as the
stage's input, ``SCA_ECO_REROUTE_ALL=0``), with ``flow/eco.tcl``,
``flow/clock_eco.tcl`` and ``flow/verden_sca/config.mk`` of commit
b894341, which made the second round part of the stage
(``SCA_ECO_ROUNDS = 2``) and added the clock-pin slew step
(``SCA_ECO_CLOCK_SLEW = 70``). So the two rounds are those that the stage
now runs, except that round 1 had neither the clock-pin slew step nor the
``BUFx8`` stage that drives the port registers, and that it routed only
the changed nets where the stage's first round routes from the guides.
Synthesis to detailed route are those of run verden_sca-p9, the slice
views those of run slice-r15.

Cause
-----

On the trial's routed extraction the round had left hold at -21.1 ps at SS
and -7.9 ps at FF (TNS -724 ps) on the south stations' port inputs, pins
over the slew limit on pass-through nets (worst 567.7 ps), and 36 register
clock pins over sign-off's 60 ps at TT: the 16 of run p10 on three leaf
nets, whose ``BUFx12`` stood up to 84 um from its farthest register (for
example ``clkbuf_3_0_0_clk_trunk_tap_1_out_regs`` at x = 280.9 um with its
registers from x = 197.3 um), and 20 on two ``BUFx4`` stages of the
latency step that drove 20 port registers each (101.1 ps at SS, 69.9 ps at
TT). A timing session with the kit's TT views and the slice's typical
view listed them (``all_registers -clock_pins``).

Second round
------------

Repair session (eight threads), on the trial's extraction read for each
corner:

* clock-pin slew step: three leaf drivers moved 39.1 to 53.4 um to the
  centroid of their registers, two ``BUFx4`` stages taken to ``BUFx8``;
  ten buffers that each drive one clock gate read 71 to 121 ps at SS and
  were left (FLW-0923);
* port latency: 5 more stages, no port register outside the window at SS
  or FF;
* ``repair_design``: 33 slew buffers; setup +15.23 ps;
* hold repair: call 1, 530 endpoints, 603 buffers, -9.65 ps (RSZ-0064);
  call 2, 2 buffers, +8.00 ps;
* 2,105 cells new, moved or resized; the wires of 2,666 nets removed.

The shift session found hold at +8.00 ps and inserted nothing. Incremental
detailed route at 12 threads: 981, 87, 30 and 0 violations after
iterations 0 to 3, 4,234 s. On its extraction (flow's timer): setup +13.54
ps, hold -16.97 ps, 10 pins over the slew limit; the flavor swap took 2
cells to LVT. Finish (``do-finish do-gds``, eight threads) 10 minutes.

Sign-off
--------

``signoff run signoff/verden_sca.toml -j 10 --out build/signoff-top-p12``
(signoff 1.6d, every group, with run p11's final files in the top's build
folder; excerpt ``runs/verden_sca-p11-signoff.txt``).

.. list-table::
   :header-rows: 1

   * - Item
     - Run p10 (partial run)
     - Run p11
   * - setup at SS
     - -7.3 ps (18 endpoints)
     - met
   * - hold
     - +2.9 ps SS, -8.0 ps TT, -17.7 ps FF
     - -10.9 ps SS (``sym6_data[1]`` into ``u_south_station_3``), -9.5 ps
       TT, -17.0 ps FF (``u_merge_column_0/sent_out`` scan input); 3
       endpoints at each corner, the same in shift
   * - port skew (``clocks``)
     - 136.1 ps at SS, 965 of 1,554 port registers outside
     - passes at every corner
   * - clock-pin slew at TT
     - 16 pins, worst 98.8 ps
     - 1 pin, ``u_merge_column_0/sent_out`` at 66.3 ps
   * - slew
     - 79 pins at SS, worst 591.4 ps
     - 8 pins at SS (4 at TT, 3 at FF), worst ``place9748/A`` at 497.4 ps
   * - routing, LVS
     - pass
     - pass
   * - bench, coverage, mutants
     - not run
     - pass
   * - gatesim, power, ir
     - ``tool:`` rows
     - the same failure, tried again on this run's netlists (all 18 tests
       fail from every start with no ``pready`` in 400 ``pclk`` cycles)

The clock pin left over 60 ps at TT is on
``clknet_4_13__leaf_clk_trunk_tap_0_out_regs``, whose driver the step had
moved 39.1 um to the centroid of its ten registers: the farthest of them
went from 50.6 ps at SS to about 66 ps at TT. One buffer does not reach
ten registers that far apart within the limit; the net needs a second
driver.

The slews left are on pass-through nets of 150 to 170 um, nearly all of it
on M3 in the middle channel (for example ``net19114``: 154.1 um on M3,
17.8 um on M4, from ``wire19122``, a ``BUFx2``), which the round's
``repair_design`` had split on estimated wires.

Facing registers (``make targets-top``, run slice-r15's clock record): the
registers that face ``u_slice1``, ``u_slice2``, ``u_slice3``, ``u_slice6``
and ``u_slice7`` miss the 30 ps bar at SS (worst -41.7 ps,
``u_gather_7/captured_valid``), as on run p10; the clock-pin slew step
moved leaf drivers of the registers facing ``u_slice0`` and ``u_slice1``.

DRC, levels and goals pass in the same run (DRC 7,406 s, 3 of 3 items).
The run ends ``SIGNOFF FAIL``: 23 groups pass; ``record`` fails because
setup (+13.7 ps), hold (-17.0 ps) and cell area (5,834.1 um2) moved from
the figures recorded by an earlier run; gatesim, power and ir stay on
their ``tool:`` rows; slack, clocks and electrical stay open as above.
Flat timing of this top with run slice-r15 in every copy
(``runs/flat-verden_sca-p11-slice-r15.txt``): setup -22.0 ps at SS in
func on the grant inputs, hold -17.0 ps at FF on the same scan input as
sign-off, shift met, every slice port group met in all eight placements.

Third round (trial)
-------------------

A third round on run p11's route (``5_route.odb`` of the second round as
its input, folder under ``/var/cache``, eight threads), with
``repair_design`` aiming 40% under the slew limit
(``SCA_ECO_SLEW_MARGIN = 40``, commit 81278cf): the clock-pin slew step
and the port latency step changed nothing; ``repair_design`` found 683
nets over the reduced limit and inserted 1,127 buffers in 639 nets; hold
repair 408 and 2 buffers to +8.01 ps; 3,791 cells changed, 4,501 nets to
route. Incremental route at eight threads while sign-off ran beside it:
11,978, 1,012, 623, 22 and 0 violations after iterations 0 to 4 (2 hours
11 minutes). On its extraction (flow's timer): setup -14.52 ps, hold +5.73
ps, and more pins over the slew limit than before the round (worst
``hold16929/A`` at 508.8 ps, on hold buffers). Not finished or signed off.
So the margin bought setup loss and new long nets rather than fewer slew
pins; the top's configuration no longer sets it. The slews need another
fix (a second driver on the long pass-through nets, or their layers).
