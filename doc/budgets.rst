Slice port budgets
==================

Every slice input comes from a register of the top, and every output goes to
one. The slice registers each port one buffer behind its pin. The 941 ps
cycle of a port path is therefore split between the slice and the top, and
the slice's constraints give each port its budget
(``constraints/sca_slice_common.sdc``). The budgets count from the mean clock
arrival at the slice's registers (``at_mean_arrival clk``). They are the same
in both modes and in all eight placements, because every copy has its pins on
the edge that faces the spine, at the same distance from its top registers.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Group
     - Slice ports
     - Top side
     - Input, max / min (ps)
     - Output, max / min (ps)
   * - stream
     - ``smp_valid``, ``smp_data``, ``sym_valid``, ``sym_data``, ``sym_sid``, ``sym_first``, ``sym_last``, ``sym_order``
     - ``u_spine_station_k``
     - 300 / 0
     -
   * - grant
     - ``grant_valid``, ``grant_data``, ``grant_sync``
     - ``u_grant_column_k``
     - 300 / 0
     -
   * - register request
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_strb``
     - ``u_register_column_k``
     - 300 / 0
     -
   * - register answer
     - ``reg_ack``, ``reg_rdata``
     - ``u_register_column_k``
     -
     - 300 / -50
   * - readback ready
     - ``rb_ready``
     - ``u_gather_N``
     - 300 / 0
     -
   * - readback
     - ``rb_valid``, ``rb_data``, ``rb_last``, ``rb_user``
     - ``u_gather_N``
     -
     - 300 / -50
   * - reset
     - ``rst_n``
     - ``u_reset_column_k``
     - 300 / 0
     -
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``
     - the top's port buffers, and the previous slice's ``scan_out`` or the chip's ``scan_in[c]``
     - 300 / 0
     -
   * - scan out
     - ``scan_out``
     - the next slice's ``scan_in`` or the chip's ``scan_out[c]``
     -
     - 300 / -50

Every port is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees 5 fF.
The slice's func mode holds ``scan_en`` and ``test_mode`` at 0, and its shift
mode holds them at 1. The test group therefore times only ``scan_in``, and the
scan hops carry data only in shift, at 10 ns.

Inside and outside shares
-------------------------

A late input budget of 300 ps is the top's share. The pin may change up to
300 ps after the mean edge, and the slice keeps 941 - 300 - 28 = 613 ps from
the pin to its input register, with 28 ps of setup uncertainty. A late output
budget of 300 ps is what the top needs after the pin, and the slice keeps
613 ps from its output register's clock to the pin. The early input budget
of 0 ps means that an input does not change before the mean edge. The early
output budget of -50 ps means that the slice holds each output until 58 ps
after the mean edge (50 ps and the 8 ps of hold uncertainty), which is what
the top's capture stations need (table below).

The top's share was sized on a model of one station: an ``SDFHx2`` that
drives a ``BUFx4``, then 150 um of M5 to the slice pin and the slice's
``BUFx4`` port buffer. The 150 um length covers half a slice's width along the
spine and the depth of the spine. ``make budget-slice``
(``flow/sca_slice/budget.tcl`` in ``sta``) times it with 5% derates and an
Elmore delay from the platform's M5 resistance and capacitance:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Station clock to slice pin, SS, late
     - 171.7 ps in cells, 40.7 ps in the wire, 212.4 ps in all
   * - Station clock to slice pin, FF, early
     - 69.4 ps (wire left out)
   * - Station setup at SS
     - 36.4 ps
   * - Station hold at FF
     - 2.2 ps
   * - Top registers on port paths against the slice's mean arrival (planned)
     - within 47 ps (5% of the period), on both sides

The targets hold these registers to 30 ps (Integration of the slice,
section Clock), inside the 47 ps allowed for here.

.. list-table::
   :header-rows: 1

   * - Check
     - Top needs
     - Budget
     - Margin
   * - Input, late
     - 212.4 + 47 = 259.4 ps after the mean edge
     - 300 ps
     - 40.6 ps
   * - Input, early
     - the earliest change at 69.4 - 47 = 22.4 ps
     - 0 ps
     - 22.4 ps, so the top needs no hold buffers
   * - Output, late
     - 40.7 + 36.4 + 47 = 124.1 ps after the pin
     - 300 ps
     - 175.9 ps
   * - Output, early
     - a hold until 47 + 2.2 = 49.2 ps
     - 50 ps
     - 0.8 ps

The slice meets the early output budget with its own hold repair, so the top
needs no hold buffers behind the slice outputs. In run slice-r5 the earliest
output changed 56.5 ps after the ideal edge at FF.

