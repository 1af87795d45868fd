Runs 46 and 47: the RTL change of 23caf6b, rebuilt from an empty build folder
=============================================================================

Commit ``23caf6b`` changes three RTL files, each for a defect that a bench
test shows at the ports and that the interface note forbids:

- ``sge_cmd``: a configuration write other than ``CTRL`` waited for every
  earlier descriptor's ``DONE`` even while pause held those descriptors
  back, and ``cmd_ready`` stayed 0 behind it, so the write that clears
  pause was never taken. A held write now also leaves while pause is 1.
- ``sge_mbist`` (the top's controller and the slices'): a second rise of
  start in one select period ran no march, and done kept the first run's
  result. Every rise of start now launches, restarts the sequencer from
  the solid background and clears done on the same edge. The fail bits
  clear three edges after done, on every clear.
- ``sge_tap``: after a core reset (and after select 0 or a new start) the
  port could capture done 1 while the fail bits were already cleared, for
  up to two ``tck`` edges. The fail bits now pass two ``tck`` stages beside
  done's synchronizer, so a capture pairs them with done sampled on the
  same edge.

A third stage on done alone was tried first and taken back: the bench's
``mbist`` runs read with ``tck`` stopped between scans, and their read
begun 120 cycles after the march's end then saw done one edge too late.

The bench gained three tests (``cfg_pause_write``, ``bist_restart``,
``bist_reset_read``), merged into the ``config`` and ``mbist`` runs, since
the design check allows twelve runs. On the RTL of ``2a73e97`` they fail
with 2, 4 and 13 errors; on ``23caf6b`` every bench item passes at both
levels. Sign-off's crossings check, run on run 46's floorplan netlist
through a copy of the top's configuration under ``build/`` that names that
database, failed the fail bits' entry as a qualified crossing and passed
it, 10 of 10 items, as a synchronizer per bit (``2b89c13``).

Run 46
------

Run 46 is ``make signoff`` from an empty build folder (the machine had
been replaced), started at ``23caf6b``; later commits changed only the
bench, documents and sign-off configuration until it stopped. Six threads
for the slice and eight for the top. The slice was built from synthesis to
GDS in about 80 minutes, and its sign-off, beside the top's synthesis,
floorplan and placement, failed setup::

    FAIL  slack   52 of 54 items passed
          fail setup/func/SS: -0.002194 ns (at least 0), ln_mode[1] to
          u_wr/g_bank[6].data_q[30]$_DFF_P_/D; 2 of 3023 endpoints miss,
          by 0.004276 ns in all

Every other check that had finished passed (lvs, equiv, electrical,
parasitics, corners, macros, crossings among them). The path runs from
``ln_mode[1]`` through two fanout buffers and five gates, most of them RVT,
into bank 6's data registers. The slice's ECO had read +18.1 ps on its own
extraction, with its setup margin of 15 ps, after 17 resizes; it then
routes every signal wire again, and the new wires cost the path 20 ps. Run
24 met with the same margin (+21.0 ps).

The run was stopped in the top's tree stage, since the top reads the
slice's timing views and would be rebuilt from placement on any slice
change.

Run 47
------

Run 47 is ``make signoff`` at ``605cd8a`` in run 46's build folder: the
slice's ECO repairs setup to 40 ps past the limit. Its log::

    extracted, before the ECO:   worst slack max -31.1, min 1.4
    [INFO RSZ-0051] Resized 37 instances: 8 up, 0 up match, 0 down, 29 VT
    repair view after the swaps: worst setup +41.4 ps

The slice's sign-off (SIGNOFF FAIL, 27 checks passing)::

    PASS  slack        54 of 54 items passed
    FAIL  clocks       13 of 15 items passed
          fail port_skew/func/SS/clk: 0.053039 ns (at most 0.05),
          u_rd/g_bank[7].raddr[1]$_DFF_P_/CLK at 0.3141, mean 0.2611;
          12 of 901 port registers over
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed

.. list-table:: Slice sign-off, run 24 against run 47
   :header-rows: 1

   * - Item
     - Run 24 (RTL before ``23caf6b``)
     - Run 47
   * - Worst setup, SS
     - +21.0 ps
     - +15.5 ps
   * - Worst hold, FF
     - +1.3 ps
     - +8.0 ps
   * - Port skew, SS
     - 39.4 ps
     - 53.0 ps (at most 50)
   * - Clock-pin slew, TT
     - 36.8 ps
     - 39.0 ps
   * - Power at the workload
     - 30.95 mW
     - 30.88 mW
   * - Cell area
     - 1,461.9 um2
     - 1,456.6 um2
   * - Mutants caught (all, control)
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20

