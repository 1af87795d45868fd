sge_top: seventh route (run 43), the fixes for run 38's open items
==================================================================

Run 43 is ``make signoff`` from an empty build folder, started at commit
``b76ea19``. It holds the five fixes judged in runs 40 to 42
(``runs/top_fixes_trial.rst``): the ``sge_cmd`` RTL change for
``sts_ready``, buffers beside the leaf buffers of far ``tck`` groups, a
slew pass and the removal of hold cells from failing setup paths before
detailed routing, and ``scan_in[7:2]`` under their slices. The top's ECO
stage started after commit ``11b6b81`` had been made in the same checkout,
so it ran with the SLVT step below. Eight threads for the top, six for the
slice, whose sign-off ran beside the top's build.

Slice
-----

The slice was rebuilt from synthesis to GDS and gave SIGNOFF PASS with the
same figures as run 24 (setup +21.0 ps, hold +1.3 ps, 30.95 mW), so
``runs/signoff.csv`` did not change for it.

Global and detailed routing
---------------------------

The tree stage inserted 4,206 hold buffers (13,756 endpoints short of
the 25 ps margin). Global routing ended with no overflow at 21.3% of the
resources. Before detailed routing the route stage removed two of the
four hold cells on failing setup paths, inserted 113 buffers in 114 nets
for slew, and gave eight ``u_cmd/push_data`` inputs buffers of their own.
Detailed routing reached no violation after its ninth pass, in 2 h 56 min
at a peak of 32.9 GB::

    pass  0: 30,437 violations (26 min)    pass 5: 25 (44 min)
    pass  1:  4,992 (35 min)                pass 6: 18 (8 min)
    pass  2:  3,641 (25 min)                pass 7: 18 (8 min)
    pass  3:    368 (12 min)                pass 8:  0 (12 min)
    pass  4:     89 (3 min)

ECO
---

The threshold swaps of run 38's ECO had made every cell on the
``sts_ready`` paths LVT and still ended at -23.3 ps. The ECO now makes
cells on paths still short of the setup margin SLVT, and undoes a swap
where a path through the cell would keep less than 5 ps of hold. The
database holds only the libraries that synthesis read, so the ECO adds the
kit's SLVT LEF, whose 212 cells have the same size and pins as the LVT
ones (compared shape by shape). The hold step's RVT swaps are also checked
once more together. From the stage's log (flow SDC, extracted wires)::

    extracted, before the ECO:    worst slack max -32.8, min 3.6, tns max -523.0
    after the clock trim:         worst slack max -39.5, min 1.6, tns max -844.8
    [INFO FLW-0987] setup pass 1: 107 cells made LVT
    [INFO FLW-0999] SLVT pass 1: 38 cells made SLVT, 0 kept for hold
    [INFO FLW-0988] slew: 3 pins over, 2 drivers made LVT
    [INFO FLW-0989] hold: 0 cells made RVT
    after the threshold swaps:    worst slack max -36.2, min 1.6, tns max -336.2

The clock trim made one pad RVT, and the worst setup went from -32.8 to
-39.5 ps with it. The worst path after the swaps is
``pt_in[491]`` into ``u_slice3/pt_in[107]``, through one port buffer that
is already SLVT.

A trial of the ECO on run 43's global routes, in a folder of our own,
showed the in-session figures there to be unreliable: with estimated
wires, a swapped cell's nets lost their wire load, and the session read
+32.7 ps where a new session on the saved database read -31.5 ps. On the
slice's extracted wires (``read_spef``) a trial showed no such loss: three
swaps read the same before and after the SPEF was read again.

Sign-off
--------

