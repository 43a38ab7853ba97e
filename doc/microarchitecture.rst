Microarchitecture
=================

The block is one flat level, ``nvme_qex``, built from the units below. Every
unit except ``qex_regs`` runs on ``core_clk``. All resets inside the block are
synchronous and active high (``core_reset``, ``ctl_reset``), because the kit's
scan flops have no reset pin. Only the synchronizer flops in ``qex_sync`` have
an asynchronous reset.

================  ===========================================================
unit              function
================  ===========================================================
``qex_clkrst``    reset synchronizers, clocked reset assertion, ``ctl_clk``
                  divider and ``ctl_phase``
``qex_regs``      AXI4-Lite slave and registers (``ctl_clk``), event counters
                  and command pulses (``core_clk``), interrupt
``qex_cmdgen``    random draw, ID bitmap, version counter, read-quarter counts,
                  command table write, SQ entry build and output stage
``qex_hazard``    tracker entries, holding slots, issue decision, point query
``qex_cmdtab``    command table SRAM and its four-port arbiter
``qex_shadow``    eight shadow banks, update pipeline with forwarding, checker
                  read port, clear sweep
``qex_cqmatch``   CQ input stage, ID state table, status check, shadow update,
                  release, ID return, read data time-out
``qex_patgen``    fetch queue, command look-up, PRBS, write data stream
``qex_checker``   read data buffer, LBA look-up, race test, PRBS compare
``qex_errlog``    error records, 16 entries
``qex_sram``      wrapper of ``fakeram_256x64`` with its own clock gate
``qex_icg``       wrapper of the kit's clock gate
``qex_sync``      reset synchronizer wrapper
================  ===========================================================

The port lists in ``rtl/`` are the contract between units. The rules below
give what each signal means and when. A cycle is named by the rising edge
that ends it, and a signal "in cycle E" is stable before edge E.

Conventions
-----------

* A request with a grant (``*_req``/``*_gnt``) is held, with its address and
  data, until the cycle in which the grant is high. The grant is
  combinational from the request in the same cycle. Requests come from flops.
* Pulses (``ev_*``, ``free_valid``, ``iss_valid``, ``lba_valid``,
  ``rel_valid``, ``err_valid``, ``up_done``) are high for one cycle per event.
* Nothing crosses between units without a register on one side, except the
  grants and the paths named below as same-cycle.
* ``started`` is low after a core reset until the first START is taken. While
  it is low, ``qex_cqmatch`` discards CQ entries, ``qex_checker`` discards read
  LBAs and ``qex_patgen`` answers fetches with zeros.
* ``clearing`` is high during the shadow sweep. While ``core_reset`` or
  ``clearing`` is high, the units close their ports.

Clocks and resets (``qex_clkrst``)
----------------------------------

Each reset pin feeds a ``qex_sync`` on its own clock (``core_rst_n`` on
``clk``, ``ctl_rst_n`` on ``ctl_clk``), followed by two plain flops on the same
clock. Only the plain flops' output (``core_reset``, ``ctl_reset``) is used
anywhere else, so that assertion is clocked too. A third ``qex_sync`` on
``clk`` takes ``ctl_rst_n`` for the divider, also followed by two plain flops.

The divider is one flop ``phase`` that toggles every core cycle and is forced
to 0 in the last core cycle in which the core-clocked copies of both resets
are high together (seen one stage early, at the second plain flop's
input). Restarting at the end of the joint reset gives a
known phase even from an unknown power-up state, and the control domain is
clocked throughout the reset. A ten-cycle core counter, loaded during the
joint reset, also holds ``ctl_reset`` for the first four control edges after
the restart, so that the control synchronizer has seen good clock edges
before it alone holds the reset. It enters through the last control-domain
flop, so ``ctl_reset`` stays a control-domain flop. ``qex_icg`` gates
``clk`` with enable ``phase`` and test enable ``scan_en``, so ``ctl_clk`` rises
at the core edges that end a cycle in which ``phase`` is high. ``ctl_phase`` is
a copy of ``phase`` from a second flop with the same next state.

Control to core (``qex_regs``)
------------------------------

Configuration registers are ``ctl_clk`` flops read directly by the core. Each
path is a single-core-cycle synchronous path. CONTROL writes set ``ctl_clk``
flops that stay high for one control cycle, two core cycles. The core domain
takes such a flop only in a cycle in which ``ctl_phase`` is high, so the
command is taken once, and drives ``cmd_start``, ``cmd_stop``,
``cmd_clear_errors`` and ``errlog_pop`` for exactly one core cycle. The same
rule turns the read of ERRLOG_HI into one ``errlog_pop``. Counters are
``core_clk`` flops inside ``qex_regs``, read by the AXI4-Lite read path.

Generator and tracker
---------------------

``qex_cmdgen`` holds one drawn command as the candidate (``cand_*``, from
flops, ``cand_end`` = start + length - 1 computed one stage earlier). In each
cycle ``qex_hazard`` decides, in that same cycle:

1. If a holding slot is ready (its entry mask and slot mask are clear after
   this cycle's release) and its kind is allowed (``can_issue_read`` for a
   read, ``can_issue_write`` for a write or deallocate), the oldest ready slot
   issues.
2. Otherwise, if the candidate overlaps no valid entry (counting this cycle's
   release as gone) and no held slot, and its kind is allowed, the candidate
   issues.
3. A candidate that overlaps an entry or a slot moves into a free slot,
   whether or not a slot issued in this cycle. Its entry mask includes the
   entry allocated in this cycle if that overlaps it.
