sge_top: eighth route (runs 44 and 45), the slices' clocks from run 43's extraction
===================================================================================

Run 44 is ``make signoff`` at commit ``86deb78`` in the build folder of
run 43. The stages up to placement had unchanged inputs and were skipped
by their content stamps, so the top was rebuilt from the tree stage; the
slice was not rebuilt, and its sign-off ran again beside the top's build.
The top's ECO stage started after commits ``e75e213`` and ``fa14789``
had been made in the same checkout, so it ran with the slice clock trim
below. Eight threads for the top, six for the slice.

Why the tree changed
--------------------

Run 43 missed setup by 29.6 ps at 17 inputs of ``u_slice3``
(``runs/top_seventh_route.rst``). A probe on run 43's databases read the
late clock arrival at SS, with the flow's SDC and derates, at every trunk
point and region, once on the tree stage's database with the stage's own
wire estimate (the clock wires at M5's RC) and once on the final database
with sign-off's SS extraction. It reproduced the tree stage's logged
arrivals within 2 ps once the stage's allowance was taken off. The
extraction added to the estimate::

    region   estimate  extracted  added
    west       776.1     762.6    -13.5
    lane0      763.1     783.3     20.2
    lane1      746.9     779.7     32.8
    lane2      745.4     772.4     27.0
    lane3      730.3     744.4     14.1
    slice0     495.6     513.5     17.9   (clock pin)
    slice1     476.0     507.8     31.8
    slice2     477.4     504.3     26.9
    slice3     449.4     465.7     16.3

Per trunk wire (repeater input to repeater input) the extraction added
+2.6, +12.5, +15.3, +2.7 and -8.7 ps, so the stage's uniform 12 ps a wire
from run 37 counted lane 3 and slice 3 some 45 ps too late, and padded
every other region to meet them. The slices' registers (clock pin plus
the view's 269.6 ps) stood at 783.1, 777.4, 773.9 and 735.3 ps against
the ports' reference register at 772.9 ps, and their ``pt_in[107]``
inputs met by 11.2, 8.0 and 4.7 ps and missed by 30.1 ps; the same probe
gave their outputs at least 409 ps of setup and their inputs at least
16 ps of hold at FF.

Three changes follow:

- The tree stage adds to each region's estimate what run 43's extraction
  added (``flow/sge_top/clock_offsets.tcl``, written by ``make
  sge_top-clock-offsets CLOCK_RUN='run 43'`` from
  ``flow/sge_top/clock_arrivals.tcl`` and ``flow/scripts/clock_offsets.py``).
- Each slice's registers aim 10 ps after its lane's, since its
  pass-through inputs have the narrowest window and its outputs hundreds
  of picoseconds to spare.
- The ECO makes a slice's own clock buffers RVT, one at a time, while its
  inputs are short of 10 ps of setup on the extracted wires, keeping a
  swap only where the slice's inputs keep 5 ps of hold and nothing else
  gets worse. Tried on run 43's routed database in a folder of its own,
  it moved the worst input of slices 0 to 2 from +1.9, -1.3 and -4.6 ps
  to +9.4, +12.9 and +15.5 ps (ECO view, flow SDC), and ``u_slice3``'s
  from -39.5 to -25.2 ps (its tap and branch; its branch has no pads),
  each swap giving about 7 ps of setup and taking 2 to 4 ps of hold.

Run 44
------

The tree stage's alignment, with the offsets and the lean (estimate plus
offset, SS)::

    pass 2: slice 0 registers 23.7 ps after lane 0, aim 10.0
    pass 2: slice 1 registers 22.5 ps after lane 1, aim 10.0
    pass 2: slice 2 registers  3.0 ps after lane 2, aim 10.0
    pass 2: slice 3 registers 16.0 ps after lane 3, aim 10.0
    west 738.4, lanes 735.4, 730.1, 723.8, 719.8,
    slices 735.5, 729.2, 726.9, 735.8 ps

The pads come in steps of 25 ps, so slices 0 and 1 ended level with their
lanes rather than 10 ps after them. Global routing ended with no overflow
at 21.3% of the resources. Detailed routing reached no violation after
its ninth pass, in 2 h 27 min at a peak of 33.5 GB::

    pass 0: 29,680 violations    pass 5: 9
    pass 1:  5,235               pass 6: 7
    pass 2:  3,645               pass 7: 7
    pass 3:    294               pass 8: 0
    pass 4:     66

