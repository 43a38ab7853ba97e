Ordering model
==============

The block's main job is to keep commands, completions, read data and the
shadow memory in order. We checked those rules in two Murphi models before
the RTL of the tracker, completion matcher, checker and shadow memory was
written. The models are in ``model/ordering`` and are checked with Rumur.
``make -C model/ordering`` (the ``model`` target) generates each verifier,
compiles it with ``gcc -O2 -mcx16`` and runs it on four threads. The runs
are not part of CI. ``make -C model/ordering counterexamples`` turns each
rule that failed back to its first reading, or one rule of the RTL off, and
expects the verifier to find the error again.

Both models are at the smallest size at which requests collide: two command
IDs, two tracker entries, three LBAs and a 3-bit version. The version space
is split into four quarters of two versions, and the quarter of a version is
``version[2:1]``. Idle fields are undefined, and stored versions are kept
relative to the counter's quarter, which divides the state count by four
without changing any rule. One pipeline run has three IDs and three entries,
the smallest size at which a CQ entry or a third update can meet a withdrawn
shadow update.

Message model
-------------

``messages.m`` holds the block and one device. The block has the tracker, the
holding slots, the version counter and read counts, the command table with
the outstanding map, the shadow and the checker. The device executes queued
commands in any order against its own medium, may fail any command, and sends
CQ entries and read data in any order, so data can arrive before or after
its CQ entry. A faulty device may also lose read data. A message that the
block's state does not expect is an error.

A write or deallocate completes in one step (shadow update, entry release and
ID free). The cycles between those events belong to the pipeline model. The
checker takes read data in two steps, the tracker point query and then the
shadow read with the verdict, so that completions can fall between them.

Checked properties:

- Ownership: every entry and ID has one owner, is allocated only when free and
  is released once, never while the device or the checker still holds it.
- Data: no data error from a correct device, and every LBA that is neither
  raced nor unwritten is compared, so stale data is flagged. The counter
  never wraps onto a read in flight.
- Order: no command issues over an overlapping write or deallocate in flight,
  and no command passes an older overlapping one.
- Deadlock: from every state the block can return to idle with every command
  completed (a Rumur liveness property).

Pipeline model
--------------

``pipeline.m`` steps the block one clock cycle at a time. Its completion
path follows the RTL of the completion matcher and the shadow memory
register by register. Each cycle takes a new command from the generator, a
CQ entry and the read data of one command as inputs. The hazard loop is held
as planned: registered entry and slot masks, same-cycle allocation and
release, the oldest ready slot first and at most one issue a cycle. Words
hold two LBAs, so LBAs 0 and 1 share word 0 and LBA 2 is in word 1. Lane 1
of word 1 lies outside the window and is never written, so every update of
word 1 is a partial word, as a short range is in the RTL.

The stages are named by the cycles of a CQ entry taken at edge E0:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Action
   * - E1
     - Outstanding bit tested and cleared, status stored for the ID, command
       table read on port 0. A read ends here and counts as taken.
   * - E2
     - Table read in flight.
   * - E3
     - Update offered to the shadow with the table word. It is taken or
       refused.
   * - A (E4)
     - Partial words are read, unless C writes the bank, in which case C
       must write the same row and its word is used instead.
   * - B (E5)
     - Each word merged into the bank's word, or into the word held in C
       when A or B had that row.
   * - C (E6)
     - Every word written, ``up_done``, entry release, ID marked for return.

The shadow refuses an update in two cases, both taken from the RTL. One of
its partial words is in a bank that the update in B writes at another row,
so the bank is busy in the read cycle. Or the update in B writes the word's
row while the update in A touches the same bank at another row, so the word
that the refused update would take from C is replaced before it is used.
Nothing else stalls, and ``cq_ready`` never drops.

A refused update is withdrawn. It leaves nothing in the shadow, and the
completion matcher keeps only its ID: in the ``refused`` register in E4 and
then in the retry map. The retry map is scanned one cycle ahead
(``retry_valid``, ``retry_id``, lowest ID first). The retry reads the
command table on port 0 in the first cycle in which E1 holds no CQ entry,
and the word passes E2 and E3 again to be offered as a new update. Without
other traffic the refused update is offered again in E8 and released in
E11 instead of E6. Each CQ entry taken from edge E5 on, in consecutive
cycles, delays the retry by one more cycle.

