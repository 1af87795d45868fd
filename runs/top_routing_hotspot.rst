sge_top: the completion-pin corner and run 25
=============================================

Run 23's detailed routing converged at first and then slowed to one pass
in 10 to 17 minutes, with 60 and then 55 violations left. In its
fourteenth pass one worker spent 16 of the 17 minutes on a single region::

    [INFO DRT-0195] Start 13th guides tiles iteration.
        Completing 20% with 60 violations.
        elapsed time = 00:00:09, memory = 26871.87 (MB).
        Completing 30% with 60 violations.
        elapsed time = 00:16:15, memory = 25115.86 (MB).
    [INFO DRT-0199]   Number of violations = 55.

Run 23 was stopped there. This record covers where the last violations
were, and runs 25 and 26, the top rebuilt on the signed-off slice of run
24 with a change for each.

Where the last violations were
------------------------------

The router's report after the eleventh pass (111 violations) placed 108 of
them in 12 x 20 um at x = 140 to 152 um, y = 0 to 20 um: the east end of
the completion pins (``lnk_cpl_data[511:416]`` at a pitch of 0.1 um,
alternating M5 and M7) and the start of the shared-memory pins, just west
of ``u_slice0``. They were shorts and spacing on M2 (43), M3 (33) and M4
(23), between completion inputs, hold cells and ``u_tag``'s first-stage
registers. The report after the sixth pass (336) already had 311 in
x = 120 to 160 um, y below 30 um.

In the 12 um strip along the south edge, hold cells and density rose
towards that corner (run 23, global-route database):

.. list-table::
   :header-rows: 1

   * - x (um)
     - 100
     - 110
     - 120
     - 130
     - 140
     - 150
   * - HB4xp67 cells
     - 104
     - 166
     - 206
     - 229
     - 270
     - 123
   * - Cell density
     - 22%
     - 50%
     - 57%
     - 64%
     - 71%
     - 68%

Every completion input needs about two HB4xp67 for its hold at FF (see
``runs/top_band_fences.rst``), and repair puts them beside the registers,
which the placer pulls east towards the spine. In 2 um columns the density
reached 75 and 76% at x = 140 and 146 um. The rest of the top is filled to
about a quarter.

Fix
---

