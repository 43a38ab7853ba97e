Interface specification
=======================

``nvme_qex`` drives one NVMe submission queue and one completion queue of a
device under test. It generates random read, write and deallocate commands
inside an 8,192-LBA test window, supplies the data of every write, checks the
data of every read against the last acknowledged write, and matches
completions to the commands it issued. This document gives everything that
can be seen at the ports and registers. It is written to be verified from.

All streaming ports are valid/ready ports in the AXI4-Stream sense: a
transfer happens at a rising edge of ``clk`` where valid and ready are both
high. A source that raises valid holds it, and the data, until the transfer.

Clocks
------

=============  ===========  =================================================
clock          frequency    source
=============  ===========  =================================================
``core_clk``   875 MHz      port ``clk``
``ctl_clk``    437.5 MHz    ``core_clk`` gated on every second cycle inside
                            the block (25% duty), synchronous to ``core_clk``
=============  ===========  =================================================

Every port belongs to ``core_clk`` except the AXI4-Lite port and ``irq``,
which belong to ``ctl_clk``. A ``ctl_clk`` rising edge falls on every second
``core_clk`` rising edge. ``ctl_phase`` is high in exactly the core cycles
that end on a ``ctl_clk`` rising edge, so that the AXI4-Lite master can run
in step with the block. The phase is fixed by the end of the last joint reset
(both resets asserted together), and a reset of one domain alone never
moves it.

Ports
-----

West edge, ``core_clk``:

================  =====  =====  ==============================================
port              dir    width  content
================  =====  =====  ==============================================
``sq_valid``      out    1      SQ entry valid
``sq_data``       out    512    one 64-byte SQ entry (format below)
``sq_ready``      in     1      the device takes the entry
``cq_valid``      in     1      CQ entry valid
``cq_data``       in     128    one 16-byte CQ entry (format below)
``cq_ready``      out    1      the block takes the entry
``fr_valid``      in     1      fetch request valid
``fr_cid``        in     8      command ID of a write
``fr_idx``        in     4      LBA index inside that write (0 = first LBA)
``fr_ready``      out    1      the block takes the request
``wd_tvalid``     out    1      write data beat valid
``wd_tdata``      out    128    16 bytes of write data
``wd_tlast``      out    1      last beat of an LBA (beat 31)
``wd_tuser``      out    21     {window offset[12:0], command ID[7:0]}
``wd_tready``     in     1      the device takes the beat
``rd_tvalid``     in     1      read data beat valid
``rd_tdata``      in     128    16 bytes of read data
``rd_tlast``      in     1      last beat of an LBA
``rd_tuser``      in     21     {window offset[12:0], command ID[7:0]}
``rd_tready``     out    1      the block takes the beat
================  =====  =====  ==============================================

North edge:

======================  =====  ======  ========================================
port                    dir    clock   content
======================  =====  ======  ========================================
``clk``                 in             core clock
``core_rst_n``          in     async   core domain reset, active low
``ctl_rst_n``           in     async   control domain reset, active low
``ctl_phase``           out    core    high in the core cycle that ends on a
                                       ``ctl_clk`` rising edge
``s_axil_*``            both   ctl     AXI4-Lite slave, 12-bit address, 32-bit
                                       data, no PROT (AW, W, B, AR, R channels)
``irq``                 out    ctl     level interrupt
``scan_en``             in     core    scan shift enable (0 in functional use)
``scan_in[15:0]``       in     core    scan chain inputs
``scan_out[15:0]``      out    core    scan chain outputs. The RTL ties them
                                       to 0, and the laid-out block drives the
                                       last flop of each chain in every mode.
======================  =====  ======  ========================================

Every input is registered inside the block, and every output comes from a
register, apart from the gating of valid and ready by the domain's reset.

Submission queue entries
------------------------

The entry is little-endian. Dword *n* is ``sq_data[32n+31:32n]``. Fields
that are not listed are zero.