The retry reads the table word (offset, length, version and entry) and the
stored status again. Neither can change in between. The ID and its tracker
entry stay taken until C of the update, so the generator cannot write a new
word for the ID. A second CQ entry for the ID finds it not outstanding in E1
and leaves the stored status alone. Other lanes of the same word may be
updated meanwhile, which is why the retry reads the word again in its own
A. Later updates may pass a withdrawn one, so updates no longer finish in CQ
order. They cannot overlap it, because its entry is still held.

C and a read that is taken and checked mark the ID for return. One ID a
cycle is selected, the generator takes it back in the cycle after that, and
an ID can be issued again four cycles after C at the earliest. The checker's
shadow read waits while C writes its bank or A reads it. The generator does
not issue in a cycle in which port 0 is requested, by E1 or by a retry.

Checked properties:

- Data: no lost shadow update (every lane equals the last write-back of its
  LBA), lanes outside the window stay unwritten, no false data error and no
  missed stale data.
- Ownership: every update has one place in the completion path, a
  withdrawn update keeps its ID and its entry, a retry names a withdrawn
  update, and no ID is returned or allocated while any stage holds it.
  Every entry and every write in flight has one owner.
- Order: no command issues over an overlapping write in flight or passes an
  older overlapping one, and the mask invariants hold (every entry bit names
  a valid overlapping entry and every such entry has its bit, every slot
  bit names an older held command that overlaps).
- Deadlock: from every state the block can drain, with every ID free, no
  command held and the checker empty (a Rumur liveness property, in one
  run).

Runs and cuts
-------------

Neither model finishes in five minutes as written. In five minutes the
message model reached 14.7 million states on two threads, with its queue
still growing. The pipeline model with three IDs, writes only and six
commands has 10.3 million states and took 867 s on four threads. Each
``make`` run narrows a model with its constants, and each cut is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 18 44 14 12

   * - Run
     - Cut
     - States
     - Time (s)
   * - messages-order
     - No signatures or data values. No deallocate, which is a write when
       data is not kept. Ranges [0,0], [0,1], [1,2] and [2,2].
     - 1,245,390
     - 57
   * - messages-data
     - Signatures and data for LBA 1 only. The four ranges, one holding
       slot, every read covers LBA 1, no lost data, no deadlock check.
     - 3,418,970
     - 38
   * - messages-reset
     - As messages-order with one slot, no lost data and core reset.
     - 53,399
     - 2
   * - pipeline-words
     - Two banks, so each word has its own bank and no update is refused.
       Ranges may span words. At most four commands, no deallocate, no
       failed status, E2 skipped, no liveness check.
     - 798,924
     - 24
   * - pipeline-banks
     - One bank, in which the words are rows 0 and 1. Commands stay inside
       one word. The other cuts of pipeline-words.
     - 775,682
     - 35
   * - pipeline-drain
     - As pipeline-banks with at most three commands, with the liveness
       check.
     - 93,268
     - 30 (liveness included)
   * - pipeline-retry
     - Three IDs and three entries, one bank, commands inside one word,
       writes only, at most four commands, E2 kept, no liveness check.
     - 327,697
     - 24

Times are for four threads on this machine and include neither the
generation nor the compile of a verifier (about 6 s each). ``make model``
takes 4 min 12 s in all.

What the cuts leave out, and why we accept it:

- Only the middle LBA keeps signatures and data. Commands cover it from the
  left, from the right, or alone, and every check is per LBA, so the other
  two LBAs only take part in overlaps.
- The read data of one command is one message. The block treats each LBA on
  its own, so only the observed LBA's arrival time matters.
- The ranges [1,1] and [0,2] are dropped where noted. The four ranges left
  still give containment, partial overlap, disjoint pairs and a chain of
  three commands in which the outer two do not overlap. A command that
  overlaps three disjoint ones is not modelled.
- A stalled new command is not kept, so the next draw may differ.
- The data run has one holding slot and does not check deadlock. Both are
  checked with two slots in the order run, which has the same version and
  quarter rules.
- Core reset is checked without data values, because a reset leaves every
  signature unwritten and no compare can follow.
- The pipeline model draws at most four commands, so the version counter
  does not wrap there. The wrap and quarter rules are checked in the message
  model.
- E2 only delays a table word. The runs that skip it shorten the CQ entry's
  path and the retry's path alike, so the spacing between updates in E3, A,
  B and C is kept. pipeline-retry keeps E2, so that the loop from a refusal
  to the next offer has the five cycles of the RTL there.
- A CQ entry between a refusal and its retry, an update that passes a
  withdrawn one, and the second refusal case all need three updates in
  flight, so only pipeline-retry has them.
