Run 08: release 1.0
===================

Release 1.0 is commit 8345600. ``make signoff`` ran on it in a fresh clone
with an empty build folder and an empty ``HOME``, at 8 threads, and then
``make handoff-check`` (which first runs ``make handoff``) and
``make hold-correlation`` in the same clone.

The command refused ``--record`` and ``--release`` together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the run that signs the release off used ``--record`` alone, which wrote
``runs/signoff.csv``. The first attempt had already rebuilt the layout, and
the second reused it. The synthesized netlist is the one of runs 05 and 07.
The final DEF is byte-identical to that of the judged rebuild after the
output-buffer change (sha256 c67dc950...).

From the sign-off report::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  crossings    3 of 3 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  coverage     3 of 3 items passed      (lines 100%, branches 100%)
    PASS  parasitics   3 of 3 items passed
    PASS  slack        42 of 42 items passed    (setup +119.1 ps, hold +7.6 ps)
    PASS  corners      11 of 11 items passed
    PASS  bench        15 of 15 items passed
    PASS  power        3 of 3 items passed      (48.2 mW)
    PASS  routing      6 of 6 items passed      (0 router violations)
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed    (latency 238 ps, skew 26.6 ps,
                                                 clock slew 31.6 ps at TT,
                                                 port skew 11.6 ps)
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed      (2.75%, limit 3%)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed      (96.7% of 30, 100% of 20)
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS nvme_qex: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record

The own checks::

    check-slvt               PASS   3.2% of 59,732 instances
    check-insertion-delay    PASS   core_clk 273.3 ps, ctl_clk 262.1 ps (SS)
    check-clock-slew         PASS   the SDC sets no clock-path limit; worst
                                    clock-tree pin 72.9 ps at SS, register
                                    clock pins 48.9 ps at SS
    check-track-share        PASS   M6 18.9%, M7 17.8%
    check-floorplan          PASS   aspect 1.500, starting utilization 51.9%
    check-gds-layers         PASS
    check-scan-shift         PASS   16 chains of 840 to 841 flops
    check-reset-x            PASS

Hand-off checks and hold correlation::

    handoff-check-abstract         PASS
    handoff-check-netlist          PASS   (equal to the RTL with scan_en low)
    handoff-check-sdc-func         PASS
    handoff-check-sdc-scan_shift   PASS
    handoff-check-liberty-SS       PASS   setup +1.59, hold -1.42, clock to output +0.86 / -0.37 ps
    handoff-check-liberty-TT       PASS   setup +1.61, hold -1.42, clock to output +0.59 / -0.49 ps
    handoff-check-liberty-FF       PASS   setup +1.07, hold -0.94, clock to output +0.37 / -0.30 ps
    handoff-check-manifest         PASS
    hold correlation func:       largest -0.02 ps on the worst 100 endpoints: PASS
    hold correlation scan_shift: largest -0.07 ps on the worst 100 endpoints: PASS

The Liberty figures are the worst model-minus-flat difference per corner
over every input and output.

Manifest
--------

The views are not committed. ``make handoff`` wrote these 11 views of
``build/pnr/8_eco.odb``::

    6998462b1ee2ebc93596f7187f386f5c8bcaab83e77439dbdae9e7306269b4c7  nvme_qex.gds
    cd5bd8eb243a77a46f3bb31533a7e136b6e9f85e29d219a8a60c4b0d83b45172  nvme_qex.lef
    f90bffdd02d27a2d1a2241356a1bbb82cf4b3d54034b6901cbd6d522ad53cee2  nvme_qex.v
    5096c7268f91095783818102e8288267a163e0c37c30f6df9e0b846e26a32af1  nvme_qex.spef
    11e169b5e411132557d09ead87bab207e10253cdc3935600e418a81a33930366  nvme_qex_SS.lib
    20c44e978e78b9222c5a7e1d86c0018e5fc51a233586a4e505c7718597ceb219  nvme_qex_TT.lib
    15f00ebc0284a221464ee844a9545b9357d9c0b80a22a3d28a5620ff4b65b6df  nvme_qex_FF.lib
    95fdd9742dee8cebb2d40f5e4598c37743cab3d05054f5aedf9cbe6726ad7dad  nvme_qex_func.sdc
    ce5e2d21af3c634ab2f981e79624d60764eb374b9bca60e7f4e6c96b0189f3b0  nvme_qex_scan_shift.sdc
    75ba7ea5b5caddad8166c78472bfe5b62ed04e5b22570f572b2922f5eb573a9d  stack/derive_stack.py
    ea40dcaab5862f2853042a6159cba3a1ca28119514aeccd70ea8b52c97b472af  stack/asap7_tech_1x_201209_reduced.lef

Against run 07
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 07
     - run 08
   * - setup WNS at SS
     - +96.0 ps
     - +119.1 ps
   * - hold WNS at FF, func / scan_shift
     - +8.0 / +8.0 ps
     - +8.1 / +7.6 ps
   * - worst port hold at FF, func / scan_shift
     - +13.6 ps / not read
     - +14.6 / +7.6 ps (``s_axil_araddr[1]``)
   * - ECO new or resized cells
     - 1,472
     - 1,465
   * - hold buffers
     - 7,136
     - 7,152
   * - placed cells (sign-off)
     - 59,709
     - 59,723
   * - standard-cell area
     - 9,988 um2
     - 10,055 um2
   * - power at TT, ``+test=workload`` (estimate)
     - 48.2 mW
     - 48.2 mW
   * - worst timing model difference
     - 369 ps (``sq_data[409]``, run 07 views)
     - 1.6 ps

The difference comes from the output buffers: every output net now holds
only its buffer and the pin. The bench of this commit has the retried-update
cases from the ordering model. The mutant check keeps its one survivor,
mutant 22, which no port can see (run 07 record).

The release bars
----------------

``make signoff SIGNOFF_FLAGS=--release`` then ran on commit 9ddaf1d, which
adds only this record, the README, the integration notes and
``runs/signoff.csv`` to commit 8345600, again from a clean clone with an
empty build folder (run 09). It rebuilt the same layout (sha256
c67dc950... of the DEF) and held it to the release bars and to the recorded
figures::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS nvme_qex: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults
    sign-off command exit 0, own checks exit 0

Every other check passed with the figures above.
