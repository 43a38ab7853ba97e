Run 12: release 1.2, hold repair taken back to what the design needs
====================================================================

In release 1.1, 6,754 of the 59,207 cells were hold cells, and the block
grew from 50,383 cells as placed to 59,207 at sign-off, mostly by hold
repair. Release 1.2 takes the hold repair back at its causes. The RTL, the
bench and the floorplan are those of release 1.1.

Run 12 is ``make signoff SIGNOFF_FLAGS=--record`` on commit b5dc8e3 in a
fresh clone with an empty build folder, at 8 threads. Run 13 is
``make signoff SIGNOFF_FLAGS=--release`` on commit e57de09, which holds this
record, in the same clone: nothing was rebuilt, and it ended with::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS nvme_qex: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

followed by ``make handoff-check``, in which all eight checks passed. The final DEF of run 12
is byte-identical to that of the last trial build (sha256 f0658e41...).

The account of release 1.1
--------------------------

``make hold-account`` on the run 10 build times the final layout at FF with
sign-off's parasitics, one mode a session. A chain of hold cells counts as
needed in a mode where one of its exits would fall under the 6 ps margin
without it (a direct wire taken as free). By stage and mode::

    stage       cells    um2  func only  scan shift only  both  neither
    clock tree   4040  344.1          0                0  3824      216
    routing      1415  105.5          1                0   753      661
    ECO          1299   94.7          0                0   273     1026
    total        6754  544.3          1                0  4850     1903

By the class of the worst path through each chain::

    class                    cells  both  neither
    scan hop                  3986  2273     1713
    register to register       183    75      108
    input port to register     883   830       52
    SRAM input pin            1690  1672       18
    output port                 10     0       10

