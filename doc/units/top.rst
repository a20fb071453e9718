Top level
=========

``verden_sca`` places the eight port slices and the logic between them and
the pins: two register stations on every sample and symbol bus, the
pass-through stations, the MAP grant broadcast, the APB slave with its
crossing into the core clock, the register fabric, and the readback merge
that turns eight 64-bit slice streams into one 128-bit AXI4-Stream. Ports,
registers, packet formats and fixed latencies are given in the Interface
specification.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``verden_sca``
     - pins, instances, scan chain order of the slices
   * - ``sca_top_station``
     - sample and symbol registers of one column's two ports, used for both stations
   * - ``sca_top_pass_station``
     - one 257-bit stage of the pass-through bus
   * - ``sca_top_grant_input``
     - west grant register and ``map_ready``
   * - ``sca_top_grant_column``
     - grant broadcast register of one column
   * - ``sca_top_apb``
     - APB4 slave and the ``pclk`` half of the register crossing
   * - ``sca_top_apb_core``
     - ``clk`` half of the register crossing
   * - ``sca_top_reg_fabric``
     - access decode, top registers, event counters
   * - ``sca_top_reg_column``
     - register bus station of one column, passing requests east and answers west
   * - ``sca_top_gather``
     - beat queue and ``rb_ready`` credit of one port
   * - ``sca_top_merge_west``
     - merge stage of column 0, which starts the beat bus
   * - ``sca_top_merge_column``
     - merge stage of columns 1 to 3, with the skid register for beats from the west
   * - ``sca_top_axis_out``
     - two-entry stream output queue
   * - ``sca_top_reset_stage``
     - one stage of the core reset pipeline

Every flip-flop resets synchronously, and only control state has a reset
value. Wide data registers load through ``sca_clock_gate`` instances whose
enable is ORed with the inverted reset of their group, so they are clocked
during reset like every other register. The held registers of the crossing
are the exception, described below.

Floorplan and instance names
----------------------------

The die holds, from south to north, the south strip, the south row of slices,
the spine, the north row and the north strip. Column k (0 to 3, west to east)
carries port 2k in the south row and port 2k + 1 in the north row. The
hierarchy is cut so that the floorplan can place every group by its instance
name.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Content
   * - ``u_slice0`` to ``u_slice7``
     - slice N in column N / 2, south row for even N
     - the port slices
   * - ``u_south_station_0`` to ``_3``
     - south strip, under column k
     - first register of the buses of ports 2k and 2k + 1
   * - ``u_spine_station_0`` to ``_3``
     - spine, at column k
     - second register of the same buses
   * - ``u_grant_input``
     - west end of the spine
     - grant input register, ``map_ready``
   * - ``u_grant_column_0`` to ``_3``
     - spine, at column k
     - grant broadcast register for slices 2k and 2k + 1
   * - ``u_apb``, ``u_apb_core``, ``u_reg_fabric``
     - west end of the spine
     - APB slave, crossing, fabric and top registers
   * - ``u_register_column_0`` to ``_3``
     - spine, at column k
     - register bus station for slices 2k and 2k + 1
   * - ``u_gather_0`` to ``_7``
     - spine, between the readback pins of the port's column
     - beat queue of one port
   * - ``u_merge_column_0`` to ``_3``
     - spine, between the readback pins of column k
     - merge stage of column k
   * - ``u_axis_out``
     - east end of the spine, beside the ``axis_*`` pins
     - stream output
   * - ``u_passthrough_south``, ``_spine``, ``_north``
     - south strip at the middle, spine at the middle, north strip beside ``pt_out``
     - pass-through stations
   * - ``u_core_reset_sync``, ``u_reset_spine``
     - middle of the spine
     - core reset synchronizer and first pipeline stage
   * - ``u_reset_column_0`` to ``_3``, ``u_reset_west``, ``u_reset_east``
     - with the group they reset
     - second pipeline stage
   * - ``u_apb_reset_sync``, ``u_core_flag_sync``
     - west end of the spine
     - ``presetn`` synchronizer, ``rst_n`` synchronizer on ``pclk``

Stations
--------

Each port bus is registered in the south strip below its column, runs north,
and is registered again in the spine beside its slice. The north-row buses
cross the south-row slice between the two stations. The valid bits reset.
The data, SID, first, last and order fields have no reset and load through a
clock gate enabled by the valid bit at the station's input, one gate for the
sample and one for the symbol of each port.

