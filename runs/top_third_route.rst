sge_top: third route
====================

Runs 30 and 31 took the top from synthesis again with three changes that
run 29's sign-off and the IR study asked for: the clock regions split by
place, a strip of rows for the ``pt_in`` port buffers, and the bump
columns centred on the die.

Clock regions
-------------

Run 29's port skew (99.9 ps), its setup miss and its clock-pin slew had one
cause. The west region took every register that is not in a spine lane,
and placement spreads much of the west block's logic east along the band.
A session of our own on run 29's routed database listed the clock nets by
length::

    209.0  13  clknet_3_7_1_clknet_clkbuf_west_root_regs  drv ...@194,15
    196.1   7  clknet_3_7_0_u_drain/g_track[5].gclk        drv ...@122,23

On the first, the output FIFO's read select copies came 130 ps of wire
after their leaf's driver, at 270 ps of slew, so they were clocked 100 ps
after the mean. The second is a gated tree whose 64 registers spread over
196 um. The placement estimate and the extracted wires agreed within
20 ps on these nets, so the tree was built long, not misjudged.

``cts_pre.tcl`` now puts a sink in the band under a slice into that
slice's lane region, and splits a gate's registers until each clone spans
at most 50 um as well as 64 registers. ``cts.tcl`` feeds the west root
through a repeater of its own from the trunk's first buffer. In run 31 the
regions came out with 2,101 sinks (west), 550, 309, 176 and 160 (lanes 0
to 3), and the longest tree net is 115 um. On the global-route estimate
every register of the engine is clocked between 720 and 780 ps at SS, and
no clock pin sees more than 48 ps of slew.

Run 30: a cloned hold cell
--------------------------

Run 30 was stopped in detailed routing. On the global-route estimate its
setup was -177.2 ps at ``u_cmd/sts_data[1]``::

    24   23.4  434.1  259.7 1668.4 ^ clone28308/Y (HB4xp67_ASAP7_75t_L)

The tree stage had freed the kit's hold cells before its setup repair, and
both the tree and the route stages' setup repairs cloned one gate each
(RSZ-0049). A clone keeps its original's cell, so the HB4xp67 came from a
hold cell that a setup repair had used, and the clone then drove 24
loads. We did not find which of the two repairs made it. The route step's
slew pass runs before its timing pass and never saw it. In run 31 the
setup repairs of the tree and route stages clone no gates, and the hold
cell is freed only for the hold pass.

Buffer strip and bumps
----------------------

The die grows by 12 rows (3.24 um) along the north edge, and every
``pt_in`` port gets a buffer there on the slice pin's track. Over each
slice's pin band, ``pdn_post.tcl`` takes the core grid's M5 straps out of
the strip (1,296 shapes). The port-on-pin wires of the earlier runs are
gone.

The bump array has 14 columns centred on the die, VSS first, with the end
columns' strap groups clipped to the die, and M8 is 2.0 um every 3.0 um.
The first floorplan with M8 at offset 1.0 um stopped in pdngen::

    [WARNING PDN-0178] Remaining channel (146.7440, 101.5920) - (655.7760, 104.4990) on M7 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

A VDD strap in the strip had no M7 below it. At offset 2.5 um the strip
holds a VSS strap alone.

Routing
-------

Global routing of run 31 ended with no overflow (20.3% of the resources)
and, on its own estimate with the sign-off SDC, setup -4.4 ps (one
endpoint) and hold -26.5 ps (``cmd_data`` into ``u_cmd/push_data``).
Detailed routing on 8 threads reached no violation after its eighth pass,
in 2 h 15 min (run 29: fourteen passes, 2 h 44 min).

.. list-table::
   :header-rows: 1

   * - Pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Run 31
     - 30,684
     - 5,530
     - 4,261
     - 340
     - 39
     - 18
     - 18
     - 0

Sign-off
--------