The slice's sign-off, beside the top's build, gave SIGNOFF PASS. The
top's ended::

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row sge_top:electrical: remove the row
    OPEN  slack        61 of 63 items passed
          fail setup/func/SS: -0.029573 ns (at least 0), pt_in[491] to u_slice3/pt_in[107];
          17 of 26313 endpoints miss, by 0.229 ns in all
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.337 % (at most 2.1), 23.4 mV at u_slice3 (594.972, 71.367)
          fail drop/VSS: 2.7203 % (at most 2.1), 19 mV at u_slice1 (339.228, 70.983)
    FAIL  clocks       24 of 25 items passed
          fail pending/*: nothing fails under the pending row sge_top:clocks: remove the row
    SIGNOFF FAIL sge_top (not signed off): 25 passed; failed: clocks, electrical; open: ir, slack

Slew, capacitance and the clock tree pass at every corner: no pin over a
limit, clock-pin slew 47.3 ps at TT (``u_tag/edge1_data[334]``), port
skew 32.4, 30.4 and 33.0 ps at SS, TT and FF. The FAIL stands only on the
two pending rows that nothing failed under, and those rows are removed,
so that the top is open on slack and ir alone. The sign-off was not run
again with the rows removed. The ``sts_ready`` paths are met at +31.8 ps
(``u_drain/done_used[2]``), and the ir item reads the figures of runs 37
and 38, still with the largest currents through the M6-M7 vias on the
slices' centre lines (2.65 mA over ``u_slice1``), so its 'tool:' row
stays.

.. list-table:: Run 38 against run 43, top sign-off
   :header-rows: 1

   * - Item
     - Run 38
     - Run 43
   * - Worst setup, SS
     - -23.5 ps (``sts_ready``, 13 endpoints)
     - -29.6 ps (``pt_in`` into ``u_slice3``, 17 endpoints)
   * - Worst setup from ``sts_ready``
     - -23.5 ps
     - +31.8 ps
   * - Worst hold, FF
     - +0.3 ps
     - +1.6 ps
   * - Pins over the slew limit
     - 3
     - 0
   * - Worst clock-pin slew at TT
     - 60.3 ps (``tck``)
     - 47.3 ps (``clk``)
   * - Static drop, sign-off (VDD, VSS)
     - 3.34%, 2.72%
     - 3.34%, 2.72%
   * - Detailed routing
     - 9 passes, about 3 h 10 min
     - 9 passes, 2 h 56 min

The setup miss
--------------

Every failing endpoint is an input of ``u_slice3``. Sixteen come from
``pt_in[462]`` to ``pt_in[502]`` through their port buffers, and one from
``u_spine3/ln_mode[0]`` (-4.9 ps). The launch of a ``pt_in`` path counts
from the ports' reference register, ``u_drain/fifo[1642]`` in lane 2's
tree, at 772.9 ps (late, SS), and the capture at ``u_slice3/clk`` at
412.8 ps (early), with the view's 220.7 ps of setup at ``pt_in[107]``.
The two clock paths share the trunk up to ``clkbuf_trunk_4`` (345.5 ps
late, 306.0 ps early), but an input delay's reference pin earns no
reconvergence credit, so the check carries the 39.5 ps between them.

The tree stage aligns each slice's registers with its lane's, counting
every trunk wire that the lane's clock crosses 12 ps late, as run 37's
extraction showed. ``u_slice3`` sits behind five of them, so its clock pin
is built about 60 ps early, and both of its failing input kinds want it
later. The ``ln_mode`` miss says that slice 3 now stands early against its
own lane too. The tree stage's log puts slice 3's registers at 779.6 ps,
which with the view's insertion of 269.6 ps and the allowance of 60 ps
leaves 450.0 ps at ``u_slice3/clk`` on its estimate. Sign-off's early
arrival there, 412.8 ps, is about 456 ps late, so on this run the trunk to
slice 3 came out only about 6 ps later than the estimate, where run 37's
came out 48.9 ps later at ``clkbuf_trunk_5/A``. The next tree is to take
its allowance from run 43's extraction, lane by lane. The ECO cannot delay ``u_slice3``'s clock pin by more than a
few picoseconds, since it only swaps thresholds, and it was not tried.

Own checks
----------

``bash tests/run_own_signoff.sh`` passed 9 of 10 steps. Scan shift passed
through every chain (slice 468 and 469 flops, top 1,993 to 2,003), BIST
on the final netlists passed on all 35 macros clean and failed the
injected macro alone, the Vt share is 0.1% SLVT at the top (38 of 66,021
cells), and the own drop check reads VDD 1.33% and VSS 1.35% against 2.1%
(run 38: 1.12% and 1.43%), its worst points now at the south-east corner
of the west block. Flat timing failed::

    func   SS      setup          -4.4         2            0
    func   FF      hold            1.6         0            0
      func   SS       -4.4  pt_in[491] -> u_slice3/u_pt/pt_out[107]$_DFF_P_/D
      func   SS       -0.5  pt_in[483] -> u_slice3/u_pt/pt_out[99]$_DFF_P_/D
    PASS views: no slice pin where a view is optimistic by more than 2.0 ps

Flat timing reads the same paths 25 ps better than sign-off on the
slice's view, and still short. Why the worst drop moved to the west block
was not read.

Not run or not read
-------------------

- Where the trunk's extraction differs from the tree stage's estimate on
  this run was not measured repeater by repeater, as it was for run 37,
  and why it differs from run 37's by so much was not found. The 456 ps
  above is the early figure scaled by the derates, not a late report.
  A probe on the tree stage's database read other figures than the stage
  itself, since it lacks the stage's clock wire settings, and was set
  aside.
- The hand-off target was not run on run 43.
