Eday-SGE implementation plan
============================

Eday-SGE is the tensor-tile scatter-gather engine of the scale-up endpoint,
built in ASAP7 at 1.0 GHz. It has two levels: ``sge_slice``, hardened and
placed four times (``u_slice0`` to ``u_slice3``, west to east), and
``sge_top``, which holds the west block, the spine, three SRAMs and the
slices. What is seen at the ports is given in the interface note (Eday-SGE
interface). This note gives how the engine is built.

The RTL of both levels is frozen at commit ``19bd59d``. A later change to it
needs a reason from a report, a review or a failing test, and the run record
that follows it names that reason.

Lanes and transposition
-----------------------

Every 64-byte line is split into four 16-byte quarters, and each slice stores
one quarter of every line. Two lane crossbars at the west end decide which
slice handles which quarter.

* The fill crossbar sends quarter ``q`` of a line in row block ``p`` to slice
  ``(q + p) mod 4``. For plain tiles ``p`` is 0.
* The drain crossbar sends the quarter read in slice ``s`` to output lane
  ``(s - j) mod 4``, with ``j`` the column block of the output line. For plain
  tiles ``j`` is taken as 0.
* A transposition block is ``B x B`` elements, one quarter wide: ``B`` is 16
  for FP8, 8 for BF16 and 4 for FP32. A row group is ``G = 4B`` rows, so each
  output line holds one column of one row group, one quarter from each slice.

Staging layout
--------------

Each slice has ``NBANKS = 8`` banks of ``fakeregfile_128x64``. Word ``w`` of
a bank belongs to slot ``w / 32``, so a slot owns the same 32 words of every
bank, 2 KB in each slice and 8 KB in all.

The slice receives, with each line quarter, the mode, the slot and ``pos``,
the line's position in its tile (0 to 127), and decodes the rest. For a
transposed tile ``pos = w*G + r``, with ``r`` the row in the row group and
``w`` the line within the row. The slice also knows its own index ``s`` from
``ctl_slice``. For transposed modes the slice computes the row block
``p = r / B``, the row in the block ``rr = r mod B``, the quarter of the line
that it received ``q = (s - p) mod 4`` and the local block ``jl = 4w + q``.

.. list-table:: Fill, one line quarter per cycle
   :header-rows: 1

   * - Mode
     - Element ``cc`` of the quarter goes to
     - Word
     - Lane in the word
   * - Plain (0)
     - bits ``[64h+63:64h]`` to bank ``2(pos mod 4) + h``
     - ``32 slot + pos/4``
     - whole word
   * - FP8 (1)
     - bank ``(rr + cc) mod 8``
     - ``32 slot + 4 jl + rr/4``
     - byte ``2 (rr mod 4) + cc/8``
   * - BF16 (2)
     - bank ``(rr + cc) mod 8``
     - ``32 slot + 2 jl + rr/4``
     - half-word ``rr mod 4``
   * - FP32 (3)
     - bank ``((rr + cc) mod 4) + 4 (rr/2)``
     - ``32 slot + jl``
     - word half ``rr mod 2``

In each transposed mode the elements of one row quarter fall in distinct banks,
or, for FP8, in pairs in the same word of one bank, so a fill always writes one
quarter per cycle under an element write mask.

For a drain, the slice receives the mode, the slot, ``pos`` and, for FP8, the
half. In transposed modes ``pos`` is the output column ``c`` of the tile, with
local block ``jl = c / B`` and column ``cc = c mod B``. Element ``k`` of the
output quarter is row ``k`` of that column.

.. list-table:: Drain, one output quarter per read
   :header-rows: 1

   * - Mode
     - Element ``k`` comes from
     - Word
     - Lane in the word
   * - Plain (0)
     - bits ``[64h+63:64h]`` from bank ``2(pos mod 4) + h``
     - ``32 slot + pos/4``
     - whole word
   * - FP8 (1), half ``h``
     - bank ``(k + cc) mod 8``, ``k`` from ``8h`` to ``8h + 7``
     - ``32 slot + 4 jl + k/4``
     - byte ``2 (k mod 4) + cc/8``
   * - BF16 (2)
     - bank ``(k + cc) mod 8``
     - ``32 slot + 2 jl + k/4``
     - half-word ``k mod 4``
   * - FP32 (3)
     - bank ``((k + cc) mod 4) + 4 (k/2)``
     - ``32 slot + jl``
     - word half ``k mod 2``

