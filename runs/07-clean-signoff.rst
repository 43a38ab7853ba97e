Run 07: whole sign-off from a clean clone
=========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 3b773ba in a fresh
clone with an empty build folder and an empty ``HOME``, at 8 threads. It
derived the stack, synthesized, ran every layout stage, the parasitics run
on ``7_finish`` that feeds the ECO, the ECO, the GDS merge, the whole
sign-off with ``--record`` (which wrote ``runs/signoff.csv``) and the own
checks, in 26 min 39 s. The synthesized netlist is byte-identical to that of
run 05, since the RTL changes after run 05 touch assertions only, and the
final DEF is byte-identical to run 06's (sha256 4132dc93...).

From the sign-off report::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed    (setup +96.0 ps, hold +8.0 ps)
    PASS  corners      11 of 11 items passed
    PASS  crossings    3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  coverage     3 of 3 items passed      (lines 100%, branches 100%)
    PASS  bench        15 of 15 items passed
    PASS  power        3 of 3 items passed      (48.2 mW)
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       13 of 13 items passed    (latency 235 ps, skew 25.8 ps,
                                                 clock slew 31.2 ps at TT,
                                                 port skew 11.1 ps)
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  ir           2 of 2 items passed      (2.75%, limit 3%)
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed      (0 router violations)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed      (96.7% of 30, 100% of 20)
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS nvme_qex: 28 passed; not applicable: frozen, antenna,
                 rebuilt, levels, faults, record

The own checks::

    check-slvt               PASS   2.2% of 59,718 instances
    check-insertion-delay    PASS   core_clk 270.8 ps, ctl_clk 260.2 ps (SS)
    check-clock-slew         PASS   the SDC sets no clock-path limit; worst
                                    clock-tree pin 73.6 ps at SS, register
                                    clock pins 48.0 ps at SS
    check-track-share        PASS   M6 18.9%, M7 17.8%
    check-floorplan          PASS   aspect 1.500, starting utilization 51.9%
    check-gds-layers         PASS
    check-scan-shift         PASS   16 chains of 840 to 841 flops
    check-reset-x            PASS

``make hold-correlation`` afterwards, on this run's parasitics::

    hold correlation func: worst 100 endpoints, sign-off 8.03 to 9.21 ps,
      flow minus sign-off mean -0.00 ps, largest +0.03 ps: PASS
    hold correlation scan_shift: worst 100 endpoints, sign-off 8.03 to 9.15 ps,
      flow minus sign-off mean +0.02 ps, largest +0.20 ps: PASS

The before-and-after figures of the hold fix are in the run 06 record.

The mutant check still has one survivor of the default draw, mutant 22
(``rtl/qex_shadow.sv``: bit 2 of the bank address inverted in
``u_shadow.g_bank[2]``, for every access but the clearing sweep). The sweep
writes all rows first, so the mutant moves every later access consistently
and changes nothing at the ports. The read-back over the upper row bits in
``test=ordering`` does not catch it either. It stays listed.

Not part of this run: ``make handoff`` and its checks, and the bench cases
from the rewritten ordering model, which came after commit 3b773ba.
