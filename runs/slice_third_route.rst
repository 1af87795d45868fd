sge_slice: third route, at 53% utilization, with a routed ECO
=============================================================

Run 12 rebuilt the slice from synthesis with three changes:

* The outline is 122.0 x 58.3 um instead of 131.4 x 66.7 um, sized from the
  cell and bank area of the earlier routes (the implementation plan,
  Budgets). The steering channels inside the bank pairs are 10.8 um.
* Clock leaves span at most 20 um, against the 71.5 ps clock slew of run 10
  at the far end of a leaf that spread over 35 x 32 um.
* The ECO stage repairs hold and then setup on the extracted wires, and then
  routes every signal net again.

Route stage
-----------

Global routing had no overflow (M2 38%, M3 45%, M4 35%, M5 29%, M6 33%),
and detailed routing ended with no violation after 34 minutes. The
repair at global route left setup at +3.3 ps and hold 15 ps short of its
10 ps margin on one scan input, both with estimated wires.

ECO
---

The first forms of the new ECO were tried on the routed database of run 10
and failed in three ways before this one::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_wr/_3054_/Y' and net 'u_wr/_0709_' at grid (22515, 21375): found route to 1 pins, expected 6
    [ERROR DRT-1231] Pin u_rd/data_low\[5\]$_DFF_P_/D does not have access point

The resizer reads a net's routing as its tree, and after a pin swap or a
removed buffer the wires no longer reach every pin, so setup repair now
only resizes and swaps Vt (no pin swaps, buffering or buffer removal). Hold
repair inserts buffers, which is safe. Routing only the nets of new and
changed cells then stopped on a register pin beside a new hold buffer
(DRT-1231), so the stage now routes every signal net again from new
global routes, which costs as much as the route stage.

On run 12, in the flow's own view (flow SDC, extracted wires, slow and
fast corners)::

    extracted, before the ECO:
    worst slack max 7.8
    worst slack min -18.8
    extracted, after the repair:
    worst slack max 19.4
    worst slack min 10.0
    ECO: 132 cells new or changed, 13877 nets routed again

Sign-off
--------

``signoff run signoff/sge_slice.toml -j 6 --record`` on the final database
(build of commit ``1e34663``) gave 21 passed checks::

    FAIL  routing      pending/opens: nothing fails under the pending row sge_slice:routing:opens: remove the row
    FAIL  lvs          pending/opens: nothing fails under the pending row sge_slice:lvs:opens: remove the row
    FAIL  parasitics   pending/*: nothing fails under the pending row sge_slice:parasitics:*: remove the row
    FAIL  electrical   slew/func/SS: 99 pins over; worst place1661/A 0.5714 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.074206 ns, ln_pos[0] to u_wr/g_bank[7].data_q[60]$_DFF_P_/D; 4 of 3009 endpoints miss
                       hold/func/FF: -0.032764 ns, u_wr/g_bank[4].data_q[54]$_DFF_P_/QN to u_wr/g_bank[5].data_q[36]$_DFF_P_/SI; 32 of 3009 endpoints miss
    OPEN  clocks       port_skew/func/SS/clk: 0.059285 ns (at most 0.05), u_wr/g_bank[2].data_q[50]$_DFF_P_/CLK at 0.3363, mean 0.277; 100 of 901 port registers over
    PASS  ir           drop/VDD 0.27757 % (at most 0.3)
    PASS  drc          ran 258 rules

Routing, LVS and parasitics are clean: they failed only on the pending
rows of run 10's open nets, which are now removed. With the new list,
``--only routing,lvs,parasitics,electrical,slack,clocks`` passed the first
three and left the others open (``SIGNOFF PARTIAL``, 3 passed). The scan
shift through both chains of the final netlist passes
(``tests/run_scan_shift.sh``). The clock-pin slew is
28.2 ps at typical, against 71.5 ps in run 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (131.4 x 66.7 um, Vt-swap ECO)
     - Run 12 (122.0 x 58.3 um, rerouting ECO)
   * - Utilization (cells, taps, banks)
     - 44.4%
     - 54.9%
   * - Setup at SS
     - +23.1 ps (64 nets unextracted)
     - -74.2 ps, 4 endpoints
   * - Hold at FF
     - -7.8 ps, 2 endpoints
     - -32.8 ps, 32 endpoints
   * - Clock-pin slew at TT
     - 71.5 ps, 2 pins
     - 28.2 ps
   * - Port skew at SS
     - 38.4 ps
     - 59.3 ps, 100 of 901 port registers
   * - Data slew at SS
     - met
     - 571 ps on place1661/A, 99 pins
   * - Open nets
     - 64
     - 0
   * - Static drop, VDD
     - 0.26%
     - 0.28%

The ECO's repair was made against the wires of the route stage, and routing
every net again replaced those wires, so its setup and hold margins did not
survive. The paths behind the new misses have not been read yet, and the
data slew misses are most likely on nets that the new routes made longer,
which no repair has seen since. The next round must repair on the extracted wires of the rerouted
database and route only what it changes, which needs the pin-access
failure (DRT-1231) of the incremental route solved first. The port skew
of 59 ps comes with the new tree of smaller leaves: bank write-data
registers are clocked up to 59 ps after the mean of the port registers.
