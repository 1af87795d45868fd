sge_slice: clock layers, pass-through hold budget and delay cells
=================================================================

Runs 20, 22 and 24 rebuilt the slice from synthesis to close its port skew
and to give ``pt_in`` the hold budget that the top needs.

Cause of the port skew
----------------------

In run 17 the pass-through registers came 70 ps after the port-register
mean, while the tree step had put them within 15 ps. The clock path of
``u_pt/pt_out[61]`` at SS, estimated at the tree step and extracted after
routing::

    estimate   61.6   16.4 1199.8 ^ clkbuf_leaf_11_clk_regs/A (BUFx24_ASAP7_75t_L)
    extracted 203.2   61.1 1236.8 ^ clkbuf_leaf_11_clk_regs/A (BUFx24_ASAP7_75t_L)

The leaf buffer's input slew rose from 62 to 203 ps. Its net ran 45 um on
M3, and in the whole slice 1,615 of the 3,640 um of clock wire lay on M2
and M3, which have twice the resistance of M4 to M6. The platform names the
clock layers (M4 and up) only in the floorplan's session, so the route
stage's global router took clock nets as signals. Run 17's guides for that
net had 33 pieces on M3. A global route in a scratch session with
``set_routing_layers -clock M4-M6`` gave only M4 to M6 guides, and its
estimate of the pass-through registers (at most 273.7 ps) agreed with the
tree step's.

The route stage now has a hook of its own (``flow/sge_slice/global_route.tcl``)
that sets the clock layers, and the tree step estimates clock wires as M5
(``flow/sge_slice/cts_pre.tcl``).

Pass-through hold budget
------------------------

The top's hold check on ``pt_in`` carries 5% of derating on both sides of
its tree, because OpenSTA gives a port's reference pin no reconvergence
credit. On run 21's tree at FF (placement estimate with M5 clock wires) the
check on ``u_slice3/pt_in[1]`` with run 17's views read::

    0.8  460.5 ^ u_spine1/q_data[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    9.3  365.1 ^ u_slice3/clk (sge_slice)
  101.9  475.0   library hold time
        -13.4   slack (VIOLATED)

Run 20 set the budget at -80 ps. The tree step's repair then strung up to
13 BUFx2 across the bank row, with long wires between them, and the
extracted setup of the pass-through path before the ECO was -214.3 ps
(``pt_in[45]``). The run was stopped in its ECO. Run 22 set -60 ps, derived
in the plan's Budgets section, and its hold pass may use only HB4xp67
(30 ps at FF against 12 ps for BUFx2), so that a path needs a third as many
cells.

Results
-------

Run 22 (commit ``b978751``), ``signoff run
signoff/sge_slice.toml -j 6 --record``: SIGNOFF FAIL with 25 checks passing.
Port skew passes at every corner, and the pending row for it no longer
matches anything::

    pass port_skew/func/SS/clk: 0.039628 ns (at most 0.05), u_wr/g_bank[6].data_q[53]$_DFF_P_/CLK at 0.2114, mean 0.251
    fail slew/func/SS: 1 pins over; worst u_wr/_4749_/A 0.3214 ns (at most 0.32)
    fail pending/*: nothing fails under the pending row sge_slice:clocks:*: remove the row

The slew miss is a bank write-data register 56 um from its bank (24 fF of
wire on its output). The ECO's design repair now works with a margin of 10%
on slew. Run 24 reran the ECO stage alone on run 22's route; it inserted 11
buffers for slew and 8 for hold, and detailed routing of the ECO ended with
no violation. ``signoff run signoff/sge_slice.toml -j 6 --record``, with the
port-skew row taken out of the pending file::

    SIGNOFF PASS sge_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice's Liberty views of run 24 differ from run 22's by about 1 ps in
their arcs (its LEF is the same), and the top of run 23 was placed and
routed on run 22's views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 22
     - Run 24
   * - Setup at SS (ps)
     - +14.5
     - +15.6
     - +21.0
   * - Hold at FF (ps)
     - +5.0
     - +1.7
     - +1.3
   * - Port skew at SS (ps)
     - 70.0
     - 39.6
     - 39.4
   * - Worst slew at SS (ps, limit 320)
     -
     - 321.4
     - 288.6
   * - Clock-pin slew at TT (ps)
     - 43.2
     - 36.8
     - 36.8
   * - Hold cells after the tree step
     - 1,177
     - 676
     - 676
   * - Utilization
     - 54.3%
     - 53.7%
     - 53.7%
   * - Static drop
     - 0.22%
     - 0.22%
     - 0.22%

Hold at FF is left with 1.3 ps, less than the 4 to 6 ps by which flat
timing across a hierarchy can read worse than the block alone.
