Integration notes
=================

``nvme_qex`` is a flat hard block of 134.46 um x 201.69 um on the ASAP7 kit
with M8 and M9 removed. It drives one Gen5 x4 device port, and the tester
carries four copies, each beside its own PCIe controller. These notes say
what the chip team must do to place, time and feed the copies, and what it
may rely on. The behaviour at the ports is in the interface specification.

Every figure names the run that made it. Release 2.2, signed off by runs
37 and 38, is the release to integrate: a functional ECO of release 2.1's
layouts, whose views replace release 2.1's. The section on revision B gives
release 2.1's figures (run 28) where the ECO keeps them, and the later
sections those of release 1.2 (run 12) and of the 1 GHz grade of release
1.4 (run 17) where revision B does not change them: pins, pin order,
outline, bumps, stack, modes and resets are the same in every release since
1.1.

Release 2.2
-----------

Release 2.2 changes three things that software and the tester see, at both
grades, as a functional ECO of release 2.1's layouts:

* READY, IRQ_STATUS bit 3 at 0x044, enabled by IRQ_ENABLE bit 3 at 0x040,
  is set once the shadow's clearing sweep and the core reset have both
  ended, so software that enables it learns when START can be written
  without polling STATUS.CLEARING. Bit 3 of both registers read 0 in
  release 2.1.
* An ERRLOG_HI read removes exactly the record that it returns. In release
  2.1 a read of an empty log could remove a record that arrived during the
  read, unread and uncounted; a driver that reads ERRLOG_LO and ERRLOG_HI
  until the code field is 0 met this.
* A read whose LBAs have all been taken on ``rd_`` before its time-out is no
  longer timed out, and an LBA is never both counted for a read and
  reported with MISSING_READ.

The interface specification gives the exact edges.

