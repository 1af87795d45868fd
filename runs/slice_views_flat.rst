sge_slice: timing views against flat timing (run 36)
=====================================================

On run 36, flat timing found two misses that the top's sign-off, which
reads the slice's timing views, did not see: setup -10.1 ps in ``mbist`` at
SS, from the ``slice_bist_sel`` register of ``u_spine0`` into the bank 7
write mask of ``u_slice0`` (35 endpoints), and hold -1.1 ps at FF, from
``pt_in[441]`` into the ``pt_out[57]`` register of ``u_slice3``. We took
both apart on run 36's final netlists and sign-off extraction, timing the
top in ``sta`` once flat and once with the views in the slice's place, and
the slice alone from its final database and extraction. All figures below
come from those sessions on run 36's files; the views written here are in
a scratch build folder, not in the repository's build.

Why the views were optimistic
-----------------------------

``write_timing_model`` sets the SDC's derates aside while it times the
block, and it times the clock from an ideal edge at the port. The slow
view's ``bist_sel`` setup (466.94 ps, data rising) is exactly the slice
timed alone without derates, to the hundredth. Neither clock uncertainty
nor reconvergence pessimism is in a view. The top adds both, and on the
setup path they came out the same flat and with the views (30 ps and
48.37 ps).

``bist_sel`` into ``g_bank[7].u_bank/u_mem/wmask_in[63]``, data rising, SS:

.. list-table::
   :header-rows: 1

   * - Timing
     - Data (ps)
     - Clock (ps)
     - Setup at the pin (ps)
   * - Run 36 view: no derates, data at 50 ps, ideal clock
     - 580.6
     - 163.7
     - 466.9
   * - Slice alone with the SDC's derates
     - 609.6
     - 155.5
     - 504.2
   * - Slice alone, derates, clock at 40 ps
     - 609.6
     - 165.8
     - 493.8
   * - Flat: data at 12.3 ps, clock pin at 37.5 ps
     - 594.8
     - 163.1
     - 481.7