The ECO (commit ``fa14789``), from its log (flow SDC, extracted wires)::

    extracted, before the ECO:   worst slack max -19.4, min -1.0
    [INFO FLW-0962] 1 clock pads made RVT
    u_slice0: clkbuf_slice0_tap made RVT, inputs from 3.3 to 10.8 ps of setup, 30.7 ps of hold
    u_slice1: clkbuf_slice1_tap made RVT, inputs from -3.9 to 3.6 ps of setup, 32.3 ps of hold
    u_slice1: clkbuf_branch1 made RVT, inputs from 3.6 to 10.3 ps of setup, 32.2 ps of hold
    u_slice2: clkbuf_slice2_tap made RVT, inputs from -8.5 to -1.1 ps of setup, 28.9 ps of hold
    u_slice2: clkbuf_branch2 made RVT, inputs from -1.1 to 5.5 ps of setup, 27.2 ps of hold
    u_slice2: clkbuf_branch2_pad_1 made RVT, inputs from 5.5 to 11.6 ps of setup, 25.2 ps of hold
    u_slice3: clkbuf_slice3_tap made RVT, inputs from -3.1 to 4.3 ps of setup, 14.6 ps of hold
    u_slice3: clkbuf_branch3 made RVT, inputs from 4.3 to 11.2 ps of setup, 12.1 ps of hold
    after the clock trim:        worst slack max -26.2, min -3.0
    [INFO FLW-0987] setup pass 1: 14 cells made LVT
    [INFO FLW-0988] slew: 3 pins over, 1 drivers made LVT
    [INFO FLW-0989] hold: 1 cells made RVT
    after the threshold swaps:   worst slack max +10.3, min -3.0

``u_slice3``'s inputs started at -3.1 ps on the ECO's view, against
-39.5 ps on run 43: the offsets put its clock pin where the tree stage
aimed it, within a few picoseconds.

The top's sign-off gave SIGNOFF FAIL on electrical alone, with slack and
ir open::

    FAIL  electrical   16 of 19 items passed
          fail slew/func/SS: 3 pins over; worst u_link/_2479_/B 0.3328 ns (at most 0.32),
          u_drain/smem_data[138]$_DFF_P_/D 0.324 ns (at most 0.32)
    OPEN  slack        60 of 63 items passed
          fail hold/func/FF: -0.00299 ns (at least 0), u_drain/r_half$_DFF_P_/QN to
          u_spine0/rd_half$_DFF_P_/D; 1 of 26316 endpoints miss
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.3351 % (at most 2.1), 23.3 mV at u_slice3 (594.972, 71.367)
          fail drop/VSS: 2.7201 % (at most 2.1), 19 mV at u_slice1 (339.228, 70.983)
    SIGNOFF FAIL sge_top (not signed off): 26 passed; failed: electrical; open: ir, slack

Setup is met in every mode and corner: +12.7 ps at SS in ``func`` and
``mbist``, the four slices' ``pt_in[107]`` inputs at +13.3, +12.7, +14.0
and +13.6 ps (slices 0 to 3) and ``smem_ready`` at +13.6 ps. Port skew is
41.4, 31.4 and 25.4 ps at SS, TT and FF (limit 50), the worst clock pin
47.4 ps at TT, engine power 180.9 mW.

The hold miss is a path from the west block into lane 0 whose two data
cells (a hold buffer and an inverter) are RVT already, so the ECO had no
swap left for it. At FF the launch register's clock arrived at 403.4 ps
and the capture register's at 462.4 ps. The west block's clock comes
through the fifteen BUFx12 pads of its root, lane 0's through three trunk
wires, and the tree stage aligns them at SS; that the pads shrink more at
FF than the wires do is the likely cause, but the two registers'
arrivals at SS were not read.

The three slew pins lie on two nets. ``place12573/A`` (320.9 ps) is driven
by an OR4x1 that was LVT already. ``net12211`` runs from ``place12212``,
a BUFx5 that was LVT already, to ``u_link/_2479_/B`` (332.8 ps) and
``u_drain/smem_data[138]`` (324.0 ps); in a trial the BUFx5 made SLVT left
the figure at 332.8 ps, so the wire alone sets it, and only a repeater
would bring it down. The route stage's slew pass before detailed routing
judges slew on global routes with a 35% margin and did not catch it.

Run 45
------

