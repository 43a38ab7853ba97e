Run 30: the metal-only ECO of release 2.2 on both grades' routed databases
==========================================================================

Release 2.2 adds the READY interrupt to release 2.1 with spare cells and
metal on M5 and below (the plan's section on the metal-only ECO). Run 30 is
the set of trial builds in the working build folder that shaped the ECO
stages, from the first patch to layouts that pass sign-off's frozen, slack
and electrical checks at both grades. Each start database is release 2.1's,
rebuilt by make, and its DEF equals run 28's (``make eco2-start``: sha256
afe28739... at 875 MHz, 898d7de9... at 1 GHz).

Taps and the patch
------------------

The taps are found by exhaustive simulation of the start netlist over each
function's registers (``scripts/eco_taps.py``, 3 s a grade). Most functions
have nets of both polarities. The sweep's delayed reset exists inverted
only, and so does the read decode of 0x040 at 1 GHz, for which a spare
inverter of the cluster stands in::

    TAP start_taken: 4 nets (2 true, 2 inverted) over 3 registers
    TAP enable_write: 2 nets (1 true, 1 inverted) over 15 registers
    TAP enable_read: 1 nets (0 true, 1 inverted) over 12 registers      (1 GHz)
    TAP interrupt_next: 1 nets (0 true, 1 inverted) over 0 registers    (875 MHz)

The first patch (both grades) wired the interrupt and read terms at the
registers' D pins. At 1 GHz both D nets (``_036821_`` before the ``irq``
register's gate, ``_037074_`` at read data bit 3) carry M6 wires and would
lose a pin, so the route stage stopped (``net _036821_ loses pins and has
wires on M6, M7, V5, V6``). The patch stage now finds the point at which a
term enters: the D net, else the net before an inverter or buffer on it,
else the driving gate's input that carries the tapped function, the first
that feeds nothing else and has no upper wire. The grades differ there, so
the settings give the gates for either polarity.

Pre-route proof
---------------

The patched netlist was first proved against the patched RTL by the
equivalence checker, as the flow proves the placed netlist. Three tries
gave no answer (exit 2, ``2030 registers have no partner``): with the
resynthesized RTL's hints, with the release's hints and with none. The same
job proves the unpatched start netlist equal to the release RTL in under a
minute. The checker steps from the RTL to a netlist through one synthesis'
intermediate netlists, and the patched RTL and the release's netlist share
no synthesis. Two changes followed:

* The stage's gate before routing is sign-off's ``equiv`` check on the patch
  stage's DEF against the resynthesized netlist (``-D layout=1_patch``), 38
  to 48 s a grade.
* The hand-off's netlist proof of an ECO level goes in two steps: the
  resynthesized netlist against the patched RTL with its own synthesis'
  hints, then the layout's netlist against the resynthesized one. The
  second step proved the first 875 MHz patch equal in under a minute.

Routing with the upper layers held
----------------------------------

The changed nets are routed in a scratch session in which every other net
is special, its wires fixed shapes. The first form gave a tapped net a
branch from its nearest old pin, which the branch took over in the scratch
session. The splice then left two accesses on that pin, and the final check
counted 12 rule violations (cut short, cut spacing, overlap) and 7 wiring
faults at 875 MHz. A branch now starts on the old net's nearest segment of
M2 to M5, at least 0.5 um long, which stands in the scratch session as the
branch's pin; the router runs part of the branch along it, and the splice
cuts that part back. Taking the old vias on the segment out of the scratch
session cut the scratch violations but put the branch's via 48 nm from an
old one at 1 GHz (cut spacing on V3 and V4), so they stay.

At 1 GHz the router left an end-of-line violation on M2 between two new
nets at the AO21 of the READY cluster, after 35 rounds, once with the tie
net on the AO21's unused input and once between its A2 and B inputs. The
READY logic now uses no tied input (NOR2, AO21, NAND2, three inverters and
AO22), and nets without upper wires within 1 um of a used spare stay free to
move in the scratch session. After that, the splice reports::

    875 MHz: SPLICE 40 changed nets rerouted, 5 branches added, 1800 wiring statements,
             10 branch wires on old segments cut back; 0 of 259 neighbours moved
    1 GHz:   SPLICE 41 changed nets rerouted, 6 branches added, 1627 wiring statements,
             12 branch wires on old segments cut back; 2 of 321 neighbours moved

and the spliced DEF, read again, has no wiring fault, no rule violation
beyond the six SRAM abutments of every release, and no antenna violation.
Sign-off's ``frozen`` check passes at both grades with the upper layers
held (11 of 11 items).

Slew at the taps
----------------

With the first cluster choice (least wire to the taps) the 1 GHz READY
cluster landed 79 to 117 um from its taps, and sign-off's electrical check
failed at SS::

    fail slew/func/SS: 8 pins over; worst spare_09_inv_0/A 0.6202 ns (at most 0.32),
         u_shadow.clearing$_DFFE_PP_/D 0.5606 ns (at most 0.32)

The long branches hung on the sweep flag's next value (an AO221x1), the
sweep's delayed reset (a flop's QN) and START taken. A spare buffer for
each tap farther than 40 um still left the delayed reset at 0.456 ns,
because the nearest free buffer was 30 um from that weak net. The cluster
choice now counts a um of branch on a net with a weak driver four times,
which brings the READY cluster to 13 to 22 um of its sweep taps at 1 GHz
(cluster 07) and 21 to 24 um at 875 MHz (cluster 15), and buffers only START
taken and READY's own output on their way to the other clusters. Sign-off
then passes electrical and slack at 1 GHz (+138.9 ps setup at SS, +7.0 ps
hold at FF).

==============================  ================  ================
figure                          875 MHz           1 GHz
==============================  ================  ================
spare cells used                22                24
of them flops, buffers          2, 2              2, 2
clusters                        15, 20, 21        07, 20, 21
changed nets rerouted           40                41
branches on held nets           5                 6
neighbours moved                0                 2
chains                          840 to 841        840 to 841
==============================  ================  ================

Checks of the stages on a bad input
-----------------------------------

Each own check of the ECO stages was seen to fail: the route check on the
first splice (12 rule violations and 7 wiring faults, above), the tap search
on a function that no net carries (``TAPS FAIL: no net carries never``, exit
1), and the list of new clock sinks against a configuration that excepts
another flop (``ECO new clock sinks spare_15_flop spare_20_flop, but ...
excepts spare_14_flop spare_20_flop``). The two-step netlist proof shares
the hand-off check's bad input (``make checks-fail-demo``) only for the
release netlist; it was not run on a broken ECO netlist.

Not checked in this run: the bench, coverage and mutants of the patched
copy, power, drop, DRC and the own checks, which run 31 covers.
