sge_top: power, drop by layer and the grid
==========================================

Run 36's own drop check read 3.43% on VDD and 3.20% on VSS against the
top's 2.1%, after three grids that varied M8's width and where the bump
columns fall. This record takes the power and the drop of run 36 apart,
and then tries grids on a copy of run 36's final database until both
rails meet 2.1%. Sign-off's ``ir`` item, which reads 7.97% and 6.50% on run
36, is covered in its own section.

Every drop below comes from the own check's method: ``tests/own_ir_top.tcl``
run for one rail at a time on two threads by
``build/wip_grid/probe/run_probe.sh``, with the inputs that
``tests/run_own_ir.sh`` gives it (run 36's sign-off power tables, the slice's
73.99 mW, the macros' specified power, the bump points of a ``[power]``
table). On run 36's database it reproduces the check's figures exactly
(24.03 mV and 22.41 mV). The probe scripts and the outputs named below
under ``build/wip_grid`` lived in a scratch build folder and are not kept
in the repository. The strip straps that came out of this work are in
``flow/sge_top/pdn_post.tcl``.

Power at the workload
---------------------

All figures in this section are sign-off's power check of run 36 (test
``workload``, mode ``func``, corner TT, the 2,560 cycles from 1,654 to
4,214 ns), read from ``power/power.log``, ``power/instances.tsv``,
``activity/activity.tcl`` and ``report.json`` of each level. The slice's
figures are those of one copy, and the top counts each of the four copies
with them.

.. list-table:: Sign-off's power by kind and group (mW)
   :header-rows: 1

   * - Level
     - Total
     - Internal
     - Switching
     - Leakage
     - Clock
     - Sequential
     - Combinational
     - Macro
   * - ``sge_slice``
     - 73.99
     - 48.20
     - 4.75
     - 1.04
     - 2.80
     - 2.32
     - 4.51
     - 64.36
   * - ``sge_top``
     - 366.69
     - 40.26
     - 21.02
     - 0.44
     - 14.00
     - 15.12
     - 18.76
     - 318.80

Internal, switching and leakage power cover the level's own cells and the
kit's Liberty power of its SRAMs. The macro group adds the specification's
power for each SRAM (2.5 mW for a 128 x 64 macro, 4.0 mW for the 64 x 256)
and, at the top, the four slices.

We split the instance tables by cell and instance name as follows
(``build/wip_grid/probe/power_groups.py`` and ``power_flops.py``).

.. list-table:: Power by class of instance
   :header-rows: 1

   * - Class
     - Slice, cells
     - Slice, mW
     - Top, cells
     - Top, mW
   * - SRAMs, kit Liberty
     - 8
     - 44.36
     - 3
     - 13.84
   * - SRAMs, specification
     - 8
     - 20.00
     - 3
     - 9.00
   * - Registers
     - 937
     - 2.32
     - 12,327
     - 15.12
   * - Clock buffers and gates
     - 215
     - 2.71
     - 3,382
     - 14.00
   * - Repeaters (``place``, ``wire``, ``rebuffer``)
     - 374
     - 0.58
     - 5,453
     - 8.63
   * - Port buffers
     - 554
     - 0.43
     - 2,946
     - 2.03
   * - Hold buffers
     - 779
     - 0.22
     - 13,429
     - 2.37
   * - Other logic
     - 9,003
     - 3.37
     - 27,890
     - 5.73

The largest instances are the SRAMs. In the slice each bank's ``u_mem``
reads 5.53 to 5.57 mW in Liberty, 8.0 mW with the specification's 2.5 mW,
so the eight banks are 87% of the slice. At the top the tag tables
``u_tag/u_table0/u_mem`` and ``u_tag/u_table1/u_mem`` read 5.51 mW each and
``u_dq/u_ram/u_mem`` 2.82 mW, before the specification's power. Without its
SRAMs, the top's largest parts are its own top level (clock tree,
repeaters and port buffers, 15.8 mW), ``u_drain`` (6.3 mW), ``u_tag``
(6.3 mW), ``u_xbar`` (4.4 mW) and each spine lane (1.2 mW). In the slice
they are ``u_wr`` (2.8 mW), ``u_rd`` (1.6 mW) and ``u_pt`` (0.56 mW).

