Run 33: release 2.2 as a functional ECO, the two port faults and their mends
============================================================================

Simulation of release 2.1's RTL with the READY patch showed two faults at
the ports, both present in release 2.1 as well. The mends need registers
and gates that the 24 spare clusters cannot give after READY, so release
2.2 became a functional ECO of release 2.1 that adds cells (the plan's
section on the functional ECO). Run 33 is the set of bench and layout trials
in the working build folder, on commits 1a58ac8 to 6687ec6, that decided
the mends and the ECO stage. Each start database is release 2.1's, rebuilt
by make from an empty build folder, and its DEF equals run 28's (sha256
afe28739... at 875 MHz, 898d7de9... at 1 GHz).

The faults, before and after
----------------------------

ERRLOG_HI. The pop was requested by every ERRLOG_HI read and acted three
core edges after the read data were taken, on whatever record was oldest
then. The bench's ``errlog_pop`` test reads the log while a CQ entry with an
unknown ID is taken at every core edge from 12 before the read's data to 8
after, on an empty, a one-record and a full log, with CLEAR_ERRORS placed
around the read; each case runs once with ERRLOG_LO, which removes nothing,
and once with ERRLOG_HI. On the READY-only RTL::

    BENCH FAIL test=errlog_pop cycle 2663: log of 0, no clear, new record's CQ entry -4 edges
      from the read's data: ERRLOG_HI returned none and left none (0 dropped), where ERRLOG_LO
      left new (0 dropped)
    BENCH FAIL test=errlog_pop ...: log of 1, CLEAR_ERRORS at lead 14, new record's CQ entry -3
      edges from the read's data: ERRLOG_HI returned R0 and left none (0 dropped), where
      ERRLOG_LO left new (0 dropped)

The second line is the CLEAR_ERRORS case, started from a copy of the bench
at that point of the sweep. The mend loads the core flop that pops the log
on the control edge that takes the data, from the read's decode, the log's
level and CLEAR_ERRORS on that edge, so the pop acts on the next core edge
and only on the record returned. With it all 315 cases pass::

    new record returned and removed 50, empty log read as 0 with the new record kept 13,
    oldest returned before a clear that kept the new one 30

Read time-out. The scan expired an ID from ``rd_wait`` without regard to an
LBA of it whose last beat had been taken but not yet judged. The bench's
``read_timeout`` test (TIMEOUT 0, one read of two LBAs) takes the CQ entry at
six positions against the scan and the last beat of the last LBA at every
edge around the first delay at which the LBA is unexpected. On the
READY-only RTL::

    BENCH FAIL test=read_timeout cycle 8071: MISSING_READ for ID 0, whose LBAs all counted for
      the read (last beat 562 edges after its CQ entry)
    BENCH FAIL test=read_timeout ...: last beat 511 edges after the CQ entry, before two passes,
      gave 1 unexpected LBAs and 2 error records

The first mend held the scan's visit by a comparison of the visited ID with
the IDs of the held LBAs, on the expire path. Its boundaries fell exactly on
the visit edge at every position (514, 515, 641 and 769 edges after the CQ
entry), and it passed; its timing is below. The mend that stands registers
the hold for the ID that the scan visits next. The bench then found the
boundary one edge earlier: a last beat taken on the edge that begins the
expiring visit is not held (position 55, delay 513: last beat at edge 768,
expire at 769). The specification now states that edge, and the test passes
at the boundaries 568, 514, 515, 641, 768 and 513.

Every run of the ECO's design JSON passes on the mended RTL (12 runs, run 7
now also holding ``errlog_pop`` and ``read_timeout``); on the READY-only RTL
run 7 fails and the other 11 pass.

Taking the netlist into the layout
----------------------------------

The layout tool's netlist update keeps cells that compute the same function
and brings in the rest. Each trial below ran it on the 875 MHz start
database (about 10 s each).

==========================================  ===================================================
netlist given                               result of the update
==========================================  ===================================================
resynthesized patched RTL as it is          13,445 registers change kind (scan flops become
                                            plain ones), 14,784 cells go and 15,368 come
scan flops, chains and spares copied from   1,822 tie cells come for the test enables of the
the layout                                  inferred clock gates; 3,445 flop clock pins and
                                            419 gate enables move, since synthesis numbers
                                            its clock gates anew and the update pairs them by
                                            name
test enables on ``scan_en``, each gate      4 registers come and 1 goes, 85 cells come and 5
named after the layout's gate that clocks   go, 24 register inputs get another signal, 233
most of the same registers and macros       nets change pins
==========================================  ===================================================

The last form routed at once with no violation beyond the six at the SRAM
abutments that every release has. Sign-off's equiv check proves each
updated layout against the patched RTL (32 to 44 s).

Timing
------

Sign-off's slack check on the routed update (SS, functional mode), 875 MHz
unless named:

===============================================  ===========  ================================
form                                             setup        worst path
===============================================  ===========  ================================
hold flag compared on the expire path            +31.2 ps     ``scan_id[6]`` through the ID
                                                              compares to ``rd_wait[195]``
registered hold flag                             +120.7 ps    ``x_cid[1]`` to ``err_valid``
                                                              (14 loads on ``x_cid[1]``, 11
                                                              in release 2.1)