Each read touches every bank at most once, except in FP8, where a column
needs two reads of each bank and is read as two halves of eight rows. A
transposed FP8 drain therefore runs at one line every two cycles.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the synchronized core reset from the spine lane,
       used synchronously
   * - ``ctl_slice[1:0]``
     - in
     - The slice's index, tied at the top
   * - ``ln_valid``, ``ln_mode[1:0]``, ``ln_slot[1:0]``, ``ln_pos[6:0]``,
       ``ln_data[127:0]``
     - in
     - Line quarter to write, from the spine lane register
   * - ``rd_valid``, ``rd_mode[1:0]``, ``rd_slot[1:0]``, ``rd_pos[6:0]``,
       ``rd_half``
     - in
     - Read command, from the spine lane register
   * - ``ro_valid``, ``ro_data[127:0]``
     - out
     - Output quarter, registered, three cycles after its read command.
       In FP8, ``ro_valid`` rises only after the second half.
   * - ``bist_sel``, ``bist_start``
     - in
     - BIST select and start, already synchronized to ``clk``
   * - ``bist_done``, ``bist_fail[7:0]``
     - out
     - BIST result, one fail bit per bank
   * - ``pt_in[127:0]``, ``pt_out[127:0]``
     - in, out
     - Pass-through quarter, one register stage
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - Scan

Completion pipeline
-------------------

Edge ``n`` is the ``n``-th clock edge after a completion is presented at the
engine's ports.

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Registered
   * - 1
     - west block
     - ``lnk_cpl_valid``, tag and data
   * - 2
     - west block
     - tag-table read address in the macro (tag bit 7 selects the macro),
       outstanding check, data delayed
   * - 3
     - west block
     - slot, mode and ``pos`` from the entry, data rotated by the fill
       crossbar, tag released
   * - 4
     - spine lane under each slice
     - ``ln_*`` for that slice
   * - 5
     - slice, beside each bank
     - bank write address, element mask and steered data
   * - 6
     - bank
     - the write

The fill tracker counts a line at edge 6 through a delayed copy of the slot
and valid, so a tile is full only after its last bank write.

Drain pipeline
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Where
     - Registered
   * - 0
     - west block
     - read command from the drain sequencer
   * - 1
     - spine lane
     - ``rd_*`` for that slice
   * - 2
     - slice
     - bank read addresses
   * - 3
     - bank
     - the read
   * - 4
     - slice
     - unskewed output quarter (``ro_*``)
   * - 5
     - spine lane
     - returned quarter
   * - 6
     - west block
     - line after the drain crossbar and swizzle, into the output FIFO

A slot is freed at edge 3 of its last read. The sequencer issues a read only
while the output FIFO has room for every line in flight, so the FIFO never
overflows and ``smem_ready`` stays inside the west block.

Remote writes
-------------

A ``COPY`` tile drains through the same read path, and its lines leave on the
link as writes. The drain takes a link credit and reserves the request-port
cycle in which the line will reach the port when it issues the line's read,
from the same counter that the address generator draws on, so a write line is
never held back. The drain changes between shared memory and the link only
with the output FIFO empty. A copy needs a read and a write on the one request
port for every line, so a copy runs at half a line per cycle, while the writes
of tiles already staged leave at one per cycle.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Level
     - Notes
   * - ``clk``
     - 1.0 ns (``func``, ``mbist``), 10 ns (``shift``)
     - both
     - Core clock, scan shift on the same port
   * - ``tck``
     - 20 ns
     - ``sge_top``
     - Test access clock, asynchronous to ``clk``