=======  =======  ============================================================
dword    bits     content
=======  =======  ============================================================
0        7:0      opcode: 0x02 read, 0x01 write, 0x08 Write Zeroes
0        31:16    command ID (bits 31:24 are zero)
1        31:0     NSID register
6, 7     63:0     PRP1 = DATA_BASE + 8,192 x command ID (64-bit sum)
10, 11   63:0     starting LBA = LBA_BASE + window offset (64-bit sum)
12       15:0     number of LBAs, zero-based (length - 1)
12       25       Deallocate, set on Write Zeroes only
=======  =======  ============================================================

A deallocate command is sent as Write Zeroes with Deallocate set. The NVM
Command Set Specification (Write Zeroes command) requires a conforming drive
to read such LBAs back as zeros, which CHECK.DEALLOC_READ = 0 (the reset value)
expects. Drives under development do not all do so once they deallocate, and
read back what their Identify Namespace DLFEAT field reports for deallocated
LBAs (all bytes FFh, or nothing defined). CHECK lets the tester run such a
drive with deallocates without flagging every deallocated LBA.

Completion queue entries
------------------------

Dword *n* is ``cq_data[32n+31:32n]``. The block reads only dword 3:

=======  =======  ============================================================
dword    bits     content
=======  =======  ============================================================
3        15:0     command ID (an ID above 255 is unknown)
3        16       phase tag, ignored
3        31:17    status field; zero means success
=======  =======  ============================================================

``cq_ready`` is high whenever the block is out of reset and the shadow clear
has ended. Entries are taken at one per cycle. The command ID is looked up in
the outstanding map in the cycle after the transfer:

* An ID that is not outstanding (never issued, or already completed) is
  logged as ``UNKNOWN_CID`` and dropped, with no other effect.
* A good write or deallocate updates the shadow of its LBAs, then releases
  its tracker entry and frees its ID.
* A write or deallocate with a nonzero status is logged as ``STATUS`` and
  marks its LBAs unwritten (content unknown), then releases and frees.
* A read with a nonzero status is logged as ``STATUS``. A read's ID is freed
  once its CQ entry has been taken and all of its LBAs have arrived on
  ``rd_``, or on the read data time-out, whichever comes first.

A repeated or stale CQ entry is caught only while its ID is free. Once the
ID has been issued again, the entry matches the new command and completes
it early. No rule based on the ID alone can tell the two apart, so the
device must not repeat a completion.

Write data
----------

The device asks for the data of one LBA of an outstanding write with a fetch
request (``fr_cid``, ``fr_idx``). The block answers each request, in request
order, with exactly 32 beats on ``wd_``, ``wd_tlast`` on the last, and
``wd_tuser`` = {offset of that LBA, command ID} on every beat. Beat *b*
carries pattern words 4b to 4b+3 of the LBA (below), word 4b in bits 31:0.
Requests are taken at one per 32 beats in steady state, and the block keeps
``wd_tvalid`` high without gaps while requests are queued and ``wd_tready``
is high, except in a stream of CQ entries (Throughput).

A fetch is bad when its ID is not an outstanding write, or when ``fr_idx`` is
not below the write's length. A bad fetch is logged as ``BAD_FETCH`` and is
answered with 32 beats of zeros and ``wd_tuser`` = {0, ``fr_cid``}. A fetch
that arrives after the write's CQ entry has been taken is bad.

Read data
---------

The device returns each LBA of a read as 32 beats on ``rd_``, with
``rd_tuser`` = {offset of that LBA, command ID} on each beat and
``rd_tlast`` on beat 31. LBAs of different reads may interleave at LBA
boundaries, and the LBAs of one read may come in any order. Read data and
the read's CQ entry may arrive in either order. The TUSER of the first beat
names the LBA, and ``rd_tlast`` must be high on exactly the 32nd beat.
``rd_tready`` stays high in steady state at one beat per cycle. A stream of
CQ entries is not part of that steady state (Throughput).

Each LBA is judged once it has arrived:

=====================================  =========================================
case                                   outcome
=====================================  =========================================
ID is not a read with LBAs still       logged as ``UNEXPECTED_READ``, not
expected, or the offset is outside     compared, counted in LBAS_UNEXPECTED
the read's range
LBA is raced (below)                   counted in LBAS_RACED, not compared
shadow state unwritten                 counted in LBAS_UNWRITTEN, not compared
shadow state written, version v        compared with the pattern of (offset,
                                       v); a difference is logged as
                                       ``DATA_MISMATCH``