The tree step's final legalization now keeps one site free on each side of
every cell (``set_placement_padding -global -left 1 -right 1`` in the
top's tree script). Set for the whole flow through
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT``, the padding failed the placement
stage's own check after its improver had moved one spine-lane register
(DPL-0033), so it is set in the tree step alone.

Run 25
------

Run 25 started from placement on run 24's slice views, with the padding,
at commit ``141f7b8``.

* Tree step: regions within 17 ps at SS (763.7 to 780.8 ps). The flow's
  hold after its tree-step repair was -19.5 ps on the scan input of
  ``u_sync_bist_start``, and +4.5 ps after the route step's repair, which
  added 469 hold buffers.
* Global routing: no overflow, 21.1% of the resources in use. Setup
  -63.1 ps on ``u_slice3/scan_in[0]``, which only ``shift`` times. 54,463
  cells, 8,702 um2 (run 23: 8,717), with 4,023 HB4xp67.
* Density along the south edge at the corner: 63% in the 10 um strip at
  x = 140 um (was 71%), at most 69% in a 2 um column (was 76%).
* Detailed routing on 8 threads, violations after each pass::

    32,172  6,723  5,430  963  528  332  249  224  208

  against run 23's 33,475, 7,986, 6,290, 1,141, 549, 336, 251, 198 and
  191. The run followed run 23's course and was stopped in its tenth pass,
  2 h 27 min in, with no routed database.

The padding spread the cells but did not move the violations. After the
sixth pass, 293 of the 332 were again in x = 140 to 160 um, y below 20 um,
and of the 296 in x = 138 to 160 um, 197 lay within 0.5 um of the centre of
an M5 strap pair, and 284 within 1 um, where a uniform spread would put
37% within 1 um. They cluster on the two strap columns at x = 146.4 and
151.8 um.

Cause
-----

The core grid joins the M2 rails to the M5 straps at every crossing
(``add_pdn_connect -layers {M2 M5}``), so each strap column carries a stack
of V2, V3 and V4 on every rail: 160 of each in the 0.6 um column at
x = 146.4 um between y = 0 and 43 um, one M3 and one M4 landing every
0.27 um. M4 carries the band's east-west traffic, and its tracks must jog
around each landing. The two columns stand in the funnel between the tag
tables (x 120 to 142 um, y from 45 um) and ``u_slice0`` (from x = 150.3 um,
y from 43.2 um), where all traffic between the west block and the spine
band passes below y = 43 um: the lane buses, the request and shared-memory
data between the output FIFO and their pins (``lnk_req_data`` is on 94 of
the violations there), and the completion data. Global routing, with its
layer adjustment of 0.10, did not see it.

Second fix
----------

A step after the grid is built (``flow/sge_top/pdn_post.tcl``) removes the
V2, V3 and V4 of the rail stacks on the strap columns between the tag
tables' east edge plus 2 um and ``u_slice0``'s west edge plus 4 um, below
the slice: 945 vias, on the columns at x = 146.4 and 151.8 um. The rails
there are fed from the strap pairs at x = 140.9 and 157.2 um. The M5
straps and everything above them stay. The padding stays as well.

Run 26
------

Run 26 is run 25 with the second fix, from the floorplan, at commit
``caf8663``. The grid step removed 945 vias.

* Tree step: regions within 12 ps at SS (772.9 to 784.8 ps). The tree
  step's hold repair met its 10 ps margin; the route step added 294 hold
  buffers.
* Global routing: no overflow, 21.4% of the resources in use. Setup
  -68.4 ps on ``u_slice3/scan_in[0]`` (``shift`` only), hold +10.0 ps.
  54,154 cells, 8,680 um2.
* Scan shift through all eight chains of the tree netlist passes
  (``tests/run_scan_shift.sh``), and no cell is SLVT.
* Detailed routing on 8 threads, with a violation report after every
  pass (``-drc_report_iter_step 1``, which changes only the reports).
  Violations after each pass, and those in x = 138 to 160 um below
  y = 43.2 um, with how many lie within 0.5 um of a strap pair's centre:

  .. list-table::
     :header-rows: 1

     * - Pass
       - Violations
       - In the funnel
       - On a strap column (x = 140.9, 146.3, 151.7, 157.1 um)
     * - 1
       - 32,907
       -
       -
     * - 2
       - 7,113
       - 840
       - 283 (79, 105, 51, 48)
     * - 3
       - 5,558
       - 908
       - 421 (210, 49, 45, 117)
     * - 4
       - 492
       - 174
       - 96 (58, 6, 22, 10)
     * - 5
       - 105
       - 40
       - 17 (9, 5, 3, 0)
     * - 6
       - 38
       - 1
       - 1 (0, 1, 0, 0)
     * - 7
       - 39
       - 0
       - 0
     * - 8
       - 19
       - 0
       - 0

Run 25 had 5,430 violations after its third pass, 332 after its sixth and
208 after its ninth; run 26 had 38 after its sixth and 19 after its
eighth, and none left in the funnel. A uniform spread would put 19% of the
funnel's violations within 0.5 um of a column's centre. After the third
pass the violations had gathered on the columns beside the cleared ones
(327 of 908, up from 127 after the second pass), and a clearing over
eight columns was committed on that evidence (``acf88dc``). The next
passes cleared the funnel, so that change was taken back before it ran,
and the flow is again run 26's. The 19 left after the eighth pass sit on
two other strap columns near the south edge: 14 at x = 275.9 um, below the
channel between ``u_slice0`` and ``u_slice1``, among ``u_link`` and
``u_drain`` nets, and 5 at x = 135.5 um among the completion pins.

After the ninth pass 19 were left and after the tenth none: detailed
routing ended clean after 1 h 59 min on 8 threads. The route step then
stopped before writing its database::

    [INFO DRT-0267] cpu time = 13:59:12, elapsed time = 01:59:12, memory = 25345.60 (MB), peak = 28765.34 (MB)
    [INFO ANT-0002] Found 0 net violations.
    Error: detail_route.tcl, 79 Design has unrouted nets.

The flow's check counts a net without wires as unrouted. Each of the 512
``pt_in`` nets joins a port on the north edge to the slice pin right
below it, and both have the same box (``pt_in[0]`` and
``u_slice0/pt_in[0]`` both at x = 187.104 to 187.128 um, y = 101.424 to
101.52 um), so the router needs no wire for them. The check's own list
was not printed, so this cause was inferred from the geometry. Run 26 has
no routed database.

Wires over the shared pins (run 27)
-----------------------------------

A probe on the global-route database found exactly 512 nets with one
port and one instance pin of the same box, all of them ``pt_in``, and
the database's own abutment test (``isConnectedByAbutment``) false for
each, since it does not count ports. A hook after detailed routing
(``flow/sge_top/route_post.tcl``) now gives each such net a wire of the
pin's size on the pin's layer (M5), which adds no shape outside the pins.
It writes a database before the check whenever the check would still
fail, so that a two-hour routing is not lost again.

Run 27 repeated run 26 from the tree database with the hook added, on 8
threads. Detailed routing followed run 26 exactly (32,907, 7,113, 5,558,
492, 105, 38, 39, 19, 19 and 0 violations) in 2 h 01 min, and the step
then passed its check::

    Port wires over slice pins: 512
    Design area 39407 um^2 60% utilization.

This is the top's first routed database.