Hand estimate
~~~~~~~~~~~~~

The estimate uses the Liberty energies, the cell counts above and the
workload's activity (both ports of every bank each cycle, the 512
pass-through bits at 50%). Wire capacitance is taken as 0.2 fF per um and
was not extracted for it.

.. list-table:: Hand estimate against sign-off (mW)
   :header-rows: 1

   * - Group
     - Basis
     - Estimate
     - Sign-off
   * - Slice SRAMs, kit Liberty
     - 8 banks x 2 clocks x 2 edges x 1.345 pJ at 1 GHz, and 0.129 mW
       leakage each
     - 44.1
     - 44.36
   * - Slice registers
     - 937 x 0.9 fJ a cycle at the clock pin, and 750 with data at 0.5
       toggles a cycle and 3 fJ a toggle
     - 2.0
     - 2.32
   * - Slice clock network
     - 0.45 pF of register pins, 0.40 pF of bank clock pins and about 1 pF
       of wire at CV^2f, doubled for the buffers' internal power
     - 1.8
     - 2.71
   * - Top SRAMs, kit Liberty
     - Tag tables as the banks, the 64 x 256 with one clock
     - 13.8
     - 13.84
   * - Top registers
     - 7,700 on the free clock at 0.9 fJ, about 4,000 with data at 1.5 fJ
       a cycle more, ``u_drain``'s gated entries at their measured rate
     - 13 to 15
     - 15.12
   * - Top clock network
     - 5.9 pF of register pins and about 10 pF of wire, doubled as above
     - 13 to 16
     - 14.00
   * - Pass-through at the top
     - 512 bits x 0.5 toggles a cycle x 20 fF (about 60 um of wire and
       three pins), doubled as above
     - 2.5
     - not split out

Every group we estimated agrees with sign-off within about a third, and the
SRAMs, whose power is their clock energy, agree exactly. The top's
repeaters and other logic (16.7 mW) were not estimated.

Power that the function does not need
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Run 36 counted the SRAMs twice. Its ``[[macro]]`` entries for
  ``fakeregfile_128x64`` and ``fakeram7_64x256`` named no Liberty file, so
  sign-off read the kit's, whose clock pins carry 1.345 pJ an edge, and
  then added ``power.macro_mw``. The flow's own copies of those views have
  no internal power (Eday-SGE implementation plan, section Power). The
  kit's part is 44.36 mW a slice and 13.84 mW at the top, 191.3 mW of the
  366.7 mW. With the specification's figures alone a slice draws 29.6 mW
  and the engine 175.4 mW. This concerns the power figure, not the logic.
  The grid below is sized for run 36's 366.7 mW, which is conservative
  once the count is corrected.
* ``u_dq/u_ram/u_mem`` is clocked every cycle, while ``ce_in`` and
  ``we_in`` stay at 0 for the whole window. In the kit's model that costs
  2.82 mW, which a clock gate on ``ce_in`` would save.
* The tag tables' ``rclk`` and ``wclk`` run every cycle. ``ren_in`` is high
  for half of the window and changes about once in eight cycles, and
  ``wen_in`` is high for half of it and changes once in 128 cycles. Gated
  by their enables, the two tables would save about half of their 10.8 mW
  of clock energy in the kit's model. The specification's 2.5 mW each does
  not change.
