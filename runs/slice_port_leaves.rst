sge_slice: late port-register leaves moved in the ECO (taken back)
==================================================================

Run 19 reran only the slice's ECO stage on run 17's routed database, with
one addition: before its repair, the ECO times the port registers on the
route stage's extraction and moves each leaf net whose port registers trail
their mean by more than 25 ps. The leaf's buffer is hung on an earlier net
of the tree within 60 um, trying up to eight in order of arrival, and a move
is kept only if those registers end within 25 ps.

The placement estimates at the tree step had put all port registers within
-35 to +15 ps of their mean, so the move could not be made there; the late
leaves show only with the routed wires.

In the ECO::

    [INFO FLW-0986] clknet_leaf_9_clk_regs: port registers 47.2 ps late, hung on clknet_clkbuf_macro_g_bank__6___u_bank_u_mem, now -17.7 ps
    [INFO FLW-0986] clknet_leaf_11_clk_regs: port registers 74.2 ps late, hung on clknet_leaf_8_clk_regs, now 15.0 ps
    [INFO FLW-0986] clknet_leaf_12_clk_regs: port registers 60.0 ps late, hung on clknet_leaf_9_clk_regs, now 14.1 ps
    [INFO FLW-0985] 7 leaf nets moved, port registers now -40 to 17 ps from their mean of 265.0 ps
    after the port leaves:
    worst slack min -5.9
    [INFO RSZ-0032] Inserted 10 hold buffers.
    ECO: 21 cells new or changed, 13389 nets routed again

Three leaves now hang on the nets of the bank clock buffers, which lead the
free registers by about 50 ps. The first try moved the leaves after the
incremental global route had started, and repair then stopped::

    [ERROR EST-0104] inconsistent parasitics state

so the moves are made before it, the extraction is read again, and the
moved pins are touched again after the first repair so that global routing
takes up their nets. Detailed routing of the ECO ended with no violation
after eight iterations (8,679, 2,476, 2,149, 90, 14, 10, 10, 0; the last
ten were M2 end-of-line and M3 spacing).

Scan shift passes on both chains of the final netlist.

Sign-off
--------

``signoff run signoff/sge_slice.toml -j 10`` on run 19's final database
(commit ``4cf6caa``) gave SIGNOFF FAIL, with 24 checks passing::

    fail port_skew/func/SS/clk: 0.065861 ns (at most 0.05), u_rd/addr_valid$_SDFF_PN0_/CLK at 0.3068, mean 0.2409; 17 of 901 port registers over
    fail hold/func/FF: -0.000323 ns (at least 0), u_pt/pt_out[95]$_DFF_P_/QN to u_wr/g_bank[4].mask_q[1]$_DFF_P_/SI; 1 of 3009 endpoints miss
    fail slew/func/SS: 2 pins over; worst u_mbist/place1515/A 0.3304 ns (at most 0.32)

The late pass-through leaves were pulled in, but three leaves hung on the
bank clock nets came out early, and the mean fell from 247 to 241 ps, so
the read-address registers, which had been within the limit, were now 66 ps
after it. The move measured its lags against the mean before the moves and
in the flow's view of the slow corner, not against the mean that results.
A scan-chain hold path and two slews on the BIST logic also missed, by
0.3 ps and 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 19
   * - Setup at SS
     - +14.5 ps
     - +8.8 ps
   * - Hold at FF
     - +5.0 ps
     - -0.3 ps, 1 endpoint
   * - Port skew at SS (at most 50 ps)
     - 70.0 ps, 17 of 901 (pass-through late)
     - 65.9 ps, 17 of 901 (read address late)
   * - Data slew at SS
     - met
     - 330 ps on 2 pins (at most 320)

Run 19 is worse than run 17, so the change is taken back and run 17 stays
the slice of record; its database and views were restored in the build
folder. A next attempt should balance against the mean that the moves
produce (iterating until the spread is within the limit on both sides),
leave the bank clock nets out of the candidates, and repair slew and hold
after the moves.
