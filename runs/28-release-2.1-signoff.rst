Run 28: release 2.1 signed off at both grades
=============================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran in a clean
clone with an empty build folder on commit 354566f, which holds the SRAM
gate placement, the port-buffer rule, the 875 MHz setup margin and the
synthesis without full adders. It compared the SRAMs' enabled shares with
the plan's table (all nine equal at both periods), rebuilt each grade from
synthesis to GDS, signed it off and ran every own check. It took 1 h 44 min.
Both final DEFs are byte-identical to those of the working build of runs 26
(sha256 afe28739... at 875 MHz, 898d7de9... at 1 GHz)::

    SIGNOFF PASS nvme_qex: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nvme_qex_1g: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SRAM shares exit 0, 875 MHz grade exit 0, 1 GHz grade exit 0

Every own check passed on both layouts (SLVT, insertion delay with the SRAM
pins against their registers, clock slew in both modes at SS, TT and FF,
track share, floorplan, GDS layers, scan shift, four-state reset, SRAM
gates). Commit f7606e3 holds the record.

SRAM pins and their registers
-----------------------------

The insertion-delay check gives each SRAM's clock pin against the mean of
the registers that launch into and capture from it, late arrival at SS with
the hand-off parasitics:

==================  ====================  ====================
SRAM                875 MHz, pin less     1 GHz, pin less
                    mean (pin)            mean (pin)
==================  ====================  ====================
command table       +9.5 ps (282.2 ps)    +5.6 ps (278.1 ps)
bank 0              -0.9 ps (275.6 ps)    +1.1 ps (276.9 ps)
bank 1              +6.4 ps (282.9 ps)    -4.4 ps (271.6 ps)
bank 2              +2.6 ps (275.8 ps)    +2.7 ps (276.9 ps)
bank 3              -6.9 ps (266.2 ps)    -2.0 ps (271.7 ps)
bank 4              -2.3 ps (270.3 ps)    -2.1 ps (272.2 ps)
bank 5              +7.7 ps (279.9 ps)    -3.1 ps (270.6 ps)
bank 6              -4.3 ps (268.4 ps)    -1.6 ps (269.8 ps)
bank 7              +6.2 ps (279.7 ps)    -2.1 ps (269.7 ps)
==================  ====================  ====================

On run 22's layouts the same report gives 3.3 to 35.8 ps before the
registers at 875 MHz, and from 40.1 ps before (bank 7) to 44.1 ps after
(bank 3) at 1 GHz.

The path class of run 22
------------------------

``make sram-pins`` on each final layout with this run's SS parasitics,
worst setup at SS into the address pins of the two banks of run 22, and the
hold cells in front of every SRAM input pin (release 2.0 from the layouts of
run 22 with their own parasitics):

=====================================  ============  ============  ============  ============
figure                                 875, rel 2.0  875, rel 2.1  1 GHz, 2.0    1 GHz, 2.1
=====================================  ============  ============  ============  ============
bank 1 address pins, setup at SS       +358.4 ps     +316.1 ps     +96.9 ps      +225.2 ps
bank 3 address pins, setup at SS       +283.7 ps     +343.9 ps     +108.0 ps     +233.5 ps
hold cells on them                     0, 3          8, 10         28, 23        8, 8
hold cells in front of SRAM pins       547           693           1,077         755
hold cells, SRAM input pin class       593           732           1,199         814
hold cells, all                        2,052         1,917         2,671         2,051
=====================================  ============  ============  ============  ============

At 1 GHz the bank address pins are still the worst SRAM pins, at +225 to
+234 ps, but each carries one hold cell where it carried three; the worst
path of the grade is now in the command generator (``drawn_count`` to
``limit_done``, +139.0 ps).

Before and after
----------------

Power and drop come from sign-off on the workload run, cells from
``scripts/cell_count.py`` on the final DEF.

875 MHz, release 2.0 (run 22) against release 2.1:

================================  ======================  ======================
figure                            release 2.0             release 2.1
================================  ======================  ======================
setup at SS                       +156.9 ps               +176.8 ps
hold at FF, func and scan shift   +6.8, +6.8 ps           +7.1, +7.1 ps
hold cells (SRAM input pins)      2,052 (593)             1,917 (732)
insertion, core and control       299.4, 289.2 ps         287.3, 277.6 ps
insertion at the SRAM clock pins  250.3 to 284.1 ps       266.2 to 282.9 ps
SRAM clock pins less their mean   -35.8 to -3.3 ps        -6.9 to +9.5 ps
port skew                         11.4 ps                 8.5 ps
power at SS (SRAMs)               26.12 mW (15.16)        25.96 mW (15.16)
static drop at SS, VDD and VSS    1.37%, 1.46%            1.37%, 1.45%
cells: design, spares             54,636, 264             54,809, 264
cell area                         9,631 um2               9,653 um2
SLVT share                        3.9%                    1.9%
================================  ======================  ======================

1 GHz, release 2.0 (run 22) against release 2.1:

================================  ======================  ======================
figure                            release 2.0             release 2.1
================================  ======================  ======================
setup at SS                       +97.7 ps                +139.0 ps
hold at FF, func and scan shift   +6.6, +6.6 ps           +7.0, +7.0 ps
hold cells (SRAM input pins)      2,671 (1,199)           2,051 (814)
insertion, core and control       316.8, 275.7 ps         287.2, 278.6 ps
insertion at the SRAM clock pins  229.9 to 316.8 ps       269.7 to 278.1 ps
SRAM clock pins less their mean   -40.1 to +44.1 ps       -4.4 to +5.6 ps
port skew                         13.3 ps                 8.9 ps
power at SS (SRAMs)               27.22 mW (15.23)        27.98 mW (15.23)
static drop at SS, VDD and VSS    1.38%, 1.47%            1.38%, 1.53%
cells: design, spares             55,849, 264             55,245, 264
cell area                         9,699 um2               9,708 um2
SLVT share                        3.7%                    6.5%
================================  ======================  ======================

CI alone, which covers both grades, took 1,707 s on release 2.0 and 882 s
on release 2.1 (runs 23 and 29).

Both grades meet every target of release 2.1: setup at SS at least +145.3
and +127.0 ps, hold at FF at least +5 ps in both modes, hold cells under
release 2.0's, insertion within 350 and 420 ps, power within 28.55 and
30.23 mW and drop within 3% per rail. At 1 GHz the power rose by 0.76 mW,
mostly leakage of the larger SLVT share that setup repair chose once the
adders were built without FAx1. The worst VSS point at 1 GHz is a clock gate
on the west edge (9.66 mV at x = 0.6 um), as in release 2.0.

The own clock-slew check at SS reads at most 47.8 and 47.5 ps at any register
or SRAM clock pin, against sign-off's 60 ps. The slowest clock tree pin of
the 875 MHz grade is now an SRAM gate's input (78.1 ps at bank 5's gate),
since each gate hangs on a leaf net up to 40 um away; no limit binds that
pin, and release 2.0's slowest tree pin read 86.9 ps.

At 875 MHz the SRAM pins carry 139 more hold cells than in release 2.0,
because their clocks no longer lead their registers (run 24), and the grade
as a whole carries 135 fewer.

Not run in this run: power at TT, the leakage report, and the hold
correlation with sign-off.

The pictures ``runs/nvme_qex_rev21_route.png`` and
``runs/nvme_qex_1g_rev21_route.png`` were drawn by ``make route-image`` from
the working build's final layouts, whose DEFs equal this run's.
