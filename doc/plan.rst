Implementation plan
===================

``nvme_qex`` is the queue exerciser of one Gen5 x4 device port of an SSD
validation tester. It issues random read, write and deallocate commands of 1
to 16 LBAs into an 8,192-LBA window, feeds the write data, checks every read
against the last acknowledged write and matches out-of-order completions. A
tester carries four of these blocks. The block is implemented flat, in the
ASAP7 kit with M8, M9, V7 and V8 removed, at 875 MHz.

The ports, registers and behaviour are specified in the interface
specification. The units and what crosses between them are in the
microarchitecture notes. This document gives the targets, the clocking, the
floorplan and the sizes and margins that follow from them.

Targets
-------

All of these come from the requirements and none is relaxed.

=====================================  ======================================
target                                 value
=====================================  ======================================
core clock                             875 MHz (1,142.857 ps)
control clock                          437.5 MHz, divided inside the block
timing corners                         SS 0.63 V 100 C (setup and hold), FF
                                       (hold), extracted parasitics, 5% OCV
uncertainty                            35 ps setup, 10 ps hold
streaming inputs (``cq_``, ``rd_``,    460 ps
``fr_`` and readies)
streaming outputs (``sq_``, ``wd_``)   400 ps
AXI4-Lite and ``irq``                  1,140 ps
insertion delay                        350 ps (``core_clk``), 420 ps
                                       (``ctl_clk``)
SLVT share                             at most 35% of instances
starting utilization                   52%
static IR drop                         at most 3% per rail, bumps on M7 at a
                                       40 um pitch, 1.5 mW per SRAM
grid track share                       at most 20% on M6 and on M7
outline                                rectangle, height 1.5 x width
throughput                             16 bytes per cycle each way
                                       (goal 15.84), one SQ entry per cycle
                                       in a burst with the command table
                                       otherwise idle (goal 0.95), at most
                                       one per two cycles while every
                                       command completes
hazard release                         at most 10 cycles from the CQ entry
=====================================  ======================================

Clocks and modes
----------------

``core_clk`` enters at ``clk`` on the north edge. ``ctl_clk`` is ``core_clk``
gated by one clock gate whose enable toggles every core cycle, so the tree
builder sees one tree and the two clocks are synchronous. In the SDC it is a
generated clock at the gate's output with edges 1, 2 and 5 of the master.
Core-to-control and control-to-core paths are ordinary single-cycle paths of
the core clock, with no exception.

========  ===============================================  ==================
mode      clocks                                           case analysis
========  ===============================================  ==================
func      ``core_clk`` 1,142.857 ps, ``ctl_clk`` divided   ``scan_en`` = 0
scan      ``core_clk`` 10 ns, every clock gate open        ``scan_en`` = 1
shift
========  ===============================================  ==================

There are 16 scan chains, balanced to within one flop. Each chain takes the
flops of one region of the die after the first global placement. Once the
clock tree is built, each chain is stitched again by leaf of the tree: the
flops of one leaf in a row, and the leaves in falling order of their clock
arrival at the fast corner, in 5 ps steps. A hop within a leaf needs no
hold repair, and a hop between leaves then lands on an earlier clock.
ASAP7's scan flop has only an inverted output, so the chains invert. The
reset synchronizer flops are the only flops outside the chains.

Resets are asynchronous at their pins. Each is taken by a synchronizer of two
flops with an asynchronous reset, followed by two plain flops, and only the
plain flops drive the rest of the design. Assertion is therefore clocked, so
no flop, port or neighbour sees a reset edge that static timing does not
cover.

Sizes and margins
-----------------

Cells. The plan estimated 36,000 synthesized cells and about 44,000 placed
cells at 48 tracker entries. The first synthesis of the full RTL gave 55,380
cells at 48 entries and 20 holding slots, and placement about 57,000 to
61,000. The tracker alone takes 10,900, 14,500 and 17,600 cells at 32, 48 and
64 entries. We therefore set 32 entries, the size nearest 50,000 placed cells
within the accepted range, and nothing is padded or cut to reach a figure.
The holding slots are sized for 31 outstanding 16-LBA writes (second review,
case 11): each new command then overlaps one of them with a probability of
31 x 31 / 8,192 = 12%, and waits half a write latency, so on average 3.6
commands are held. Twelve slots are full with a probability below 0.1%. The
counts of each run are in the run records.