Scan hops by clock-tree leaf (the cell that drives the flop's clock pin)::

    hop                hops  with hold cells  hold cells
    same leaf          6962                0           0
    different leaves   6441             3498        3990

The causes, from these tables:

* Scan hops between leaves. The chains were stitched by location before
  the tree existed, so 6,441 hops joined two leaves, and 54% of those were
  padded (median skew 10.4 ps against a clock-to-QN of about 28 ps less the
  10 ps hold uncertainty). No hop within a leaf needed a cell.
* Padding by repeated rounds. Each repair kept slack in hand at ends that
  already met the margin: 661 of routing's 1,415 cells and 1,026 of the
  ECO's 1,299 were needed in neither mode, and 1,043 of the ECO's 1,050
  chains ended at endpoints that had 6 ps or more before it.
* Buffers for delay. The delay cells were barred by the don't-use pattern,
  so every path, the 1,690 cells at the SRAM data inputs (which need about
  50 ps of hold) among them, was padded with BUFx2 and BUFx4 chains.
* The two modes need the same cells: hold does not depend on the period,
  and the scan input's hold check is timed in the functional mode too.

Changes, judged at the clock-tree stage
---------------------------------------

Each change was built from the placed database of release 1.1 (the same
placement) through the clock-tree stage, and the next was judged on top of
it. Figures are the layout's own at that stage:

===========================================  ==========  ========  =========
change                                       hold cells  hold, FF  setup, SS
===========================================  ==========  ========  =========
release 1.1 flow                             4,040       +6.0 ps   +82.9 ps
chains stitched again by leaf, strict        2,760       +6.3 ps   +54.8 ps
arrival order
chains by leaf, 5 ps steps, nearest leaf     2,829       +6.0 ps   +46.5 ps
first (kept)
delay cells free for hold repair             1,773       +6.0 ps   +46.6 ps
only the ends that miss the margin           1,537       +6.0 ps   +46.5 ps
setup repaired to 110 ps                     1,535       +6.0 ps   +132.0 ps
inputs repaired for 2 ps more hold           1,521       +6.0 ps   +126.1 ps
===========================================  ==========  ========  =========

* Stitching by leaf cut the hops between leaves from 6,457 to 2,320 on this
  placement. The strict order by arrival sent long hops across each chain's
  region, which load the flops' functional outputs; the order in 5 ps steps
  keeps the median hop at 1.5 um (1.2 um before) for 69 more hold cells.
* Setup at SS fell by 36 ps with the new scan order, on the generator's
  hazard loop, which no hop touches: with a 10 ps margin the repair left
  whatever slack placement gave. Repairing every path under 110 ps brought
  it to +132 ps with SLVT at 2.7% and fewer cells, since sizing replaced
  buffering.
* With only the missed ends repaired, the ECO at a 6 ps margin left +5.5 ps
  of hold at sign-off (sign-off's slack check on that trial, setup
  +135.8 ps), so the ECO now aims at 7 ps.
* The next trial, with the ECO at 7 ps and the 2 ps input allowance, read
  +7.04 ps of hold in both modes and +145.3 ps of setup in sign-off's slack
  check, and passed ``make hold-correlation`` (largest difference 0.07 ps).
  Without the allowance the release 1.1 layout failed it in scan shift
  (run 10).

Routing added 212 hold cells (release 1.1: 1,415) and the ECO 136 (1,299).

Results
-------

From the sign-off report of run 12::

    PASS  lock, size, structure, design, crossings, electrical, parasitics,
          slack, corners, lvs, placement, equiv, exceptions, constrained,
          clocks, sdc, rtl, grid, bench, coverage, macros, power, drc,
          gatesim, routing, ir, mutants, goals
    slack    setup/func/SS  +145.3 ps  u_cmdgen.queue_cid[0][0] to u_cmdgen.main_prp1[62]
    slack    hold/func/FF   +7.0 ps    u_errlog.store[15][0] to u_errlog.store[5][60]/SI
    slack    hold/scan_shift/FF  +7.0 ps  the same path
    clocks   port skew 15.1 ps at SS, clock skew 23.1 ps, clock slew 30.6 ps at TT
    ir       VDD 2.58%, VSS 2.75%
    power    48.45 mW on test=workload at TT (SRAMs 35.87 mW, estimate)
    mutants  29 of 30 caught, 20 of 20 control
    SIGNOFF PASS nvme_qex: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The own checks all passed: SLVT 1.9%, insertion delay 288.2 ps (core_clk)
and 275.1 ps (ctl_clk) at SS, M6 18.9% and M7 17.8%, aspect 1.500 at 51.9%
starting utilization with the pin order held, no shape above M7, 16 chains
of 840 to 841 flops shifting through the netlist (``check-scan-shift``), and
no control output unknown after reset. The netlist is proved equal to the
RTL with ``scan_en`` low (sign-off equiv, and ``handoff-check-netlist``).
In the same clone: ``make hold-correlation`` passed in both modes (largest
difference +0.07 ps on the worst 100 endpoints), ``make handoff-check``
passed all eight checks, and ``make leakage`` gave 1.231 mW at TT and
1.823 mW at SS.

======================================  ============  ============  ============
figure                                  1.0 (run 08)  1.1 (run 10)  1.2 (run 12)
======================================  ============  ============  ============
hold cells                              7,152         6,754         1,869
hold cells' area                        570.4 um2     544.3 um2     134.5 um2
cells at sign-off                       59,723        59,207        54,518
cell area                               10,055 um2    9,968 um2     9,608 um2
power at TT, workload                   48.2 mW       48.5 mW       48.4 mW
leakage at TT (``make leakage``)        1.241 mW      1.238 mW      1.231 mW
leakage at SS (``make leakage``)        1.889 mW      1.869 mW      1.823 mW
setup at SS                             +119.1 ps     +82.0 ps      +145.3 ps
hold at FF, func                        +8.1 ps       +8.1 ps       +7.0 ps
hold at FF, scan shift                  +7.6 ps       +7.3 ps       +7.0 ps
port skew                               11.6 ps       10.6 ps       15.1 ps
SLVT share                              3.2%          2.8%          1.9%
======================================  ============  ============  ============

The leakage of releases 1.0 and 1.1 was measured on their final layouts in
a session of its own, with the same script.

``make hold-account`` on run 12's build::

    stage       cells    um2  func only  scan shift only  both  neither
    clock tree   1521  113.1          3                0  1449       69
    routing       212   13.5          1                0   170       41
    ECO           136    7.9          0                0   133        3
    total        1869  134.5          4                0  1752      113

    class                    cells  both  neither
    scan hop                   710   668       42
    register to register        66    57        9
    input port to register     400   358       38
    SRAM input pin             693   669       24

    hop                hops  with hold cells  hold cells
    same leaf         11089                0           0
    different leaves   2312              687         710

The 1,869 hold cells are 1,769 delay cells and 100 buffers. The SRAM data
inputs now take 693 cells, about one a path, where they took 1,690 buffers.

What failed or was not checked
------------------------------

* Nothing of sign-off, the own checks or the hand-off checks failed.
* Functional input hold at FF fell from 16.9 ps to 8.4 ps (``rd_tdata[18]``),
  since the repair no longer pads beyond its margin; the chip keeps that
  slack plus the controller's clock-to-output (integration notes).
* The hold account's session reads 78 of 2,426 chain exits more than 1 ps
  below sign-off in the functional mode, up to 13.9 ps, the ``ctl_clk``
  inputs among them, and over every endpoint the output ports read up to
  19 ps below sign-off's (which gives them at least 31.9 ps). Its "neither"
  column is then, if anything, too small. The cause was not found.
* The stitching by leaf was judged by hold cells and hop length, not by the
  scan shift power, which no target asks for.