``signoff run signoff/sge_top.toml -j 6 --record`` on run 31's final
database (``ECO=0``, commit ``184b3ff`` with this record's documents):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 29
     - Run 31
   * - slack
     - setup -53.4 ps (167), hold -41.8 ps at FF (8)
     - setup -22.3 ps (29, ``sts_ready`` into ``u_cmd/rejected``), hold
       -6.5 ps at FF (3, ``u_tag/f_pos`` into ``u_spine1/ln_pos``)
   * - clocks
     - port skew 99.9 ps, clock-pin slew at TT 162.6 ps
     - port skew 41.7 ps (no register over 50); clock-pin slew at TT
       76.0 ps on 10 pins, all of the ``tck`` tree (``u_tap/dr``), and none
       of the ``clk`` tree
   * - electrical
     - 134 pins over the slew limit at SS, 512 ports without a buffer
     - 138 pins over (worst ``output1868/Y``, 384.8 ps, a link request
       output), every port buffered
   * - ir (point loads)
     - 8.8% (VDD), 7.2% (VSS)
     - 8.0% (VDD), 6.5% (VSS)
   * - lvs
     - pass
     - one short, VDD to ``net14463`` (a scan enable branch) on M4 at
       (259.96, 10.25) um, on the V4 landing of a rail stack
   * - routing
     - pass
     - the same short, and one corner spacing on M3 at (534.59, 41.56) um
       between a leaf net of ``u_spine3``'s fill gate and a signal

The other 23 checks pass, drc among them. The run took 44 minutes on
``-j 6``. Setup and hold misses are small now. The setup path is
``sts_ready``'s 500 ps of input delay through the command counters, and
the hold paths run from ``u_tag`` into ``u_spine1``'s line registers.

The slew misses are the link request outputs. Their registers sit at
x = 200 to 230 um, under ``u_slice0``, and their BUFx2 output buffers
drive 130 um of wire to pins at x = 60 to 90 um. The route step's slew
repair saw them under its limit on the global-route estimate.

Detailed routing's own count ended at zero, but sign-off's fresh run of
the router's checker finds the short and a few spacing and end-of-line
markers on M3 and M4 in the band under ``u_slice0`` and the channel east
of it. We have not found why the router missed them.

ECO stage
---------

``flow/sge_top/eco.tcl`` starts the global router before the repair, so
that the router takes the wires of the nets that the repair touches off
itself and gives their tracks back. Run 29's trial destroyed those wires
by hand, which left their blockage counted, and stalled in maze routing.
On run 31's routed database the stage's repair took the flow's extracted
view from setup -21.9 ps and hold -6.5 ps to -20.9 ps and +10.5 ps, with
120 buffers for slew and 33 hold cells (225 cells new or changed), and
global routing redid the 287 nets in seconds. Detailed routing then worked
over the whole die again: after 18 minutes its first pass stood at 70%
with 4,573 violations, and it was stopped for the session's time. The
final stage of run 31 therefore ran with ``ECO=0``, and the ECO's result is
not signed off.

Own checks
----------

``tests/run_own_signoff.sh`` on run 31: scan shift 8 of 8 chains, latency,
xprop, vt share and both floorplan checks pass. Two fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 29
     - Run 31
   * - ``ir_top``
     - VDD 9.42%, VSS 3.10%
     - VDD 3.49% at a ``pt_in`` buffer in the strip (598.9, 104.2 um),
       VSS 3.20% at the east edge of ``u_slice3``; the slices' worst
       points are 18.5 to 22.4 mV
   * - ``flat_timing``
     - setup -53.4 ps, hold -40.1 ps; across the boundary -7.5 ps
     - setup -20.6 ps, hold -6.5 ps; across the boundary -12.3 ps in
       ``mbist`` (``u_spine3/slice_bist_sel`` into bank 7 of ``u_slice3``),
       hold +17.8 ps

The VDD worst point moved from the east end of ``u_slice3`` into the
strip, where ``pdn_post.tcl`` takes the M5 straps out over each pin band
and the rails of the buffers there are fed only from the straps beside
the band and the M6 pair across the strip. This is the third attempt on
the top's grid, and it misses 2.1% on both rails.

What was not run: the ECO stage to its end, and the own checks on an ECO
result.