A probe (OpenSTA on sign-off's final database and SS extraction, script
outside the repository) read the clock path of the worst register. Its
leaf buffer, ``clkbuf_leaf_10_clk_regs`` at (56.6, 7.0) um with 17
registers over 16 by 17 um, takes its input from
``clkbuf_1_0__f_clk_regs`` at (45.6, 37.3) um, and so does
``clkbuf_leaf_11_clk_regs``::

    clkbuf_1_0__f_clk_regs/Y      arrival 215.3 ps
    clkbuf_leaf_10_clk_regs/A     arrival 273.7 ps, slew 176.2 ps
    clkbuf_leaf_11_clk_regs/A     arrival 270.8 ps, slew 168.5 ps
    clkbuf_leaf_6_clk_regs/A      arrival 227.3 ps, slew 47.5 ps (another branch)

The same probe on the database before the ECO, with the ECO's own
extraction, gave 274.7 ps and 179.9 ps at leaf 10's input, so the ECO's
rerouting is not the cause.

Scratch trials from run 47's placement (the tree stage and global routing
in folders of their own, four threads) found the cause in the tree's
topology, not in the leaf step, which moved neither leaf:

- ``clkbuf_1_0__f_clk_regs`` sits in the steering channel between banks 2
  and 3 and drives four leaves in the bank row and two below it (10 and
  11). Global routing keeps clock wires on M4 to M6 and took the net round
  the west end of the row: 195 um in all, 191.5 um of it on M4 to M6, down
  M5 along the die's west edge. Sign-off's extraction gives 3,575 ohm from
  the driver to leaf 10, whose straight distance is 41 um.
- The tree stage's estimate cannot see the detour: it gives leaf 10 an
  input slew of 43.5 ps, against 176 ps at sign-off. Global routing's own
  estimate reproduces the miss (199.9 ps, port skew 58.7 ps with 17
  registers over).
- ``clkbuf_1_1__f_clk_regs`` has the same layout with leaves 8 and 9.

The fix (``e723061``) gives the leaves south of the row a copy of their
branch buffer among them, fed from the branch buffer's input net, so the
tree keeps its depth. At global routing, on the same placement (estimate,
SS; the worst clock-pin slew at TT):

.. list-table:: Slice tree, run 47 against the fix, at global routing
   :header-rows: 1

   * - Figure
     - Run 47
     - Fix
   * - Port skew, latest minus mean
     - 58.7 ps (17 registers over 50)
     - 23.6 ps (none over)
   * - Leaf 10 and 11 input slew
     - 199.9, 193.7 ps
     - 18.1, 18.2 ps
   * - Worst clock-pin slew, TT
     - 49.1 ps
     - 51.8 ps (at most 60)
   * - Global routing's hold repair
     - ends at -11.8 ps
     - ends at +10.1 ps
   * - Cells added
     -
     - 2 (BUFx24)

