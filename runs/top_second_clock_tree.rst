sge_top: second clock tree, on the narrower floorplan
====================================================

Run 13 rebuilt the top from synthesis on the committed RTL, with the slice
at 122.0 x 58.3 um (the top at 656.0 x 101.5 um) and the views of the
slice's third route before its ECO (``SLICE_ABSTRACT_SOURCE=5_route``).
Two changes went in against the hold misses of run 11:

* The scan chains are stitched again after the location walk, with the
  flops of each clock net kept together. The eight chains of 1,523 or 1,524
  flops now cross between clock branches 12 to 23 times each.
* Clock leaves span at most 20 um (``-sink_clustering_max_diameter 20``).

Placement met setup with ideal clocks. The tree and its repair did not
finish::

    setup (slow): worst slack 1.8 ps, TNS 0.0 ps
    [INFO FLW-0978] 12 of 32 clock gates moved, gated registers now -70 to 56 ps from the free mean of 638.8 ps
    [INFO FLW-0976] register tree delayed by 3 buffers for a lag of 79.0 ps
    [INFO FLW-0975] u_slice1/clk: slice registers 656.5 ps against lane 674.8 ps
        final |      13 |     115 |       17 |      0 |    20 |    +0.0% | -120.824 |     -145.0 |     -150.7 |      6 | u_drain/u_cg_smem/u_icg/ENA
    [INFO RSZ-0046] Found 5820 endpoints with hold violations.
        final |       0 |   10777 |            0 |    +2.0% | -94.930 | -6153.030 | u_tag/edge1_data[21]$_DFF_P_/D
    [ERROR RSZ-0060] Max buffer count reached.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (old floorplan, withdrawn RTL)
     - Run 13
   * - Setup after the tree's repair
     - -171.2 ps, 8 endpoints
     - -120.8 ps, 6 endpoints (clock-gate enables)
   * - Hold endpoints before repair
     - 10,821
     - 5,820
   * - Hold after repair
     - -181.0 ps, 1,974 buffers, stopped
     - -94.9 ps, 10,777 buffers, stopped (RSZ-0060)
   * - Slice registers against their lane
     - -11 to +3 ps
     - -18 to -3 ps

Ordering the chains by clock branch halved the hold endpoints, so the
shift paths were a large part of them, but the rest still ask for more
buffers than the repair may add. The tree step wrote no database, so the
stage is not routed.

The same tree was built again with the repair replaced by reports, in a
scratch folder. At FF, before repair, 3,443 endpoints miss hold: 2,349 on
D pins (median -27 ps, worst -165 ps), 801 on scan inputs (median -7 ps)
and 51 on scan enables, most of them in ``u_drain`` (1,216), ``u_tag``
(876), the four spine lanes (727), ``u_cmd`` and ``u_dq`` (257 each). The
worst path is a completion input into ``u_tag/edge1_data[21]``::

     41.65  427.93 ^ wire17303/Y (BUFx10_ASAP7_75t_L)
     42.78  470.71 ^ wire17302/Y (BUFx24_ASAP7_75t_L)
     76.03  546.74 ^ clkbuf_leaf_124_clk_regs/Y (BUFx12_ASAP7_75t_L)
      6.86  553.59 ^ u_tag/edge1_data[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The input's hold reference is the mean clock arrival (385 ps at FF), and
this register is clocked 169 ps later, through two long-wire buffers and a
leaf that takes 76 ps. The register tree in the west block is therefore
unbalanced at FF, by far more than the scan order or the gate moves, and
that is where the next work lies: leaf buffers next to their registers
and no long-wire repair on the tree's upper levels. The clock gates that
the tree script moves forward to line up their registers lose the same
time on their enables, which is where the setup misses are.