* 2,542 of the top's registers sit on the free-running clock and keep
  their outputs unchanged for the whole window (3.2 mW, and about 0.6 mW
  more in the tree that drives their 1.2 pF of clock pins). 1,362 of them
  are enable registers (``$_DFFE_``, ``$_SDFFE_``), built as a mux around a
  flop, and the rest see no change at their input. By module: ``u_link``
  577 (0.73 mW), ``u_agen`` 535 (0.67 mW, ``b[*]``), ``u_drain`` 465
  (0.58 mW, ``addr[*]``), ``u_fill`` 416 (0.52 mW) and ``u_cmd`` 382
  (0.48 mW). Clock gates on the enable registers would save about half of
  it in this workload. The slice has 59 such registers (0.07 mW).
* The top's 13,429 hold buffers draw 2.37 mW. They serve timing, not the
  function, and are listed for scale.

No RTL was changed.

Where the drop is lost
----------------------

The solver's voltage table holds only cell terminals. So the probe script
``build/wip_grid/probe/probe_ir.tcl`` sources the check unchanged and, just
before the solver runs, adds zero-power cells, each with one pin on the
via of the rail nearest a chosen point, one for every layer. Their
terminals give the rail's voltage layer by layer. The probes move the
check's worst figure by up to 0.15 mV (23.88 mV against 24.03 mV on VDD).
The bump is the solver's ideal source, so its drop is zero. Over a slice
the path ends at the crossing's M6 via, where the check puts the slice's
load, and the slice's own 0.22% (1.56 mV, the slice's sign-off) comes on
top. Each cell gives the drop in mV, and the node used for M9 and M5 is the
nearest one of the rail, whose place is given.

.. list-table:: Drop by layer on run 36's grid, probe run ``build/wip_grid/probe36`` (mV)
   :header-rows: 1

   * - Point
     - M9
     - M8
     - M7
     - M6
     - M5 and M2
     - Cell
   * - VDD worst: ``input1458``, strip (598.5, 104.2)
     - 5.57 (561.2, 101.8)
     - 16.28
     - 16.39
     - 16.36
     - 14.35 and 14.66 (621.7, 104.2)
     - 23.88
   * - VDD midway between columns, ``u_slice2`` (503, 72)
     - 0.00 (544.7, 71.8)
     - 15.09
     - 15.13
     - 15.46
     - slice
     - 15.46
   * - VSS worst: load at the east edge of ``u_slice3`` (653.8, 98.0)
     - 5.60 (611.2, 98.8)
     - 22.12
     - 22.23
     - 22.42
     - slice
     - 22.42
   * - VSS midway between columns, ``u_slice3`` (553, 72)
     - 0.00 (594.7, 74.8)
     - 15.31
     - 14.01
     - 14.07
     - slice
     - 14.07

Three terms make up run 36's drop:

* M8 across, 10 to 17 mV. With the bumps in columns, a net's columns are
  100 um apart and only M8 carries current across. Fed from a line, the
  drop midway is J x R x L^2 / 2. With J = 1.49e-5 A/um2 in the slices
  (74 mW over 122 x 58.3 um at 0.7 V), R = 1.2 ohm/sq a net (2.0 um of M8
  every 6.0 um at 0.40 ohm/sq) and L = 41 um from the edge of a column's
  straps, that is 15 mV. M8 is already at the deck's widest.
* M9 along its column, 4 to 6 mV north of the pads. The north row's pads
  end at 87.4 um, and the slices and the strip reach 104.8 um.
* The strip's rails, 9.3 mV. Over each slice's pin band the M5 straps are
  taken out, so a ``pt_in`` buffer in the middle of the band is fed over
  23 um of M1 and M2 rail from the nearest stack. This term does not depend
  on the slices: with the specification's macro power (slices at 29.6 mW,
  run ``build/wip_grid/spec36``) run 36's grid still reads 17.15 mV on VDD and 17.07 mV on VSS, both in
  the strip, with the slices' loads at 7.8 mV at most.

The vias lose little: about 0.3 mV in the M6 to M7 crossing under a load
and 0.1 mV from M8 to M7.