For the chip the pins, pin order, outline, macros, bumps, grid and clock
tree stay as release 2.1 has them: the abstract keeps release 1.2's pins,
shapes and pin order (``make handoff-check``). Cells are added (253 at
875 MHz, 274 at 1 GHz, of which 135 and 145 are buffers that keep the new
loads off release 2.1's nets) and 5 and 8 are removed; no other cell moves
or changes size. The GDS therefore changes on the base layers around the
new cells, and the ECO's netlist, SPEF and timing models replace release
2.1's. Seven new registers join scan chains that were one flop short and
one register leaves its chain, so the chains stay at 840 and 841 flops and
the test program's chain lengths change.

================================  =================  =================
figure, at SS unless named        875 MHz (run 37)   1 GHz (run 37)
================================  =================  =================
setup; hold at FF, both modes     +176.6; +7.1 ps    +136.5; +7.0 ps
power, workload run               25.97 mW           27.99 mW
static drop VDD, VSS              1.37%, 1.45%       1.38%, 1.53%
insertion delay, core, control    287.6, 278.0 ps    287.4, 278.8 ps
port skew                         8.5 ps             9.1 ps
================================  =================  =================

The handler. On ``irq`` the handler reads IRQ_STATUS. READY has no write to
clear it, like bit 1: the handler masks it by writing 0 to IRQ_ENABLE bit 3,
and the next START taken clears READY. A core reset clears READY, which
sets again once the new sweep and the reset have ended, so a handler that
leaves READY enabled across a core reset gets ``irq`` once the shadow can be
used. A control reset clears IRQ_ENABLE, bit 3 included, and leaves READY.

Revision B (releases 2.0 and 2.1)
---------------------------------

Revision B carries release 1.3's function (the CHECK register, whose reset
value gives release 1.2's behaviour) in the RTL at both grades, and both
grades are laid out again from synthesis. For the chip nothing changes at
the pins: each grade's abstract keeps release 1.2's pins, shapes and pin
order (``make handoff-check`` compares it with a table written from release
1.2's abstract), and the outline, macros, bumps and grid are release 1.2's.
The timing models are new, since the netlists and placements are, so each
grade must be timed from its own views.

SRAM clock gates. Each SRAM is clocked through a clock gate of its own,
enabled by the SRAM's chip enable and opened by ``scan_en``. The gate stands
beside the SRAM's clock pin. Since release 2.1 the clock-tree stage hangs it
on the leaf net of the register tree that brings the pin nearest the mean
arrival at SS of the registers that launch into the SRAM and capture from
it, and sizes it (ICGx6p67DC) so that the pin's slew stays under 50 ps at
SS. In release 2.0 the gate hung on the net above the nearest leaf buffer,
which put the 1 GHz bank 1 clock 45 to 90 ps after its registers. The SRAMs'
clock pins are sinks of ``core_clk`` like any register, and the insertion
delay below includes them. An idle SRAM gets no clock edge, which is where
the power falls. The SRAMs' contents are undefined after scan shift, as
before.

Spare cells. Each grade holds 264 spare cells in 24 clusters on a 33.6 um
lattice, so that no standard-cell site lies more than 24 um from a cluster.
A cluster holds two INVx1, one INVx2, two NAND2x1, one NOR2x1, AO21x1,
AO22x1 (which serves as the multiplexer, with an inverter on its select),
BUFx2 and one SDFHx1 scan flop, all LVT, and a TIELOx1 that ties every input
low, the flop's clock, D, SI and SE included. Outputs are open. The cells
are named ``spare_NN_kind``, are FIXED, are outside the scan chains and are
counted apart from the design's cells. A metal-only change cuts a spare's
inputs from its tie cell and wires them on metal alone. A change that uses a
spare flop joins its clock to the nearest leaf of the tree and stitches it
into the nearest of the shortest chains, so that the chains stay within one
flop, and the shift simulation is run again.

================================  =================  =================
figure, at SS unless named        875 MHz (run 28)   1 GHz (run 28)
================================  =================  =================
power, workload run               25.96 mW           27.98 mW
of it, nine SRAMs                 15.16 mW           15.23 mW
static drop VDD, VSS              1.37%, 1.45%       1.38%, 1.53%
insertion delay, core, latest     287.3 ps           287.2 ps
insertion delay, SRAM clock pins  266.2 to 282.9 ps  269.7 to 278.1 ps
SRAM pins less their registers    -6.9 to +9.5 ps    -4.4 to +5.6 ps
port skew                         8.5 ps             8.9 ps
hold at FF, both modes            +7.1, +7.1 ps      +7.0, +7.0 ps
================================  =================  =================

The block's static drop is the share of the 3% that it takes, so the chip
has the rest for its own grid, bumps and package: about 1.5 points at either
grade, against 0.25 and 0.02 points in releases 1.3 and 1.4, whose drop at
SS breaks the limit (3.38% and 3.67% on VSS, run 20).

Speed grades
------------

Release 1.4 adds a 1 GHz grade of release 1.3's function, laid out again
from synthesis. Both grades have the same pins, pin order, pin shapes and
outline (``make handoff-check`` holds the 1 GHz abstract's pins to release
1.2's, shape for shape), the same bump sites and the same stack, so that
the chip can place either in the same site with the same wiring.

===============================  ======================  ======================
item                             875 MHz (run 14)        1 GHz (run 17)
===============================  ======================  ======================
clock at ``clk``                 875 MHz (1,142.9 ps)    1 GHz (1,000 ps)
``ctl_clk`` and the AXI4-Lite    437.5 MHz, 571.4 ps     500 MHz, 500 ps high
master                           high
external delays                  460, 400, 1,140 ps      the same absolute
                                                         times
insertion delay at SS, core      288.2 (242.1) ps        292.1 (245.1) ps
latest (earliest)
insertion delay at SS, control   275.4 (230.9) ps        270.4 (228.7) ps
mean arrival at SS, TT, FF       253.1, 189.7, 154.4 ps  249.6, 187.0, 152.7 ps
port skew                        15.1 ps                 19.4 ps
power at TT, workload            48.45 mW                53.00 mW
static drop VDD, VSS             2.58%, 2.75%            2.80%, 2.98%
===============================  ======================  ======================

The chip must feed the 1 GHz grade a 1 GHz ``clk`` and run the AXI4-Lite
master at 500 MHz in step with ``ctl_phase``, as at 875 MHz. The port
budgets keep their absolute times, so the chip's side of each port is
unchanged. The 1 GHz grade leaves the chip 0.02% of the 3% drop for its own
share (0.25% at 875 MHz); its worst point is the south-east shadow bank's
ground, and a chip that cannot hold its share to that should take the 875
MHz grade or feed that corner more strongly.

The timing models of the two grades differ port by port, because the 1
GHz grade's netlist and placement are new. Compared arc by arc (``python3
scripts/compare_models.py`` on the hand-off check's tables), leaving out the
scan ports, the 1 GHz models read at the median 4.7 ps earlier clock to
output and 6.3 ps more setup at SS (2.7 and 3.1 ps at FF), with single
ports up to 127 ps apart (setup of ``rd_tdata[82]``, whose path to its
register is that much shorter in the new layout). The scan ports differ most, up to 143 ps, because the
chains are stitched again. A chip must therefore time each grade from its
own views.

Views
-----

``make handoff`` writes the views of the signed-off layout, and a manifest
with the sha256 of each:

==========================  ==================================================
view                        content
==========================  ==================================================
``nvme_qex.gds``            the layout, nothing above M7. The SRAMs are black
                            boxes.
``nvme_qex.lef``            the abstract, every bus in bit order
``nvme_qex_SS.lib``,        timing models, each written in a session of its
``_TT.lib``, ``_FF.lib``    own from the functional SDC with its drivers left
                            out
``nvme_qex.v``              the final netlist, scan ports included
``nvme_qex.spef``           the parasitics of the routed layout (ASAP7 has one
                            set of extraction rules, so it serves every corner)
``nvme_qex_func.sdc``,      the constraints of each mode as the timer read
``_scan_shift.sdc``         them on the layout
``stack/``                  the reduced technology LEF and the script that
                            derives it
==========================  ==================================================

The timing models state each input's setup and hold and each output's
early and late clock to output, all from the ``clk`` pin, without
uncertainty and without credit for clock reconvergence, since the chip's
registers share no clock path with the block's. ``make handoff-check``
compares every arc with flat timing of the routed layout and allows 2 ps of
optimism and 10 ps of pessimism. Two rules of the flow keep the models
within that bound. Every input has its buffer within 10 um of the pin, since
the model drives the pin with an ideal ramp and a long wire behind the pin
would then time differently from the chip's driver (2.3 ps of hold at
``rd_tuser[12]`` in release 2.0). No cell has a timing arc between two
outputs, since the writer does not follow such an arc, so synthesis uses no
full adder (2.7 ps of setup at the 1 GHz ``rd_tvalid`` in release 2.0). The
results of release 2.1 are in run 29.

The SDC views set the port delays against the clock pin of the register
nearest the mean clock arrival, so they serve the netlist and not the timing
models. ``make handoff-check`` holds each view to the layout that
it came from. The results are in the last section.

Stack
-----

The block uses M1 to M7 for signals, clock and grid. The reduced technology
LEF is the kit's with M8, M9, V7 and V8 removed, together with every via and
via rule that uses them. V9 and Pad go too, because they lie above M9 and
connect only to it. Nothing else is changed, so the kit's rule decks apply.
The chip must derive its stack the same way. It has no layer above M7
either, so it cannot route over a copy: the bumps land on the copy's own M7
straps, and the abstract blocks every shape of the copy on M1 to M7.

Pins
----

The abstract has 1,106 signal pins and the supply pins VDD and VSS. Every
signal pin is a 0.288 um stub at the edge, on M4 along the west edge and on
M5 along the north edge.

Each bus stands in bit order along its edge, bit 0 first, so that the index
grows with the coordinate: from south to north on the west edge and from
west to east on the north edge. The controller's east edge faces our west
edge, so the controller places each bus in the same order from its south
end, and every wire crosses the gap straight at its own height. A bus's
handshake stands just before its bit 0, and TUSER continues after the top
bit of its TDATA. Pin positions are the centres of the stubs (run 10):

==================  ======  =====================  ==============================
bus                 edge    bit 0 to last bit      pins
==================  ======  =====================  ==============================
``rd_tvalid``,      west    y 5.292, 5.484,        1 each
``rd_tready``,              5.676
``rd_tlast``
``rd_tdata``        west    y 5.868 to 30.252      128
``rd_tuser``        west    y 30.444 to 34.284     21
``wd_tvalid``,      west    y 34.476, 34.668,      1 each
``wd_tready``,              34.860
``wd_tlast``
``wd_tdata``        west    y 35.052 to 59.436     128
``wd_tuser``        west    y 59.628 to 63.468     21
``fr_valid``,       west    y 66.876, 67.068       1 each
``fr_ready``
``fr_cid``          west    y 67.260 to 68.604     8
``fr_idx``          west    y 68.796 to 69.372     4
``cq_valid``,       west    y 69.564, 69.756       1 each
``cq_ready``
``cq_data``         west    y 69.948 to 94.332     128
``sq_valid``,       west    y 97.740, 97.932       1 each
``sq_ready``
``sq_data``         west    y 98.124 to 196.236    512
``s_axil_``         north   x 2.844 to 62.892      106, channels AW, W, B, AR, R,
                                                   each valid and ready before
                                                   its fields
``irq``             north   x 63.372               1
``clk``,            north   x 66.060, 66.684,      1 each
``core_rst_n``,             67.308, 68.364
``ctl_rst_n``,
``ctl_phase``
``scan_en``         north   x 71.532               1
``scan_in``         north   x 73.548 to 101.532    16
``scan_out``        north   x 103.500 to 131.484   16
==================  ======  =====================  ==============================

West pins stand 0.192 um apart (four M4 tracks) within a zone, with gaps of
3.4 um between the zones, and north pins at least 0.48 um apart. The
abstract lists its pins in the layout's order. The hand-off check holds
every pin's layer, edge and shape to the layout, and every bus's order to
the rule above (``make checks-fail-demo`` shows it failing on a copy of the
abstract with two bits of ``wd_tdata`` swapped).

Port budgets
------------

Every port is registered inside the block. The budgets count from the mean
clock arrival at the block's registers, so the chip must treat that mean
arrival, not the ``clk`` pin, as the block's clock edge.

=====================================  ==========  ==========  ==============
ports                                  input       output      clock
=====================================  ==========  ==========  ==============
``sq_``, ``cq_``, ``fr_``, ``wd_``,    460 ps      400 ps      ``core_clk``
``rd_``, ``ctl_phase``
``s_axil_``, ``irq``                   1,140 ps    1,140 ps    ``ctl_clk``
``scan_in``, ``scan_out``, func        460 ps      400 ps      ``core_clk``
``scan_in``, ``scan_out``, shift       4 ns        4 ns        ``core_clk``
                                                               at 10 ns
=====================================  ==========  ==========  ==============

The minimum input and output delays are 0, so every hold path at a port is
covered inside the block for data that changes at the mean arrival or later.

The mean arrival at each corner, from run 12:

========  ==================  ==================
corner    mean, core_clk      mean, ctl_clk
========  ==================  ==================
SS        253.1 ps            252.9 ps
TT        189.7 ps            189.6 ps
FF        154.4 ps            154.3 ps
========  ==================  ==================

The port skew, the largest distance of the clock at a register on a port
path from that mean, is 15.1 ps at the worst corner (run 12). The skew lies
within the block's own timing, so the chip adds nothing for it.

Clocks
------

``clk`` carries the 875 MHz core clock and is the only clock pin. The
437.5 MHz control clock is made inside the block by a clock gate on ``clk``
and is not an output. Its rising edges fall on every second rising edge of
``clk``, and ``ctl_phase`` is high in exactly the core cycle that ends on a
control clock edge. The chip must run the AXI4-Lite master in step with it:
either from a 437.5 MHz clock derived from the same ``clk`` tree and aligned
to ``ctl_phase`` after every joint reset, or on ``core_clk`` with
``ctl_phase`` as its enable. ``ctl_phase`` itself is an ordinary
``core_clk`` output with the 400 ps budget.

Insertion delay from the ``clk`` pin to the latest sink, with the SDC's
driver on ``clk`` and 5% OCV:

==========  ========  =====================  ========  ===============================
clock       corner    latest (earliest)      limit     run
==========  ========  =====================  ========  ===============================
core_clk    SS        288.2 ps (242.0 ps)    350 ps    run 12
ctl_clk     SS        275.1 ps (230.6 ps)    420 ps    run 12
core_clk    FF        174.0 ps (148.3 ps)              run 12
ctl_clk     FF        164.9 ps (141.9 ps)              run 12
==========  ========  =====================  ========  ===============================

The timing models carry the tree's delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``, so the chip's tree builder can
balance each copy against its controller.

Hold margin for the chip
------------------------

The block meets hold at every port with the minimum delays of 0 and the
10 ps hold uncertainty. What is left for the chip is the hold slack at the
ports at FF:

=============================================  ==========  ========
ports                                          slack, FF   run
=============================================  ==========  ========
every input, functional (``rd_tdata[18]``)      8.4 ps     run 12
AXI4-Lite inputs, functional                   23.6 ps     run 12
every input, scan shift (``rd_tdata[18]``)      8.7 ps     run 12
outputs (``sq_data[349]``)                     31.9 ps     run 12
=============================================  ==========  ========

This is enough because the budgets count from the mean arrival, and the
controller's data cannot change before its own clock-to-output delay. The
kit's LVT flop (DFFHQNx1) takes at least 26 ps from clock to output at FF,
so a functional input of the block keeps hold with the controller's clock up
to about 34 ps before the block's mean arrival (8.4 ps plus 26 ps), and a
scan input in shift up to about 34 ps. An output keeps 31.9 ps, less the hold
time of the controller's flop, with the controller's clock after the mean
arrival. The chip's tree must therefore hold each controller's clock within
about 25 ps of its copy's mean arrival, and the chip checks that with its own
tree. Flat timing at the top reads hold a few picoseconds worse than the
block alone, and every register path inside the block keeps at least 7.0 ps
at FF for that (run 12). The timing models read hold up to 1.79 ps lower
than flat timing (see the results below), so the chip should keep 2 ps of
margin on hold figures taken from the views.

Resets
------

``core_rst_n`` and ``ctl_rst_n`` are asynchronous and active low at the pins.
The block takes each on the second rising edge of its clock after the pin
falls and leaves reset on the fourth after it rises, so the chip may drive
them from any source without timing them against ``clk``. The timing models
show setup arcs on the two pins. They come from the block's internal bound
of one core cycle from pin to synchronizer, and the chip may treat the pins
as asynchronous.

=====================  ==============================  ========================
reset                  minimum length (core cycles)    order
=====================  ==============================  ========================
``core_rst_n``         264                             free
``ctl_rst_n``          16                              free
both together          264                             the phase of
                                                       ``ctl_clk`` restarts
                                                       when the joint reset
                                                       ends
=====================  ==============================  ========================

After a core reset, and until software writes START, the block discards what
the device still sends for commands issued before the reset. The device's
queues must be reset before that START, because command IDs are reused from
0. The interface specification, section Resets, gives the rest.

Scan
----

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``, of 840 to 841 flops
(run 12), each stitched by leaf of the clock tree. They shift at 100 MHz with ``scan_en`` high, which opens every
clock gate, the divider's included, so every flop shifts on ``clk``. The
chains invert, because the kit's scan flop has only an inverted output. The
six reset synchronizer flops are not on a chain. ``scan_en`` must be low in
functional use, and ``scan_out`` then carries the last flop of each chain,
not 0. Only the shift mode is signed off: a capture at speed is not timed.

Power
-----

Each copy is fed from its own bumps on M7. The bumps lie on a 40 um array of
3 columns by 5 rows, VDD and VSS alternating in both directions, with 16 um
pads centred at x = 27.2, 67.2 and 107.2 um and y = 20.4, 60.4, 100.4, 140.4
and 180.4 um in the block's coordinates. The corner bumps are VDD, so there
are 8 VDD and 7 VSS bumps. The grid has M1 and M2 rails, M5, M6 and M7
straps, and no other supply entry.

====================  ======================  ==============================
figure                value                   run
====================  ======================  ==============================
static drop, VDD      2.58% (18.0 mV)         run 12
static drop, VSS      2.75% (19.2 mV)         run 12
power                 48.4 mW                 run 12
of it, nine SRAMs     35.9 mW (estimate)      run 12
leakage, TT and SS    1.23 mW, 1.82 mW,       run 12 (``make leakage``)
                      SRAMs 1.16 mW of each
====================  ======================  ==============================

The power and the drop come from the testbench run ``+test=workload`` (16
bytes per cycle each way at 875 MHz) in the functional mode at TT, with each
SRAM taken as 1.5 mW in the drop analysis. The drop is static, with ideal
supplies at the bumps. The specification's 3% covers the whole path from the
package to the cells, and the block's own drop adds to the drop of the chip's
bumps and package. The block uses 2.75% of it, so the chip has 0.25% (about
1.8 mV at 0.7 V) left for its share.

Four copies
-----------

Each copy keeps its west edge against its own controller, and we expect the
copies in one orientation (R0), stacked in a column with their west edges on
one line beside a column of four controllers. A row of copies with the
controllers between them follows the same rules. The rules are these:

* Bumps. The chip's 40 um bump array must land on each copy's bump sites, so
  the step from one copy's origin to the next must be a multiple of 40 um in
  x and y, and the sum of the two multiples must be even, or the copy's VDD
  sites would meet the chip's VSS bumps. A column at a step of 240 um (six
  pitches) leaves 38.3 um between copies. A row needs a step of a multiple of
  80 um that also holds the controller. The chip's bump sites that fall
  between copies meet no strap of a copy, and stay unused or feed the chip's
  own logic there.
* Grid. The M1 and M2 rails end on the outline with VSS at the south edge
  and VDD at the north edge, and the M6 and M7 straps run to the outline. The
  copies must never abut: a copy's south rail would touch the VDD rail of the
  copy below it. The grid's shapes reach 0.023 um past the outline (hand-off
  check, run 12), so every chip shape keeps its layer's spacing from that
  line. Each copy is complete with its own bumps and needs no strap of the
  chip.
