sge_top: second route
=====================

Run 29 reran the top from synthesis with the fixes that run 27's sign-off
asked for. Each change and the line of the report behind it:

.. list-table::
   :header-rows: 1

   * - Change
     - Run 27's sign-off
     - Run 29
   * - The output FIFO's read select kept in nine copies, one for each 64
       data bits and one for the header (``rtl/sge_drain.sv``)
     - slack: setup -84.6 ps, 101 endpoints, ``u_drain/fifo_rd`` through six
       buffers into the link's request registers
     - the placed top meets setup (+3.8 ps, TNS 0); after routing a copy
       of the select still misses by 53.4 ps, because its clock comes
       100 ps after the mean
   * - ``tms``, ``tdi`` and ``tdo`` delays from ``at_mean_arrival tck``
     - sdc: [-0.496, 4.504] ns against the mean arrival
     - every item of sdc passes
   * - BUFx12 repeaters at most 100 um apart from the ``tck`` port to the
       tree's root (``flow/sge_top/cts.tcl``)
     - electrical: 845 ps at ``clkbuf_0_tck/A``, 400 um from the port
     - five repeaters to the root at (434.3, 29.3) um, and the ``tck``
       tree's clock pins meet the 60 ps slew limit
   * - A buffer on each ``scan_out`` port after stitching, with the port's
       net kept through the later repairs (``flow/sge_top/place.tcl``)
     - electrical: ``scan_out[0]`` and ``scan_out[1]`` on their flops
     - all eight ports driven by their buffer alone; 512 ports without a
       buffer (the ``pt_in``)
   * - Repair margins of 20 ps (setup), 25 ps (hold) and 20% (slew) for the
       top (``flow/sge_top/config.mk``)
     - 905 pins over the slew limit at SS; hold -10.1 ps
     - 134 pins over at SS (worst 377 ps); hold -41.8 ps, on other paths
   * - M8 at 1.7 um every 2.7 um (63% of the layer), in place of 1.6 um
       every 5.4 um (``flow/sge_top/pdn.tcl``)
     - ir: 13.3% (VDD) and 11.4% (VSS)
     - ir: 8.8% and 7.2%; own check 9.4% and 3.1% (from 15.8% and 5.1%)

Global routing
--------------

Synthesis kept all 72 flops of the select copies. Run 29 placed the top at
58.0% of its core (cells and macros) with 47,038 cells, and met setup on the
placement estimate (+3.8 ps, TNS 0). Global routing finished with no
overflow, 21.2% of the resources in use.

Timed in the ``func`` mode on the global-route estimate (a session of our
own on ``5_1_grt.odb``), setup was -44.2 ps and hold -63.0 ps, both at
``u_cmd``'s port registers::

    u_cmd/completed[27]$_SDFFE_PN0P_/D  1660.32 1704.54  -44.23 (VIOLATED)
    u_cmd/push_data[18]$_DFF_P_/D        569.24  506.26  -62.98 (VIOLATED)

