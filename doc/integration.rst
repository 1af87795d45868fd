Eday-SGE integration notes
==========================

Eday-SGE is delivered as one hard macro, ``sge_top``, of 655.992 x 104.760 um
in ASAP7. It holds the command, address, tag, fill and drain logic, three
SRAMs and four copies of the hardened ``sge_slice`` (``u_slice0`` to
``u_slice3``), and it runs on one core clock, ``clk``, at 1.0 GHz, with the
test access port on ``tck``. These notes give what the endpoint's integrator
needs to place, connect, time, test and power it. Port formats, registers
and protocol rules are in *Eday-SGE interface*, and the reasons behind the
floorplan and budgets are in *Eday-SGE implementation plan*.

Unless a figure names another run, it comes from run 37 or from run 38,
with the slice of run 24 signed off again on its present GDS (SIGNOFF
PASS). Run 45 is the latest routed build of the top (sign-off verdict
OPEN, see Open items); the hand-off views, the power and the drop per
rail are its own, and are named so. Runs 38 to 45 keep the floorplan,
pins and bumps of run 36, with M5 straps in the ``pt_in`` strip added to
its grid in run 38.

Instantiation
-------------

The engine is instantiated as the module ``sge_top`` with the ports listed in
*Eday-SGE interface*, section Ports. All of them are single-bit or packed
vectors. No parameter is exposed.

* Placement: orientation R0. The engine's pins lie on its own M5 and M7
  routing tracks. The top places each slice at an origin that is a
  multiple of 1.728 um in x and 8.64 um in y, which keeps the slice's rows
  and M1 to M7 tracks on the top's grid, and we recommend the same rule
  for the engine's origin in the parent.
* Blockage: the abstract blocks M1 to M9 over the whole outline, with
  windows in M5 and M7 just wide enough for a wire on each signal pin's
  track. Nothing may be routed over the engine. The obstruction starts
  0.216 um east of the west edge, where the first drawn shapes are (the
  core inset). The strip in between is empty in the GDS, so a parent router
  may enter it and must keep the layer spacing to the engine's shapes at
  x = 0.216 um. A west halo of 0.216 um avoids that.
* Neighbours: the pass-through bus enters on the north edge and leaves on
  the south edge, so the block that owns it sits to the north and its
  continuation to the south. Every other signal pin is on the south edge
  between x = 0 and 272 um, except six scan inputs in the next build (see
  Pin map).
* The 32 slice banks and the three top SRAMs are the kit's stand-in macros
  (``fakeregfile_128x64``, ``fakeram7_64x256``). They have LEF and Liberty
  views but no drawn layout, so their cells in the GDS are empty and must
  be replaced by the real memories before tape-out.

Pin map
-------

Pins are 0.024 um wide on M5 and 0.032 um on M7, and reach 4 wire widths
into the outline (0.096 and 0.128 um). Ranges are pin centres along the
edge, taken from the engine's LEF of run 36. Buses are placed in ascending
bit order from west to east. In the west block the pins alternate between
M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 22 26

   * - Pins
     - Edge
     - Layer
     - x (um)
     - Note
   * - ``clk``, ``rst_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``scan_en``, ``test_mode``
     - south
     - M5, M7
     - 1.068 to 1.884
     - ``clk`` first, at 1.068 (M5)
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5, M7
     - 2.000 to 3.516
     -
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[255:0]``
     - south
     - M5, M7
     - 3.600 to 30.012
     -
   * - ``sts_valid``, ``sts_ready``, ``sts_data[63:0]``
     - south
     - M5, M7
     - 30.096 to 36.780
     -
   * - ``lnk_req_valid``, ``lnk_req_hdr[63:0]``, ``lnk_req_data[511:0]``
     - south
     - M5, M7
     - 36.880 to 96.016
     -
   * - ``lnk_req_credit``, ``lnk_flush_req``, ``lnk_flush_done``
     - south
     - M5, M7
     - 96.108 to 96.300
     -
   * - ``lnk_cpl_valid``, ``lnk_cpl_tag[7:0]``, ``lnk_cpl_data[511:0]``
     - south
     - M5, M7
     - 96.400 to 149.776
     -
   * - ``smem_valid``, ``smem_ready``, ``smem_addr[25:0]``, ``smem_data[511:0]``
     - south
     - M5, M7
     - 150.924 to 186.064 and 236.652 to 271.824
     - Split around ``u_slice0``'s ``pt_out`` band
   * - ``pt_in[127:0]``
     - north
     - M5
     - 187.116 to 235.596
     - Above ``u_slice0``
   * - ``pt_in[255:128]``
     - north
     - M5
     - 314.988 to 363.468
     - Above ``u_slice1``
   * - ``pt_in[383:256]``
     - north
     - M5
     - 442.860 to 491.340
     - Above ``u_slice2``
   * - ``pt_in[511:384]``
     - north
     - M5
     - 570.732 to 619.212
     - Above ``u_slice3``
   * - ``pt_out[511:0]``
     - south
     - M5
     - as ``pt_in``
     - Bit ``i`` on the same track as ``pt_in[i]``
   * - ``VDD``, ``VSS``
     - whole height
     - M9
     - see Power
     - 40 straps each, 1.6 um wide

