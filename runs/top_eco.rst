sge_top: ECO stage
==================

Run 32 takes run 31's routed database through the ECO stage
(``flow/sge_top/eco.tcl``), which ``make`` runs before the final stage
with ``ECO=1``, at commit ``a9c755e``. The stage repairs against the
extracted wires of the routed top, which is where run 31's sign-off found
its misses. This record also gives the reason for the RTL change that
followed (the command counters).

Run 31's two router markers
---------------------------

A session of our own read run 31's routed database (``5_2_route.odb``,
straight after detailed routing) and ran the router's checker on a box of
6 um around each of sign-off's two markers. Both were already there, so
they came from detailed routing and not from a later stage. Sign-off's
``nets.def`` shows where the short comes from: a patch that the router
added to ``net14463``'s M4 wire (``RECT ( -78 -12 -53 12 )`` at
x = 260.037 um) ends at x = 259.959 um, 1 nm inside the M4 pad of the VDD
via stack ``VIA45_1_2_58_58`` at (259.908, 10.260) um, and touches the
pad's lower edge. We did not find why the router's own count missed it.

What the stage does
-------------------

On run 31's database, with the extracted wires and every corner:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Extracted view before the ECO
     - setup -21.9 ps, hold -6.5 ps, TNS -144.2 ps; 261 slew violations
   * - ``tck`` leaves
     - two leaves of ``u_tap`` split, five registers each given a BUFx12
       at their centre (the registers more than 40 um from their leaf's
       buffer)
   * - ``repair_design``
     - 120 buffers in 207 nets, 62 cells resized
   * - Output port buffers
     - 274 BUFx2 and BUFx3 port buffers more than 60 um from their pin
       made BUFx4f
   * - Hold repair
     - 33 HB4xp67 (35 endpoints)
   * - Setup repair
     - 10 cells resized or swapped to a faster threshold
   * - Extracted view after the repair
     - setup -20.9 ps, hold +10.5 ps, TNS -96.0 ps; no slew or
       capacitance violation
   * - Legalization
     - 455 cells new or changed, 2.5 um the largest move

The setup repair only resizes and swaps thresholds. What is left is
``sts_ready`` into the command counters, whose logic depth comes from the
RTL (below), and 18 paths of up to 9 ps from the drain's output FIFO
counters into the link request registers.

First try: incremental detailed routing
---------------------------------------

The first try kept the routed wires of every net that the repair left
alone, and the router took the two nets of run 31's markers off and routed
them again. Detailed routing worked over the whole die in its incremental
mode (26 minutes a pass on 8 threads): 11,487 violations after its first
pass and 4,094 after its second. At the start of its third it stopped::

    [ERROR DRT-1231] Pin u_dq/head_data\[131\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_link/credits\[5\]$_SDFF_PN0_/SE does not have access point
    Error: eco.tcl, 194 DRT-1231

Pin access had found a point for every pin (``#stdCellPinNoAp = 0``), and
neither pin is on the two nets taken off by hand. The stage now takes the
wires of every signal and clock net off after global routing, and detailed
routing routes the whole die from the global routes, as the route stage
does.

Second try
----------

The second try took the wires of 65,443 nets off after global routing.
Detailed routing on 8 threads, from the global routes:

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
     - 11
     - 12
   * - Run 31 (route stage)
     - 30,684
     - 5,530
     - 4,261
     - 340
     - 39
     - 18
     - 18
     - 0
     -
     -
     -
     -
   * - Run 32 (ECO stage)
     - 32,033
     - 6,832
     - 5,534
     - 1,343
     - 859
     - 673
     - 572
     - 510
     - 488
     - 434
     - 155
     - 70

Each pass from the fourth on took 3 to 5 minutes. The thirteenth stood at
30% with 70 violations while one thread ran alone for over 20 minutes,
and the run was stopped there for the session's time, after 2 h 43 min
of detailed routing. The route stage on the same placement reached zero
in eight passes, so the ECO's cells (120 slew buffers, 33 hold cells and
274 larger port buffers) leave places that the router finds hard; where
they are was not read, since the router writes its markers only at its
end. Run 32 is not signed off, and run 31 stays the top's signed-off
record.

The command counters: a change to the RTL
-----------------------------------------

Reason: run 31's sign-off slack report. Eleven of its 29 setup misses,
the worst three among them (-22.3, -20.2 and -14.2 ps at SS), run from
``sts_ready``, which has 500 ps of input delay, into ``REJECTED`` and
``DONE_COUNT``::

    0.5000    1.2366 ^ input external delay
    0.0207    1.2621 ^ input1587/Y (BUFx12f_ASAP7_75t_L)
    0.0163    1.2783 v u_cmd/_2829_/Y (NAND2x2_ASAP7_75t_L)
    0.0662    1.3446 v u_cmd/_2830_/Y (OR5x1_ASAP7_75t_L)
    0.0760    1.4206 v u_cmd/_2848_/Y (OR5x1_ASAP7_75t_L)
    0.0721    1.4927 v u_cmd/_2849_/Y (OR5x1_ASAP7_75t_L)
    0.0597    1.5525 v u_cmd/_2850_/Y (OR5x1_ASAP7_75t_L)
    ...
    -0.0223   slack (VIOLATED)

Synthesis folded the counters' enable, which takes ``sts_ready``, into the
first gate of each counter's carry chain. The ECO's setup repair can only
resize and swap thresholds, and took this path from -21.9 to -20.9 ps.
``sge_cmd`` now registers the two events and the counters count them a
cycle later, so ``sts_ready`` meets a register only. A word counts from
the second cycle after its transfer, which the interface note's register
table now says.

The bench, coverage and mutants of the top pass with it (same figures,
the same three survivors). A trial from synthesis to global routing, run
outside ``make`` on 4 threads in a checkout of its own (run 33), gave on
the global-route estimate with the ``func`` SDC setup +23.8 ps, its worst
path now in the tag unit (``u_tag/f_data[148]``), against run 31's -4.4 ps
at the same point, and hold -22.2 ps (``cmd_data`` into
``u_cmd/push_data``; run 31: -26.5 ps on the same paths). No overflow (20.4%
of the resources). The change has not been through detailed routing.

What was not run
----------------

Run 32's final stage, its sign-off and the own checks on it; run 33's
detailed routing. The router's markers of the stopped pass were not read.