Most of the slice's share goes to the inputs that fan out over the whole
slice. ``rst_n`` is the synchronous reset of every register that has a
reset, and ``scan_en`` reaches every scan enable pin. Both pass through buffer
trees behind the port buffer. The other ports go from the port buffer to a
single register.

Budgets in the top's flow
-------------------------

The top's sign-off reads each slice through its Liberty views, whose arcs
carry the slice's side of every port path as built, and so checks whole paths.
The top's flow reads budget views of the slice (``flow/verden_sca/budget_view.tcl``,
written with the views by ``make slice-final``): each budgeted port's arc is
made no looser than its budget, from the slice's mean register latency at the
view's corner. An input's setup check then requires the pin by the late
budget, its hold check holds it to the early budget, and an output's
clock-to-pin delay is the latest time that the output budget lets the slice
change it, so that the flow's repairs aim at the top's side of each pin. An
arc tighter than its budget keeps its value. An output's arc also serves the
early analysis, where its bound is a hold that the top always meets; the slice
holds its outputs to the early budget by its own repair, as above. The test
and scan out groups keep the slice's arcs but for the early budget of
``scan_in``: on a hop between two slices the late output budget leaves the top
300 ps after ``scan_out``, while the next slice may take 613 ps of the same
cycle behind ``scan_in``, and the chip's ``scan_in`` pins arrive 470 ps after
the mean edge by the top's constraints, so these two groups cannot meet their
late budgets on every pin. ``make test-budget-view`` checks the bounds on a
small Liberty and fails on a table that cannot be read. The flat run checks
both sides at once.

Budgets in all eight placements
-------------------------------

``make flat-timing`` times the whole chip with every slice flat, in func and
shift at SS and FF. For every pin of every copy it measures the top's side
against the budgets above, from the mean clock arrival over that copy's own
registers:

- an input's latest and earliest arrival, read at its loads inside the slice
- an output's late and early required time, read at its driver inside the
  slice, less the setup or plus the hold uncertainty

A group fails on a negative margin against any budget, or when no run gives
it a figure. The summary also gives the worst slack of whole paths through
each group's pins, under the top's constraints, which shows where the two
shares together fall short.

The budget check was added after the last flat run. The table below gives
the worst slack of whole paths through each group, not the margins against
the budgets. It is from runs verden_sca-p10 and slice-r15 in all eight
placements (``runs/flat-verden_sca-p10-slice-r15.txt``), where every group
held.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, ps
     - Where
     - Hold, ps
     - Where
   * - stream
     - 294.5
     - ``u_slice3``, func, SS
     - 48.2
     - ``u_slice6``, func, FF
   * - grant
     - 346.5
     - ``u_slice7``, func, SS
     - 70.2
     - ``u_slice0``, func, FF
   * - register request
     - 417.2
     - ``u_slice5``, func, SS
     - 59.8
     - ``u_slice7``, func, FF
   * - register answer
     - 146.8
     - ``u_slice7``, func, SS
     - 61.4
     - ``u_slice7``, func, FF
   * - readback ready
     - 175.2
     - ``u_slice2``, func, SS
     - 69.9
     - ``u_slice6``, func, FF
   * - readback
     - 492.4
     - ``u_slice3``, func, SS
     - 26.6
     - ``u_slice3``, func, FF
   * - reset
     - 165.6
     - ``u_slice0``, func, SS
     - 65.4
     - ``u_slice7``, func, FF
   * - test
     - 33.2
     - ``u_slice0``, func, SS
     - 32.6
     - ``u_slice0``, shift, FF
   * - scan out
     - 94.5
     - ``u_slice5``, func, SS
     - 99.7
     - ``u_slice2``, func, FF

Runs verden_sca-p9 and slice-r14 (``runs/flat-verden_sca-p9-slice-r14.txt``)
held every group as well, the least figures being test at +32.7 ps setup and
readback at +23.3 ps hold. The stream group's setup read +404.2 ps with run
slice-r13's slice before its ECO, +181.4 ps with run slice-r14 and +294.5
ps in this table, on slices of the same placement and tree; the cause of these changes was
not traced.

Run verden_sca-p6 with run slice-r9 missed four groups: stream hold by
16.6 ps, reset setup by 34.1 ps, test setup by 151.9 ps (the chip's
``scan_in[3]`` pin into ``u_slice0``) and scan out setup by 12.0 ps. Run
verden_sca-p8 still missed test (-161.1 ps) and scan out (-94.1 ps). The
test and scan out paths carry data only in shift, and the flat run times
them in func as well.