The derates add 37.2 ps. The top drives the pin at 12.3 ps rather than the
view's 50 ps, which takes back 14.8 ps, and its clock reaches the pin at
37.5 ps (43.9 ps at the slice's first clock buffer), which delays the
slice's clock by about 10 ps. The view was 14.7 ps short, which is the gap
between the top's +4.6 ps and flat timing's -10.1 ps.

``pt_in[57]`` into ``u_pt/pt_out[57]``, data rising, FF (library hold
6.6 ps in every row):

.. list-table::
   :header-rows: 1

   * - Timing
     - Clock (ps)
     - Data (ps)
     - Hold at the pin (ps)
   * - Run 36 view: no derates, data and clock at 0 ps
     - 179.6
     - 130.7
     - 42.3
   * - Slice alone with the SDC's derates
     - 188.6
     - 124.2
     - 57.8
   * - Flat: clock pin at 30.8 ps, data at about 11 ps
     - 195.1
     - 126.0
     - 62.6

Here the view was 20.3 ps short. The top's slack came out only 12.8 ps
better than flat (+11.8 against -1.1 ps), because the launch differs as
well: the ``pt_in`` input delay refers to the mean clock arrival at the
registers that a session sees, flat timing counts the slices' registers
in it, and so launches 7.6 ps later.

The comparison described below found a third cause, in the
clock-to-output arcs. ``write_timing_model`` keeps only the latest arrival
at an output, and it evaluates the driver's table at the top's load alone,
without the pin's own wire and any load inside the slice. ``scan_out[0]``
of ``u_slice2`` is driven by a BUFx12f behind a resistive route: flat
timing sees 78.3 ps of wire from that buffer to the top's first load, where the
top, reading a view, sees 38.4 ps from the pin. With run 36's view that
load was reached 35.4 ps later flat.

The fix
-------

``flow/common/abstract.tcl`` still writes each view at 0 and at 50 ps of
input slew. It then times the slice again with the SDC's derates, a
clocked delay of 0 at every port and no uncertainty, and hands the results
to ``flow/scripts/lib_max_transition.py``, which keeps the larger value of
each check:

- setup at 50 ps of data slew and 0 ps of clock slew
- hold at 0 ps of data slew and 50 ps of clock slew
- the slow and typical views' clock-to-output at every load that their
  tables index, with that load placed on the pin node in a copy of the
  extraction, at 50 ps of clock slew, and divided by the 1.05 that the top
  applies to the arc; each delay and transition is raised to that
- the fast view's clock-to-output delays lowered by the gap between the
  earliest derated arrival (0 ps of clock slew, divided by 0.95) and the
  view's own, both at the pin's own load

``set_load`` could not stand in for the load on the pin: with an extracted
net, the timer takes the larger of the two capacitances, not their sum.
On ``scan_out[0]``, loads up to the net's own 14.6 fF changed nothing and
larger ones dropped the wire.

The clock pin now carries a ``max_transition`` of 50 ps like the data
pins, and sign-off's slew check holds the top to it. On run 36 the top's
clock reached the slice pins at up to 39.1 ps at SS and 32.4 ps at FF
(``u_slice2``). The script stops on a bound that it cannot read or a
value without one. That was seen once, on a first version that listed the
loads of one table only (``scan_out[1]``, 184.32 fF).

Each view now takes about a minute and 0.9 GB in a two-thread session.
The LEF is unchanged.

Flat timing against the views
-----------------------------

``tests/run_flat_timing.sh`` now times the top a second time in each mode
and corner with the slice views in place of the slice netlist, as
sign-off does, and compares every slice pin between the two sessions:

- an input by the worst slack through the pin plus the arrival at the
  driver of its net (setup at SS, hold at FF), which leaves out a
  difference in the launch such as the one above
- an output by the arrival at each load of its net (late at SS, early at
  FF)

A view that is optimistic by more than 2 ps at any pin fails the check,
and the ten worst pins of each check are printed. It also fails on a
missing view, a line it cannot read, a session that did not finish, a pin
found in one session only, and a pin timed flat that the view leaves
without a check. Pins driven or loaded by another slice or a top port are
counted and not compared; run 36 has none. The views are read from the
slice's build folder, or from ``FLAT_VIEWS_DIR``. The twelve sessions took
227 s at the default of three at a time (330 to 380 s at two), and the six
with the views are 45 to 50 s each. The time that the pin listing adds to
each flat session was not measured on its own.

Results on run 36
-----------------

The two arcs, worst slack at the slice pin (ps):

.. list-table::
   :header-rows: 1

   * - Arc
     - Top, run 36 views
     - Top, new views
     - Flat
     - View optimistic by, before
     - After
   * - ``u_slice0/bist_sel`` setup, ``mbist``, SS
     - +4.6
     - -32.6
     - -10.1
     - 14.8
     - -22.4
   * - ``u_slice3/pt_in[57]`` hold, ``func``, FF
     - +11.8
     - -12.8
     - -1.1
     - 19.8
     - -4.8

The last two columns are the comparison's own measure, taken from the
driver of the pin's net, so the hold figure differs a little from the
20.3 ps at the pin above.

The comparison, worst pin over the three modes (positive: the view is
optimistic):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 36 views
     - Pins over 2 ps (``func``)
     - New views
     - Pins over 2 ps
   * - Setup, SS
     - 33.9 (``u_slice1/ln_pos[1]``)
     - 1124 of 1128
     - -7.5 (``u_slice1/ln_data[67]``)
     - 0
   * - Clock-to-output, SS
     - 35.4 (``u_slice2/scan_out[0]``)
     - 1072 of 1072
     - 1.9 (``u_slice2/pt_out[0]``)
     - 0
   * - Hold, FF
     - 22.5 (``u_slice2/pt_in[53]``)
     - 1136 of 1136
     - -3.1 (``u_slice2/pt_in[107]``)
     - 0
   * - Early clock-to-output, FF
     - 7.8 (``u_slice1/ro_data[63]``)
     - 1055 of 1072
     - -2.8 (``u_slice1/ro_data[7]``)
     - 0

With the new views the comparison passes, and flat timing as a whole
still fails on its own two misses. On the way there, a uniform shift of
the slow view's clock-to-output left ``scan_out`` 21.2 ps optimistic,
bounds taken with ``set_load`` 28.6 ps, and the same load bounds on the
fast view's early side 2.3 ps (``u_slice1/bist_fail[6]``), since a load
lumped on the pin arrives late. The fast view therefore keeps the uniform
shift.

The check was seen to fail on bad input:

- a copy of the new slow view with the setup arc of ``ln_data[67]`` made
  10 ps smaller (369.05 to 359.05 ps rising, 341.87 to 331.87 ps
  falling): ``u_slice1/ln_data[67]`` 2.5 ps optimistic in each mode,
  every other figure unchanged, FAIL
- a missing view directory: FAIL before any session
- its comparison step on a copy of the logs with one slack written as
  ``1.2.3``, and on one with a view session cut short: FAIL with the line
  named, and FAIL for the unfinished session

What was not done
-----------------

- The new views exist only in the scratch build folder. The repository's
  views were not rewritten, the top was not rerun and sign-off was not run
  on them. They take effect with ``make sge_slice-abstract`` and a top
  rerun from placement.
- With the new views the top, timed in ``sta`` as above rather than by
  sign-off, misses setup by 32.6 ps in ``mbist`` (``bist_sel`` into
  ``u_slice0``, 2 endpoints) and hold by 12.8 ps at FF in every mode
  (11 endpoints). Flat timing has these as -10.1 and -1.1 ps; the rest is
  the views' pessimism on those pins (22.4 and 4.8 ps), which the top's
  repair will have to carry.
- Every setup value is at least 7.5 ps pessimistic, from the 50 ps data
  slew and the ideal clock. ``pt_out[0]`` of ``u_slice2`` and ``u_slice0``
  is still 1.9 and 1.8 ps optimistic at SS, inside the margin.
- A clock-to-output table serves one side only. The slow view's late arc
  is optimistic for hold at SS and the fast view's early arc for setup at
  FF. Sign-off reports both, flat timing times neither, and neither was
  compared. The typical view was written once without error and is not
  compared at all.
- The comparison measures an input from its driver, so the driver's delay
  into the view's pin capacitance is left out. Between 32 and 64 pin
  transitions per session have no timed path flat (case analysis) and are
  not compared.
- The 0.95, 1.05 and 50 ps in ``abstract.tcl`` follow the slice SDC and
  the top's repair limit by hand. The 2 ps margin is ours.
- The top session with run 36's views stands in for sign-off. It gives
  the same worst hold as run 36's sign-off (+0.3 ps at FF), and -1.0 ps
  against sign-off's -0.8 ps for setup at SS, on one endpoint whose slack
  does not change with the views. That endpoint was not looked into.
