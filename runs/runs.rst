Runs
====

One row per run that decided something. WNS and hold are the worst setup
and hold slack at sign-off's corners (SS for setup, FF for hold) where the
run reached sign-off, else the flow's own figure at the stage named. Area is
the standard-cell area without taps, fill and decap. Cells are counted as
placed where the run stopped at placement, and in the final layout where it
reached sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells
     - record
   * - 01 sizing, 48 entries
     - before a105bde
     - placement
     - -190 to +21
     - n/a
     - not timed
     - not run
     - not run
     - 14,958 (synthesis)
     - 55,380 synthesized
     - ``01-tracker-sizing.rst``
   * - 01 sizing, 32 entries
     - a105bde
     - placement
     - +5.9
     - 0
     - not timed
     - not run
     - not run
     - 8,868
     - 51,034 placed
     - ``01-tracker-sizing.rst``
   * - 02 first placement
     - f3887ce
     - placement
     - +23.2
     - 0
     - not timed
     - 0 (run 03)
     - not run
     - 8,977
     - 50,657 placed
     - ``02-first-placement.rst``
   * - 03 first sign-off
     - 62f0d1e
     - sign-off
     - +43.1
     - 0
     - +3.6
     - 0
     - 0
     - 9,800
     - 57,363 at sign-off
     - ``03-first-signoff.rst``
   * - 04 hold after last RTL change
     - aec018c
     - sign-off (stopped)
     - met
     - 0
     - -3.4
     - 0
     - 0
     - not recorded
     - not recorded
     - ``04-hold-eco.rst``
   * - 05 sign-off after ECO
     - a613057
     - sign-off, PASS
     - +140.4
     - 0
     - +2.9
     - 0
     - 0
     - 10,033
     - 60,471 at sign-off
     - ``05-signoff-pass.rst``
   * - 06 hold timed as at sign-off
     - 97f2045
     - sign-off slack and electrical only
     - +96.0
     - 0
     - +8.0
     - 0
     - not run
     - 9,988
     - 59,709 at sign-off
     - ``06-hold-correlation.rst``
   * - 07 clean clone
     - 3b773ba
     - sign-off, PASS
     - +96.0
     - 0
     - +8.0
     - 0
     - 0
     - 9,988
     - 59,709 at sign-off
     - ``07-clean-signoff.rst``
   * - 08 release 1.0
     - 8345600
     - sign-off, PASS
     - +119.1
     - 0
     - +7.6
     - 0
     - 0
     - 10,055
     - 59,723 at sign-off
     - ``08-release.rst``
   * - 09 release bars
     - 9ddaf1d
     - sign-off with ``--release``, PASS
     - +119.1
     - 0
     - +7.6
     - 0
     - 0
     - 10,055
     - 59,723 at sign-off
     - ``08-release.rst``
   * - 10 release 1.1, buses in bit order
     - 4b88e26
     - sign-off, PASS
     - +82.0
     - 0
     - +7.3
     - 0
     - 0
     - 9,968
     - 59,207 at sign-off
     - ``10-release-1.1.rst``
   * - 11 release bars, 1.1
     - 106d77e
     - sign-off with ``--release``, PASS
     - +82.0
     - 0
     - +7.3
     - 0
     - 0
     - 9,968
     - 59,207 at sign-off
     - ``10-release-1.1.rst``
   * - 12 release 1.2, hold repair
     - b5dc8e3
     - sign-off, PASS
     - +145.3
     - 0
     - +7.0
     - 0
     - 0
     - 9,608
     - 54,518 at sign-off
     - ``12-release-1.2.rst``
   * - 13 release bars, 1.2
     - e57de09
     - sign-off with ``--release``, PASS
     - +145.3
     - 0
     - +7.0
     - 0
     - 0
     - 9,608
     - 54,518 at sign-off
     - ``12-release-1.2.rst``
   * - 14 ECO of release 1.3, CHECK register
     - ae6d162, 556a554
     - sign-off of both layouts, PASS
     - +145.3
     - 0
     - +7.0
     - not run (the layout tool's netlist update)
     - 0
     - 9,616
     - 54,595 at sign-off
     - ``14-eco-1.3.rst``
   * - 15 release bars, 1.3
     - 1e33481
     - sign-off of both layouts with ``--release``, PASS
     - +145.3
     - 0
     - +7.0
     - not run (the layout tool's netlist update)
     - 0
     - 9,616
     - 54,595 at sign-off
     - ``14-eco-1.3.rst``
   * - 16 1 GHz grade, placed-timing trial
     - 92eb86a
     - placement
     - -34.8 (placed, ideal clocks)
     - -79.9
     - not timed
     - not run
     - not run
     - 14,083 (synthesis, with SRAMs)
     - 51,372 placed
     - ``16-1g-trial.rst``
   * - 17 1 GHz grade, first layout and sign-off
     - d17adcc
     - sign-off, all but ``record`` PASS
     - +147.0
     - 0
     - +6.8
     - 0
     - 0
     - 9,579
     - 54,752 at sign-off
     - ``17-1g-first-layout.rst``
   * - 18 release 1.4, with ``--record``
     - 26eef8c
     - sign-off of all three layouts, PASS
     - +147.0 (1 GHz)
     - 0
     - +6.8 (1 GHz)
     - 0
     - 0
     - 9,579 (1 GHz)
     - 54,752 at sign-off (1 GHz)
     - ``18-release-1.4.rst``
   * - 19 release bars, 1.4
     - ddfb9f1
     - sign-off of all three layouts with ``--release``, PASS
     - +147.0 (1 GHz)
     - 0
     - +6.8 (1 GHz)
     - 0
     - 0
     - 9,579 (1 GHz)
     - 54,752 at sign-off (1 GHz)
     - ``18-release-1.4.rst``
   * - 20 releases 1.3 and 1.4 at SS
     - ddfb9f1
     - ``--only power,ir``, drop FAIL at SS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - as run 19
     - ``20-released-at-ss.rst``
   * - 21 revision B, placed trials and first layout
     - df6a8a3, a49b887
     - placement (both grades); sign-off at 875 MHz, all but ``record``
       PASS
     - +11.0 and +4.7 placed; +133.2 (875 MHz)
     - 0
     - +7.1 (875 MHz)
     - 0
     - 0
     - 9,554 (875 MHz)
     - 50,630 and 51,030 placed; 54,489 at sign-off (875 MHz)
     - ``21-revision-b-trial.rst``
   * - 22 revision B, ``--record``
     - 0a92784
     - sign-off of both grades, PASS
     - +156.9, +97.7
     - 0
     - +6.8, +6.6
     - 0
     - 0
     - 9,631, 9,699
     - 54,900, 56,113 at sign-off (264 spares each)
     - ``22-revision-b-signoff.rst``
   * - 23 release bars, 2.0
     - 85106c0, aca3854
     - sign-off of both grades with ``--release``, PASS; hand-off checks
       but the SS and TT models PASS
     - +156.9, +97.7
     - 0
     - +6.8, +6.6
     - 0
     - 0
     - 9,631, 9,699
     - 54,900, 56,113 at sign-off
     - ``23-release-2.0.rst``
   * - 24 SRAM gates at their registers' mean
     - before c4975fc (working build)
     - sign-off ``--only slack,electrical`` of both grades
     - +131.8, +141.7
     - 0
     - +7.1, +7.0
     - 0
     - 0
     - not counted
     - hold cells 2,220, 2,395
     - ``24-sram-gates-at-register-mean.rst``
   * - 25 875 MHz setup margin 150 ps
     - before c4975fc (working build)
     - final layout of the 875 MHz grade, layout timing only
     - +172.4 (layout, sign-off's parasitics)
     - 0
     - not timed
     - 0
     - 0
     - not counted
     - 54,769 (eco)
     - ``25-875-setup-margin.rst``
   * - 26 timing models, FAx1 out, port buffers
     - 354566f (working build)
     - sign-off ``--only slack,electrical`` and ``make handoff-check`` of
       both grades, PASS
     - +176.8, +139.0
     - 0
     - +7.1, +7.0
     - 0
     - 0
     - 9,623, 9,678 (layout)
     - 54,722, 55,158 (eco, layout's count)
     - ``26-timing-models.rst``
   * - 27 bench build and CI time
     - 6f40099, 11c6bd9
     - our bench builds, SRAM mutants in four states, CI alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``27-ci-bench-build.rst``
   * - 28 release 2.1, ``--record``
     - 354566f
     - sign-off of both grades, PASS
     - +176.8, +139.0
     - 0
     - +7.1, +7.0
     - 0
     - 0
     - 9,653, 9,708
     - 55,073, 55,509 (264 spares each)
     - ``28-release-2.1-signoff.rst``
   * - 29 release bars, 2.1
     - f7606e3, 34d4ebe
     - sign-off of both grades with ``--release``, PASS; every hand-off
       check PASS
     - +176.8, +139.0
     - 0
     - +7.1, +7.0
     - 0
     - 0
     - 9,653, 9,708
     - 55,073, 55,509
     - ``29-release-2.1.rst``
   * - 30 ECO of 2.1, READY
     - 230d8fa to 92471fe
     - ECO layouts of both grades; frozen, slack and electrical PASS
     - +176.7, +138.9
     - 0
     - +7.1, +7.0
     - 0
     - 0 (router)
     - 9,653, 9,708
     - 55,073, 55,509 (22, 24 spares used)
     - ``30-eco-2.2-layout.rst``
   * - 31 ECO sign-off
     - 92471fe
     - sign-off of both ECO configurations: 28 passed, gatesim FAIL (bench)
     - +176.7, +138.9
     - 0
     - +5.3, +7.0
     - 0
     - 0
     - 9,653, 9,708
     - 55,073, 55,509
     - ``31-eco-2.2-signoff.rst``
   * - 32 ECO sign-off, fixed bench
     - 772fb48
     - 875 MHz: SIGNOFF PASS, every own check; 1 GHz: bench, coverage,
       mutants and gatesim PASS
     - +176.7, +138.9
     - 0
     - +5.3, +7.0
     - 0
     - 0
     - 9,653, 9,708
     - 55,073, 55,509
     - ``31-eco-2.2-signoff.rst``
   * - 33 functional ECO of 2.1
     - 1a58ac8 to 6687ec6
     - ECO layouts of both grades; equiv, frozen and slack PASS
     - +176.6, +136.5
     - 0
     - +7.1, +7.0
     - 0
     - 0 (router)
     - 9,646, 9,704
     - 54,970, 55,421 (253, 274 added)
     - ``33-eco-2.2-functional.rst``
   * - 34 functional ECO sign-off
     - 7453298
     - 875 MHz: SIGNOFF PASS, every own check; 1 GHz: every check passed
       over two runs, goals and record not run whole
     - +176.6, +136.5
     - 0
     - +7.1, +7.0
     - 0
     - 0
     - 9,677, 9,734
     - 253, 274 added; 5, 8 removed
     - ``34-eco-2.2-functional-signoff.rst``
   * - 35 functional ECO sign-off, 1 GHz
     - 66d2967
     - 1 GHz: SIGNOFF PASS in a whole run, every own check
     - +136.5
     - 0
     - +7.0
     - 0
     - 0
     - 9,734
     - 274 added; 8 removed
     - ``35-eco-2.2-1g-signoff.rst``
   * - 36 ECO bench widened, both grades signed off
     - 57a851f
     - 875 MHz and 1 GHz: SIGNOFF PASS in whole runs, every own check
     - +176.6, +136.5
     - 0
     - +7.1, +7.0
     - 0
     - 0
     - 9,677, 9,734
     - 253, 274 added; 5, 8 removed
     - ``36-eco-2.2-bench-gaps.rst``
   * - 37 release 2.2 recorded, clean clone
     - ebfad68
     - all four configurations: SIGNOFF PASS with ``--record``, every own
       check
     - +176.6, +136.5
     - 0
     - +7.1, +7.0
     - 0
     - 0
     - 9,677, 9,734
     - 253, 274 added; 5, 8 removed
     - ``37-release-2.2-record.rst``
   * - 38 release 2.2, release bars and hand-off
     - 73701e3
     - all four configurations: SIGNOFF PASS with ``--release``, every own
       check; hand-off check of release 2.2's views
     - +176.6, +136.5
     - 0
     - +7.1, +7.0
     - 0
     - 0
     - 9,677, 9,734
     - 253, 274 added; 5, 8 removed
     - ``38-release-2.2.rst``

Closed and open
---------------

The state of each target is in the README. What each run left open is in
its record, and what is still open stands in ``tb/pending``, below the
locked row.
