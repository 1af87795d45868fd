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

![The routed top: west block, four slices, spine band below them](doc/images/sge_top.png)

The routed top (656.0 x 102.1 um), run 29: the west block with the
descriptor queue and the tag tables, the four slices along the north edge,
and the spine band below them. It is routed to GDS but not signed off.

## Targets and results

The slice's figures, its bench, coverage and mutants included, come from
its full sign-off of run 24 (SIGNOFF PASS), on the build of commit
`a8838df`, run again with the same figures on the build of this commit.
The top's figures come from its whole sign-off of run 29, on the build of
commit `3fa880e` (`signoff run signoff/sge_top.toml --record`), and its
routing figures from run 29. The run records
are in `runs/`, the recorded sign-off figures in `runs/signoff.csv`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Plain stream, lines per 100 cycles, at least 99.5 | 99.69 | bench `+test=stream_plain` |
| Transposed BF16 stream, at least 99.5 | 100.0 | bench `+test=workload` |
| Transposed FP32 stream, at least 99.5 | 100.0 | bench `+test=stream_fp32t` |
| Transposed FP8 stream, at least 49.75 | 50.0 | bench `+test=stream_fp8t` |
| Remote writes of staged tiles, at least 99.5 | 100.0 | bench `+test=rwrite` |
| Completion to bank write, at most 6 cycles | 6 | `tests/run_latency.sh` |
| Coverage, lines and branches, at least 90% | 100% and 100%, both levels | sign-off, runs 24 and 27 |
| Mutants caught, 26 of 30 and 14 of 20 | top 28 and 19, slice 26 and 16 | same |
| Gate simulation from four start states | 24 of 24 runs pass at each level | same |
| Slice setup at SS, 1.0 GHz | +21.0 ps | slice sign-off, run 24 |
| Slice hold at FF | +1.3 ps | same |
| Slice port skew at SS, at most 50 ps | 39.4 ps | same |
| Slice clock-pin slew at TT, at most 60 ps | 36.8 ps | same |
| Slice static drop, 0.3% a rail | 0.22% | same |
| Slice DRC, LVS, routing, slew | clean (worst slew 288.6 ps against 320) | same |
| Slice aspect about 2:1, utilization 53% | 2.10:1, 53.7% | slice sign-off, run 24 |
| Scan shift through every chain | slice 2 of 2, top 8 of 8 (final netlists, runs 24 and 29) | `tests/run_scan_shift.sh` |
| Channels between slices, at most 12 um | 5.8 um | top floorplan, run 29 |
| Top global routing | no overflow (21.2% of resources) | run 29 |
| Top detailed routing, DRC, LVS, routing check | no violation after the fourteenth pass; sign-off's drc, lvs and routing pass | run 29 |
| Top setup at SS, 1.0 GHz | **-53.4 ps** (func and mbist, 167 endpoints), outputs +84.1 ps | top sign-off, run 29 |
| Top hold at FF | **-41.8 ps** (8 endpoints) | same |
| Top slew, port buffers | **134 pins over at SS** (worst 377 ps), **512 `pt_in` ports without a buffer** | same |
| Top port skew at SS, at most 50 ps | **99.9 ps** (56 of 2,642 port registers) | same |
| Top clock-pin slew at TT, at most 60 ps | **162.6 ps** (10 pins of the clk tree) | same |
| Top static drop, 2.1% a rail | **VDD 8.8%, VSS 7.2%** with sign-off's point loads at the slices' strap centres; **VDD 9.4%, VSS 3.1%** with the slices' power spread over them | same, and `tests/run_own_ir.sh` on run 29 |
| Flat timing across both levels | **setup -53.4 ps, hold -40.1 ps** (the top's own paths); across the slice boundary **setup -7.5 ps** (mbist) and hold +8.8 ps | `tests/run_flat_timing.sh`, run 29 |
| SLVT share, at most 35% of cells | 0% slice, 0% top (final) | `tests/vt_share.tcl` |

## Status

`sge_slice` is signed off: `signoff run signoff/sge_slice.toml` gives
SIGNOFF PASS on run 24, and again on this session's rebuilt slice GDS. The
top is routed to GDS but not signed off: `signoff run
signoff/sge_top.toml` on run 29 gives 24 checks passing and ir, slack,
clocks and electrical open. Its sdc check passed every item and failed
only on its pending row, which this commit removes
(`runs/top_second_route.rst`). The RTL is
frozen at commit `19bd59d`. A later change to it needs a reason from a
report, a review or a failing test, and the one since, the output FIFO's
read select in nine copies, has run 27's sign-off slack report as its
reason.

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), design review table with
  every finding tied to a run, Murphi protocol models (`make model`), Python
  reference model and its vectors.
