sge_top: fifth route (run 37), scan order, slew margin and the ECO's timing
=========================================================================

Run 37 builds the top with ``make sge_top-final`` from placement, at the
flow of commit ``703f90c``, on the slice views of run 36 (written before
the derate bounds of ``013aff8``). Eight threads throughout. It lays out
four changes:

- Placement moves a lane register that feeds a slice pin from more than
  40 um away to under the pin (tried to global routing in run 35).
- The scan chains are walked again in each clock group, in 6 um bands,
  each band and group starting at the end nearest the flop before it, and
  each chain ends on the free flop nearest its ``scan_out`` port.
- The route stage's repair keeps a slew margin of 35% instead of 20%.
- The ECO stage reads the extraction before and after the flow SDC, so the
  port budgets count from the register at the mean clock arrival of the
  extracted tree (``runs/top_eco_findings.rst``).

Scan order
----------

On run 36 the location walk banded rows by their distance from the
chain's head. The heads of the top's chains are the slices' scan outputs,
in the middle of the engine's height, so one band held two rows far
apart, and within a clock group the direction, set by a band's parity,
sent the walk back across its stripe where the group skipped a band.
SDFHx1 outputs of ``lnk_req_data`` and ``f_data`` then drove up to 96 um
of wire (``u_link/_1598_/A``, the worst slew pin, sits on the 96 um net of
``lnk_req_data[466]``), and 20 of the 36 slew pins were on such nets. All
eight ``scan_out`` ports stand at the west end of the south edge, and
chain 7 ended at ``u_drain/fifo[1508]`` at x = 654 um.

A script of our own traced every chain from its port on each placed
database:

.. list-table::
   :header-rows: 1

   * - Placement
     - Scan flops on chains
     - Flop-to-flop length (mm)
     - Hops over 40 um
     - Chain ends
   * - Run 34 (run 36's placement)
     - 12,257 of 12,257
     - 55.1
     - 120
     - 6 to 654 um from the ports
   * - Run 37
     - 12,257 of 12,257
     - 48.0
     - 62
     - 8 to 11 um from the ports (``u_cmd/push_data`` registers)

Chain lengths are 1,525 to 1,534 flops at the top (the eight last flops
were taken from the chains that held them).

Global routing
--------------

No overflow (22.4% of the resources in use, as on run 34). At the 35%
margin the stage's slew repair inserted 1,384 buffers in 844 nets (203 in
141 on run 34). The stage's hold repair left three register inputs short:
``cmd_data[17]`` to ``[19]`` into ``u_cmd/push_data``, at -16.1 ps at FF in
our own session on the stage's database. Their hold buffers sit before the
net's split to an OR5 of the command decode, whose setup has 5.8 ps, and
the repair found no place for more. The route stage now buffers such an
input between the split and the pin before detailed routing
(``flow/sge_top/route_hold.tcl``, commit ``8493016``): on this database it
put 7 BUFx2 on the three inputs, worst hold +10.1 ps and setup +6.5 ps.
That change came after run 37's routing and is not in it.

Detailed routing, ECO and final stage
-------------------------------------

Detailed routing ended with no violation after its eighth pass, in
1 h 47 min at 33.6 GB (run 34: 1 h 53 min)::

    violations by pass: 27,920 / 4,269 / 2,914 / 81 / 8 / 6 / 6 / 0

The ECO stage, now with the port budgets taken from the extracted tree,
read setup -13.8 ps, hold -9.1 ps and one slew pin on its extracted view.
It made 157 cells LVT for setup and 5 RVT for hold, and ended at setup
-4.8 ps and hold -4.4 ps (162 cells swapped, 3 minutes).

Sign-off
--------

``signoff run signoff/sge_top.toml -j 8 --record`` on the final database,
with the macro views of commit ``719a962`` (each SRAM counted once):
SIGNOFF FAIL, 25 checks passing, drc, lvs, routing, levels, gatesim,
bench, coverage and mutants among them. The clocks check failed on port
skew, which was not in the pending list, and ir, slack and electrical were
open::

    fail port_skew/func/SS/clk: 0.053266 ns (at most 0.05), u_cmd/push_data[126]$_DFF_P_/CLK at 0.6405, mean 0.6938; 193 of 2576 port registers over
    fail setup/func/SS: -0.004318 ns (at least 0), sts_ready to u_cmd/sts_data[53]$_DFFE_PP_/D; 1 of 26352 endpoints miss
    fail hold/func/FF: -0.004443 ns (at least 0), u_tag/f_data[129]$_DFF_P_/QN to u_spine1/ln_data[1]$_DFF_P_/D; 1 of 26355 endpoints miss
    fail slew/func/SS: 1 pins over; worst place12820/A 0.3203 ns (at most 0.32)

