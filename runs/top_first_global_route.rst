sge_top: pin access found, then global routing congested
=========================================================

Run 16 built the top from synthesis with the slice of run 14 and a new
abstract of it. Pin access passed for the first time. Global routing did
not converge and the run was stopped after 40 minutes of its repair
iterations.

Pin access
----------

Run 15 stopped before routing::

    [ERROR DRT-0073] No access point for u_slice0/bist_done (sge_slice).

The pin is not special. In a scratch session with the top's DEF, only
``u_slice0`` left and every power wire removed, the error stayed. With the
nets removed it went away, and with ``bist_done`` disconnected the error
moved to ``bist_fail[0]``. Disconnecting each failing pin in turn gave
``bist_done``, ``bist_fail[0]`` to ``[7]``, ``bist_sel``, ``bist_start``,
``clk``, ``ctl_slice[0]``, and so on in name order. Every connected pin
failed, and the router reports only the first.

The cause is the spacing to the abstract's obstruction. The abstract covers
M1 to M6 with obstructions, and the project's script cuts a window of half
a pitch around each pin. A wire that leaves a pin is spaced from the
obstruction by the rule of the obstruction's width, and on M5 any width
above 0.025 um asks for 0.072 um::

    SPACINGTABLE
     PARALLELRUNLENGTH 0.0
     WIDTH 0.0 0.024
     WIDTH 0.025 0.072 ;

A window gives 0.024 um, so no planar access is legal, and the M6
obstruction over the whole slice stops access by via. An unconnected pin
passed, because its trial wire belongs to the instance like the
obstruction.

The script now gives the obstruction on each pin layer a design-rule width
equal to the layer's minimum width (``DESIGNRULEWIDTH 0.024`` on M5). The
metal beside a window is the slice's own signal wiring, so this is the
rule that applies there. With the new abstract, ``pin_access`` on the
top's clock-tree DEF completed in 7 minutes on 4 threads, and in run 16
itself::

    #macroGenAp            = 3267
    #macroValidPlanarAp    = 3267
    #macroNoAp             = 0
    [INFO DRT-0166] Complete pin access.

Clock tree and repair
---------------------

The tree came out as in run 15, regions within 11 ps at SS. Hold repair
needed 2,212 buffers (8,250 in run 15, where the kit's hold cells were not
yet freed for the top). Setup after the tree was -49.8 ps on five
endpoints, all of them slice scan inputs fed from the west end
(``u_slice3/scan_in[1]``).

Global routing
--------------

The first pass, repeated in a scratch session without the repair
iterations, left 136,701 overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              925892        435874           47.08%            18 /  0 / 21607
    M3             1239417        419045           33.81%             0 /  4 / 25906
    M4              953214        397635           41.72%            44 /  0 / 28128
    M5              936453        163345           17.44%             0 /  4 / 55938
    M6              617599        209019           33.84%            11 /  0 / 5122
    M7              625156          3594            0.57%             0 /  0 /  0

Grouped by place, from the congestion report, they have two causes.

* Over the slices (a third of the total): ``pt_in`` nets with a capacity
  of 0. Each ``pt_in`` port lies on its slice pin, and hold repair had put
  two or three buffers on every one of the 512 nets. No row lies near the
  north edge, so the buffers went to the spine band 58 um south, and each
  net crossed the slice twice, where the grid's M7 straps leave no track.
  In a timing session on the clock-tree database (placement parasitics),
  the hold slack of these paths at FF with the buffers was 126 ps under
  ``u_slice1`` and 57 ps under ``u_slice3``, so without them about 65 ps
  and 10 ps.
* At the east end of the west block's south edge (a quarter): the two tag
  tables stood on the south edge at x 120 to 142 um and walled off M2 to
  M4 in the lower band. The output FIFO and the crossbars, placed along the
  band under ``u_slice0`` and ``u_slice1``, send 512 request data nets west
  to their pins at x 44 to 96 um, and all of them had to pass over the
  tables on M6, with 6 tracks a cell.

Changes for run 18
------------------

* The tag tables stand just above the spine band (y 45.4 um), still at the
  east end of the west block with their pins facing west, so the lower band
  is open on every layer.
* The ``pt_in`` nets are dont_touch during the tree step's repair, so they
  keep no buffer. Their hold at FF is judged by sign-off.

Not checked in this run: detailed routing, the GRT-stage repair and
anything later.