A grant passes the same number of edges. ``u_grant_input`` registers the
accepted grant (``map_valid`` and ``map_ready``) as one valid bit per port,
decoded from ``map_data[52:50]``, together with the grant word and ``map_sync``
accepted at the pins. ``u_grant_column_k`` registers the two valid bits of its
column, the word and the sync pulse, and drives them into slices 2k and
2k + 1. A slice therefore sees ``grant_valid`` only for grants of its own port,
and ``grant_sync`` for every accepted ``map_sync``. The grant word registers are
clock-gated by ``map_valid`` at the west and by the column's valid bits in the
spine.

Unlike the register bus and the beat bus, the grant broadcast keeps a single
register in the spine. A grant must meet at the slice the sample that was at
the pins in its own cycle, and a sample passes exactly two stations. A grant
register in every column would need one more station on every sample and
symbol bus, which the fixed sample latency of the Interface specification
does not allow. The hop from ``u_grant_input`` at the west end to
``u_grant_column_3`` therefore spans three columns in one cycle.

The pass-through bus passes three plain registers with no reset and no
enable, so ``pt_out`` in cycle c + 3 is ``pt_in`` in cycle c.

Resets
------

``rst_n`` enters ``u_core_reset_sync`` at the middle of the spine. Its output
asserts at once and releases at the second ``clk`` edge after the pin. Two
register stages then carry it to every consumer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Instances
     - Drives
   * - synchronizer
     - ``u_core_reset_sync``
     - stage 1, ``map_ready`` and the stream output's flags and pointers
   * - 1
     - ``u_reset_spine``
     - every stage 2 register
   * - 2
     - ``u_reset_column_0`` to ``_3``
     - slices 2k and 2k + 1, and the stations, grant column, register column, gathers and merge stage of column k
   * - 2
     - ``u_reset_west``
     - crossing, fabric and grant input
   * - 2
     - ``u_reset_east``
     - stream output

The slices and every top flip-flop on ``clk`` therefore see the same reset in
the same cycle. Stage 1 sits at the middle of the spine, about 200 um from the
centre of the outer columns and 271 um from either end, and each stage 2
register sits with its group, a few tens of um from the slice pins it drives.
No hop is longer than about 270 um, which a buffered wire covers well inside a
cycle, so two stages are enough.

After the pin asserts, the synchronizer output falls at once, stage 1 follows
at the next edge and stage 2 at the edge after, so every slice and top
register is reset at the third edge. After release, the slices see ``rst_n``
high after the fourth edge. The minimum assertion of 64 cycles therefore
reaches every stage for more than 60 cycles, and every synchronous reset in
the top clears its state at its first edge.

``map_ready`` is a register loaded with the synchronizer output ANDed with the
west stage 2 output. It falls at the first edge after the synchronizer
asserts, before any slice is in reset, and it rises one edge after stage 2
releases, so it is high only while every slice is out of reset. A grant
accepted in the first cycle of ``map_ready`` reaches its slice's input register
two edges later.

The stream output clears its two occupied flags, its pointers and
``beat_taken`` from the synchronizer output, so ``axis_tvalid`` falls at the
first edge after the pin. A handshake at that edge still takes place, and its
packet is lost with the reset. No beat is handed over after that edge until
the core has left reset.

``presetn`` enters ``u_apb_reset_sync`` and resets the APB side directly.
``rst_n`` also enters ``u_core_flag_sync`` on ``pclk``, which gives the APB side
its "core in reset" flag, described next. With ``test_mode`` high, all three
synchronizers pass their pins through.

APB crossing
------------

The crossing is a four-phase handshake. Both sides rest with their control low,
and only the request and the acknowledge pass synchronizers (``sca_sync``, two
flip-flops). Everything else is held stable while it crosses and is sampled
only once its synchronized control says so.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``request``
     - ``pclk``
     - an access is waiting
   * - ``held_address``, ``held_write``, ``held_wdata``, ``held_strb``
     - ``pclk``
     - the access, ``held_address`` being ``apb_paddr[15:2]``, loaded when ``request`` rises
   * - ``acknowledge``
     - ``clk``
     - the answer is waiting
   * - ``answer_rdata``, ``answer_error``
     - ``clk``
     - the answer, loaded when ``acknowledge`` rises

An access runs as follows. P stands for a ``pclk`` edge and C for a ``clk``
edge.

