Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below came with a
failing case, and the plan was corrected for each. A second review of the
plan added cases 10 to 14. Cases 15 to 21 came later, from sign-off runs, a
random-start probe, the ordering model, the mutant check, a reading of the
release 1.0 hand-off and the hold account of release 1.1, and are kept here
with the same columns. Cases 22 to 35 come from the review of the ECO of
release 1.3 (the CHECK register), by a reviewer who saw only the changed
sections of the interface specification and the ECO method, before the RTL
patch was written. Cases 36 to 49 come from the review of the plan's
section on the 1 GHz speed grade, by a reviewer who saw only the
requirements and that section, before the grade was laid out. Cases 50
and 51 come from the review of revision B's plan, and cases 52 to 59 from a
second reviewer who saw only the requirements and the plan's section on
revision B, after the placed trials and before the spare cells were laid
out. Cases 60 to 63 come from the review of the plan's section on the
metal-only ECO of release 2.2 (the READY interrupt), by a reviewer who saw
only the requirements and that section, before the patches were written.
Cases 64 to 69 come from the review of the plan's section on the functional
ECO of release 2.2 and the changed specification, by a reviewer who saw only
the requirements, the plan and the specification, after the first form of
the change was laid out. The last column names the bench run, model check or flow run in this repository
that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The control clock's phase followed the release of the core reset
       through a synchronizer, so a neighbour running its own 437.5 MHz clock
       could be one core cycle off. A 1,140 ps input then arrived 3 ps before
       the capture edge. A core reset alone stretched one control period and
       lost an accepted AXI4-Lite read.
     - high
     - ``ctl_phase`` shows the phase at the north edge. The divider phase
       restarts only when both resets are asserted, and a reset of one domain
       alone never moves it.
     - bench ``test=reset_core`` (phase checked against ``ctl_phase`` during
       AXI4-Lite traffic); sign-off timing of ``s_axil_*`` and ``ctl_phase``
   * - 2
     - A read stored version r and a later overlapping write took r+1. Once
       the write completed, r+1 lay outside the raced window [r, r+1), and
       the read's older data were flagged. After 2^14 writes during one read
       the window was empty.
     - high
     - The counter holds the next version, and a read stores it. An LBA is
       raced when the tracker covers it or when (shadow - read) mod 2^14 <
       (counter - read) mod 2^14. Four counts of outstanding reads, by the
       top two version bits, stall writes before the counter enters a quarter
       with an outstanding read.
     - ordering models; bench ``test=raced``
   * - 3
     - Writes to LBAs 100-101 and 102-103 share shadow word 25. Their
       completions one cycle apart read the word before either wrote it back,
       and the second write-back restored the first's old lanes. A third
       completion read a bank in the cycle in which it was written.
     - high
     - Each shadow read is compared with the words in the read-modify-write
       stages and takes the merged word. A bank is not read while it is
       written, and the release follows the write-back.
     - pipeline model; bench ``test=ordering``
   * - 4
     - With 8,750 cycles of write latency and 23 writes outstanding, every
       hazard stall blocked all issue for half a latency, and the rate fell
       to about 11 bytes per cycle with half the tracker free.
     - high
     - Holding slots with conflict masks. Commands that overlap nothing go
       ahead, and a held command issues when its masks clear. ID and version
       are taken at issue.
     - bench ``test=workload`` (about 40 writes and deallocates outstanding)
   * - 5
     - With all 256 IDs in use, a repeated CQ entry for ID 9 released the
       tracker entry of a new write that had reused ID 9, leaving its range
       unprotected.
     - medium
     - An outstanding bit per ID is tested and cleared when the CQ entry is
       registered. Duplicates and unknown IDs are logged and dropped. Tracker
       entries are released by the index stored in the command table.
     - bench ``test=errors`` and ``test=ids``
   * - 6
     - The reset synchronizer delayed reset by two to three cycles, and an
       AXI4-Lite read accepted in that gap was lost. TVALID stayed high in
       reset.
     - medium
     - Every port's valid and ready are gated by the domain's reset, which is
       taken at a defined clock edge. Case 12 below moved that edge.
     - bench ``test=reset_core``, ``test=reset_ctl``, ``test=reset_both``
   * - 7
     - 962 west-edge pins at one per fourth M4 track need 184.7 um. A
       synthesis 6% smaller than planned gives a shorter edge, and the pins
       no longer fit.
     - medium
     - One pin per third M4 track (138.5 um), with the zones placed from the
       frozen outline.
     - floorplan check in CI (pin sides, layers and spacing)
   * - 8
     - The placed-cell estimate counted about 970 input ports instead of 378,
       and scan cells that ASAP7 does not add. At 64 entries the count lands
       at 46,000 to 47,000.
     - low
     - Estimate corrected to about 44,000 at 48 entries, counted at the first
       synthesis, nothing padded.
     - run records of the first synthesis and placement
   * - 9
     - In one orientation, VDD at the top of one SRAM sits 0.048 um from VSS
       at the bottom of the next over 16.6 um, against 0.072 um for wide M4.
     - low
     - Orientations alternate in each column, R0 and MX in the east column,
       MY and R180 in the west column.
     - floorplan check of orientations; sign-off routing and DRC
   * - 10
     - A read's ID was freed at its CQ entry while its data still waited at
       ``rd_``. The ID was reissued to a newer read, and the late data were
       judged against the new read's version and flagged. A good read with an
       LBA missing was never reported.
     - high
     - A read's ID is freed only when its CQ entry and all its LBAs are in,
       or when the read data time-out fires, which logs MISSING_READ for a
       good read.
     - bench ``test=errors`` (missing and late data); ordering model
   * - 11
     - Eight holding slots hold on average 15 commands at 63 outstanding
       16-LBA writes, so the generator stalls well before the tracker fills.
     - high
     - Holding slots sized for one fewer outstanding 16-LBA writes than
       tracker entries: 12 slots at the 32 entries finally chosen, timed in
       the hazard loop.
     - bench ``test=hazards`` (deep workload near a full tracker)
   * - 12
     - An asynchronously asserted reset reached synchronous flops and port
       gates inside their setup window. Core flops could go metastable and
       feed the control domain, and the PCIe controller could see
       ``sq_valid`` change mid-cycle.
     - high
     - Each synchronizer is followed by two plain flops on the same clock,
       and only they drive resets, port gates and the divider.
     - bench reset runs; sign-off crossings check
   * - 13
     - During a joint reset the control clock was stopped, so the control
       registers, which have synchronous resets, were never cleared, and
       ``irq`` could stay high.
     - medium
     - The control clock keeps running in every reset. Only its phase
       restarts in a joint reset, and the minimum reset length covers the
       control domain's synchronizer.
     - bench ``test=reset_both`` (from a random start in four-state
       simulation)
   * - 14
     - After a core reset alone, the device's old completions matched
       reissued IDs and released new writes early.
     - medium
     - After a core reset the generator stays stopped, and CQ entries and
       read data are discarded until software writes START. The device's
       queues must be reset before that START.
     - bench ``test=reset_core``
   * - 15
     - The layout timed port hold at FF against a reference register that
       it chose over both corners and before any parasitics were read. Its
       clock came 10 ps later at FF than the register that sign-off's
       fast-corner run takes, so the ECO session read 9.8 ps more hold slack
       than sign-off on the worst 100 endpoints, and padded every end under
       10 ps to reach +2.9 ps at sign-off.
     - medium
     - The layout chooses the reference register as a session of the fast
       corner alone does, once its parasitics are read, and repairs hold to
       6 ps in every stage. Sign-off hold at FF is +8.0 ps in both modes with
       1,472 ECO cells.
     - ``make hold-correlation`` (within 1 ps on the worst 100 endpoints of
       each mode); runs 06 and 07
   * - 16
     - From a random start state, the tracker, generator, shadow and
       completion matcher assertions fired in the first cycles, before any
       reset had acted, on state that the specification leaves open.
     - low
     - Each assertion waits until its domain's synchronized reset has acted.
       The netlist is unchanged.
     - ``make bench-random-starts`` (three reset tests from 10 random seeds,
       all ones and all zeros, in CI)
   * - 17
     - The pipeline ordering model stalled ``cq_ready`` on a shadow bank
       conflict, while the RTL withdraws the update and retries it, so the
       retry was not model-checked.
     - medium
     - The pipeline model now follows the RTL: the shadow refuses an update
       in the RTL's two cases, the refused ID waits in the retry map, and the
       retry reads the table word and status again once no CQ entry holds
       port 0. It found no fault in the RTL. Every rule that it turned off
       gave a counterexample, and each became a bench case. The specification
       gives the retry's release latency.
     - ``make model`` (runs ``pipeline-words``, ``pipeline-banks``,
       ``pipeline-retry``, ``pipeline-drain``); bench ``test=ordering``
   * - 18
     - Mutant 22 of the default draw moves every access of shadow bank 2,
       the clearing sweep aside, from row r to row r ^ 4. The sweep writes
       every row first, so no port can tell the mutant from the design, and
       it survives every run.
     - low
     - None in the design. The bench adds a read-back over rows 0, 16, ...
       240 of every bank with corrupted data that must be logged, so that
       every row bit of every bank is written and read both set and clear.
       The mutant stays a listed survivor (29 of 30 caught).
     - bench ``test=ordering``; mutant check, run 07
   * - 19
     - In release 1.0 the pins of each zone followed their names as text
       (``sq_data[0]``, ``sq_data[100]``, ``sq_data[101]``, ...), and the
       integration notes asked the controller to follow that order. At the
       chip the 512-bit SQ bus and both 128-bit data buses would have crossed
       over themselves in the gap to the controller, on M1 to M7 only.
     - high
     - Every bus stands in bit order along its edge from bit 0 at the south
       (west edge) or west (north edge) end, handshake before bit 0, TUSER
       after TDATA, zones unchanged. The floorplan script sorts each bus by
       its numeric index.
     - floorplan check (CI, placed DEF) and ``handoff-check-abstract`` (LEF),
       both seen to fail on a copy with ``wd_tdata[7]`` and ``wd_tdata[8]``
       swapped (``make checks-fail-demo``); run 10
   * - 20
     - In release 1.1, 6,754 of the 59,207 cells were hold cells, paid for at
       every corner and in each of the tester's four copies. 3,986 sat on
       scan hops, every one of them a hop between two leaves of the clock
       tree (no hop within a leaf needed one); 1,903 were needed in neither
       mode, 1,026 of the ECO's 1,299 among them; the kit's delay cells were
       barred, so every path was padded with buffers.
     - medium
     - The chains are stitched again after the tree, by leaf and in falling
       order of clock arrival. Hold repair may use the delay cells, and each
       round repairs only the ends that miss its margin. Release 1.2 has
       1,869 hold cells.
     - ``make hold-account`` (by stage, mode, path class and skew);
       ``make cell-count``; run 12
   * - 21
     - On the release 1.1 layout, the layout's session chose another port
       reference register than sign-off's (0.03 ps apart in mean clock
       arrival, 0.9 ps in early arrival at FF), read the ``s_axil_wdata``
       inputs 0.95 ps better than sign-off in scan shift, and ``make
       hold-correlation`` failed there.
     - low
     - Layout repairs every input for 2 ps more hold than the budgets ask,
       and its mean clock arrival leaves out the SRAMs as sign-off's does.
       The sign-off modes are unchanged.
     - ``make hold-correlation`` (within 1 ps on the worst 100 endpoints of
       each mode); run 12
   * - 22
     - The block deallocates with Write Zeroes and Deallocate set, which
       the NVM Command Set Specification requires to read back as zeros
       whatever DLFEAT reports. Text that told software to set CHECK from
       DLFEAT would have flagged every deallocated LBA of a conforming
       drive that reports FFh, and left a drive that returns garbage
       unchecked.
     - high
     - The interface specification keeps 00h as the value of a conforming
       drive and the reset value, and gives CHECK as the setting for
       drives that read back FFh or nothing defined once they deallocate.
       Sending deallocates as Dataset Management, which would test DLFEAT
       itself, is an architecture change outside this ECO.
     - interface specification (Submission queue entries, Registers)
   * - 23
     - With one copy of the setting read two stages after it is loaded, a
       CHECK write between two back-to-back LBAs could judge the last
       beat of the first under the second's value: a failing LBA could
       pass, or a record could name a beat that neither value fails.
     - high
     - The two core flops load as an LBA's first beat enters the beat
       stage, and the compare and the outcome are combinational on that
       stage's registers, so the last beat of the first LBA is judged and
       registered at the edge that loads the second LBA's value. An
       assertion holds the flops at every other edge.
     - assertion ``a_dealloc_held``; bench ``check_write`` (first beats
       from three edges before to two after the write response, and 95
       writes in a stream of reads), ``check_reset``
   * - 24
     - If DEALLOC_READ 2 or 3 changed only the outcome, a deallocated LBA
       with bad data would still be logged as NOT_ZERO and counted bad.
     - high
     - A deallocated LBA under 2 or 3 is not compared: it counts as
       unchecked, so it is neither compared nor bad, and writes no
       record. The error-log write enable and the outcome flops are among
       the changed cones.
     - bench ``dealloc_read`` (values 2 and 3 against zeros, ones and
       other data: LBAS_UNWRITTEN only, no record)
   * - 25
     - A cone walk that stops at a net with the same random-vector
       signature can take a near-constant net, such as the 128-input AND
       of a beat, for a tie cell or another rare net, and the fault would
       show only at the final equivalence proof.
     - high
     - The signatures use biased vectors and a word slice, in which each
       bus is drawn all zeros, all ones or uniform, as well as uniform
       ones, never stop at a tie or constant net, and the patched routed
       netlist is
       proved equal to the resynthesized netlist by the equivalence
       checker straight after the patch stage, before placement and
       routing.
     - ECO patch stage and its equivalence proof against the patched RTL
       (``1_patch.proved``); sign-off ``equiv``. A first vector set
       without the word slice missed two changed points (``fail_seen``
       and the clock gate of ``fail_beat``), which a register-by-register
       proof showed; the word slice now finds them.
   * - 26
     - The first text sampled CHECK at the compare stage and the method
       at the beat stage, and the port rule held only if CHECK changes no
       later than the write response and a beat leaves the buffer at
       least one edge after it is taken.
     - medium
     - The specification gives only the port rule: an LBA is judged under
       one of the values that CHECK holds from the edge that takes its
       first beat to the edge that takes its last. CHECK changes at the
       edge at which ``s_axil_bvalid`` rises, and the beat buffer is
       registered.
     - bench ``check_write`` (first beats from three edges before to two
       after the edge at which ``s_axil_bvalid`` rises)
   * - 27
     - The first rule for a CHECK write had no end, so it clashed with
       ``ctl_rst_n``, and the advice to write CHECK before START fails
       after a STOP with reads outstanding.
     - medium
     - The rule above covers both events, and the advice is to write
       CHECK while IDLE is set.
     - bench ``check_write``, ``check_reset`` (the pin falling at both
       clock phases, first beats up to the sixth core edge after it)
   * - 28
     - New flops on an existing clock leaf change the leaf's load and
       wire, and so the clock arrival of its other sinks, with hold at FF
       only 2 ps above the ECO's 5 ps target.
     - medium
     - Repair after routing uses sign-off's own parasitics and repairs
       every end below 6 ps of hold in the layout's constraints, not only
       the ends of new cells; start ends are at 7 ps or more before the
       patch.
     - ECO repair stage; sign-off ``slack``, goals on hold at FF in both
       modes
   * - 29
     - A new flop put behind its group's clock gate would not clear in a
       core reset if that gate were closed then.
     - medium
     - Each new flop takes a leaf of the clock that its register hangs on
       in the resynthesized netlist: the two core flops an ungated core
       leaf, CHECK a control leaf behind the divider gate. No clock gate
       is added or changed.
     - ECO scan stage; sign-off ``equiv`` and ``frozen``
   * - 30
     - A chain chosen only for its length can take a new flop into a hop
       between two clock trees, whose arrivals differ by tens of
       picoseconds, and an inverting chain changes polarity after an
       insertion.
     - medium
     - A new flop joins one of the shortest chains, between two flops on
       its own clock leaf. The scan shift check traces the chains and
       their polarity from the final netlist, so nothing is stale.
     - ECO scan stage (chains within one flop); ``check-scan-shift`` on
       the ECO layout
   * - 31
     - The frozen table forbade removing the dead gates that the patch
       sweeps, and a filled database has no free site for a new cell.
     - medium
     - Removed gates and new flops stand under the frozen table's
       exceptions. Fill comes out before the new cells are legalized and
       goes back at the end.
     - sign-off ``frozen``
   * - 32
     - An estimate of the copied cones alone leaves out repair buffers
       and hold cells on the new short paths, so twice the estimate can
       be exceeded.
     - medium
     - The written estimate adds an allowance for repair and hold cells
       to the cones.
     - ECO record (estimate against count); goal on ``cells_added``
   * - 33
     - Routing only the touched nets, in the block's most crowded region,
       can leave opens or antenna violations.
     - medium
     - The route stage fails on any net without wires and on any router
       violation, and sign-off's ``antenna`` and ``routing`` checks run
       on the ECO layout.
     - ECO route stages; sign-off ``routing``, ``antenna``
   * - 34
     - Under DEALLOC_READ 1 an all-00h LBA is logged as NOT_ZERO, whose
       name and record detail the text did not define for that case.
     - low
     - NOT_ZERO keeps its code and record: a deallocated LBA that differs
       from DEALLOC_READ's value, with the first failing beat as detail.
     - interface specification (Error log); bench ``dealloc_read``
       (the record's detail under values 0 and 1)
   * - 35
     - The planned bench left out unaligned 0x055, strobes 0000 and 1110,
       a read response check, a core reset alone with CHECK set, an
       access in the first cycle after a control reset, and a CHECK write
       at an LBA boundary.
     - low
     - Added to the patched bench.
     - bench ``check_regs`` (all 16 strobe patterns, 0x054 to 0x058),
       ``check_reset`` (first control cycle after the reset, core reset
       alone), ``check_write``
   * - 36
     - The IR estimate scaled the drop by the whole block's power
       (x1.10), but the cells' current rises by about 1.145 while the
       SRAMs' fixed 1.5 mW does not, so the bound is 2.75 x 1.145 =
       3.15%, not 3.03%, and a cell-only region at 2.62% today could
       become the worst point.
     - high
     - The plan gives about 3.03% and up to 3.14%, with the SRAMs counted
       as sign-off counts them (their view's clock energy rises too). The
       grade's first layout is measured before the grid is changed.
     - sign-off ``ir`` on the grade's layout (run 17)
   * - 37
     - The M6 and M7 headroom under the 20% track limit (+6% and +12%
       metal) may recover less than the 4.8% of drop that 3.15% needs,
       since the drop at an SRAM pin runs mostly through M4 and M5.
     - medium
     - The plan names M5 over the SRAMs, which has no limit of its own,
       as the lever, and the grid is changed only on a measured drop.
     - sign-off ``ir``; ``check-track-share`` (run 17)
   * - 38
     - The plan did not say at which corner the IR figure is judged, and
       the SRAM's fixed power draws 11% more current at 0.63 V.
     - low
     - Sign-off judges static IR at its default corner (TT, 0.7 V) at
       both grades, since the limits set no corner. The plan says so, and
       no IR figure at SS is claimed.
     - plan (Speed grade at 1 GHz); README, open items
   * - 39
     - A combinational path from a streaming input to a streaming output
       would keep 1,000 - 460 - 400 - 35 = 105 ps, less than an input
       buffer and a port buffer take at SS, and one from AXI4-Lite to
       AXI4-Lite -315 ps.
     - high
     - Every port is registered inside the block (microarchitecture
       notes), so no such path exists. The plan states the two budgets.
     - sign-off ``constrained`` and ``slack`` (no unconstrained or
       failing port path, run 17)
   * - 40
     - Insertion delay does take slack from a clock gate's enable, whose
       check is at the gate's clock pin upstream of the leaves, and OCV
       on the tree's split costs about 25 ps, so the tracker keeps about
       867 ps, not 919 ps.
     - medium
     - The plan's insertion paragraph is corrected, and clock-gate
       enables are a class to watch. Sign-off times every gate's enable.
     - ``make grade-worst-paths`` (classes that end at a clock gate, run
       16); sign-off ``slack`` (run 17)
   * - 41
     - The SLVT limit of 35% was not addressed, although setup repair at
       the shorter period swaps more cells to SLVT.
     - medium
     - The plan gives the share at each grade.
     - ``check-slvt`` on the grade's layout (run 17)
   * - 42
     - The outline is frozen while the grade is synthesized again, so its
       starting utilization may move away from 52%.
     - medium
     - The grade's placed design is held to 52% by the floorplan check,
       like the 875 MHz grade's.
     - ``check-floorplan`` and CI's floorplan check on the grade (runs 16
       and 17)
   * - 43
     - Hold was claimed to be as at 875 MHz, but the grade is laid out
       again with more SLVT (faster clock-to-output at FF), and every
       SRAM input needs about 50 ps of hold.
     - medium
     - Hold is closed again on the grade's layout with the same margins
       (6 ps in layout, 7 ps in the sign-off ECO, 5 ps at sign-off), and
       its hold cells are counted.
     - goals ``hold_slack_func_FF_ns`` and
       ``hold_slack_scan_shift_FF_ns`` of the grade's configuration;
       ``make grade-cell-count`` (run 17)
   * - 44
     - The plan said that +145.3 ps was less than the 142.9 ps that the
       period loses (it is 2.4 ps more), and the argument covered the
       core clock only, while control-clock paths lose 285.7 ps.
     - low
     - Reworded, with the control clock's paths named.
     - plan (Speed grade at 1 GHz)
   * - 45
     - The SRAM's view is typical-only (clock-to-output 218 ps, 240 ps
       with the 10% derate), so SRAM paths rest on an estimate, and the
       read side of the banks was not among the watched classes.
     - medium
     - SRAM read paths are a class to watch, and the figures through the
       SRAMs are marked as estimates.
     - ``worst-paths`` (runs 16 and 17); README, open items
   * - 46
     - A generated clock declared with -divide_by 2 would time the
       control clock's pulse as 1,000 ps high rather than 500 ps.
     - low
     - The SDC declares ctl_clk by its edges {1 2 5}, which gives 500 ps
       high at 1 GHz.
     - sign-off ``clocks`` and ``sdc`` (run 17)
   * - 47
     - The power estimate is a floor, since resynthesis at 1,000 ps also
       upsizes, and most of the 1.23 mW of leakage may not be the cells'.
     - low
     - The plan's estimate counts the SRAMs as sign-off does (1.5 mW and
       their view), 53.3 mW or more. ``make leakage`` gives the cells' and
       the SRAMs' leakage apart.
     - sign-off ``power`` (run 17); ``make grade-leakage``
   * - 48
     - The nearest streaming port paths are the ready fan-out
       (``sq_ready`` to about 500 enables) and ready outputs computed
       from FIFO state, with margins of 35 to 150 ps by estimate, not
       first-stage paths.
     - medium
     - Port classes are read at each stage.
     - ``worst-paths`` port classes; sign-off ``slack`` (run 17)
   * - 49
     - The reset bound should read one core cycle, and ``ctl_phase`` was
       missing from the table of budgets.
     - low
     - Corrected.
     - plan (Speed grade at 1 GHz)
   * - 50
     - Behind the gate an idle bank gets no clock edge, so its read data
       stay valid instead of unknown, and logic that takes them a cycle
       late passes. A copy whose gate enable is tied high is release 1.3's
       clocking, passes the bench and gives back up to 2.69 mW a bank.
     - medium
     - The wrapper turns its read data unknown outside the cycle after an
       enabled edge and asserts that the macro's clock rises only with the
       chip enable or the scan enable high. Each SRAM's enabled share is
       counted on the workload run and held to the plan's table.
     - ``make sram-checks-fail`` (gate tied open, late read, wrong share
       table); ``make sram-shares``; sign-off ``power`` (run 22)
   * - 51
     - A spare flop outside the chains with only D, clock and output can
       only add unscanned state: no metal change gives it SI and SE, and
       the shift simulation walks only the chains.
     - medium
     - Spare flops are the chains' own scan flop, with D, SI, SE and clock
       tied through the cluster's tie cell. A change that uses one stitches
       it into the nearest of the shortest chains and runs the shift
       simulation again.
     - spare report of the place stage; ``check-scan-shift`` and
       ``check-floorplan`` (run 22)
   * - 52
     - The drop is judged with each SRAM at 1.5 mW plus its view's power,
       not at the specification's 1.5 mW alone.
     - high
     - Not changed. Sign-off adds the specification's 1.5 mW to the view's
       own power, which is the harder case. After gating a bank carries
       1.67 mW, within 0.18 mW of the specification's figure.
     - sign-off ``ir`` at SS (run 22)
   * - 53
     - The plan's drop range of 1.4% to 2.0% is no bound: with the cells
       nearly unchanged, a point where the banks carry less than a fifth of
       the drop (a third at 1 GHz) still breaks 3%.
     - high
     - The plan gives the range as 0.39 to 1.03 of the old drop and lets
       the first layout of each grade decide before the grid is changed.
     - sign-off ``ir`` at SS (run 21): 1.36% and 1.45% at 875 MHz
   * - 54
     - No check sees a gate left open in the netlist. The chip enable still
       blocks every access, so the ports, the bench, equivalence and the
       share table all pass, and only power rises.
     - medium
     - ``check-sram-gates`` traces each SRAM's clock pin in the final
       netlist to a gate of its own, enabled by that SRAM's chip enable and
       opened by ``scan_en``.
     - ``check-sram-gates``; its bad input in ``checks-fail-demo``
   * - 55
     - Unknown read data in a four-state simulator can take the else branch
       of a compare, so a late capture may log no error.
     - medium
     - Not changed in the RTL. The bench runs in Verilator, where an
       assigned unknown becomes a fixed random value for the run
       (``--x-assign unique``), so a late capture reads a wrong word. The
       late-read copy fails the bench. In a four-state run (release 2.1)
       it fails too, at cycle 502, because the register read checks
       ``$isunknown``; without the unknown select the workload run passes
       and six other runs fail.
     - ``make sram-checks-fail``, ``make sram-checks-four-state`` (run 27)
   * - 56
     - The power workload's activity would rest on unknown read data.
     - medium
     - Not changed. Sign-off takes the activity from the final netlist,
       which holds no unknown select (synthesis drops it), so the power
       figures do not rest on it.
     - sign-off ``power`` (run 22)
   * - 57
     - Spare flops outside the chains break full scan, and spare cells
       serve no function.
     - medium
     - Not changed. Revision B asks for spares for metal-only changes after
       release. They are counted apart, outside the chains until used, and
       the shift simulation lists them.
     - ``check-scan-shift``; ``make cell-count`` (run 22)
   * - 58
     - Nothing checks that a later metal-only change leaves the base layers
       alone.
     - medium
     - A metal-only change is an ECO with a sign-off configuration of its
       own, whose ``[frozen]`` table keeps ``base_layers`` (the same cells
       in the same places) and lists the spares it uses.
     - the ECO's own configuration, when one is made
   * - 59
     - "The nearest chain that is one flop short" has no answer when every
       chain has the same length.
     - low
     - The plan now takes the nearest of the shortest chains, any chain
       where all are equal.
     - plan (Revision B)
   * - 60
     - START whose pulse reaches the core in the first cycle with CLEARING
       low is taken and clears READY; a READY set a cycle after CLEARING
       falls would then rise again while RUNNING, and stay with ``irq``
       high through the run, since START is ignored while RUNNING.
     - high
     - READY is set on the edge on which CLEARING falls, from the sweep's
       last cycle (CLEARING high, its next value low), so it reads 1 in the
       first cycle with CLEARING low, and a clear wins over a set on the
       same edge. No third flop is needed.
     - bench ``test=ready_start`` (run ``reset_both,ready_start``): START
       written in each control cycle around the set, after a 4-cycle reset
       and one of the minimum length, READY and ``irq`` low through the run
       when START is taken; model vectors ``ready.hex``
   * - 61
     - A core reset longer than the sweep: the sweep ends under the reset,
       the one-cycle set falls inside the reset's clear, and READY stays 0
       after the release, so software that waits for it after power-on
       waits for ever.
     - high
     - READY also sets on the first edge after the core reset's release
       when the sweep has already ended, from the sweep's delayed copy of
       the reset.
     - bench ``test=reset_core`` (resets of 4 to 400 cycles, the minimum
       length among them, READY set once after each) and ``test=reset_both``,
       also from random start states (``make bench-random-starts``)
   * - 62
     - READY has no acknowledge, so a handler that reads IRQ_STATUS and
       returns is entered again at once while READY stays set.
     - medium
     - The handler masks READY by writing 0 to IRQ_ENABLE bit 3, as for bit
       1, and the specification says so. No write-to-clear, to keep the
       change within the spares.
     - bench ``test=ready`` (run ``ready,errors,dealloc_read``): enable,
       ``irq`` high, mask, ``irq`` low in the next control cycle with READY
       still set; byte strobes on bit 3
   * - 63
     - ``irq`` held through a reset of both domains, if the divider stopped
       ``ctl_clk`` while both resets are asserted.
     - low
     - None: the divider's phase toggles through every reset, so the control
       domain is clocked while it is cleared, and ``irq`` is gated by the
       control reset once that is taken.
     - bench ``test=reset_both``: both resets with READY enabled and ``irq``
       high, ``irq`` low from the cycle in which the control reset is taken
   * - 64
     - The ECO stage repairs the new logic for setup only. A new register's
       scan hop from its anchor is a bare new net on the anchor's output,
       which nothing can slow, and can run from an early leaf to a later one.
     - high
     - Every new load on a start net, scan hops included, gets a buffer
       beside the net's driver, and the new logic is repaired for hold at
       the flow's 7 ps margin with start cells and nets untouchable. At
       1 GHz the hop from ``quarter[44]`` to ``scan_arrived`` had -9.6 ps
       before the hop was buffered.
     - sign-off hold at FF in both modes on both ECO layouts and the scan
       shift simulation (run 34); run 33
   * - 65
     - The time-out's hold does not pin down its edge. A visit that waits for
       error records, or an LBA of the ID that ends during a hold, counts an
       LBA that the text calls unexpected, and 1-beat LBAs of one ID sent
       back to back stop every time-out.
     - medium
     - The specification counts the edge from the cycle in which the visit
       is made, after every wait. The visit waits in its first cycle at an
       ID for any held LBA of it, and after that only while it would expire
       a read, from a registered term, so LBAs of an ID without a waiting
       read hold the scan one cycle at most. The one remaining hold (LBAs of
       the read being timed out with no gap between their judgements) is
       stated; 32-beat LBAs never give it.
     - bench ``test=timeout_wait`` (record waits across the time-out edge,
       last beats around it at TIMEOUT 0 and 1) and ``test=timeout_stream`` (1-beat LBAs of another ID streamed
       across three passes, fails on the first form), run 7
   * - 66
     - CLEAR_ERRORS and the pop act on one core edge: the pop's CLEAR term
       looked at the wrong edge, and no row of the specification covers the
       pair.
     - medium
     - The log's clear wins over a pop on the same edge and keeps that
       edge's records, so nothing more is removed; the CLEAR term was
       redundant, since a clear acts between control edges, and is gone.
       The specification has the row.
     - bench ``test=errlog_edges`` (a clear on the pop's edge and one
       control cycle either side, new records around it), run 7
   * - 67
     - A control reset taken on the read's data edge holds ``s_axil_rvalid``
       low, but the pop still removes the record, which is lost uncounted.
     - medium
     - The pop is loaded only when neither the control reset nor its next
       value is set. The reviewer's case, a reset taken before the data
       edge, was mended first; the bench then found the reset taken on the
       edge itself.
     - bench ``test=errlog_cut`` (a control reset taken on each edge around
       the data edge, run ``regs,check_regs,errlog_cut``); fails on both
       earlier forms
   * - 68
     - A full log: a record arriving on the data edge is dropped, although
       the text said that such a record stays and that the pop frees room.
     - low
     - The specification says that the read never removes such a record,
       that one on the data edge meets a full log and one on the pop's edge
       takes the freed slot.
     - bench ``test=errlog_edges`` (full log, a CQ, fetch or read-data
       record at every edge from 12 or 40 before the data edge to 8 after)
   * - 69
     - A read's ID is freed when its last LBA is judged, not when its last
       beat is taken, so OUTSTANDING and the next ID differ from the text in
       between.
     - low
     - The specification frees the ID once every LBA has arrived and been
       judged, which follows the last beat by the beat buffer and the
       look-up.
     - bench ``test=read_timeout``: OUTSTANDING read with its data edge
       from 6 before to 30 after the later of the CQ entry and the last
       beat, in both orders (order only, since no cycle bound is specified)
