Runs 31 and 32: sign-off of the release 2.2 ECO at both grades
==============================================================

Run 31 is ``make signoff-eco2`` and ``make signoff-1g-eco2`` with
``--record`` in the working build folder, on the layouts of run 30 (commit
92471fe, final DEFs sha256 7f8f1e00... at 875 MHz and 55580811... at
1 GHz). Each start is release 2.1's database, rebuilt by make, whose DEF
equals run 28's. Both configurations passed every check but one, and every
own check passed on both ECO layouts. The one failure was the bench's, on
the gate-level runs.

Gate-level runs
---------------

``gatesim`` failed at both grades, on the resynthesized netlist and on the
final one alike, in one run, from seed 2 and from all ones::

    fail synth/test=ready,errors,dealloc_read,cases=cases: fails from seed2, ones:
      BENCH FAIL test=errors cycle 29297: unexpected error record code 7 cid 25 offset 0 version 0

Code 7 is MISSING_READ. The run passes in the RTL bench check, in coverage
and in mutants, and the failure is the same on both netlists of both
grades. The cause lies in the bench's time-out bookkeeping, which the
locked bench of release 2.1 shares: when a dropped read's CQ entry is
taken, the bench lists the ID until a deadline of three scan passes and 64
cycles. The block may time the read out, free the ID and issue it again
before that deadline, and the old entry then acted on the new read: it
marked that read timed out at its own CQ edge and freed it at the old
deadline, so its MISSING_READ, which the block logged as specified, was
expected by nothing. A trace of ID 25 from seed 2::

    27815 cid 25 read, bad status, data dropped; time-out entry cq_edge 27815
    28387 cid 25 issued again; old entry still listed
    28595 cid 25 read marked timed out at its own CQ edge
    28647 old deadline frees the new read
    29297 BENCH FAIL unexpected error record code 7 cid 25

The new ``ready`` test only moved the random trajectory: seed 2 and all ones
follow one, seeds 1 and 3 another, and release 2.1's runs met no reissue
inside the window. An RTL probe of the time-out scan shows the block within
the specified two to three passes (564 and 555 cycles at TIMEOUT 0). The
bench patch now closes a time-out entry when its ID is issued again, and a
good read's record is owed from then on; no check is dropped. Against three
wrong copies of the time-out scan (expiry after one pass, a record for a
bad-status read, no record) the fixed bench fails on ``errors``. The
failing run then passes at RTL from seeds 1 to 3 and all ones, and at gate
level on both netlists from seed 2 and all ones (commit 772fb48).

Run 32 repeats sign-off with the fixed bench on the same layouts (final
DEFs unchanged). At 875 MHz it is the whole configuration, ``make
signoff-eco2`` with ``--record``::

    PASS  gatesim      24 of 24 items passed, 3099 s
    PASS  drc          3 of 3 items passed, 3149 s
    SIGNOFF PASS nvme_qex_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with every own check passing. At 1 GHz, for lack of time in the session,
only the checks that the bench feeds were run again (``--only
bench,coverage,mutants,gatesim``): all four pass (gatesim 24 of 24, mutants
29 of 30 and 20 of 20, coverage 100% of lines and branches), and run 31's
other 24 checks stand on the same layout. A whole 1 GHz run with the fixed
bench has not been made.

Figures
-------

===============================  ===================  ===================
figure                           875 MHz              1 GHz
===============================  ===================  ===================
frozen (sign-off)                11 of 11 items       11 of 11 items
cells added, removed             0, 0                 0, 0
cells resized, moved             0, 0                 0, 0
nets rerouted (sign-off)         45                   49
setup at SS                      +176.7 ps            +138.9 ps
hold at FF, func and shift       +5.3, +5.3 ps        +7.0, +7.0 ps
power at SS, workload            25.96 mW             27.98 mW
static drop at SS, VDD and VSS   1.37%, 1.45%         1.38%, 1.53%
insertion, core and control      287.3, 277.6 ps      287.2, 278.6 ps
DRC (kit deck), router           0, 0                 0, 0
port skew                        8.5 ps               8.9 ps
mutants caught                   29 of 30, 20 of 20   29 of 30, 20 of 20
===============================  ===================  ===================