The top of run 47 was placed again on the new slice views (synthesis and the
floorplan were skipped, as the slice's LEF did not change). Placement
read setup +5.3 ps at SS with ideal clocks. The tree stage put the slices
22.9, 6.8, 2.6 and 11.7 ps after their lanes against an aim of 10 ps,
with the offsets of run 43 (``flow/sge_top/clock_offsets.tcl``) on a new
placement. Global routing ended with no overflow at 22.3% of the
resources, and its repair left setup at -48.7 ps and hold at +25.0 ps on
its own estimate (flow SDC); the route stage's slew pass then added 149
buffers, and the slices' clock pins read 61.3 to 62.4 ps of slew against
the views' 50 ps. Run 47 was stopped at the start of the top's detailed
routing, once the slice fix had been judged, since the top reads the
slice's views.

Run 48
------

Run 48 is ``make signoff`` at ``e723061`` in the same build folder: the
slice from its tree stage with the fix above, its sign-off beside the
top's build, and the top from the new slice views. The tree stage gave the
two copies (``clkbuf_1_0__f_clk_regs_south`` and
``clkbuf_1_1__f_clk_regs_south``, two leaves each), and the slice's ECO
read -46.3 ps before and +43.5 ps after its swaps (31 cells resized).

Sign-off's clocks and slack checks, run alone on run 48's slice in a
folder of their own while the full sign-off went on::

    PASS  slack        54 of 54 items passed
    FAIL  clocks       15 of 16 items passed
          fail pending/*: nothing fails under the pending row
          sge_slice:clocks: remove the row
    figures: setup_slack_ns=0.004869 hold_slack_ns=0.009279
             port_skew_ns=0.0243 clock_slew_ps=36.4

Port skew is 24.3 ps at SS (run 47: 53.0 ps), and the only failure was
the pending row, which was then removed. Setup is +4.9 ps at SS and hold
+9.3 ps at FF.

The session that started run 48 ended before its full slice sign-off
did. The next one ran ``make signoff`` again at ``a9e1d8d`` in the same
build folder: every slice stage and the abstract were skipped by their
content stamps, the slice's sign-off ran in full, and the top went on
from its tree stage. The slice's sign-off::

    PASS  clocks       15 of 15 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS sge_slice: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Slice, sign-off
     - Run 47
     - Run 48
   * - Verdict
     - FAIL (clocks)
     - PASS
   * - Setup at SS (ps)
     - +15.5
     - +4.9 (``ln_mode[0]`` into bank 7's data register)
   * - Hold at FF (ps)
     - +8.0
     - +9.3
   * - Port skew at SS (ps)
     - 53.0
     - 24.3
   * - Clock-pin slew at TT (ps)
     -
     - 36.4
   * - Worst slew at SS (ps)
     -
     - 290.8 (``u_pt/_216_/A``)
   * - Static drop, VDD and VSS
     -
     - 0.17% and 0.19%
   * - Power at the workload (mW)
     - 30.88
     - 30.80
   * - Mutants caught
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

``runs/signoff.csv`` holds run 48's slice figures.

The top of run 48 was built from synthesis on the new slice views. The tree
stage put the slices 21.7, 14.3, -0.3 and 10.7 ps after their lanes
(aim 10). Global routing ended with no overflow at 22.8% of the
resources, and its repair brought setup to +5.0 ps on its own estimate
(run 47: -48.7 ps). Detailed routing took 3 h 12 min and ended with no
violation. The ECO read -27.1 ps of setup and -6.0 ps of hold on the
extracted wires, and +13.8 ps and +1.0 ps after its swaps (160 cells at
another threshold), with no pin over the slew limit. The top's
sign-off::

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row
          sge_top:electrical: remove the row
    PASS  slack        63 of 63 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.3193 % (at most 2.1), 23.2 mV at u_slice3
          fail drop/VSS: 2.7066 % (at most 2.1), 18.9 mV at u_slice1
    FAIL  clocks       17 of 24 items passed
          fail slew/func/TT: 175.86 ps (at most 60),
            u_tap/fail_meta[1]$_DFF_P_/CLK; 5 of 12401 pins over
          fail port_skew/func/TT/clk: 0.05012 ns (at most 0.05),
            u_spine3/pt_out[68]$_DFF_P_/CLK at 0.5658, mean 0.5157
          fail port_skew/func/FF/clk: 0.056404 ns (at most 0.05),
            u_spine3/pt_out[68]$_DFF_P_/CLK at 0.4855, mean 0.4291;
            128 of 2576 port registers over
    SIGNOFF FAIL sge_top (not signed off): 26 passed; failed: clocks,
      electrical; open: ir

Every electrical item passes (worst slew 320.0 ps at SS against 320, at
the input of the tck buffer below), so the row of run 45's slew miss
was removed, and the sign-off was run again in a folder of its own
without it::

    FAIL  clocks       17 of 24 items passed
    SIGNOFF FAIL sge_top (not signed off): 27 passed; failed: clocks;
      open: ir

Both runs wrote the same top figures to ``runs/signoff.csv``. Setup is +11.2 ps at SS (``sts_ready`` into
``u_drain/done_complete[2]``) and hold +1.0 ps at FF (``u_tag/f_data[131]``
into ``u_spine1/ln_data[3]``), in every mode.

The clock-pin slew miss is new with the RTL change. The fail bits' first
``tck`` stages (``u_tap/fail_meta``) are placed beside their sources, the
BIST fail registers of the four spine lanes, so they lie along the spine
far from the test access port's other registers. The tree stage gives the
far registers of a leaf a buffer of their own at their centre. For one
leaf that buffer (``u_tap/clkbuf_clknet_4_5_0_tck_far17306``, BUFx12) sits
at (241.2, 35.1) um with its five registers from x 140.1 to 400.9 um, fed
from (453.8, 31.1) um, so its input reaches the data slew limit and its
sinks 175.86 ps. Either the first stages are held near the port at
placement or the far registers are split into groups by distance. Neither
has been tried.

Port skew passes at SS (38.7 ps) but fails at TT and FF, where lane 3's
registers are the latest; the ECO's clock trim reported the same register
at 56.4 ps about the mean at the fast corner and changes thresholds only.
Run 45's top read 43.5, 32.5 and 26.0 ps at SS, TT and FF. A probe of
our own (OpenSTA on sign-off's final database and extraction, the func
SDC) gives the mean clock arrival of each region:

.. list-table::
   :header-rows: 1

   * - Corner
     - West block units
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - SS (ps)
     - 677 to 703
     - 697
     - 710
     - 725
     - 729
   * - FF (ps)
     - 414 to 460
     - 445
     - 469
     - 487
     - 502

The lanes come later from west to east at both corners, so run 43's
offsets do not fit this placement. The spread doubles at FF because the
eastern lanes are reached through trunk stages whose delay is mostly wire
(``clkbuf_trunk_3`` to ``_5``: 84, 62 and 67 ps at SS, 64, 46 and 52 ps at
FF), while the western branches are balanced with pads that scale with
the cells (21 ps at SS and 13 ps at FF each, nine on ``branch0``). A tree
aligned at SS alone therefore leaves the east late at FF. ``make
sge_top-clock-offsets CLOCK_RUN='run 48'`` measures new offsets on this
build; balancing at FF as well needs trunk stages of shorter wire or
a balance aimed between the corners, and neither has been tried.

The project's own checks (``bash tests/run_own_signoff.sh``) then passed
10 of 10 steps: scan shift through all eight chains (longest 2,005
flops), memory BIST on the final netlists, flat timing (setup +6.0 ps at
SS, hold +1.0 ps at FF), the clock report, the SLVT share (5 of 67,057
top cells), the own drop check (VDD 1.12%, VSS 1.20%), latency, the
four-state reset simulation and both floorplan checks.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Run 45 (RTL before ``23caf6b``)
     - Run 48
   * - Verdict
     - OPEN (electrical, ir)
     - FAIL (clocks, and electrical on the stale row); ir open
   * - Setup at SS (ps)
     - +9.2
     - +11.2
   * - Hold at FF (ps)
     - +0.5
     - +1.0
   * - Pins over the slew limit
     - 2
     - 0
   * - Port skew SS, TT, FF (ps)
     - 43.5, 32.5, 26.0
     - 38.7, 50.1, 56.4
   * - Clock-pin slew at TT (ps)
     - 47.4
     - 175.86 (5 pins over 60)
   * - Sign-off's drop, VDD and VSS
     - 3.3%, 2.7%
     - 3.32%, 2.71%
   * - Power at the workload (mW)
     - 180.9
     - 182.2
   * - Detailed routing
     - 0 violations
     - 0 violations, 3 h 12 min

Run 49
------

Run 49 builds the top again from its tree stage in run 48's build
folder, on run 48's placement, with two changes: the clock offsets
measured on run 48 (``d5c5294``) and the split of far ``tck`` registers
into groups (``a1f960d``). It is ``make sge_top-final`` at ``a1f960d``
with the slice's sign-off beside it, and the slice's sign-off again at
``66498c3`` for the new bench faults.

On run 48 the five first stages of the fail-bit synchronizers
(``u_tap/fail_meta``) stood along the spine lanes from x 140 to 401 um
and shared one BUFx12 at their centre, fed by a single 212 um wire. The
tree stage now splits a leaf's far registers into groups of at most
40 um, each with its own BUFx12, and a group more than 80 um from the
leaf hangs on the nearest point of a chain of repeaters at most 100 um
apart. On the tree stage's own wire estimate (a session of our own on
``4_cts.odb``, ``estimate_parasitics -placement``)::

    run 48 tree: SS worst u_tap clock pin slew 194.3 ps at u_tap/fail_meta[1]
    run 49 tree: SS worst u_tap clock pin slew  48.4 ps at u_tap/dr[35]
                 FF worst u_tap clock pin slew  42.4 ps at u_tap/dr[35]

With run 48's offsets the tree stage aimed the regions at 742.4 (west),
727.0, 735.6, 747.2 and 735.5 ps (lanes 0 to 3), and the slices 749.5,
735.9, 757.5 and 749.8 ps. The same session at FF put the lanes'
registers at 432.2, 437.5, 462.3 and 459.6 ps on the estimate, and the
west block's parts at 440.6 to 472.8 ps. On run 48's estimate the lanes
at FF stood at 417.9 to 459.6 ps and the west block's at 422.5 to
444.3 ps, so the west moved later by 14 to 29 ps at FF against lane 3.
No trunk stage was shortened and no balance between the corners was
tried: the offsets alone were judged to close most of the gap at FF.

Global routing ended with no overflow at 22.73% of the resources, and
its repair left setup at -2.8 ps and hold at +24.9 ps on its own
estimate (run 48: +5.0 ps setup).

Detailed routing ended with no violation after 3 h 29 min (eleven
passes, 17 violations left from the sixth to the ninth). The ECO read
-46.1 ps of setup and +1.6 ps of hold on the extracted wires, made
slice 2's tap buffer RVT (its inputs from -4.0 to +3.5 ps of setup),
swapped 124 cells to LVT and 8 to SLVT, and ended at +11.0 ps of setup
and +1.6 ps of hold on its own view.

The top's sign-off at ``b758696`` (``signoff run signoff/sge_top.toml -j 6
--record``, after the slice's full sign-off at ``66498c3``) failed only on
its own pending row for clocks, every item of the check passing::

    pass slew/func/TT 43.137 ps (at most 60), u_tag/edge1_data[221]$_DFF_P_/CLK; 0 of 12401 pins over
    pass port_skew/func/SS/clk 0.03555 ns (at most 0.05), u_spine2/pt_out[14]$_DFF_P_/CLK
    pass port_skew/func/TT/clk 0.044205 ns (at most 0.05), u_spine2/pt_out[14]$_DFF_P_/CLK
    pass port_skew/func/FF/clk 0.047492 ns (at most 0.05), u_spine2/pt_out[14]$_DFF_P_/CLK
    fail pending/* nothing fails under the pending row sge_top:clocks: remove the row
    SIGNOFF FAIL sge_top (not signed off): 27 passed; failed: clocks; open: ir

The row was removed. The sign-off has not been run again without it, so
the verdict that this gives (OPEN, with ir on its 'tool:' row) is
expected, not seen.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - Run 48
     - Run 49
   * - Setup at SS (ps)
     - +11.2
     - +11.0 (``u_spine1/ln_pos[0]`` into ``u_slice1``)
   * - Hold at FF (ps)
     - +1.0
     - +1.6 (``u_tag/f_slot[1]`` into ``u_spine0/ln_slot[1]``)
   * - Port skew SS, TT, FF (ps)
     - 38.7, 50.1, 56.4
     - 35.6, 44.2, 47.5
   * - Clock-pin slew at TT (ps)
     - 175.86 (5 pins over 60)
     - 43.1
   * - Worst slew at SS (ps)
     - 320.0
     - 317.7 (``place13680/A``)
   * - Sign-off's drop, VDD and VSS
     - 3.32%, 2.71%
     - 3.32%, 2.71%
   * - Power at the workload (mW)
     - 182.2
     - 182.0
   * - Mutants caught
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Detailed routing
     - 0 violations, 3 h 12 min
     - 0 violations, 3 h 29 min

Port skew at FF is 2.5 ps inside its limit. The trunk still reaches the
eastern lanes through wire-dominated stages, so a new placement with
stale offsets can take it over again.

The own checks (``bash tests/run_own_signoff.sh``) were started while
the sign-off still ran, and flat timing then read the flow's netlist and
its one extraction (PROVISIONAL, a failure by design). Run again alone
after the sign-off (``bash tests/run_flat_timing.sh``), it passed on
sign-off's extraction: setup +11.3 ps at SS and hold +1.6 ps at FF in
every mode, no slice view more than 2 ps optimistic. The other nine
steps passed: scan shift through all eight chains (longest 2,005),
memory BIST on the final netlists (done read 2,660 cycles after the
start, not yet 2,540), the clock report, the SLVT share, the own drop
check, latency, reset and both floorplan checks.

Not run or not read
-------------------

- Which paths set run 47's -48.7 ps at the top's global routing was not
  read. Run 48's global routing repaired setup to +5.0 ps on its own
  estimate.
- Bank 6's gated tree also spans the bank row (its root buffer in a
  channel drives leaves below and inside the row) and is not covered by
  the fix; its registers are at the early end of the port registers.
  The leaf nets' guides are M1 to M3 only.
- No balance of the trunk between the corners was tried.
- The slice's mutant survivors other than the two in the BIST march were
  not read again after the RTL change.