Sign-off's loading at the strap centres
---------------------------------------

Sign-off's ``ir`` item sets each slice's power on the slice instance, and
the solver takes it in at the centre of each of the slice's eleven M6 pins
per net, all on the slice's vertical centre line. For the stand-in we gave
the own check a slice power table (``build/wip_grid/probe/centre_table.tcl``)
that puts one equal share on a cell within 1.4 um of each pin's centre, so
that the check loads the crossing nearest each centre (12 of 242 crossings
a slice on VDD, 11 of 253 on VSS). The check is otherwise unchanged.

.. list-table:: Slices' load at their strap centres
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Run 36, sign-off's ``ir``
     - 7.97% at ``u_slice3`` (595.0, 71.4)
     - 6.50% at ``u_slice1`` (339.2, 71.0)
   * - Run 36, own check with loads at the centres (``build/wip_grid/centre36``)
     - 7.05%, 49.3 mV at ``u_slice0`` (208.0, 44.4)
     - 5.87%, 41.1 mV at ``u_slice2`` (466.5, 60.2)
   * - Run 36, own check as committed
     - 3.43%
     - 3.20%
   * - Proposed grid, own check with loads at the centres (``build/wip_grid/centreF2``)
     - 3.92%, 27.4 mV at ``u_slice1`` (341.3, 93.0)
     - 3.44%, 24.1 mV at ``u_slice2`` (466.5, 60.2)

With the loads at the centres the own check reads about twice its
committed figure, within 0.9 and 0.6 points of sign-off's. So most of the
difference between the two is where the slices draw. The rest we did not
explain. The stand-in loads a crossing up to 2.7 um from each centre, and
its worst points lie on other slices and straps than sign-off's. On the
proposed grid the stand-in still reads 3.9% and 3.4%, so sign-off's item
is expected to stay over 2.1% there, and its pending row stays.

Grid candidates
---------------

Each candidate rebuilds the grid on a copy of run 36's ``6_final.odb``:
``build/wip_grid/probe/build.sh`` removes the supply nets' special wiring
and pins, runs ``probe/grid_pdn.tcl`` (the committed ``pdn.tcl`` with
switches for each change) and ``pdngen``, then the post script, and
writes ``build/wip_grid/db/NAME.odb``. Each run's logs and voltage tables
are in ``build/wip_grid/runs/RUN``. The bump points come from
``probe/bumps_candidate.py`` into ``build/wip_grid/src``. The signal
wiring of run 36 stays in the copy, untouched, so the copies serve the
drop only. Rebuilding the committed grid (A) gave run 36's figures to the
hundredth of a mV. Figures are the worst terminal, the worst slice load
and the worst of the top's own cells, in mV.