* Timing is signed off at SS (0.63 V, 100 C) and, for hold, at FF too, with
  5% OCV, 30 ps setup and 8 ps hold uncertainty.
* ``rst_n`` passes a three-stage synchronizer in the top, on assertion as well
  as release. The handshake outputs are gated from that registered reset at the
  same edge at which the core is reset, so they change only on clock edges and
  are timed as ordinary synchronous paths. The slices receive the synchronized
  reset from a spine-lane register and use it synchronously. No functional
  flip-flop has an asynchronous reset, because no ASAP7 scan flip-flop has one.
* ``trst_n`` resets the test access port asynchronously. Its flip-flops are
  ``DFFASRHQNx1`` and stay out of the scan chains, like the reset
  synchronizer and the first stage of every synchronizer.
* The BIST select is set by the test access port and reaches ``clk`` through a
  two-stage synchronizer. While it is 1 the functional logic of both levels is
  held in reset. The core reset does not clear this synchronizer, so a core
  reset during a BIST run never lets the functional logic out of its hold. It
  does clear the select seen by the BIST controllers and the macro
  multiplexers, so the run is aborted, and it starts again only on a new rise
  of start. The synchronizer is flushed to 0 within two cycles of a test
  access port reset, well inside the core reset's minimum length.
* Modes, at both levels: ``func`` (``scan_en``, ``test_mode`` and the BIST
  select at 0), ``shift`` (``scan_en`` and ``test_mode`` at 1, ``clk`` at
  10 ns) and ``mbist`` (``scan_en`` and ``test_mode`` at 0, ``clk`` at 1 ns,
  the BIST select timed as an ordinary signal so that its switch into every
  BIST multiplexer is covered).
* ``clk`` enters at the west end of the south edge. A trunk along the spine has
  a tap under each slice that drives that lane's registers and the slice's
  ``clk`` pin, which is clocked early by the slice's own insertion delay so
  that spine-lane and slice registers are aligned. SRAM clock pins are taken
  from an earlier point of the tree than their input registers, so that the
  50 ps hold of the macro pins is met with few buffers.

The top's tree is built in regions. The west block and each spine lane have
a root of their own, and the tree builder makes one tree below each root and
below each clock gate. A register or gate that placement puts in the band
under a slice joins that slice's lane region, so that no region spans more
than about 150 um. The trunk runs from the ``clk`` pin east in BUFx24
repeaters at most 140 um apart, and under each slice a branch buffer feeds
both the lane root and the slice's tap. The west root is fed from the
trunk's first repeater through a repeater of its own. A gate with more than
64 registers, or with registers spread over more than 50 um, is cloned
first, so that every gated tree is two levels deep and compact. The tree
script then pads each gate's clock pin and the free registers' branch until
all registers of a region meet its latest gated group, pads the lane or the
slice tap until the slice's registers stand 10 ps after the lane's, and
pads each branch and the west root until all regions meet the latest. Each
SRAM gets a buffer of its own, fed two levels above the nearest leaf of the
west tree.

The slices lean 10 ps late because their pass-through inputs have the
narrowest window in the engine: 400 ps of port budget from the ports'
reference register, the slice view's 220 ps of setup, and no reconvergence
credit on the shared trunk. On run 43 they met by 4.7 to 11.2 ps where a
slice's registers stood 1 to 10 ps after that register, while the slices'
outputs kept at least 409 ps of setup and their inputs at least 16 ps of
hold at FF.

The padding is judged on placement-stage wires, which miss the trunk's
extracted delay, and not by the same amount on every wire. Run 37's
extraction gave each trunk wire 10 to 16 ps more than estimated, and up to
run 43 the alignment counted each wire 12 ps late. On run 43 the second and
third wires came out 12 and 15 ps slower, the one before slice 3 9 ps
faster, and the west block 13.5 ps early, so that lane 3 and slice 3 stood
28 and 38 ps before the ports' reference register. The alignment now adds
to each region's estimate what the last full run's extraction added to it
(``make sge_top-clock-offsets``, which writes the committed table
``flow/sge_top/clock_offsets.tcl``; at present from run 43). The placement,
and the places of the trunk's repeaters, which the tree stage takes from
the pins alone, do not change with the padding, so the offsets are expected
to carry over to the next run while those stay; run 44 is the first to
test that.

