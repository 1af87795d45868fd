sge_top: fixes for run 38's open items, judged before routing (run 40)
======================================================================

Run 39 showed that cells cannot be added or removed on the routed
database, so run 38's three open timing items are fixed at the stages that
make them. Run 40 is a trial outside ``make``, eight threads, in work
folders of its own, from run 38's databases. Each change was judged at the
earliest stage that shows it, and none has been routed yet.

``sts_ready`` into ``u_cmd``
----------------------------

Run 38's sign-off missed setup at SS by 23.5 ps into
``u_cmd/outstanding[5]`` and by up to 10.4 ps into seven ``sts_data``
registers. The port's 500 ps budget meets nine levels of logic: the
outstanding count added ``push`` and subtracted ``done_sent``, which carries
``sts_ready``, and the status word's load enable was decoded from
``done_ready`` and ``answer_take``, both of which carry it too. Run 38's
sign-off report also shows the capturing clock 88 ps before the port's
reference register once the 5% derates are applied, which reconvergence
credit does not remove:

::

    0.7566 ^ u_cmd/dropped[23]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.5000    1.2566 v input external delay
    ...
    1.6438   data arrival time
    1.6680 ^ u_cmd/outstanding[5]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    1.6203   data required time
   -0.0235   slack (VIOLATED)

The fix is in the RTL (``afb0cf4``): both counts are formed ahead of
``done_sent``, and the next status word is chosen without ``sts_ready``,
which then only selects or enables at the registers. The module's function
is unchanged. A Yosys equivalence run (``equiv_make``, ``equiv_simple -seq
2``, ``equiv_induct``) proves all 1,106 compared signals equal to the
previous RTL, and fails on a copy whose decrement is 2.

.. list-table:: Synthesis and placement with the fix, flow SDC, ideal clocks
   :header-rows: 1

   * - Worst setup from ``sts_ready``
     - Run 38
     - Run 40
   * - into ``u_cmd/outstanding``
     - +28.4 ps
     - +84.6 ps
   * - into ``u_cmd/sts_data``
     - +14.6 ps
     - +98.0 ps
   * - into ``u_drain/done_used``
     - +45.7 ps
     - +76.3 ps
   * - whole design
     - +0.5 ps
     - +5.9 ps

At placement the clocks are ideal, so these figures lack the 88 ps of
derate that sign-off sees on the tree. The gain of 56 to 83 ps is what
carries over.

The ``tck`` leaf
----------------

The tree stage gives each far group of ``tck`` registers a BUFx12 at the
group's centre. On run 38 one such group lay 111 um from its leaf's
buffer, and the wire to it loaded ``u_tap/dr[17]``, 29 um from the buffer:
86.2 ps at global routing's estimate, 67.5 ps at SS and 60.3 ps at TT at
sign-off. A far group more than 80 um away now also gets a BUFx12 beside
the leaf's buffer (``97e6e9c``). From run 38's placement through the tree
and global routing, two groups get one, and the worst ``tck`` clock pin
reads 59.0 ps at global routing's estimate (``u_tap/ir_shift[2]``), the
worst ``clk`` pin 58.5 ps.

Slew
----

Global routing repairs slew and then setup and hold, and its setup repair
removes buffers (11 on run 38). After it, ``u_link/_1691_/A`` stood at
357.7 ps on global routing's wires, and sign-off later found it and two
more pins over 320 ps. The route stage now repairs slew once more just
before detailed routing, at the same 35% margin (``87646cd``). On the
trial's global routes it found 120 nets over its aim and inserted 126
buffers. No pin is left over the limit at the estimate, and setup
(-53.7 ps, flow SDC) and hold (+19.5 ps) read as before the pass. The
first try of the pass ran without the flow's dont-use list, which that
session does not load, and put HB1xp67 cells in front of 85 slice pins
(117 ps against their 50 ps limit). The list is now set first.

