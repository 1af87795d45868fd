sge_top: spine band opened and hold repaired with delay cells
=============================================================

Run 18's detailed routing had 51,585 violations after its first pass and
did not converge in time. We ran that first pass again in a scratch session
on run 18's global route (8 threads, 32 minutes) and wrote its violation
report, to see where the violations lie.

Where the violations were
-------------------------

Violations of run 18's first pass, in bins of 25 um by 10 um (x from the
west edge, y from the south edge; about 42,000 of them located)::

    y\x     0    25    50    75   100   125   150   175   200   225   250   275   300   325   350   375   400
      20   158   261   348   279   821  1133   110    71   200   151   106    53    79    76    73    56    10
      10   321   453   359   422  1222  1677   417   943  1013   869  1116  1292   484   679   965   789   559
       0   916   450    95   555  5639  2637   249   436   672   561  1054   946   953   468   428   546   331

Most were M2 shorts and end-of-line spacing, where cells are dense. Two
areas held two thirds of them:

* Beside the completion pins (x 100 to 150 um, y below 20 um), about
  13,000. Cells filled 91% of that area. Hold repair had put 2,870 BUFx2 of
  about 12 ps at FF there, five or six on each completion input, because
  every input port's hold carries 5% of derating on both sides of the whole
  tree (OpenSTA gives a port's reference pin no reconvergence credit).
* The lower half of the spine band under ``u_slice0`` to ``u_slice2``, about
  14,000, at 42 to 79% density. Each spine-lane fence covered the upper half
  of the band under its slice, and the legalizer keeps other cells out of a
  fence, so the west block's overflow (drain, crossbar and request logic)
  was packed into the lower half. The lanes themselves filled their fences
  to only 7% (about 850 cells of 175 um2 each).

Fixes
-----

* Each lane fence is now 24 rows (6.5 um) deep, right below its slice.
* The tree step's hold pass may use only HB4xp67 (30 ps at FF).
* The clock tree is held to M4 to M7 in routing, as the tree was estimated
  with M5 wires.
* Placement density 0.45 instead of 0.60 (run 23 only).

Run 21 (scratch)
----------------

Run 21 placed, built the tree and routed globally with the first two fixes
(and the clock layers), on run 17's slice views, and then ran two passes of
detailed routing in a scratch session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 21
   * - Hold cells after the tree step
     - 7,510 BUFx2
     - 2,448 HB4xp67
   * - Densest 25 x 10 um bin beside the completion pins
     - 92%
     - 49%
   * - Densest bin of the band's lower half
     - 79%
     - 77%
   * - Global routing, resources in use (no overflow in either)
     - 23.8%
     - 20.6%
   * - Nets routed
     - 63,440
     - 55,529
   * - Violations after the first pass
     - 51,585
     - 32,942
   * - Violations after the second pass
     - 42,864 at 40% of it, stopped
     - 6,834

Hold after the tree step was left at -18.6 ps on ``u_slice3/pt_in[1]``,
with run 17's slice, whose ``pt_in`` budget did not yet carry the top's
derating (see ``runs/slice_clock_layers.rst``). At global routing the
flow's worst hold was -4.2 ps, on a spine lane's scan input, and its worst
setup -146.0 ps, on ``u_slice3/scan_in[1]``, which only ``shift`` times.

Run 23
------

Run 23 built the top from synthesis with all four fixes, on the slice of
run 22, whose ``pt_in`` hold budget carries the top's derating. The top now
runs on eight cores.

* Tree step: the regions met within 14 ps at SS (773 to 787 ps). HB4xp67
  hold cells numbered 3,186, and the flow's worst hold was +4.7 ps against
  its 10 ps margin. Setup was -62.6 ps, on the slice scan inputs only.
* Global routing: no overflow in two extra iterations, 21.3% of the
  resources in use. After repair the flow's worst setup was -42.0 ps on
  ``u_slice3/scan_in[0]`` (only ``shift`` times it), and its worst hold
  +2.2 ps. Cell area 8,717 um2 (run 18: 9,221).
* Densest 25 x 10 um bins: 65% beside the completion pins and 58% in the
  band's lower half (run 21: 49% and 77%).

Detailed routing, started at 05:55 on 8 threads, violations after each
pass::

    33,475  7,986  6,290  1,141  549  336  251  198  191  165  111  90  60

The first pass took 27 minutes, the next two about 30 each, and later ones
3 to 10. After the eighth pass the 198 left were spread over M2 to M4
(shorts, spacing and end-of-line). The fourteenth pass ended with 55,
and the run was stopped in its fifteenth pass, without a routed
database. Where the last violations lay, and why, is in
``runs/top_routing_hotspot.rst``.