What is left is trimmed on the routed database: the ECO stage reads the
extracted tree, and while a register on a port path stands more than 38 ps
before the mean arrival, it makes a clock pad above it RVT (about 6 ps at
SS), which changes no wire. Sign-off allows 50 ps. Then, while a slice's
inputs are short of 10 ps of setup, it makes the buffers that clock that
slice RVT one at a time, its tap and the tap's pads first and then its
branch, each kept only where no hold slack falls below 5 ps or its value
before and the worst setup slack does not fall.

Inside the slice, each bank's clock gate is moved to an earlier point of the
tree until its registers meet the free ones, and the banks are clocked
50 to 90 ps ahead of their input registers from copies of tree buffers
beside their clock pins.

In run 15 the top's insertion delay came out at about 830 ps at SS, of
which the trunk to the east slice takes about 450 ps and the slice's own
tree 250 ps. That is large against the 5% OCV: a port path whose reference
register and capture register share only the trunk's first buffer loses
about 80 ps to it, so a faster trunk is the next step for the top's port
timing.

Test
----

* Full scan. The flow swaps flip-flops for ``SDFHx*`` and stitches chains by
  location with its own script. Each slice has two chains, which leave through
  its scan ports and are extended at the top, so the engine has eight.
* Clock gates are written in the RTL through the clock-gate wrapper, with the
  test enable driven by ``test_mode``.
* Memory BIST covers all 35 macros at the core clock. Each slice tests its
  eight banks in parallel, and the top tests its three macros. The march starts
  at least two cycles after the select reaches the slices.
* Scan shift and BIST both run in simulation on the final netlist.
* The scan ports have a fifth of the period on each side in every mode. At
  the top, the setup of ``scan_in`` is timed only in ``shift``: each chain
  starts in a slice, and with ``scan_en`` at 0 the scan inputs are
  deselected. Sign-off's ``rtl`` and ``equiv`` checks match every register
  of the final netlists to the RTL with ``scan_en`` at 0, where ``scan_in``
  reaches no register, which proves the exception. Hold is timed in every
  mode.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Contents
   * - ``sge_slice``
     - 122.0 x 58.3 (2.1:1)
     - Eight banks in one row along the north edge, in mirrored pairs
       whose pin edges face a shared steering channel. The line input, the
       gather and unskew, the output register and the pass-through register
       sit in the south half, next to the south pins.
   * - ``sge_top``
     - 656.0 x 104.8
     - The west block (150.3 um wide, the full height) with the descriptor
       queue in its north-west corner and the two tag tables at its east
       end, just above the spine band, so that the band's lower half is
       open on every layer. The four slices stand in one row at a pitch of
       127.9 um, so the plain channels between them are 5.8 um. Above them
       a strip of 12 cell rows (3.24 um) along the north edge holds the
       buffers of the ``pt_in`` ports. The spine band (43.2 um) runs under
       the slices, and each spine lane is fenced in the upper half of the
       band under its slice.

* Slice pins: ``pt_in`` on the north edge, every other pin on the south edge.
  The pass-through crosses the bank row on M5, and the write broadcast runs
  along it on M6.
* Engine pins: ``pt_in`` on the north edge above each slice, ``pt_out`` on the
  south edge below it, ``scan_in[2k + 1:2k]`` on the south edge below the
  scan inputs of slice k for k = 1 to 3, and every other pin on the south
  edge of the west block and the spine's west end. A ``pt_in`` port, its
  buffer in the strip and the slice pin below share one M5 track. Over
  each slice's pin band the core grid's M5 straps are left out of the
  strip, since a strap pair is as wide as the gap between two pins.
