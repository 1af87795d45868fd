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

The `sge_slice` (122.0 x 58.3 um) of run 48, signed off on the present
RTL.

![The routed top: west block, four slices, spine band below them](doc/images/sge_top.png)

The routed top (656.0 x 104.8 um) of run 49, on the present RTL: the
west block with the descriptor queue and the tag tables, the four slices
along the north edge, and the spine band below them. Every item of its
sign-off passes but the drop, whose model in the command stays open.

## Targets and results

The RTL changed at commit `23caf6b`, for three defects that bench tests
show at the ports (`runs/rtl_change_rebuild.rst`). The figures below are
of that RTL. The slice's come from its full sign-off at commit `66498c3`
on run 48's layout (SIGNOFF PASS). The top's come from run 49, which
built the top again from its tree stage on run 48's placement, with
clock offsets measured on run 48 and the far `tck` registers split into
groups (`make sge_top-final` at `a1f960d`), and from its sign-off at
`b758696`. That sign-off failed only on its own pending row for clocks,
whose items all passed, and the row was removed; it has not been run
again, so the verdict without the row (OPEN, with ir on its 'tool:'
row) is expected but not seen. The run records are in `runs/`, the
recorded sign-off figures in `runs/signoff.csv`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Plain stream, lines per 100 cycles, at least 99.5 | 99.69 | bench `+test=stream_plain` |
| Transposed BF16 stream, at least 99.5 | 100.0 | bench `+test=workload` |
| Transposed FP32 stream, at least 99.5 | 100.0 | bench `+test=stream_fp32t` |
| Transposed FP8 stream, at least 49.75 | 50.0 | bench `+test=stream_fp8t` |
| Remote writes of staged tiles, at least 99.5 | 100.0 | bench `+test=rwrite` |
| Completion to bank write, at most 6 cycles | 6 | `tests/run_latency.sh` |
| Coverage, lines and branches, at least 90% | 100% and 100%, both levels | both sign-offs |
| Mutants caught, 26 of 30 and 14 of 20 | top 28 and 20, slice 28 and 17 | both sign-offs |
| Gate simulation from four start states | 24 of 24 runs pass at each level | both sign-offs |
| Slice setup at SS, 1.0 GHz | +4.9 ps | slice sign-off at `66498c3`, run 48's layout |
| Slice hold at FF | +9.3 ps | same |
| Slice port skew at SS, at most 50 ps | 24.3 ps | same |
| Slice clock-pin slew at TT, at most 60 ps | 36.4 ps | same |
| Slice power at the workload | 30.80 mW | same |
| Slice static drop, 0.3% a rail | 0.17% (VDD), 0.19% (VSS) | same |
| Slice DRC, LVS, routing, slew | clean (worst slew 290.8 ps against 320) | same |
| Slice aspect about 2:1, utilization 53% | 2.10:1, 53.7% | same |
| Outline goals, at most 7,200 and 76,300 um2 | 7,117 and 68,722 um2 | sign-off goals |
| Scan shift through every chain | slice 2 of 2, top 8 of 8 (longest 2,005 flops, final netlists) | `tests/run_scan_shift.sh`, run 49 |
| Memory BIST through the test access port, final netlists | 35 of 35 macros pass clean; an injected fault fails its macro alone | `tests/run_bist_final.sh`, run 49 |
| Channels between slices, at most 12 um | 5.8 um | top floorplan |
| Top global routing | no overflow (22.7% of resources) | run 49 |
| Top detailed routing | no violation (3 h 29 min) | run 49 |
| Top DRC, LVS, routing check | clean | top sign-off, run 49 |
| Top setup at SS, 1.0 GHz | +11.0 ps (`u_spine1/ln_pos[0]` into `u_slice1`), func and mbist | same |
| Top hold at FF | +1.6 ps (`u_tag/f_slot[1]` into `u_spine0/ln_slot[1]`) | same |
| Top slew and capacitance at SS, at most 320 ps | none over (worst 317.7 ps at `place13680/A`); no capacitance over | same |
| Top port skew, at most 50 ps | 35.6 ps at SS, 44.2 ps at TT, 47.5 ps at FF (`u_spine2/pt_out[14]`) | same |
| Top clock-pin slew at TT, at most 60 ps | 43.1 ps (`u_tag/edge1_data[221]`) | same |
| Engine power at the workload | 182.0 mW | top sign-off, run 49 |
| Top static drop, 2.1% a rail | VDD 1.12%, VSS 1.20% with the slices' power spread over them; sign-off's **VDD 3.32%, VSS 2.71%** with its loads at the slices' strap centres ('tool:' row) | `tests/run_own_ir.sh` and top sign-off, run 49 |
| Flat timing across both levels | setup +11.3 ps at SS, hold +1.6 ps at FF, every mode; no slice view more than 2 ps optimistic | `tests/run_flat_timing.sh`, run 49 |
| SLVT share, at most 35% of cells | 0% slice, 0.0% top | `tests/vt_share.tcl`, run 49 |

