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
| Top, own logic | 21,222 | 35,073 | verden_sca-p10, before the four slice mends |
| Chip, eight slices and the top | 507,998 | 573,689 | slice-r15 and verden_sca-p10, before the four slice mends |

Cells are standard cells without macros, taps and fill: sign-off's
synthesized count and the final cells without fill, decap and taps. The
design plan takes the figures of runs slice-r9 and verden_sca-p6 as the
planned size (section Levels). The top and chip rows are of the last top
finished with a cell count in its record, built on a slice without the four
mends below.

![The routed slice, run slice-r20](runs/sca_slice-r20_final.png)

**Status: the slice is signed off on the current RTL; the top is not
finished on it.**

Four slice faults were mended after the RTL freeze (Interface specification,
section RTL freeze), each with a bench run that failed before the mend and
passes after it: the FFT stages drain a complete frame while the next
frame's samples pause (`spectrum_pause`), the trigger's reference count
refers to the newest sample in a cycle without one (`grant_reach`), a window
with an odd first sample ends once its last sample is in (`window_pause`),
and a snapshot's trailer counts the frame in writing instead of waiting for
its last word, so that a window of 1,472 samples behind a snapshot does not
overrun (last part of `readback`, commit 3f169d0). A review of the stream
output queue found one minor case at reset entry (Design review, section
Review of the stream output queue, S1), which is open.

Slice: run slice-r20 (`runs/slice-r20.rst`; RTL 3f169d0, flow 5ce5549) is
finished and signed off: SIGNOFF PASS with 28 groups passing (`signoff run
signoff/sca_slice.toml -j 10 --record`, `runs/slice-r20-signoff.txt`), setup
+3.2 ps at SS with the SRAM checks derated 10%, hold +7.7 ps at FF, scan 9 of
9. It misses two targets, register skew (162.9 ps) and insertion (484.0 ps)
at SS, and the SRAM ratio run (-16.8 ps, Design review, R10).
Run slice-r21 (`runs/slice-r21.rst`) built run slice-r20 again from its
placement on the same inputs, since the views that the top needs had not
survived; every figure of its chain, the targets among them, equals run
slice-r20's, and its sign-off reads SIGNOFF PASS with the same figures
(`runs/slice-r21-signoff.txt`).

Top: no top is finished on the current RTL. Run verden_sca-p14
(`runs/verden_sca-p14.rst`), the top on run slice-r21's views with the budget
views in its flow (commit 947f5e5), was in detailed route when this was written,
so the top's sign-off, flat timing with the budget check, the top's targets,
the chip scan check and the gate-level latency runs have not run on the
current RTL. Run verden_sca-p13, on run slice-r20's views without the budget
views, routed with no violation and stopped in its second ECO round when its
build folder was lost; it was not finished. The last finished slice is run
slice-r20 (run slice-r21 is the same layout built again); the last finished
top is run verden_sca-p11, described below.

