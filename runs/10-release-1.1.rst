Run 10: release 1.1, buses in bit order
=======================================

In release 1.0 the pins of each zone followed their names as text
(``sq_data[0]``, ``sq_data[100]``, ``sq_data[101]``, ...), so the SQ bus and
both data buses would have crossed over themselves in the gap to the
controller. The floorplan script now takes each bus by name and sorts its
bits by index: bit 0 at the south end of the west edge and at the west end
of the north edge, handshake before bit 0, TUSER after the top bit of TDATA,
zones and their order unchanged (commit bffc1fc). The rule is written once,
in ``scripts/pin_order.py``, and the floorplan check (CI) and the abstract's
hand-off check both read it. The RTL, the constraints and every other flow
setting are those of release 1.0.

Run 10 is ``make signoff SIGNOFF_FLAGS=--record`` on commit 4b88e26 in a
fresh clone with an empty build folder, at 8 threads. Run 11 is
``make signoff SIGNOFF_FLAGS=--release`` on commit 106d77e, which holds this
record, in the same clone: nothing was rebuilt, and it ended with::

    PASS  record       22 of 22 items passed
    SIGNOFF PASS nvme_qex: 29 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults

followed by ``make handoff-check``, in which all eight checks passed.

Judged before routing
---------------------

The new pins were judged on the placed and globally routed layout of the
same commit, before detailed routing (the build is byte-identical to run
10's, final DEF sha256 eee8829d...):

* Placement: 50,383 cells, setup +19.6 ps at SS on the placement estimate
  (release 1.0: 50,366 and +20.2 ps).
* Global route: 20.52% of the capacity used (20.39%), no gcell edge over
  capacity, 530,343 um of wire (528,340).
* Port registers: the largest pin-to-cell distance on a west port net at
  placement grew on ``sq_`` (77.5 um, was 42.9) and fell on ``cq_`` (38.6,
  was 95.8) and ``wd_`` (17.7, was 23.6). The means stay within 5 um of
  release 1.0's.
* Worst port paths on the routed stage database with its own extraction,
  before the ECO: every zone keeps at least 115 ps of setup at SS
  (``sq_ready`` into the SQ entry build, was 216 ps) and 3.4 ps of hold at
  FF (``rd_``, was 5.2 ps).

Results
-------

From the sign-off report::

    PASS  lock, size, structure, design, crossings, electrical, parasitics,
          slack, corners, lvs, placement, equiv, exceptions, constrained,
          clocks, sdc, rtl, grid, bench, coverage, macros, power, drc,
          gatesim, routing, ir, mutants, goals
    slack    setup/func/SS  +82.0 ps  u_regs.cfg_data_base[13] to u_cmdgen.main_prp1[62]
    slack    hold/func/FF   +8.1 ps   u_checker.fifo_data[6][23] to fifo_data[7][23]/SI
    slack    hold/scan_shift/FF  +7.3 ps  s_axil_wdata[2] to u_regs.write_data[2]/D
    clocks   port skew 10.6 ps at SS, clock skew 26.0 ps, clock slew 30.7 ps at TT
    ir       VDD 2.58%, VSS 2.75%
    power    48.53 mW on test=workload at TT (SRAMs 35.87 mW, estimate)
    mutants  29 of 30 caught, 20 of 20 control
    SIGNOFF PASS nvme_qex: 28 passed; not applicable: frozen, antenna,
             rebuilt, levels, faults, record

The own checks all passed: SLVT 2.8%, insertion delay 287.5 ps (core_clk)
and 274.5 ps (ctl_clk) at SS, M6 18.9% and M7 17.8%, aspect 1.500 at 51.9%
starting utilization with the pin order held, no shape above M7, 16 chains
of 840 to 841 flops shifting, and no control output unknown after reset.

=====================================  ============  ============
figure                                 1.0 (run 08)  1.1 (run 10)
=====================================  ============  ============
setup at SS                            +119.1 ps     +82.0 ps
hold at FF, func                       +8.1 ps       +8.1 ps
hold at FF, scan shift                 +7.6 ps       +7.3 ps
port skew                              11.6 ps       10.6 ps
global-route overflow                  0             0
hold cells                             7,152         6,754
cells as placed                        50,366        50,383
cells at sign-off                      59,723        59,207
cell area                              10,055 um2    9,968 um2
power at TT, workload                  48.2 mW       48.5 mW
=====================================  ============  ============

Setup at SS moved from +119.1 to +82.0 ps. The worst path is now a
control-register path through the 64-bit PRP adder of the generator, which
no port touches; the slack of this logic has moved with every new placement
(+140.4, +96.0, +119.1 and +82.0 ps in runs 05 to 10) and is met.

Cells by stage
--------------

``make cell-count`` on the run 10 build, cells counted as sign-off counts
them::

    cells                       place       cts     route       eco
    hold repair                     0      4040      5455      6754
    port buffers                    0       282       282       282
    clock tree                      0      1614      1614      1614
    scan enable tree              493       407       407       407
    timing repair                2301      2635      2635      2635
    synthesis and placement     47589     47515     47515     47515
    total                       50383     56493     57908     59207

So 50,383 cells are placed, against the specification's size of about
50,000 as placed, and the tree, the repairs and the ECO add 8,824.

What failed or was not checked
------------------------------

* ``make hold-correlation`` passed in the functional mode (largest
  difference -0.02 ps on the worst 100 endpoints) and failed in scan shift:
  two of sign-off's worst 100 endpoints, ``u_regs.write_data[16]`` and one
  more behind the ``s_axil_wdata`` inputs, were not among the layout's 400
  worst, and ``write_data[2]`` read 0.95 ps better in the layout than at
  sign-off. The two sessions chose different port reference registers:
  the layout's mean over 13,457 clock pins includes the nine SRAMs, sign-off's
  leaves them out, and the 0.03 ps between the two means moved the choice
  from ``u_checker.fifo_data[0][41]`` (early arrival 140.39 ps at FF) to
  ``u_shadow.a_sig[11]`` (141.27 ps). Release 1.1 keeps this layout; the
  next layout leaves the SRAMs out of the mean.
* ``make leakage`` ran on the byte-identical build of the same commit, not
  in the clean clone: 1.238 mW at TT and 1.869 mW at SS, all of it in the
  standard cells, since the SRAM's view states no leakage.
