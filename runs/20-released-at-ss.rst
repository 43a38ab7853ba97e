Run 20: released layouts measured at SS
=======================================

The limits of revision B take sign-off's power and static drop at SS,
0.63 V and 100 C, where the specification sets its targets. Before any
layout of revision B, the released layouts of both grades were measured once
at that corner, so that each figure of revision B stands beside the released
one. We checked out commit ddfb9f1 (release 1.4) in a clone whose build
folder holds the layouts that its ``--release`` run signed off (run 19),
copied in the new limits files, and ran ``signoff run --only power,ir``
with an output folder of its own for release 1.3's layout
(``nvme_qex_eco1``) and release 1.4's (``nvme_qex_1g``). Nothing else was
run or changed.

Both layouts now fail the drop limit, on both rails, at the same shadow banks
as at TT::

    nvme_qex_eco1  fail drop/VDD: 3.1703 % (at most 3), 20 mV at u_shadow.g_bank[3].u_bank.u_macro
                   fail drop/VSS: 3.3813 % (at most 3), 21.3 mV at u_shadow.g_bank[1].u_bank.u_macro
    nvme_qex_1g    fail drop/VDD: 3.4421 % (at most 3), 21.7 mV at u_shadow.g_bank[3].u_bank.u_macro
                   fail drop/VSS: 3.6689 % (at most 3), 23.1 mV at u_shadow.g_bank[1].u_bank.u_macro

==============================  ===========  ===========  ===========  ===========
figure                          1.3 at TT    1.3 at SS    1.4 at TT    1.4 at SS
                                (run 14)     (run 20)     (run 17)     (run 20)
==============================  ===========  ===========  ===========  ===========
power (mW)                      48.45        46.64        53.00        51.12
of it SRAMs (mW)                35.87        35.87        38.88        38.88
leakage, cells and SRAMs (mW)   1.23         1.83         1.26         2.07
drop, VDD                       2.58%        3.17%        2.80%        3.44%
drop, VSS                       2.75%        3.38%        2.98%        3.67%
==============================  ===========  ===========  ===========  ===========

The SRAM has a typical view only, so sign-off takes the same energy per
clock edge (1.345 pJ) and the same 128.9 uW of leakage at either corner, and
the SRAMs' power does not change. The cells' dynamic power falls at the
lower supply, and their leakage rises from 0.07 to 0.67 mW at 875 MHz and
from 0.10 to 0.91 mW at 1 GHz. The block's power is lower at SS, but the
same current at 0.63 V is a larger share of the supply, so the drop rises
by about 23%, as the plan expected. These are the figures that revision B
must improve on, and they are estimates, since they rest on the SRAM's
typical view.