Run 45 is ``make signoff`` at commit ``4628ab8``, on run 44's routed
database: the ECO stage of commit ``17ce2df`` (run alone with ``make
sge_top-eco`` while run 44's sign-off finished), then the final stage,
the slice's sign-off beside it, the top's sign-off and the own checks.
The ECO adds two steps to run 44's: a driver that is LVT already and
still drives a pin over the slew limit is made SLVT, and a path that
still misses hold with no cell left to slow gets its launch register's
clock later, by making the clock pads above it RVT one at a time. From
its log (flow SDC, extracted wires)::

    [INFO FLW-0988] slew: 3 pins over, 1 drivers made LVT, 1 SLVT
    [INFO FLW-0989] hold: 1 cells made RVT
    hold at u_spine0/rd_half$_DFF_P_/D from -3.0 to -1.2 ps: clkbuf_regs_4__pad_0 made RVT, worst setup 10.3 ps
    hold at u_spine0/rd_half$_DFF_P_/D from -1.2 to 0.5 ps: clkbuf_regs_4__pad_0_pad_0 made RVT, worst setup 10.3 ps
    after the threshold swaps:   worst slack max +10.3, min +0.5
    [INFO FLW-0991] 28 cells have another threshold

The slew step's SLVT swap went to the OR4x1, which was LVT already; the
BUFx5 of ``net12211`` was RVT before the ECO and was made LVT, as in
run 44. The commit message of ``17ce2df`` reads this the other way round
and is corrected by ``f219da3``. That commit gives the slew step a
second pass, which on a trial on run 44's routes made the BUFx5 SLVT:
``u_link/_2479_/B`` went from 332.8 to 323.6 ps and
``u_drain/smem_data[138]`` under the limit (ECO view). Run 45 does not
have it.

The slice's sign-off gave SIGNOFF PASS again, with run 24's figures. The
top's::

    OPEN  electrical   16 of 19 items passed
          fail slew/func/SS: 2 pins over; worst u_link/_2479_/B 0.3328 ns (at most 0.32),
          u_drain/smem_data[138]$_DFF_P_/D 0.324 ns (at most 0.32)
    PASS  slack        63 of 63 items passed
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.3351 % (at most 2.1), 23.3 mV at u_slice3 (594.972, 71.367)
          fail drop/VSS: 2.7201 % (at most 2.1), 19 mV at u_slice1 (339.228, 70.983)
    SIGNOFF OPEN sge_top (not signed off): 27 passed; open: ir, electrical

.. list-table:: Runs 43 to 45, top sign-off
   :header-rows: 1

   * - Item
     - Run 43
     - Run 44
     - Run 45
   * - Worst setup, SS
     - -29.6 ps (``pt_in`` into ``u_slice3``, 17 endpoints)
     - +12.7 ps (``pt_in[235]`` into ``u_slice1``)
     - +9.2 ps (``pt_in[235]`` into ``u_slice1``)
   * - The four slices' ``pt_in[107]`` inputs, SS
     - +11.2, +8.0, +4.7, -30.1 ps (probe on sign-off's extraction)
     - +13.3, +12.7, +14.0, +13.6 ps
     - +9.7, +9.2, +10.5, +10.1 ps
   * - Worst hold, FF
     - +1.6 ps
     - -3.0 ps (``u_drain/r_half`` into ``u_spine0/rd_half``)
     - +0.5 ps (the same path)
   * - Pins over the slew limit, SS
     - 0
     - 3 (worst 332.8 ps)
     - 2 (332.8 and 324.0 ps, one net)
   * - Port skew, SS, TT, FF
     - 32.4, 30.4, 33.0 ps
     - 41.4, 31.4, 25.4 ps
     - 43.5, 32.5, 26.0 ps
   * - Engine power
     - 181.1 mW
     - 180.9 mW
     - 180.9 mW
   * - Static drop, sign-off (VDD, VSS)
     - 3.34%, 2.72%
     - 3.34%, 2.72%
     - 3.34%, 2.72%

The two pads made RVT for hold delay the west block's ``regs_4`` group,
and the ports' inputs all read about 3.5 ps less than on run 44, the
pass-through inputs among them, while the worst setup stays at +9.2 ps.
Which register the ports' budgets now count from was not read.

Own checks
----------

``bash tests/run_own_signoff.sh`` passed 10 of 10 steps on run 45 (91 min
for the whole ``make signoff``, most of it the two sign-offs). Scan shift
passed through every chain (slice 468 and 469 flops, top 1,993 to 2,003),
BIST on the final netlists passed on all 35 macros clean and failed the
injected macro alone, the Vt share is 0.0% SLVT at the top (1 of 65,853
cells, the OR4x1 above), and the own drop check reads VDD 1.26% and VSS
1.40% against 2.1% (run 43: 1.33% and 1.35%), both worst at filler cells
at (149.4, 1.1) um in the west block's south. Flat timing passed::

    func   SS  setup       8.9     0
    func   FF  hold        0.5     0
    mbist  SS  setup       8.9     0
    mbist  FF  hold        0.5     0
    shift  SS  setup     381.5     0
    shift  FF  hold        0.5     0
    PASS views: no slice pin where a view is optimistic by more than 2.0 ps

Not run or not read
-------------------

- The second slew pass of ``f219da3`` is not laid out: the trial above is
  its only figure, and ``net12211`` needs a repeater in any case.
- Why the ports' inputs lost 3.5 ps between runs 44 and 45 was not read.
- Run 44's own checks were stopped once run 45 was decided.
- ``make sge_top-clock-offsets`` was not run on run 45, so the committed
  offsets are still run 43's; run 45's tree is run 44's.
