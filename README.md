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

The routed `sge_slice` (122.0 x 58.3 um), third route.

## Targets and results

The bench, coverage, mutant and gate-simulation figures come from commit
`483cea4`, the slice's layout figures from its full sign-off run on the build
of commit `1e34663` (run 12), and the top's from run 13 on the same commit.
The run records are in `runs/`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Plain stream, lines per 100 cycles, at least 99.5 | 99.69 | bench `+test=stream_plain` |
| Transposed BF16 stream, at least 99.5 | 100.0 | bench `+test=workload` |
| Transposed FP32 stream, at least 99.5 | 100.0 | bench `+test=stream_fp32t` |
| Transposed FP8 stream, at least 49.75 | 50.0 | bench `+test=stream_fp8t` |
| Remote writes of staged tiles, at least 99.5 | 100.0 | bench `+test=rwrite` |
| Completion to bank write, at most 6 cycles | 6 | `tests/run_latency.sh` |
| Coverage, lines and branches, at least 90% | 100% and 100%, both levels | `signoff --only coverage,mutants` |
| Mutants caught, 26 of 30 and 14 of 20 | top 28 and 19, slice 26 and 16 | same |
| Gate simulation from four start states | 24 of 24 runs pass (slice level) | slice sign-off, run 12 |
| Slice setup at SS, 1.0 GHz | -74.2 ps on 4 endpoints | slice sign-off, run 12 |
| Slice hold at FF | -32.8 ps on 32 scan inputs | same |
| Slice clock-pin slew at TT, at most 60 ps | 28.2 ps | same |
| Slice static drop, 0.3% a rail | 0.28% (VDD), 0.26% (VSS) | same |
| Slice DRC, LVS, routing | clean | same |
| Slice aspect about 2:1, utilization 53% | 2.10:1, 54.9% | `tests/check_floorplan.tcl` on run 12 |
| Channels between slices, at most 12 um | 5.8 um | top floorplan, run 13 |
| Top setup at SS, 1.0 GHz | +1.8 ps placed (ideal clocks); clock tree not finished | `runs/top_second_clock_tree.rst` |
| SLVT share, at most 35% of cells | 0% at placement, both levels | flow reports |
| Top static drop, 2.1% a rail | not measured | |

The slice's run 12 passed 21 of the sign-off checks; `runs/slice_third_route.rst`
lists the rest. Its figures are in `runs/signoff.csv`.

## Status

Nothing is signed off yet.

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), design review table with
  every finding tied to a run, Murphi protocol models (`make model`), Python
  reference model and its vectors.
- RTL of both levels at full size, all 35 macros. The twelve bench runs pass at
  both levels with every throughput goal met, with 100% line and branch
  coverage and the mutant bars met.
- Constraints by mode and the flow to placement at both levels at 1.0 GHz.
- The slice at 53% utilization, routed to GDS through an ECO stage, with
  clean DRC, LVS and routing, its drop within 0.3% and its clock slew within
  60 ps.

Open (each stands in `signoff/pending` with its figure):
- Slice timing after the ECO stage, which routes every net again and so
  loses its own repair: setup -74.2 ps, hold -32.8 ps, data slew 571 ps on
  99 pins, port skew 59.3 ps against 50.
- Top: placed with setup met, but the clock tree stops in hold repair
  (10,777 buffers, -94.9 ps), with setup -120.8 ps on clock-gate enables. The
  top is not routed, so its IR, DRC, LVS and full sign-off have not run.
- Flat timing across the levels has run only on an earlier top clock-tree
  database with estimated parasitics, and fails there.

The scan shift through both chains of run 12's final slice netlist passes
(`tests/run_scan_shift.sh`, 468 and 469 flops); the top's eight chains
passed on an earlier build and have not been shifted on run 13, which has no
final netlist.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench and mutants at both levels, the model and own tests, the slice flow through global placement with its checks, and the early sign-off of both levels |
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
