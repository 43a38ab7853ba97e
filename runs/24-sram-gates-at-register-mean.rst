Run 24: SRAM clock gates at their registers' mean arrival
==========================================================

In release 2.0 each SRAM's clock gate hung on the net above the leaf buffer
nearest the macro's clock pin. At 1 GHz that put bank 1's pin at 316.8 ps
at SS, 45 to 90 ps after the registers that launch into it, and hold repair
then strung HB4, HB4 and HB2 on its address pins behind the AO332 that the
long path shares (run 22). Setup at SS fell to +97.7 ps.

The clock-tree stage now chooses each gate's net by query. For every SRAM
it collects the registers whose outputs reach the macro's inputs through
logic alone and those that its outputs reach, takes their mean clock arrival
at SS, and tries the ungated tree nets within 40 um of the pin whose
arrival, plus the offset measured on the nearest net, should come closest.
Each trial connects the gate, re-estimates placement parasitics and reads
the pin's arrival. The gate keeps the net that lands nearest the mean, one
SRAM gate a net, and then takes the smallest ICG whose slew at the macro's
25 fF pin stays within 50 ps at SS, 10 ps inside sign-off's 60 ps clock pin
limit. The trials take 15 s a grade. The stage prints each choice::

    SRAM u_shadow.g_bank\[1\].u_bank.u_macro: gate ... (ICGx6p67DC_ASAP7_75t_L) on clknet_leaf_39_clk;
      134 registers, mean 279.8 ps (270.4 to 286.7); pin 275.4 ps, -4.4 ps from the mean, slew 37.5 ps

ICGx5 gave 51.9 ps of slew at the pin, just over the aim, so every gate is
an ICGx6p67DC (37 to 38 ps). Every pin lands within 10 ps of its registers'
mean at both grades, and all gates hang on leaf nets.

Both grades were laid out again from synthesis (same netlist and placement
as release 2.0) and timed by sign-off (``--only slack,electrical``, own
output folders).

Results
-------

=====================================  ============  ============  ============  ============
figure                                 875, rel 2.0  875, run 24   1 GHz, 2.0    1 GHz, run 24
=====================================  ============  ============  ============  ============
setup at SS, sign-off                  +156.9 ps     +131.8 ps     +97.7 ps      +141.7 ps
hold at FF, both modes                 +6.8 ps       +7.1 ps       +6.6 ps       +7.0 ps
hold cells                             2,052         2,220         2,671         2,395
of them, SRAM input pin class          593           897           1,199         1,025
SRAM pins at SS less the mean, ps      -36 to -3     -6 to +12     -40 to +44    -3 to +6
=====================================  ============  ============  ============  ============

The release 2.0 spreads were measured on run 22's layouts with the same
report of the insertion-delay check. Hold cells by path class come from
``scripts/hold_accounting.py`` (FF, the
run's own sign-off parasitics). At 1 GHz the class of run 22 is gone from
the worst 500 endpoints: the address pins of banks 1 and 3 went from +96.9
and +108.0 ps to +259.7 and +260.0 ps at SS, and their hold cells from 28
and 23 to 8 and 7 (``make sram-pins``).

At 875 MHz two things got worse:

* Setup fell to +131.8 ps, below release 1.3's +145.3 ps, on the register
  counters' carry chains (``u_regs.counter[14][0]`` to ``[14][31]``, 28 OR
  cells). Nothing on that path touches an SRAM. The clock tree is the same,
  but the repair after it took a different course: in release 2.0 the chain
  had been sized into SLVT OR2 cells, in this run it kept LVT ones, and the
  path is 48 ps longer (1,233.9 against 1,185.7 ps of arrival). Setup repair
  works only on paths under 110 ps of slack, so a path at +124 ps in the
  layout is left as it comes. Run 25 raises the margin.
* Hold cells rose from 2,052 to 2,220, all of it on the SRAM input pins (593
  to 897). In release 2.0 the 875 MHz SRAM pins were 3 to 36 ps early at SS,
  which spared the macros' 50 ps hold. At their registers' mean the data
  paths into the pins need the full 50 ps plus uncertainty at FF. This is
  the price of the rule at this grade; run 26 counts it again on the final
  netlist.
