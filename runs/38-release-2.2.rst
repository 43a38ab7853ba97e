Run 38: release bars and hand-off of release 2.2
================================================

In the clone of run 37, the clone was moved to commit 73701e3, which holds
run 37's record (``runs/signoff.csv``, the record and the README) and
changes no file that a layout stage or a check reads but the record.
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` ran with its steps
in another order, release 2.2's configurations first
(``SIGNOFF_STEPS="sram-shares signoff-eco2 signoff-1g-eco2 signoff-level
signoff-1g"``). It rebuilt no layout stage and passed the release bars of
all four configurations, with every recorded figure within its bound and
every own check passing, in 2 h 45 min::

    sram-shares exit 0
    SIGNOFF PASS nvme_qex_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nvme_qex_1g_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS nvme_qex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nvme_qex_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff-eco2 exit 0, signoff-1g-eco2 exit 0, signoff-level exit 0, signoff-1g exit 0

==============================  =============  =============  =============  =============
figure                          2.2, 875 MHz   2.2, 1 GHz     2.1, 875 MHz   2.1, 1 GHz
==============================  =============  =============  =============  =============
checks passed                   30             30             29             29
setup at SS                     +176.6 ps      +136.5 ps      +176.8 ps      +139.0 ps
hold at FF                      +7.1 ps        +7.0 ps        +7.1 ps        +7.0 ps
power at SS, mW                 25.97          27.99          25.96          27.98
whole run with own checks       34 min         33 min         51 min         47 min
==============================  =============  =============  =============  =============

The figures equal run 37's.

Hand-off
--------

On the same commit, ``make handoff-check`` (211 s) wrote and checked the views
of both ECO layouts, which are release 2.2's views::

    HAND-OFF CHECKS on build/eco2/875/handoff, views of build/eco2/875/pnr/1_update.odb
    handoff-check-abstract         PASS
    handoff-check-lef-pins         PASS
    handoff-check-netlist          PASS
    handoff-check-sdc-func         PASS
    handoff-check-sdc-scan_shift   PASS
    handoff-check-liberty-SS       PASS
    handoff-check-liberty-TT       PASS
    handoff-check-liberty-FF       PASS
    handoff-check-manifest         PASS

The list for ``build/eco2/1g/handoff`` reads the same, and make exited 0.

Release 2.1's views are no longer part of the hand-off. ``make
handoff-level``, ``make checks-fail-demo`` and ``make
eco2-checks-fail-demo`` (200 s) then showed every own check, the ECO
stage's two among them, failing on its bad input::

    every own check fails on its bad input
    eco-chains: fails on its bad input: the chains differ by more than one flop
    eco-excepted: fails on its bad input: ECO removed cells and new sinks differ from ...'s except list

Release 2.2 is commit f995a9f, which adds this record and the documents
that describe the release, and changes no file that a build reads.

CI
--

``.ci/run`` on commit f995a9f in a clean clone with an empty ``HOME``, with
nothing else running, passed in 1,169 s; sign-off's function checks, the
longest branch, took 1,165 s (934 s in all on 90abbb6, run 36)::

    ci-signoff           PASS      1165 s
    ci-1g                PASS       360 s
    ci-eco2              PASS       373 s
    all                            1165 s
    ci: 1 passed, 0 failed

Not run in this run: the SRAM wrapper checks (``make sram-checks-fail``
and ``sram-checks-four-state``, last run in run 29), power at TT, the
leakage report and the hold correlation with sign-off.
