Run 23: release bars and hand-off of revision B
===============================================

In the clone of run 22, with nothing rebuilt, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` ran on commit 85106c0, which
holds run 22's record. Before the 1 GHz level started, the clone was moved
to commit aca3854, which changes documents, run records and the hand-off
SDC check only; no file that sign-off or an own check reads changed, so
release 2.0 is commit aca3854. Both
configurations passed the release bars, with every recorded figure within
its bound and every own check passing::

    SIGNOFF PASS nvme_qex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nvme_qex_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SRAM shares exit 0, 875 MHz grade exit 0, 1 GHz grade exit 0

``make handoff-check`` then wrote and checked the views of both grades on
commit aca3854. The abstract, the pins against release 1.2's table (1,108
pins, shapes and order), the netlist proof, both modes' SDC views, the FF
timing models and the manifests pass at both grades. The SS and TT timing
models fail at both grades, each on one or two arcs that the model gives up
to 0.66 ps more optimistic than the check's 2 ps bound::

    875 MHz  SS  FAIL 1 hold arcs are optimistic by more than 2.0 ps, worst -2.31 ps at rd_tuser[12] fall
    875 MHz  TT  FAIL 1 hold arcs are optimistic by more than 2.0 ps, worst -2.00 ps at scan_in[0] fall
    1 GHz    SS  FAIL 1 setup arcs are optimistic by more than 2.0 ps, worst -2.42 ps at rd_tvalid fall
                 FAIL 1 hold arcs are optimistic by more than 2.0 ps, worst -2.03 ps at scan_in[4] fall
    1 GHz    TT  FAIL 1 setup arcs are optimistic by more than 2.0 ps, worst -2.66 ps at rd_tvalid fall

The same ports read up to 2.6 ps pessimistic on the other constraint of
the same edge (setup of ``rd_tuser[12]`` fall, +2.61 ps), which points at
the model writer's table for those pins rather than at the layout. Of 2,676
arcs a grade, every other arc lies within 2 ps. The cause was not found in
this run. The miss stays open, the bound is not widened, and a chip that
times either grade from these models should keep 0.7 ps of margin on these
ports.

The 1 GHz grade's SDC views first failed on the 24 spare flops, whose tied
clock pins the timer lists as unclocked. The check now passes such a pin
only where its cell is a spare and a tie cell drives it (commit aca3854).

CI alone on commit aca3854 (``.ci/run`` in a clean clone, empty ``HOME``,
nothing else running) passed in 1,707 s, over the 20 minutes aimed at::

    ci-signoff           PASS      1704 s
    bench-random-starts  PASS        32 s
    sram-shares          PASS       730 s
    ci-flow              PASS        22 s
    floorplan-check      PASS         3 s
    equivalence          PASS        15 s
    early                PASS       129 s
    ci-1g                PASS       169 s

Sign-off built the bench for its bench, coverage and mutant checks while the
flow branch built it for the SRAM shares, and each build spent about 11
minutes in one compiler process on one generated file. Release 1.4's CI
took 1,011 s with the older bench in one branch. The time was not brought
back under 20 minutes in this run; sharing one bench build between the
share count and the other runs is the first thing to try.