shadow state deallocated,              compared with all bytes 00h
DEALLOC_READ 0                         (DEALLOC_READ 0) or all bytes FFh
or 1                                   (DEALLOC_READ 1); a difference is
                                       logged as ``NOT_ZERO``
shadow state deallocated,              counted in LBAS_UNWRITTEN only: not
DEALLOC_READ 2 or 3                    compared, never logged
=====================================  =========================================

Each LBA is judged under one value of DEALLOC_READ, never a mix: one of the
values that CHECK holds from the edge that takes the LBA's first beat on
``rd_`` to the edge that takes its last beat. CHECK takes a written value at
the edge at which ``s_axil_bvalid`` rises for the write, and returns to 0
when ``ctl_rst_n`` acts (Resets). An LBA whose first beat is taken at or
after that edge is therefore judged under the new value until CHECK changes
again, and one whose last beat is taken before the edge that takes the
write's data on W is judged under the old value. Software that needs every
LBA of a run judged under one value writes CHECK while IDLE is set.

An LBA of a read is raced when a write or deallocate issued after the read
overlaps it. Such a write is either still in the tracker, or has completed
and left its version in the shadow. The block therefore calls the LBA raced
when the tracker holds an entry that covers it, or when
(shadow version - read version) mod 2^14 < (version counter - read version)
mod 2^14, where the read version is the counter's value when the read was
issued. The tracker is asked no later than the shadow is read. The raced
test comes first, whatever the shadow state, so an unwritten LBA can also be
counted as raced.

A read whose CQ entry has been taken and whose LBAs have not all arrived is
timed out between two and three passes of the time-out scan. The scan
visits one ID per step of TIMEOUT + 1 core cycles, so one pass is
256 x (TIMEOUT + 1) cycles. A visit that is due waits in each cycle in
which the completion path writes an error record, and the next step's count
starts only after the visit. A stream of N bad completions on consecutive
cycles therefore delays the scan by N cycles less those that it spends
before the visit is due, which are at most TIMEOUT. A new TIMEOUT value
takes effect once the current scan step has run out. The ID is then freed
and, if the read's status was good, ``MISSING_READ`` is logged. Data that
arrive after that are unexpected until the ID is issued again. TIMEOUT must
therefore be set longer than the worst skew between a read's data and its CQ
entry at the ports.

An LBA whose signature version has come round a full lap of the version
space (2^14 writes and deallocates elsewhere since it was last written)
counts as raced only when its stored version falls among those issued since
the read. Otherwise it is compared with the pattern of its stored version,
which is its true data. This never gives a false error.

Data pattern
------------

The data of an LBA at window offset *o* written with version *v* is a
sequence of 128 32-bit words w[0..127] from the xorshift32 generator
(shifts 13 left, 17 right, 5 left):

