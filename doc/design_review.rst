Eday-SGE design review
======================

The implementation plan was read against the block specification by reviewers
who had no part in writing it.
They worked concrete cases through the plan step by step, recomputed its
budgets, and reported only faults that they could show with a failing case.
The plan was then fixed. The revised plan went through a second review of the
same kind, which gave the cases R2.1 to R2.5.

We also model-checked the link protocol and the completion and drain
pipelines in Murphi before relying on them (``make model``). The message model
covers the engine and the link layer: tags, out-of-order completions, slots
from fill to drain and refill, credits shared by reads and remote writes,
``COPY`` tiles that drain to the link, and core resets in mid-traffic with the
flush exchange. The pipeline model follows the completion pipeline and the
drain pipeline edge by edge, with the tag table, the fill counters, the slot
states and the drain start. Each model has broken variants that must fail
(``make -C model/murphi bad``), and the rows M1 to M6 come from them.

The states below are from the runs of commit 483cea4 and later, recorded in
the run records.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 20 6

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Shown by
     - State
   * - DR1
     - Each slice transposes only its own quarter, so a 32 x 32 BF16 tile
       comes out blocked. Rows 0 to 7 of columns 8 to 15 are turned in slice 1
       and land in output line 0, where line 8 should have them. Only 4 of 16
       blocks are in place, and a line-address swizzle cannot move data
       between lanes.
     - high
     - Fill and drain crossbars at the west end rotate the quarters by row
       block and by column block, so each output line is one column of a row
       group with a quarter from every slice (the implementation plan, Lanes
       and transposition).
     - ``+test=workload``, ``+test=stream_fp32t``, ``+test=stream_fp8t``,
       ``+test=random`` (every swizzle), ``+test=refcheck``
     - passes (bench, commit 483cea4)
   * - DR2
     - With two credits left and the drain reading a line every cycle, remote
       writes reach the request port without a credit. With ``smem_ready`` at
       0, a write can also leave while an earlier shared-memory line still
       waits in the output FIFO.
     - high
     - The drain takes the credit and reserves the request cycle when it
       issues the line's read, from the counter that reads use, and changes
       target only with the output FIFO empty (the implementation plan, Remote
       writes).
     - ``+test=rwrite`` with few credits and ``smem_ready`` backpressure, with
       an assertion that no request leaves without a credit, message model
     - passes (bench)
   * - DR3
     - A slot is held about 470 cycles per tile. Fewer than eight banks means
       fewer or smaller slots, and four, three and two slots sustain 1.1, 0.82
       and 0.55 lines per cycle, so plain tiles miss one line per cycle.
     - medium
     - ``NBANKS`` is 8, which gives four slots of 8 KB (the implementation
       plan, Staging layout). A smaller count would also need smaller slots and
       is weighed against the cell count at the first synthesis.
     - Synthesis cell count per unit, ``+test=stream_plain`` at 200-cycle
       round trips
     - passes (bench; first synthesis counted)
   * - DR4
     - Staging is filled only by reads, so a copy between remote addresses
       needs a read and a write on the one request port for every line.
     - medium
     - None to the design. The copy rate is stated as half a line per cycle,
       the remote-write rate is measured on tiles already staged, and reserved
       write cycles go ahead of new reads (the implementation plan, Remote
       writes).
     - ``+test=rwrite``, including fills mixed with remote writes, checking
       that neither side starves
     - passes (bench)
   * - DR5
     - A configuration write that arrives behind 63 queued descriptors takes
       effect at once, so the queued work runs under the new setting.
     - medium
     - A configuration write waits in the command port until every earlier
       descriptor has sent ``DONE``, and descriptors carry their own modes (the
       interface note, Configuration packets).
     - ``+test=config``
     - passes (bench)
   * - DR6
     - With 200 tags outstanding, ``rst_n`` is held for 16 cycles and tag 40 is
       issued again after the release. The completion of the old tag 40 comes
       back later and is written into the new tile.
     - high
     - After the release the engine runs the flush exchange, after which the
       link layer returns no completion for earlier requests, and it issues no
       tag before the exchange has ended and 256 cycles have passed.
       Completions in reset, in the exchange or the quiet window, or for free
       tags, are dropped and counted (the interface note, Resets).
     - ``+test=reset_core`` with the link model still returning completions
       of requests sent before the reset, message model variant 5
     - passes (bench); message model passes
   * - DR7
     - At power-up with ``trst_n`` low and ``tck`` stopped, the test access
       port is not reset, the BIST select can come up at 1, and every macro
       stays on its BIST path.
     - high
     - ``trst_n`` resets the port asynchronously, with or without ``tck``, and
       the BIST select synchronizer on the ``clk`` side is flushed to 0 within
       two cycles, well inside the core reset's minimum length (the
       interface note, Resets).
     - ``+test=reset_tap`` with ``tck`` stopped, ``tests/run_xprop.sh``
     - passes (bench, xprop)
   * - DR8
     - The BIST select is set while traffic runs. The march overwrites the tag
       table and the queue, and what is left is issued as descriptors
       afterwards. A ``rst_n`` during BIST reads as a pass, and the select's
       switch into the macro multiplexers is timed in no mode.
     - high
     - While the select is 1 the functional logic of both levels is held in
       reset, and it runs the flush exchange when the select falls. A result
       is a pass only with done at 1 and no fail bit, and the ``mbist`` mode
       times the select (the interface note, Memory BIST). The fail bits
       clear three cycles after done falls and pass two ``tck`` stages
       beside done's synchronizer, so a capture after a ``rst_n`` reads the
       finished result or done 0.
     - ``+test=mbist`` started after traffic and cut by ``rst_n``, with a
       fault in the queue macro, ``+test=bist_reset_read`` with the same
       fault and an ``MBIST_STAT`` capture 0 to 60 ns after ``rst_n``
       falls, ``+test=mbist_fault`` with a fault in every bank, sign-off
       timing in the ``mbist`` mode
     - bench passes; ``mbist`` mode met at both levels (run 45)
   * - DR9
     - ``cmd_valid`` and ``cmd_ready`` are both 1 when ``rst_n`` falls in mid
       cycle, so the source counts a transfer at the next edge while the
       input register is being reset.
     - medium
     - ``rst_n`` acts on the third ``clk`` edge, on assertion as on release.
       From that edge the handshake outputs are 0 and the logic behind them is
       cleared, so the outputs change only on clock edges and a transfer at
       that edge is lost with the queued descriptors (the interface note,
       Resets).
     - ``+test=reset_core`` with ``rst_n`` falling in mid cycle during each
       handshake, ``tests/run_xprop.sh``
     - passes (bench, xprop)
   * - DR10
     - A row that is not a whole number of lines needs a partial line, and
       neither the shared-memory port nor the request header has byte
       enables, so the neighbouring bytes are overwritten.
     - high
     - Every request is one aligned 64-byte line. Unaligned addresses and
       strides are rejected with code 3, and a ``size0`` that is not a multiple
       of 64 with code 4 (the interface note, Descriptor).
     - ``+test=random`` with such descriptors, checking the ``ERROR`` word and
       that memory is untouched
     - passes (bench)
   * - DR11
     - The macros alone draw about 1.8 W/mm2. With one feed point per bump on
       a checkerboard, the drop at the top alone comes to about 6%, against
       3% for both levels.
     - high
     - Bump columns alternate between VDD and VSS and each bump is fed over
       its pad. M9 straps follow the bump columns, M8 alternates, and M7 is
       densest over the bank rows. The drop is shared out as 0.3% in the slice
       and 2.1% in the top.
     - IR run of the top on the floorplan grid before the slice's M6 straps
       are fixed, then the IR run of both levels
     - open: the slice meets its 0.3% share (0.22%, run 24, signed off);
       the top's first IR run with the bumps, on its routed database (run
       27), gives 13.3% on VDD and 11.4% on VSS against 2.1%, at point
       loads where sign-off puts each slice's power; with that power spread
       over the slices (``tests/run_own_ir.sh``) the top gives 15.8% on VDD
       at the east end of ``u_slice3`` and 5.1% on VSS, 9.4% and 3.1%
       with M8 widened (run 29), and 3.5% and 3.2% with the bump columns
       centred (run 31, see R3.1). With the strip straps (R4.2) the own
       check passes on run 38 (1.12% and 1.43%); sign-off's item stays
       open on its loading (R4.3)
   * - DR12
     - The completion delay, crossbars, output FIFO and spine lanes need about
       8,000 registers, and three macros need hold buffers, so the top comes
       out well above its estimate of 17,000 cells.
     - low
     - None to the design. The top is counted at the first synthesis and
       reported against the estimate, and the spine band is sized from the
       lane buses and their registers.
     - Synthesis cell count per unit, placement of the top (spine
       congestion)
     - counted: 42,871 cells at the first synthesis
   * - DR13
     - The 50 ps hold of the bank pins needs about five buffers on each of
       8 x 144 inputs, about 5,800 cells or 4 points of utilization, which the
       slice outline did not allow for.
     - medium
     - SRAM clock pins are taken from an earlier point of the clock tree, so
       few buffers are needed, and the outline is derived from the synthesis
       area plus hold buffers plus growth (the implementation plan, Clocks,
       resets and modes).
     - Synthesis cell count per unit, placement of the slice (utilization
       after hold repair)
     - counted: the banks are clocked 55 to 78 ps ahead of their free
       registers, and 676 HB4xp67 hold cells follow the slice tree (run 22);
       the signed-off slice of run 24 fills 53.7% of its core
   * - R2.1
     - A transposed tile with fewer rows than a row group fills only part of
       each output line, so the drain reads stale staging for the rows that
       were never written.
     - high
     - A transposed tile always holds whole row groups of ``G`` rows, the
       address generator splits a matrix by columns, and a descriptor whose
       ``size1`` is not a multiple of ``G`` is rejected with code 5 (the
       interface note, Descriptor and Tiles).
     - ``+test=stream_fp32t``, ``+test=stream_fp8t``, ``+test=workload``,
       ``+test=random`` with partial row groups
     - passes (bench)
   * - R2.2
     - If a remote copy were a read descriptor into staging followed by a
       separate write descriptor, a copy of more than four tiles would fill
       every slot and then wait for a write descriptor queued behind it.
     - high
     - ``COPY`` is one descriptor whose tiles drain to the link, so each slot
       is freed after its last read while the reads of later tiles go on (the
       interface note, Command port).
     - ``+test=rwrite`` with copies longer than four tiles, message model (a
       three-tile ``COPY`` over two slots, no deadlock)
     - passes (bench, message model)
   * - R2.3
     - After a reset, the link layer can hold a request from before the reset
       for longer than the 256-cycle window. Its completion then arrives for a
       tag that has been issued again and is written into the new tile.
     - high
     - The flush exchange with the link layer, which completes or discards
       every earlier request and returns no completion for them after
       ``lnk_flush_done``, plus the 256-cycle quiet window (the interface
       note, Resets).
     - ``+test=reset_core``, message model variant 5
     - passes (bench, message model)
   * - R2.4
     - When the engine alone is reset, its credit count is cleared while the
       link layer still owes credits for requests from before, so the two
       disagree and credits are lost or counted twice.
     - high
     - The counter restarts at 0, credits seen during the exchange are
       ignored, and the link layer returns its whole count after the exchange
       (the interface note, Link port and Resets).
     - ``+test=reset_core``, message model variants 2 and 3
     - passes (bench, message model)
   * - R2.5
     - Handshake outputs gated directly by an asynchronously asserted reset
       can change at any point of the cycle, inside the setup window of the
       neighbouring blocks.
     - medium
     - The reset is synchronized on assertion as well as release, and the
       handshake outputs are gated from registered signals at the same edge
       at which the core is reset, so they are timed as ordinary synchronous
       paths (the implementation plan, Clocks, resets and modes).
     - ``+test=reset_core``, ``tests/run_xprop.sh``, sign-off timing of the
       output ports
     - bench and xprop pass; every output port meets setup and hold in
       the top's sign-off (runs 38 and 43)
   * - R3.1
     - Thirteen bump columns at 50 um over the 656 um engine end with VSS at
       both edges, so the last VDD column (570 um) is 86 um from the east
       end of ``u_slice3``, where bank 7 draws 8 mW. M8, the only layer that
       carries current across, has 0.40 ohm/sq, so the drop there reaches
       about three times the 27 mV found midway between columns (run 27,
       110.8 mV with the slices' power spread).
     - high
     - M8 widened to 63% of the layer (run 29), which cut the drop by 40%.
       From run 31, 14 columns centred on the die with the end groups
       clipped to it, so each net has a column within 53 um of either
       edge, and M8 at 2.0 um every 3.0 um, the deck's widest. The third
       attempt still misses 2.1%: the rest is the spread on M8 across the
       bank rows midway between columns, and the rails of the port buffer
       strip over the pin bands, where the M5 straps are left out.
     - ``tests/run_own_ir.sh`` on the final top, then sign-off's ir
     - open: 3.5% on VDD (a ``pt_in`` buffer in the strip), 3.2% on VSS
       at the east end of ``u_slice3`` (run 31; run 29: 9.4% and 3.1%);
       with each SRAM counted once, run 36 reads 2.48% and 2.46%, both at
       the strip (see R4.1); done with the strip straps, 1.12% and 1.43%
       on run 38 (R4.2), 1.33% and 1.35% on run 43, 1.26% and 1.40% on
       run 45
   * - R4.1
     - The grid was sized for 366.7 mW, but the power check counted every
       SRAM twice: the kit's Liberty internal power (5.4 mW a register
       file) and the specification's 2.5 mW on top. At the
       specification's power the engine draws 181 mW, and the slices take
       69% of it, not 81%.
     - high
     - Sign-off reads the flow's macro views without internal power
       (slice 30.95 mW, top 181.07 mW on run 36). Grids are judged at that
       power from now on.
     - Slice sign-off and the top's power check on run 36
       (``runs/top_grid_breakdown.rst``)
     - done: slice SIGNOFF PASS at 30.95 mW
   * - R4.2
     - At the corrected power the committed grid still misses 2.1% only in
       the ``pt_in`` strip, where no M5 crosses the pin bands. A staggered
       bump array with an M9 mesh (candidate P) changes the bump map that
       the chip must follow: columns at x = 2.996 + 50k um and rows at
       y = 44.76 + 50k um from the engine's origin, engines at an x pitch
       that is a multiple of 100 um, and only R0 or MY placements.
     - medium
     - The next layout keeps the bump columns and adds one 0.12 um M5 strap
       in every fourteenth gap between ``pt_in`` pins (36 in all). On run
       36's database this reads 1.12% (VDD) and 1.17% (VSS). Candidate P
       stays on record.
     - Own check on run 36's database with the straps added
     - done: laid out in run 38, where the own check reads 1.12% (VDD)
       and 1.43% (VSS) on the final database (run 43: 1.33% and 1.35%;
       run 45: 1.26% and 1.40%)
   * - R4.3
     - Sign-off's ir item takes each slice's current at its strap centres
       and reads 3.34% and 2.72% on run 36 at the corrected power, so the
       grid's pass rests on the project's own check.
     - medium
     - The item stays open with a 'tool:' reason and its evidence, and the
       own check stands in.
     - Sign-off's ir on the next layout
     - open ('tool:' row): runs 38, 43 and 45 read 3.34% and 2.72% again,
       while the own check passes
   * - R4.4
     - A 0.12 um strap blocks five M5 tracks, not three or four, since the
       LEF asks 0.072 um next to any shape wider than 0.025 um. Each strip
       gap with a strap keeps 2 of its 7 tracks, 45 of 1,011 tracks a band.
       Each strap's M3 and M4 pads on every rail cut M4 jogs across it.
     - medium
     - Accepted at 45 tracks a band. The straps keep 0.12 um to each pin and
       end 1.06 um above the slice's edge.
     - Global and detailed routing of the next layout, DRC in the strip
     - done: runs 38, 43 and 44 route with no overflow and no
       detailed-routing violation, and the top's drc item passes
   * - R4.5
     - The V6 arrays onto the slices' M6 pins carry up to 28 uA a cut at
       1.25 times the workload's power (2.7 MA/cm2 with an assumed 0.1 um
       cut), the highest current density of the grid. The kit's LEF has no
       DC current limit, so no check judges it.
     - low
     - Unchanged by the strip straps. Listed as an estimate for the
       integrator.
     - none available in the kit
     - open (no limit to check against)
   * - M1
     - A slot freed when its drain starts is taken by the next tile while its
       lines are still unread. With ``smem_ready`` at 0 the drain stalls, and
       a completion for the new tile overwrites a line before it is read out.
     - high
     - The slot is freed at edge 3 of its last read (the implementation plan,
       Drain pipeline).
     - Message model variant 1, pipeline model variant 4,
       ``+test=stream_plain`` with ``smem_ready`` toggling
     - passes (models, bench)
   * - M2
     - A credit for a request taken before the reset arrives during the flush
       exchange and is counted. The link then returns its whole count, and the
       engine holds one credit more than the link layer has room for.
     - high
     - Credits seen while ``lnk_flush_req`` or ``lnk_flush_done`` is 1 are
       ignored (the interface note, Resets).
     - Message model variant 2, ``+test=reset_core`` with a credit returned
       during the exchange
     - passes (models, bench)
   * - M3
     - A ``GATHER`` tile waits in the output FIFO with ``smem_ready`` at 0
       while the next descriptor, a ``COPY``, drains to the link. If the drain
       changed target then, the ``COPY`` lines and its ``DONE`` would leave
       first.
     - high
     - The drain changes target only when no line waits for the other one, so
       lines leave in descriptor order across both ports and ``DONE`` words
       follow (the interface note, Shared-memory port).
     - Message model variant 4, ``+test=rwrite`` with ``smem_ready`` at 0
       while a ``COPY`` follows a ``GATHER``
     - passes (models, bench)
   * - M4
     - A fill tracker that counts lines at edge 3 marks a tile full three
       edges before its last bank write. The data read out is still right,
       because the first bank read of the drain comes at least one edge after
       that write, but the margin is a single edge.
     - low
     - The fill tracker counts at edge 6, with the bank write (the
       implementation plan, Completion pipeline).
     - Pipeline model variant 1, fill-tracker assertion in
       ``+test=stream_plain`` and ``+test=random``
     - passes (models, bench)
   * - M5
     - A tag released when its completion is first registered can be issued
       again one cycle later, and the new entry is then written into the tag
       table at the edge at which the old completion reads it.
     - high
     - The tag is released at edge 3, after its entry has been read, so the
       earliest rewrite comes two edges after the read (the implementation
       plan, Completion pipeline).
     - Pipeline model variant 3, ``+test=random`` with every tag outstanding
       and the awaited tag's completion returned first
     - passes (models, bench)
   * - M6
     - A core reset during the flush exchange drops ``lnk_flush_req`` before
       ``lnk_flush_done`` has risen, or leaves ``lnk_flush_done`` at 1 when the
       engine raises ``lnk_flush_req`` again. The interface note does not say
       what the link layer does in either case.
     - medium
     - The link layer answers every rise of ``lnk_flush_req`` and returns its
       whole count after every exchange. The engine may take a
       ``lnk_flush_done`` left at 1 as its answer, which is safe because no
       request leaves between the two exchanges (the interface note, Resets).
     - Message model with two resets, ``+test=reset_core`` with a second
       reset during the exchange
     - passes (models, bench)

Protocol model sizes
--------------------

Both models run at the smallest sizes at which requests meet: two slots used
round robin, tiles of two lines, three tags and, in the message model, two
credits. Descriptors have one to three tiles, so a descriptor wraps around the
slots. Idle fields are undefined, and descriptor ids are renumbered from the
oldest one without ``DONE``.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - Message model
     - 6,220,143
     - 94 s
     - No error, no deadlock, returns to idle
   * - Pipeline model
     - 183,492
     - 5 s
     - No error, no deadlock, pipelines empty

The figures come from ``make model`` with rumur 2025.02.02 on four threads.
The models leave out the following, which the testbench must cover:

* Configuration packets, the pause bit, rejected descriptors, status-port
  backpressure and the queue's push and read in one cycle.
* Line contents, transposition, swizzle and the shorter last tile. A line is
  named by its descriptor, tile and position.
* Time in the message model. The quiet window is a wait of any length, the
  link layer's buffer is in order, and only one reserved remote-write line is
  held at a time. Deadlock and return to idle are judged after the second
  and last core reset.
* Credits, resets, remote writes, the modes and the FP8 half-rate drain in the
  pipeline model. It returns a completion two edges after its request at the
  earliest and starts a drain at the edge after the tile is full.
