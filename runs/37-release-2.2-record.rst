Run 37: release 2.2 recorded from a clean clone
===============================================

The record run of release 2.2: ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=14`` in a clean clone of main with an empty build folder, on
commit ebfad68, with nothing else beside it but a CI run at the lowest
priority. The clone was made at commit e011913, where ``make eco2-start``
and ``make grade-eco2-start`` (8 threads each, side by side) rebuilt both
grades of release 2.1 from synthesis in 7 minutes. It was then moved to
ebfad68, which changes the specification's text and the hand-off targets
and no input of a layout stage, and ``make eco2`` and ``make grade-eco2``
(8 threads each, side by side) made both ECO layouts with their proofs and
GDS in 3 minutes. ``make signoff`` then found every layout built, made the
release 2.1 GDS that the start does not need, and signed off the four
configurations one after the other in 2 h 9 min::

    sram-shares exit 0
    SIGNOFF PASS nvme_qex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nvme_qex_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nvme_qex_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nvme_qex_1g_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff-level exit 0, signoff-1g exit 0, signoff-eco2 exit 0, signoff-1g-eco2 exit 0

Every own check passed on all four layouts. The final DEFs equal the
signed-off ones byte for byte: release 2.1's those of run 28 (sha256
afe28739... and 898d7de9...), and the ECO's those of runs 34 to 36
(24b92ed7... and 32951751...). ``runs/signoff.csv`` changed only in the
rows of the two ECO configurations, which held the figures of the
metal-only READY ECO (run 31); release 2.1's rows were written again with
the same figures.

==============================  =============  =============  =============  =============
figure                          2.1, 875 MHz   2.1, 1 GHz     2.2, 875 MHz   2.2, 1 GHz
==============================  =============  =============  =============  =============
checks passed                   28             28             29             29
setup at SS                     +176.8 ps      +139.0 ps      +176.6 ps      +136.5 ps
hold at FF, func and shift      +7.1, +7.1 ps  +7.0, +7.0 ps  +7.1, +7.1 ps  +7.0, +7.0 ps
port skew                       8.5 ps         8.9 ps         8.5 ps         9.1 ps
insertion, core and control     287.3, 277.6   287.2, 278.6   287.6, 278.0   287.4, 278.8
power at SS (SRAMs), mW         25.96 (15.16)  27.98 (15.23)  25.97 (15.16)  27.99 (15.23)
static drop VDD, VSS            1.37, 1.45%    1.38, 1.53%    1.37, 1.45%    1.38, 1.53%
mutants killed                  29 of 30       29 of 30       29 of 30       29 of 30
line, branch coverage           100, 100%      100, 100%      100, 100%      100, 100%
whole run with own checks       40 min         34 min         22 min         30 min
==============================  =============  =============  =============  =============

The longest checks, side by side in each run, were the IR drop, power,
gate-level simulation and mutants: 28 to 39 minutes on release 2.1's
layouts and 16 to 28 minutes on the ECO's. CI (``.ci/run`` with an empty
``HOME``, in a clean clone of ebfad68) ran at the lowest priority beside
the 1 GHz release 2.1 run and the start of the 875 MHz ECO run, and passed
in 1,779 s, which is no measure of its time alone. The surviving mutant is
mutant 22 of release 2.1 in every run, which moves bank 2's accesses to
another row.

Not run in this run: power at TT, the leakage report, and the hold
correlation with sign-off.
