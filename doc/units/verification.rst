Verification
============

Latency and reset tests
-----------------------

Two project tests look inside the full ``verden_sca`` RTL, which the sign-off
testbench can't do from the ports. Both simulate the top level with all eight
real slices in Icarus Verilog, with the SRAM models of ``sim/models`` and the
kit's model of the clock-gating cell read from the platform. They build under
``build/tests``. Each runner prints one line per check and a summary line
``N passed, N failed``, and exits non-zero on any miss. A missing tool or
source file, a compile error, a time-out, a testbench that stops before its
report, and an output line that the runner can't parse all count as misses.
The tests run with ``make test-latency`` and ``make test-reset-x``, which call
``python3 tests/latency/run.py`` and ``python3 tests/reset_x/run.py``.

Sample latency and pass-through
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/latency/tb_latency.sv`` drives tagged samples on all eight ports at
once, first 256 back to back and then 256 as word pairs with random gaps of 0
to 3 cycles between words, drawn separately for each port. It watches the
enable, write, address and data ports of the four ring bank wrappers in every
slice through hierarchical references. For each sample it counts the rising edges
from the one that samples the pin (edge 1) to the one at which its bank
stores it. Gaps fall only between words, because the first sample of a word
waits in the packing register for the second one and would otherwise be
stored later.

The runner requires, for each port, that every sample is stored exactly once,
in its own slice, at the bank, address and half of its ring index, with the
first sample of a word at edge 6 and the second at edge 5. It also requires
the same figures for all eight ports and no store after edge 7.

The same run puts new random data on ``pt_in`` in every cycle, through the
power-up reset and a second core reset, and compares ``pt_out`` with ``pt_in``
of 1 to 6 cycles before. The check requires no mismatch at three cycles and
mismatches at every other delay.

Reset with unknown state
~~~~~~~~~~~~~~~~~~~~~~~~

``tests/reset_x/tb_reset_x.sv`` starts with every register at X and every
input at a known idle value. Both reset pins are low from time 0 for their
minimum lengths: ``rst_n`` for 64 cycles of ``clk`` at 941 ps (60.2 ns, more
than 4 ``pclk`` periods) and ``presetn`` for 4 periods of ``pclk`` at 10 ns.
After the release the core idles for 400 cycles. Nine APB reads follow
(``ID`` and then ``CAPTURE_LENGTH`` of each slice), and then 400 more idle
cycles. In the middle of every cycle of its clock, from the release of its
reset pin to the end, none of these signals may be X or Z:

- ``map_ready``, ``axis_tvalid``, ``axis_tlast``, ``axis_tkeep``,
  ``axis_tid``, ``axis_tuser`` and ``scan_out`` on ``clk``
- ``apb_pready`` and ``apb_pslverr`` on ``pclk``
- ``rb_valid``, ``rb_last``, ``rb_user`` and ``reg_ack`` at the ports of each
  slice, on ``clk``

Each read must also end without ``apb_pslverr`` and return the register's
reset value.

Bad inputs
~~~~~~~~~~

Every check was run once on a bad input and failed. The options are listed
in each runner's ``--help``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``tests/latency/run.py --expect-first 7``
     - the eight port checks fail
   * - ``tests/latency/run.py --skew-port 4``
     - port 4 is recorded one edge early at the pins, so port 4 and the
       identity check fail
   * - ``tests/latency/run.py --bound 5``
     - the bound check fails
   * - ``tests/latency/run.py --pt-delay 2``
     - the pass-through check fails
   * - ``tests/reset_x/run.py --inject-x dut.u_axis_out.outgoing``
     - ``axis_tlast``, ``axis_tkeep``, ``axis_tid`` and ``axis_tuser`` fail
   * - ``tests/reset_x/run.py --inject-x dut.u_slice3.u_readback.rb_user``
     - slice 3 fails
   * - ``--inject-x`` with ``dut.u_grant_input.map_ready``,
       ``dut.u_axis_out.axis_tvalid``, ``dut.u_apb.apb_pready``,
       ``dut.u_apb.apb_pslverr`` or ``scan_out``
     - the named output fails
   * - ``tests/reset_x/run.py --wrong-read-data``
     - the ``ID`` read fails