isolation buffers on the new loads (120)         +176.5 ps    ``free_cid[5]`` to ``next_id[3]``
1 GHz, isolation buffers (125)                   +126.8 ps    ``rd_tvalid`` to ``cur_tail``
1 GHz, new logic sized, start cells untouchable  +139.0 ps    ``drawn_count[0]`` to
                                                              ``limit_done``
875 MHz, the same                                +176.7 ps    as release 2.1
===============================================  ===========  ================================

Release 2.1 has +176.8 and +139.0 ps. Hold at FF in the functional mode is
+7.1 and +7.0 ps in the last two forms. The sizing resized three and four
new cells and added one buffer at 1 GHz; the placement estimate that it
works on reads the start paths up to 35 ps worse than sign-off, so the repair
is told to close the ends that it can reach.

That first form added 229 cells at 875 MHz (120 isolation buffers) and 242
at 1 GHz (125), removed 5 and 6, and hung the five new registers on leaves
of their own clock gates 0.4 to 11.3 um from the register whose leaf they
take. Not run in this run: sign-off's other checks and the own checks,
which are run 34's.

Review, and the forms after it
------------------------------

The changed sections of the plan and the specification went to a reviewer
who had no part in them (cases 64 to 69 of the design review). What
followed, in the order it was laid out:

* Second form. The pop is gated by the control reset, and its redundant
  CLEAR_ERRORS term goes. An expiring visit that finds an unjudged LBA of
  its ID leaves the read for one more pass, so that back-to-back LBAs of
  one ID cannot stop the scan. Waiting only at an expiring visit, read
  straight from the ID multiplexers, had given -99.7 ps at
  ``scan_wait[10]`` on the placement estimate. The isolation buffer now
  stands beside the net's driver, the repair may take buffers out, and the
  new logic is repaired for hold too. A start cell moved 54 nm in the
  repair's own legalization (sign-off's frozen check failed on
  ``_073441_``), so start cells now stay locked until the route and the
  stage's gate runs the frozen check as well.
* The bench (``errlog_cut``) found that the pop's reset gate sampled the
  reset before the data edge: a reset taken on that edge still popped an
  undelivered record. The pop now also reads the reset's next value.
* Third form. Leaving a read for one more pass changed the age and expire
  nets that fan out to the 256 IDs, so the update rebuilt their buffer
  trees (below). The visit waits again, with two flops: in its first cycle
  at an ID for any held LBA of it, later only while it would expire a read.
  The 1 GHz update also changed the kind of ``_068054_``, a layout cell
  whose name a resynthesized gate of another kind had; gates of the new
  netlist now carry a prefix. At 1 GHz the new hop from ``quarter[44]`` to
  ``scan_arrived`` missed hold by 9.6 ps, and scan hops are now isolated
  like the other new loads.

=============================================  ==============  ==============  ========================================
form                                           cells added,    setup at SS     worst path (hold at FF, where it fails)
                                               removed
=============================================  ==============  ==============  ========================================
first form (visit waits), isolation buffer     229, 5 /        +176.6 /        as release 2.1
placed by the tool                             242, 6          +139.0 ps
second form, isolation buffer placed by the    245, 14 /       +159.4 /        ``x_cid[1]`` to ``err_valid`` (14.1 fF
tool                                           240, 11         +124.0 ps       on the start net); 1 GHz: an isolation
                                                                               buffer and a new OR3 on the expire gating
second form, buffer beside the driver, with    284, 25 /       +148.6 /        ``scan_id[1]`` to ``rd_wait[16]``; 1 GHz:
the pop's next-value gate                      772, 167        +108.7 ps       ``sel_id[6]`` to ``free_is_read``
third form, scan hops not isolated             245, 5 /        +176.6 /        1 GHz hold -9.6 ps, ``quarter[44]`` to
                                               267, 8          +136.7 ps       ``scan_arrived``
third form, scan hops isolated                 253, 5 /        +176.6 /        hold +7.1 and +7.0 ps
                                               274, 8          +136.5 ps
=============================================  ==============  ==============  ========================================

Every run of the ECO's design JSON passes on the third form (13 runs, with
``errlog_cut`` in a run of its own). On the second form ``errlog_cut`` and
``timeout_stream`` fail::

    BENCH FAIL test=errlog_cut cycle 825: ERRLOG_HI read of a log of 1 with its data due at 800,
      control reset taken at 798: ERRLOG_LEVEL 0x00000000, expected 1 records and 0 dropped
    BENCH FAIL test=timeout_stream cycle 1263: read ID 0 not timed out 834 edges after its CQ
      entry, while ID 255 streamed one-beat LBAs (OUTSTANDING 0x00000001)

The first line is the form with the reset gate alone; the second is the
first form, whose every visit waited. The seven new registers of the third
form hang on leaves of their own clock gates 0.3 to 11.3 um from the
register whose leaf they take.

.. image:: nvme_qex_eco2_functional.png
   :width: 300

The 875 MHz layout of the third form (``make eco2-image``, the layout that
run 34 signs off): the nets of the added cells, from the register file at
the top to the checker and the completion matcher in the middle;
``nvme_qex_1g_eco2_functional.png`` is the 1 GHz grade's.