From run 43 on, the build places ``scan_in[7:2]`` east, each pair below the scan
inputs of the slice whose chains it starts: ``scan_in[3:2]`` at x = 398.220
and 398.460 um under ``u_slice1``, ``scan_in[5:4]`` at 526.092 and 526.332
um under ``u_slice2`` and ``scan_in[7:6]`` at 653.964 and 654.204 um under
``u_slice3``, all on M5, and the other west pins spread over the freed
room. The views of run 38, which this map gives, still have all eight at
the west end.

The slice's own pins, for a flat or hierarchical analysis, are all on M5:
``pt_in[127:0]`` on the north edge from 36.780 to 85.260 um and
``pt_out[127:0]`` right below them on the south edge, ``clk`` at 61.020 um,
the line and read ports from 1.356 to 35.292 um, and the readout, reset,
BIST and scan pins from 86.748 to 120.684 um. Its supply pins are eleven
horizontal M6 straps of each net, 0.288 um wide and 5.4 um apart.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Pin
   * - ``clk``
     - 1.0 ns (``func``, ``mbist``), 10 ns (``shift``)
     - 30 ps, 8 ps
     - south edge, x = 1.068 um
   * - ``tck``
     - 20 ns, asynchronous to ``clk``
     - 30 ps, 8 ps
     - south edge, x = 1.260 um

Every mode has its own SDC, and each sources the level's common file
(``sge_top.sdc``) with ``sdc_mode`` set. Timing carries 5% OCV on cells and
wires, and 10% on the SRAMs, whose Liberty views are typical only.
Sign-off times every mode at SS (0.63 V, 100 C), TT and FF, where setup is
tightest at SS and hold at FF, and it takes power and drop at TT.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - ``clk``
     - Case settings
   * - ``func``
     - ``func.sdc``
     - 1.0 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select 0 (the ``QN`` pins of
       ``u_sync_bist_sel/q*`` and ``u_spine*/slice_bist_sel*`` at 1);
       ``scan_in`` setup false
   * - ``mbist``
     - ``mbist.sdc``
     - 1.0 ns
     - ``scan_en`` 0, ``test_mode`` 0, BIST select timed as a signal;
       ``scan_in`` setup false
   * - ``shift``
     - ``shift.sdc``
     - 10 ns
     - ``scan_en`` 1, ``test_mode`` 1

The ``scan_in`` setup exception of ``func`` and ``mbist`` rests on sign-off's
``rtl`` and ``equiv`` checks, which match every register of the final
netlist to the RTL with ``scan_en`` at 0, where ``scan_in`` reaches no
register. The other exceptions are on the asynchronous inputs:

* ``rst_n`` paths are bounded to one ``clk`` period without clock latency
  and have no hold check.
* ``trst_n`` recovery is bounded to 10 ns (half a ``tck`` period). Its
  removal is not timed, so ``tms`` must be held at 1 while ``trst_n``
  rises.
