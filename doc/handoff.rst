Hand-off views
==============

The chip goes to integration as two levels: the port slice ``sca_slice``,
hardened once, and the top level ``verden_sca``, which places it eight times
and merges its GDS. Every view is written from the level's final database
(``6_final.odb`` of the finish stage), so that the views and the layout
describe the same cells and wires. ``make handoff`` writes them into
``build/handoff`` and then checks them. It does not rebuild the layouts, which
come from ``make finish-slice finish-top``.

Views
-----

Each level's views go to ``build/handoff/LEVEL/``. The stage is the finish
stage in every case. Most views are written by an OpenROAD session of
``scripts/handoff.py`` that reads the final database. The GDS is the
stream-out of the finish stage.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - slice GDS
     - ``sca_slice.gds``
     - copy of ``6_final.gds`` of the slice
   * - top GDS, with the slice merged in
     - ``verden_sca.gds``
     - copy of ``6_final.gds`` of the top, which the finish stage merges
       with ``build/verden_sca/slice_final/sca_slice.gds``
   * - slice LEF abstract
     - ``sca_slice.lef``
     - ``flow/verden_sca/abstract.tcl``, SS session
   * - slice Liberty at SS, TT and FF
     - ``sca_slice_slow.lib``, ``sca_slice_typical.lib``,
       ``sca_slice_fast.lib``
     - ``flow/verden_sca/abstract.tcl``, one session for each corner
   * - logical netlists
     - ``sca_slice.v``, ``verden_sca.v``
     - ``write_verilog`` in ``scripts/handoff_netlist.tcl``, without the
       cells that have supply pins only (fill, taps, decaps)
   * - physical netlists
     - ``sca_slice_physical.v``, ``verden_sca_physical.v``
     - ``write_verilog -include_pwr_gnd`` in
       ``scripts/handoff_netlist.tcl``, with every cell
   * - SPEF for SS, TT and FF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - OpenRCX with the kit's rules, in ``scripts/handoff_netlist.tcl``
   * - SDC for func and shift
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``scripts/handoff_sdc.tcl``, which reads the mode's file of
       ``constraints/`` on the final database and writes it out with
       ``write_sdc``

Note the following about the views:

- The kit has one extraction rule set, so the three SPEF files of a level
  hold the same extraction. The sign-off command does the same for ASAP7.
- The SDC files are the committed constraints as the timer resolved them on
  the final layout. The port budgets carry the reference pin that
  ``at_mean_arrival`` chose, and the top's SDC is read with the slice's
  Liberty from this hand-off. ``constraints/`` stays the source, and the
  written files are not edited.
- The slice's LEF and Liberty are written with the same script and inputs as
  ``build/verden_sca/slice_final``, which the top was built on. The check
  requires both sets to be identical.
- The logical netlists are the same files as the finish stage's ``6_final.v``,
  and the SPEF files differ from its ``6_final.spef`` only in the ``*DATE``
  line (runs slice-r9 and verden_sca-p6).

Freshness check
---------------

``build/handoff/manifest.json`` records, for each level, the path and SHA-256
of the database that the views were written from, and the SHA-256 of every
view. ``scripts/handoff.py write`` rewrites a level only when its database
hash or a view differs from the manifest. A new slice also rewrites the top's
views, because the top's SDC is written with the slice's Liberty.
``make handoff-check`` runs the check alone. It fails when:

- a view is missing or empty, does not start as its format does, or differs
  from the hash recorded when it was written
- the level's database now has another hash than the one the views were
  written from
- the finish stage's GDS is older than its database, or differs from the
  hand-off copy
- ``build/verden_sca/slice_final`` (the slice LEF, Liberty and GDS that the
  top was finished on) differs from the hand-off's slice views

The GDS is tied to its database by date only, because the flow streams it out
from the DEF in a separate session.

