Release notes
=============

Releases 1.0 to 1.3 are the 875 MHz grade, release 1.4 adds the 1 GHz
grade, releases 2.0 and 2.1 are revision B of both, and release 2.2 is a
functional ECO of release 2.1 at both grades. Each release's figures come
from the run that the text names; the records are in ``runs/``. Main builds
only the latest release. An earlier release is rebuilt from its own
commit, in a clone with an empty build folder:

=========  =========  ==========================================================
release    commit     rebuilt by
=========  =========  ==========================================================
1.0        8345600    ``make signoff``
1.1        106d77e    ``make signoff``
1.2        e57de09    ``make signoff``
1.3        1e33481    ``make signoff`` (release 1.2's layout, then the
                      functional ECO ``make eco1`` and its configuration)
1.4        ddfb9f1    ``make signoff`` (releases 1.2 and 1.3, and the 1 GHz
                      grade)
2.0        aca3854    ``make signoff`` (both grades of revision B)
2.1        34d4ebe    ``make signoff`` (both grades of revision B)
2.2        f995a9f    ``make signoff`` (release 2.1's layouts, then the
                      functional ECO of each grade)
=========  =========  ==========================================================

Release 2.2
-----------

Release 2.2 is commit f995a9f and supersedes release 2.1, whose views its
views replace. Release 2.1 carries two faults: an ERRLOG_HI read of an
empty log can remove a record that arrives during the read, unread and
uncounted, and a read's time-out is unordered against its last LBA, so that
a read whose data came in time can be reported missing. Release 2.2 mends
both and adds the READY interrupt (IRQ_STATUS and IRQ_ENABLE bit 3: the
shadow's clearing sweep and the core reset have both ended), as a
functional ECO of release 2.1's layouts at both grades. Its configurations
are ``signoff/nvme_qex_eco2.toml`` and ``signoff/nvme_qex_1g_eco2.toml``;
``make handoff`` writes its views.

* The start is each grade's release 2.1 database, rebuilt by make from the
  locked RTL, constraints and flow; its DEF equals run 28's (sha256
  afe28739... and 898d7de9...).
