sge_top: sixth route (run 38), clock alignment on extracted wires
=================================================================

Run 38 is ``make signoff`` at the flow of commit ``0d6244f``. The slice is
unchanged from its signed-off build, and its views are written again with
their derate bounds (``013aff8``). The top is rebuilt from synthesis, since
a comment in its SDC changed, with the M5 straps between the ``pt_in`` pins
(``6c176ba``), the route stage's endpoint hold buffers (``8493016``), and
the three clock changes below. Eight threads for the top, six for the
slice. A first attempt from the same synthesis and placement, with only the
second gate-padding pass, was stopped in detailed routing once the trunk's
share of the skew was found, and the run went on from the tree stage.

Port skew on run 37
-------------------

A session of our own read the clock arrival at every register of run 37's
final database with sign-off's SS extraction and the func SDC. The 2,577
registers on port paths spread from -52.2 to +38.1 ps about the mean of all
registers (midway between early and late arrival, as the port budgets
count). Two causes stand out.

- The ``u_cmd/u_cg_command`` gated groups (224 ``push_data`` and
  ``sts_data`` registers) sat 50 ps before the mean. The tree stage pads a
  gate's clock pin in BUFx12 steps of 25 ps, but a BUFx12 that drives one
  gate gives less, and these groups were left 20 ps behind the region's
  free registers on the stage's own estimate.
- The lanes came out late against the west block: their free registers
  stood 31, 44, 47 and 52 ps after the west block's at sign-off, where the
  tree stage's estimate had all five regions within 13 ps. Along the clock
  path the difference builds up on the spine trunk:

.. list-table:: Arrival at the trunk's repeaters and branches, SS (ps)
   :header-rows: 1

   * - Pin
     - Tree stage's estimate
     - Sign-off's extraction
     - Difference
   * - ``clkbuf_trunk_1/A`` (106 um)
     - 60.7
     - 60.6
     - -0.1
   * - ``clkbuf_trunk_2/A`` (211 um)
     - 124.1
     - 135.1
     - +11.0
   * - ``clkbuf_trunk_3/A`` (339 um)
     - 191.1
     - 218.0
     - +26.9
   * - ``clkbuf_trunk_4/A`` (467 um)
     - 262.6
     - 299.1
     - +36.5
   * - ``clkbuf_trunk_5/A`` (595 um)
     - 334.2
     - 383.1
     - +48.9
   * - ``clkbuf_west_root/A``
     - 433.9
     - 428.1
     - -5.8

Each trunk wire between repeaters runs about 126 um on M6 in the spine
band, beside the lane buses. Its extracted resistance (1,503 ohm for
``clknet_clkbuf_trunk_2``) is close to the estimate's, but the extraction
puts nearly all of its coupling to four neighbouring nets (about 21 fF of
30 fF) on the wire's far node. The repeater inputs then see 95 to 115 ps of
slew against 59 to 80 ps estimated, each wire takes 10 to 16 ps more, and
the repeater behind it 2 to 7 ps more. The hold miss from
``u_tag/f_data[129]`` into ``u_spine1/ln_data[1]`` is the same skew seen
from the other side: a west launch captured in a late lane.

Changes
-------

- The tree stage pads each region's gates in two passes. The second
  measures again and pads any group still half a step behind (commit
  ``ed9c076``). On run 38's placement the second pass took the latest
  gated group of each region to within 4 to 26 ps of the free registers,
  from 58 to 101 ps after the first.
- The region alignment counts each trunk wire 12 ps late (``72625f7``).
  Lanes 0 to 3 cross 2 to 5 trunk wires, so they are counted 24 to 60 ps
  late, which is run 37's measured lag against the west block to within
  5 ps. On the stage's own estimate the west block now ends 21 ps after
  lane 0 and within 13 ps of the rest.
- The ECO stage trims the clock on the extracted tree
  (``flow/sge_top/clock_trim.tcl``, ``0d6244f``). While a port register
  stands more than 38 ps before the mean at either corner, the pad buffer
  nearest above it whose port registers would all stay within 38 ps after
  the mean is made RVT, about 6 ps at SS and 1 ps at FF. On run 37's final
  database with sign-off's SS extraction it made four west-root pads RVT
  and took the spread from -52.2/+38.1 ps to -35.1/+29.3 ps. At FF the same
  database reads up to +58.4 ps at ``u_spine3/pt_out``, which the trim
  cannot move, since it only delays registers. That is what the
  alignment's trunk allowance is for.

The tree stage's hold repair reported 11,589 hold buffers in the first
attempt, without the allowance, and 11,595 in run 38, with it. Run 37's
log reports 65 for the same 3.4% of area growth in that repair, so the
tool's count, not the repair, differs between the runs.

Global routing
--------------

No overflow (23.1% of the resources in use). The stage's repair left setup
at -46.1 ps on the flow's view, all of it on scan paths into
``u_slice3/scan_in``, which the flow times at 1 ns and sign-off at 10 ns,
and hold at +25.0 ps after 775 hold buffers. The endpoint hold step before
detailed routing found no register input short of hold.

Detailed routing
----------------

