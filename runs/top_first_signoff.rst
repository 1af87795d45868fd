sge_top: first sign-off and ECO
===============================

Run 27 gave the top its first routed database (see the routing hotspot
record) and took it through the final stage to GDS. This record covers the
final stage, the first whole sign-off run of the top and the ECO that
followed it.

Final stage
-----------

The final report stopped in extraction::

    [ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.
    Error: final_report.tcl, 61 ODB-0420

Extraction rejects a port whose box lies inside an instance pin, which
is the case for every ``pt_in`` port, since the slices are flush with the
north edge. With the wires taken off again, sign-off's parasitics check
failed instead (``signoff run --only routing,parasitics`` on a copy of the
database)::

    fail SS: 512 of 56082 loaded nets have no or partial parasitics (unrouted or open?): pt_in[203], pt_in[202], pt_in[98], pt_in[95], pt_in[91] and 507 more

The final stage now starts with ``flow/sge_top/port_wires.tcl``: the die is
raised by two rows (0.54 um) above the slices, each of these ports moves to
the new north edge, and an M5 wire of the pin's width joins it to the slice
pin below. Nothing else lies on the north edge. The flow's own drop
analysis is skipped there, since it has no bump sources, and the platform
gives M8 and M9 no resistance (PSM-0021 by sign-off's notes; not run
here). Run 27's final stage then extracted and wrote the GDS
(656.0 x 102.1 um).

Sign-off of run 27
------------------

``signoff run signoff/sge_top.toml -j 14 --record`` on run 27's final
database (commit ``688871b``) took 23 minutes. 23 checks pass, DRC, LVS,
routing, parasitics, power, gatesim, equiv, rtl, crossings, bench,
coverage and mutants among them. Six fail:

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off's line
     - Cause
   * - grid
     - 157 pins and shapes are cut off (VDD), 158 (VSS), M3 at x = 146.5 um
     - The rail stacks taken out of the funnel's strap columns left their
       M3 pads behind
   * - ir
     - VDD is not in one piece; see the check grid
     - The same pads
   * - slack
     - setup -84.6 ps (func and mbist, SS), 101 endpoints; outputs -68.4 ps,
       16; hold -10.1 ps (FF), 15
     - The output FIFO's read select (``u_drain/fifo_rd``) fans out through
       six buffers to the link registers; hold on ``u_drain/r_half`` to
       ``u_spine0/rd_half``
   * - electrical
     - 905 pins over the slew limit at SS, worst ``clkbuf_0_tck/A`` 845 ps;
       514 ports with no buffer
     - The ``tck`` tree's root stands 400 um from its port with no buffer
       between. The ports are the 512 ``pt_in``, which go straight into
       the slices, and ``scan_out[0]`` and ``scan_out[1]``, whose chains
       were stitched after the ports were buffered
   * - clocks
     - port skew 50.5 ps (at most 50), 16 of 2,575 port registers; clock
       pin slew at TT 149.3 ps (at most 60), 28 pins of the ``tck`` tree
     - The ``tck`` root, and a tail of the ``clk`` leaves
   * - sdc
     - ``tdi``, ``tms`` and ``tdo`` delays of [-0.496, 4.504] ns against the
       mean clock arrival
     - The test access port's delays are set against the ``tck`` edge, not
       its mean arrival (``at_mean_arrival``)

Flat timing (``tests/run_flat_timing.sh``, sign-off's netlists and
parasitics of both levels) gave the same worst paths as the top alone:
setup -84.6 ps (func and mbist at SS, 112 endpoints) and hold -10.1 ps (FF,
15 endpoints, all in the top). The slice's own paths and those across the
slice boundary pass, the worst across it +3.9 ps setup (mbist, the BIST
select into bank 7's write mask) and +6.6 ps hold (``u_slice2/u_rd`` into
``u_spine2``). Shift setup is +494.7 ps.

Rail pads and the drop (run 27, second final stage)
---------------------------------------------------

The final stage now also takes off the 315 stray M3 pads, within the same
bounds as the via removal of ``flow/sge_top/pdn_post.tcl``, and was run
again on run 27's routed database, with ``ECO=0`` on make's command line.
That also ran the slice's final stage and views again, since the slice's
final stage follows its ECO stage only with ``ECO=1``. They were rebuilt
from the same routed database, the netlist came out the same byte for
byte, and the slice's views left the top's placement stamp unchanged. The
rewritten slice GDS then had no sign-off run of its own, so the top's
``levels`` check failed and sign-off left the slices' power out of the top
(68.4 mW against 364.3 mW in the first run). ``signoff run
signoff/sge_slice.toml --record`` was run again: SIGNOFF PASS, 27 checks,
with the figures of run 24.

The top's sign-off was then run again (``--record``, the figures now in
``runs/signoff.csv``): 24 checks pass, and ir, slack, clocks, electrical
and sdc fail. Grid passes, and the drop can be measured for the first
time with the bumps as sources::

    PASS  grid         7 of 7 items passed, 60 s
    FAIL  ir           0 of 2 items passed, 722 s
            fail drop/VDD: 13.275 % (at most 2.1), 92.9 mV at u_slice0 (211.356, 71.367)
            fail drop/VSS: 11.369 % (at most 2.1), 79.6 mV at u_slice2 (467.1, 70.983)

Without the slices' power (the run between, with ``levels`` failing) VDD
dropped 3.15%, at most 22.1 mV, at the tag tables, and VSS met its share.
So nearly all of the drop comes from the current that the four slices
draw through the top's grid, about 74 mW each at the workload, which is
far above what DR11's estimate allowed for. Where it is lost, between the
bumps, the M9 and M8 straps and the slices' own pins, has not been traced
yet. The top SRAMs come next: 22.1 and 20.0 mV at the two tag tables and
14.8 mV at the descriptor queue in the run without the slices. Slack,
electrical and the other failures are unchanged, since the netlist is the
same.

ECO attempt (run 28)
--------------------

An ECO stage on run 27's routed database repaired against its own
extraction (the pass-through ports raised first, as in the final stage).
Its view before the repair matched sign-off's (setup -84.6 ps). It added
buffers after the two ``scan_out`` flops (``insert_buffer`` crashed with
signal 11 in ``makeNewInstName`` until the buffer and net were given
names), ran ``repair_clock_nets`` for the ``tck`` root, then slew, hold
(232 HB4xp67) and setup repair: 1,113 cells new or changed and 2,138 nets
to route again. Its own report after the repair read -219.2 ps (setup,
``u_cmd/sts_data[13]``), worse than before, on the placement estimate of
the changed nets, which was not followed up. Incremental global routing
then disabled the non-default rule on three clock nets and was still in
maze routing after 55 minutes, and the run was stopped. The ECO
scripts were not committed, so the top has no ECO stage yet.

Next
----

- The top's grid: trace the drop from the bumps to the slices' pins,
  then straps and vias to match, over the three top SRAMs too.
- The floorplan: rows above the slices for the 512 ``pt_in`` buffers, in
  place of the raised ports. This and the grid rerun the top from its
  floorplan.
- The test access port's delays against ``at_mean_arrival tck``.
- The output FIFO's read select, 85 ps short: fewer loads on each select
  register, or one register per group of lanes.
- The ``tck`` root buffer by its port, and an ECO stage that leaves
  clock nets alone.