* Pins. The 962 west pins run straight west on M4 to the controller, so the
  gap to the controller carries only those wires. The 144 north pins leave
  on M5 and need a channel above each copy for the AXI4-Lite, clock, reset
  and scan nets. The 38.3 um gap of the column above holds that channel.
* Mirroring. The abstract was checked in R0. A copy mirrored about its
  vertical axis (MY) keeps its bump pattern, because the pattern is
  symmetric, but its west pins then face east and its north pins reverse
  their order. Use it only where the controller stands east of the copy.

Estimates
---------

The SRAM has a typical view only, so every figure that rests on it is an
estimate: the timing of every path into or out of an SRAM (these carry a 10%
derate at every corner), the SRAMs' power and so the block's power and drop.
No port path passes through an SRAM, so the port budgets, the port skew and
the timing models at the ports do not rest on it.

Hand-off check results
----------------------

``make handoff-check`` on the views of ``8_eco`` (run 12):

====================  ======================================================
check                 result
====================  ======================================================
abstract              PASS: size 134.46 x 201.69 um, 962 west pins on M4,
                      144 north pins on M5, every bus in bit order, pin
                      order and shapes as in the DEF,
                      no layer above M7, every wire and SRAM of the layout
                      under an obstruction on its layer
netlist               PASS: proved equal to the RTL with ``scan_en`` held low,
                      on a copy without the scan outputs