4. ``cand_take`` is high when the candidate issued or moved into a slot.

A write or deallocate that issues takes the lowest free entry. The issue is
registered: ``issue_*`` are flops, high in the cycle after the decision.
``pq_hit`` is a flop, the answer in the cycle after ``pq_valid``, and counts
entries that are valid in the cycle of ``pq_valid``. A candidate that is
neither issued nor held because its kind is not allowed waits, and no later
candidate passes it.

``can_issue_read`` and ``can_issue_write`` are flops that promise resources
for one issue in the next cycle: a free ID, room under MAX_OUTSTANDING,
room in the table write queue and in the SQ output stage, and for writes the
version quarter rule. ``qex_cmdgen`` must accept every ``issue_valid``.

At issue ``qex_cmdgen`` takes the lowest free ID and, for a write or
deallocate, the version counter's value (then increments it). It writes the
table word through port 3 and sends ``iss_*`` to ``qex_cqmatch`` in the cycle
of the grant, so the ID state is set before the SQ entry can leave. The SQ
entry is loaded into the output stage no earlier than the table write.

SRAM wrapper (``qex_sram``)
---------------------------

Each SRAM's clock passes a ``qex_icg`` enabled by the SRAM's chip enable and
opened by ``scan_en``, so the macro sees an edge only in a cycle in which it
is read or written. Read data are valid in the cycle after that edge only.
In simulation the wrapper turns them unknown in every other cycle, since the
macro behind the gate keeps its last word, and an assertion fails the run
where the macro's clock rises with neither enable high.

Command table (``qex_cmdtab``)
------------------------------

One ``qex_sram``. Priority is port 0 (completion), 1 (fetch), 2 (checker),
3 (generator). A read granted in cycle G has ``pN_rvalid`` and ``rdata`` in
cycle G+2 (SRAM output registered). The table word is
{25'b0, entry[5:0], version[13:0], length-1[3:0], offset[12:0], op[1:0]},
with op 0 read, 1 write, 2 deallocate.

Completion path (``qex_cqmatch``, ``qex_shadow``)
-------------------------------------------------

``qex_cqmatch`` keeps, for each ID: outstanding (issued, CQ not yet taken),
op, quarter, LBAs still expected (reads) and an age for the time-out scan.
``wr_live[i]`` is high for an outstanding write, ``rd_live[i]`` for a read
whose LBAs are not all in. A CQ entry taken at edge E0 is registered, its ID
is tested and cleared in the outstanding map in cycle E1, and port 0 is
requested in that cycle. The table word arrives in cycle E3, and the shadow
update (``up_*``) is presented in that cycle for a write or deallocate. A
good write sets {written, version} on its LBAs, a good deallocate
{deallocated, version}, a failed one {unwritten, 0}.

``qex_shadow`` takes updates with ``up_valid`` and ``up_ready`` and reports
each one with ``up_done`` (and its tag) in the cycle in which its last word
is presented for write to the SRAM, at most three cycles after it was taken.
Updates that are taken complete in the order taken. ``qex_cqmatch`` drives
``rel_valid`` in the same cycle as ``up_done`` and returns the ID with
``free_valid``. ``up_ready`` depends on the update offered: a partial word
whose bank will be written at another row in the next cycle, or whose
forwarded word would be overwritten, is refused. ``qex_cqmatch`` then
withdraws the update and reads the table for that ID again later (a 256-bit
retry map, served in a cycle with no new CQ entry), because the CQ port is
never stalled. A withdrawn update therefore completes after later ones, at
E11 of its CQ entry or later instead of E6. Only contended releases are
delayed by this. A checker read (``ck_req``) may be refused
(``ck_gnt`` low) while updates use the bank.
``ck_sig`` arrives in a fixed cycle after the grant and reflects every update
whose ``up_done`` was at or before the grant cycle.

The sweep writes zeros to all 256 rows of every bank, starting in the cycle
after ``core_reset`` is first seen and running on after it falls.

``free_*`` carries at most one ID per cycle. A read's ID returns when its CQ
entry has been taken and its last LBA has been reported on ``lba_valid``, or
when the time-out fires.

Data paths (``qex_patgen``, ``qex_checker``)
--------------------------------------------

``qex_patgen`` takes a fetch, judges ``wr_live`` in the cycle after the
transfer (``wr_live`` clears at the end of the CQ entry's cycle E1, so a
fetch taken in the same cycle as the CQ entry is still good and one taken a
cycle later is bad), reads the table through port 1 and streams 32 beats. It looks up
the next request while the current LBA streams, so beats follow without gaps.

``qex_checker`` buffers incoming beats while it looks up the LBA named by the
first beat's TUSER: the table through port 2 (op, offset, length, read
version), ``rd_live``, the point query, then the shadow read no earlier than
the query, and ``version_counter`` in the cycle of ``ck_valid``. It compares
beats against the PRBS of (offset, shadow version) and reports each LBA of an
expected read on ``lba_valid`` once its last beat has been judged.

Release latency budget
----------------------

From the CQ transfer at edge E0 to ``sq_valid`` high: table word in cycle E3,
update taken at E3, ``up_done`` and ``rel_valid`` by cycle E6, issue decision
in that cycle and ``issue_valid`` in cycle E7, table write and SQ output
stage load at edge E8 at the latest, so that ``sq_valid`` is sampled high at
edge E9. The limit is ten edges.