* Layers: the slice routes on M2 to M6 and its supply pins are its M6
  straps. The top routes signals up to M7, and M8 and M9 carry power only.

Budgets
-------

The slice outline is sized from the routed area. The first route of a
131.4 x 66.7 um slice held 1,533 um2 of cells (the tree, the hold buffers
at the bank pins and the scan flops included) beside 2,247 um2 of banks, so
3,780 um2 in all, which filled only 44% of its core. At the specification's
53% the core needs about 7,100 um2, which at about 2:1 gives 122.0 x 58.3 um.
The width is then the bank row, eight banks of 8.36 um in four pairs at a
pitch of 30.5 um, which leaves a steering channel of 10.8 um inside each pair
and 3 um between pairs. The height is the bank row (33.6 um) over a south
half of 23.8 um. Both are multiples of the cell site (0.054 x 0.27 um).

At the top the slice pitch is 127.872 um, the nearest multiple of 1.728 um
above the slice width plus 5 um, so each slice keeps its rows and tracks on
the top's grid and the channels between slices are 5.8 um.

The spine band carries, under ``u_slice0``, the fill lanes of the three
slices east of it (3 x 140 nets), the returned quarters (3 x 129), the read
command (13, shared by all lanes) and the reset and BIST lines (about 36),
about 860 nets in all. M4 and M6 give 36.5 horizontal tracks per um of
height. With half of them left for the supply straps and the lanes' own
wiring, the band needs about 47 um, and the 43.2 um chosen also borrows
tracks from the slices' south halves, which carry no east-west traffic.
The band's lower half also carries the output FIFO's data to the south pins,
because the shared-memory pins continue east of the west block under
``u_slice0``. With the platform's derating of global routing resources
(0.25), run 18 did not converge there, so the top's global routing is
derated by 0.10 and detailed routing works on the real tracks.

The slice port budgets follow from the spine lanes. Every slice input except
``pt_in`` is launched by a lane register right below the slice, and every
output except ``scan_out`` is captured by one. Outside the slice such a path
costs about 75 ps of clock-to-output, 30 ps of wire and buffer and up to
40 ps of skew, so inputs and outputs are given 150 ps. ``pt_in`` comes
straight from the engine's north edge, which has 400 ps, plus about 50 ps of
top wire, so it is given 450 ps.

The hold side of ``pt_in`` is set by the top. The engine's port budget
counts from a reference register near the mean of the top's tree, and
OpenSTA gives no reconvergence credit between a port's reference pin and the
capturing clock, so the top's hold check on ``pt_in`` carries 5% of
derating on each side of the top's tree. At FF that is about 460 ps to the
reference register and 365 ps to the slice's clock pin (run 21's tree),
which costs 41 ps, and the slices of run 17 missed it by 13 ps.
The top had no rows near its north edge to add that delay, so the slice
takes ``pt_in`` with a minimum input delay of -60 ps and adds it inside.
The strip added in run 30 holds only the port buffers, and the slice's
budget stays as it is. At
SS the top needs 66 ps, and the same cells give well over twice their FF
delay there. A first try at -80 ps (run 20) put 13 buffers and long wires
on the path and broke its setup by 214 ps.

The output FIFO holds eight lines. A line holds its place for seven cycles,
from its read command to its entry into the FIFO, and the sequencer sees
the FIFO count one cycle late, so eight entries sustain one line per cycle
while ``smem_ready`` stays high.

The static drop allowed by the specification is 3% per rail at 1.25 times
the peak workload's power, so 2.4% at the workload's power. Because the
drops of the two levels add, and the bump feed at the top dominates, we
give 0.3% to the slice and 2.1% to the top.

What routing leaves over a limit is repaired on the routed database by
threshold swaps alone: LVT on failing setup paths and on the drivers of
slow nets, SLVT on paths that still fail where hold keeps 5 ps, and RVT on
short paths where setup has room. An ASAP7 cell's three views have the
same size and pins in the kit's LEF and differ only in their implant
layers, so no wire moves and no routing step follows. The specification
allows SLVT on up to 35% of cells, and these swaps use it on a few. Sign-off
reads the libraries of every threshold that the netlist uses. Repairs that
add or remove cells are made before
detailed routing. An ECO that removed hold buffers and split slow nets on
the routed database, and then routed the changed nets incrementally,
stopped twice in detailed routing on nets that it had not changed
(run 39).

