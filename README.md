# Eday-SGE

Eday-SGE is the tensor-tile scatter-gather engine of an AI accelerator's
scale-up endpoint. It reads tiles of up to four dimensions from remote memory
over the link, stages them in four slices of eight SRAM banks, and writes
them, transposed (FP8, BF16 or FP32) and swizzled if asked, to the compute
cluster's shared memory or back to remote memory. It is built in ASAP7 at
1.0 GHz as two levels: `sge_slice`, hardened and placed four times, and
`sge_top`, which holds the command, address, tag, fill and drain logic, the
spine and the three top SRAMs.

![The routed sge_slice: eight banks along the north edge, steering and readout below](doc/images/sge_slice.png)

The signed-off `sge_slice` (122.0 x 58.3 um), run 24.

![The top after its clock tree: west block, four slices, spine band below them](doc/images/sge_top.png)

The top (656.0 x 101.5 um) after its clock tree (run 26): the spine lanes
in strips below the slices, the west block's logic spread east along the
band under `u_slice0` and `u_slice1`. It is not yet routed to GDS.

## Targets and results

The slice's figures, its bench, coverage and mutants included, come from
its full sign-off of run 24 (SIGNOFF PASS), on the build of commit
`a8838df`. The top's bench, coverage and mutant figures come from its
sign-off of those checks at commit `483cea4` (the RTL has not changed
since), and its layout figures from runs 25 (commit `141f7b8`) and 26
(commit `caf8663`), which use the signed-off slice's views. The flow has
not changed since `caf8663`. The top's structure
and crossings checks passed on run 25's global-route database at commit
`615253c`. The run records are in `runs/`, the recorded sign-off figures
in `runs/signoff.csv`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Plain stream, lines per 100 cycles, at least 99.5 | 99.69 | bench `+test=stream_plain` |
| Transposed BF16 stream, at least 99.5 | 100.0 | bench `+test=workload` |
| Transposed FP32 stream, at least 99.5 | 100.0 | bench `+test=stream_fp32t` |
| Transposed FP8 stream, at least 49.75 | 50.0 | bench `+test=stream_fp8t` |
| Remote writes of staged tiles, at least 99.5 | 100.0 | bench `+test=rwrite` |
| Completion to bank write, at most 6 cycles | 6 | `tests/run_latency.sh` |
| Coverage, lines and branches, at least 90% | 100% and 100%, both levels | `signoff --only coverage,mutants` |
| Mutants caught, 26 of 30 and 14 of 20 | top 28 and 19, slice 26 and 16 | same (slice: run 24) |
| Gate simulation from four start states | 24 of 24 runs pass (slice level) | slice sign-off, run 24 |
| Slice setup at SS, 1.0 GHz | +21.0 ps | slice sign-off, run 24 |
| Slice hold at FF | +1.3 ps | same |
| Slice port skew at SS, at most 50 ps | 39.4 ps | same |
| Slice clock-pin slew at TT, at most 60 ps | 36.8 ps | same |
| Slice static drop, 0.3% a rail | 0.22% | same |
| Slice DRC, LVS, routing, slew | clean (worst slew 288.6 ps against 320) | same |
| Slice aspect about 2:1, utilization 53% | 2.10:1, 53.7% | slice sign-off, run 24 |
| Scan shift through every chain | slice 2 of 2 (final netlist, run 24), top 8 of 8 (clock-tree netlist, run 26) | `tests/run_scan_shift.sh` |
| Channels between slices, at most 12 um | 5.8 um | top floorplan, run 26 |
| Top global routing | no overflow (21.4% of resources) | run 26 |
| Top detailed routing | no violation after run 26's tenth pass (run 25: 208 after its ninth, stopped); the route step then stopped on nets without wires, so no routed database | runs 25, 26 |
| Top setup at SS, 1.0 GHz | -68.4 ps at global route, on a slice scan input that sign-off times only in shift (flow's view) | run 26 |
| Top hold | +10.0 ps at global route (flow's view, both corners) | run 26 |
| SLVT share, at most 35% of cells | 0% slice (final), 0% top (tree, run 26) | `tests/vt_share.tcl` |
| Top static drop, 2.1% a rail | not measured | |

## Status

`sge_slice` is signed off: `signoff run signoff/sge_slice.toml` gives
SIGNOFF PASS on run 24. The top is not. The RTL is frozen at commit `19bd59d`; a later
change to it needs a reason from a report, a review or a failing test.

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), design review table with
  every finding tied to a run, Murphi protocol models (`make model`), Python
  reference model and its vectors.
- RTL of both levels at full size, all 35 macros. The twelve bench runs pass at
  both levels with every throughput goal met, with 100% line and branch
  coverage and the mutant bars met. CI runs coverage and mutants at both
  levels.
- Constraints by mode, and the flow to global routing at both levels at
  1.0 GHz.
- The slice, signed off (run 24): routed to GDS through an ECO stage at
  53.7% utilization, with its views, and every one of its 27 sign-off
  checks passing. Its clock tree is held to M4 to M6 in routing, which
  brought the port skew from 70.0 to 39.4 ps, and its `pt_in` hold budget
  carries the top's derating (`runs/slice_clock_layers.rst`). Its hold at
  FF is left with only 1.3 ps.
- Pin access to the slice at the top: the slice abstract's obstruction was
  spaced by the wide-metal rule, which left no connected pin an access point
  (`runs/top_first_global_route.rst`).

Open (each stands in `signoff/pending` with its figure):
- Top: no routed database yet. Runs 23 and 25 route
  globally with no overflow. Run 23's detailed routing slowed to 10 to 17
  minutes a pass with 55 violations left, and run 25 followed the same
  course (208 after its ninth pass, when it was stopped). Nearly all of the
  last violations lie in the funnel below `u_slice0` through which every
  net between the west block and the spine band passes, on its two M5
  strap columns, whose rail via stacks land on M3 and M4 every 0.27 um
  (`runs/top_routing_hotspot.rst`). Run 26 takes those two columns'
  stacks out, and its detailed routing converges: 38 violations after the
  sixth pass, 19 after the eighth, none left in the funnel (run 25: 332
  and 208 after its sixth and ninth). Its tenth pass ended with no
  violation, but the route step then stopped on its check for nets
  without wires ("Design has unrouted nets"), most likely the 512
  `pt_in` nets, whose ports have the same box as the slice pins below
  them, and wrote no database. The top has no GDS, IR, DRC, LVS or
  sign-off run, and flat timing across the levels has not run.
- The top's crossings and structure checks pass on run 25's global-route
  netlist (`signoff run --only structure,crossings`); the test access
  reset and the scan data in the functional modes are listed with reasons,
  which the command does not verify.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants at both levels, the model and own tests, the slice flow through global placement with its checks, and the early sign-off of both levels |
| `make sge_slice-place`, `make sge_top-place` | The flow of one level up to a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make model` | The Murphi protocol models (outside CI) |
| `signoff run signoff/sge_top.toml` | Sign-off of one level |

The project needs the tools of the machine image: `signoff` (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts with the ASAP7
platform, Yosys with slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, and rumur for `make model`. `.ci/run` installs pytest where it is
missing.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | Simulation models of the two SRAM macros, with fault injection |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model, vector generator and Murphi models |
| `tests/` | Own tests: reference model, completion latency, four-state reset, floorplan check, CI driver |
| `constraints/` | SDC of each level by mode |
| `flow/` | Flow scripts by level and stage, scan and shared Tcl |
| `signoff/` | Sign-off configuration of each level, the specification's limits and open items |
| `doc/` | Implementation plan, interface, design review |
| `runs/` | Run table and records of the runs that decided something |