## Status

The slice is signed off on the present RTL (SIGNOFF PASS at `66498c3`,
run 48's layout). Every item of the top's sign-off passes on run 49 but
the drop, which stays open on its 'tool:' row. Its only failure was its
own pending row for clocks, now removed, and the sign-off has not been
run again since.
The RTL is frozen at commit `19bd59d`, and a later change to it needs a
reason from a report, a review or a failing test. There are four since.
Two are laid out since run 34 (the output FIFO's read select in nine
copies, and the command counters counting a status word a cycle after it
leaves, `runs/top_eco.rst`). The third, for run 38's setup miss at
`sts_ready`, forms `sge_cmd`'s outstanding count and next status word
ahead of `sts_ready` (`afb0cf4`, proven equivalent, laid out in run 43).
The fourth, commit `23caf6b`, mends three defects seen at the ports: a
configuration write other than `CTRL` while pause was 1 hung the command
port, a second rise of BIST start in one select period ran no march, and
`MBIST_STAT` could read a failed memory test as a pass for up to two
`tck` edges after a core reset. Each has a bench test that fails on the
RTL before it (`runs/rtl_change_rebuild.rst`). The top's figures in
this section are of run 49 unless they name another run.

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), integration notes
  (`doc/integration.rst`, with the drop per rail at every slice and SRAM
  and a map of each rail, of run 45), design review table with every
  finding tied to a run, Murphi protocol models (`make model`), Python
  reference model and its vectors.
- RTL of both levels at full size, all 35 macros. The twelve bench runs
  pass at both levels with every throughput goal met, with 100% line and
  branch coverage and the mutant bars met. CI runs coverage and mutants at
  both levels.
- Constraints by mode, and the flow from synthesis to GDS at both levels
  at 1.0 GHz.
- The slice, signed off (run 48): routed to GDS through an ECO stage at
  53.7% utilization, every one of its sign-off checks passing. Run 47's
  port skew miss (53.0 ps) came from two leaf buffers below the bank row
  whose branch buffer sits in a steering channel, and whose clock net
  global routing took round the end of the row (195 um for 41 um
  straight). The tree stage now gives such leaves a copy of their branch
  buffer among them (`e723061`), and port skew reads 24.3 ps.
- The top's routing: no overflow at global routing and no violation
  after detailed routing. On the top's sign-off, drc, lvs, routing,
  parasitics, grid, power, gatesim, equiv, rtl, crossings, structure,
  sdc, constrained, exceptions, corners, slack, macros, levels, goals,
  bench, coverage and mutants pass, and every electrical item.
- The top's clocks (run 49): clock-pin slew 43.1 ps at TT, and port skew
  35.6, 44.2 and 47.5 ps at SS, TT and FF against 50. The tree stage
  splits the far registers of a `tck` leaf into groups of at most 40 um,
  each with its own buffer, fed through repeaters at most 100 um apart
  (`a1f960d`). On run 48 the fail bits' first stages shared one buffer
  across 260 um, at 175.86 ps. Port skew fell with the offsets measured
  on run 48 (56.4 ps at FF before).
- The top's timing: setup +11.0 ps at SS and hold +1.6 ps at FF, in
  every mode. The tree stage adds to each region's estimate what run 48's
  extraction added to it (`flow/sge_top/clock_offsets.tcl`, written by
  `make sge_top-clock-offsets`) and aims each slice 10 ps after its lane,
  since the pass-through inputs have the narrowest window. The ECO makes
  a slice's own clock buffers RVT while its inputs are short of 10 ps of
  setup, swaps thresholds on failing paths, and where a hold miss has no
  data cell left to slow, the clock pads above its launch register.
- The top's drop. The M5 straps between the `pt_in` pins, laid out in run
  38, took the own check (`tests/run_own_ir.sh`, each slice's power spread
  over its cells) from 2.60% and 2.71% to 1.12% on VDD and 1.43% on VSS,
  under the top's 2.1% share. Sign-off's ir item still reads 3.32% and
  2.71%, because it takes each slice's power in at the slice's supply
  straps on its centre line. That is a fault of the command's model,
  listed as a 'tool:' row, and the own check stands in for it.