.. code-block:: text

   x0   = {v[13:0], o[12:0], 5'b10101}
   x    = x ^ (x << 13);  x = x ^ (x >> 17);  x = x ^ (x << 5)
   w[i] = x after i + 1 steps

The constant low bits keep the seed nonzero.

Command generation
------------------

While RUNNING, the generator draws one command at a time from a 32-bit
xorshift32 state *s*, loaded from SEED at START (a zero seed becomes 1) and
stepped once before each draw:

* opcode: u = s[7:0]; read if u < MIX.READ_BELOW, else write if
  u < MIX.WRITE_BELOW, else deallocate.
* length: if s[15:8] < LENGTH.LONG_BELOW the length is 16, else
  1 + min(15, LENGTH.BASE + (s[19:16] & LENGTH.MASK)).
* offset: s[31:19] & WINDOW.OFFSET_MASK, lowered to 8,192 - length where the
  range would leave the window.

Each command takes a free command ID when it issues. A write or deallocate
takes the version counter's value (14 bits), and the counter then steps by
one. A read records the counter's value without changing it. A write or
deallocate also takes a tracker entry.

Ordering rules, as seen on ``sq_``:

* No command is presented while it overlaps a write or deallocate that was
  presented earlier and whose CQ entry has not yet completed its release.
* Commands that overlap each other are presented in the order in which they
  were drawn. Commands that overlap neither a pending write or deallocate
  nor a held command may pass held ones.
* A command that overlaps a pending write or deallocate, or a held command,
  waits in one of 12 holding slots. While every slot is full, drawn commands
  that need no slot go on issuing, and held ones issue as their waits end.
  A drawn command that needs a slot then waits for one, and nothing further
  is drawn until it has one.
* Writes and deallocates wait, without blocking earlier-drawn reads, when the
  version counter would enter a quarter of the version space (its two top
  bits) in which a read is still outstanding. A drawn write or deallocate
  that waits for this stays the drawn command, counted in STALL_CYCLES and
  not in HOLDS, and no later-drawn command passes it.
* At most MAX_OUTSTANDING commands are outstanding. A command is outstanding
  from its issue, when it takes its ID, until its ID is freed.
* The block presents up to one SQ entry per cycle in a burst, while no
  completion, fetch or read LBA is in flight. Each command writes the
  single-port command table when it issues and its CQ entry reads it, so
  with every command completing the block presents at most one entry every
  two cycles.

The release latency is the number of ``core_clk`` edges from the edge that
takes a write's CQ entry to the first edge at which ``sq_valid`` is high with
a command that waited only for that write, with no other completion, fetch
or read data in flight and ``sq_ready`` high. It is at most 10.

Registers
---------

The AXI4-Lite slave takes one write and one read at a time, with AW and W
in either order. Every access to a listed address answers OKAY, and every
other access, including an address that is not a multiple of four, answers
SLVERR (reads give 0). Byte strobes apply to RW registers. CONTROL ignores
them, and writes to RO registers are ignored.

=======  =================  ====  ===========  ===================================
offset   name               type  reset        content
=======  =================  ====  ===========  ===================================
0x000    ID                 RO    0x51450100   block identifier
0x004    CONTROL            WO    0            bit 0 START, bit 1 STOP, bit 2
                                               CLEAR_COUNTERS, bit 3
                                               CLEAR_ERRORS. Reads 0.
0x008    STATUS             RO    -            bit 0 RUNNING, bit 1 STARTED,
                                               bit 2 IDLE, bit 3 LIMIT_DONE,
                                               bit 4 CLEARING
0x00C    OUTSTANDING        RO    -            [8:0] commands outstanding,
                                               [22:16] tracker entries in use,
                                               [28:24] commands held
0x010    SEED               RW    0x00000001   generator seed
0x014    MIX                RW    0x0000C080   [7:0] READ_BELOW,
                                               [15:8] WRITE_BELOW
0x018    LENGTH             RW    0x000010F0   [3:0] BASE, [7:4] MASK,
                                               [15:8] LONG_BELOW
0x01C    WINDOW             RW    0x00001FFF   [12:0] OFFSET_MASK
0x020    LIMIT              RW    0            commands to issue after START,
                                               0 for no limit
0x024    MAX_OUTSTANDING    RW    0x00000100   [8:0], 1 to 256 (0 acts as 1,
                                               above 256 as 256)
0x028    NSID               RW    0x00000001   namespace ID in every SQ entry
0x02C    TIMEOUT            RW    0x0000003F   [15:0] read data time-out scan
                                               divider
0x030    LBA_BASE_LO        RW    0            added to each window offset
0x034    LBA_BASE_HI        RW    0
0x038    DATA_BASE_LO       RW    0            PRP1 base
0x03C    DATA_BASE_HI       RW    0
0x040    IRQ_ENABLE         RW    0            bit 0 ERROR, bit 1 DONE,
                                               bit 2 OVERFLOW
0x044    IRQ_STATUS         RO    -            bit 0 error log not empty, bit 1
                                               LIMIT_DONE and IDLE, bit 2 a
                                               record was dropped since
                                               CLEAR_ERRORS
0x048    ERRLOG_LEVEL       RO    -            [4:0] records held, [31:16]
                                               records dropped (saturating)
0x04C    ERRLOG_LO          RO    -            oldest record, bits 31:0 (0 when
                                               empty)
0x050    ERRLOG_HI          RO    -            oldest record, bits 63:32;
                                               reading it removes the record
0x054    CHECK              RW    0            [1:0] DEALLOC_READ, the data of
                                               a deallocated LBA: 0 all bytes
                                               00h, 1 all bytes FFh, 2 and 3
                                               not reported (not compared)
0x080    CMDS_ISSUED        RO    0            SQ transfers
0x084    READS              RO    0            reads issued
0x088    WRITES             RO    0            writes issued
0x08C    DEALLOCS           RO    0            deallocates issued
0x090    HOLDS              RO    0            commands that entered a
                                               holding slot
0x094    CQ_GOOD            RO    0            CQ entries with good status
0x098    CQ_BAD_STATUS      RO    0            CQ entries with nonzero status
0x09C    CQ_UNKNOWN         RO    0            CQ entries with an unknown ID
0x0A0    LBAS_FETCHED       RO    0            fetch requests answered
0x0A4    LBAS_COMPARED      RO    0            read LBAs compared (good or bad)
0x0A8    LBAS_RACED         RO    0            read LBAs raced
0x0AC    LBAS_UNWRITTEN     RO    0            read LBAs unwritten
0x0B0    LBAS_BAD           RO    0            read LBAs that failed the compare
0x0B4    DISCARDED          RO    0            CQ entries and read LBAs
                                               discarded before a START
0x0B8    STALL_CYCLES       RO    0            cycles with a drawn command that
                                               could neither issue nor be held
0x0BC    RUN_CYCLES         RO    0            core cycles while RUNNING
0x0C0    LBAS_UNEXPECTED    RO    0            read LBAs not expected
=======  =================  ====  ===========  ===================================

``irq`` is high when (IRQ_STATUS & IRQ_ENABLE) is not zero. Counters are 32
bits and wrap.

START sets RUNNING and STARTED, loads the generator's state from SEED and
clears its command count. It is ignored while RUNNING or CLEARING is set.
STOP clears RUNNING. The generator then draws nothing more. Commands that
were drawn but not yet presented are presented, and commands that are
outstanding complete as usual. Besides those held, these are up to eight:
two not yet issued, and six issued ones, of which four wait for their
command table write and two wait in the SQ output stage. START and STOP in
one CONTROL write act as START (STARTED set, LIMIT_DONE cleared, the
generator loaded) but leave RUNNING clear, so nothing is drawn.

RUNNING also clears when LIMIT commands have been drawn since START, which
sets LIMIT_DONE until the next START. A LIMIT written at or below the number
already drawn leaves RUNNING set until the generator's next draw, which is
made, and RUNNING then clears. Every drawn command is presented.
IDLE is set when no command is drawn and waiting, outstanding or held.

A write to a configuration register takes effect from the next command
drawn, with these exceptions. MAX_OUTSTANDING acts on every command that
issues after the write, held ones included. NSID, LBA_BASE and DATA_BASE are
read when a command's table entry is written and it enters the two-entry SQ
output stage, up to four commands after its issue, so every command that
enters that stage after the write carries the new values, including commands
issued before the write. CHECK acts on read LBAs as given under Read data.
A CONTROL command acts on the third core edge after the edge at which
``s_axil_bvalid`` rises for its write. Bits that a register does not list
read 0 and ignore writes.
CLEAR_COUNTERS clears every counter, and an event in the same core cycle is
lost. CLEAR_ERRORS empties the error log and clears the dropped count and
IRQ_STATUS bit 2. A CONTROL write is taken exactly once in the core domain.

Error log
---------

The log holds 16 records of 64 bits, oldest first. Records that arrive when
it is full are dropped and counted. Up to three records can arrive in one
cycle, and they are stored in the order ``cq_``, ``fr_``, ``rd_``.
MISSING_READ comes from the time-out scan and is stored as a ``cq_`` record.
A CQ entry's own record never arrives in the same cycle as a BAD_FETCH
record, because both follow a command table read.

=======  =====================================================================
bits     content
=======  =====================================================================
63:60    code: 1 DATA_MISMATCH, 2 NOT_ZERO (a deallocated LBA that differs
         from the value that CHECK.DEALLOC_READ gives, all 00h or all FFh),
         3 STATUS, 4 UNKNOWN_CID, 5 BAD_FETCH, 6 UNEXPECTED_READ,
         7 MISSING_READ
59:52    command ID (low eight bits of the CQ entry's ID for UNKNOWN_CID)
51:39    window offset of the LBA (of the command's first LBA for STATUS, 0
         for UNKNOWN_CID, BAD_FETCH and MISSING_READ)
38:25    version: expected for DATA_MISMATCH, the command's for STATUS,
         otherwise 0
24:0     detail: status field for STATUS, {fr_idx} for BAD_FETCH, index of
         the first failing beat for DATA_MISMATCH and NOT_ZERO, the
         completion's ID bits 15:8 for UNKNOWN_CID, otherwise 0
=======  =====================================================================

Resets
------

Each reset is asynchronous at its pin and is taken by the block on the
second rising edge of its clock after the pin falls, so that no flop sees an
unclocked change. The block leaves reset on the fourth rising edge after the
pin rises.

================  =============================================================
reset             effect
================  =============================================================
``core_rst_n``    The generator stops, and STARTED and LIMIT_DONE clear.
alone             Tracker, holding slots, ID map, version counter, pipelines,
                  error log and counters are cleared. The shadow is cleared to
                  unwritten by a sweep of 256 cycles that starts when the
                  reset is taken and runs on after release until it ends
                  (CLEARING is set). CLEARING falls on the 257th core edge
                  after the edge that takes the reset. An LBA partly taken on
                  ``rd_`` is dropped, and the next beat taken after the reset
                  is the first beat of an LBA. The control registers keep
                  their values and the AXI4-Lite port keeps working.
                  ``ctl_phase`` keeps running.
``ctl_rst_n``     Control registers take their reset values, and an AXI4-Lite
alone             transaction in progress is lost. The core keeps running and
                  takes each reset value as it takes a written one
                  (Registers), so NSID, LBA_BASE and DATA_BASE change from
                  the next command that enters the SQ output stage. CHECK
                  returns to 0 on the third ``ctl_clk`` edge after the pin
                  falls, so every LBA whose first beat is taken on ``rd_``
                  from the sixth core edge after the pin falls is judged
                  with DEALLOC_READ 0.
both              Both of the above. ``ctl_clk`` keeps running during the
                  reset, and its phase restarts when the joint reset ends,
                  on the fourth core edge after the first of the two pins
                  rises. The next ``ctl_clk`` rising edge falls on the
                  second core edge after that, and none before. The control domain then
                  stays in reset for at least four more control cycles.
================  =============================================================

The two resets are joint when both pins are low at one or more common
rising edges of ``clk``. Pins that share no such edge, but of which one
falls less than three core cycles after the other rises, may act either
jointly or as two resets alone, and must be avoided.

While a domain is in reset its ports show: ``sq_valid``, ``cq_ready``,
``fr_ready``, ``wd_tvalid`` and ``rd_tready`` low (core), and
``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid``, ``s_axil_rvalid`` and ``irq`` low (control). The core
ports also stay closed while CLEARING is set. The data that goes with a valid
(``sq_data``, ``wd_tdata``, ``wd_tuser``, ``s_axil_bresp``, ``s_axil_rdata``
and ``s_axil_rresp``) is defined only while its valid is high, and is not
reset: from an unknown start it stays unknown until the first transfer.
``ctl_phase`` is defined from the end of the first joint reset.

After a core reset, and until software writes START, the block discards
what the device still sends for the commands that it issued before the
reset: CQ entries and read LBAs are taken, counted in DISCARDED and dropped.
Fetch requests are answered with 32 beats of zeros and ``wd_tuser`` = {0,
``fr_cid``}, counted in LBAS_FETCHED and not logged. The device's queues
must therefore be reset before that START, because command IDs are reused
from 0.

Minimum lengths, in ``core_clk`` cycles:

==========================  ======  ===========================================
reset                       cycles  covers
==========================  ======  ===========================================
``core_rst_n``              264     take (2) + shadow sweep (256) + release (4)
``ctl_rst_n``               16      take and release on ``ctl_clk`` (2 + 4
                                    control cycles), rounded up
both together               264     the longer of the two
==========================  ======  ===========================================

A shorter ``core_rst_n`` pulse of at least 4 cycles still resets the core
completely, and its ports then open when the sweep ends.

Where requests meet
-------------------

==========================================  ===================================
requests                                    outcome
==========================================  ===================================
command table: completion, fetch, checker   one access per cycle, in that
and generator in one cycle                  priority. A write's table entry is
                                            written before its SQ entry is
                                            presented. CQ entries taken at
                                            consecutive edges hold off the
                                            fetch and checker look-ups until
                                            the first cycle without one, so
                                            ``wd_`` and ``rd_`` stop once
                                            their queued work runs out
                                            (Throughput).
shadow: completion update and checker       the completion goes first. A read
read on one bank or word                    returns every update whose release
                                            has already happened, and may
                                            return a newer one.
CQ entry and fetch request for one ID       The fetch is judged against the
in one cycle                                ID's state before the CQ entry.
CQ entry and the last read LBA of one ID    Either order frees the ID once.
CQ entry for a write and a new command      The release counts from the CQ
overlapping it                              entry's cycle (latency above).
CQ entries of writes or deallocates up to   The later update is retried when
two edges apart on one shadow bank (bank    it writes part of a word in a bank
offset[4:2], row offset[12:5])              that the update two edges ahead
                                            writes at another row, or at the
                                            same row while the update one edge
                                            ahead writes that bank at another
                                            row. A retried update is released
                                            five cycles late or more, and one
                                            cycle later for each CQ entry
                                            taken at consecutive edges from
                                            the fifth edge after its own.
                                            Later completions may release
                                            first. ``cq_ready`` stays high.
CLEAR_COUNTERS and a counted event          the event is lost
CLEAR_ERRORS and a new record               the record is kept
ERRLOG_HI read (pop) and a new record       the pop frees room for it
STOP and a command being presented          that command completes its
                                            transfer
register write and the draw that reads it   the draw uses the old value
CHECK write or ``ctl_rst_n`` and a read     each LBA is judged under one
LBA being judged                            value, never a mix (Read data
                                            gives which)
==========================================  ===================================

Throughput
----------

With enough commands in flight, the block sustains one fetch answer of 32
beats per 32 cycles on ``wd_`` and takes one beat per cycle on ``rd_``, so
16 bytes per cycle each way, while fewer writes and deallocates are
outstanding than tracker entries (32).

A stream of CQ entries taken at consecutive edges is not part of this
steady state. Each entry reads the command table ahead of the fetch path and
the checker, whose look-ups then wait until the first cycle without a CQ
entry. ``wd_`` runs on through the rest of the LBA being sent and the
looked-up answers in its fetch queue (up to four), so for at most 160 beats
and about 145 on average when fetches are queued ahead. ``rd_`` runs on
through the rest of the LBA being checked and 16 beats of the next, which
fill the checker's buffer, so for about 31 beats on average at one beat per
cycle. Both then stop until the look-ups resume, and nothing is lost.

SRAMs and scan shift
--------------------

The block holds nine 256x64 single-port SRAMs: the command table and the
eight shadow banks. Each SRAM is clocked through a clock gate of its own,
which passes a core clock edge only in a cycle in which the SRAM's chip
enable is asserted, so an idle SRAM sees no edge and draws no clock power.
Read data are valid only in the core cycle after an enabled edge, and the
block uses them in no other cycle.

In scan shift (``scan_en`` high) every clock gate is open, the SRAMs' own
included. The SRAMs then see every shift edge with chip and write enables
that follow the shifting flops, so their contents are undefined after scan
shift. Both resets must be asserted for their minimum length after scan
shift and before functional use. The core reset clears the shadow memory, as
it does after power-up.