* The crossings between ``tck`` and ``clk`` (BIST select, start and done,
  each through a two-stage synchronizer, and the fail bits, which pass two
  ``tck`` stages beside done's) are bounded to 1 ns without clock latency
  and have no hold check.

On run 38 the port skew of ``clk`` in ``func`` and ``mbist`` is 33.7 ps at
SS, 24.5 ps at TT and 27.6 ps at FF (limit 50 ps). The clock-pin slew is
60.3 ps at TT at one ``tck`` leaf, 0.3 ps over its limit (see Open items).

Port budgets
------------

The budgets are the specification's. Each gives the outside's share of the
cycle, counted from the mean arrival of the clock at the engine's own
registers, not from the ``clk`` pin. Every port is timed with a
``BUFx4_ASAP7_75t_L`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input (max, min)
     - Output (max, min)
     - Modes
   * - ``lnk_*``
     - 350 ps, 0
     - 350 ps, 0
     - every mode
   * - ``cmd_*``, ``sts_*``
     - 500 ps, 0
     - 500 ps, 0
     - every mode
   * - ``smem_*``, ``pt_in``, ``pt_out``
     - 400 ps, 0
     - 400 ps, 0
     - every mode
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 20% of the ``clk`` period, 0
     -
     - every mode (``scan_in`` setup only in ``shift``)
   * - ``scan_out``
     -
     - 20% of the ``clk`` period, 0
     - every mode
   * - ``tms``, ``tdi``
     - 5 ns after the falling ``tck`` edge, 0
     -
     - every mode
   * - ``tdo``
     -
     - 5 ns, 0
     - every mode

Because the budgets count from the engine's registers, the parent's clock
tree must deliver ``clk`` to the engine's pin early by the engine's own
insertion delay, in the same way as the top clocks each slice early. The
Liberty models count every arc from the ``clk`` pin and so carry that
delay. In the bounded models written from run 36, the data inputs
compared in Views need up to 607 ps of hold at SS and 420 ps at FF, and
their setup requirements are negative (down to -451 ps at SS), so an input
that is clocked from a parent tree without that offset will need hold
delay rather than speed.

``scan_en`` and ``test_mode`` change only in scan, whose clock is 10 ns, so
the flow times them with a setup multicycle of 10 and a hold multicycle of
9. A Liberty model cannot carry a multicycle, and the models show their
full path (1,430 ps of setup at SS on ``scan_en``), so the parent's SDC
must repeat that exception.

Resets and the link flush
-------------------------

Two resets are defined in *Eday-SGE interface*, section Resets. The
sequences below give the integrator's side.

.. list-table::
   :header-rows: 1

   * - Reset
     - Kind
     - Minimum length
     - Clears
   * - ``rst_n``
     - Active low, asserted and released through a three-flop synchronizer
       on ``clk``
     - 16 ``clk`` cycles, with ``clk`` running
     - Everything except the pass-through bus and the test access port
   * - ``trst_n``
     - Active low, asynchronous, with or without ``tck``. Hold ``tms`` at 1
       while ``trst_n`` rises, as IEEE 1149.1 recommends.
     - 1 ns (the cell's pulse width)
     - The test access port, to Test-Logic-Reset with ``IDCODE``

Core reset and flush exchange:

#. Drive ``rst_n`` low for at least 16 ``clk`` cycles. It acts on the third
   edge after the change, and from that edge ``cmd_ready``, ``sts_valid``,
   ``lnk_req_valid``, ``smem_valid`` and ``lnk_flush_req`` are 0. Every queued
   descriptor, staged line and outstanding tag is lost without a status word.
#. Release ``rst_n``. The command port accepts commands from the first edge
   after the synchronized release.
#. The engine raises ``lnk_flush_req``. The link layer completes or discards
   every request taken before, and then answers with ``lnk_flush_done`` at 1.
#. The engine drops ``lnk_flush_req``. The link layer drops
   ``lnk_flush_done`` and returns its whole credit count as single-cycle
   pulses on ``lnk_req_credit``.
#. The engine issues no read tag until the exchange has ended and 256 cycles
   have passed since the release.

The link layer must answer every rise of ``lnk_flush_req``, and must return
its whole credit count after every exchange. Credits and completions that
arrive in reset or while ``lnk_flush_req`` or ``lnk_flush_done`` is 1 are
ignored. A ``lnk_flush_done`` still at 1 after a reset that interrupted an
exchange answers the new request.

The BIST select holds the functional logic of both levels in reset, as
``rst_n`` does, and the flush exchange runs again when it falls, so the link
layer must also be ready to answer a flush after a memory test. In
``test_mode`` the reset synchronizer is bypassed and ``rst_n`` drives the
core reset directly, so that the tester controls it.

The interface sets no power-up order. Holding ``rst_n`` low with ``clk``
running, and ``trst_n`` low, until the supplies are stable brings both
domains to a known state. The test access port can also be reset by five
``tck`` cycles with ``tms`` at 1.

Pass-through bus
----------------

``pt_out`` equals ``pt_in`` exactly two ``clk`` edges earlier. The bus is not
reset and is unaffected by every reset and mode, except scan shift, in
which its registers are part of the chains. Each quarter of 128 bits crosses
one slice:

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
   * - Port buffer
     - ``pt_in`` port on the north edge, one buffer in the 12-row strip above
       the slices, then an M5 wire on the same track down to the slice pin
   * - Register 1
     - The slice's pass-through register, in the south half of
       ``u_sliceK`` (bits ``128K`` to ``128K+127``)
   * - Register 2
     - The spine lane register of ``u_spineK``, right below the slice,
       which drives ``pt_out`` on the south edge, on the same track as the
       ``pt_in`` bit above it

Both sides of the bus have the 400 ps budget of the table above. The hold
budget of ``pt_in`` inside the slice is -60 ps, since the slice adds the
delay that the top's derated tree needs (*Eday-SGE implementation plan*,
Budgets). In flat timing of run 37 the worst of these paths
(``pt_in[441]`` into ``u_slice3``) meets hold at FF with 4.7 ps.

Scan
----

The engine has full scan with eight chains. Chain ``k`` starts at
``scan_in[k]``, runs through chain ``k mod 2`` of slice ``k/2``, continues
through the top's own flops and ends at ``scan_out[k]``. Shift runs with
``scan_en`` and ``test_mode`` at 1 and ``clk`` at 10 ns, as in
``shift.sdc``. In ``tests/run_scan_shift.sh`` the bits are driven and
sampled at the falling edge of ``clk``.

.. list-table:: Chains of the final netlist of run 37, traced by ``tests/run_scan_shift.sh``
   :header-rows: 1

   * - Chain
     - Length (flops)
     - Of which in the slice
     - Polarity at ``scan_out``
   * - 0, 2, 4, 6
     - 1,993 (chain 0), 2,001
     - 468
     - inverted
   * - 1, 3, 5
     - 2,002
     - 469
     - true
   * - 7
     - 2,003
     - 469
     - inverted

The scan flops are ``SDFH`` cells, which have only an inverted output, so
the chains invert from flop to flop, and a chain with an odd number of
inversions returns the complement of what was shifted in. All 12,257 scan
flops of the engine are on a chain, and the shift test passed for 8 of 8
chains on run 37's final netlists (10,095 cycles at 10 ns). Kept out of the
chains are the reset synchronizer, the test access port (its flip-flops
reset asynchronously with ``trst_n``) and the first stage of every
synchronizer.

``test_mode`` opens every clock gate and makes ``rst_n`` the core reset
without the synchronizer. The memories are not on the chains and are tested
by the memory BIST. No test patterns have been generated, and sign-off has
no capture mode (``scan_en`` 0 with ``test_mode`` 1). The flow's own SDC
times both enables free at 1 GHz.

Memory BIST
-----------

All 35 macros (the 32 slice banks, the two tag tables and the descriptor
queue) are tested in parallel at the core clock by March C-, twice, on a
solid and on a checkerboard background. The run is controlled through the
test access port, with the engine in ``mbist`` (``scan_en`` and
``test_mode`` at 0, ``clk`` at 1.0 GHz). The instruction register is 4 bits
wide, and the data registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0001
     - ``IDCODE`` (after reset)
     - 32 bits, 0x15C6E0B5
   * - 0100
     - ``MBIST_CTRL``
     - 2 bits: bit 0 select, bit 1 start
   * - 0101
     - ``MBIST_STAT``
     - 36 bits: bit 0 done, bits 35:1 fail
   * - 0000, 1111 and every other code
     - ``EXTEST``, ``BYPASS``
     - 1 bit of bypass (there is no boundary scan)

A run:

#. Reset the test access port and load ``MBIST_CTRL``.
#. Shift in select 1 with start 0 and pass Update-DR. The functional logic
   enters its BIST hold within 16 ``clk`` cycles.
#. Shift in select 1 with start 1 and pass Update-DR.
#. Wait. Done rises 2,562 ``clk`` cycles (2.56 us at 1.0 GHz) after the run
   starts, plus the synchronizer and lane register delays. The bench
   requires done in a read begun 120 cycles after that.
#. Load ``MBIST_STAT`` and shift out 36 bits.
#. Shift ``MBIST_CTRL`` to select 0. That ends BIST mode, clears done and
   the fail bits, and starts a flush exchange on the link.

A result is a pass only when done is 1 and every fail bit is 0. The fail
bits read 0 until done is 1. A run can be repeated without leaving BIST mode
(at another supply, for example) by shifting start 0 and then start 1 with
select 1, which clears done and the fail bits and starts the march again.

.. list-table:: Fail bits of ``MBIST_STAT``
   :header-rows: 1

   * - Bit
     - Macro
   * - ``1 + 8s + b``
     - Bank ``b`` (0 to 7) of slice ``s`` (0 to 3), bits 1 to 32
   * - 33
     - Tag table of tags 0 to 127
   * - 34
     - Tag table of tags 128 to 255
   * - 35
     - Descriptor queue

The bench's ``mbist`` and ``mbist_fault`` runs check this sequence on the
RTL, the second with a stuck bit and a coupling fault injected into the
memory models. ``tests/run_bist_final.sh`` runs it through the test access
port on run 37's final netlists. All 35 macros pass clean, and a bit stuck
at 1 in bank 5 of ``u_slice2`` fails that macro alone. Done reads 0 at 2,540
and 1 at 2,660 ``clk`` cycles after the start's Update-DR.

Power
-----

The engine takes one supply pair, ``VDD`` (0.70 V at TT) and ``VSS``, on
its M9 straps. Bumps are expected directly above it, on a 50 um grid of 14
columns and 2 rows, with columns alternating between the nets and VSS on
the west. Each bump lands as a 20 um pad on a group of six 1.6 um M9 straps
at a pitch of 3.3 um. The two end columns keep only the four straps that lie
inside the die. This map is written into the sign-off configuration by
``flow/sge_top/bumps.py``.

.. list-table::
   :header-rows: 1

   * - Net
     - Bump columns, x (um)
     - Rows, y (um)
   * - VSS
     - 2.996, 102.996, 202.996, 302.996, 402.996, 502.996, 602.996
     - 27.38, 77.38
   * - VDD
     - 52.996, 152.996, 252.996, 352.996, 452.996, 552.996, 652.996
     - 27.38, 77.38

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - ``sge_top``
     - ``sge_slice``
   * - M1, M2
     - Rails on every row
     - Rails on every row
   * - M5
     - Pairs of 0.12 um straps every 5.4 um, left out of the ``pt_in``
       strip over the pin bands
     - Pairs of 0.12 um straps every 1.08 um
   * - M6
     - Pairs of 0.288 um straps every 5.4 um
     - Pairs of 0.288 um straps every 5.4 um, the slice's supply pins
   * - M7
     - 0.544 um straps, each net every 10.8 um, and every 5.4 um over the
       slices, where they drop onto the slices' M6 pins
     - not used
   * - M8
     - 2.0 um straps alternating between the nets every 3.0 um (67% filled),
       the only layer that carries current across
     - not used
   * - M9
     - Groups of six 1.6 um straps under each bump column, the supply pins
     - not used

.. list-table:: Power and static drop
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Engine power at TT, workload's peak window (1,654 to 4,214 ns)
     - 180.9 mW
     - run 45, sign-off
   * - Slice power at TT
     - 30.95 mW
     - sign-off of the slice's present GDS, each SRAM counted once
   * - Slice drop, each rail (limit 0.3%)
     - VDD 0.19%, VSS 0.21%
     - same
   * - Engine drop, sign-off (limit 2.1%)
     - VDD 3.34% (23.3 mV at ``u_slice3``'s centre line), VSS 2.72%
       (19.0 mV at ``u_slice1``'s), with each slice's power taken in at its
       supply straps on its centre line
     - run 45, sign-off
   * - Engine drop, own check (limit 2.1%)
     - VDD 1.26% (8.84 mV at 149.3, 1.1 um), VSS 1.40% (9.80 mV at
       149.7, 1.4 um), both in the west block's south, with each slice's
       power spread over its area
     - run 45, ``tests/run_own_ir.sh``

The specification allows 3% per rail at 1.25 times the peak power, which is
2.4% at the workload's power. Of that, 0.3% goes to the slice and 2.1% to
the top. Earlier figures (366.7 mW, and 7.97% and 6.50% from sign-off)
counted every SRAM twice, once in the kit's Liberty internal power and once
at the specification's figure. Sign-off now reads the flow's macro views,
which carry no internal power. Single 0.12 um M5 straps between the
``pt_in`` pins, one in every fourteenth gap and 36 in all, feed the strip's
rails since run 38. The bump map is unchanged. The per-rail
voltage maps of the hand-off are sign-off's, with the point loads described
above.

Drop per rail
~~~~~~~~~~~~~

The tables and maps below are generated from the final database of run 45,
which has the M5 straps between the ``pt_in`` pins, by
``flow/scripts/ir_report.py``. ``make handoff`` also runs it into
``build/handoff/sge_top/ir/report``. Sign-off's figures over the slices
show its point loads on their centre lines, and the own check's show the
grid with each slice's power spread over its outline.

.. include:: ir_results.rst

Views
-----

``make handoff`` builds the views into ``build/handoff/`` after both levels
have been through sign-off. It runs ``sge_slice-abstract`` and
``sge_top-final`` first, takes the netlists, parasitics and drop maps from
sign-off's outputs under ``build/signoff/``, and stops with a message if any
of them is older than the final database, because sign-off must then run
again. It stops too if a view is missing or empty, and ends with a listing
of every file and its size. That last check is ``make handoff-check``,
which can also be run on its own against a folder built earlier; on a
folder whose ``sge_top_slow.lib`` was empty it stopped with ``handoff: no
.../sge_top/sge_top_slow.lib``. ``HANDOFF_OUT``, ``HANDOFF_SIGNOFF``,
``HANDOFF_TOP_DB`` and ``HANDOFF_SLICE_DB`` move the output, the sign-off
outputs and the final databases, and ``HANDOFF_STAGES=`` leaves out the
flow's stages, for a build from databases made elsewhere.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``sge_slice`` or ``sge_top``)
     - Source
   * - ``LEVEL.gds``
     - The final stage's GDS. The top's holds the slice merged in
   * - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, with a window cut in
       the obstruction for each signal pin
   * - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - ``write_timing_model`` at SS, FF and TT, one corner a session
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Sign-off's final netlist, without and with supply connections
   * - ``LEVEL_SS.spef``, ``LEVEL_FF.spef``, ``LEVEL_TT.spef``
     - Sign-off's extraction. The kit's rules have one RC corner, so the
       three files are the same
   * - ``sdc/LEVEL.sdc``, ``sdc/func.sdc``, ``sdc/shift.sdc``,
       ``sdc/mbist.sdc``
     - The level's constraints, as committed
   * - ``sdc/MODE_SS.sdc``, ``sdc/MODE_FF.sdc``, ``sdc/MODE_TT.sdc``
     - The mode's constraints resolved by ``write_sdc`` at each corner,
       from a session that read the final database and that corner's
       extraction, in ps
   * - ``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``, ``ir/*.log``
     - Sign-off's static drop of the final database, per rail

The Liberty models of both levels are written in the same way. The slice's
come from ``sge_slice-abstract`` and the top's from
``flow/common/handoff_views.tcl``. Each is read from the final database
with the propagated clock tree and extracted parasitics (the flow's own for
the slice, sign-off's for the top), under the flow's SDC, which times all
modes together with the scan and BIST enables free. No input
carries a driving cell, the clock pins included, because
``write_timing_model`` would add the driver's delay to every arc. Each model
is written at 0 ps and at 50 ps of input slew and keeps the setup values of
the second and the hold values of the first. Every input of the top's
models of run 36, the clock pins included, carries a ``max_transition`` of
50 ps, which the parent must meet. The SRAM arcs rest on the kit's
typical-only macro models at every corner, so every figure that passes
through an SRAM is an estimate.

``write_timing_model`` sets the SDC's derates aside and times the clock from
an ideal edge at the port, so every check of both levels' models is timed
again with the derates, a clocked delay of 0 at each port, no uncertainty
and no path exceptions. The larger value is kept for setup, hold and
clock-to-output on both clocks, with the parent's own 5% divided out of the
clock-to-output arcs. Against flat timing of run 36 on 17 inputs and 11
outputs, the top's bounded models written from it are equal or pessimistic
at every compared value except on ``test_mode``, ``scan_en``, ``trst_n``
and ``tdo``, whose exceptions the bounds do not yet remove. The parent must
add that margin on them or time the engine flat.

.. list-table:: Top model against flat timing, run 36
   :header-rows: 1

   * - Port and check at SS
     - Model against flat timing
   * - ``test_mode`` setup
     - 83 ps optimistic
   * - ``scan_en`` setup
     - 35 ps optimistic
   * - ``trst_n`` setup at the falling ``tck`` edge
     - 53 ps optimistic
   * - ``tdo`` clock-to-output
     - 17 ps optimistic
   * - ``rst_n`` setup
     - 641 ps pessimistic

The slice's views are bounded in the same way, and
``tests/run_flat_timing.sh`` fails where one is more than 2 ps optimistic
against flat timing at any slice pin. On run 36's files the bounded views
are at worst 7.5 ps pessimistic on setup, 1.9 ps optimistic on
clock-to-output and 3.1 ps pessimistic on hold. The views that run 37 was
built with predate the bounds and are up to 34.4 ps optimistic.

Against run 38, ``make handoff HANDOFF_RUN='run 38' HANDOFF_STAGES=`` took
26 minutes at two threads (20 minutes against run 36). Its GDS check found
the four slices merged, each with the 174,512 shapes and 242,865 instances
of the slice's own GDS, every view of both levels was written, and its drop
results are those given under Drop per rail.

Points to note in the views:

* The top's GDS holds every standard cell that the slice also uses with
  each shape twice (145 cells), because the merge reads those cells from
  both the kit's GDS and the slice's GDS. All 145 are exact copies, and
  sign-off's DRC and LVS pass on this GDS, but a DRC deck that flags
  duplicate shapes will see them.
* The models give ``VDD`` and ``VSS`` as input pins with a
  ``max_transition``, and their ``area`` is the sum of the cells and macros
  (26,579 um2 for run 36's top), not the outline. The LEF gives it.
* The committed mode SDCs source the sign-off command's clock-arrival
  procedures (``at_mean_arrival``), which the integrator's tools will not
  have. The integrator should use the resolved files instead, one for each
  mode and corner, because the reference register that sets the budgets
  differs between corners (on run 36, ``u_spine1/pt_out[119]`` at SS,
  ``u_link/lnk_req_data[94]`` at FF and ``u_drain/fifo[27]`` at TT for
  ``clk``). They give each budget as a plain ``-reference_pin`` on that
  register's clock pin and need nothing from the sign-off installation.
  The top's ``func_SS.sdc`` of run 36 matches the constraints that
  sign-off's own session read, line for line, apart from its time unit
  (ps against ns). They name instance pins of the final netlist, so they
  hold only for these netlists.

Open items and estimates
------------------------

The hand-off views are run 45's: ``make handoff HANDOFF_RUN='run 45'
HANDOFF_STAGES=`` took 30 minutes and wrote all 59 views of both levels.
The comparisons of the top's models against flat timing below are run
36's and were not made again. Run 45, the latest build, is routed and timed with setup
and hold met at every corner and mode, and its sign-off leaves two items
open, which stand in the sign-off pending list. The project's README
(Status) gives their history.

* Slack: met on run 45, setup +9.2 ps at SS (the slices' ``pt_in``
  inputs, 400 ps budget, +9.2 to +10.5 ps) and hold +0.5 ps at FF. Run 43
  missed setup by 29.6 ps at the ``pt_in`` inputs of ``u_slice3``, and
  run 38 at ``sts_ready`` by 23.5 ps; the views of run 38 carry that miss.
* Slew: run 45 has two pins over the 320 ps limit at SS, on one net
  inside the engine (332.8 and 324.0 ps), which the parent does not see at
  its pins. Run 38 had three pins over and one ``tck`` leaf 0.3 ps over
  the clock-pin slew limit at TT.
* Drop: sign-off's figure is listed with a 'tool:' reason, because it
  measures the spreading from the slices' supply straps (see Power), not
  the top's grid. The own check, which stands in for it, meets the top's
  2.1% share on both rails.
* Flat timing (``tests/run_flat_timing.sh``) fails on run 38 on the
  ``sts_ready`` paths (18.9 ps of setup, 7 endpoints) and passes on
  run 45 (setup +8.9 ps at SS, hold +0.5 ps at FF, in every mode). No
  slice view is optimistic by more than 2 ps on run 45.
* The crossings and structure checks list the test access reset and the
  scan data in the functional modes with reasons, which the sign-off
  command does not verify.
* Estimates: all SRAM timing (typical-only models), the SRAM power (the
  specification's 2.5 mW per 128 x 64 macro and 4 mW for the 64 x 256
  macro) and the SRAM layout, which is empty.
* Not run for these notes: test pattern generation, and a check of the
  hand-off views in a tool other than OpenROAD and KLayout.