#. P1: the APB side sees the access phase (``apb_psel`` and ``apb_penable``).
   With the core flag clear and the synchronized acknowledge low, it loads the
   held registers and raises ``request`` at the same edge.
#. C1, C2: ``request`` passes the synchronizer.
#. C3: the core side, idle, sees the request, loads its own copy of the held
   registers and starts the fabric access.
#. The fabric answers (see below). At the answer's edge the core side loads
   ``answer_rdata`` and ``answer_error`` and raises ``acknowledge``.
#. Two ``pclk`` edges later the APB side sees the acknowledge. At the next edge
   it copies the answer to ``apb_prdata`` and ``apb_pslverr``, raises
   ``apb_pready`` for one cycle and drops ``request``.
#. The master ends the transfer at the following edge.
#. The core side sees ``request`` low two ``clk`` edges after it fell, drops
   ``acknowledge`` and waits for the next request.

The held registers change only when ``request`` rises, and the APB side raises
it only while the synchronized acknowledge is low, so they never change while
the core side may sample them. The answer registers change only at an answer,
and ``acknowledge`` stays high until ``request`` falls, which happens only after
the APB side has sampled them. The constraints bound every path between the
two clocks to one ``clk`` period, so held data has settled long before its
synchronized control is used.

The held registers on both sides are plain enable registers rather than
clock-gated ones, because a gate opened by reset would reload them during a
reset of their own domain. The answer could then change while the APB side
samples it in the cycle before its core flag is up, and the request fields
while a busy core side has yet to take them.

Core in reset
~~~~~~~~~~~~~

``u_core_flag_sync`` synchronizes the raw ``rst_n`` pin into ``pclk``. The flag
asserts at once with the pin and releases at the second ``pclk`` edge after the
pin rises. ``u_apb`` keeps a registered copy of it, so that the flip-flops of
its state machine all see one value when the flag asserts between two edges.
The copy follows the flag one edge late.

- An access phase that finds the copy set completes at once with
  ``apb_pslverr``, without a request.
- A request that is up when the copy sets is dropped, and its access completes
  with ``apb_pslverr``.
- An answer loaded at an edge where the flag itself shows reset gets
  ``apb_pslverr``, whatever the core answered. ``apb_pslverr`` is the only
  flip-flop of the state machine that reads the flag directly.

The third rule covers the first edge after the pin, where the copy is still
clear. Without it, an answer loaded at that edge would reach the master
without error up to two ``pclk`` periods after the pin. With it, an access
that is in flight when the pin falls ends without ``apb_pslverr`` only if its
``apb_pready`` was loaded before the pin fell, so the master takes the answer
within one ``pclk`` period of the pin.

The copy has no reset. It loads the flag at every edge, also during an APB
reset, so an APB reset alone never makes the core look as if it were in reset.
At power-up both pins are low, and the copy is known from the first ``pclk``
edge.

The copy releases at the third ``pclk`` edge after the pin rises, so at least
20 ns later. By then the core side has left reset, at the fourth ``clk`` edge
after the pin, and passed its drain state three edges later, so a new request
always finds it ready.

After its own reset, each side reads its synchronizer as low for two edges
whatever the other side drives. The APB side therefore raises no request until
two edges after its reset and the acknowledge is seen low. The core side waits
in its drain state until two edges after its reset and then for the request to
be seen low, so a request left over from before the reset is never carried out
again.

A master may start an access in the ``pclk`` cycle in which ``presetn`` rises,
while ``u_apb_reset_sync`` still holds the APB side in reset, so the slave can
miss the setup phase. The slave needs only ``apb_psel`` and ``apb_penable``,
which APB4 holds stable until ``apb_pready``, and keeps ``apb_pready`` low
until it has raised the request and received the answer. The access is
carried out once and answered normally, only later than an undisturbed one.

An APB reset can drop ``request`` while the core side is still running the
access. The core side then finishes the access, since the slice is already
working on it, but does not answer it, because a new request may already be up
and would take the old answer for its own.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

The table gives what a reset of one domain alone does to an access that is in
each phase when the reset asserts.

