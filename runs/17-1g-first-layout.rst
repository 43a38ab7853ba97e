Run 17: the 1 GHz grade laid out and signed off in the working build
=====================================================================

Run 17 takes the flow of run 16 on through the clock tree, routing, fill
and the sign-off ECO (``make grade-eco`` at 8 threads, commit d17adcc with
the flow unchanged from run 16), and then runs the grade's whole sign-off
and own checks (``make signoff-1g``). Nothing was changed between the trial
and this run: the counters' -34.8 ps at placement went to +153.7 ps with the
clock-tree stage's setup repair, which works on every path under 110 ps.

A first sign-off of the same layout was stopped after 20 minutes, because a
``make grade-leakage`` with another thread count rebuilt the layout under
it (the thread count is part of each stage's stamp). The layout was built
again at 8 threads, byte-identical to the first (8_eco.def sha256
c81870e7...), and sign-off started again from the beginning.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
          drop/VDD  2.798 % (at most 3), 19.6 mV at u_shadow.g_bank[3].u_bank.u_macro
          drop/VSS  2.9811 % (at most 3), 20.9 mV at u_shadow.g_bank[1].u_bank.u_macro
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    ERROR record       0 of 1 items passed
          run: runs/signoff.csv has no row for nvme_qex_1g: run once with --record, and commit it
    SIGNOFF FAIL nvme_qex_1g (not signed off): 28 passed; failed: record

Every check but ``record`` passed. ``record`` holds a run's figures to the
recorded ones, and the grade has none yet: its first rows come from the
release's run with ``--record`` in a clean clone. Every own check passed on
the layout: SLVT 8.0%, insertion delay 292.1 ps (``core_clk``) and 270.4 ps
(``ctl_clk``), clock slew in both modes at SS, TT and FF, track share 18.9%
(M6) and 17.8% (M7), floorplan (52.0% starting utilization, aspect 1.500,
pins), no shape above M7, 16 chains of 840 to 841 flops shifting, no
unknown control output after reset. ``make handoff-check-1g`` passed 8 of 8
checks, and the abstract's pins equal release 1.2's.

=============================  ==================  ==================
figure                         875 MHz (run 14)    1 GHz (run 17)
=============================  ==================  ==================
setup at SS                    +145.3 ps           +147.0 ps
hold at FF, func and shift     +7.0, +7.0 ps       +6.8, +6.8 ps
cells at sign-off              54,595              54,752
of them hold cells             1,869 (run 12)      1,520
cell area                      9,616 um2           9,579 um2
SLVT share                     1.9%                8.0%
power at TT, workload          48.45 mW            53.00 mW
of it, nine SRAMs              35.87 mW            38.88 mW
leakage at TT (sign-off)       1.234 mW            1.273 mW
static drop VDD, VSS           2.58%, 2.75%        2.80%, 2.98%
insertion delay, core, ctl     288.2, 275.4 ps     292.1, 270.4 ps
clock skew (sign-off)          41.0 ps             31.9 ps
port skew                      15.1 ps             19.4 ps
=============================  ==================  ==================

Cells by stage, as sign-off counts them (``make cell-count`` on run 12's
build and ``make grade-cell-count`` on this one):

======================  ===============================  ===============================
stage                   875 MHz (run 12)                 1 GHz (run 17)
======================  ===============================  ===============================
placement               50,383 (2,301 placement repair,  51,372 (2,698 placement repair,
                        493 scan-enable tree)            493 scan-enable tree)
clock-tree stage        +3,873: 282 port buffers, 1,614  +3,028: 284 port buffers, 1,655
                        tree, 1,521 hold, +456 timing    tree, 1,082 hold, +7 timing
routing                 +126: 212 hold, -86 timing       +134: 220 hold, -86 timing
sign-off ECO            +136 hold                        +218 hold
final                   54,518 (54,595 with release      54,752
                        1.3's ECO)
======================  ===============================  ===============================

The worst setup path at SS is ``u_cmdgen.drawn_count[0]`` to ``running``
(+147.0 ps, 30 cells, all SLVT past the first buffer): the 32-bit count
of drawn commands, plus one, against the command limit. The classes of run 16 all keep +150 ps or more.

Power and IR drop
-----------------

The SRAMs dominate both. Sign-off counts each SRAM at the 1.5 mW of the
specification plus what its typical view states, and the view's clock
energy rises with the clock: 4.32 mW a bank at 1 GHz against 3.99 mW at 875
MHz, 38.9 of the block's 53.0 mW. The plan's estimate had taken the SRAMs as
fixed (53.3 mW as a floor, 13.5 mW for the SRAMs); the cells take 14.1 mW
here. The worst drop on VSS is at bank 1, in the south-east corner: the
corner bump is VDD, so that bank's ground current runs about 40 um to the
nearest VSS bumps, and the next worst bank reads 2.33%. The drop meets the
limit of 3% by 0.02%, far less than the 0.25% that the 875 MHz grade leaves.

One change of the grid was tried for margin, in a scratch clone and not
committed: the SRAMs' own grid with M5 straps at a 1.35 um pitch, against
the core grid's 2.7 um, to shorten the M4 supply stripes' run inside each
bank (M5 share 22.5%, no limit; M6 and M7 unchanged, so the abstract's
supply pins stay). Routed clean, its ``signoff run --only ir`` on
``7_finish`` read 3.0486% on VSS at the same bank, worse, with the same
53.0 mW. The macro grid's straps take the place of the core grid's M5 over
each bank, and its cause was not analysed further. M6 cannot widen within
its 20% (one more track a strap would take 21.8%), and a wider M7 would
change the supply pins, so the grid stays as at 875 MHz.

Setup correlation
-----------------

``make grade-setup-correlation`` times the layout with sign-off's
parasitics in the layout tool, as the ECO stage does, against sign-off's
setup at SS, on the worst 100 endpoints: the layout reads 0.64 ps lower on
average, and at most 7.94 ps lower::

    -7.94 ps  sign-off   146.97  flow   139.04  u_cmdgen.running$_SDFF_PP0_/D
    -7.72 ps  sign-off   167.76  flow   160.04  u_cmdgen.limit_done$_SDFFE_PP0P_/D
    -5.07 ps  sign-off   179.54  flow   174.47  u_cmdgen.next_id[0]$_SDFF_PP0_/D
    -3.35 ps  sign-off   183.02  flow   179.67  u_cqmatch.sel_id[3]$_DFF_P_/D

Cell by cell, the first path differs in two cells only, ``_067361_``
(AO332x1, 38.6 against 35.1 ps) and ``_067391_`` (OA332x1, 42.5 against
38.3 ps); clock paths, wires and every other cell agree within 0.3 ps. The
kit's three-input AND-OR cells give each input a timing arc per state of
the other inputs (``when`` conditions), and the layout tool takes a slower
one of them than sign-off. The second path passes the same two cells, the
third an AO332x1 and the fourth OA331 and AO331 cells; only the first was
compared arc by arc, since sign-off's report gives the full path of its
worst endpoints alone. The layout is the pessimistic side, so its repair
does more than sign-off needs.

The hold account's difference at the output ports (open since run 12, up
to 19 ps lower than sign-off) does not have this cause: an output's hold
path holds its register and the port buffer only, and neither has
state-dependent arcs. It stays open.

Not run or not checked
----------------------

``make hold-account`` and ``make hold-correlation`` were not run on the
grade. The record rows of the grade, and with them SIGNOFF PASS, come from
the release's run.