The port skew stands in the pending list with its figures since then, and
sign-off was run again on the same database (see the run table).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37
   * - Worst setup at SS (ps)
     - -0.8 (``scan_out[7]``)
     - -4.3 (``sts_ready`` into ``u_cmd/sts_data[53]``)
   * - Worst hold at FF (ps)
     - +0.3
     - -4.4 (``u_tag/f_data[129]`` into ``u_spine1/ln_data[1]``)
   * - Slew pins over 320 ps at SS
     - 36 (worst 377.5 ps)
     - 1 (320.3 ps)
   * - Port skew of ``clk``, SS / TT / FF (ps)
     - 45.1 / 45.8 / 48.4
     - 53.3 / 52.5 / 54.7
   * - Clock-pin slew at TT (ps)
     - 57.9
     - 55.4
   * - Sign-off's drop, VDD / VSS (%), each SRAM counted once
     - 3.34 / 2.72
     - 3.34 / 2.72
   * - Own drop check, VDD / VSS (%)
     - 2.48 / 2.46
     - 2.60 / 2.71
   * - Flat timing, ``u_spine0/slice_bist_sel`` into ``u_slice0`` (ps)
     - -10.1
     - +10.0
   * - Flat timing, ``pt_in[441]`` into ``u_slice3`` hold (ps)
     - -1.1
     - +4.7

The scan order and the slew margin did what they were for: the chains end
at their ports, and the slew misses fell from 36 to one pin, 0.3 ps over.
The lane registers under their slice pins closed both paths that flat
timing had found across the slice boundary.

Three things got worse:

- Port skew. The ``u_cmd/push_data`` registers arrive at the same time as
  on run 36 (640.5 against 640.2 ps at SS), but the mean of the 2,576 port
  registers moved 8.5 ps later (693.8 against 685.3 ps), and at FF
  ``u_spine3/pt_out`` sits 55 ps after the mean. The tree stage's region
  alignment pads in whole BUFx12 steps of about 25 ps, rounded. On run 37
  its second pass found slice 2 14.4 ps after lane 2, padded lane 2 by one
  step, which made branch 2 the target (734.5 ps), and then padded branch
  1, 12.7 ps short, by one step too. Lane 1 and slice 1 ended at 738.0 and
  745.3 ps on the stage's estimate, against 718 to 735 ps for the other
  regions. On run 35, from the same flow before the scan change, the
  second pass padded neither and every region ended between 713.7 and
  732.3 ps. The alignment's step is as large as the margin that port skew
  leaves, so it needs a finer trim or a dead band; that has not been
  tried yet.
- Setup on ``sts_ready``, a 500 ps input budget. The ECO saw it at -4.8 ps
  once it took the budgets from the extracted tree, and could not recover
  it with threshold swaps.
- Hold from ``u_tag/f_data[129]`` into the lane register ``ln_data[1]`` of
  ``u_spine1``, which the ECO's hold step could not reach without new
  cells.

Own checks
----------

``bash tests/run_own_signoff.sh`` on run 37: 8 steps pass, 2 fail.

- Scan shift: 8 of 8 chains at the top (1,993 to 2,003 flops with the
  slices' chains, 10,095 cycles at 10 ns), 2 of 2 in the slice.
- BIST on the final netlists, through the test access port: all 35 macros
  pass clean, and only ``u_slice2`` bank 5 fails with its injected fault.
- Flat timing fails. The top's own paths miss setup by 3.0 ps in func and
  mbist and hold by 4.4 ps in every mode, the same two paths as sign-off.
  Every path across the slice boundary is met. The new comparison of the
  slice views with flat timing fails on the views that run 37 was built
  with, which predate the derate bounds: 13,127 pin checks more than 2 ps
  optimistic, worst 34.4 ps of setup at ``u_slice3/ln_pos[1]``.
- Own drop check fails: 2.60% on VDD and 2.71% on VSS, both at ``pt_in``
  buffers in the strip over ``u_slice3``. The strip's M5 straps came after
  this run.
- Latency, four-state reset, Vt share, both floorplan checks and the clock
  report pass.

Not run or not checked
----------------------

- The route stage's endpoint hold buffers, the M5 straps between the
  ``pt_in`` pins and the bounded slice views are committed but not in this
  layout.
- The cause of the port skew shift was not analysed beyond the figures
  above.
- The handoff target was not run on this database.