- No run has a read in flight beside a withdrawn update. A refusal needs
  two updates, which leaves the two-ID runs no ID for a read, and
  pipeline-retry has no reads. With reads it passed 2 million states in
  150 s without finishing. A withdrawn update still holds its entry, so the
  checker's query hits it as it hits any update that has not written back,
  which the two-ID runs do check.
- Two updates withdrawn at once need four IDs, and no run has them. The
  retry map serves them one at a time, lowest ID first, and each retry takes
  the same path as a single one.
- The model does not show how long a retry can wait, because with three
  IDs the device cannot keep E1 busy for long. The delay follows from the
  RTL and is given in the decisions below and in the specification.
- Liveness is checked only in pipeline-drain. Rumur's liveness pass took
  180 s on pipeline-words and 310 s on pipeline-banks, beyond the budget.
  A retry that is never served would show in pipeline-drain, which has
  refusals and retries. In the other runs deadlock in the hazard loop shows
  up as a slot bit that names no older held command.
- The pipeline model has no deallocate or failed status in its runs.
  Both take the same merge and write-back as a good write, and a retry
  reads the stored status like any other field.
- The checker's command table reads, the write-data fetch path and the
  error records are not modelled. The generator's table write queue is not
  modelled either: where the RTL queues the write behind port 0, the model
  delays the issue.

Findings
--------

Ten rules failed in their first reading. Each was changed, and the changed
rule passes in the runs above. Since the pipeline model follows the RTL, its
switches turn one rule of the RTL off, and each counterexample shows why
that rule is needed. Each switch in the table turns the old rule back on,
and the trace is shortened to its steps.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Switch
     - Counterexample
     - Rule as changed
   * - ``FORWARD_FROM_C``
     - Write A (LBA 0) and write B (LBAs 1 and 2) both use word 0. B's CQ
       entry arrives two cycles after A's. In B's cycle A, A is in C and
       writes word 0, so the bank cannot be read. If B takes its word only
       from the bank or from B, it merges garbage into lane 0 and A's
       update is lost.
     - A partial word takes the word held in C when C writes its row in the
       read cycle, and the word that B merges when B has its row.
   * - ``REFUSE_OTHER_ROW``
     - Write A (word 0) and write B (word 1) share one bank. B's CQ entry
       arrives two cycles after A's. B's partial read in A meets A's write
       of the other row in C. No stage holds B's word, and the RTL's
       split-read assertion fires.
     - The shadow refuses an update when one of its partial words is in a
       bank that the update in B writes at another row. The update is
       withdrawn and retried, and ``cq_ready`` stays high. (The first
       reading held cycles 0 to 4 with ``cq_ready`` low.)
   * - ``REFUSE_OVERWRITTEN``
     - Writes X (LBA 1), Y (LBA 2) and Z (LBA 0) in one bank, so X and Z
       share word 0 and Y is at the other row. Their CQ entries arrive in
       three consecutive cycles. Z is offered with X in B and Y in A, and is
       set to take X's word from C. In that cycle Y's word 1 replaces X's
       word in C, and Z writes it back as word 0, so X's update is lost.
     - The shadow also refuses an update whose word it would take from C
       when the update in A touches the same bank at another row. This is
       the rule of the RTL, which the model confirms.
   * - ``ALLOCATION_WINS``
     - Write A releases entry 0 in its cycle C. In the same cycle a new
       write B, which does not overlap A, issues and takes entry 0, the
       lowest free entry once A's release is seen. The release clears the
       valid bit after B set it, and B is in flight without an entry.
     - When one entry is released and allocated in the same cycle, the
       allocation wins, in the valid bit and in every slot's entry mask.
   * - ``SKIP_ISSUING_SLOT``
     - Read R1 is held in slot 0 behind write W. W releases, and next cycle
       R1 issues from slot 0 while a new read R2 that overlaps R1 arrives.
       R2 takes slot 1 with a bit for slot 0, which is now empty. That bit
       clears only when a later occupant of slot 0 issues, so R2 can wait
       for a younger command.
     - A slot that issues in this cycle is left out of the new command's
       slot mask, and the new command may take that slot.
   * - ``READ_TAKEN_AT_CYCLE_7`` (retired)
     - A one-LBA read gets its data and its CQ entry in the same cycle. The
       CQ entry counted as taken in cycle 0, so the ID was freed at the end
       of that cycle while the completion was still to read the table in
       cycle 1.
     - In the RTL a read's CQ entry reads the table in E1, the cycle in which
       it is taken, and nothing reads the table for it later. Its ID goes
       through the return path, so it can be issued again from E6. The
       switch was removed with the model's old completion path.
   * - ``COUNTER_AT_QUERY``
     - Read R (LBAs 0 and 1) stores version 0, and its data arrives and is
       queried. Write W (LBAs 0 and 1) then issues with version 0 and
       completes. The checker compares the shadow's version 0 with the
       counter sampled at the query (0), finds no race, and reports R's
       data, which the device read before W, as an error.
     - The counter is sampled in the cycle of the shadow read or later. In
       the RTL a write cannot issue and write back within the checker's few
       cycles, but the rule is written to need no such margin.
   * - ``DATA_AFTER_TIMEOUT``
     - A read's CQ entry is taken and the data time-out fires while the data
       is still on its way. The ID is freed and given to a new read, and the
       old data can then be checked against the new command.
     - The time-out is longer than the largest skew between the read-data
       and CQ ports of a correct device. Data that arrives later for a free
       ID is logged as unexpected and dropped.
   * - ``DUPLICATE_CQ``
     - A CQ entry for an ID that the device does not hold arrives after the
       ID is given to a new write. It passes the outstanding test, releases
       the write's entry and frees the ID while the device still holds the
       write.
     - No rule based on the ID alone can catch this. The outstanding test
       catches repeats and unknown IDs only while the ID is free. The
       specification states this limit.
   * - ``START_BEFORE_QUEUE_RESET``
     - A write is in flight at a core reset. Software starts the generator
       before resetting the device's queues, and the old CQ entry arrives
       for an ID that is not outstanding. Had the ID been reissued, it
       would have completed the new command.
     - Confirms the planned rule: the device's queues are reset before the
       start that follows a core reset.
   * - ``STALE_ON_LAPPED_LBA``
     - Write B (LBAs 1 and 2) takes version 1 and stays on the device while
       seven further writes take the rest of the versions. B then completes, and a
       read of LBA 1 stores version 1. A write elsewhere moves the counter
       to 2. The shadow's version 1 falls in the read's window, so LBA 1
       counts as raced and a stale value would not be flagged.
     - Accepted as a coverage loss. A signature whose version is a whole lap
       old can count as raced. It is never a false error. The same happens
       to an LBA that is not rewritten for 2^14 writes.