The trial's tree differs from run 38's once the two ``tck`` buffers are in,
and its global routing reads worst setup -53.7 ps where run 38's read
-46.1 ps (flow SDC, same estimate). That difference comes from the tree
stage's repair, which took another course, and not from the slew pass.

The three together at global routing
------------------------------------

``make signoff`` at commit ``d1a0004`` (run 41) rebuilt the top from
synthesis with all three changes, and global routing ended with no
overflow (20.6% of resources, run 38: 23.1%). The slew pass before detailed
routing inserted 130 buffers in 126 nets and left one pin over the limit
(``place14945/A`` at 329.7 ps), and the route stage's endpoint step gave
three ``u_cmd/push_data`` inputs 17 buffers for hold misses of up to
-53.8 ps. The worst ``tck`` clock pin reads 54.7 ps at global routing's
estimate. The ``sts_ready`` paths did not keep their gain:

.. list-table:: Global routing's estimate, flow SDC, propagated clocks
   :header-rows: 1

   * - Worst setup
     - Run 38
     - Run 41
   * - from ``sts_ready`` into ``u_cmd/outstanding``
     - -34.8 ps
     - -34.3 ps
   * - from ``sts_ready`` into ``u_cmd/sts_data``
     - -45.2 ps
     - -43.3 ps
   * - from ``sts_ready``, any endpoint
     - -45.2 ps
     - -75.5 ps (``u_cmd/answer_count[1]``)
   * - whole design
     - -46.1 ps
     - -146.8 ps (``u_slice3/scan_in[1]``)

Global routing's hold repair put three BUFx2 on the port's paths
(``u_cmd/hold31009``, ``hold31016`` and ``hold31010``, 31.7, 41.0 and
34.5 ps at SS), which took back what the RTL change gave. The paths
from ``sts_ready`` sit in a narrow window: with a minimum input delay of
0, hold at FF needs data delay to cover the 5% derates on about 770 ps of
clock insertion plus the stage's 25 ps margin, and setup at SS loses the
same derates from its 500 ps budget. Shortening the logic alone therefore
moves the paths from setup into hold repair. What is left to weigh is the
insertion delay itself (the west block's clock is padded to meet the far
lanes), and the hold margin that the stages add on top of the 8 ps
uncertainty. Neither was changed here.

The route stage now removes such cells before detailed routing where
every path behind them keeps 10 ps of hold, and its endpoint step then
buffers the register inputs that need it (``a6a0482``). Run on run 41's
global routes in a folder of our own, it removed ``hold31009`` and
``hold31010`` and kept ``hold31016``, and the worst ``sts_ready`` path went
from -75.5 to -18.2 ps, with hold on those paths at +17.7 ps or more
(``u_cmd/outstanding[1]``) and the design's worst hold at +16.9 ps as
before. Run 41 itself was started before this step and does not have it.

The worst path of run 41 at this stage runs from the ``scan_in[7]`` port
at the west end to ``u_slice3/scan_in[1]`` at the east end, about 650 um
through eight repeaters, and the flow SDC times it at the core clock with
the scan enables free (-146.8 ps, -225.8 ps after the slew pass, which
left it alone). Sign-off times scan inputs in ``shift`` at 10 ns. Its
165 um stretch along the south edge from ``wire31804`` (177.6, 7.0 um) to
``place14945`` (342.7, 1.1 um), through the link and shared-memory port
buffers, is the one pin that the slew pass left over the limit (329.7 ps).
The same path held run 38's ``place16153/A`` (326.8 ps at SS, over the
limit at every corner), so it is the cause of two of the four slew pins
seen on runs 38 and 41. ``scan_in[7:2]`` now sit below the scan inputs of
slices 1 to 3, whose chains they start (``3ac1f9e``). From run 41's
synthesis to placement in a folder of our own:

