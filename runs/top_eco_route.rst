sge_top: ECO with incremental routing (run 39), stopped
=======================================================

Run 39 is ``make signoff`` at commit ``d908427`` and again at ``f32599d``,
both on run 38's routed database. Every stage up to routing was unchanged,
so only the top's ECO stage ran. It added one step before the threshold
swaps, ``flow/sge_top/eco_route.tcl``, to repair the three classes that
run 38's sign-off left open and that a threshold swap cannot reach. Both
attempts stopped in detailed routing, and the ECO stage is back to
threshold swaps alone (``b9a02d3``). Eight threads.

What the step changed
---------------------

The step read the ECO's extracted wires and the flow SDC at SS and FF, as
``eco.tcl`` does, and made these changes on the routed database. Its
choices were the same in both attempts.

- Hold buffers on failing setup paths. A hold buffer was removed where
  every path behind it kept 10 ps of hold without its delay at the fast
  corner. Nine were removed, among them the two ahead of the ``sts_ready``
  fan-out (``u_cmd/hold32130`` and ``u_cmd/hold32141``, with 54.1 and
  43.3 ps of hold behind them and 11.2 and 13.3 ps through them).
- Slew. Four nets over the limit were each split by a BUFx4 half-way to
  the loads over it (``u_link/net15669``, ``net13112``, ``net32058`` and
  ``net22193``, all between x = 115 and 270 um along the south edge).
- Clock-pin slew. ``clknet_3_7_0_tck``, whose register ``u_tap/dr[17]``
  reads 67.5 ps at SS (60.3 ps at TT in sign-off), got a BUFx12 beside its
  driver for the one load 111 um away.

The five new cells were legalized with every other cell held in place
(at most 0.4 um of movement), 26 nets lost their wires, and detailed
routing was asked to route them while keeping every other net's wires.

Detailed routing
----------------

The first attempt took guides from a new global route, the second from
incremental global routing around the changes, so that every other net
kept the guides it had been routed in. Both ran the same way:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 20% with 0 violations.
        Completing 30% with 990 violations.
        Completing 50% with 1449 violations.
        Completing 80% with 2070 violations.
        Completing 90% with 2070 violations.
    [ERROR DRT-1231] Pin u_spine3/ln_data\[109\]$_DFF_P_/SE does not have access point

The first pass took 30 min and 34 GB, about as long as the first pass of
a full route, and counted about 2,000 violations in three groups of
workers. The pin that stopped it belongs to ``net16695``, a scan enable
net of 18 pins that the step had not touched and that kept its wires. Its
register is at (553.4, 37.8) um, 20 um from the nearest change and far
from every removed buffer (x = 4.8 to 154.3 um). Pin access at the start
of the session found an access point for every standard cell pin
(``#stdCellPinNoAp = 0``). So the router reworked nets that the ECO had not
changed and then could not reconnect one of them. Where the 2,000
violations lie, and why the router reached that net, was not found: the
report written after each pass is written only once the pass ends, and
neither attempt ended its first pass.

The changes are therefore to be made before detailed routing, where the
router routes every net. That is the route stage, from global routing's
estimate, and the tree stage for the ``tck`` leaf.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 38 (sign-off)
     - Run 39
   * - Setup at SS
     - -23.5 ps, 13 endpoints from ``sts_ready``
     - not reached
   * - Slew at SS
     - 3 pins, worst 344.7 ps
     - not reached
   * - Clock-pin slew at TT
     - 60.3 ps at ``u_tap/dr[17]``
     - not reached
   * - ECO stage
     - threshold swaps, 8 min
     - stopped in detailed routing after 35 min, twice

Not run or not checked
----------------------

- No extraction, threshold swap, final stage or sign-off ran on run 39's
  changes, so how much setup the removed hold buffers would have given
  back, and whether hold would have held at FF, was not measured after
  routing. The step's own estimate was 10 ps of hold or more behind each
  removed buffer.
- Whether incremental detailed routing runs cleanly on this database with
  no change at all was not tried.
- After the revert, the ECO stage was run again on run 38's routed
  database, to put the build back at run 38.