- Scan: each chain is walked by clock group in 6 um bands and ends on the
  free flop nearest its port (`runs/top_fifth_route.rst`).
- Test on the final netlists: scan shift through every chain, and memory
  BIST through the test access port over all 35 macros, clean and with an
  injected fault (`tests/run_bist_final.sh`).
- Hand-off: `make handoff HANDOFF_RUN='run N'` builds the integrator's
  views of both levels (GDS, LEF, Liberty at SS, FF and typical with
  derate bounds, netlists, SPEF, the SDCs as committed and resolved at
  each corner, voltage files) and the drop results per rail with their
  maps (`flow/scripts/ir_report.py`). Against run 45 it took 30 minutes
  and wrote all 59 views of both levels; the integration notes' drop
  tables and maps are run 45's. It has not been run on runs 48 or 49.

Open (each stands in `signoff/pending` with its figure):
- Drop: sign-off's ir item reads VDD 3.32% and VSS 2.71%, as in runs 37
  to 45, because it takes each slice's power in at the slice's supply
  straps on its centre line ('tool:' row). The own check stands in for
  it.
- The top's sign-off at `b758696` failed only on the row for clocks,
  whose items all passed. The row was removed, and the verdict without
  it (OPEN, on ir alone) is expected but has not been seen.

Listed weaknesses:
- Two of the top's mutants survive, both above the bars: the BIST start
  of `u_spine1` stuck at 1, and the clock-gate enable of bank 7 in
  `u_slice3` stuck at 1. No test was found for them, because neither
  changes anything at the top's ports. The argument for the first rests on
  the drain never sending bytes its own tile did not write, which the
  bench checks but nothing proves.
- The slice's mutant run leaves five survivors (28 of 30 and 17 of 20
  caught, slice sign-off at `66498c3`). None of them changes the engine's
  ports, as read from the RTL and seen in a slice-level simulation that is
  not part of the project (200,000 cycles for each of three seeds,
  comparing `ro_data` with the present RTL). Bank 5's clock-gate enable
  stuck at 1, bank 1's read enable stuck at 1 and bank 6 selected on every
  plain read change only power. With `ln_valid` ignored for bank writes,
  the last line's write repeats while the spine lane holds `ln_*`. With
  bank 2 read by the plain rule in FP32 mode, the read of every column
  `4j+2` is skipped, and the bank's output still holds that word from
  column `4j+1`, because the drain walks FP32 columns upward. These two
  show at the slice's own ports, with `ln_*` changing while `ln_valid` is 0
  or FP32 columns read out of order, which the top never gives. The slice
  relies on both, and the plan's slice port table states neither. Only a
  check at the memory pins would catch the five, and none is written. The
  two survivors in the BIST march (`out_even` stuck at 0, and `paired`
  stuck at 1 in the half-step register) are caught since `66498c3`, by a
  bit stuck at 0 and by a coupling fault set on the aggressor's fall.
- The tests of the RTL change have gaps: `bist_restart` reads nothing
  between 1,900 and about 2,562 cycles after a new start, so an early
  done there would pass; the clearing of the fail bits at a new start is
  not visible at the ports while the injected fault stays; the capture
  sweep of `bist_reset_read` keeps one `tck` to `clk` phase apart from
  four odd offsets; `cfg_pause_write` writes only `ID` while paused.
- The merged `mbist` bench run now simulates 140 us (1.5 s), against
  20 us before, which lengthens the mutant and gate-simulation runs.
- The bounded slice views are pessimistic by up to 22.4 ps on the BIST
  select, and every setup by at least 7.5 ps. The slow view's
  clock-to-output is still 1.9 ps optimistic at `pt_out[0]`, within the
  check's 2 ps. Their `scan_en` and `test_mode` arcs keep the slice SDC's
  multicycle, which no sign-off mode times, since both are held by case
  analysis.
- The top's hand-off models remove `set_max_delay` only in part: `rst_n`
  is bounded 641 ps pessimistically, and `test_mode` (83 ps), `scan_en`
  (35 ps), the falling `trst_n` setup (53 ps) and `tdo` (17 ps) are still
  optimistic against flat timing.
- Power that the function does not need, found in run 36's power tables:
  the descriptor queue's RAM is clocked every cycle while idle (2.8 mW),
  2,542 free-clocked top registers never change in the workload (3.2 mW),
  and the tag tables' clocks are not gated. The RTL is frozen and no
  change was made for it.
