Run 34: sign-off of the functional ECO of release 2.2 at both grades
====================================================================

Run 34 signs off the third form of run 33 in the working build: the same
layouts (final DEF sha256 24b92ed7... at 875 MHz, 32951751... at 1 GHz),
with the bench of commit 7453298. The 875 MHz configuration had a whole run
(``make signoff-eco2``, sign-off and every own check). The 1 GHz
configuration's checks ran in two parts side by side with it, which is not
a whole run: the layout checks (``--only`` with every check but those of
the bench) on commit 6687ec6, and the bench's checks, power, IR drop and the
goals on 7453298. ``make handoff-check`` ran on both ECO layouts.

Attempts that failed
--------------------

* The first whole 875 MHz run (commit 6687ec6) failed sign-off's design
  check, since the bench had 13 runs and sign-off allows 12::

      FAIL  design       13 of 14 items passed, 74 s
              fail bench/runs: 13 runs (at most 12)

  ``errlog_cut`` joined the register run (commit cf700e2).
* The second whole run and the 1 GHz bench checks were stopped after the
  1 GHz IR drop check had failed on its activity build::

      error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

  Sign-off builds the bench at -O1, and Verilator made the ordering test's
  process one function of 563,794 lines (42.6 MB of C++; 286,000 lines in
  release 2.1's bench, about 13 minutes). The ordering and retry tests'
  cases now run as fork branches, each a coroutine of its own: the largest
  file is 12.1 MB and the -O1 compile takes 208 s at four jobs, with every
  run's log line for line the same (commit 7453298).

Results
-------

875 MHz, ``make signoff-eco2`` on commit 7453298::

    SIGNOFF PASS nvme_qex_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    sign-off command exit 0, own checks exit 0
    PASS  frozen       7 of 7 items passed, 222 s
    PASS  bench        15 of 15 items passed, 1796 s
    PASS  gatesim      24 of 24 items passed, 2218 s
    PASS  mutants      2 of 2 items passed, 2302 s
    scan shift: PASS, 16 chains of 840 to 841 flops

1 GHz, layout checks on the final layout and the bench's checks on commit
7453298::

    PASS  frozen       7 of 7 items passed, 116 s      (layout part; 20 checks passed)
    PASS  slack        42 of 42 items passed, 322 s
    PASS  gatesim      24 of 24 items passed, 2971 s   (bench part)
    PASS  mutants      2 of 2 items passed, 3153 s
    FAIL  goals   error setup_slack_func_SS_ns: this run measured no figure setup_slack_func_SS_ns

The goals check of the bench part failed only for want of the layout
part's figures; each goal is met by the measured figure below. The layout
part's IR drop check had failed on the old bench's activity build and was
run again in the bench part. The record check ran at 875 MHz only.

================================  ======================  ======================
figure                            875 MHz                 1 GHz
================================  ======================  ======================
cells added, removed (goal)       253, 5 (at most 506)    274, 8 (at most 548)
cells resized, moved              0, 0                    0, 0
nets rerouted                     449                     478
setup at SS (goal)                +176.6 ps (+171.8)      +136.5 ps (+134.0)
hold at FF, func and shift        +7.1, +7.1 ps           +7.0, +7.0 ps
clock skew, port skew             19.9, 8.5 ps            21.9, 9.1 ps
insertion, core and control       287.6, 278.0 ps         287.4, 278.8 ps
power at SS (goal)                25.97 mW (28.55)        27.99 mW (30.23)
static drop VDD, VSS              1.37%, 1.45%            1.38%, 1.53%
mutants killed; line, branch      29 of 30; 100%, 100%    29 of 30; 100%, 100%
================================  ======================  ======================

Release 2.1 (run 28) had setup +176.8 and +139.0 ps, hold +7.1 and +7.0 ps,
power 25.96 and 27.98 mW. The surviving mutant is mutant 22 of release 2.1,
which moves bank 2's accesses to another row.

``make handoff-check`` on both ECO layouts passes every view: abstract, LEF
pins in release 1.2's order, the two-step netlist proof, both SDC views,
the SS, TT and FF timing models within their bounds, and the manifest.

CI. ``.ci/run`` alone in a clean clone with an empty ``HOME`` passed on
commit 5fa6dfa in 1,038 s: sign-off's function checks 1,033 s, the ECO
configurations' lock, design and bench 320 s (bench 302 and 317 s, against
60 minutes without finishing before the fork branches). The clone has no
locked folder beside it, so sign-off's lock check there was not applicable.

Not run: the clean-clone ``make signoff --record`` of all four
configurations and the ``--release`` runs that make release 2.2, and a
whole 1 GHz run with this bench.