.. list-table::
   :header-rows: 1

   * - Phase
     - Core reset alone
     - APB reset alone
   * - idle
     - Accesses complete with ``apb_pslverr`` until the flag releases.
     - Nothing is pending.
   * - request up, not yet seen by the core
     - The APB side answers ``apb_pslverr`` and drops the request. The core
       side and the register columns are reset before the access can reach a
       slice, so it is not carried out.
     - The request falls at the next ``pclk`` edge. The core may have seen it
       and then carries the access out once, unanswered. The master gets no
       answer.
   * - core busy, slice request issued
     - The slice is reset with the core side, and the write may or may not
       have taken effect. The APB side answers ``apb_pslverr``.
     - The core side finishes the access once and, having seen the request
       fall, does not answer it. The master gets no answer.
   * - acknowledge up, not yet seen by the APB side
     - The access has been carried out. The acknowledge falls with the reset,
       and the APB side answers ``apb_pslverr``.
     - The core side drops the acknowledge when it sees the request fall. The
       master gets no answer.
   * - answered, acknowledge still up
     - The master has its answer. The acknowledge falls with the reset.
     - The master, reset too, never samples ``apb_pready``. The core side drops
       the acknowledge.

In every case the access after the reset is carried out exactly once with its
own data. The run ``apb`` of ``python3 tests/top/run.py`` (log
``build/top/tests/apb.log``) writes one value to slice 2 in each phase, asserts
the reset at the phase, then writes and reads back a second value, and counts
the writes the slice stand-in receives. In the cases marked "at the release",
the second write starts its setup phase in the cycle in which ``presetn``
rises. Each idle case of these is followed by a second APB reset and a read in
the cycle of its release, which must return the value and reach the slice
once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Phase
     - First write done
     - Second write done
   * - core
     - idle, request, busy, acknowledge, answered
     - 0, 0, 1, 1, 1
     - 1 in each
   * - APB
     - idle, request, busy, acknowledge, answered
     - 0, 1, 1, 1, 1
     - 1 in each
   * - APB, answer held for 150 extra cycles
     - busy
     - 1
     - 1
   * - both at once
     - busy
     - at most 1
     - 1
   * - APB, at the release, ``presetn`` rising 0.3, 2.3, 4.9, 5.1 and 9.7 ns after a ``pclk`` edge
     - idle
     - 0
     - 1
   * - APB, at the release, rising 2.3 ns after a ``pclk`` edge
     - request, busy, acknowledge, answered
     - 1, 1, 1, 1
     - 1 in each

The run with the held answer keeps the core side busy past the APB reset, so
the second request rises before the first access is finished. A core side
that answered the abandoned access failed this run, because the second write
took the first answer and was never done.

The same run sweeps the ``rst_n`` pin across a write to slice 2, in 48 steps
of 1.7 ns from the ``pclk`` edge ahead of the setup phase. At each step the
write must be carried out at most once, a write still in flight at the pin
must end with ``apb_pslverr`` unless the master takes its answer within one
``pclk`` period of the pin, and the next write must be carried out once. In
the run, 10 writes ended before the pin, 4 ended within one period after it
without ``apb_pslverr``, and 34 ended with ``apb_pslverr``.

The release cases fail on a slave whose copy is reset to "in reset" by
``presetn``, because the access at the release then ends with
``apb_pslverr`` and is not carried out. The sweep fails on a slave whose ``apb_pslverr`` ignores the live
flag.

Register fabric
---------------

The fabric on ``clk`` decodes the captured address by ``apb_paddr[15:12]``.

.. list-table::
   :header-rows: 1

   * - Region
     - Action
     - Answer
   * - 0
     - top register, word ``apb_paddr[11:2]``
     - in the access cycle
   * - 1 to 8
     - ``reg_req`` pulse to slice N = region - 1, word ``apb_paddr[11:2]``
     - with the slice's ``reg_ack``
   * - 9 to 15
     - none
     - in the access cycle, with ``apb_pslverr``

Writes to ``PORT_ENABLE`` take byte 0 when its strobe is set, and writes to
``SCRATCH`` take each strobed byte. ``ID`` and the counters ignore writes, and
other words read 0.

A slice access leaves the fabric as a one-hot request vector beside the
captured write, word, data and strobes, and travels east on a register bus
with one station in each column. ``u_register_column_k`` registers the request
bits of its own two slices and of every slice further east, together with the
fields. Its own two bits and the fields drive slices 2k and 2k + 1, so
``reg_req`` is a one-cycle pulse at the slice, and the other bits and the
fields go on to the station of the next column. The fields load for a request
to any slice from column k on, so a slice can see the fields of a request for
another slice. It acts only on its own ``reg_req``.