Decisions
---------

The plan left these open. The models use them, and the specification should
state them.

- A held command is ready when both masks are clear and an ID, an entry and
  the version counter allow it. Masks are read as registered, so a release
  makes a held command ready in the next cycle.
- A new command issues only when no held command is ready. A new command
  that overlaps nothing, in a cycle in which a held command issues, waits at
  the generator.
- The lowest free ID and the lowest free entry are taken. An entry released
  in C can be allocated in the same cycle.
- The generator does not issue in a cycle in which port 0 is requested, by
  a CQ entry in E1 or by a retry. In the RTL the table write waits in its
  queue instead, which allocates the entry earlier and changes no rule.
- The point query reads the registered valid bits, so an entry released in
  the same cycle still hits. That is conservative, because its write-back is
  written in that cycle.
- The checker's shadow read needs no forwarding. A completion that has read
  the word but not written it back, or that was withdrawn, still holds its
  entry, so the query hits.
- A failed write or deallocate sets its LBAs unwritten, and the version of an
  unwritten signature is not used.
- The verdict order is: tracker hit (raced), unwritten (not compared),
  version test (raced), then compare.
- Read data is checked when it arrives, which can be before its CQ entry. A
  data error is still logged if the read then completes with a failed
  status.
- A read with a failed status sends no data in the model. Its ID is freed by
  the time-out, which logs nothing for a failed read.
- Core reset clears the counter and the read counts with the tracker, the ID
  map and the shadow.
- A withdrawn update is retried only in a cycle in which E1 holds no CQ
  entry, because the CQ port is never stalled. A refusal moves the release
  from E6 to E11 of the CQ entry, and every CQ entry taken back to back from
  edge E5 on adds one cycle, without bound. The ten cycles of the
  requirements apply to a completion without contention, and a refusal
  needs another update close ahead in the same bank, so the bound still
  holds. The specification states the delay.
- A retried update can be refused again, by updates that were offered
  while it waited. Each refusal adds at least five cycles.
- Updates finish in the order in which the shadow takes them, not in CQ
  order. Updates in flight never overlap, so every LBA is still written in
  issue order.

Directed tests
--------------

