# VERDEN-SCA

VERDEN-SCA is the upstream spectrum capture and burst analyzer of a cable
headend receiver chip. It watches the eight upstream RF ports at once. Each
port keeps the last 2,048 samples in an SRAM ring, captures windows of it when
an armed MAP grant comes due, folds every 256-sample frame into an averaged
and a peak-held power spectrum, and measures the modulation error of every
burst from the demodulator's symbols. Software reaches it over APB, and all
results leave on one 128-bit AXI4-Stream. It is built in ASAP7 at 1.0625 GHz.
One port slice (`sca_slice`, nine SRAM macros) is hardened once and placed
eight times under the top level (`verden_sca`).

| Level | Synthesized cells | Finished cells | Run |
|---|---|---|---|
| Slice | 61,444 | 69,791 | slice-r20 |
| Top, own logic | 21,222 | 35,073 | verden_sca-p10 |
| Chip, eight slices and the top | 507,998 | 573,689 | slice-r15, verden_sca-p10 |

Cells are standard cells without macros, taps and fill: sign-off's
synthesized count and the final cells without fill, decap and taps. The
design plan takes the figures of runs slice-r9 and verden_sca-p6 as the
planned size (section Levels). Run slice-r16 synthesized 0.3% more cells
than run slice-r9 (the per-slot clock gates of the FFT delays among them)
and finished with 5.8% more than run slice-r15; its constraints hold the
outputs 50 ps past the clock edge and its ECO makes two hold calls, which
likely account for most of the difference (not counted cell by cell); run verden_sca-p10 finished with 2,191 fewer cells than run
verden_sca-p6 (fewer hold buffers). The chip row still adds run
slice-r15's slices.

![The routed slice, run slice-r20](runs/sca_slice-r20_final.png)

**Status: the slice is signed off on the current RTL; the top is not.**
Four slice faults were mended after the RTL freeze (Interface
specification, section RTL freeze), each with a bench run that failed before
the mend and passes after it: the FFT stages now drain a complete frame
while the next frame's samples pause (`spectrum_pause`), the trigger's
reference count refers to the newest sample in a cycle without one
(`grant_reach`), a window with an odd first sample ends once its last sample
is in (`window_pause`), and a snapshot's trailer counts the frame in writing
instead of waiting for its last word, so that a window of 1,472 samples
behind a snapshot no longer overruns (last part of `readback`, commit
3f169d0). The slice's SRAM timing checks carry the 10% derate of their
delays, and the slice holds its outputs 50 ps past the mean clock edge, the
hold that the top's capture stations need (Slice port budgets). A review of
the stream output queue found one minor case at reset entry (Design review,
section Review of the stream output queue, S1), which stays open for the
next top run.

Run slice-r20 (`runs/slice-r20.rst`) built the slice from synthesis on the
RTL with all four mends (commit 3f169d0) and the flow of commit 5ce5549, in
which the ECO's second round routes from the guides. Its sign-off reads
SIGNOFF PASS with 28 groups passing (`signoff run signoff/sca_slice.toml
-j 10 --record`, excerpt `runs/slice-r20-signoff.txt`).
Setup +3.2 ps at SS (`u_capture/u_reader/head[0]` to the address of bank
1), hold +7.7 ps at FF, in func and shift; the clock checks (port window,
clock-pin slew) and the slew limit pass. With the macros at the kit's SS to
TT ratio of 1.5 the same SRAM input path misses by 16.8 ps (`make
sram-ratio-slice`, a miss; Design review, R10). Its targets meet
utilization (53.989%) and the SLVT share (0%) and miss register skew
(162.9 ps) and insertion (484.0 ps) at SS. The scan check passes 9 of 9 on
its final netlist. Run slice-r19, the same inputs, was lost with its build
folder in its ECO stage.

