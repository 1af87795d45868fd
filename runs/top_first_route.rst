sge_top: first route
====================

Run 18 built the top from synthesis on the slice of run 17, with the changes
of run 16's record: the tag tables above the spine band, the ``pt_in`` nets
dont_touch during the tree step's repair, and then, after its first global
route, the resources derated by 0.10 instead of 0.25.

Placement and clock tree
------------------------

The regions of the tree met within 11 ps at SS as before. Setup after the
tree, in the flow's view with the enables free, was -122.5 ps on 14
endpoints, all slice scan inputs fed from the west end; in ``func`` and
``mbist`` sign-off no longer times their setup (see the plan's Test
section). Hold repair inserted 8,224 buffers and left ``u_slice3/pt_in[1]``
at -26.9 ps in the flow's view, since the ``pt_in`` nets may not be
buffered::

    final |       0 |    8224 |            0 |    +1.5% | -26.917 | -1685.074 | u_slice3/pt_in[1]

Global routing
--------------

With the platform's derating of 0.25 the first pass left 22,609 overflows,
all horizontal, on M2, M4 and M6 in the lower half of the band under
``u_slice0`` and ``u_slice1``, where the output FIFO and the request logic
(``u_drain``, ``u_link``) run their data to the south pins. Three rounds of
30 iterations did not remove them (stopped after 40 minutes). A scratch
pass at 0.10 on the same database converged in one round::

    Total          6282363       1495393           23.80%             0 /  0 /  0

so the top's route stage now sets 0.10 in a hook of its own. In the run
itself global routing ended with no overflow (23.8% in use). Repair at
global route left setup at -70.8 ps, again on ``u_slice3/scan_in[0]``, and
hold at -77.8 ps on ``u_slice3/pt_in[1]`` (flow's view, 10 ps margin
included, TNS -13,474 ps)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ``pt_in`` hold is the port budget's OCV: the input delay counts from a
reference register in the middle of the tree, and with 5% OCV on about
800 ps of uncommon clock path on each side the eastern slices' pass-through
registers need about 80 ps more delay than the wire gives. Buffers cannot
stand near those pins. The fix belongs in the slice, whose ``pt_in`` hold
budget must carry the top's OCV, so that the slice adds the delay inside
its own rows.

Detailed routing
----------------

Detailed routing started at 00:42 and was stopped at 02:09, in its second
iteration, to land the project's state; it had not converged::

    [INFO DRT-0199]   Number of violations = 51585.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 40% with 42864 violations.

The first iteration took 58 minutes on 6 threads. Where the violations lie
was not analysed; the likely causes are the derating of 0.10, which lets
global routing fill the band near the south pins that the router then
cannot legalise, and the 8,224 hold buffers, four times run 16's. Why hold
repair needed so many more is not settled either; the unrepairable
``pt_in`` endpoints may have kept it inserting elsewhere. So the top has no routed
database, GDS, sign-off run, IR run or flat timing yet. The next top run
follows a slice whose ``pt_in`` hold budget carries the top's OCV (above),
so it starts again from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 18
   * - Hold buffers after the tree
     - 2,212
     - 8,224
   * - Setup after the tree (flow's view)
     - -49.8 ps, 5 endpoints
     - -122.5 ps, 14 endpoints (slice scan inputs)
   * - First global-route pass, overflow
     - 136,701
     - 22,609 (0.25), 0 (0.10)
   * - Global routing
     - stopped, not converged
     - no overflow at 0.10
   * - Detailed routing
     - not started
     - 51,585 violations after the first iteration, stopped