Each counterexample becomes one testbench case. Offsets and IDs are those of
the block: word = offset[12:2] and bank = word[2:0]. Where a case needs a
given sequence of commands, the generator's seed and weights are chosen with
the reference model.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Case
     - Stimulus
     - Expected outcome
   * - RMW two apart
     - Writes of LBA 100 and LBA 101 (word 25) in flight. The device returns
       the CQ entry of LBA 100 in cycle t and of LBA 101 in cycle t+2. Repeat
       with t+1. Then read both LBAs, once with correct data and once with
       stale data for each.
     - Both signatures in word 25 after the second write-back. Clean reads
       pass, and stale data is flagged on each LBA.
   * - Bank conflict, other word
     - Writes of LBA 0 (word 0) and LBA 32 (word 8), both bank 0. CQ entry of
       LBA 32 in cycle t and of LBA 0 in cycle t+2, with a third CQ entry
       offered in cycle t+3.
     - ``cq_ready`` stays high. The update of LBA 0 is refused in E3 of its
       CQ entry and retried, and its entry is released in E11 instead of
       E6. Both signatures correct, and a read of both LBAs passes.
   * - Forwarded word overwritten
     - Writes of LBA 1 (word 0), LBA 32 (word 8) and LBA 0 (word 0), all in
       bank 0. CQ entries in cycles t, t+1 and t+2 in that order, and none
       from t+3 to t+9.
     - ``cq_ready`` stays high. The update of LBA 0 is refused and released
       in E11 of its CQ entry. All three signatures correct. Clean reads
       pass, and stale data is flagged on LBAs 0 and 1.
   * - Retry behind CQ entries
     - As "Bank conflict, other word", then CQ entries of N reads in
       consecutive cycles from edge E5 of the CQ entry of LBA 0 (N = 0, 1,
       4 and 20).
     - ``cq_ready`` stays high. The entry of LBA 0 is released in E11 + N,
       and a command held behind LBA 0 issues after that release.
   * - Entry reuse in one cycle
     - Keep every tracker entry busy with writes that the device holds.
       Complete one of them, W, so that a new write X that overlaps nothing
       issues in W's cycle C (E6), when W's entry is the only free one. The next
       command overlaps X.
     - X keeps its entry: the next command is held until X's release, and no
       command overlapping X issues while X is in flight.
   * - Slot issue and new command
     - Read R1 held behind write W. In the cycle after W's release, R1
       issues and the generator presents R2, which overlaps R1.
     - R2 issues in the following cycle and the holding slots are empty
       afterwards.
   * - Read ID free timing
     - All 256 IDs in use but one read of one LBA. Its data and CQ entry
       arrive in the same cycle.
     - The ID returns to the generator (``free_valid``) no earlier than E5 of
       its CQ entry, and no SQ entry carries it before that.
   * - Counter and race
     - Read R of LBA x. The device executes R, then a later write W of LBA x,
       and returns W's CQ entry first. R's data (old content) arrives after
       W's release. Repeat with R's data arriving in W's issue cycle.
     - x counts as raced, and no data error is logged.
   * - Data after time-out
     - A read's CQ entry with good status, and its data held back past the
       time-out. Then send the data while the ID is free.
     - "missing read data" logged once, the ID freed, the late data logged
       as unexpected and dropped without a compare.
   * - Repeated CQ entry
     - A write with ID 9 completes. Before ID 9 is issued again, repeat its
       CQ entry. Also send a CQ entry for an ID never issued.
     - Both logged and dropped. Tracker, ID map and shadow unchanged.
   * - Core reset
     - Core reset with writes and reads in flight. The device sends CQ
       entries and data while the block is stopped, its queues are reset,
       and software writes start.
     - Everything sent while stopped is dropped. No error after the start,
       and the first command takes a fresh ID and entry.
   * - Lapped version
     - Write LBA x, then issue 2^14 - 1 deallocates of one LBA elsewhere, so
       that a read of x stores the version of x. Issue one write elsewhere,
       and return stale data for x.
     - x counts as raced and the stale data is not flagged. No data error.

Model and RTL
-------------

The pipeline model follows the completion matcher and the shadow memory of
the RTL: the stages E1 to E3 and A to C, the refusal rule, the withdrawal
into the retry map, the retry's second table read in a cycle without a CQ
entry, forwarding from B and C, and the ID return path. It leaves out, as
noted above, the generator's table write queue and ``can_issue`` flops, the
status records and event counters, the checker's table reads and the fetch
path. Its shadow words have two lanes instead of four, and its banks one or
two rows. The RTL derives the refusal from the offered update and the rows
held in A and B, and the model computes it in the same way from the table
word of each stage, which cannot change while the stage holds the ID.