The answer returns west in the same steps. Each station registers the OR of
its two ``reg_ack`` bits and the answer bit from the east, with the read data
of the one that answered. The station of column 0 hands the answer to the
fabric, which passes it to the crossing in the same cycle. Only one request is
outstanding at a time, so exactly one slice answers and two answers never meet
on the bus. The stations sit in the spine bands about one column pitch apart,
so no hop of the bus spans more than a column in a cycle.

The stations make a slice access two cycles longer for each column further
east. Counting from the edge at which the crossing starts the access in the
fabric, the slices of column k register ``reg_req`` at edge k + 2. A slice
that answers n cycles after ``reg_req`` has its answer back in the fabric
after edge 2k + n + 2, and the crossing raises ``acknowledge`` at the next
edge.

``GRANT_COUNT`` counts the grants accepted at the pins, one per cycle at most,
from the west grant register. ``BEAT_COUNT`` counts the stream handshakes,
passed west from the output stage through one register in each merge stage.
Both are 32-bit counters that stop at ``0xffffffff``. An increment and an
all-ones test of 32 bits fit in one stage, so they are not pipelined.

Readback merge
--------------

Gather
~~~~~~

Each ``u_gather_N`` takes its slice's stream into a capture register, with
``rb_valid`` and the top's own ``rb_ready`` beside it, and judges the handshake
from these registers. No logic sits between a slice port and the register on
either side.

The words fill a queue of three beat entries. A word goes to the low half of a
free entry, or to the high half of the entry it completes. The packet's last
word closes its entry, so an entry never holds two packets, and a last word in
the low half makes a half beat. An entry holds 128 data bits, the packet type,
a last flag and a full flag, and each half loads through its own clock gate.
A registered flag tells the column's merge stage that a closed entry is
waiting. The head entry is chosen by a one-hot register rather than a decoded
pointer, because the merge stage loads it in the same cycle as it pops it.

``rb_ready`` is a register. It promises room for the word that may be taken in
the current cycle and the one that may be taken in the next. It is set for the
next cycle when

``entries + ready + (half-filled ? 0 : 1) <= 3``

where ``entries`` counts the closed entries and a half-filled one after this
cycle's write and pop, and ``ready`` is ``rb_ready`` in this cycle. Each of the
two words is counted as needing a fresh entry unless it can complete the
half-filled one. The pop is decided late in the cycle, so the gather works out
the next ``rb_ready`` both with and without it, and the pop picks one.

Beat bus
~~~~~~~~

The beats travel east along the spine on a registered bus with one merge stage
in each column. A stage holds one beat in its output register, which drives
the stage of the next column, and ``u_axis_out`` at the east end takes the
beats of the stage of column 3. Each stage sits with the column's two
gathers across the spine, between the readback pins of the column's two
slices. The stages are therefore about one column pitch (191 um) apart, and no
wire of the bus spans more than that in a cycle.

Back-pressure runs west in the same steps. The stage to the east answers each
beat on offer with a ready bit that is the inverted full flag of its skid
register. A beat from the west that can't be loaded into the output register
at once waits in the skid register, and the ready is low for as long as it
waits. Every hop thus has a register on each side of both the beat and the
ready, and a stage never holds more than two beats.

``u_axis_out`` holds two beats as well, in two entries that are written in
turn and read in turn. Its ready to column 3 is low only while both entries
are full. ``axis_tvalid`` is the occupied flag of the entry that the read
pointer selects, and the pointer also selects the data onto ``axis_tdata``.
``axis_tready`` arrives 470 ps into the cycle, so it reaches only the read
pointer, the two occupied flags and ``beat_taken``. In run verden_sca-p8 the
stage had an output register and a skid register whose enables followed
``axis_tready``, and the fanout to their 274 flip-flops missed setup by
244.5 ps at sign-off.

Two more signals travel with the bus, one register per column. ``PORT_ENABLE``
goes east from the fabric, so column k sees a new value k + 1 edges after the
fabric's register takes it. The stream handshakes go west to ``BEAT_COUNT``.

Round robin
~~~~~~~~~~~

A stage loads its output register when the register is empty or its beat is
taken at this edge, and a beat is on offer. The candidates are the beat from
the west (the one in the skid register first) and the head of each of the
column's two gathers whose ``PORT_ENABLE`` bit is set. The stage serves them in
round robin over the ports it sees, in port order from the port after the last
one it loaded, wrapping to port 0. The column's own ports 2k and 2k + 1 are the
two highest that stage k sees, so the rule comes down to three cases.