* The layout takes the resynthesized patched netlist with the start's scan
  structure: 253 cells added at 875 MHz and 274 at 1 GHz (135 and 145 of
  them buffers that keep the new loads off release 2.1's nets), 5 and 8
  removed, none moved or resized. The pins, outline, placement and clock
  tree are release 2.1's but for the exceptions that the configurations
  list.
* Seven new registers join chains that were one flop short, and one leaves
  its chain, so the chains stay at 840 and 841 flops.
* Setup at SS is +176.6 and +136.5 ps (release 2.1: +176.8 and +139.0),
  hold at FF +7.1 and +7.0 ps, power 25.97 and 27.99 mW (run 37).
* The bench holds six new tests: ``errlog_pop`` and ``read_timeout`` fail on
  release 2.1's RTL with the READY change alone, ``errlog_cut`` and
  ``timeout_stream`` on the first form of the mends, and with
  ``errlog_edges`` and ``timeout_wait`` all pass on the release's. The
  error log tests place records from the CQ, fetch and read-data ports on
  the pop and clear edges, and the time-out tests run at TIMEOUT 0 and 1.
* The specification says that only a due visit of the time-out scan waits
  for an error record from the completion path, as the RTL of both releases
  does; release 2.1's text had every such cycle delay the scan.
* Run 37 (``make signoff --record`` from a clean clone) gave SIGNOFF PASS
  for all four configurations with every own check, run 38 (``--release``)
  passed the release bars of all four, and ``make handoff-check`` passed
  every view of both ECO layouts.
* The metal-only form of the READY change (runs 30 to 32) is not part of
  the release; its flow stays in the tree and runs at commit 9e1e8fe.

Release 2.1
-----------

Release 2.1 is commit 34d4ebe and lays out both grades of revision B
again from synthesis, with the same RTL function, outline, macro plan,
bumps, pins, pin order and spares plan, and the same locked bench.

* Each SRAM's clock gate hangs on the tree net that brings the macro's clock
  pin nearest the mean arrival at SS of the registers around it, and is sized
  for the pin's slew (ICGx6p67DC). Every SRAM pin lies within 10 ps of its
  registers' mean at both grades. At 1 GHz the bank address paths of release
  2.0 go from +96.9 to +225.2 ps, and setup at SS from +97.7 to +139.0 ps
  (runs 24 and 28).
* The 875 MHz grade repairs setup below 150 ps, and keeps +176.8 ps at SS
  against release 1.3's +145.3 ps (run 25).
* Every input has its buffer beside the pin, and synthesis uses no full
  adder, whose carry-to-sum arc the model writer skips. The hand-off check's
  flat timing ranks paths without clock reconvergence credit. The SS, TT and
  FF timing models of both grades now lie within the check's bounds (run 26).
* Hold cells fall from 2,052 to 1,917 and from 2,671 to 2,051. Power at SS is
  25.96 and 27.98 mW, and the static drop at most 1.53% (run 28).
* Our own bench builds compile the bench's long main process without
  optimisation, so the SRAM share count builds in about 100 s instead of 730
  s (run 27). A four-state run of the SRAM stale-read copies is in CI.
* Runs 28 (``make signoff`` with ``--record`` from a clean clone) and 29
  (``--release``) give SIGNOFF PASS for both configurations with every own
  check passing, and ``make handoff-check`` passes every view of both
  grades. CI alone on the release commit passes in 882 s (run 29).

Release 2.0
-----------

Release 2.0 is commit aca3854 and is revision B of both grades, ``nvme_qex``
at 875 MHz and ``nvme_qex_1g`` at 1 GHz, each laid out again from synthesis
with release 1.2's pins, pin order, outline, macro plan and bumps. It keeps
release 1.3's function, which is now part of the RTL, the interface
specification and the model instead of patches.

* Each SRAM is clocked through a clock gate of its own, enabled by its chip
  enable and opened in scan shift. Power at SS on the workload run falls
  from 46.64 to 26.12 mW at 875 MHz and from 51.12 to 27.22 mW at 1 GHz,
  and the static drop at SS from 3.38% to 1.46% and from 3.67% to 1.47% on
  VSS (runs 20 and 22).
* 264 spare cells in 24 clusters (0.52% of the cells), tied off and fixed,
  for metal-only changes after release.
* Power and static drop are judged at SS, where the specification sets its
  targets. The released layouts of 1.3 and 1.4 fail the drop limit there
  (run 20); revision B meets it.
* Runs 22 (``make signoff`` with ``--record`` from a clean clone) and 23
  (``--release``) give SIGNOFF PASS for both configurations with every own
  check passing. ``make handoff-check`` fails only on the SS and TT timing
  models, by up to 0.66 ps beyond the 2 ps bound on one or two arcs a grade.
  Setup at SS at 1 GHz is +97.7 ps, 49.3 ps below release 1.4's.
* The wrapper's simulation-only checks, the SRAMs' enabled shares
  (``make sram-shares``) and a netlist check of the gates
  (``check-sram-gates``) cover the gates.

Release 1.4
-----------

Release 1.4 is commit ddfb9f1 and adds the 1 GHz grade, ``nvme_qex_1g``:
release 1.3's function laid out again from synthesis at a 1,000 ps core
clock, with release 1.2's pins, outline and macro plan. Runs 16 and 17
placed and laid it out, run 18 (``make signoff`` with ``--record`` from a
clean clone) signed off all three layouts, and run 19 (``--release``)
passed the release bars of all three, followed by ``make handoff-check``.
The grade meets every bar of the 875 MHz grade: setup at SS +147.0 ps,
hold at FF +6.8 ps in both modes, static drop 2.98% on VSS against 3%. The
README gives its figures beside the 875 MHz grade's.

Release 1.3
-----------

**Release 1.3 is commit** ``1e33481`` **and is signed off**: the CHECK
register as a functional ECO on release 1.2's layout. Run 14, ``make
signoff`` with ``--record`` from a clean clone with an empty build folder,
rebuilt release 1.2 byte for byte and signed it off again (SIGNOFF PASS),
then ran the ECO and its own configuration, ``signoff/nvme_qex_eco1.toml``
(SIGNOFF PASS, 29 passed), with every own check passing on both layouts and
``make handoff-check`` passing on both. The first pass of run 14 found a
variable clash in the floorplan check (fixed in commit 556a554), after which
the check and the ECO level were run again in the same clone. Commit
1e33481 holds run 14's record and documents. Run 15, ``--release`` on it in
the same clone, rebuilt nothing and passed the release bars of both
configurations (SIGNOFF PASS, 29 and 30 passed, every recorded figure within its bound), with every own check passing on both
layouts, and ``make handoff-check`` passed again on both, the ECO abstract's
pins equal to release 1.2's. The ECO added 86 cells and removed 9, moved no
release cell and rerouted 299 nets; the pins, pin order, outline, placement
and clock tree are release 1.2's, but for the exceptions that the
configuration lists. The ECO's method, review and figures are in
``runs/14-eco-1.3.rst``; what the chip sees change is in the integration
notes.

In release 1.3 (runs 14 and 15):

* CHECK.DEALLOC_READ at 0x054, specified, modelled, built and tested as
  patches in ``eco/`` (specification, model and vectors, RTL, bench), and
  laid out as a scripted ECO on release 1.2's routed database: 86 cells
  added against an estimate of 120, none moved, hold at FF +7.0 ps in both
  modes.
* Open: sign-off's clock skew figure rose from 23.1 to
  41.0 ps, because the route stage's netlist update placed one new flop
  away from its clock leaf; the bench does not hold the old-value bound of
  a CHECK write, and a probe mutant that delivers CHECK three cycles late
  passes the new tests (the port rule still holds for it).


Release 1.2
-----------

**Release 1.2 is commit** ``e57de09`` **and is signed off**: run 12,
``make signoff`` with ``--record`` on commit b5dc8e3 from a clean clone with
an empty build folder, ended in SIGNOFF PASS, every own check passed, every
hand-off view passed its check against the layout, and ``make
hold-correlation`` passed in both modes. Commit e57de09 adds run 12's record
and documents, and run 13, ``--release`` on it in the same clone, rebuilt
nothing, passed the release bars and all 22 recorded figures (SIGNOFF PASS,
29 passed), and ``make handoff-check`` passed again. Release 1.2 takes the hold
repair back to what the design needs: the scan chains are stitched again by
leaf of the clock tree, hold repair may use the kit's delay cells and pads
only the ends that miss its margin, and setup is repaired on every path
under 110 ps. Release 1.1 is commit 106d77e (runs 10 and 11). The figures
below come from run 12. RTL freeze stands, with the outline fixed at
134.46 x 201.69 um (52% starting utilization at a 1.5 aspect).

==========================  ============  ============  ============  ============
figure                      1.0 (run 08)  1.1 (run 10)  1.2 (run 12)  1.3 (run 14)
==========================  ============  ============  ============  ============
hold cells                  7,152         6,754         1,869         1,869
cells at sign-off           59,723        59,207        54,518        54,595
cell area                   10,055 um2    9,968 um2     9,608 um2     9,616 um2
power at TT, workload       48.2 mW       48.5 mW       48.4 mW       48.5 mW
leakage at TT, SS           1.24, 1.89    1.24, 1.87    1.23, 1.82    1.23 at TT
                            mW            mW            mW            (sign-off)
setup at SS                 +119.1 ps     +82.0 ps      +145.3 ps     +145.3 ps
hold at FF, func and shift  +8.1, +7.6    +8.1, +7.3    +7.0, +7.0    +7.0, +7.0
                            ps            ps            ps            ps
==========================  ============  ============  ============  ============

Leakage is ``make leakage`` on each release's final layout; for 1.3 it is
sign-off's leakage at TT. Each figure includes the nine SRAMs' 1.16 mW
(128.9 uW each in their typical view), which ``make leakage`` counted as
cells until commit a2d3bd0; the cells alone leak 0.071 mW at TT and 0.663
mW at SS in release 1.2's layout. Power is sign-off's, on the workload run.

The targets of the 875 MHz grade as release 1.2 met them:

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - setup at SS, 875 MHz, 35 ps uncertainty, 5% OCV
     - slack at least 0
     - +145.3 ps
     - 12 (sign-off slack)
   * - hold at SS and FF, 10 ps uncertainty
     - slack at least 0
     - +7.0 ps at FF in both modes
     - 12 (sign-off slack)
   * - port budgets (460, 400 and 1,140 ps)
     - met in every mode and corner
     - met, port skew 15.1 ps
     - 12 (sign-off slack, sdc, clocks)
   * - insertion delay, core_clk
     - at most 350 ps
     - 288.2 ps
     - 12 (``check-insertion-delay``)
   * - insertion delay, ctl_clk
     - at most 420 ps
     - 275.1 ps
     - 12 (``check-insertion-delay``)
   * - SLVT share
     - at most 35%
     - 1.9%
     - 12 (``check-slvt``)
   * - starting utilization, aspect
     - 52%, 1.5
     - 51.9%, 1.500
     - 12 (``check-floorplan``)
   * - static IR drop per rail, bumps on M7 at 40 um, 1.5 mW per SRAM
     - at most 3%
     - 2.75% (estimate)
     - 12 (sign-off ir)
   * - grid track share, M6 and M7
     - at most 20% each
     - 18.9%, 17.8%
     - 12 (``check-track-share``)
   * - shapes above M7 in the GDS
     - none
     - none
     - 12 (``check-gds-layers``)
   * - pins: streaming on the west edge (M4), the rest north (M5), every bus
       in bit order
     - as stated
     - as stated
     - 12 (``check-floorplan``, ``handoff-check-abstract``)
   * - scan, 16 balanced chains
     - within one flop
     - 840 to 841 flops, all shift
     - 12 (``check-scan-shift``)
   * - write and read data rate
     - at least 15.84 bytes per cycle
     - 16.0 each
     - 12 (bench ``test=workload``)
   * - SQ issue rate
     - at least 0.95 per cycle
     - 1.0
     - 12 (bench ``test=peak``)
   * - hazard release
     - at most 10 cycles
     - 9
     - 12 (bench ``test=release``)
   * - size, cells as placed
     - about 50,000
     - 50,383 (54,518 at sign-off)
     - 12 (``make cell-count``, sign-off size)
   * - hand-off views
     - GDS, netlist, SDC, LEF with pin order, Liberty, SPEF, stack script
     - 11 views, each checked against the layout
     - 12 (``make handoff-check``)

Of the 54,518 cells (run 12, ``make cell-count``), 50,383 are placed; the
clock-tree stage adds 282 port buffers, 1,614 clock-tree buffers, 1,521 hold
cells and 456 cells of timing repair, routing 212 hold cells less 86 of
timing repair, and the ECO 136 hold cells. The timing models agree with the
block's flat timing within 2 ps wherever they are optimistic, and the
layout's hold at FF agrees with sign-off's within 0.07 ps on the worst 100
endpoints of each mode (run 12).


Closed in release 1.2:

* Hold cells fell from 6,754 to 1,869 and the block from 59,207 to 54,518
  cells, with hold at FF +7.0 ps in both modes and setup at SS +145.3 ps
  (run 12). ``make hold-account`` sorts every hold cell by stage, mode, path
  class and skew; in release 1.1 most sat on scan hops between clock-tree
  leaves or were padding that neither mode needed.
* ``make hold-correlation`` passes again in scan shift: layout repairs the
  inputs for 2 ps more hold, since its port reference register can differ
  from sign-off's (run 10).
* Power at TT is 48.4 mW, against 48.5 mW in release 1.1.


Release 1.1
-----------

Closed in release 1.1: every bus in bit order along its edge, held by the
floorplan check (CI) and the abstract's hand-off check; the cell count by
stage; CI with its sign-off checks and the flow side by side.


Release 1.0
-----------

Release 1.0 is commit 8345600, signed off by run 08; run 09 passed the
release bars on commit 9ddaf1d.