Against release 2.1 (run 28) setup at SS falls by 0.1 ps at 875 MHz and
0.1 ps at 1 GHz, within the 5 ps that the ECO allows. Power and drop are
release 2.1's to 0.01 mW and 0.01 point, since the new logic switches in
few cycles.

Hold at the new scan hop
------------------------

At 875 MHz the worst hold at FF is now the new scan hop into the READY flop
(``spare_15_flop/SI`` from ``u_shadow.c_word[358]``), +5.26 ps at sign-off
and +5.28 ps in the flow's report, against the release's +7.1 ps at
another end. It meets the 5 ps goal. The hop is short and its launch flop
sits on another leaf whose clock arrives 2 to 3 ps earlier. At 1 GHz the
worst end is the release's (+7.0 ps). No hold repair was needed, so no
spare buffer went into a hold path.

The new paths and sinks
-----------------------

From ``make eco2-paths`` with sign-off's parasitics, at 875 MHz::

    setup SS  u_regs.read_data[3]$_DFFE_PP_/D   +386.3 ps
              u_regs.irq_q$_SDFF_PP0_/D         +460.0 ps
              spare_15_flop/D                   +406.4 ps
    hold FF   spare_15_flop/SI                    +5.3 ps
              u_shadow.b_row[47]$_DFFE_PP_/SI    +15.8 ps (the hop out of the new flop)
              spare_15_flop/D                    +35.6 ps
              u_regs.read_data[3]$_DFFE_PP_/D    +67.5 ps
    ECO SINK spare_15_flop on clknet_leaf_161_clk: 278.8 ps, leaf's 21 other sinks
             276.4 to 278.8 ps, mean 277.7 ps, +1.1 ps from the mean
    ECO SINK spare_20_flop on clknet_leaf_18__014029_: 273.9 ps, leaf's 15 other sinks
             273.8 to 274.3 ps, mean 274.0 ps, -0.1 ps from the mean

At 1 GHz the worst new ends are ``u_regs.read_data[3]`` at +282.8 ps
(setup at SS) and ``spare_07_flop/SI`` at +9.2 ps (hold at FF), and the new sinks
stand -0.2 ps (``spare_07_flop``, leaf of 5 sinks) and -4.2 ps
(``spare_20_flop``, leaf of 38) from their leaves' means at SS.

Masks
-----

``make eco2-masks`` compares release 2.1's GDS with the ECO's layer by
layer: the placed cells and every library cell are the same, and the
routing differs on M1, V1, M2, V2, M3, V3, M4, V4 and M5 only. V5, M6, V6
and M7 are the same shape for shape at both grades.

Hand-off views
--------------

``make handoff-check-eco2`` and ``handoff-check-1g-eco2`` pass every view of
both ECO layouts: abstract, pins against release 1.2's table, netlist,
SDC of each mode and the SS, TT and FF timing models within their bounds.
The netlist is proved in two steps, the resynthesized netlist against the
patched RTL and the layout's netlist against that one. The first try failed
the pin table at both grades (``the pins stand in another order``): the ECO
database came from a DEF that lists the supply pins first, while release
2.1's database holds them last. The splice now writes them last, the
abstract then lists the pins in release 1.2's order, and the final DEFs are
the same byte for byte.

Pictures: ``nvme_qex_eco2.png`` and ``nvme_qex_1g_eco2.png`` show the used
spares and, highlighted, the nets that the ECO routed or branched (the
branched nets whole, upper wiring included).

CI
--

``.ci/run`` on commit 75a9afe, alone in a clean clone with an empty
``HOME``, passed in 933 s: sign-off's function checks 931 s, the flow
branch 681 s (SRAM shares 114 s, 1 GHz placement 267 s), and the new ECO
branch 796 s, in which sign-off builds the patched bench once for each ECO
configuration, side by side. Sign-off has no way to share one build
between the two configurations. An earlier run on 32bc830 took 908 s with
a sign-off run beside it.

Not run: the clean-clone ``make signoff --record``, the ``--release`` runs
and ``make handoff-check`` of all four configurations that make release
2.2, a whole 1 GHz run with the fixed bench, power at TT and leakage of the
ECO layouts.