.. list-table:: Arrival at the slices' scan inputs at placement, ideal clocks
   :header-rows: 1

   * - Pin
     - Run 41
     - With the ports moved
   * - ``u_slice3/scan_in[1]``
     - 852.8 ps
     - 316.0 ps
   * - ``u_slice2/scan_in[1]``
     - 846.3 ps
     - 320.1 ps
   * - ``u_slice1/scan_in[0]``
     - 702.0 ps
     - 339.4 ps
   * - ``u_slice0/scan_in[0]`` (still from the west)
     - 560.8 ps
     - 572.9 ps

The floorplan check now holds each of these ports under its slice. It
passes on that placement and fails on run 38's (six pins away from their
slice).

Where the hold buffers stand
----------------------------

Run 38's global routing added 775 hold buffers where run 37's added 21,
and its detailed routing took nine passes. A session of our own counted
every ``hold`` cell on the two runs' global routing databases and followed
each to its first load that is not another hold cell:

.. list-table::
   :header-rows: 1

   * - Hold cells in front of
     - Run 37
     - Run 38
   * - scan inputs (``SI``)
     - 10,262
     - 10,003
   * - flop data inputs (``D``)
     - 1,127
     - 1,341
   * - logic inputs
     - 2,319
     - 2,772
   * - all
     - 13,708
     - 14,116

Most are on the scan shift paths, and both runs carry about as many, so
the 775 cells of run 38's routing stage are a small share. The tree and
route stages repair hold to a 25 ps margin, and run 38 has 10,003 cells
before scan inputs against about 12,300 flops at the top. How much hold those paths have
without the cells, and whether a smaller margin on the shift paths would
hold at sign-off, was not measured. Where detailed routing lost its time
on run 38 was not found.

Not run or not checked
----------------------

All five together
-----------------

Run 42 is ``make sge_top-final`` at ``3d2e603``, from the floorplan on,
with all five changes. Its global routing ended with no overflow (21.3% of
resources). Before detailed routing, the route stage removed two of the
four hold cells on failing setup paths, its slew pass inserted 113
buffers in 114 nets, and its endpoint step buffered eight
``u_cmd/push_data`` inputs (hold up to -45.7 ps before). The same steps,
run again on its global routes in a folder of our own, give:

.. list-table:: Before detailed routing, global routing's estimate, flow SDC
   :header-rows: 1

   * - Item
     - Run 38
     - Run 42
   * - Worst setup from ``sts_ready``
     - -45.2 ps (into ``u_cmd/sts_data``)
     - -27.4 ps (``u_cmd/sts_data[38]``)
   * - Worst setup, whole design
     - -46.1 ps
     - -77.4 ps (``u_slice3/pt_in[107]``)
   * - Worst hold
     - +16.5 ps
     - +14.8 ps
   * - Pins over the slew limit
     - 1
     - 0
   * - Worst ``tck`` clock pin, SS
     - 86.2 ps
     - 44.3 ps
   * - Worst ``clk`` clock pin, SS
     - 58.7 ps
     - 61.4 ps (``u_tag/edge1_data[334]``)

The ``pt_in`` paths into ``u_slice3`` are new among the worst. Run 38's
sign-off met them, and why they read 31 ps worse here than run 38's worst
at this stage was not read. Sign-off judges clock-pin slew at TT, where
the ``clk`` pin above was not measured.

- None of the changes has been through detailed routing, the ECO or
  sign-off. Run 41 was stopped after detailed routing's first pass (31,526
  violations in 28 minutes, run 38: 32,118 in 33 minutes), once the hold
  cell removal and the scan ports were in. Run 42, ``make sge_top-final``
  at ``3d2e603`` with all five changes from the floorplan on, was started
  at the end of the session and is not recorded here.
- Hold on the ``sts_ready`` paths with the RTL change was not measured at
  sign-off's corners, only through the hold cells that global routing
  added.
- Detailed routing's run time with 126 more buffers is unknown.
- The bench runs on the new RTL in CI, with coverage and mutants.
