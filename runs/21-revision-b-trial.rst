Run 21: placed trials and a first layout of revision B
======================================================

The first runs of revision B were placed-timing trials of both grades on
commit df6a8a3 (release 1.3's function in the RTL, SRAM clock gates in the
wrapper), at 8 threads, without spare cells. ``make worst-paths`` and
``make grade-worst-paths`` grouped the worst 500 endpoints by class, with
the SRAM gates' enables as a class of their own. Both grades met the
placement target (-57 ps) with room::

    875 MHz   PLACED 50630 cells, utilization 56.7%   WORST SETUP SLACK 11.0 ps
    1 GHz     PLACED 51030 cells, utilization 56.8%   WORST SETUP SLACK 4.7 ps

==========================================  ==========  ==========
class, placed, ideal clocks (ps)            875 MHz     1 GHz
==========================================  ==========  ==========
worst (``next_id`` at 875 MHz, ``sel_id``   +11.0       +4.7
at 1 GHz, 20 cells each)
SRAM clock-gate enables, 9 endpoints        +432.5      +280.5
==========================================  ==========  ==========

The gate enables are far from the worst class, so the gate's clock pin
lying ahead of the macro's costs nothing that matters.

The 875 MHz grade was then laid out to the sign-off ECO. The clock-tree
stage hangs each SRAM's gate on the register tree beside the macro's clock
pin. With the RTL's gate (ICGx2) the SRAMs' clock arrived late::

    INSERTION cts core_clk srams: 9 sinks, min 286.8, mean 304.6, max 345.1 ps
    core_clk: 14868 sinks, latest 332.0 ps (early 285.7 ps) at u_cmdtab.u_table.u_macro/clk, limit 350 ps PASS

The macro's clock pin is 25 fF, which ICGx2 drives in about 80 ps at SS.
The flow now swaps each SRAM gate to ICGx5 (about 50 ps, the same clock pin
load upstream), and the next layout of the same netlist gave
``core_clk: latest 302.8 ps at u_cmdtab.u_table.u_macro/clk``.

A whole sign-off run of that layout (``signoff run`` with an output folder
of its own, -j 7) passed every check but ``record``, whose power row was
still release 1.2's (48.445 mW at TT)::

    FAIL  record       21 of 22 items passed
            fail power_mw: 25.801, recorded as 48.445 (within 0.969)
    SIGNOFF FAIL nvme_qex (not signed off): 28 passed; failed: record

==============================  ==================  ==================
figure                          release 1.3 (SS)    revision B trial
==============================  ==================  ==================
setup at SS                     +145.3 ps           +133.2 ps
hold at FF                      +7.0 ps             +7.1 ps
power at SS                     46.64 mW (run 20)   25.80 mW
of it SRAMs                     35.87 mW            15.16 mW
static drop VDD, VSS at SS      3.17%, 3.38%        1.36%, 1.45%
clock skew, port skew           41.0, 15.1 ps       26.1, 15.5 ps
cell area                       9,579 um2           9,554 um2
==============================  ==================  ==================

Power lies 0.15 mW under the plan's estimate (25.95 mW), and the drop lies
at the low end of the plan's range, so the banks carried most of the old
drop. The setup slack lost 12.1 ps against release 1.3, within the 20 ps
allowed. The 1 GHz grade was laid out too (flow only: setup at SS +124.8
ps and hold at FF +7.1 ps by the layout's own timing); its sign-off came
with the spare cells in run 22.

Not run here: the own checks other than insertion delay, and sign-off of the
1 GHz grade. The spare cells were not yet in these layouts.
