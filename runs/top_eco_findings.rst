sge_top: two timing results of the ECO stage explained
======================================================

The top's ECO stage (``flow/sge_top/eco.tcl``) swaps cells between RVT
and LVT on the routed database, with the flow's SDC and the extracted
wires. Two of its figures had no explanation. A first trial that also
swapped scan flops ended at -1957.5 ps of setup at SS, and a per-mode probe
of the ECO's database gave about -20 ps on the ``cmd_valid`` and
``sts_ready`` input paths in ``func``, where sign-off finds them met. Both
come from the timing session and not from the layout. We ran the probes
below in ORFS sessions of our own (``make ... run RUN_SCRIPT=...``, two
threads, outside the project's ``make`` targets), on copies of run 36's
final database and on run 34's routed database, which was only read.

The -1957.5 ps of the first trial
---------------------------------

Symptom
~~~~~~~

With registers allowed, the ECO's hold step made six LVT scan flops RVT,
and the setup slack at SS then read -1957.5 ps against -20.0 ps before
that step. Registers, latches and clock gates have been left out of the
swaps since then. The trial's own log was not kept, so its six flops are
not known.

What was run
~~~~~~~~~~~~

- On run 36's final database, with the flow's SDC and the final
  extraction at both corners: six LVT ``SDFHx1`` that launch the worst
  hold paths (``u_cmd/sts_data[39]``, ``[52]``, ``[62]``,
  ``u_drain/r_pos[0]``, ``[6]``, ``u_drain/r_slot[0]``), then the
  register that the port budgets count from, made RVT one at a time and
  all six together. The worst setup slack was read straight after each
  swap.
- ``eco.tcl`` unchanged except that registers may be swapped, on run 34's
  routed database and its extraction (the trial's input).
- The same script, but with the worst slack read after every swap of the
  hold step.
- A new session on the database that the previous script wrote, with
  single swaps in a chosen order.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Session and step
     - Worst setup at SS (ps)
     - TNS (ps)
     - Worst endpoint
   * - Run 36, before any swap
     - -20.03
     - not read
     - ``u_cmd/outstanding[5]`` from ``sts_ready``
   * - Run 36, six flops made RVT, each and together
     - -20.03
     - not read
     - the same
   * - Run 34, ``eco.tcl`` with registers, after the hold step
     - -1957.54
     - -134,369.8
     - none in ``report_checks``, whose worst path is -20.0
   * - Run 34, the same with the worst slack read after every swap
     - -20.03
     - -109.4
     - ``u_cmd/outstanding[5]``
   * - New session on that result
     - -20.03
     - -109.4
     - ``u_cmd/outstanding[5]``
   * - Then the buffer ``hold18062`` made LVT and its output's slack read
     - -20.03
     - -109.4
     - ``u_cmd/outstanding[5]``
   * - Then ``u_tag/f_data[0]`` made LVT, no pin slack read
     - -20.03
     - -109.4
     - ``u_cmd/outstanding[5]``
   * - Then ``u_tag/f_data[0]`` made RVT and its output's slack read
     - -1704.84
     - -32,409.1
     - ``u_tag/fill_line[388]/SE``
   * - Then ``sta::delays_invalid``
     - -20.03
     - -109.4
     - ``u_cmd/outstanding[5]``

Both versions of the trial made 18 cells RVT, among them the same seven
``SDFHx1`` (``u_drain/smem_data[41]``, ``u_tag/f_data[0]``, ``[4]``,
``[5]``, ``[6]``, ``[16]`` and ``u_tag/edge1_data[41]``). Only the one
without the extra reads ended at -1957.54 ps.

Cause
~~~~~

The figure is a stale value inside the timer, not a timing path. When a
scan flop is swapped with ``replace_cell`` and the slack of one of its
pins is read before the next full update (the hold step's check that the
swapped cell keeps 10 ps of setup), the running worst slack and TNS of
the session go wrong. In the new session the worst value then equals minus
the arrival at a scan-enable pin, as if the pin's required time were
zero::

    STEP3_flop_swap_with_pin_query worst -1704.84 tns -32409.1 at u_tag/fill_line[388]$_DFF_P_/SE
    SE_PIN slack_max 8835.907227
    u_tag/fill_line[388]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L) 10540.7 1704.8 8835.9 (MET)

The path to that pin runs from ``scan_en`` and has the flow SDC's ten
cycles (1704.9 ps arrival against 10,540.7 ps required), and the pin's own
slack and every path report agree on +8835.9 ps. A buffer swapped the same
way, or a flop swapped without the pin read, leaves the figures right,
and a full invalidation of the delays brings them back. We did not trace
the fault inside OpenSTA.

The other candidates were ruled out:

- Libraries. Each of the 202 cells is in all four Liberty sets the flow
  reads for the two corners (SS and FF, RVT and LVT). At SS,
  ``SDFHx1_ASAP7_75t_R`` and ``_L`` have the same pins, arcs and checks.
  The RVT tables are slower, as expected (mid-table clock to ``QN``
  rise 124.6 ps against 94.3 ps, ``D`` setup rise 33.2 ps against
  23.0 ps), and nothing near 2 ns. Sign-off reads the same SS files for
  RVT and LVT, except its own copy of the sequential libraries, which
  differs from the kit's only in the ``when`` conditions of the clock-gate
  cells. The flow also reads SLVT, which has no LEF here and is marked
  don't-use.
- Pins and footprint. In the kit's LEF both flavours of ``SDFHx1`` are
  1.35 by 0.27 um with the same pins (``CLK``, ``QN``, ``D``, ``SE``,
  ``SI``). The swapped flop's clock pin keeps its propagated clock
  (684.4 ps at ``u_tag/f_data[0]/CLK`` after the swap). Our trial stopped
  before the stage's own size check, so that check was not run on the
  flops.
- The clock reference. Swapping the register that the port budgets count
  from changed the worst slack by 0.02 ps.

The stage can meet this wherever a register is swapped and a pin slack is
read before a full update. With registers left out, the stage's figures
on run 36 (-20.0 ps, TNS -109.4 ps, in the fourth route's record) agree
with our new session on run 36's database (-20.03 ps). Sign-off times the
final database in sessions of its own, so it is not affected. The hold
step kept 18 cells in both versions of the trial, since it reads only the
swapped cell's own outputs (451.5 to 628.9 ps for the seven flops), but a
later decision that reads a stale endpoint could go wrong.

Fix
~~~

No change to the design is needed, and run 36 stands. The stage should
force a full update after each swap of the hold step, for example by
reading the worst slack (``sta::worst_slack_cmd max``) right after
``swap $inst R``. That form was run on run 34 and gave the same swaps and
consistent figures. Since the stage swaps no register, it now only
invalidates the delays (``sta::delays_invalid``) before its closing
report, and its comment says that the figure was stale. Registers stay
out of the swaps until a trial with the full update has been run.

The -20 ps on the command inputs in ``func``
--------------------------------------------

Symptom
~~~~~~~

A probe that timed the ECO's database mode by mode found ``func`` setup at
-20.0 ps, from ``sts_ready`` into ``u_cmd/outstanding[5]`` (500 ps of input
delay). The same session gave +4.7 ps for that path in ``mbist``, and
sign-off gives +5.0 ps in ``func`` at SS.

What was run
~~~~~~~~~~~~

On run 36's final database, with the ``func`` constraints, three sessions
that differ only in the order of the steps and in the corners loaded:

- A: the mode SDC is sourced first, then the clocks are propagated and the
  final extraction is read for both corners (the probe's order, and also
  ``eco.tcl``'s order for the flow SDC).
- B: the extraction is read first for both corners, then the SDC.
- C: the slow corner only, sign-off's own SS extraction read first, then
  the SDC (sign-off's order).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Session
     - A
     - B
     - C
     - Sign-off, ``func`` SS
   * - Register the budgets count from
     - ``u_spine1/ln_valid``
     - ``u_drain/fifo[573]``
     - ``u_spine1/pt_out[119]``
     - ``u_spine1/pt_out[119]``
   * - Its late clock arrival at SS (ps)
     - 752.1
     - 727.4
     - 727.1
     - 727.1
   * - ``sts_ready`` to ``u_cmd/outstanding[5]`` (ps)
     - -20.0
     - +4.7
     - +5.0
     - +5.0
   * - ``cmd_valid`` to ``u_cmd/ready_q`` (ps)
     - +1.4
     - +26.1
     - +26.4
     - +26.4
   * - Worst ``clk`` setup (ps)
     - -20.0
     - -0.5 (``scan_out[7]``)
     - -0.8 (``scan_out[7]``)
     - -0.8 (``scan_out[7]``)

From the port on, A's path is the same as sign-off's, cell by cell
(``input1587`` 23.1 ps, ``u_cmd/_3043_`` 45.2 ps, ``hold29573``
62.7 ps, and so on), and so is the capture side (1579.9 ps required,
30 ps of uncertainty, no reconvergence credit). Only the start of the
input delay differs (A's report is in ps, sign-off's in ns)::

    A          18.5  752.1 ^ u_spine1/ln_valid$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
              500.0 1252.1 ^ input external delay
    sign-off          0.7271 ^ u_spine1/pt_out[119]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      1.2271 ^ input external delay

Cause
~~~~~

The port budgets take their reference pin from ``at_mean_arrival``, which
picks the register nearest the mean clock arrival when the SDC is
sourced. In A there are no wires at that moment, so the choice is made on
pin loads alone:

.. list-table::
   :header-rows: 1

   * - Mean latency of ``clk``, slow / fast (ps)
     - Without wires
     - With the extraction
   * - All registers
     - 520.6 / 310.2
     - 685.3 / 435.4
   * - ``u_spine1/ln_valid``
     - 510.8 / 307.0
     - 708.2 / 466.0
   * - ``u_spine1/pt_out[119]``
     - 507.2 / 305.0
     - 685.3 / 446.2

``ln_valid`` is nearest the mean without wires, but on the extracted
wires its clock is 22.9 ps later than the mean at SS (25.0 ps on the late
clock path with the 5% derate). Every input budget then starts 25 ps
late, which costs the 500 ps command inputs their margin. Every output
budget ends 25 ps late too, so the same session is optimistic for
outputs. Clock propagation, derates, uncertainty, reconvergence, the
driving cell and the slice views are the same in all four sessions. B
differs from sign-off by 0.3 ps, because with two corners loaded the pick
must suit both (``fifo[573]`` is within 2.4 ps of the mean at each).

The setting that differs is the reference pin of the port budgets, set by
sourcing the SDC before or after the wires are read. The specification
counts a port budget from the mean clock arrival at the registers of the
layout, so the reference must be taken on the extracted wires at the
corner that is timed, which is what sign-off does. Its +5.0 ps is the
figure that stands, and A's -20 ps is an error of the probe.

Fix
~~~

The probe needs no fix beyond the order of its steps. ``eco.tcl`` has the
same order: it sources the flow SDC before ``estimate_parasitics`` and
``read_spef``, and the register it picks on run 36 is again
``u_spine1/ln_valid`` (-20.03 ps at ``u_cmd/outstanding[5]``), as it is
on run 34's. The -20.0 ps that the stage reports after its swaps (see the
fourth route's record) is therefore this offset. The stage saw the command
inputs 25 ps short and every ``clk`` output 25 ps long, so it could leave
an output path short by up to 25 ps unrepaired. The stage should read the
extraction before it sources the SDC, and read it again afterwards,
because a load set by the SDC after the first read is not timed right
until the SPEF is read again. The stage now does so. Run on run 34's
routed database and extraction (the input of run 36's ECO), it reads
-21.9 ps before the swaps, makes 97 cells LVT for setup, 20 slew drivers
LVT and 11 cells RVT for hold, and ends at -0.5 ps of setup (TNS
-0.5 ps) and +0.3 ps of hold, where the old order ended at -20.0 ps.

What was not run
----------------

- The full update after each hold swap, in the stage.
- The probes at global routing (same order as A) were not run again.
- Only ``func`` at SS was compared with sign-off. ``mbist``, ``shift`` and
  the fast corner were not.
- The fault inside the timer was not traced further than the sequence
  above. Whether ``repair_timing`` or the clock-gate hook
  (``flow/common/gates.tcl``, which reads the slack of a gate's enable
  after it has moved clock nets) can meet it was not tested.
- In every two-corner session the FF file of the RVT simple cells carries
  arcs of ``XNOR2``, ``XOR2`` and ``HAxp5`` that the SS file lacks
  (STA-1111). What the slow corner uses for those arcs was not examined.
  Sign-off reads one corner per session and does not see this.