.. list-table:: Candidates at the workload's power (366.7 mW)
   :header-rows: 1

   * - Run
     - Bumps
     - M9
     - Other changes
     - VDD worst
     - VDD slice, top cells
     - VSS worst
     - VSS slice, top cells
   * - A
     - columns, centred rows
     - columns, 6 straps (19%)
     - none (committed)
     - 24.03 (3.43%)
     - 19.89, 24.03
     - 22.41 (3.20%)
     - 22.41, 21.11
   * - B
     - columns, rows north
     - as A
     - none
     - 21.31 (3.04%)
     - 20.26, 21.31
     - 21.42 (3.06%)
     - 21.42, 19.17
   * - C
     - staggered, centred rows
     - columns of 6, nets alternating
     - none
     - 27.02 (3.86%)
     - 19.42, 27.02
     - 24.89 (3.56%)
     - 18.95, 24.89
   * - D
     - staggered, rows north
     - as C
     - none
     - 23.40 (3.34%)
     - 17.75, 23.40
     - 18.80 (2.69%)
     - 17.17, 18.80
   * - E
     - staggered, rows north
     - as C, and 1.6 um straps between columns (42%)
     - none
     - 22.78 (3.25%)
     - 16.37, 22.78
     - 20.66 (2.95%)
     - 15.35, 20.66
   * - G
     - columns, rows north
     - as A, and 1.6 um straps between columns (42%)
     - none
     - 20.89 (2.98%)
     - 18.30, 20.89
     - 24.10 (3.44%)
     - 18.02, 24.10
   * - F
     - staggered, rows north
     - mesh, 2.0 um every 3.125 um (64%)
     - none
     - 21.95 (3.14%)
     - 13.96, 21.95
     - 20.42 (2.92%)
     - 13.31, 20.42
   * - FH
     - as F
     - as F
     - every other M5 pair kept over the pin bands (electrical stand-in
       only, it would short to pins)
     - 13.94 (1.99%)
     - 13.94, 13.42
     - 16.63 (2.38%)
     - 13.29, 16.63
   * - FS
     - as F
     - as F
     - single M5 straps in every 14th pin gap
     - 13.94 (1.99%)
     - 13.94, 13.42
     - 16.63 (2.38%)
     - 13.30, 16.63
   * - F2, P
     - as F
     - as F
     - as FS, and M5 every 1.08 um and M7 every 5.4 um over the tag tables
     - 13.94 (1.99%)
     - 13.94, 12.24
     - 13.29 (1.90%)
     - 13.29, 12.17

P is F2 built from the proposed files themselves
(``build/wip_grid/pdn.tcl``, ``pdn_post.tcl`` and the sources written by
``bumps.py``), and reads the same. Two more runs on P's database take one
change of the bumps back at a time:

.. list-table:: Ablations on the proposed grid (mV)
   :header-rows: 1

   * - Run
     - Bumps
     - VDD worst
     - VSS worst
   * - P
     - staggered, rows north
     - 13.94 (1.99%)
     - 13.29 (1.90%)
   * - M
     - columns of one net, rows north
     - 15.99 (2.28%), ``u_slice1``
     - 17.12 (2.45%), east edge of ``u_slice3``
   * - R
     - staggered, centred rows
     - 15.52 (2.22%), ``u_slice3``
     - 14.45 (2.06%), ``u_slice1``
   * - Q
     - staggered with VDD in the south-west corner, rows north
     - 13.90 (1.99%), ``u_slice1``
     - 14.06 (2.01%), east edge of ``u_slice3``

Staggering is worth 2.1 and 3.8 mV on the proposed grid, and moving the
rows north 1.6 and 1.2 mV. Neither alone meets 2.1% on both rails. The
other phase of the stagger (Q) moves the corner that lacks a north pad
from VDD to VSS and leaves the worst rail 0.1 mV higher.

What the candidates show:

* Moving the rows north (A to B) helps little alone, since M8 across is
  unchanged.
* Staggering with M9 split between the nets (C, D) loses as much on M9
  along the columns as it saves on M8. It pays only once M9 is filled, so
  that current spreads both ways from a pad (F: slices at 14.0 and 13.3 mV
  from 19.9 and 22.4 mV).
* The strip's rails then set the worst figure (F, 22 mV). A strap of each
  net every 10.75 um in the pin bands takes the strip below the slices
  (FS), and ``input1458`` reads 3.58 mV on the proposed grid. The tag
  tables come next on VSS, 16.63 mV, fed by one M5 pair. M5 every 1.08 um
  and M7 every 5.4 um over them take that to 8.59 mV (F2).

Drop by layer on the proposed grid
----------------------------------

From the probe run ``build/wip_grid/probeF2`` on ``db/F2.odb``, read as
the table above (mV).

