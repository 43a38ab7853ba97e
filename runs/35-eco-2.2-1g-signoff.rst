Run 35: whole sign-off of the functional ECO at 1 GHz
=====================================================

Run 34 checked the 1 GHz ECO layout in two parts, so its goals and record
checks never ran on it. Run 35 is the whole run, ``make signoff-1g-eco2`` at
8 threads on commit 66d2967, in the working build that run 34 used. The
layout is the same (final DEF sha256 32951751...), and the bench, the
patches and the configurations are those of commit 7453298, on which run 34
signed off the 875 MHz configuration. Commits since then touch only
documents and pictures.

The stage that proves the updated layout (sign-off's ``equiv`` and
``frozen`` on ``1_update``) ran again before the GDS, because the patched
sources had been extracted again after it for the bench's new form. It
passed, and the GDS was written again from the same DEF.

Results
-------

::

    PASS  frozen       7 of 7 items passed, 176 s
    PASS  slack        42 of 42 items passed, 199 s
    PASS  bench        15 of 15 items passed, 1106 s
    PASS  ir           2 of 2 items passed, 1690 s
    PASS  gatesim      24 of 24 items passed, 1788 s
    PASS  mutants      2 of 2 items passed, 1863 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS nvme_qex_1g_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    scan shift: PASS, 16 chains of 840 to 841 flops
    sign-off command exit 0, own checks exit 0

The goals check, which failed in run 34 for want of the layout part's
figures, now reads every figure in one run::

    cells_added              274 (at most 548)
    setup_slack_func_SS_ns   0.13647 (at least 0.134)
    hold_slack_func_FF_ns    0.007043 (at least 0.005)
    power_mw                 27.991 (at most 30.23)

The record check compares the run with release 2.1's row of
``runs/signoff.csv``: setup 0.13647 against 0.13892 ns, power 27.991
against 27.978 mW, 48,165 synthesized cells against 47,891.

=================================  ==================  ==================
figure, 1 GHz                      release 2.1         ECO, run 35
=================================  ==================  ==================
setup at SS (goal)                 +139.0 ps           +136.5 ps (+134.0)
hold at FF, func and shift         +7.0, +7.0 ps       +7.0, +7.0 ps
power at SS (goal)                 27.98 mW            27.99 mW (30.23)
static drop VDD, VSS               1.38%, 1.53%        1.38%, 1.53%
insertion, core and control        287.2, 278.6 ps     287.4, 278.8 ps
port skew                          8.9 ps              9.1 ps
SLVT share                         6.5%                6.5%
cells added, removed, moved        none                274, 8, 0
mutants killed; line, branch       29 of 30            29 of 30; 100%, 100%
=================================  ==================  ==================

The run took 32 minutes with nothing else on the machine. The surviving
mutant is release 2.1's mutant 22.

Not run: the clean-clone ``make signoff --record`` and ``--release`` runs of
all four configurations that would make release 2.2.