Detailed routing started from more violations than run 37, stood at 34 for
two passes, and ended with none after its ninth, in about 3 h 10 min (run
37: 1 h 47 min)::

    violations by pass: 32,118 / 5,624 / 4,058 / 194 / 73 / 37 / 34 / 34 / 0
    run 37:             27,920 / 4,269 / 2,914 /  81 /  8 /  6 /  6 /  0

The fifth pass's report put the last violations at two spots of the west
block's south edge, 129 to 131 um by 14 to 16 um and 119 um by 8 to 11 um,
among the ``lnk_req_data`` and ``lnk_cpl_data`` pins: shorts and spacing on
M2 to M4 between ``u_drain`` and ``u_link`` nets, gated clock leaves of
``u_drain`` and the rails. The route stage inserted 775 hold buffers (run
37: 21; the first attempt, without the trunk allowance: 591). Where they
stand was not read, so their share in the slower routing is not known.

ECO
---

On the ECO's extracted view the port registers stood from -27.6 ps
(``u_cmd/push_data[222]``, FF) to +33.7 ps (``u_tag/edge1_data[260]``, SS)
about the mean, so the clock trim made no pad RVT. The ECO read setup
-66.4 ps and hold -3.7 ps on the flow's SDC, which times the scan paths at
1 ns, made 378 cells LVT for setup, 2 for slew and 1 RVT for hold, and
ended at setup -23.3 ps (``sts_ready`` into ``u_cmd/outstanding[5]``) and
hold +0.3 ps.

Sign-off
--------

The top's sign-off of ``make signoff`` ran once the final stage was built.
It ended SIGNOFF FAIL on ``levels``: the slice's sign-off folder had been
emptied by a slice sign-off that was started and stopped while the top's
ran, so no run of the slice had judged its GDS. With that folder empty the
top's power check also read 60.4 mW for the engine, without the slices,
and its ir item passed on that figure. The slice's sign-off was then run
again (SIGNOFF PASS), and the top's after it on the same database gave
SIGNOFF OPEN with 25 checks passing, levels among them, and ir, slack,
clocks and electrical open. The timing, clock and routing figures are the
same in both runs. Power is 184.2 mW (run 37: 181.6 mW), and the ir item
reads VDD 3.34% and VSS 2.72%, as on run 37, with each slice's current
taken in on its centre line (the 'tool:' row in ``signoff/pending``)::

    OPEN  ir  fail drop/VDD: 3.3354 % (at most 2.1), 23.3 mV at u_slice3 (594.972, 71.367)
    OPEN  slack  fail setup/func/SS: -0.023544 ns (at least 0), sts_ready to u_cmd/outstanding[5]$_SDFF_PN0_/D; 13 of 26339 endpoints miss
    OPEN  clocks  fail slew/func/TT: 60.322 ps (at most 60), u_tap/dr[17]$_DFFE_PP_/CLK; 1 of 12327 pins over
    SIGNOFF OPEN sge_top (not signed off): 25 passed; open: ir, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37
     - Run 38
   * - Port skew of ``clk``, SS / TT / FF (ps)
     - 53.3 / 52.5 / 54.7
     - 33.7 / 24.5 / 27.6
   * - Worst setup at SS (ps)
     - -4.3 (1 endpoint)
     - -23.5 (13 endpoints, 92.3 ps in all)
   * - Worst hold at FF (ps)
     - -4.4
     - +0.3
   * - Slew pins over 320 ps at SS
     - 1 (320.3 ps)
     - 3 (worst 344.7 ps at ``u_link/_1691_/A``)
   * - Clock-pin slew at TT (ps)
     - 55.4
     - 60.3 (``u_tap/dr[17]``, on ``tck``)
   * - Detailed routing
     - 8 passes, 1 h 47 min
     - 9 passes, about 3 h 10 min

The clock changes did what they were for. The port registers now stand
within 34 ps of the mean at every corner, and the hold miss from the west
block into lane 1 is gone with the lanes' lag. Setup got worse at one
input. Every one of the 13 failing endpoints is fed by ``sts_ready``
(500 ps budget) into ``u_cmd``: the ECO's report shows two BUFx2 hold
buffers on the port's net ahead of its fan-out (48 ps), and the
``u_cmd`` registers are captured 88 ps before the port's reference
register once the 5% derates are applied. Which hold check those buffers
serve was not read, and moving them between the net's split and that
register's pin, as the route stage does for register inputs, was not
tried. Two of the three slew pins are new
(``u_link/_1691_/A`` at 344.7 ps and ``place16153/A``), and the ``tck``
leaf of ``u_tap/dr[17]`` is 0.3 ps over the clock-pin slew limit at TT.

Not run or not checked
----------------------

- No ECO, final stage, sign-off or own check ran on run 38. The clock
  trim was tried only on run 37's final database, in a session of our own
  (figures above). The sign-off figures of the README are still run 37's.
- The first attempt's global routes and the tree stage's effect on port
  skew after extraction were not measured.
- The slice's sign-off ran again on its unchanged build with the views of
  this run: SIGNOFF PASS.