.. list-table:: Cells at the first synthesis
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Specification's estimate
   * - ``sge_slice``
     - 11,936
     - 937
     - 24,000
   * - ``sge_top``
     - 42,871
     - 12,300
     - 17,000

Neither level was padded or cut to meet the estimate. The slice needs fewer
cells than estimated because the skewed write shares one rotator among the
eight banks. The top needs more because of its registers: the output FIFO
alone holds 4,096 flip-flops, and the completion delay, the rotated line and
the four spine lanes hold about 3,300 more.

Power
-----

* Bumps lie on a 50 um grid over the whole engine, in columns that alternate
  between VDD and VSS, so every M9 strap under a bump column belongs to one
  net. M8 straps alternate between the nets, and M7 straps cross the slices
  and drop onto the slices' M6 straps, which are the slices' supply pins.
* Each bump is modelled as a source spread over its landing pad on its M9
  strap, not as a single point.
* M8 is the only layer that carries the top's current across, from a bump
  column to points up to 50 um away. Each net carries about 0.8 mA per um
  of engine width. With M8 at 0.40 ohm/sq (the value sign-off reads for the
  kit) over a fraction f of the die height, the drop midway between two
  columns of one net is about
  0.8 mA/um x 0.40 ohm / (f x 104.8 um) x (50 um)^2 / 2, which is 27 mV at
  f = 0.15 (runs up to 27), 13 mV at f = 0.31 (run 29) and 11.5 mV at
  f = 0.33 (from run 31, 2.0 um straps every 3.0 um, the deck's widest M8).
* Up to run 29 the 13 columns started 20 um from the west edge, so VDD's
  last column (570 um) left 86 um of the die beyond it, where the drop
  reached three times the midway figure. From run 31 the array has 14
  columns centred on the die, starting with VSS in the west, so that each
  net has a column within 53 um of either edge. The end columns' strap
  groups would cross the die's edges and keep only the straps inside it,
  and their bumps are fed through those alone. On run 29's placement this
  took the own check from 9.4% to 2.9% on VDD, with VSS at 3.4% (it was
  3.1%), and the figures of run 31 are in its run record.
* The three attempts on the top's grid (M8 at 15%, then 63%, then 67% with
  the columns centred) missed the top's 2.1% (14.7 mV) at the power that
  sign-off then reported, 366.7 mW, in which every SRAM was counted twice.
  At the specification's macro power the engine draws 181 mW (a slice
  31 mW), and run 36's grid reads 2.48% on VDD and 2.46% on VSS, both in
  the strip of ``pt_in`` port buffers over the slices, where the core
  grid's M5 straps are left out over the pin bands
  (``runs/top_grid_breakdown.rst``).
* The strip therefore gets single 0.12 um M5 straps between the ``pt_in``
  pins, one in every fourteenth gap (about 5.4 um apart, 36 in all),
  alternating between the nets, each with the via stack and pads of a strip
  strap of its net. A strap blocks five of the gap's seven M5 tracks, 45 of
  the 1,011 tracks of a pin band. On run 36's database with the straps
  added, the own check reads 1.12% on VDD and 1.17% on VSS. A staggered
  bump array with an M9 mesh (candidate P in the run record) reads lower
  still on sign-off's loading, but asks the chip for a bump map at a fixed
  offset, and is kept on record.
* The slice has M1 and M2 rails and M5 and M6 straps, sized together with
  the pass-through and steering tracks.
* For the analysis each 128 x 64 macro draws 2.5 mW and the 64 x 256 macro
  4 mW, as the specification states. The flow derives at build time a copy of
  each macro's Liberty without its internal power, and sign-off reads those
  copies, so that this power is not counted twice.