``--inject-x`` forces the named signal to X for two ``pclk`` periods during
the first idle time. A register without reset then keeps the X until it is
loaded again.

Results
~~~~~~~

These figures come from the last runs of ``python3 tests/latency/run.py`` and
``python3 tests/reset_x/run.py``, which took about 12 s and 15 s and passed
11 of 11 and 26 of 26 checks.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ports 0 to 7
     - 512 samples each, the 256 first samples of a word stored at edge 6 and
       the 256 second samples at edge 5, none missing, misplaced or stored
       twice
   * - bound
     - latest store at edge 6
   * - pass-through
     - 882 cycles compared, no mismatch at three cycles, mismatches at 1, 2,
       4, 5 and 6 cycles
   * - ``map_ready``, ``axis_tvalid``
     - known after ``clk`` edge 2, and ``map_ready`` rises after edge 69
   * - ``axis_tlast``, ``axis_tkeep``, ``axis_tid``, ``axis_tuser``
     - known after ``clk`` edge 6
   * - ``scan_out``
     - known after ``clk`` edge 1
   * - ``apb_pready``, ``apb_pslverr``
     - known after ``pclk`` edge 1
   * - slice ports, every slice
     - known after ``clk`` edge 4
   * - X checks
     - no X or Z in the 1,459 ``clk`` and 139 ``pclk`` cycles after the
       releases, which come after ``clk`` edge 64 and ``pclk`` edge 4
   * - reads
     - all nine answered after 4 ``pclk`` periods with their reset values
       (``0x5ca00100`` and 256) and no ``apb_pslverr``

Top-level testbench and mutants
-------------------------------

The self-checking testbench ``tb/verden_sca_tb.sv`` was written from the
Interface specification and the reference model. Its nine runs are
``workload``, ``resets``, ``apb_resets``, ``trigger``, ``timebase``,
``burst``, ``spectrum``, ``registers`` and ``readback``. The slice is tested
where it stands, as each of the eight instances.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - bench, top
     - ``signoff run signoff/verden_sca.toml --only lock,design,bench``
     - 13 of 13 items, about 70 s at ``-j 4``; ``samples_per_cycle`` 1.0000,
       ``spectrum_cycles_per_point`` 1.0000, ``axis_beats_per_cycle`` 1.0000
   * - mutants, slice
     - ``signoff run signoff/sca_slice.toml --only mutants -j 6``
     - passed, 312 s, with three survivors
   * - mutants, top
     - ``signoff run signoff/verden_sca.toml --only mutants -j 10``
     - 29 of 30 caught in the draw over all modules and 18 of 20 in control
       logic, 585 s

The first draw at the top caught 18 of 30, because the bench compared
spectra bit for bit on one port only and no run had gaps in the samples of
port 0. The spectrum run now compares every port's average and peak
snapshots, the readback run has gaps in every port's samples, and the trigger
run matches each of the 64 port and entry pairs once. The survivors at the
top are the last-port compare of merge column 2, which needs a check of the
round-robin order, the reset term of the grant input's clock-gate enable, and
one state bit of the core side of the APB crossing.

The survivors of the slice's draw are open. Each needs a better test:

* ``sca_burst_records``, the header clock-gate enable of record slot 1 stuck
  at 1. No run writes a record while slot 1 holds an unsent one whose header
  would then change.
* ``sca_fft_delay_pair``, one bit of the index's reset value inverted. The
  delay reads and writes with the same index, so this may change no output,
  but no proof was run.
* ``sca_burst_tracker``, the reset term of a header clock-gate enable lost.
  The bench starts from random values, which did not expose it.

Open points
-----------

These are known gaps, found by the unit work or by reading the tests:

* The scan shift simulation through every chain is not written yet. It needs
  the stitched netlist of the routed levels.
* Line and branch coverage has not been measured.
* No run writes a trigger entry in the same cycle as a matching grant,
  because APB timing cannot hit that cycle from the pins.
* Counter saturation and the 64-bit sum wrap are not simulated, since they
  take too many events for a short run.
* The core side of the APB crossing waits for the request to fall after its
  own reset. With the minimum reset lengths the request is always already
  low, so that wait is never exercised.
* Test mode (SRAM enables held low) is not simulated.
