Runs 18 and 19: release 1.4
===========================

Run 18 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` at 8
threads in a fresh clone with an empty build folder, on commit 26eef8c. It
rebuilt all three layouts from the RTL and signed each off in turn, with
every own check on each, in 1 h 51 min. Sign-off took 14 jobs, since
nothing else ran; the layout stages kept 8 threads, as their stamps hold.

::

    SIGNOFF PASS nvme_qex: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record
    SIGNOFF PASS nvme_qex_eco1: 29 passed; not applicable: antenna,
                 rebuilt, levels, faults, record
    SIGNOFF PASS nvme_qex_1g: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record
    release 1.2 layout exit 0, ECO layout exit 0, 1 GHz grade exit 0

Every own check passed on each of the three layouts (SLVT, insertion delay,
clock slew, track share, floorplan, GDS layers, scan shift, four-state
reset). ``record`` is not applicable with ``--record``: it wrote the
figures to ``runs/signoff.csv``. The rows of release 1.2 and release 1.3
came out equal to those of run 14, and the grade's 20 rows are new.

The final DEFs are byte-identical to the signed-off ones: release 1.2's to
run 12's (sha256 f0658e41...), the ECO's to run 14's (3ab642a4...), and the
1 GHz grade's to run 17's working build (c81870e7...). The figures of run
17 therefore stand for this run:

=============================  ==========  ==========  ==========
figure                         1.2         1.3 (ECO)   1 GHz
=============================  ==========  ==========  ==========
setup at SS                    +145.3 ps   +145.3 ps   +147.0 ps
hold at FF, func and shift     +7.0 ps     +7.0 ps     +6.8 ps
static drop (worst rail)       2.75%       2.75%       2.98%
power at TT, workload          48.45 mW    48.45 mW    53.00 mW
port skew                      15.1 ps     15.1 ps     19.4 ps
clock skew (sign-off)          23.1 ps     41.0 ps     31.9 ps
=============================  ==========  ==========  ==========

Run 19: the release run
-----------------------

Run 19 is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` on
commit ddfb9f1, which holds run 18's record, in the same clone. It rebuilt
nothing and ended with::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS nvme_qex: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults
    PASS  record       22 of 22 items passed
    SIGNOFF PASS nvme_qex_eco1: 30 passed; not applicable: antenna,
                 rebuilt, levels, faults
    PASS  record       22 of 22 items passed
    SIGNOFF PASS nvme_qex_1g: 29 passed; not applicable: frozen,
                 antenna, rebuilt, levels, faults
    release 1.2 layout exit 0, ECO layout exit 0, 1 GHz grade exit 0

with every own check passing on each of the three layouts. ``make
handoff-check`` then built and checked the views of all three: 8 of 8 checks on each
layout, and the abstract pins of the ECO and of the 1 GHz grade equal
release 1.2's, pin for pin. ``make leakage-eco1`` in the same clone gave
release 1.3's layout 1.231 mW at TT and 1.823 mW at SS, of which the cells
0.071 and 0.663 mW, the same as release 1.2's to the microwatt.

CI alone on commit ddfb9f1, in a clean clone with an empty ``HOME`` and
nothing else running, passed in 1,011 s (``.ci/run``).

