Run 26: hand-off timing models within their bound
=================================================

``make handoff-check`` on release 2.0 failed the SS and TT Liberty models of
both grades, each on one or two arcs optimistic by 2.00 to 2.66 ps against
the check's 2 ps bound (run 23). Every other of the 2,676 arcs of a model lay
within 0.3 ps of flat timing, so the writer is right almost everywhere. The
misses had two causes, both in the layout, and a third fault showed in the
check once they were fixed.

Cause 1: an input's only buffer far from its pin
------------------------------------------------

The hold misses (``rd_tuser[12]`` at 875 MHz SS, ``scan_in[0]`` at TT,
``scan_in[4]`` at 1 GHz SS) lie on inputs that drive one slew buffer placed
far inside the block and nothing else::

    rd_tuser[12]  load_slew3141/A (BUFx10_ASAP7_75t_R)  110.5 um from the pin, 14.09 fF of wire
    scan_in[0]    load_slew3150/A (BUFx5_ASAP7_75t_R)   104.6 um from the pin
    rd_tvalid     rd_tvalid_port_buffer3371/A             0.5 um from the pin

The port-buffer step counted such an input as buffered. A model is indexed
by the slew at the pin, taken as an ideal ramp, while the flat check drives
the pin with the SDC's BUFx4. Over 110 um of wire the two waveforms part:
at the same 57.3 ps at the pin the ramp reaches the buffer with 89.7 ps of
slew against 68.8 ps, and the buffer is 5.6 ps slower. Flat timing with an
ideal ramp gives 204.28 ps of hold at ``rd_tuser[12]`` (fall), the model
204.68 ps, and flat timing with the driver 206.99 ps. The table is right at
its index points (208.875 ps at clock 20 ps and pin 40 ps, 199.200 ps at
80 ps), and interpolation between them is 0.40 ps pessimistic.

Fix: an input now counts as buffered only where its buffer stands within
10 um of the pin (``port_buffer_reach``). The clock-tree stage buffered 292
ports at 875 MHz and 291 at 1 GHz, against 277 and 285.

Cause 2: the full adder's carry-to-sum arc
------------------------------------------

The 1 GHz ``rd_tvalid`` setup miss (2.42 ps at SS, 2.66 ps at TT) lies on a
path through a full adder from its carry output to its sum output::

    _067010_/A   (FAx1_ASAP7_75t_L)          arrival  954.840
    _067010_/CON (FAx1_ASAP7_75t_L)   34.627          989.466
    _067010_/SN  (FAx1_ASAP7_75t_L)   24.012         1013.478

The model's table was 2.4 ps low at its index points, and it matched flat
timing with every FAx1 CON to SN arc disabled (107.08 against 107.10 ps at
SS). The writer does not follow an arc that starts at an output. It has no
option for that, and OpenROAD's own model writer left out 1,128 of the 2,676
arcs, so it cannot stand in.

Fix: synthesis no longer uses FAx1 (``tools/synth.tcl``). Both grades carry
138 and 129 of them in release 2.0; the adders are now built of other cells.
Synthesis reports 47,952 cells for the 875 MHz grade.

Ruled out on the way: views written with several corners loaded (each is
written alone), the clock port's driver (the views are written without
it, and an ideal ramp on ``clk`` moved the failing arcs by 0.04 to 0.07 ps),
and the parasitics (a model written from the hand-off SPEF has the same
tables). No input of the writer moved the failing tables.

The check's own fault
---------------------

On the new layouts the optimistic arcs were gone, but the 1 GHz TT model
failed on pessimism at one output::

    FAIL clock_to_output_min at cq_ready rise is pessimistic by -12.88 ps, over 10.0 ps

``cq_ready`` is ``~core_reset & ~clearing``. The port delays refer to the
clock pin of ``u_cqmatch.left_m1[87]``, and the timer credits each path with
the clock path that it shares with that register (CRPR), which reorders the
two paths::

    u_shadow.clearing$_DFFE_PP_/QN   arrival 329.800  slack 124.454  crpr -6.945
    u_clkrst.core_reset$_DFF_P_/QN   arrival 317.108  slack 125.679  crpr -20.861

The check took the arrival of the worst-slack path (327.36 ps from ``clk``),
while the earliest arrival is the reset register's (314.67 ps). The model's
314.48 ps is right to 0.19 ps. ``scripts/port_timing.tcl`` now ranks paths
with CRPR off, which can only lower a flat minimum and raise a flat maximum,
so the check never gets less strict on optimism. Nine output arcs moved,
the largest at 875 MHz SS (``cq_ready`` fall, -9.83 to -0.01 ps); no input
arc moved.

Bad input
---------

Release 2.0's 875 MHz SS model of ``rd_tuser[12]`` and its four flat lines
are a bad input of ``make checks-fail-demo``, which fails the model check::

    handoff-liberty-boundary-wire: fails on its bad input: FAIL 1 hold arcs are optimistic by more than 2.0 ps, worst -2.31 ps at rd_tuser[12] fall

Results
-------

``make handoff-check`` on the working layouts of commit 354566f (the content
that run 28 rebuilt), with the check's CRPR fix, worst model less flat over
2,676 arcs, in ps (optimistic is a model earlier on clock to output or
looser on a check):

=======  ======  ====================  =====================  ========
grade    corner  most optimistic       most pessimistic       result
=======  ======  ====================  =====================  ========
875 MHz  SS      0.07 (release 2.0:    1.38                   PASS
                 2.31)
875 MHz  TT      0.12 (2.00)           0.95                   PASS
875 MHz  FF      0.19                  0.53                   PASS
1 GHz    SS      0.25 (2.42)           1.34                   PASS
1 GHz    TT      0.18 (2.66)           0.94                   PASS
1 GHz    FF      0.19                  0.52                   PASS
=======  ======  ====================  =====================  ========

The abstract, pins against release 1.2's table, netlist proof, SDC views and
manifest passed at both grades. Sign-off (``--only slack,electrical``) on
the same layouts:

=============================  ============  ============
figure                         875 MHz       1 GHz
=============================  ============  ============
setup at SS                    +176.8 ps     +139.0 ps
hold at FF, both modes         +7.1 ps       +7.0 ps
hold cells                     1,917         2,051
in front of SRAM input pins    693           755
(release 2.0)                  (547)         (1,077)
=============================  ============  ============

Without FAx1 the repair needs fewer hold cells at both grades, so the
totals fall below release 2.0's (2,052 and 2,671) although the 875 MHz SRAM
pins, now at their registers' mean, carry 146 more.
