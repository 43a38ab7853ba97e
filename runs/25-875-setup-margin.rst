Run 25: setup repair margin of the 875 MHz grade
================================================

Run 24 left the 875 MHz grade at +131.8 ps of setup at SS, on carry chains
that setup repair never touched because they met its 110 ps margin in the
layout. Release 2.0 had reached +156.9 ps only because an earlier repair
happened to size the same chains into SLVT cells.

The grade must keep release 1.3's +145.3 ps at sign-off. Sign-off reads the
worst path about 8 ps above the layout's own timing (+131.8 against +123.9
in run 24, +156.9 against +147.5 in run 22), so the repair must reach about
+140 ps in the layout. The 875 MHz margin is now 150 ps. The 1 GHz grade
keeps 110 ps, which gave it +141.7 ps against its aim of +127.0 ps.

Only the 875 MHz grade was laid out again::

    875 MHz, layout's timing at SS   run 24      run 25
    after routing                    +123.9 ps   +164.0 ps
    with sign-off's parasitics       +131.7 ps   +172.4 ps
    SLVT share                       2.5%        2.7%
    cells, eco                       54,489      54,769
    hold cells                       2,220       2,234

The counters' chains now repair with the rest. The layout was not signed off
on its own: run 26 changed the netlist before the next sign-off, and its
figures replace these.