.. list-table::
   :header-rows: 1

   * - Last beat loaded
     - Order of the candidates
   * - port 2k
     - port 2k + 1, the beat from the west, port 2k
   * - port 2k + 1
     - the beat from the west, port 2k, port 2k + 1
   * - port w of a column further west
     - the beat from the west if its port is above w, port 2k, port 2k + 1, the beat from the west

The valid bit and port of a beat on the west wire come from a register one
column away and arrive late. The stage therefore first selects among its skid
register and its own two heads from local registers alone, and the beat on
the wire enters at a last 2:1 select. The pop reaches the gather in the same
cycle. Column 0 has no beat from the west and takes ports 0 and 1 in turn.

A beat is on the stream after edge e + 6 - k when the slice of a port in column
k hands over the beat's last word at edge e and the bus is idle. That is one
edge into the gather's queue, one into the stage of column k, one in each stage
further east and one into an entry of the stream output.

Beat format
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - ``axis_tdata[63:0]``
     - the earlier word of the beat
   * - ``axis_tdata[127:64]``
     - the later word, undefined in a half beat
   * - ``axis_tkeep``
     - ``16'hffff``, or ``16'h00ff`` for a half beat
   * - ``axis_tlast``
     - the beat holds the packet's last word
   * - ``axis_tid``
     - port number
   * - ``axis_tuser``
     - packet type, ``rb_user`` of the beat's words

Share per port
~~~~~~~~~~~~~~

The following is guaranteed:

- Beats of one port leave in the order their words arrived.
- A port that holds a beat in its gather is loaded by its column's stage
  before the stage loads any other port twice.
- With every port holding beats, the stages hand on the ports in turn. Column
  0 offers ports 0, 1, 0, 1, column 1 passes each of them in order and adds
  ports 2 and 3 after port 1, and so on, so the stream carries ports 0 to 7 in
  order, one beat each. With ``axis_tready`` high and all eight ports sending,
  each port gets exactly one beat every eight cycles, the share on which the
  overrun limit rests (Interface specification, Capture ring and windows).
- With two or more ports sending, every cycle with ``axis_tready`` high
  carries a beat, because every stage loads whenever it can. A port sends at
  most one word per cycle, so one port alone fills at most every second cycle.

The exact interleaving of ports is free otherwise. When ports send in bursts,
a stage that finds no beat on offer from the west loads one of its own, even
if a port further west has a beat on its way, so the order then depends on
timing. ``model/merge.py`` therefore gives the beats of each port, and the
runs compare the stream port by port.

A port whose ``PORT_ENABLE`` bit is clear keeps its beats in its gather, and
its slice is held by ``rb_ready`` until the bit is set again. A core reset
clears the gathers, the merge stages and the output stage. The packets in
flight are lost, and the slices start again with whole packets.

Merge runs
~~~~~~~~~~

Each run of ``python3 tests/top/run.py`` compares the stream beat by beat with
``model/merge.py``, per port and in order, from packets generated by
``tests/top/gen_merge_cases.py``. The full-stream check counts cycles in which
``axis_tready`` is high and at least two stand-ins still have words to send,
and requires a beat in each. The share check requires a beat of every port
still sending within any eight beats. The pairs of ports in one column
(0 and 1, 6 and 7) exercise the stage at each end of the bus alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Ports
     - ``axis_tready``, source gaps
     - Beats compared
     - Checked cycles or beats
   * - ``merge_one_port``
     - 3
     - high, none
     - 139
     -
   * - ``merge_one_port_toggle_gaps``
     - 3
     - toggling, 20%
     - 139
     -
   * - ``merge_two_ports``
     - 0, 5
     - high, none
     - 660
     - 641 full-stream cycles
   * - ``merge_two_ports_toggle``
     - 0, 5
     - toggling, none
     - 660
     -
   * - ``merge_two_ports_random_gaps``
     - 0, 5
     - random, 10%
     - 660
     -
   * - ``merge_two_ports_short``
     - 2, 7, packets of 2 to 7 words
     - high, none
     - 743
     - 722 full-stream cycles
   * - ``merge_west_pair``
     - 0, 1
     - high, none
     - 594
     - 575 full-stream cycles
   * - ``merge_east_pair``
     - 6, 7
     - high, none
     - 594
     - 578 full-stream cycles
   * - ``merge_east_pair_random``
     - 6, 7
     - random, 10%
     - 594
     -
   * - ``merge_eight_ports``
     - all
     - high, none
     - 1,077
     - 998 full-stream cycles, 5,153 share checks
   * - ``merge_eight_ports_toggle``
     - all
     - toggling, none
     - 1,077
     - 5,142 share checks
   * - ``merge_eight_ports_disable``
     - all, port 5 disabled for 1,500 cycles
     - random, 10%
     - 1,077
     - no beat of port 5 while disabled
   * - ``merge_eight_ports_core_reset``
     - all, core reset after 300 beats
     - random, none
     - 861
     - prefix before the reset, whole packets after it