``make test-handoff-check`` shows the check failing on three bad inputs, each
made as a copy so that ``build/handoff`` is left as written:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Failed checks
   * - ``sca_slice.lef`` removed
     - ``sca_slice views present`` and ``slice views under the top``
   * - slice database with one byte appended
     - ``sca_slice database`` and ``sca_slice GDS``
   * - ``slice_final/sca_slice_slow.lib`` with one line appended
     - ``slice views under the top``

Rebuilding a view
-----------------

A view is rebuilt by rebuilding the level's layout and then running
``make handoff``:

- a change of RTL, constraints or flow settings reruns the affected stages
  with ``make finish-slice finish-top``, and then ``make handoff`` writes
  every view of that level again
- a view that was removed or edited by hand is written again by ``make
  handoff``, since its hash no longer matches the manifest
- new slice views under the top (``make slice-final``) change the top's
  finish hash, so ``make finish-top`` runs the top's finish stage again
  before its GDS can pass the check

Results
-------

On runs slice-r15 and verden_sca-p10, ``make handoff NUM_CORES=2`` wrote
all 20 views and passed the check, 9 of 9, and ``make test-handoff-check``
failed on each bad input as it should. The run shared the machine with a
detailed route and a DRC run, so its times are longer than those of the
first run on runs slice-r9 and verden_sca-p6 (469 s in all), which are in
brackets.

.. list-table::
   :header-rows: 1

   * - Session
     - sca_slice (s)
     - verden_sca (s)
   * - netlists and SPEF
     - 64 (40)
     - 63 (32)
   * - SDC, func
     - 281 (186)
     - 169 (110)
   * - SDC, shift
     - 239 (169)
     - 153 (99)
   * - LEF and Liberty, SS, TT and FF
     - 226, 208 and 208 (127, 104 and 101)
     -
   * - whole ``make handoff``
     - about 34 minutes
     -

A second ``make handoff`` found both levels up to date and took 12 s.

Fixed latencies on the final netlists
-------------------------------------

The two fixed latencies of the Interface specification (section Sample path
and fixed latencies) are simulated on both levels' final netlists as well as
on the RTL. ``tests/gate_latency/tb_gate_latency.sv`` is the latency
testbench of ``tests/latency`` with its bank taps moved from the RTL wrapper
ports to the pins of each ``fakeram_256x64`` of the capture rings, which have
the same names in the RTL and in the slice netlist. It runs in Icarus Verilog,
and its figures are judged by the checks of ``tests/latency/run.py``. These
require the first sample of a ring word to be stored at edge 6 and the second
at edge 5 on all eight ports, no store after edge 7, and ``pt_out`` equal to
``pt_in`` of exactly three cycles before. The netlists run under the kit's
cell models as the scan shift simulation builds them, with the timing sections
removed and the flop primitive replaced by an edge-triggered register. A
further check requires every bank macro's clock pin to rise at each watched
edge.

``make gate-latency`` runs the RTL and then the final netlists, after the
layouts are finished. ``make signoff`` runs it before the sign-off script, so
a failure there stops ``make signoff`` before the sign-off command runs.
``make test-gate-latency`` runs both with port 4's pin edges taken one cycle
early and ``pt_in`` driven one cycle late. It requires exactly the port 4,
port identity and pass-through checks to fail.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Build (s)
     - Simulation (s)
   * - RTL
     - 12 of 12 passed
     - 3
     - 6
   * - final netlists of runs verden_sca-p6 and slice-r9
     - 12 of 12 passed, with 6 and 5 edges on all eight ports and no
       mismatch in 882 cycles compared at three cycles
     - 83
     - 159
   * - bad inputs, RTL and netlists
     - 3 failed, as required (port 4 at 7 and 6 edges, so the ports differ,
       and the pass-through matches only at four cycles)
     - 3 and 82
     - 4 and 140

A whole ``make gate-latency`` on these netlists took 316 s, with 95 s to
build and 206 s to simulate the netlists, on a machine busy with other
runs. The simulation has no delays, so it shows the register count of each
path and not its timing, which the flat timing run covers.