The top has not been finished on run slice-r20, so no top, flat or
port-budget figure below carries the four mends. Run verden_sca-p13, the top
on run slice-r20's views (`runs/verden_sca-p13.rst`), routed with no
violation and was in the detailed route of its second ECO round when this
was written (round 2's repair read setup +6.7 ps and hold +8.0 ps on the
flow's timer, with one pass-through pin at 435.5 ps of slew): it has no finish, sign-off, flat timing, targets, chip scan or
gate-level latency run. The last finished top is run verden_sca-p11, on
run slice-r15, which carries none of the mends.

Run verden_sca-p12 (`runs/verden_sca-p12.rst`), the top on run slice-r16's
views, ended in its ECO stage with no finish, sign-off or flat timing: its
detailed route had no violation and its first ECO round read setup -5.4 ps
and hold -5.6 ps on the flow's timer. The check of the top's side against
the slice port budgets (`flat_timing.py --budget`) failed as it must on a
bad input (`make test-flat-budget`, on that top's global route); on the same
netlist as given it already failed five groups (grant, register request,
test, register answer and scan output; see the port budget row below). The last finished top, run verden_sca-p11 (`runs/verden_sca-p11.rst`),
was built on run slice-r15, the slice before any of the four mends, so its figures
below describe that earlier design: a sign-off run of every group passed
setup, routing, DRC, LVS, bench, coverage, mutants and the port window, and
stayed open on hold (-10.9 ps at SS, -17.0 ps at FF on three endpoints), one
clock pin at 66.3 ps of slew at TT, eight slew pins (worst 497.4 ps) and the
record. Flat timing of that top with run slice-r15 held every slice port
group by end-to-end slack.

![The routed top, run verden_sca-p11](runs/verden_sca-p11_final.png)

## Targets and results

Each figure names the run that made it. Timing figures rest on the
typical-only SRAM views, so they are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock (SS, 0.63 V, 100 C) | 941 ps | slice on the current RTL (all four mends), two ECO rounds, SRAM checks derated 10%: setup +3.2 ps at SS (`u_capture/u_reader/head[0]` to the address of bank 1); hold +18.8 ps at SS, +13.9 ps at TT, +7.7 ps at FF (func and shift) | `signoff run signoff/sca_slice.toml`, run slice-r20, runs/slice-r20-signoff.txt |
| | | SRAM paths with the macros at 1.5 times typical (Design review, R10): SRAM inputs -16.8 ps (miss: bank 1 address from `u_capture/u_reader/head[0]`), bank reads +136.6 ps | `make sram-ratio-slice`, run slice-r20, runs/slice-r20-sram-ratio.txt |
| | | run slice-r18 (first three mends) with the gate trunk, ECO round 1, SRAM checks derated 10%: setup +14.3 ps at SS; hold +14.3 ps at SS, +2.5 ps at TT, -6.9 ps at FF (2 endpoints: scan input of `u_capture/u_reader/g_slot[3].content[59]`, func and shift) | `signoff run signoff/sca_slice.toml`, run slice-r18, runs/slice-r18-signoff.txt |
| | | run slice-r18, SRAM paths with the macros at 1.5 times typical: SRAM inputs +2.0 ps (bank 2 address from `u_capture/u_reader/state[1]`), bank reads +171.3 ps | `make sram-ratio-slice`, run slice-r18, runs/slice-r18-sram-ratio.txt |
| | | run slice-r16 (before the gate trunk), SRAM checks derated 10%: setup -7.5 ps at SS (3 endpoints, `rst_n` into a clock-gate enable of `u_spectrum/u_twiddle3`), hold +0.0 ps | `signoff run signoff/sca_slice.toml`, run slice-r16, runs/slice-r16-signoff.txt |
| | | run slice-r16, SRAM paths with the macros at 1.5 times typical: SRAM inputs -12.1 ps (bank 3 address from `u_capture/u_reader/head[0]`), bank reads +224.0 ps | `make sram-ratio-slice`, run slice-r16, runs/slice-r16-sram-ratio.txt |
| | | slice before the mends, SRAM checks not derated: setup +20.1 ps at SS; hold +9.1 ps at SS, +11.0 ps at TT, +5.6 ps at FF (met in func and shift) | `signoff run signoff/sca_slice.toml`, run slice-r15, runs/slice-r15-signoff.txt |
| | | run slice-r14 (the older ECO stage, `HB4xp67` hold buffers): setup +22.7 ps, hold +4.0 ps at FF | `signoff run signoff/sca_slice.toml`, run slice-r14, runs/slice-r14-signoff.txt |
| | | run slice-r13, no repair on the routed slice: setup -5.5 ps, hold -8.4 ps at SS | `signoff run signoff/sca_slice.toml`, run slice-r13, runs/slice-r13-signoff.txt |
| | | routed top after three ECO rounds, sign-off run of every group (run slice-r15's views): setup met; hold -10.9 ps at SS, -9.5 ps at TT, -17.0 ps at FF (3 endpoints each: `sym6_data[1]` into `u_south_station_3`, scan inputs of `u_merge_column_0` and `u_grant_column_1`), the same in shift | `signoff run signoff/verden_sca.toml -j 10`, run verden_sca-p11, runs/verden_sca-p11-signoff.txt |
| | | routed top after the ECO, partial sign-off run (run slice-r15's views): setup -7.3 ps at SS (18 endpoints, `u_merge_column_3`); hold +2.9 ps at SS, -8.0 ps at TT, -17.7 ps at FF (scan inputs of `u_gather_3`, the pass-through's spine hop); removal +61.7 ps in shift | `signoff run signoff/verden_sca.toml --only ...`, run verden_sca-p10, runs/verden_sca-p10-signoff.txt |
| | | the same top before the ECO, on run slice-r13's views before its ECO: setup -34.0 ps, hold -56.7 ps at FF, removal -33.9 ps in shift | `signoff run signoff/verden_sca.toml --only ...`, run verden_sca-p9, runs/verden_sca-p9-signoff.txt |
| | | flat, both levels' final netlists and SPEF (run slice-r15 in every copy): func at SS setup -22.0 ps (7 endpoints, the grant input `map_valid` into `u_grant_input`, then `axis_tready` and two symbol valids), hold +5.6 ps; func at FF hold -17.0 ps (scan input of `u_merge_column_0`); shift passes at SS and FF | `flat_timing.py --budget`, runs verden_sca-p11 and slice-r15, runs/flat-verden_sca-p11-slice-r15.txt |
| | | run verden_sca-p10 with run slice-r15: func at SS setup -24.3 ps (25 endpoints, the grant inputs `map_valid` and `map_data`, then `axis_tready` and `u_merge_column_3`), hold +2.9 ps; func at FF hold -17.7 ps (scan inputs of `u_gather_3`); shift at FF hold -16.2 ps (the pass-through's spine hop) | `flat_timing.py --budget`, runs verden_sca-p10 and slice-r15, runs/flat-verden_sca-p10-slice-r15.txt |
| Slice utilization | 53%, within one point | 53.989% on the final layout of run slice-r20 (met); run slice-r18, ECO round 1, 54.068% (failed); run slice-r16 54.511%; run slice-r15 53.293% | `make targets-slice`, runs slice-r20, slice-r18 and slice-r15 (runs/slice-r20-targets.txt, runs/slice-r18-targets.txt, runs/slice-r15-targets.txt) |
| Slice cells | 60,952 synthesized, 67,357 finished (plan, run slice-r9) | 62,118 placed in run 5, 56,642 of them logic | runs/slice-r5.rst |
| Channels between slices | at most 12 um | 11.664 um | `make targets-top`, run verden_sca-p10 |
| Slice register skew and insertion at SS | at most 60 ps and 300 ps on the final layout | run slice-r20: 162.9 ps and 484.0 ps (fail: 321.1 ps at `u_spectrum/u_stage1/count[4]` to 484.0 ps at the capture reader's slot-1 content registers, whose leaf buffers the ECO's clock-slew step moved; runs/slice-r20-targets.txt); run slice-r18, ECO round 1: 123.1 ps and 411.5 ps (fail; runs/slice-r18-targets.txt); run slice-r16 165.8 ps and 431.9 ps (fail); run slice-r15 86.9 ps and 345.4 ps (fail); run slice-r14 88.4 ps and 345.6 ps, run slice-r13 85.5 ps and 343.2 ps, run slice-r12 296.4 ps and 503.2 ps | `make targets-slice`, runs slice-r18, slice-r16, slice-r15, slice-r14, slice-r13 and slice-r12 |
| SLVT share | at most 25% per level | 0% at both levels (SLVT not loaded) on the final layouts | `make targets-slice`, `make targets-top`, runs slice-r15 and verden_sca-p10 |
| Sample path, pin to bank | at most 7 cycles, equal on all ports | 6 and 5 edges, all eight ports, on the RTL and on the final netlists of runs verden_sca-p10 and slice-r15 (12 of 12 each; also runs verden_sca-p9 and slice-r14) | `python3 tests/latency/run.py`, `tests/gate_latency/run.py` |
| Pass-through | exactly 3 cycles | 3 cycles, on the RTL and on the final netlists of runs verden_sca-p10 and slice-r15 | `python3 tests/latency/run.py`, `tests/gate_latency/run.py` |
| Samples per cycle | 1.0 | 1.0000 | bench run `workload` |
| Spectrum cycles per point | at most 1.0 | 1.0000 | bench run `workload` |
| Control outputs after reset | never X | none X, 26 of 26 checks | `python3 tests/reset_x/run.py` |
| Testbench | every run passes | twelve runs: 16 of 16 items at the top, 15 of 15 at the slice (the three runs on paused samples and the last part of `readback` failed before their mends) | `signoff run ... --only bench -j 2`, commit 3f169d0 |
| Coverage | 90% of lines and branches | slice 99.84% and 99.70%, top 99.87% and 99.75% | `signoff run ... --only coverage`, commit bb557b8 |
| Mutants | 85% of 30, 70% of 20 | slice 30 of 30 and 19 of 20 (commit 19e0c17), top 30 of 30 and 18 of 20 (commit 7aa2ca3) | `signoff run ... --only mutants` |
| Scan chains | every chain shifts | slice: 9 of 9 checks on the final netlist of run slice-r20 (runs/slice-r20-scan.txt; also runs slice-r18, slice-r16, slice-r15 and slice-r14); chip not run on the current RTL (earlier: 15 of 15 on the final netlists of runs verden_sca-p10 and slice-r15) | `make scan-slice scan-top` |
| Slice detailed route | no violation | run slice-r20: 0 after iteration 7 of the first route, iteration 6 of ECO round 1's and iteration 7 of ECO round 2's, both from the guides (an incremental round 2 ended with 2,162 violations and was not kept) | `make route-slice`, `make eco-slice`, runs/slice-r20.rst |
| Top global route | no overflow | no overflow on the views of run slice-r20 (M2 16.5%, M3 14.8% used) | `make grt-top`, run verden_sca-p13, runs/verden_sca-p13.rst |
| | | no overflow on the views of run slice-r16 (M2 16.5%, M3 14.8% used) | `make grt-top`, run verden_sca-p12, runs/verden_sca-p12.rst |
| | | 29 gcell overflows (M6 21, M4 5, M2 3) kept for the detailed router | `make grt-top`, run verden_sca-p6 |
| | | no overflow on the views of run slice-r13's routed slice | `make grt-top`, run verden_sca-p9, runs/verden_sca-p9.rst |
| Slice IR drop, power | 1% of the supply, power on the workload | passed (99.36 mW) | `signoff run signoff/sca_slice.toml`, run slice-r20 (run slice-r18: 99.346 mW; run slice-r15: 97.473 mW, drop 0.87%) |
| Slice routing, DRC, LVS | clean | passed | `signoff run signoff/sca_slice.toml`, run slice-r20 |
| Top DRC, LVS | clean | DRC and LVS pass in the sign-off run of run verden_sca-p11 (DRC 7,406 s); run verden_sca-p10 passed both too (run verden_sca-p6: 15 DRC rules failed) | `signoff run signoff/verden_sca.toml`, run verden_sca-p11, runs/verden_sca-p11-signoff.txt; runs/verden_sca-p10-drc.txt |
| Top port registers near the mean latency | within 5% of the period at every corner (sign-off `clocks`) | run verden_sca-p11: passes at SS, TT and FF; run verden_sca-p10: 965 of 1,554 outside at SS, 38 at FF (port skew 136.1 ps) | sign-off runs of runs verden_sca-p11 and verden_sca-p10; runs/verden_sca-p10-port-latency.rst |
| Top clock-pin slew | at most 60 ps at TT (sign-off `clocks`) | run verden_sca-p11: 1 of 8,250 pins over, `u_merge_column_0/sent_out` at 66.3 ps; run verden_sca-p10: 16 over, up to 98.8 ps | sign-off runs of runs verden_sca-p11 and verden_sca-p10 |
| Slice port budgets in all eight placements | every group met | not measured on a finished top on the current RTL. The top's flow repairs only the end-to-end paths through the slices' timing views, which read +478 ps on the grant data and +519 ps on the register request into `u_slice4` (report_checks at SS on the clock-tree stage of a top synthesized on run slice-r18's views, placement-estimated wires), while the top's side of those pins took 342 ps and 279 ps after the slice's mean register clock, and nothing in it aims at the split of each path at the slice pin, so the misses below are expected to remain in the next top run unless the flow takes the budgets up. The check of the top's side against the budgets (commit 8ee6bd9) fails as it must on a bad input (`make test-flat-budget`). On run verden_sca-p13's global route on run slice-r20 (estimated wires, func at SS, runs/verden_sca-p13-grt-budget.txt) the top's side misses seven groups: stream input late -31.2 ps, grant input late -86.8 ps, register request input late -59.1 ps, readback ready input late -55.6 ps, test input late -349.1 ps and early -3.0 ps, register answer output late -166.4 ps, scan output late -253.2 ps; reset and readback pass. On run verden_sca-p12's global route (runs/verden_sca-p12-grt-budget-test.txt) it missed five groups: grant input late -95.2 ps, register request input late -27.3 ps, test input late -366.6 ps and early -18.7 ps, register answer output late -235.2 ps, scan output late -344.7 ps; stream, readback ready, reset and readback pass. Before the mends, by end-to-end slack only, met on every group: stream, grants, register requests and answers, readback ready, readback (hold +27.0 ps, the least), reset, test (setup +39.1 ps, the least) and scan outputs (run verden_sca-p8 missed test by 161.1 ps and scan outputs by 94.1 ps) | `flat_timing.py --budget`, runs verden_sca-p11 and slice-r15, runs/flat-verden_sca-p11-slice-r15.txt |
| Top detailed route | no violation | run verden_sca-p12 (before its ECO): 0 after iteration 7 | `make route-top`, runs/verden_sca-p12.rst |
| | | 0 after four iterations of the second round's incremental route; sign-off's routing check passes; run verden_sca-p10: 0 after six iterations of the route from the guides (run verden_sca-p9: one M3 corner spacing) | ECO rounds of run verden_sca-p11 (runs/verden_sca-p11.rst); `make eco-top`, run verden_sca-p10 |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off. Only `SIGNOFF PASS` signs a level off. The project's own scripts
cover only what the command does not measure:

- the scan shift simulation (`tests/scan`)
- the four-state reset simulation (`tests/reset_x`)
- APB accesses through the gate-level netlists (`tests/gate_apb`), which
  stand in for the top's gate-level simulation while the command's own fails
  in its Verilator model (`signoff/pending`, `verden_sca:gatesim`)
- flat timing across both levels, with the top's side of every slice pin
  against the port budgets (`scripts/flat`, `make test-flat-budget` for
  its bad input)
- the floorplan check in CI
- the targets of utilization, channels, SLVT share and clock skew and
  insertion (`scripts/targets`), and the clock balance of the slice's tree
  by clock gate (`make tree-balance-slice`)
- both fixed latencies on the final netlists (`tests/gate_latency`, `make
  gate-latency`)
- combinational loops that close only across the two levels
  (`tests/cross_loops`, `make cross-loops`), which stands beside the
  command's gate-level simulation of the top while that fails
- the top's static drop per rail against its 2% share (`scripts/ir_top`,
  `make ir-top`), a stand-in while the command has no workload for the top's
  power and IR drop
- the hand-off views and their check against the final databases
  (`scripts/handoff.py`, `make handoff`)

It also uses Yosys (with `read_slang`), Verilator, Icarus Verilog, OpenROAD
and OpenSTA, and the OpenROAD flow scripts with their asap7 platform
(`$FLOW_HOME`, default `/opt/orfs/flow`), all where the machine installs
them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `slice/`, `top/`, and `lib/` with the SRAM, clock-gate and synchronizer wrappers |
| `sim/models/` | simulation models of the four SRAM macros |
| `model/` | Python reference model (capture and trigger, spectrum, burst quality, merge) |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit testbenches, the latency and four-state reset tests, generated cases |
| `constraints/` | SDC per level and mode |
| `flow/` | the Tcl flow library and each level's setup, floorplan, grid and placement scripts |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `doc/` | the specification (reStructuredText) |
| `runs/` | the table of runs, run records and layout pictures |

## Running

`make ci` is the test command, and `.ci/run` calls it. It runs its steps in
four lanes side by side on `CI_THREADS` threads (default 12): `signoff run
--only lock,design,bench,mutants,coverage` on each level (the top's with a
third of the threads, the slice's with a sixth), the slice flow through
placement with the floorplan check and its two bad reports followed by
`signoff run --early` on the placed slice (half the threads), and, once the
slice's floorplan is there, `signoff run --early` on the top's netlist
(synthesized against views of the slice floorplan), the latency test and
the four-state reset test. It prints each step's time and ends with a line
of passed and failed steps. In a fresh clone of commit 6a5afff (the
snapshot trailer mend) with an empty HOME it passed 8 of 8 steps in 3,206 s
at `CI_THREADS=3` beside a slice detailed route at twelve threads. In a
fresh clone of commit 4fc1cbd it passed 8 of 8 steps in 1,802 s at its default of 12 threads,
beside a slice run at four threads (the machine has 15), and at commit
cbeddfd in 2,331 s at `CI_THREADS=8` beside a slice ECO route at six
threads; earlier, at commit
d6b185e, 1,868 s at `CI_THREADS=8` beside a slice ECO at six threads, and
3,027 s at `CI_THREADS=4` (commit f4ff66f). It has not been timed on an idle
machine. The aim is 20 minutes.

`make signoff` rebuilds both levels to GDS from the committed files
(`make finish-slice finish-top`), runs both fixed latencies on the RTL and
on the final netlists (`make gate-latency`), `signoff run` on each level, and
then the project's scripts: latency, reset, scan shift, targets and flat
timing. `make handoff` writes the hand-off views of both levels from their
final databases into `build/handoff` and checks them by content hash (see
the hand-off notes in `doc/`).
It takes hours and fails where any step fails. The flow's stages are
`synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco` and `finish`,
each with `-slice` or `-top`. A stage runs again only when the hash of its
inputs changes. The `eco` stage (`flow/eco.tcl`) repairs the routed database
on its own extraction with small margins, after reading the project's SDC
again on the routed clock, and routes again in a session of its own from the
guides, with the tree's non-default rules taken off at the top, after a
second hold repair in the shift mode. After the route, drivers of nets over
the slew limit take the LVT flavor of their cell, which needs no new wire.
Both levels' stages run two rounds: the second repairs on the first round's
extraction and routes every signal net again from the guides (up to commit
bedeb72 it routed only the nets that it changed, which run slice-r20 left
with 2,162 router violations), only the first
changes clock nets (the slice's second round moves registers that the tree
hung on a branch net to a leaf net, `flow/clock_leaf.tcl`), and each round keeps its route so that a stopped stage starts
again from the last round finished on the same inputs. The registers behind
the top's data input ports are repaired to 12 ps more hold than the rest
(`flow/verden_sca/eco_pre.tcl`). The
top is built on the routed slice's views (`build/verden_sca/slice_final`),
so `make finish-top` builds and finishes the slice first. `build/` may be a
link to a cache folder.
