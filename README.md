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

The routed top (656.0 x 104.8 um), run 37: the west block with the
descriptor queue and the tag tables, the four slices under the strip of
`pt_in` port buffers along the north edge, and the spine band below them.
It is routed to GDS; its sign-off is open on four checks.

## Targets and results

The slice's figures come from its full sign-off of run 24 (SIGNOFF PASS)
on the build of commit `a8838df`, run again on the present build of its
GDS with the sign-off configuration of commit `719a962`, which counts each
SRAM once (SIGNOFF PASS). The top's figures come from run 37: `make
sge_top-final` from placement with the flow of commit `703f90c`, on slice
views written before their derate bounds, then `signoff run
signoff/sge_top.toml --record` with the configuration of commit `719a962`
and the open items of this commit, and `bash tests/run_own_signoff.sh`.
Later commits that change the layout (the bounded slice views, the M5
straps in the `pt_in` strip, the route stage's endpoint hold buffers and
a comment in the top's SDC) are not laid out yet, so `make signoff` at
this commit builds the slice's views again and the top from synthesis.
The run records are in `runs/`, the recorded sign-off figures in
`runs/signoff.csv`.

| Target (the specification's) | Measured | Run |
|---|---|---|
| Plain stream, lines per 100 cycles, at least 99.5 | 99.69 | bench `+test=stream_plain` |
| Transposed BF16 stream, at least 99.5 | 100.0 | bench `+test=workload` |
| Transposed FP32 stream, at least 99.5 | 100.0 | bench `+test=stream_fp32t` |
| Transposed FP8 stream, at least 49.75 | 50.0 | bench `+test=stream_fp8t` |
| Remote writes of staged tiles, at least 99.5 | 100.0 | bench `+test=rwrite` |
| Completion to bank write, at most 6 cycles | 6 | `tests/run_latency.sh` |
| Coverage, lines and branches, at least 90% | 100% and 100%, both levels | sign-off, runs 24 and 37 |
| Mutants caught, 26 of 30 and 14 of 20 | top 28 and 20, slice 26 and 16 | same |
| Gate simulation from four start states | 24 of 24 runs pass at each level | same |
| Slice setup at SS, 1.0 GHz | +21.0 ps | slice sign-off, run 24 |
| Slice hold at FF | +1.3 ps | same |
| Slice port skew at SS, at most 50 ps | 39.4 ps | same |
| Slice clock-pin slew at TT, at most 60 ps | 36.8 ps | same |
| Slice power at the workload | 30.95 mW | slice sign-off, present GDS |
| Slice static drop, 0.3% a rail | 0.19% (VDD), 0.21% (VSS) | same |
| Slice DRC, LVS, routing, slew | clean (worst slew 288.6 ps against 320) | slice sign-off, run 24 |
| Slice aspect about 2:1, utilization 53% | 2.10:1, 53.7% | same |
| Outline goals, at most 7,200 and 76,300 um2 | 7,117 and 68,722 um2 | sign-off goals |
| Scan shift through every chain | slice 2 of 2, top 8 of 8 (1,993 to 2,003 flops, final netlists) | `tests/run_scan_shift.sh`, run 37 |
| Memory BIST through the test access port, final netlists | 35 of 35 macros pass clean; an injected fault fails its macro alone | `tests/run_bist_final.sh`, run 37 |
| Channels between slices, at most 12 um | 5.8 um | top floorplan |
| Top global routing | no overflow (22.4% of resources) | run 37 |
| Top detailed routing | no violation after the eighth pass (1 h 47 min) | run 37 |
| Top DRC, LVS, routing check | clean | top sign-off, run 37 |
| Top setup at SS, 1.0 GHz | **-4.3 ps** at one register (`sts_ready` into `u_cmd/sts_data[53]`, func and mbist); every output met | same |
| Top hold at FF | **-4.4 ps** at one register (`u_tag/f_data[129]` into `u_spine1/ln_data[1]`) | same |
| Top slew | **1 pin** at SS, 320.3 ps against 320; none at TT or FF | same |
| Top port skew, at most 50 ps | **53.3 ps** at SS, 52.5 ps at TT, 54.7 ps at FF (func and mbist) | same |
| Top clock-pin slew at TT, at most 60 ps | 55.4 ps | same |
| Engine power at the workload | 181.6 mW | same |
| Top static drop, 2.1% a rail | **VDD 3.3%, VSS 2.7%** with sign-off's loads at the slices' strap centres; **VDD 2.6%, VSS 2.7%** with the slices' power spread over them, both worst in the `pt_in` strip | same, and `tests/run_own_ir.sh` |
| Flat timing across both levels | the top's own paths **-3.0 ps** setup and **-4.4 ps** hold (the two paths above); every path across the slice boundary met; the slice views of this build **up to 34.4 ps optimistic** against flat timing | `tests/run_flat_timing.sh`, run 37 |
| SLVT share, at most 35% of cells | 0% slice, 0% top | `tests/vt_share.tcl` |

## Status

`sge_slice` is signed off: `signoff run signoff/sge_slice.toml` gives
SIGNOFF PASS on run 24, and again on the present build of its GDS with
each SRAM counted once. The top is routed to GDS and is not signed off.
On run 37 sign-off gave SIGNOFF FAIL, 25 checks passing, with port skew
failing before it stood in `signoff/pending`. With the open items of this
commit, run again on the same database, it gives SIGNOFF OPEN: clocks,
slack, electrical and ir are open (below). The RTL is frozen at commit
`19bd59d`. A later change to it needs a reason from a report, a review or
a failing test. There are two since, both laid out since run 34 (the
output FIFO's read select in nine copies, and the command counters
counting a status word a cycle after it leaves, `runs/top_eco.rst`).

Closed:
- Specification (`doc/interface.rst`, `doc/plan.rst`), integration notes
  (`doc/integration.rst`), design review table with every finding tied
  to a run, Murphi protocol models (`make model`), Python reference model
  and its vectors.
- RTL of both levels at full size, all 35 macros. The twelve bench runs pass at
  both levels with every throughput goal met, with 100% line and branch
  coverage and the mutant bars met. CI runs coverage and mutants at both
  levels.
- Constraints by mode, and the flow from synthesis to GDS at both levels
  at 1.0 GHz.
- The slice, signed off (run 24, and again on its present GDS): routed
  to GDS through an ECO stage at 53.7% utilization, with its views, and
  every one of its sign-off checks passing. Its hold at FF is left with
  only 1.3 ps.
- Power: sign-off counted every SRAM twice, the kit's Liberty internal
  power (5.4 mW a register file) and the specification's 2.5 mW. It now
  reads the flow's macro views without internal power: 30.95 mW a slice
  (was 73.99) and 181.6 mW for the engine (was 366.7).
- The top's routing (run 37): no overflow and no violation after detailed
  routing's eighth pass. drc, lvs, routing, parasitics, grid, power,
  gatesim, equiv, rtl, crossings, structure, sdc, constrained,
  exceptions, corners, macros, levels, goals, bench, coverage and mutants
  pass.
- Scan: each chain is walked by clock group in 6 um bands from the end
  nearest the flop before it and ends on the free flop nearest its port.
  The scan wiring fell from 55.1 to 48.0 mm, every chain ends within
  11 um of its `scan_out` port, and the slew misses fell from 36 pins to
  one (`runs/top_fifth_route.rst`).
- The lane registers that feed slice pins stand under those pins, which
  closed both flat-timing misses across the slice boundary of run 36.
- The ECO stage takes the port budgets from the extracted tree
  (`runs/top_eco_findings.rst`). The -20 ps that an own probe found on the
  command inputs, and the -1957.5 ps of a flop-swap trial, were both
  artefacts of the timing session, and are explained there.
- Test on the final netlists: scan shift through every chain, and memory
  BIST through the test access port over all 35 macros, clean and with an
  injected fault (`tests/run_bist_final.sh`). A coupling fault that only a
  descending march element finds now catches the top's mutant in the BIST
  address decrement of `u_slice2`.
- Hand-off: `make handoff` builds the integrator's views of both levels
  (GDS, LEF, Liberty at SS, FF and typical with derate bounds, netlists,
  SPEF, the SDCs as committed and resolved at each corner, drop maps).
  Run against run 36 in 20 minutes.

Committed, not yet laid out:
- The slice's timing views bounded by the derated timing at every pin
  (`runs/slice_views_flat.rst`), and a comparison of every view against
  flat timing in the flat-timing check, failing where a view is more than
  2 ps optimistic. On run 36 the new views pass it (worst -7.5 ps setup,
  +1.9 ps clock-to-output, -3.1 ps hold); the views that run 37 was built
  with fail it by up to 34.4 ps.
- Single M5 straps between the `pt_in` pins, which feed the strip's rails.
  On run 36's database rebuilt with them, the own check reads 1.12% on
  VDD and 1.17% on VSS (`runs/top_grid_breakdown.rst`).
- The route stage buffers a register input still short of hold between
  its net's split and the pin, before detailed routing. On run 37's global
  routes it fixed three `u_cmd/push_data` inputs (worst hold -19.0 to
  +10.1 ps).

Open (each stands in `signoff/pending` with its figure):
- Clocks: the port skew of `clk` is 53.3 ps at SS, 52.5 ps at TT and
  54.7 ps at FF against 50 ps (run 36: 45.1, 45.8, 48.4). The tree
  stage aligns its regions in rounded steps of about 25 ps, and on run 37
  it padded lanes 1 and 2 by one step each, which left lane 1 and slice 1
  about 15 ps after the other regions. A finer trim has not been tried.
- Slack: setup -4.3 ps from `sts_ready` (500 ps budget) into
  `u_cmd/sts_data[53]`, and hold -4.4 ps from `u_tag/f_data[129]` into
  `u_spine1/ln_data[1]`, each one endpoint.
- Slew: one pin 0.3 ps over at SS.
- The top's drop. Sign-off's figure (3.3% VDD, 2.7% VSS) comes from the
  slices' power taken in at their supply straps on the slice's centre
  line, a fault of the command's model, listed as a 'tool:' row. The
  project's own check (`tests/run_own_ir.sh`) spreads that power over the
  slices and stands in for it: 2.6% and 2.7% on run 37, both at `pt_in`
  buffers in the strip, where no M5 crosses the pin bands. The committed
  strip straps address it.
- Flat timing fails on the two top paths above, and on the comparison of
  run 37's (unbounded) slice views with flat timing.

Listed weaknesses:
- Two of the top's mutants survive, both above the bars: the BIST start
  of `u_spine1` stuck at 1, and the clock-gate enable of bank 7 in
  `u_slice3` stuck at 1. No test was found for them, because neither
  changes anything at the top's ports. The argument for the first rests on
  the drain never sending bytes its own tile did not write, which the
  bench checks but nothing proves.
- The slice's mutant run leaves eight survivors and meets its bar with one
  to spare. Seven match at the ports over all runs. The eighth (bank 1's
  read enable stuck at 1) changes `smem_data` while `smem_valid` is 0 in
  test mode, which the interface leaves open.
- The bounded slice views are pessimistic by up to 22.4 ps on the BIST
  select, and every setup by at least 7.5 ps. The slow view's
  clock-to-output is still 1.9 ps optimistic at `pt_out[0]`, within the
  check's 2 ps. Their `scan_en` and `test_mode` arcs keep the slice SDC's
  multicycle, which no sign-off mode times, since both are held by case
  analysis.
- The top's hand-off models remove `set_max_delay` only in part: `rst_n`
  is bounded 641 ps pessimistically, and `test_mode` (83 ps), `scan_en`
  (35 ps), the falling `trst_n` setup (53 ps) and `tdo` (17 ps) are still
  optimistic against flat timing. The target's last missing-view check
  has not been seen to fail on its own.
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

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants at both levels, the model and own tests, the slice flow through global placement with its checks, and the early sign-off of both levels |
| `make sge_slice-place`, `make sge_top-place` | The flow of one level up to a stage (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) |
| `make sge_top-final` | The top to its final stage, through its ECO stage (threshold swaps on the routed database); `ECO_sge_top=0` goes straight from routing, `ECO=0` does so at both levels |
| `make signoff` | Both levels to GDS, sign-off of both, then the project's own checks |
| `bash tests/run_own_signoff.sh` | The own checks on the built layouts: scan shift, BIST on the final netlists, flat timing with the views' comparison, clock report, Vt share, drop per rail, latency, four-state reset, floorplans |
| `make handoff` | The integrator's views of both levels under `build/handoff`, after sign-off |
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
