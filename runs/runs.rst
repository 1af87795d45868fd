Runs
====

Figures at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the flow SDC,
ideal clocks and placement parasitics; hold at the fast corner before the
tree. Overflow is global placement's final density overflow. Runs 9 and 10 are
read by sign-off at the final stage, with extracted wires, and their
overflow is that of global routing. From run 17 on, the slice's figures are
sign-off's (extracted wires, every corner), except run 20's, which are the
ECO's extracted view before its repair. The top's figures of runs 18 to 26
are the flow's view at global routing, with the scan enables free (for
runs 25 and 26 the TNS is the route step's repair log's endpoint total), and the
DRC column gives detailed routing's violation count. Run 27's figures are
sign-off's, and its DRC column gives sign-off's drc check, as do those of
runs 29 and 31. Run 30's are the flow's view at global routing. Run 32's are
the ECO's extracted view after its repair, and its DRC column the router's
own count. Run 33's are the global-route estimate with the ``func`` SDC,
run 35's with the ``func`` and ``mbist`` SDCs. Run 34's, 36's, 37's, 38's,
43's, 44's, 45's, 46's, 47's and 48's are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 1
     - sge_slice
     - synthesis (SLVT offered)
     -
     -
     -
     -
     -
     - 1,303
     - slice_first_synthesis
   * - 2
     - sge_slice
     - placement (pins moved by the pin placer)
     - +101.2
     - 0
     - -7.6
     - 0.10
     -
     - 1,394
     - slice_first_placement
   * - 3
     - sge_slice
     - placement
     - -1.1
     - -1.1
     - -7.4
     - 0.10
     -
     - 1,378
     - slice_first_placement
   * - 4
     - sge_top
     - detailed placement, stopped
     -
     -
     -
     - 0.10
     -
     -
     - top_first_placement
   * - 5
     - sge_top
     - detailed placement, DPL-0033
     -
     -
     -
     -
     -
     -
     - top_first_placement
   * - 6
     - sge_top
     - placement, old constraints
     - -393.2
     - -799,516
     - +2.4
     - 0.10
     -
     - 7,908
     - top_first_placement
   * - 7
     - sge_slice
     - placement, setup repair
     - +67.8
     - 0
     -
     - 0.10
     -
     - 1,380
     - slice_first_placement
   * - 8
     - sge_top
     - placement, setup repair
     - +5.4
     - 0
     - +2.0
     - 0.10
     -
     - 7,836
     - top_first_placement
   * - 9
     - sge_slice
     - final, first full sign-off
     - -44.8
     - -302.5
     - +4.8
     - 0
     - 0
     - 1,570
     - slice_first_route
   * - 10
     - sge_slice
     - final after Vt-swap ECO, 64 opens
     - +23.1
     - 0
     - -7.8
     - 0
     - 0
     - 1,533
     - slice_first_route
   * - 11
     - sge_top
     - clock tree, hold repair stopped
     - -171.2
     - -443.3
     - -181.0
     - 0.10
     -
     -
     - top_clock_tree
   * - 12
     - sge_slice
     - final after a rerouting ECO, full sign-off
     - -74.2
     - -82.7
     - -32.8
     - 0
     - 0
     - 1,548
     - slice_third_route
   * - 13
     - sge_top
     - clock tree, hold repair stopped (RSZ-0060)
     - -120.8
     - -145.0
     - -94.9
     -
     -
     - 7,993 (placed)
     - top_second_clock_tree
   * - 14
     - sge_slice
     - final after an ECO routed on guides, full sign-off
     - +10.2
     - 0
     - +8.9
     - 0
     - 0
     - 1,461
     - slice_fourth_route
   * - 15
     - sge_top
     - clock tree; pin access stopped routing (DRT-0073)
     - -94.9
     - -204.6
     - +10.0
     -
     -
     - 8,961 (tree built)
     - top_third_clock_tree
   * - 16
     - sge_top
     - global route, stopped unconverged (first pass 136,701 overflows)
     - -49.8
     - -88.3
     - +10.0
     - 136,701
     -
     - 9,412 (tree built, with taps)
     - top_first_global_route
   * - 17
     - sge_slice
     - final after an ECO routed on guides, full sign-off
     - +14.5
     - 0
     - +5.0
     - 0
     - 0
     - 1,504
     - slice_fifth_route
   * - 18
     - sge_top
     - detailed route, stopped in its second iteration (51,585 violations after the first)
     - -70.8
     - -125.8
     - -77.8
     - 0
     - 51,585 (router)
     - 9,221 (tree built, with taps)
     - top_first_route
   * - 19
     - sge_slice
     - ECO rerun on run 17's route with port leaves moved, full sign-off; taken back
     - +8.8
     - 0
     - -0.3
     - 0
     - 0
     - 1,504
     - slice_port_leaves
   * - 20
     - sge_slice
     - ECO, stopped (pass-through hold budget -80 ps)
     - -214.3
     - -1,650.3
     - -21.1
     - 0
     - 0
     -
     - slice_clock_layers
   * - 21
     - sge_top
     - two detailed-route passes in a scratch session, on run 17's slice
     - -146.0
     - -310.5
     - -4.2
     - 0
     - 6,834 (router)
     -
     - top_band_fences
   * - 22
     - sge_slice
     - final, full sign-off (one slew miss)
     - +15.6
     - 0
     - +1.7
     - 0
     - 0
     - 1,461
     - slice_clock_layers
   * - 24
     - sge_slice
     - ECO rerun on run 22's route, full sign-off: SIGNOFF PASS
     - +21.0
     - 0
     - +1.3
     - 0
     - 0
     - 1,462
     - slice_clock_layers
   * - 23
     - sge_top
     - detailed route on run 22's slice, stopped in its fifteenth pass (55 violations after the fourteenth)
     - -42.0
     - -74.8
     - +2.2
     - 0
     - 55 (router)
     - 8,717
     - top_band_fences
   * - 25
     - sge_top
     - detailed route on run 24's slice with padded legalization, stopped in its tenth pass (208 violations after the ninth)
     - -63.1
     - -607.1
     - +4.5
     - 0
     - 208 (router)
     - 8,702
     - top_routing_hotspot
   * - 26
     - sge_top
     - detailed route with two funnel columns' rail vias removed: no violation after the tenth pass, then stopped on nets without wires (no database)
     - -68.4
     - -250.8
     - +10.0
     - 0
     - 0 (router)
     - 8,680
     - top_routing_hotspot
   * - 27
     - sge_top
     - first routed database and GDS (run 26's flow with wires for the pass-through nets, ports raised above the slices at the final stage); whole sign-off: 23 checks pass, grid, ir, slack, clocks, electrical and sdc fail; with the rail pads removed at the final stage, 24 pass and grid with them, and the drop is 13.3% (VDD) and 11.4% (VSS)
     - -84.6
     - -1,699
     - -10.1
     - 0
     - 0 (sign-off)
     - 8,680
     - top_first_signoff
   * - 28
     - sge_top
     - ECO on run 27's route: stopped after 55 minutes in incremental global routing, not committed
     - -84.6 (before)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_first_signoff
   * - 29
     - sge_top
     - from synthesis with the read select in nine copies, the tck feed, scan_out buffers, repair margins and M8 at 63%: no overflow at global routing, no violation after detailed routing's fourteenth pass (2 h 44 min), GDS; whole sign-off: 24 checks pass, sdc only on its stale pending row, ir, slack, clocks and electrical open; drop 8.8% (VDD) and 7.2% (VSS), own check 9.4% and 3.1%
     - -53.4
     - -2,815
     - -41.8
     - 0
     - 0 (sign-off)
     - 9,793
     - top_second_route
   * - 30
     - sge_top
     - from synthesis with the clock regions split by place, the pt_in buffer strip and 14 bump columns: no overflow at global routing, stopped in detailed routing, because a gate cloned as a hold cell drove 24 loads
     - -177.2
     - -3,424
     - -23.6
     - 0
     - n/a
     - n/a
     - top_third_route
   * - 31
     - sge_top
     - run 30 with no gate cloning in the tree and route stages' repairs: no overflow at global routing, no violation after detailed routing's eighth pass (2 h 15 min), GDS; whole sign-off: slack, clocks, electrical and ir open, lvs and routing failing on one short and three router markers; own IR check 3.5% (VDD) and 3.2% (VSS); ECO stage stopped in detailed routing
     - -22.3
     - -148
     - -6.5
     - 0
     - 1 short, 1 marker (sign-off)
     - 9,672
     - top_third_route
   * - 32
     - sge_top
     - run 31 through the ECO stage: repair on the extracted wires (hold met, no slew violation, setup -20.9 ps on the ECO's view); incremental detailed routing stopped on DRT-1231 in its third pass; routed again from the global routes, 70 violations after the twelfth pass, then one worker ran alone for over 20 minutes and the run was stopped
     - -20.9
     - -96
     - +10.5
     - 0
     - 70 (router, stopped)
     - n/a
     - top_eco
   * - 33
     - sge_top
     - trial outside ``make`` (4 threads, own checkout): from synthesis with the command counters counting a cycle later, to global routing; no overflow
     - +23.8
     - 0
     - -22.2
     - 0
     - n/a
     - n/a
     - top_eco
   * - 34
     - sge_top
     - from synthesis with the counter change, new slice views (setup at 50 ps of input slew) and the tree stage's ``tck`` and port buffer repairs, ECO off: no overflow, no violation after detailed routing's eighth pass (1 h 53 min), GDS; whole sign-off: drc, lvs, routing and clocks clean; slack and electrical open; ir without the slices' power (their GDS not yet judged by the slice's own run, so levels failed)
     - -21.9
     - -171
     - -3.4
     - 0
     - 0 (sign-off)
     - 9,868
     - top_fourth_route
   * - 35
     - sge_top
     - trial outside ``make`` (4 threads, own work folder) from run 34's floorplan, lane registers moved under their slice pins: to global routing; no overflow
     - -2.0
     - -2
     - +25.0
     - 0
     - n/a
     - n/a
     - top_fourth_route

   * - 36
     - sge_top
     - run 34 through the new ECO stage (threshold swaps only, no routing step; 259 cells) and the final stage: whole sign-off OPEN, 26 checks passing, drc, lvs, routing, clocks and levels among them; every register's setup and hold met; open: output setup at ``scan_out[7]`` (-0.8 ps), 36 slew pins, ir ('tool:' row); own checks: flat timing and IR fail
     - -0.8
     - -1
     - +0.3
     - 0
     - 0 (sign-off)
     - 9,868
     - top_fourth_route
   * - 37
     - sge_top
     - from placement with the lane registers under their slice pins, the scan chains walked by clock group in 6 um bands and ended at their ports, a 35% slew margin in the route stage and the ECO taking its port budgets from the extracted tree; no overflow, no violation after detailed routing's eighth pass (1 h 47 min), ECO (162 cells), GDS; whole sign-off FAIL on port skew (53.3 ps at SS), then OPEN with it listed: 25 checks passing; open: clocks, slack (setup -4.3, hold -4.4 ps, one endpoint each), electrical (one pin 0.3 ps over), ir ('tool:' row); own checks: flat timing and IR fail
     - -4.3
     - -4
     - -4.4
     - 0
     - 0 (sign-off)
     - 10,074
     - top_fifth_route
   * - 38
     - sge_top
     - ``make signoff`` from synthesis with the bounded slice views, the M5 straps in the ``pt_in`` strip, the route stage's endpoint hold buffers, a second gate-padding pass, a 12 ps allowance for each trunk wire in the tree's alignment and the ECO's clock trim; no overflow, no violation after detailed routing's ninth pass (about 3 h 10 min), ECO (381 cells), GDS; sign-off FAIL on levels (the slice's sign-off folder emptied by a stopped run), then run again after the slice's: OPEN, 25 checks passing; port skew and hold met; open: ir ('tool:' row, 3.34%), slack (setup -23.5 ps, 13 endpoints from ``sts_ready``), electrical (3 slew pins), clocks (one ``tck`` leaf 0.3 ps over the clock-pin slew at TT)
     - -23.5
     - -92
     - +0.3
     - 0
     - 0 (sign-off)
     - 10,227
     - top_sixth_route
   * - 39
     - sge_top
     - run 38's routed database through an ECO step that removes hold buffers from failing setup paths, splits nets over the slew limit and one ``tck`` leaf, and routes the changed nets incrementally: detailed routing stopped twice at the end of its first pass on DRT-1231 (a pin without access on a net the step had not changed), with about 2,000 violations counted; the ECO stage went back to threshold swaps alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top_eco_route
   * - 40
     - sge_top
     - trial outside ``make`` (8 threads, own work folders) of the fixes for run 38's open items: the ``sts_ready`` RTL change to placement (worst ``sts_ready`` path +14.6 to +71.9 ps, ideal clocks), and from run 38's placement the ``tck`` near buffers and the slew pass before detailed routing to global routing (worst ``tck`` clock pin 86.2 to 59.0 ps, no pin over the slew limit, 126 buffers); not routed
     - -53.7
     - n/a
     - +19.5
     - 0
     - n/a
     - n/a
     - top_fixes_trial
   * - 41
     - sge_top
     - ``make signoff`` at ``d1a0004`` with the three fixes of run 40, from synthesis: global routing with no overflow (20.6%), the slew pass 130 buffers (one pin left at 329.7 ps), the endpoint step 17 buffers; figures are global routing's estimate (flow SDC); the ``sts_ready`` gain of placement taken back by three hold buffers; stopped after detailed routing's first pass (31,526 violations in 28 min, run 38: 32,118 in 33 min) once the next two fixes were in
     - -146.8
     - n/a
     - +16.9
     - 0
     - n/a
     - n/a
     - top_fixes_trial
   * - 42
     - sge_top
     - ``make sge_top-final`` at ``3d2e603``, from the floorplan, with the five fixes of run 40 (``sts_ready`` RTL, ``tck`` near buffers, slew pass before detailed routing, hold-cell removal from failing setup paths, scan inputs under their slices); global routing with no overflow (21.3%); figures before detailed routing at global routing's estimate (flow SDC): ``sts_ready`` -27.4 ps, no slew pin over, worst ``tck`` clock pin 44.3 ps; detailed routing was still running when its work folder was lost with the machine, so nothing after global routing is known
     - -77.4
     - n/a
     - +14.8
     - 0
     - n/a
     - n/a
     - top_fixes_trial
   * - 43
     - sge_top
     - ``make signoff`` from an empty build folder at ``b76ea19`` with the five fixes of runs 40 to 42, the ECO stage with the SLVT step of ``11b6b81``; slice SIGNOFF PASS as on run 24; top: no overflow (21.3%), no violation after detailed routing's ninth pass (2 h 56 min), ECO (107 cells LVT, 38 SLVT), GDS; sign-off FAIL only on the stale pending rows of electrical and clocks (no pin over a slew limit, clock-pin slew 47.3 ps at TT), which were removed; open: slack (-29.6 ps at 17 inputs of ``u_slice3``, ``pt_in`` and ``ln_mode``; ``sts_ready`` met at +31.8 ps), ir ('tool:' row, 3.34% and 2.72%); own checks: 9 of 10 pass, flat timing fails (-4.4 ps, two ``pt_in`` paths into ``u_slice3``), own drop 1.33% and 1.35%
     - -29.6
     - -229
     - +1.6
     - 0
     - 0 (sign-off)
     - 9,927
     - top_seventh_route
   * - 44
     - sge_top
     - ``make signoff`` at ``86deb78`` in run 43's build folder, from the tree stage (offsets from run 43's extraction, slices 10 ps after their lanes), the ECO stage with the slice clock trim of ``fa14789``; slice SIGNOFF PASS as on run 24; top: no overflow (21.3%), no violation after detailed routing's ninth pass (2 h 27 min), ECO (8 slice clock buffers RVT, 14 cells LVT), GDS; sign-off FAIL on electrical (3 pins over the slew limit at SS, worst 332.8 ps on ``net12211``), open on slack (hold -3.0 ps at FF, ``u_drain/r_half`` into ``u_spine0/rd_half``; setup met, +12.7 ps, the four slices' ``pt_in`` inputs at +12.7 to +14.0 ps) and ir ('tool:' row, 3.34% and 2.72%); own checks stopped, since run 45 followed
     - +12.7
     - 0
     - -3.0
     - 0
     - 0 (sign-off)
     - 9,907
     - top_eighth_route
   * - 45
     - sge_top
     - ``make signoff`` at ``4628ab8`` on run 44's routes, the ECO stage of ``17ce2df`` (hold by the launch register's clock pads, 2 pads RVT; SLVT drivers for slew, 1 cell); slice SIGNOFF PASS as on run 24; top sign-off OPEN: slack passes (setup +9.2 ps at SS, hold +0.5 ps at FF), open on electrical (2 pins over the slew limit on ``net12211``, 332.8 and 324.0 ps) and ir ('tool:' row, 3.34% and 2.72%); own checks: 10 of 10 pass, flat timing setup +8.9 ps and hold +0.5 ps, own drop 1.26% and 1.40%
     - +9.2
     - 0
     - +0.5
     - 0
     - 0 (sign-off)
     - 9,907
     - top_eighth_route
   * - 46
     - sge_slice
     - ``make signoff`` from an empty build folder at ``23caf6b`` (the RTL change for the paused write and the BIST result): slice from synthesis to GDS, sign-off stopped once slack had failed (setup -2.2 ps at SS, two ``ln_mode`` inputs into bank 6's data registers; every other finished check passed); the top stopped in its tree stage
     - -2.2
     - -4.3
     - +7.9
     - 0
     - 0 (sign-off)
     -
     - rtl_change_rebuild
   * - 47
     - sge_slice
     - ``make signoff`` at ``605cd8a`` in run 46's build folder, from the slice's ECO stage (setup repaired to 40 ps past the limit): slice SIGNOFF FAIL on clocks alone (port skew 53.0 ps at SS against 50, 12 of 901 port registers behind two leaf buffers with a 176 ps input slew); slack, electrical, drc, lvs, routing, gatesim, mutants and the rest pass; the top placed again on the new views, global routing with no overflow (22.3%), then detailed routing
     - +15.5
     - 0
     - +8.0
     - 0
     - 0 (sign-off)
     - 1,457
     - rtl_change_rebuild
   * - 48
     - sge_slice
     - ``make signoff`` at ``e723061`` in run 46's build folder, from the slice's tree stage (a copy of each branch buffer whose net crosses the bank row, 2 cells): slice SIGNOFF PASS (port skew 24.3 ps at SS, clock-pin slew 36.4 ps at TT, drop 0.17% and 0.19%); the full sign-off ran in a second ``make signoff`` at ``a9e1d8d`` with every slice stage skipped by its stamps; the top from synthesis
     - +4.9
     - 0
     - +9.3
     - 0
     - 0 (sign-off)
     -
     - rtl_change_rebuild
   * - 48
     - sge_top
     - the top from synthesis on run 48's slice views, detailed routing with no violation (3 h 12 min), ECO, GDS; SIGNOFF FAIL on clocks (clock-pin slew 175.86 ps at TT on the five far ``tck`` registers of one leaf, port skew 50.1 ps at TT and 56.4 ps at FF) and on electrical's stale pending row (every item passes); ir open ('tool:' row, VDD 3.32%, VSS 2.71%)
     - +11.2
     - 0
     - +1.0
     - 0
     - 0 (sign-off)
     -
     - rtl_change_rebuild
   * - 49
     - sge_top
     - the top from its tree stage on run 48's placement, with run 48's clock offsets and the far ``tck`` registers split into groups; detailed routing with no violation (3 h 29 min), ECO, GDS; sign-off at ``b758696`` fails only on the stale ``sge_top:clocks`` row (clock-pin slew 43.1 ps at TT, port skew 35.6, 44.2 and 47.5 ps at SS, TT and FF), which was removed; ir open ('tool:' row, VDD 3.32%, VSS 2.71%)
     - +11.0
     - 0
     - +1.6
     - 0
     - 0 (sign-off)
     -
     - rtl_change_rebuild