Both paths start at ports, and their budgets count from the register that
``at_mean_arrival clk`` chose, ``u_link/lnk_req_data[483]``, at 814.7 ps at
SS. The ``sts_ready`` path (500 ps of input delay and 385 ps through seven
gates of ``u_cmd``'s counters) ends at a register clocked at 713 ps, so it
loses 100 ps to the tree. ``u_cmd/push_data`` is clocked through
``u_cmd/u_cg_command`` 89 ps after the reference at FF, and its hold
fails by that much. Its setup slack is +275.9 ps, but the hold pass of the
route step added three buffers and stopped (RSZ-0064). Both are spreads of
the west block's tree, which is aligned on the placement estimate in
``cts.tcl`` and comes out up to 100 ps apart on the routing estimate. In
run 27 the same spread showed as sign-off's port skew of 50.5 ps.

Detailed routing
----------------

Detailed routing on 8 threads converged faster than run 26 at first,
then slowed to about 15 minutes a pass between the fifth and the eighth,
and reached no violation after the fourteenth pass, in 2 h 44 min (run 26:
ten passes, 2 h 01 min). The hook then wired the 512 ``pt_in`` nets as
before (``Port wires over slice pins: 512``).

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
     - 9
     - 10
     - 11 to 13
     - 14
   * - Run 26
     - 32,907
     - 7,113
     - 5,558
     - 492
     - 105
     - 38
     - 39
     - 19
     - 19
     - 0
     -
     -
   * - Run 29
     - 30,759
     - 5,703
     - 4,041
     - 238
     - 67
     - 63
     - 53
     - 46
     - 17
     - 14
     - 6, 4, 4
     - 0

The report after the sixth pass placed 59 of its 63 violations in
x = 130 to 140 um, y below 10 um, most on a line at x = 135.5 um: shorts and
end-of-line spacing on M4 and M3 against the VDD and VSS rail stacks of the
core grid's M5 strap pair at x = 135.3 um, where the completion data pins
(``lnk_cpl_data``) enter below the tag tables. That is the same kind of
blockage as the funnel of run 25, 8 um west of the bounds in which
``pdn_post.tcl`` takes the stacks out.

Final stage and sign-off
------------------------

The final stage (``ECO=0``) raised the ``pt_in`` ports as before, took off
the 315 stray rail pads of the funnel, and wrote the GDS (656.0 x
102.1 um). The slice's final stage and views had been rebuilt earlier in
the session with ``ECO=1``: its LEF, Liberty and database came out the
same byte for byte and only its GDS changed, so the slice's sign-off was
run again first (SIGNOFF PASS, 27 checks, run 24's figures), since the
top's levels check reads it.

``signoff run signoff/sge_top.toml -j 10 --record`` on run 29's final
database (commit ``3fa880e``) took 32 minutes. 24 checks pass. sdc passed
every item and failed only on its pending row, which is now removed. Four
stay open:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 27
     - Run 29
   * - slack
     - setup -84.6 ps (101), outputs -68.4 ps, hold -10.1 ps (15)
     - setup -53.4 ps (167, ``u_drain/fifo_rd[14]`` into
       ``u_link/lnk_req_data[93]``), outputs +84.1 ps, hold -41.8 ps at FF
       (8, ``cmd_data`` into ``u_cmd/push_data``)
   * - electrical
     - 905 pins over the slew limit at SS, 514 ports without a buffer
     - 134 pins over (worst ``output1832/Y``, 377 ps), 512 ports without a
       buffer
   * - clocks
     - port skew 50.5 ps (16 registers), ``tck`` clock-pin slew at TT
       149.3 ps
     - port skew 99.9 ps (56 of 2,642 port registers,
       ``u_drain/fifo_rd[12]`` 100 ps after the mean at SS), clock-pin
       slew at TT 162.6 ps on 10 pins of the ``clk`` tree
   * - ir
     - 13.3% (VDD), 11.4% (VSS)
     - 8.8% (VDD), 7.2% (VSS)

Both timing misses and the port skew have one cause, the spread of the
west block's tree after routing (see global routing above). The remaining
setup path is a copy of the read select whose register is clocked 100 ps
after the mean, and the hold misses are port registers clocked late.

Flat timing (``tests/run_flat_timing.sh``, sign-off's netlists and
parasitics of both levels) gives the top's own misses again (setup
-53.4 ps, hold -40.1 ps) and one miss across the slice boundary that
neither level's sign-off sees whole: ``u_spine0/slice_bist_sel`` into the
write mask of bank 7 in ``u_slice0``, -7.5 ps at SS in ``mbist`` (run 27:
+3.9 ps). The scan shift passes through all eight chains of run 29's
final netlist.

ECO trial
---------

The ECO script, changed to leave clock nets alone and to route again only
the nets of changed cells, was tried on a copy of run 29's routed database
outside the flow. On its own extracted view (the flow's constraints) it
took setup from -53.4 to -45.5 ps and hold from -48.2 to +10.7 ps with 251
cells new or changed and 498 nets to route again. Incremental global
routing then ran in maze routing for more than 45 minutes
(``GlobalRouter::endIncremental``, ``FastRouteCore::mazeRouteMSMD`` in a
stack trace) as in run 28, and the top still has no ECO stage.

The drop with the slices' power spread
--------------------------------------

Sign-off's ir check runs PSM on the final top with each slice's power
(73.99 mW, the slice's own sign-off figure) set on the slice instance. PSM
then takes that current in at the centre of each of the slice's eleven M6
supply straps, all on the slice's centre line. In run 27's current file,
all of ``u_slice0``'s current enters at x = 211.356 um and spreads along
the straps from there (5 to 8 mA on the via stacks next to it), which is
where sign-off found its worst drop (92.9 mV at (211.356, 71.367)). On
silicon the slice draws its current through the whole of its grid, so this
drop is one of the model and not of the design, and it hides where the
grid is short.

``tests/run_own_ir.sh`` stands in for that item. It runs PSM on the same
database with the same sheet resistances and bump feed points, sets each
slice to zero and spreads its power over the top's M6-M7 via landings on
the slice, weighted by where the slice's own cells draw it. On run 27 the
current then enters at 204 to 224 of each slice's 242 (VDD) and 253 (VSS)
landings, and the drop of runs 27 and 29 is:

.. list-table::
   :header-rows: 1

   * - Run
     - Rail
     - Worst
     - Where
     - The top's own cells
   * - 27
     - VDD
     - 110.8 mV (15.8%)
     - east edge of ``u_slice3`` (651.1, 98.4)
     - 31.6 mV (4.5%)
   * - 27
     - VSS
     - 35.6 mV (5.1%)
     - ``u_slice3`` (567.4, 92.6)
     - 29.2 mV (4.2%)
   * - 29
     - VDD
     - 66.0 mV (9.4%)
     - east edge of ``u_slice3`` (651.1, 98.4)
     - 20.0 mV (2.9%)
   * - 29
     - VSS
     - 21.7 mV (3.1%)
     - ``u_slice3`` (567.4, 98.0)
     - 19.0 mV (2.7%)

The worst point is not at a slice's centre but at the east end of
``u_slice3``, 86 um beyond the last VDD bump column (570 um), where bank 7
of the slice draws 8 mW. The slices further west show 36 to 41 mV on VDD
in run 27 and 22 to 25 mV in run 29.
A copy of the database with three of every four VDD M7-M8 via columns over
``u_slice3`` removed fails worse (120.4 mV), as it must. The plan now
derives the drop from the spread on M8, which explains these figures:
about 27 mV midway between columns at run 27's M8, and three times that at
the east end. Run 29's M8 cut the measured drop by 40% on both rails, and
the top's own cells now lie at 2.7 to 2.9%. Even so the top's 2.1% cannot
be met without changing where the bump columns fall against the die's
edges. This is the second attempt at the top's drop that misses.

Next
----

- Take the rail stacks out below the tag tables as well (x = 130 to
  143.7 um, below the pins' reach), where run 29's detailed routing slowed.
- Align the west block's tree on the routing estimate, or move the
  alignment after global routing, so that the port registers stay within
  sign-off's 50 ps of the mean and the input paths of ``u_cmd`` keep their
  budgets.
- Rows above the slices for the 512 ``pt_in`` buffers. A trial of this
  floorplan through global routing, on a build of its own and not part of
  this repository's flow, used a strip of 12 rows (3.24 um) along the north
  edge: all 512 ports got their buffer within 0.53 um of the port, with no
  overflow, and the ``pt_in`` setup at SS came to +1.2 ps, which is too
  little for the drift to detailed routing, so the slice's ``pt_in`` budget
  needs another look with it.
- The bump plan: 13 columns at 50 um cannot give both nets a column near
  each end of a 656 um die, so one net has a cantilever of 78 um or more
  at an end. Fourteen columns need a die 668 um wide.
- An ECO stage whose global routing starts from the routed database's
  own guides, so that only the changed nets are routed again.
