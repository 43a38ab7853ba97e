Run 06: hold at FF timed as sign-off times it
=============================================

In runs 04 and 05 the ECO session read about 8 ps more hold slack at FF than
sign-off on input-port paths, so the ECO repaired every end under 10 ps and
sign-off still read only +2.9 ps. We timed one such path both ways on the
run 05 layout (``8_eco``), with sign-off's own SS and FF parasitics loaded in
both sessions, and compared it term by term.

The path
--------

``rd_tdata[13]`` to ``u_checker.fifo_data[11][13]$_DFFE_PP_/D`` at FF, in
picoseconds:

.. list-table::
   :header-rows: 1

   * - term
     - ECO session, run 05
     - sign-off, run 05
     - fixed flow, run 05 layout
   * - input delay reference pin
     - ``u_shadow.c_word[283]``
     - ``u_regs.counter[12][0]``
     - ``u_cqmatch.left_m1[1008]``
   * - reference clock arrival (early)
     - 137.16
     - 127.27
     - 127.45
   * - input delay (-min)
     - 0
     - 0
     - 0
   * - port to D (port buffer, two hold buffers)
     - 47.20
     - 47.2
     - 47.20
   * - capture clock arrival
     - 155.01
     - 154.9
     - 155.01
   * - uncertainty, library hold
     - 10.0, 3.28
     - 10.0, 3.3
     - 10.0, 3.28
   * - slack
     - 16.08
     - 6.25
     - 6.37

Derates (0.95 early, 1.05 late), uncertainty, the cells' delays, the wires'
parasitics and the capture clock agree to 0.1 ps. The whole difference is the
clock arrival at the register that the input delay's ``-reference_pin``
names. Sign-off's helper picks the register nearest the mean clock arrival
at every corner loaded. Sign-off loads one corner a session, so at FF it
takes the register nearest the FF mean. The ECO session had both corners
loaded and read the SDC before the parasitics, so it took a register that
was nearest on estimated wires at both corners together, and that register
is 10 ps later at FF. Every input's hold check then starts 10 ps late.

The fix
-------

* The port constraints take the register that a session of one corner
  chooses when the layout names that corner (``port_reference_corner``,
  set by ``read_layout_constraints``). The layout names FF, where hold is
  judged. Sign-off's sessions do not set it and use the helper unchanged.
* The clock tree, routing and ECO stages read the constraints only after
  their parasitics: placement estimates after the tree, global-route
  estimates in routing, and sign-off's extraction in the ECO.
* Hold margin 6 ps in the clock tree, routing and ECO stages (it was 5 ps,
  and 10 ps in the ECO), for at least 5 ps at sign-off with 1 ps of
  correlation.

The cost is at SS: the FF register is not the one nearest the SS mean, so
the layout reads setup at the ports up to about 8 ps pessimistic there.

Correlation
-----------

``make hold-correlation`` times the final layout as the ECO stage does, with
sign-off's parasitics, in each mode's SDC, and compares hold at FF on the
100 endpoints that sign-off finds worst::

    run 05 layout, before the fix (func):
      flow minus sign-off mean +9.82 ps, largest +9.92 ps at
      u_checker.lookup_offset[2]$_DFFE_PP_/D: FAIL
    run 05 layout, with the fix:
      func:       mean +0.11 ps, largest +0.22 ps at u_checker.lookup_offset[2]$_DFFE_PP_/D
      scan_shift: mean +0.35 ps, largest +0.46 ps at u_checker.lookup_offset[2]$_DFFE_PP_/D
    run 07 (rebuilt with the fix, clean clone):
      see the run 07 record

The scan-shift mode differs slightly more, because there the control
registers are core_clk sinks too and the FF mean moves.

The rebuilt layout
------------------

The whole flow was rebuilt with the fix and judged by sign-off's slack and
electrical checks alone (run 06, commit 97f2045): setup +96.0 ps at SS, hold
+8.0 ps at FF in both modes, both passing. The clean rebuild of run 07 gave
the same DEF (sha256 4132dc93...), and its whole sign-off passed. The
figures below come from run 05 and run 07.

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - hold WNS, func SS / TT / FF
     - +23.4 / +10.2 / +3.0 ps
     - +24.2 / +14.3 / +8.0 ps
   * - hold WNS, scan_shift SS / TT / FF
     - +23.5 / +10.2 / +2.9 ps
     - +24.2 / +14.3 / +8.0 ps
   * - worst port hold at FF
     - +2.9 ps (``scan_in[15]``)
     - +13.6 ps (``rd_tdata[75]``)
   * - setup WNS at SS
     - +140.4 ps
     - +96.0 ps
   * - ECO new or resized cells
     - 3,346
     - 1,472
   * - hold buffers (``hold*``)
     - 8,053
     - 7,136
   * - placed cells (sign-off)
     - 60,471
     - 59,709
   * - standard-cell area
     - 10,033 um2
     - 9,988 um2
   * - power at TT, ``+test=workload`` (estimate)
     - 48.2 mW
     - 48.2 mW
   * - leakage at TT
     - 1.24 mW
     - 1.24 mW

Setup at SS fell by 44 ps. Its worst path is now inside the block
(``u_shadow.c_tag[9]`` to the enable of ``clockgate$_106`` in the tracker's
release logic) and no port path, so the loss comes from a different
placement and repair sequence, not from the port reference. No setup repair
ran in the ECO. The worst hold endpoints at FF are now scan-shift paths
between flops at +8.0 ps, and the port paths have at least 13.6 ps.

Not checked here: the flow's own setup figures at SS against sign-off's
(they read up to 8 ps pessimistic by design), and hold at TT, which the
flow does not time.