SDC, func and         PASS: read on the hand-off netlist without a warning,
scan_shift            check_setup clean apart from the two resets (bounded by
                      their maximum delay) and 97 CQ input bits that nothing
                      reads
Liberty, SS, TT, FF   PASS: see below
manifest              PASS: every view has the sha256 that ``make handoff``
                      wrote
====================  ======================================================

The timing models against the block's flat timing, one corner in a session,
on the routed layout with its parasitics and the functional SDC. Setup and
hold are taken at each input against ``clk``, and clock to output at each
output. The figure is the worst difference of model less flat over the
2,676 arcs of each corner (380 inputs and 726 outputs, each edge
separately):

========  =========  =========  ======================  ======================
corner    setup      hold       clock to output, late   clock to output, early
========  =========  =========  ======================  ======================
SS        +2.15 ps   -1.79 ps   +0.88 ps                -0.35 ps
TT        +1.65 ps   -1.48 ps   +0.59 ps                -5.19 ps
FF        +1.28 ps   -1.12 ps   +0.33 ps                -0.49 ps
========  =========  =========  ======================  ======================

No arc is optimistic by more than 2 ps. Setup at ``scan_in[1]`` at SS reads
2.15 ps pessimistic, and the early clock to output of ``cq_ready`` at TT
5.19 ps early, which is pessimistic for the chip's hold check; both lie
within the 10 ps allowed. The worst setup and hold differences lie
at the scan inputs. In the views of run 07, the output ``sq_data[409]`` read
369 ps late at SS, and setup at five valid and ready inputs up to 6.0 ps
pessimistic, because nine output nets also fed logic inside the block.
Every output net now holds only its buffer and the pin. The clock-to-output arcs carry no OCV, while
the checks carry the block's: the figures above derate the delay arcs by
0.95 and 1.05 as the chip's timer will. The chip must therefore apply the
same 5% derate to the model's delay arcs and leave its checks as they are.
The reset pins are bounded by their maximum delay and are not compared.

A slow model written with ``set_driving_cell`` left in was identical to the
view, so this layout tool's model writer already ignores the drivers. The
view writer still leaves them out, so that a tool that counts the driver of
``clk`` into every arc cannot shift the views.

The table above is release 1.2's (run 12). In release 2.1 the models of both
grades lie within 0.25 ps of flat timing on the optimistic side and within
1.38 ps on the pessimistic side at every corner, and the flat timing now
ranks paths without clock reconvergence credit (runs 26 and 29).
