Run 16: placed-timing trial of the 1 GHz grade
==============================================

The first run of the 1 GHz grade is ``make grade-place`` at 8 threads on
the flow of commit 92eb86a: synthesis of release 1.3's patched RTL against
the grade's constraints (``core_clk`` 1,000 ps, ``ctl_clk`` 2,000 ps), then
floorplan, power grid, scan swap, placement and scan stitching, all as at
875 MHz. The placed design is timed at SS with ideal clocks and the
placement estimate, with the scan flops, clock gates, 5% OCV, the SRAM's 10%
and 35 ps of uncertainty in. ``make grade-worst-paths`` groups the worst
500 endpoints of each clock by the register groups at their ends, and
``make worst-paths`` does the same for release 1.2's placed design.

Synthesis at 1,000 ps gave 48,253 cells (47,633 at 875 MHz), 2.9% SLVT
(1.9%), and a starting utilization of 52.0% in the frozen outline
(``check-floorplan``: PASS, 16 chains of 840 to 841 flops). Placement holds
51,372 cells (50,383).

The worst setup slack at placement is -34.8 ps, TNS -79.9 ps, on four
endpoints of one class. Nothing else is under +20 ps::

     worst ps    <0   <50  ends cells  from -> to
        -34.8     4    12    64    31  u_regs.counter[][] -> u_regs.counter[][]
         20.4     0     1     1    34  u_cmdgen.drawn_count[] -> u_cmdgen.running
         27.7     0     2     3    17  u_checker.shadow_sig[] -> u_checker.shadow_distance[]
         33.9     0     1     1    17  u_cqmatch.free_quarter[] -> u_cmdgen.can_issue_write
         39.4     0     2     3    24  u_cqmatch.sel_id[] -> u_cqmatch.sel_id[]

The classes that the plan watches, at placement (ideal clocks) at both
grades and after routing at 1 GHz (the layout's timing with its own
extraction, propagated clocks):

==========================================  ==========  ==========  ==========
class                                       875 MHz     1 GHz       1 GHz
                                            placed      placed      routed
==========================================  ==========  ==========  ==========
event counters, 32-bit increment            +37.5       -34.8       +153.7
PRP adder (``queue_cid`` or ``cfg_data_     +144.9      +69.2       +176.9
base`` to ``main_prp1``)
tracker check and allocation                +180.2      +74.6       +190.4
(``cand_start`` to ``u_hazard``)
crossbar to the banks (``lookup_offset``    not listed  +111.8      not listed
to the SRAM enables)
clock-gate enables                          not listed  +118.7      +167.4
SRAM read side (bank outputs)               not listed  not listed  not listed
streaming ports                             +194.5      +130.8      +152.7
==========================================  ==========  ==========  ==========

"Not listed" means that the class has no endpoint among the 500 worst of
its clock; the 500th worst endpoint has +218.3 ps at 875 MHz placed, +147.7
ps at 1 GHz placed and +195.1 ps at 1 GHz routed. At placement the ports are timed against ideal clocks, so their
figures there say little. The PRP adder lost 75.7 ps of the 142.9 ps that
the period gave up, because synthesis built a faster adder at the shorter
period. The tracker's class moved by 105.6 ps, close to the period's loss.

The only failing class is the event counters of the register file: each
``counter[n]`` is a 32-bit counter whose increment synthesis builds as a
ripple of 27 cells at most, which the placement estimate times at 971 ps of
arrival against 936 ps of required time. It is not one of the plan's
classes, since it had 37.5 ps at placement at 875 MHz, and it met after the
clock-tree stage's setup repair, which works on every path under 110 ps.
Nothing was changed before the next stages, which ran on the same flow
(run 17): at routing the worst setup slack at SS is +133.6 ps
(``drawn_count`` to ``running``, 30 cells), and the counters keep +153.7
ps.

Not checked in this run: hold, which the placed design does not time, and
every figure of sign-off, which run 17 gives.