- The V6 arrays onto the slices' M6 pins carry the grid's highest current
  density (about 28 uA a cut at 1.25 times the workload's power). The kit
  gives no current limit, so nothing judges it.
- In OpenSTA, reading a pin's slack right after `replace_cell` on a scan
  flop left a stale worst slack (-1957.5 ps). The ECO swaps no register
  and invalidates its delays before its report.

- The tree stage's clock offsets are measured on one run's extraction
  (run 48's) and hold only while the placement and the trunk's wires and
  neighbours stay as they are; after a change before the tree stage,
  `make sge_top-clock-offsets` must be run on the new build, and the tree
  built again. Run 44 showed that they carried over: `u_slice3`'s inputs
  came out at -3.1 ps on the ECO's view before its trim, against -39.5 ps
  on run 43. The tree's pads come in 25 ps steps, so slices 0 and 1 came
  out level with their lanes rather than 10 ps after them. The ECO's
  trims can only delay registers (RVT buffers), so a region that comes
  out late is not trimmed, and its port-register trim judges only port
  registers: on run 44 its one RVT pad took the worst setup from -19.4 to
  -26.2 ps on the ECO's view before the LVT swaps.
- Port skew at FF (47.5 ps on run 49) is 2.5 ps inside its limit. The
  eastern lanes are still reached through trunk stages whose delay is
  mostly wire, while the west is balanced with pads, and the tree stage
  aligns the regions at SS only. Shorter trunk stages or a balance aimed
  between the corners have not been tried.
- Hold at FF is thin: +1.6 ps from the west block (`u_tag/f_slot[1]`)
  into lane 0 on run 49, +1.0 ps into lane 1 on run 48. The west
  block's clock comes through pads and the lanes' through trunk wires,
  and the two are aligned at SS only. On run 48 the ECO's hold trim made
  one pad RVT (`u_tag/f_data[360]` from -0.9 to +1.2 ps on its view).
  Other paths between them were not read.
- A trial of the ECO on estimated wires (global routes) misread its own
  swaps, since a swapped cell's nets lost their wire load in that session.
  On extracted wires the loads stay (checked on the slice), so the ECO
  stage itself is not affected, but ECO trials must be judged in a new
  session.
- Run 38's route stage added 775 hold buffers (run 37: 21), and its
  detailed routing took nine passes and about 3 h 10 min, stalling at 34
  violations in the west block's south for two passes. Where the buffers
  stand was not read.
- The top carries about 14,000 hold cells after global routing (14,116
  on run 38, 13,708 on run 37), 10,003 of them in front of scan inputs,
  against about 12,300 flops. The tree and route stages repair hold to a
  25 ps margin. A smaller margin on the shift paths has not been tried
  (`runs/top_fixes_trial.rst`).
- Cells cannot be added to or removed from the routed top: detailed
  routing, asked to route only the nets that an ECO had changed, reworked
  other nets and stopped twice on DRT-1231, a pin without an access point
  on a net that the ECO had not touched (run 39). Why was not found.
- With the slice's sign-off folder emptied, the top's sign-off still
  passed its power and ir items, at 60.4 mW for the engine without the
  slices. Only the levels check failed. A top sign-off is judged here only
  after a complete slice sign-off of the same GDS.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants at both levels, the model and own tests, the slice flow through global placement with its checks, and the early sign-off of both levels |
| `make sge_slice-place`, `make sge_top-place` | The flow of one level up to a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make sge_top-final` | The top to its final stage, through its ECO stage (threshold swaps on the routed database); `ECO_sge_top=0` goes straight from routing, `ECO=0` does so at both levels |
| `make signoff` | Both levels to GDS, sign-off of both, then the project's own checks |
| `bash tests/run_own_signoff.sh` | The own checks on the built layouts: scan shift, BIST on the final netlists, flat timing with the views' comparison, clock report, Vt share, drop per rail, latency, four-state reset, floorplans |
| `make handoff HANDOFF_RUN='run N'` | The integrator's views of both levels under `build/handoff`, with the drop results per rail, after sign-off; `make handoff-check` checks a folder made earlier |
| `make sge_top-clock-offsets CLOCK_RUN='run N'` | Measures, on a finished top, what the extraction added to the tree stage's clock estimate by region, and rewrites `flow/sge_top/clock_offsets.tcl` for the next tree |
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
| `tests/` | Own tests: reference model, completion latency, four-state reset, scan shift and BIST on the final netlists, flat timing, own drop check, floorplan check, CI driver |
| `constraints/` | SDC of each level by mode |
| `flow/` | Flow scripts by level and stage, scan and shared Tcl |
| `signoff/` | Sign-off configuration of each level, the specification's limits and open items |
| `doc/` | Implementation plan, interface, integration notes, design review |
| `runs/` | Run table and records of the runs that decided something |