.. list-table:: Drop by layer, proposed grid (mV)
   :header-rows: 1

   * - Point
     - M9
     - M8
     - M7
     - M6
     - M5 and M2
     - Cell
   * - VDD worst: load at ``u_slice3``'s north-east (651.1, 93.0)
     - 12.32 (648.3, 95.8)
     - 12.67
     - 13.56
     - 13.91
     - slice
     - 13.91
   * - VDD, ``input1458`` in the strip (598.5, 104.2)
     - 0.00 (598.3, 101.8)
     - 0.07
     - 0.58
     - 0.70
     - 3.31 and 3.77 (595.0, 104.2)
     - 3.58
   * - VDD midway (503, 72)
     - 6.59 (504.6, 71.8)
     - 6.89
     - 6.93
     - 7.35
     - slice
     - 7.35
   * - VDD, ``u_tag/u_table0/u_mem`` (124.8, 64.5)
     - 6.76 (123.3, 65.8)
     - 6.87
     - 6.91
     - 7.45
     - 8.99 (124.4, 64.1)
     - 9.62
   * - VSS worst: load at ``u_slice2`` (493.5, 98.0)
     - 12.81 (495.2, 98.8)
     - 12.80
     - 13.03
     - 13.32
     - slice
     - 13.32
   * - VSS midway (553, 72)
     - 4.79 (551.4, 74.8)
     - 4.80
     - 5.58
     - 5.68
     - slice
     - 5.68
   * - VSS, ``u_tag/u_table0/u_mem`` (124.8, 64.1)
     - 6.22 (126.4, 62.8)
     - 6.24
     - 6.27
     - 7.55
     - 8.13 (125.3, 64.5)
     - 8.60

Most of what is left is the spread in the M8 and M9 sheets between pads.
The worst VDD point lies in the north-east corner of ``u_slice3``, whose
nearest VDD pads are 48 um south and 50 um west. The margin there is
0.8 mV.

Recommended grid and its cost
-----------------------------

We recommend F2, as written in ``build/wip_grid/pdn.tcl``,
``pdn_post.tcl``, ``bumps.py`` and ``power_sources.toml``:

* Bumps staggered, VDD and VSS alternating along both axes, rows at
  y = 44.76 and 94.76 um, columns unchanged.
* M9 one mesh of 2.0 um straps every 3.125 um, nets alternating.
* Single 0.12 um M5 straps in every fourteenth gap between ``pt_in`` pins.
* M5 pairs every 1.08 um and M7 pairs every 5.4 um over the tag tables.
* M8, M7 elsewhere, M6, M5 elsewhere and the slices' M6 pins unchanged.

It reads 13.94 mV (1.99%) on VDD and 13.29 mV (1.90%) on VSS (run P). With
the slice's 0.22% the engine's drop is 2.21% a rail against the 2.4% that
the specification allows at the workload's power. With the SRAMs at the
specification's power alone, it reads 8.56 mV (1.22%) and 9.17 mV (1.31%),
both at a clock buffer in the funnel below ``u_slice0`` (150.7, 9.7), run
``build/wip_grid/specF2``.

The solver found every supply shape of P connected (no PSM-0038 or
PSM-0039 warning on either rail).

.. list-table:: Cost
   :header-rows: 1

   * - Layer
     - Run 36
     - Proposed
     - Signal tracks
   * - M9
     - 19.4% of the die
     - 63.7%
     - none, M9 carries power only
   * - M8
     - 64.5%
     - 64.7%
     - none, M8 carries power only
   * - M8 to M9 via arrays
     - 680 VDD, 710 VSS
     - 1,785 VDD, 1,867 VSS
     - none
   * - M7 over each tag table
     - 1 or 2 straps
     - 3 straps
     - about 30 of 130 tracks, from 10 to 20, over 33.6 um
   * - M5 over each tag table
     - 2 or 4 straps
     - 16 straps
     - about 64 of 174 tracks, from 8 to 16, over 33.6 um
   * - M5 in the strip
     - none over the pin bands
     - 9 straps a band, 36 in all
     - 3 or 4 of the 7 free tracks in 9 of each band's 127 gaps

