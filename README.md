# VERDEN-SCA

VERDEN-SCA is the upstream spectrum capture and burst analyzer of a cable
headend receiver chip. It watches the eight upstream RF ports at once: each
port keeps the last 2,048 samples in an SRAM ring, captures windows of it when
an armed MAP grant comes due, folds every 256-sample frame into an averaged
and a peak-held power spectrum, and measures the modulation error of every
burst from the demodulator's symbols. Software reaches it over APB, and all
results leave on one 128-bit AXI4-Stream. It is built in ASAP7 at 1.0625 GHz:
one port slice (`sca_slice`, nine SRAM macros) is hardened once and placed
eight times under the top level (`verden_sca`).

![Placed top level](runs/verden_sca_place.png)

**Status: not signed off.** Both levels have been placed at full size. The
clock trees, routing, GDS and the full sign-off runs have not been made yet,
and the open items stand in `tb/pending` and `signoff/pending`.

## Targets and results

Figures come from the RTL of commit 8060458 (slice) and c6f7451 (top), with
the testbench of commit 6954f7e, and each names the run that made it. Timing
figures rest on the typical-only SRAM views and ideal clocks, so they are
estimates. The RTL is not frozen yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock (SS, 0.63 V, 100 C) | 941 ps | slice placed, ideal clocks: WNS +13.1 ps, hold at FF -6.8 ps before the clock tree | `make place-slice timing-slice`, runs/slice-r5.rst |
| | | top at global placement, ideal clocks: WNS -119.4 ps on slice-r5 views (11 endpoints, west-to-east register and grant paths; +18.6 ps on slice-r1 views from a placement that diverged) | `make place-top report-top`, runs/verden_sca_place.rst |
| Slice utilization | 53% | 52.96% (170.6 x 146.9 um outline) | `make check-slice`, runs/slice-r5.rst |
| Slice cells | about 30,000 (plan) | 62,118 placed, 56,642 logic | runs/slice-r5.rst |
| SLVT share | at most 25% per level | 0% (SLVT not loaded) | flow/sca_slice/config.mk |
| Sample path, pin to bank | at most 7 cycles, equal on all ports | 6 and 5 edges, all eight ports | `python3 tests/latency/run.py` |
| Pass-through | exactly 3 cycles | 3 cycles | `python3 tests/latency/run.py` |
| Samples per cycle | 1.0 | 1.0000 | bench run `workload` |
| Spectrum cycles per point | at most 1.0 | 1.0000 | bench run `workload` |
| Control outputs after reset | never X | none X over 1,459 cycles | `python3 tests/reset_x/run.py` |
| Testbench | every run passes | 9 of 9 runs, 13 of 13 items | `signoff run signoff/verden_sca.toml --only design,bench` |
| Mutants | 85% of 30, 70% of 20 | top 29 of 30 and 18 of 20, slice passed with three survivors | `signoff run signoff/verden_sca.toml --only mutants` |
| IR drop, hold at FF, DRC, LVS, flat timing | see specification | not run yet | |

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only `SIGNOFF PASS` signs a level off. It also uses Yosys (with
`read_slang`), Verilator, Icarus Verilog, OpenROAD and OpenSTA, and the
OpenROAD flow scripts with their asap7 platform (`$FLOW_HOME`, default
`/opt/orfs/flow`), all where the machine installs them.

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

`make ci` is the test command, and `.ci/run` calls it. It runs
`signoff run --only lock,design,bench,mutants` on both levels, the project's
latency and reset tests, the slice flow through placement with the floorplan
check and its two bad reports, `signoff run --early` on the placed slice and
on the top's synthesized netlist, and ends with a line of passed and failed
steps. A run in a fresh clone took 50 minutes at six threads. `make place-slice` and
`make place-top` build the placed databases under `build/`, which may be a
link to a cache folder.