- RTL of both levels at full size, all 35 macros. The twelve bench runs pass at
  both levels with every throughput goal met, with 100% line and branch
  coverage and the mutant bars met. CI runs coverage and mutants at both
  levels.
- Constraints by mode, and the flow from synthesis to GDS at both levels
  at 1.0 GHz.
- The slice, signed off (run 24): routed to GDS through an ECO stage at
  53.7% utilization, with its views, and every one of its 27 sign-off
  checks passing. Its clock tree is held to M4 to M6 in routing, which
  brought the port skew from 70.0 to 39.4 ps, and its `pt_in` hold budget
  carries the top's derating (`runs/slice_clock_layers.rst`). Its hold at
  FF is left with only 1.3 ps.
- The top's routing (run 29): no overflow at global routing and no
  violation after detailed routing's fourteenth pass. Sign-off's drc, lvs,
  routing, parasitics, grid, power, gatesim, equiv, rtl, crossings,
  structure, sdc, bench, coverage and mutants checks pass on it.
- The test access port's delays count from the mean arrival of `tck`, the
  `tck` tree is fed from its port through repeaters, and every `scan_out`
  port has a buffer (run 29).
- The project's floorplan check holds the tag tables to the plan's place
  above the spine band, and all its rules pass on run 29's placed top.

Open (each stands in `signoff/pending` with its figure):
- The top's drop. Sign-off's figure (8.8% VDD, 7.2% VSS, run 29) comes
  from the slices' power taken in at the centres of their supply straps,
  which is a fault of the command's model, listed as a 'tool:' row. The
  project's own check (`tests/run_own_ir.sh`) spreads that power over the
  slices and stands in for it: 9.4% on VDD at the east end of `u_slice3`,
  86 um beyond the last VDD bump column, and 3.1% on VSS, against 2.1%
  (run 27: 15.8% and 5.1%, before M8 was widened). The plan derives the
  drop from the spread on M8, and where the bump columns fall against the
  die's edges is the next change.
- The top's timing (run 29): setup -53.4 ps, on a copy of the output
  FIFO's read select into the link registers, and hold -41.8 ps on
  `cmd_data` into `u_cmd/push_data`. Both registers are clocked far from
  the tree's mean: the west block's tree, aligned on the placement
  estimate, spreads by up to 100 ps after routing, which also gives a port
  skew of 99.9 ps against 50. The top has no ECO stage yet: a trial on run
  29's routed database repaired hold to +10.7 ps on its own view, but its
  incremental global routing stalled, as run 28's had.
- Slew: 134 pins over the limit at SS (worst 377 ps, output buffers), and
  clock-pin slew at TT of 162.6 ps on 10 pins of the clk tree.
- Port buffers: the 512 `pt_in` ports go straight into the slices, which
  are flush with the north edge. The final stage raises the `pt_in` ports
  two rows above the slices and wires them down, because extraction and
  sign-off's parasitics check fail on a port that lies on a slice pin.
  Rows for the buffers above the slices are the planned fix.
- Flat timing across both levels (run 29) finds the top's own misses and
  one across the slice boundary: the spine lane's BIST select into bank 7
  of `u_slice0`, 7.5 ps short at SS in `mbist` (run 27: +3.9 ps).
- The top's crossings and structure checks list the test access reset and
  the scan data in the functional modes with reasons, which the command
  does not verify.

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
