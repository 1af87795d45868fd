sge_slice: fifth route, with timed clock gate moves
===================================================

Run 17 rebuilt the slice from its placement (run 14's) with one change: the
clock gate balance times each move. In run 14 a gate was hung on a copy of
an earlier tree buffer chosen from that buffer's own arrival. The copy
drives one gate and is much faster than the buffer it copies, so bank 7
went from 27.5 ps late to 32 ps early and broke the port skew limit. Now up
to eight candidates are connected in order of that estimate and timed, and
a move is kept only if the gated registers end within 15 ps of the free
mean and the enable gives up no more than its slack allows.

Tree
----

::

    [INFO FLW-0980] u_wr/g_bank\[1\].u_cg/u_icg: registers 15.6 ps late, enable slack 183.1 ps, fed ahead of delaybuf_4_clk, now 4.2 ps
    [INFO FLW-0980] u_wr/g_bank\[2\].u_cg/u_icg: registers 20.9 ps late, enable slack 193.5 ps, fed ahead of clkbuf_regs_0_clk, now -0.7 ps
    [INFO FLW-0980] u_wr/g_bank\[3\].u_cg/u_icg: registers 20.8 ps late, enable slack 192.9 ps, fed ahead of clkbuf_regs_0_clk, now -1.9 ps
    [INFO FLW-0980] u_wr/g_bank\[6\].u_cg/u_icg: registers 25.3 ps late, enable slack 105.3 ps, fed ahead of delaybuf_0_clk, now 2.4 ps
    [INFO FLW-0980] u_wr/g_bank\[7\].u_cg/u_icg: registers 25.0 ps late, enable slack 105.3 ps, fed ahead of delaybuf_10_clk, now -11.3 ps
    [INFO FLW-0978] 5 of 10 clock gates moved, gated registers now -11 to 15 ps from the free mean of 262.1 ps
    [INFO FLW-0982] 8 macros clocked 47 to 59 ps ahead of the free mean
    [INFO RSZ-0032] Inserted 1177 hold buffers.

The banks now lead their input registers by 47 to 59 ps (48 to 91 in run
14), because the macro clocks are still placed from the same estimate, and
hold repair added 1,177 buffers (856). Detailed routing and the ECO stage
both ended with no violation.

Sign-off
--------

``signoff run signoff/sge_slice.toml -j 6 --record`` on the final database
(commit ``bab893d``): 26 checks pass, among them slack, electrical, DRC,
LVS, routing, parasitics, IR, gatesim, equiv, rtl, crossings, coverage and
mutants. Clocks is open on port skew, now on the other side::

    fail port_skew/func/SS/clk: 0.069964 ns (at most 0.05), u_pt/pt_out[61]$_DFF_P_/CLK at 0.3167, mean 0.2467; 17 of 901 port registers over

The bank write-data registers, a large share of the 901 port registers,
moved earlier and took the mean from 257 to 247 ps, and 17 pass-through
registers, on a late leaf of the free tree, are 70 ps after it. The tree
script balances gated branches only. The next step is the same timed move
for the leaf nets of port registers that trail the port mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 17
   * - Setup at SS
     - +10.2 ps
     - +14.5 ps
   * - Hold at FF
     - +8.9 ps
     - +5.0 ps
   * - Port skew at SS (at most 50 ps)
     - 56.4 ps, 7 of 901 (bank 7 early)
     - 70.0 ps, 17 of 901 (pass-through late)
   * - Clock-pin slew at TT (at most 60 ps)
     - 40.2 ps
     - 43.2 ps
   * - Hold buffers after the tree
     - 856
     - 1,177
   * - Static drop, VDD
     - 0.22%
     - 0.22%
   * - Utilization (cells, taps, banks)
     - 53.7%
     - 54.3%

Hold at FF is 5 ps, near the 4 to 6 ps by which a block's hold has read
worse in flat timing than alone; the flat run on this slice is recorded
with the top.