APB access latency
------------------

The latency of an access depends on the phase between the clocks. The figures
below come from the run ``apb`` of ``python3 tests/top/run.py``, which prints
them at its end, with slice answers 2 to 4 cycles after ``reg_req``.

.. list-table::
   :header-rows: 1

   * - Access
     - Access phase (``pclk`` cycles)
     - ``request`` to ``acknowledge`` (``clk`` edges)
   * - top register or empty region
     - 5
     - 4
   * - slice register, column 0
     - 5
     - 8 to 10
   * - slice register, column 1
     - 5 to 6
     - 10 to 12
   * - slice register, column 2
     - 6
     - 12 to 14
   * - slice register, column 3
     - 6
     - 14 to 16
   * - any other access answered with ``apb_pslverr``
     - 2 to 4
     - none

The setup phase adds one ``pclk`` cycle. A top register access takes four
``clk`` edges in the core, about 3.8 ns, so its acknowledge always rises before
the next ``pclk`` edge and the access phase is five cycles. A slice access takes
two edges more for each column east of column 0, up to 16 edges or about
15.1 ns in column 3, and from column 1 on it can cost one ``pclk`` cycle more.
A slice that answers at its limit of 4 cycles sets the upper end of each
range. The last row covers accesses made while the core flag is set and
accesses in flight when the core reset asserts.

Tests
-----

``python3 tests/top/run.py`` compiles ``tests/top/tb_top.sv`` with Icarus
Verilog, the top RTL, the shared wrappers and the kit's clock-gate model, and
runs every case. ``tests/top/slice_model.sv`` stands in for ``sca_slice``. It
answers register requests from a register file 2 to 4 cycles after
``reg_req``, counts every write it receives, checks that ``reg_req`` is a
one-cycle pulse with at most one request outstanding and that each grant
carries its own port, and sends the words of a stream case with optional gaps.
The real slice is not part of these runs.

Besides the checks named above, every run checks each cycle that
``pt_out`` equals ``pt_in`` three cycles earlier, that ``map_ready`` and
``axis_tvalid`` are low while any slice is in reset, that ``map_ready`` is high
outside reset, that a stream beat holds until it is taken, and that each
slice's sample, symbol and grant inputs equal the pins two edges earlier.

The runs below give one check each a wrong expectation, and they pass only
when that check fails. They stay in the list. The stream hold rule, the low
``axis_tvalid`` in reset, the high ``map_ready`` outside reset and the
stand-in's own checks have no such run.

.. list-table::
   :header-rows: 1

   * - Run
     - Wrong expectation
   * - ``wrong_id``
     - ``ID`` reads ``0x5ca00101``
   * - ``wrong_once``
     - the write after a reset is done twice
   * - ``wrong_passthrough``
     - ``pt_out`` is ``pt_in`` delayed by four cycles
   * - ``wrong_map_ready``
     - ``map_ready`` stays low for two cycles after the slices leave reset
   * - ``wrong_slice_inputs``
     - the slice inputs equal the pins one edge earlier
   * - ``wrong_release_error``
     - the access in the cycle of an APB reset release ends with ``apb_pslverr``
   * - ``wrong_reset_window``
     - a write in flight at the core reset pin never ends without ``apb_pslverr``
   * - ``wrong_beat``
     - one data bit of one expected beat of port 5 is flipped
   * - ``wrong_full_rate``
     - one port alone fills every cycle
   * - ``wrong_share``
     - every port gets a beat within seven beats
   * - ``wrong_reset_loss``
     - a core reset loses no beat

The core side's wait for a low request after its reset is not exercised by
these runs. With the minimum reset lengths the APB side has always dropped the
request before the core leaves reset.