The top's flow times the slices through budget views of the slice
(`flow/verden_sca/budget_view.tcl`, Slice port budgets): each budgeted
port's arc is no looser than its budget, so that the flow repairs the top's
side of every slice pin against the budget in all eight placements, and not
only whole paths against the slice's slack. Sign-off and the flat run read
the slice's own views. On the global route of run verden_sca-p14, the first top built so (estimated
wires, `runs/verden_sca-p14-grt-budget.txt`), the misses of register request,
readback ready and the test group's early budget closed, and those of stream
(-31.2 to -3.7 ps), grant (-86.8 to -11.9 ps) and register answer (-166.4 to
-22.3 ps) shrank against run verden_sca-p13's in func at SS. The test and scan out groups cannot
meet their late budgets in every placement as the budgets stand (Slice port
budgets, section Budgets in the top's flow), and the view leaves their late
arcs as the slice built them.

The last finished top is run verden_sca-p11 (`runs/verden_sca-p11.rst`,
flow of commit b894341), on run slice-r15, which has none of the four mends.
Its sign-off passed setup, routing, DRC, LVS, bench, coverage, mutants and
the port window, and stayed open on hold (-10.9 ps at SS, -17.0 ps at FF on
three endpoints), one clock pin at 66.3 ps of slew at TT and eight slew pins
(worst 497.4 ps).

![The routed top, run verden_sca-p11](runs/verden_sca-p11_final.png)

## Targets and results

Each figure names the run that made it. Timing figures rest on the
typical-only SRAM views, so they are estimates. Rows of the top name run
verden_sca-p11 where the current design has no figure yet; that top was
built on run slice-r15, before the four slice mends.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock (SS, 0.63 V, 100 C) | 941 ps | slice, two ECO rounds, SRAM checks derated 10%: setup +3.2 ps at SS (`u_capture/u_reader/head[0]` to the address of bank 1); hold +18.8 ps at SS, +13.9 ps at TT, +7.7 ps at FF (func and shift) | `signoff run signoff/sca_slice.toml`, run slice-r20, runs/slice-r20-signoff.txt |
| | | slice SRAM paths with the macros at 1.5 times typical (Design review, R10): SRAM inputs -16.8 ps (miss: bank 1 address from `u_capture/u_reader/head[0]`), bank reads +136.6 ps | `make sram-ratio-slice`, run slice-r20, runs/slice-r20-sram-ratio.txt |
| | | top before the mends: setup met; hold -10.9 ps at SS, -9.5 ps at TT, -17.0 ps at FF (3 endpoints each: `sym6_data[1]` into `u_south_station_3`, scan inputs of `u_merge_column_0` and `u_grant_column_1`), the same in shift | `signoff run signoff/verden_sca.toml -j 10`, run verden_sca-p11, runs/verden_sca-p11-signoff.txt |
| | | top and flat timing on the current slice: not measured on the current RTL: run verden_sca-p14 not finished | runs/verden_sca-p14.rst |
| | | flat before the mends (run slice-r15 in every copy): func at SS setup -22.0 ps (7 endpoints, the grant input `map_valid` into `u_grant_input`, then `axis_tready` and two symbol valids), hold +5.6 ps; func at FF hold -17.0 ps (scan input of `u_merge_column_0`); shift passes at SS and FF | `flat_timing.py --budget`, runs verden_sca-p11 and slice-r15, runs/flat-verden_sca-p11-slice-r15.txt |
| Slice port budgets in all eight placements | every group met | not measured on a finished top. On run verden_sca-p14's global route, the first with the budget views in the flow (estimated wires, every mode at SS and FF), five groups miss: stream input late -3.7 ps (`u_slice4`) and early -2.2 ps (`u_slice5`, FF), grant input late -14.3 ps (`u_slice5`), register answer output late -22.3 ps (`u_slice2`, the answer reaches a clock-gate enable), test input late (the chip's `scan_in` pins into `u_slice0`, -397.1 ps in func) and scan output late (-251.1 ps in func on the hop from `u_slice3` into `u_slice4`); register request, readback ready, reset and readback pass. On run verden_sca-p13's global route, without the budget views, func at SS missed stream by 31.2 ps, grant by 86.8 ps, register request by 59.1 ps, readback ready by 55.6 ps, test early by 3.0 ps and register answer by 166.4 ps. The test and scan output groups cannot meet their late budgets on every pin as the budgets stand (Slice port budgets, section Budgets in the top's flow). The check fails as it must on a bad input (`make test-flat-budget`) | `flat_timing.py --budget` on the global routes of runs verden_sca-p14 and p13, runs/verden_sca-p14-grt-budget.txt, runs/verden_sca-p13-grt-budget.txt |
| Slice utilization | 53%, within one point | 53.989% (met) | `make targets-slice`, run slice-r20, runs/slice-r20-targets.txt |
| Channels between slices | at most 12 um | 11.664 um in run verden_sca-p11, before the mends; not measured on the current RTL | `make targets-top`, run verden_sca-p11, runs/verden_sca-p11-targets.txt |
| Slice register skew and insertion at SS | at most 60 ps and 300 ps on the final layout | 162.9 ps and 484.0 ps (fail: 321.1 ps at `u_spectrum/u_stage1/count[4]` to 484.0 ps at the capture reader's slot-1 content registers, whose leaf buffers the ECO's clock-slew step moved) | `make targets-slice`, run slice-r20, runs/slice-r20-targets.txt |
| SLVT share | at most 25% per level | slice 0% (met); top 0% in run verden_sca-p11 (SLVT is not loaded by either flow) | `make targets-slice`, run slice-r20; `make targets-top`, run verden_sca-p11 |
| Sample path, pin to bank | at most 7 cycles, equal on all ports | 6 and 5 edges, all eight ports, on the RTL (12 of 12); on final netlists: 12 of 12 on runs verden_sca-p10 and slice-r15, before the mends; not run on the current RTL's final netlists | `python3 tests/latency/run.py`; `make gate-latency`, runs verden_sca-p10 and slice-r15 |
| Pass-through | exactly 3 cycles | 3 cycles on the RTL; on the final netlists of runs verden_sca-p10 and slice-r15, before the mends; not run on the current RTL's final netlists | `python3 tests/latency/run.py`; `make gate-latency` |
| Samples per cycle | 1.0 | 1.0000 | bench run `workload` |
| Spectrum cycles per point | at most 1.0 | 1.0000 | bench run `workload` |
| Control outputs after reset | never X | none X, 26 of 26 checks | `python3 tests/reset_x/run.py` |
| Testbench | every run passes | twelve runs: 16 of 16 items at the top, 15 of 15 at the slice (commit 3f169d0); every run passes at commit 1570157, with the two-port check of `readback` | `signoff run ... --only bench -j 2`, commit 3f169d0; `make ci`, commit 1570157 |
| Coverage | 90% of lines and branches | slice 99.84% and 99.70%, top 99.87% and 99.75% | `signoff run ... --only coverage`, commit bb557b8 |
| Mutants | 85% of 30, 70% of 20 | slice 30 of 30 and 19 of 20, top 30 of 30 and 18 of 20 | `signoff run ... --only mutants`, `make ci` at commit 1570157 |
| Scan chains | every chain shifts | slice 9 of 9 checks on the final netlist (runs/slice-r20-scan.txt); chip not run on the current RTL (15 of 15 on the final netlists of runs verden_sca-p10 and slice-r15, before the mends) | `make scan-slice`, run slice-r20; `make scan-top`, run verden_sca-p10 |
| Detailed route | no violation | slice: 0 after iteration 7 of the first route, iteration 6 of ECO round 1's and iteration 7 of ECO round 2's, both from the guides; top on the current RTL: run verden_sca-p13 had 0 after iteration 5 of its first route and iteration 6 of ECO round 1's, not finished | `make route-slice`, `make eco-slice`, run slice-r20; `make finish-top`, runs/verden_sca-p13.rst |
| Top global route | no overflow | no overflow on run slice-r20's views (M2 16.5%, M3 14.8% used) | `make grt-top`, run verden_sca-p13, runs/verden_sca-p13.rst |
| Slice IR drop, power | 1% of the supply, power on the workload | passed (99.36 mW) | `signoff run signoff/sca_slice.toml`, run slice-r20 |
| Slice routing, DRC, LVS | clean | passed | `signoff run signoff/sca_slice.toml`, run slice-r20 |
| Top DRC, LVS | clean | not run on the current RTL; run verden_sca-p11, before the mends: DRC and LVS pass (DRC 7,406 s) | `signoff run signoff/verden_sca.toml`, run verden_sca-p11, runs/verden_sca-p11-signoff.txt |
| Top port registers near the mean latency | within 5% of the period at every corner (sign-off `clocks`) | not run on the current RTL; run verden_sca-p11, before the mends: passes at SS, TT and FF | sign-off run of run verden_sca-p11 |
| Top clock-pin slew | at most 60 ps at TT (sign-off `clocks`) | not run on the current RTL; run verden_sca-p11, before the mends: 1 of 8,250 pins over, `u_merge_column_0/sent_out` at 66.3 ps | sign-off run of run verden_sca-p11 |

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
the four-state reset test. The slice flow lane also runs `make
test-budget-view`, the check of the slice's budget view for the top's flow
on a small Liberty. It prints each step's time and ends with a line of passed
and failed steps. At commit 1570157 it passed 8 of 8 steps in 1,475 s at its
default of 12 threads on an otherwise idle machine of 15 cores (`make ci`),
and the project's CI run of the same commit passed in 1,342 s. The aim is 20
minutes (1,200 s), which both exceed.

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
extraction and routes every signal net again from the guides, only the first
changes clock nets (the slice's second round moves registers that the tree
hung on a branch net to a leaf net, `flow/clock_leaf.tcl`), and each round keeps its route so that a stopped stage starts
again from the last round finished on the same inputs. The registers behind
the top's data input ports are repaired to 12 ps more hold than the rest
(`flow/verden_sca/eco_pre.tcl`). The
top is built on the routed slice's views (`build/verden_sca/slice_final`),
so `make finish-top` builds and finishes the slice first; its flow reads the
slice's budget views, its sign-off and the flat run the slice's own views.
On the machine of 15 cores at 2.0 GHz that built run slice-r21, the slice's
first detailed route took 61 minutes at 14 threads. `build/` may be a
link to a cache folder.