We also laid the new M5 and M7 supply shapes of P over run 36's signal
wiring (sign-off's ``routing/nets.def``, ``build/wip_grid/probe/conflicts.py``).
No wire of run 36 comes closer than the minimum spacing to a strip strap:
the nearest of the strip's 1,029 M5 segments stands 24 nm from one, edge
to edge. Over the tag tables, M5 wires of 8 nets would have to move
(among them ``u_tag/u_table1/mem_wdata[61]`` and ``[62]``, three
``mb_rf_rdata`` bits and ``lnk_cpl_data[240]``), and no M7 wire.

Sign-off with the specification's macro power
---------------------------------------------

The sign-off configurations of both levels now name the flow's copies of
the macro views, whose internal power is removed, so that the power check
counts each macro once, at the specification's 2.5 mW or 4 mW. We ran
the slice's whole sign-off and the top's power and ir checks again on run
36's database with them (``signoff run signoff/sge_slice.toml -j 4
--record``; ``signoff run signoff/sge_top.toml --only power,ir -j 2``),
then the own check on the top's new power tables.

.. list-table::
   :header-rows: 1

   * - Figure
     - SRAMs counted twice (run 36)
     - Specification's macro power
   * - Slice power (mW)
     - 73.99
     - 30.95 (SIGNOFF PASS)
   * - Slice drop, VDD and VSS (%)
     - 0.22 and 0.21
     - 0.19 and 0.21
   * - Top power (mW)
     - 366.7
     - 181.07
   * - Sign-off's ``ir`` on the top, VDD and VSS (%)
     - 7.97 and 6.50
     - 3.34 and 2.72
   * - Own check on the top, VDD and VSS (%)
     - 3.43 and 3.20
     - 2.48 and 2.46 (at the ``pt_in`` strip over ``u_slice3``)

With the power halved, run 36's grid still misses 2.1% on both rails at
the pin strip, where the rails have no M5 over the pin bands. We then
rebuilt run 36's database with the committed grid and the strip straps
of P alone (``pdn_post.tcl`` of P, 36 M5 straps) and ran the own check's
method at the corrected power:

.. list-table::
   :header-rows: 1

   * - Grid, corrected power
     - VDD (mV, %)
     - VSS (mV, %)
     - Worst point
   * - Run 36's grid
     - 17.35, 2.48
     - 17.19, 2.46
     - the ``pt_in`` strip over ``u_slice3``
   * - Run 36's grid with the strip straps
     - 7.84, 1.12
     - 8.18, 1.17
     - over ``u_slice0`` (VDD) and ``u_slice3`` (VSS); the top's own cells
       1.09% and 1.12%

The strip straps alone meet 2.1% with room, so the next layout takes
them and keeps the bump columns. Candidate P stays on record: its
figures above, with the SRAMs counted twice, are an upper bound, and a
fresh review of it is in the design review (R4.1 to R4.5).

Not done or not checked
-----------------------

* The figures are the own check's, on run 36's final database with the
  grid rebuilt in a separate session. The flow's floorplan stage has not
  run with the proposed files, and no placement, global or detailed
  routing, sign-off or DRC has run on the proposed grid. The M9 mesh
  follows the LEF's spacing for 2.0 um wires (1.0 um) but has not been
  through the kit's deck. Pin access to the tag tables and the ``pt_in``
  jogs beside the new strip straps are unchecked.
* The new straps overlap run 36's signal wiring in the copies, which the
  drop analysis ignores.
* The proposed grid has 105 M9 supply pins a net (40 before), which the
  ``grid`` check has not seen.
* The VDD margin is 0.8 mV, in one corner of ``u_slice3``.
* The own check does not model the slice's own M6 straps between the
  crossings, so its figures over the slices are conservative.
* The probe cells shift the solution by up to 0.15 mV.
* The stand-in with loads at the strap centres reads 0.9 and 0.6 points
  under sign-off's figures, for reasons not found.
* The grid was sized for run 36's power, with the SRAMs counted twice.