The specification's size of about 50,000 instances is the count as placed,
before the clock tree and repairs. The release's own run (run 12) places
50,383 cells, counted as sign-off counts them (no fill, decap, tap or
macro). Each later stage adds cells, by ``make cell-count`` on the same
build:

=================  ========  ==========================================
stage              cells     added
=================  ========  ==========================================
placement          50,383    (493 of them the scan-enable tree, 2,301
                             from placement's own repair)
clock tree stage   +3,873    282 port buffers, 1,614 clock-tree buffers,
                             1,521 hold cells, +456 net from timing
                             repair
routing            +126      212 hold cells, -86 net from timing repair
sign-off ECO       +136      hold cells
final              54,518    as sign-off counts them (run 12)
=================  ========  ==========================================

So the placed count meets the size, and the final count is 9% above it.
Release 1.1 ended at 59,207 cells with 6,754 hold cells (run 10); release
1.2 has 1,869.

Hold repair. Hold at FF is repaired to 6 ps at the clock-tree and routing
stages, on their own parasitic estimates, and to 7 ps in the sign-off ECO,
on sign-off's extraction, which leaves at least 5 ps at sign-off. Each round
repairs only the ends that miss its margin, since a round that keeps slack
in hand at the others pads again what routing has already slowed. Hold
repair may use the kit's delay cells (HB1xp67 to HB4xp67, RVT), which give
more delay for their area than a chain of buffers, while setup repair never
does. Inputs are repaired for 2 ps more hold in layout than the budgets ask,
because the port reference register, the one nearest the mean clock arrival,
can differ from sign-off's by a register whose early arrival lies up to
1 ps away. Setup is repaired on every path under 110 ps of slack, so that
the slack at SS no longer moves by tens of picoseconds with each placement.

Outline. With 52% starting utilization and nine macros of 702 um2,
W x 1.5W = (cell area + 6,318 um2) / 0.52. The outline is computed from the
first synthesis and frozen at RTL freeze.

West-edge pins. The edge carries 962 streaming pins. On M4 (0.048 um pitch)
at one pin every third track they need 962 x 0.144 = 138.5 um, which leaves
about 40 um of a 180 um edge. A synthesis 6% smaller than planned still fits.

Hazard loop. The candidate is compared with 32 entries and 12 held slots,
the results are reduced, the oldest ready slot and the lowest free entry are
chosen and the entry is written, all in one cycle of 1,143 ps less 35 ps of
uncertainty and the 5% derate. A 13-bit compare takes about six levels and a
44-input OR about four, so the loop fits in about 20 levels with margin for
the priority encoders.

Release latency. The completion pipeline takes the CQ entry at edge E0, reads
the command table in E1 to E3, updates the shadow in E3 to E6, releases the
entry in E6, issues the waiting command in E7 and presents it on ``sq_`` at
edge E9. That is nine edges against the limit of ten.

Throughput. One LBA is 32 beats of 16 bytes. The pattern generator looks up
the next LBA while the current one streams, and the checker buffers 16 beats
while it looks up an LBA, so both sides run at one beat per cycle without
gaps. The command table takes one access per cycle. Four requesters share it,
and each data path needs one access per 32 cycles. The completion path comes
first, so CQ entries taken at consecutive edges stop both data paths once
their looked-up work runs out. Every command also takes two table accesses,
its write at issue and its CQ entry's read, and these bound the SQ rate with
completions given under Targets.

Floorplan
---------

The floorplan follows the data flow from the west edge (PCIe controller) to
the shadow banks in the east.

* East: the eight shadow banks in two columns of four. The east column sits
  against the east core edge, alternating R0 and MX, with pins facing west.
  The west column alternates MY and R180, with pins facing east. Alternating
  orientations puts like supply stripes face to face where banks abut, so no
  VDD stripe sits next to a VSS stripe (review finding 9). A 16 um channel
  between the columns holds the crossbar and the bank registers.
* The command table is placed R0 against the back of the west column at mid
  height, with its pins facing the logic.
* The west logic area holds the port registers along the west edge. From
  north to south it holds the generator and tracker beside ``sq_``, the
  completion matcher beside ``cq_`` and ``fr_``, and the pattern generator
  and checker beside ``wd_`` and ``rd_``.
* North: the registers and error log under the ``s_axil_`` pins, the clock
  pin, divider and ``ctl_phase`` at the centre and the scan pins to the east.
* Streaming pins are on M4, the north pins on M5.

Pin order. Every bus stands in bit order along its edge, with bit 0 at the
south end on the west edge and at the west end on the north edge, so that
the index grows with the coordinate. The controller faces our west edge with
its own east edge, and its floorplan counts y the same way as ours. With both
edges in ascending order from the south, the controller places a bus as it
would any other, and each wire crosses the gap at its own height on one M4
track, without crossing another bit of the bus in the gap, where the chip
has only M1 to M7. Each handshake (valid, ready, and last for a stream)
stands just before bit 0 of its bus, and TUSER follows the top bit of its
TDATA, as in the AXI4-Stream packing. Along the west edge, from south to
north:

* ``rd_tvalid``, ``rd_tready``, ``rd_tlast``, ``rd_tdata[0]`` to ``[127]``,
  ``rd_tuser[0]`` to ``[20]``, then the same for ``wd_``
* ``fr_valid``, ``fr_ready``, ``fr_cid[0]`` to ``[7]``, ``fr_idx[0]`` to
  ``[3]``, then ``cq_valid``, ``cq_ready``, ``cq_data[0]`` to ``[127]``
* ``sq_valid``, ``sq_ready``, ``sq_data[0]`` to ``[511]``

so the zones keep their order from north to south (``sq_``, ``cq_`` and
``fr_``, ``wd_``, ``rd_``). Along the north edge, from west to east, stand
the AXI4-Lite channels in the order AW, W, B, AR, R (each with valid and
ready before its fields), ``irq``, then ``clk``, ``core_rst_n``,
``ctl_rst_n`` and ``ctl_phase`` at the centre, and ``scan_en``,
``scan_in[0]`` to ``[15]`` and ``scan_out[0]`` to ``[15]`` over the macros.
The floorplan script takes each bus by name and sorts its bits by index,
and the floorplan check and the abstract's hand-off check hold this order.

Power grid
----------

M1 and M2 rails, vertical M5 straps (also over the SRAMs, joining their M4
supply pins), horizontal M6 straps and vertical M7 straps. The M6 and M7
straps each take at most 20% of the tracks, and we aim at 15% to leave room
for the west-edge buses and the clock trunk. Bumps lie on a 40 um array on
M7 with VDD and VSS alternating, and each rail is fed at its own bumps. Each
SRAM is taken as 1.5 mW. The block's static drop must stay within 3% per
rail. In a hierarchy that limit would be shared with the levels above.

Stack
-----

A build-time script derives the technology LEF of the reduced stack from the
kit's by removing M8, M9, V7 and V8 and every via and via rule that uses
them, so the kit's rule decks apply unchanged. It also removes V9 and Pad,
which lie above M9 and connect only to it. Left in, V9 would be a cut layer
directly above M7 with no via, which the router's checker refuses. Nothing
else is changed. Routing,
clock and grid stay on M1 to M7, and the GDS holds nothing above M7.

Speed grade at 1 GHz
--------------------

Release 1.4 adds a second grade of the block, ``nvme_qex_1g``, with the
function of release 1.3 (the RTL with the ECO's patches), laid out again from
synthesis at a 1 GHz core clock. Ports, pins and pin order, the outline, the
macro plan, the modes, the clocks' names, the 16 chains and every bar of the
875 MHz grade stay. The external delays keep their absolute times, so every
budget inside the block shrinks by the 142.9 ps that the period loses, or by
twice that on the control clock.

==============================  ==============  ==============  ===========
item                            875 MHz         1 GHz           change
==============================  ==============  ==============  ===========
``core_clk`` period             1,142.9 ps      1,000 ps        -142.9 ps
``ctl_clk`` period              2,285.7 ps      2,000 ps        -285.7 ps
``ctl_clk`` high phase          571.4 ps        500 ps          -71.4 ps
streaming input and             647.9 ps        505 ps          -22%
``ctl_phase`` in, first stage
streaming output and            707.9 ps        565 ps          -20%
``ctl_phase`` out, last stage
AXI4-Lite and ``irq``, each     1,110.7 ps      825 ps          -26%
way
reset assertion bound           1,142 ps        1,000 ps        one cycle
insertion limit, ``core_clk``   350 ps (31%)    350 ps (35%)    same
insertion limit, ``ctl_clk``    420 ps (18%)    420 ps (21%)    same
==============================  ==============  ==============  ===========

Port budgets. A streaming input keeps the period less its 460 ps outside
and 35 ps of setup uncertainty: 1,000 - 460 - 35 = 505 ps from the pin to the
first register's D pin, setup time included, with the path's cells and wires
5% late. A streaming output keeps 1,000 - 400 - 35 = 565 ps from the clock's
arrival at its register, through clock-to-output and the port buffer, to the
pin. The control ports run on ``ctl_clk``: 2,000 - 1,140 - 35 = 825 ps each
way. The port delays are referenced to the mean clock arrival at the
registers, so the tree's insertion delay is taken out, and what remains
against a port is the path itself and the distance of its register from the
mean arrival (the port skew, 15.1 ps in release 1.2). A path from a
streaming input to a streaming output would keep only 1,000 - 460 - 400 - 35
= 105 ps, less than an input buffer and a port buffer take at SS, and one
from AXI4-Lite to AXI4-Lite -315 ps. Every port is registered inside the
block, so neither exists, and every ``s_axil_`` and ``irq`` register is
clocked by ``ctl_clk``. The tightest port paths are not first stages: the
SQ ready fans out to the enables of about 500 SQ output flops, and some
ready outputs are computed from FIFO state, with 35 to 150 ps left by
estimate. Port hold does not scale: an input's minimum delay is 0 at the
mean arrival, so a port register that is clocked late by the skew needs
that much path delay more than its hold time and 10 ps of uncertainty, at
either grade.

Control clock. ``ctl_clk`` is the divider's clock-gate output, declared by
its edges (1, 2 and 5 of the core clock): it rises with every second core
edge and falls with the core clock's next falling edge, so its high phase is
one half core period, 500 ps. No flop uses the falling edge of either clock.
The latches inside the clock gates pass their enable while the clock is low,
and the enable of the divider's gate toggles every core cycle and is timed
against the core edge a full 1,000 ps after its launch. The high phase
therefore bounds only the clock pulse at the control registers, whose
minimum pulse width at SS is about 58 ps. Core-to-control and
control-to-core paths remain single-cycle paths of the core clock, 1,000 ps.

Insertion delay. Release 1.2's tree reaches the core registers in 288.2 ps
and the control registers in 275.1 ps at SS. The same tree at 1 GHz stands
at 29% of the period, inside the 350 ps limit (35%). A register-to-register
path loses to the tree only its skew and the 5% OCV on the branches that
launch and capture do not share, about 25 ps where they split near the
root. A clock gate's enable loses more, because the gate's clock pin lies
upstream of the leaves that its flops hang on (100 to 200 ps earlier), so
paths that end at a clock gate are a class of their own. The port delays
follow the mean arrival, so a longer tree moves no port budget. The tree is
built as at 875 MHz, with its skew bounded at 30 ps.

Nearest paths. At 875 MHz the worst setup slack at SS is +145.3 ps, 2.4 ps
more than the 142.9 ps that the core period loses, so the netlist and layout
of 875 MHz would just meet 1 GHz on their core-clock paths. Paths of the
control clock lose 285.7 ps. The grade is synthesized and laid out again at
1,000 ps, and the classes to watch first are:

* the PRP adder, from ``u_cmdgen.queue_cid`` to ``main_prp1``: a
  command's data address is the data base register plus its command ID
  times 8 KiB, a 64-bit add whose carry runs from bit 13 to bit 63, from the
  head of the table-write queue through the skid multiplexer into the SQ
  output register;
* the tracker's single-cycle check and allocation at 32 entries: the
  candidate is compared with 32 entries and 12 held slots (a 13-bit compare,
  about six levels), the results are reduced (a 44-input OR, about four
  levels), and the oldest ready slot and the lowest free entry are chosen and
  written, about 20 levels in one cycle of 1,000 ps less 35 ps of
  uncertainty, the tree's OCV and the 5% derate, about 867 ps;
* the shadow crossbar's fan-out to eight banks: an address or data bit
  drives the same pin of eight SRAMs in two columns, over up to 100 um of
  wire, against the SRAM's setup with its doubled derate (10%);
* the SRAMs' read side: a bank's data leave 240 ps into the cycle (the
  view's 218 ps with the 10% derate) and run through the bank multiplexer
  to the checker and the shadow update;
* clock-gate enables, as above.

The SRAM has a typical view only, so every figure through it is an
estimate. Each of these classes keeps its RTL: where 1 GHz cannot be met
with the RTL as it is, that is a finding of the run records, not an RTL
change.

Cells, utilization and SLVT. The outline is frozen, and the grade's
netlist is synthesized again, so its starting utilization is held to 52%
by the floorplan check as at 875 MHz. Setup repair at the shorter period
swaps more cells to faster flavours, with LVT first. Release 1.2 ends at
1.9% SLVT, and the limit of 35% leaves room for any repair that the grade
needs.

Power. Sign-off's power on the workload run of release 1.3 is 48.45 mW at TT
(run 14). It counts each SRAM at the specification's 1.5 mW plus what its
typical view gives (clock energy and 128.9 uW of leakage), 3.99 mW a bank
and 35.87 mW in all; the cells take 12.58 mW, of which 0.07 mW is leakage.
The workload is the same number of cycles at either grade, so all but the
fixed 1.5 mW a bank and the leakage rise with the clock: (48.45 - 13.5 -
1.23) x 1.143 + 13.5 + 1.23 = 53.3 mW, and more where resynthesis at the
shorter period upsizes cells.

Static IR drop. Sign-off judges the drop at its default corner, TT at
0.7 V, at both grades. Release 1.3 drops 2.58% on VDD and 2.75% on VSS (run
14), both worst at a shadow bank's supply pins on the east edge, where the
banks' current dominates. The grid is resistive and linear, so the drop at
any point is the sum of each current's share, and with 72% of the power
rising by 1.143 the drop at 1 GHz lies near 2.75 x 1.10 = 3.03%, up to
2.75 x 1.143 = 3.14% at a point fed by the rising currents alone. The limit
of 3% may therefore break. The first layout at 1 GHz is measured before the
grid is changed. Within 20% of the tracks, the grid can add 1.1 points of
M6 (6% more M6 metal) and 2.2 points of M7 (12% more), from 18.9% and 17.8%
in release 1.2's final layout. That alone cuts the drop by less than the
4.8% that 3.14% would need, because the drop at an SRAM's pins runs
mostly through M4 and M5. M5 has no limit of its own, and its straps over
the SRAMs join their M4 supply pins. A wider M7 strap would also change the
abstract's supply pins, which the two grades must share.

Hold. Hold does not scale with the clock, but the grade is laid out again,
with more fast cells whose clock-to-output at FF is shorter, and every SRAM
input needs about 50 ps of hold. Hold is closed again with the margins of
the 875 MHz grade (6 ps in layout, 7 ps in the sign-off ECO, at least 5 ps
at sign-off at FF in both modes), and its hold cells are counted.

Revision B (release 2.0)
------------------------

Revision B is the next RTL revision of both grades. Release 1.3's function
(CHECK.DEALLOC_READ) is now part of the RTL, the interface specification and
the model, and the ECO's patches are gone. Ports, pins and pin order, the
outline, the macro plan, the bumps, the modes, the clocks and the 16 chains
stay those of release 1.2, and both grades are laid out again from
synthesis. Three things change:

* each SRAM's clock passes a clock gate of its own, enabled by the SRAM's
  chip enable and opened by ``scan_en`` in shift, as every other gate;
* spare cells are placed and fixed for later metal-only changes;
* sign-off judges power and static drop at SS, 0.63 V and 100 C, where the
  specification sets its targets.

SRAM clock power. The SRAM's typical view charges 1.345 pJ on each edge of
its clock pin whether ``ce_in`` is high or not, so an ungated bank costs
2 x 1.345 pJ x f: 2.354 mW at 875 MHz and 2.690 mW at 1 GHz, 21.2 and 24.2 mW
for the nine SRAMs. The SRAM clocks are the one clock load that the clock
gates that synthesis infers do not reach. Behind its own gate a bank is
clocked only in the cycles in which its enable is high, and saves
2 x 1.345 pJ x f x (1 - d), where d is that share of the cycles on the
workload run. The workload counts the same cycles at either grade, so d is
the same at both. ``make sram-shares`` counts d in simulation, and fails
where a run no longer gives the table's shares:

.. csv-table:: Enabled share d of each SRAM on the workload run
   :file: ../tests/cases/sram_enable_shares.tsv
   :delim: tab
   :header-rows: 2

The shadow banks are enabled in under 2% of the cycles and the command table
in 7.5%, so nearly all of the clock power goes: 20.69 mW at 875 MHz and
23.64 mW at 1 GHz.

Power at SS. The SRAM has a typical view only, so at SS sign-off takes that
view's energy and leakage and the specification's 1.5 mW a bank, and the
figures through it remain estimates. Release 1.3 and release 1.4 give
46.64 and 51.12 mW at SS (run 20). The clock gates add nine cells, and the
grades are synthesized again, which moves the cells' power by a few
percent, so the estimate of revision B is the released figure less the
saving:

==============================  ==============  ==============
figure, at SS                   875 MHz         1 GHz
==============================  ==============  ==============
released power (run 20)         46.64 mW        51.12 mW
SRAM clock saving               -20.69 mW       -23.64 mW
estimate                        25.95 mW        27.48 mW
goal (estimate + 10%)           28.55 mW        30.23 mW
a bank, before and after        3.99, 1.67 mW   4.32, 1.68 mW
==============================  ==============  ==============

Static drop at SS. At the lower supply the same current is a larger share,
so the released layouts drop 3.17% on VDD and 3.38% on VSS at 875 MHz and
3.44% and 3.67% at 1 GHz (run 20), against 3% on each rail. The worst
points are the supply pins of shadow banks 1 and 3 in the east column,
where the banks' current dominates. Sign-off adds the specification's
1.5 mW a bank to the power of the SRAM's view, so each bank is loaded with
3.99 or 4.32 mW in the released layouts and 1.67 or 1.68 mW after gating,
always more than the 1.5 mW that the specification assumes.

The grid is linear, so the drop at a point is the sum of each current's
share, and each share scales with its own current: a shadow bank falls to
0.42 of its power (0.39 at 1 GHz), the command table to 0.45, and the cells
stay near 1.0. The new drop at the worst point therefore lies between 0.39
and about 1.03 of the old one, depending on how much of it the banks carry.
If the banks carry half of it, VSS falls to 3.38 x (0.5 x 0.42 + 0.5 x 1.03)
= 2.45% and 3.67 x (0.5 x 0.39 + 0.5 x 1.03) = 2.60%. With no more than
about a fifth (875 MHz) or a third (1 GHz) from the banks, the limit would
still break. A point where the cells dominate and which dropped 2.91% or
more before stays above 3% too. The ratios therefore decide nothing, and the
first layout of each grade is measured before the grid is changed. Within
20% of the tracks the grid can still add 1.1 points of M6 and 2.2 points of
M7.

Timing. A gate's enable is due at the gate's clock pin, which lies ahead of
the macro's clock pin by the gate's delay, so the chip-enable paths of the
crossbar and the command table lose that delay. ``make worst-paths`` lists
the gates' enables as a class of their own. At placement they keep +432.5 ps
at 875 MHz and +280.5 ps at 1 GHz (run 21), far from the worst class. Each gate stands
beside its SRAM's clock pin and hangs on the register tree where the
per-SRAM clock buffer stood before. The RTL's gate (ICGx2) drives the
macro's 25 fF clock pin in about 80 ps at SS, which put the command table's
clock at 332 ps against the 350 ps limit in the first layout (run 21), so the flow
swaps each SRAM gate to ICGx5 (about 50 ps), and the latest sink is then
302.8 ps. Where that gate stood mattered more than its size. Hung above the
nearest leaf buffer, the 1 GHz bank 1 clock landed 45 to 90 ps after the
registers that feed it, and hold cells for the macro's 50 ps hold then
lengthened its address paths by 320 ps at SS (run 22). Since release 2.1
each gate hangs on the tree net that brings its macro's pin nearest the mean
arrival at SS of the registers that launch into and capture from the macro,
found by trial connections, and takes the smallest size whose slew at the
pin stays within 50 ps at SS, 10 ps inside sign-off's clock pin limit
(ICGx6p67DC at both grades, run 24).

Read data. The SRAM's read data are valid in the cycle after an enabled edge
only, as before. Behind the gate the macro gets no edge in an idle cycle and
keeps its last word, so logic that took the word a cycle late would still
pass the bench, and a gate that is wrongly open would show nowhere at the
ports. The wrapper therefore turns the read data unknown outside the valid
cycle and asserts that the macro's clock rises only with the chip enable or
the scan enable high. Both are simulation-only, and synthesis drops the
unknown select.

Spare cells. About 0.5% of the cells are spares in clusters, for metal-only
changes after release. A cluster holds inverters, two-input NAND and NOR, an
AND-OR, a buffer and one scan flop of the chains' own type (SDFHx1), with
every input tied through the cluster's tie cell and every output open. The
kit has no 2:1 multiplexer, so an AO22 with an inverter on its select
stands in. A square lattice covers a radius of 25 um at a pitch of
25 x 1.41 = 35.4 um, so the core is cut into 4 x 6 lattice cells of
33.6 um, 24 clusters of 11 cells, 264 cells or 0.52% of about 50,600
placed cells. A lattice point that falls on a macro moves to the nearest
free row space, and the place stage stops where a standard-cell site lies
more than 25 um from every cluster (the farthest is 23.8 um at 875 MHz and
24.0 um at 1 GHz). They are placed and fixed after placement, are outside the
chains, and are counted apart from the design's cells and from the starting
utilization. A metal-only change that uses a spare flop stitches it into the
nearest of the shortest chains (any chain, where all are equal), so that the
chains stay within one flop, and runs the shift simulation again.

Functional ECO (release 2.2)
----------------------------

Release 2.2 makes three changes to release 2.1 at both grades: the READY
interrupt (IRQ_STATUS and IRQ_ENABLE bit 3, the end of the shadow's clearing
sweep), an ERRLOG_HI read that removes exactly the record it returned, and a
read time-out that is ordered against the read's last LBA. The RTL,
constraints, flow and settings of release 2.1 stay as they are, so that make
rebuilds its databases, and the change starts from each grade's final
routed database, whose DEF must equal run 28's. The specification, model,
vectors, RTL and bench change as patches in ``eco/`` that make applies to a
copy. The change needs seven registers and about a hundred gates, more than
the spare clusters hold, so cells are added: no start cell moves or changes
kind, the pins, outline, placement and clock tree stay, and only the cells
of the old cones that the new netlist no longer uses are removed.

The logic. Each change is written in the RTL as a small addition.

==============  ==========================================  =================
change          logic                                       new registers
==============  ==========================================  =================
READY           set on the sweep's last cycle or after a    ``ready``,
                reset under which the sweep ended, cleared  ``irq_enable[3]``
                by START taken or the core reset; bit 3 of
                IRQ_ENABLE; both in the read data and the
                interrupt term
ERRLOG_HI pop   the core flop that pops the log is loaded   none (the control
                on the control edge that takes the read     flop that held the
                data, from the read's decode, the log's     request is gone)
                level and the control reset's present and
                next value, so the pop acts on the next
                core edge and only on a record that the
                port delivers
time-out order  the checker flags the LBA that waits for    ``lookup_tail``,
                its look-up and the current LBA when their  ``cur_tail``,
                last beat has been taken; a registered      ``tail_held``,
                hold, computed for the ID that the scan     ``scan_arrived``,
                visits next from the two flags and the      ``scan_expiring``
                beat stage, makes the visit wait: in its
                first cycle at the ID, and after that only
                while the visit would expire a read
==============  ==========================================  =================

The hold is registered so that the scan's expire path, which fans out to
the 256 ``rd_wait`` bits, starts at a flop. With the comparison on that
path, setup at 875 MHz fell to +31.2 ps. The price is one edge: an LBA whose
last beat is taken on the edge that begins the expiring visit is not held,
and the specification counts it as unexpected. The wait after the first
cycle reads whether the visit would expire a read from a flop loaded in the
cycle before, so that LBAs of an ID without a waiting read hold the scan for
one cycle at most, and the scan's step keeps clear of the ID multiplexers.
Two other forms were laid out and dropped. Waiting only at an expiring
visit, read straight from the multiplexers, cost 100 ps on the scan's step
on the placement estimate. Leaving a held read for one more pass changed the
age and expire nets that fan out to 256 IDs: 284 and 772 cells were added,
and setup fell to +148.6 and +108.7 ps. LBAs with the ID of a read being
timed out can still hold the scan while they follow each other with no gap
between their judgements, which 32-beat LBAs never do, since the beat
buffer holds 16 beats.

The netlist. The patched RTL is synthesized with release 2.1's script and
settings for each grade. Before the layout takes it, a script gives it the
start layout's structure (``scripts/eco_scan_netlist.py``): every register
that both hold becomes the layout's scan flop with the layout's scan input,
the inferred clock gates open on ``scan_en``, the scan outputs come from the
chain tails, and the spares are copied. Synthesis numbers inferred clock
gates anew, and the layout pairs gates by name, so each gate takes the name
of the layout's gate that clocks most of the same registers and macros.
Without that, 3,445 registers changed gate. Every other gate gets a prefix,
so that no gate pairs by name with a layout cell of another kind and gates
pair by function alone. Each new register joins a chain
that is one flop short, behind the register of its own fan-in on such a
chain, or behind the chain register nearest to its fan-in, and the control
flop that the pop no longer needs leaves its chain. The chains stay at 840
and 841 flops.

The layout. One stage works on the release database. The layout tool
updates the netlist with every start cell locked: cells that compute the
same function stay, with their wires, and the rest of the new netlist comes
in. Where new logic reads a net that release 2.1's cells also read, a
buffer beside the net's driver takes the new loads, so that the release's
paths gain one small input instead of new gates and their wires. A new
register's scan hop gets such a buffer too, so that hold repair may slow
it: at 1 GHz one hop from its anchor missed hold by 9.6 ps without. Without
that, ``x_cid[1]`` gained three loads and the checker's outcome path lost
56 ps; with the buffer beside the loads it still lost 17 ps to the wire. The
new logic is then sized for setup, with buffers added or taken out, aiming
20 ps above the configuration's goal on placement estimates, and repaired
for hold at the flow's 7 ps margin, with every start cell and net
untouchable. The new cells
are legalized, each new register hangs on the leaf of the nearest register
of its own clock gate, and the changed nets are routed with the rest left
in place. The stage stops on a router violation, an open or an antenna
violation.

Checks before sign-off. make checks that the removed cells and the new
sinks are exactly those that the configuration's frozen table excepts, and
sign-off's equiv and frozen checks prove the layout against the patched RTL
and hold it to that table before the GDS is written. Start cells stay
locked from the netlist update to the route, since the repair's own
legalization once moved one by 54 nm.

Targets. The configurations keep release 2.1's limits and hold the ports,
pins, pin order, outline, placement and clock tree. No start cell may move
or change size. Cells added may be twice what the stage adds at each grade
(253 and 274, of which 135 and 145 are isolation buffers), within 1% of the
block. Setup at SS must stay within 5 ps of release 2.1's, and hold at FF
above 5 ps in both modes.
