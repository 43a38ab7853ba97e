Run 36: error log and time-out tests widened, both ECO grades signed off again
=============================================================================

Runs 33 to 35 left three gaps in the release 2.2 bench: the error log
tests placed only CQ records on the pop and clear edges, the last-beat
sweeps around the time-out ran at TIMEOUT 0 only, and nothing read
OUTSTANDING around a read's last beat. Commit 57a851f closes them in the
bench patch, states the time-out scan's wait as the RTL has it in the
specification patch, and leaves the RTL and both layouts as they were
(final DEF sha256 24b92ed7... and 32951751...). Both ECO configurations were
then signed off again in whole runs, one after the other.

The new cases
-------------

* ``errlog_edges`` makes the new record from each source: a CQ entry with
  an unknown ID, a bad fetch, and an LBA of no read (32 beats,
  UNEXPECTED_READ). Each is taken on every edge from 40 edges before the
  ERRLOG_HI read's data edge to 8 after it, in an empty and a full log, and
  around a CLEAR_ERRORS at and beside the pop's edge. The bench measured 4,
  4 and 8 edges from the transfer to the record.
* ``timeout_wait`` places the read's last beat on every edge from 10 before
  to 4 after the time-out at TIMEOUT 1, at three positions of the scan
  (two of them three edges before and two after a visit of the read's ID),
  and runs a burst of 12 error records on both phases of the two-cycle
  step.
* ``read_timeout`` reads OUTSTANDING with its data edge from 6 before to 30
  after the later of the read's CQ entry and its last beat, 12 edges apart,
  in both orders. The count must not fall before both have been taken, and
  once down it must stay down. The specification gives no cycle bound for
  freeing the ID, so only the order is checked. The bench saw the count
  fall 13 edges after the last beat when the CQ entry came first, and 6
  after the CQ entry when it came last.

Each check fails on a bad input::

    BENCH FAIL test=errlog_edges cycle 6699: empty log, new record's bad fetch taken -4 edges
      from the read's data: returned none and left none (0 dropped)             (READY-only RTL)
    BENCH FAIL test=errlog_edges cycle 6111: empty log, new record's unexpected LBA taken -8 edges
      from the read's data: returned none and left none (0 dropped)             (READY-only RTL)
    BENCH FAIL test=timeout_wait cycle 20485: MISSING_READ for ID 0, whose LBAs all counted for
      the read (last beat 1330 edges after its CQ entry)                        (READY-only RTL)
    BENCH FAIL test=read_timeout cycle 1201: last beat after the CQ entry, 12 edges apart:
      OUTSTANDING read 0 commands with its data taken -6 edges after the later
      of the two, expected 1                              (read freed at its CQ entry)

The last line comes from a copy of the final RTL in which ``rd_done`` is
``rd_cq``, so that a read's ID is freed as its CQ entry is taken.

The scan's wait
---------------

The first form of the burst check followed the specification's sentence
"the scan waits in each cycle in which the completion path writes an error
record, so a stream of bad completions delays it by that many cycles", and
failed on the final RTL::

    BENCH FAIL test=timeout_wait cycle 795273: TIMEOUT 1, position 0, 12 CQ records from 1327
      edges after the CQ entry: last beat 1347 edges after it unexpected, expected the first
      unexpected at 1348

In ``qex_cqmatch`` only a due visit waits for a record (``scan_visit =
scan_due & ~s3_record & ~scan_held``), and the count between visits runs on
in record cycles. A burst that begins in the step's count therefore delays
the scan by up to TIMEOUT cycles less than its length. The RTL is right to
do so: the wait exists because MISSING_READ shares the completion path's
record slot, and only a visit writes that slot. The specification now says
this (Interface specification, "Read data"), and the check wants 12 edges
on one phase of the step and 11 on the other. It passes on the final RTL
and fails on a copy whose count also stops in record cycles::

    BENCH FAIL test=timeout_wait cycle 295481: TIMEOUT 1: bursts of 12 CQ records from 1328 and
      1327 edges after the CQ entry both delayed the time-out by 12 edges, expected 12 on one
      phase of the scan step and 11 on the other

Release 2.1's specification keeps the old sentence, since it is locked.

Results
-------

Every run of the bench passes on the final RTL; the runs other than
``ready,errors,...`` give the same FIGURE lines as before. That run takes
5 s with the project's flags, against 2 s before. Sign-off's -O1 build of
the bench compiled in 316 s (largest file 13.5 MB), against 208 s.

::

    875 MHz, make signoff-eco2 on 57a851f
    PASS  bench        15 of 15 items passed, 1137 s
    PASS  gatesim      24 of 24 items passed, 1958 s
    PASS  mutants      2 of 2 items passed, 2048 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS nvme_qex_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    sign-off command exit 0, own checks exit 0

    1 GHz, make signoff-1g-eco2 on 57a851f, after the 875 MHz run
    PASS  bench        15 of 15 items passed, 1049 s
    PASS  gatesim      24 of 24 items passed, 1951 s
    PASS  mutants      2 of 2 items passed, 2013 s
    PASS  goals        13 of 13 items passed, 0 s
    SIGNOFF PASS nvme_qex_1g_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    sign-off command exit 0, own checks exit 0

=================================  ======================  ======================
figure                             875 MHz                 1 GHz
=================================  ======================  ======================
setup at SS (goal)                 +176.6 ps (+171.8)      +136.5 ps (+134.0)
hold at FF, func and shift         +7.1, +7.1 ps           +7.0, +7.0 ps
power at SS (goal)                 25.97 mW (28.55)        27.99 mW (30.23)
static drop VDD, VSS               1.37%, 1.45%            1.38%, 1.53%
mutants killed; line, branch       29 of 30; 100%, 100%    29 of 30; 100%, 100%
whole run, 8 threads               37 minutes              38 minutes
=================================  ======================  ======================

The layouts did not change, so the layout figures equal runs 34 and 35.

Hand-off. The first ``make handoff-check-eco2`` after these runs was given
4 threads, so the stamps of release 2.1's synthesis and layout no longer
matched and make rebuilt both grades' release 2.1 databases inside the ECO
targets. There the release's hold ECO stage ran sign-off's parasitics with
the ECO's configuration and failed::

    error run: files.def: there is no file build/eco2/875/pnr/7_finish.def

The ECO's sign-off, own-check and hand-off targets now make the start
database first, at the level where the release's configuration is still
set (commit 7b591dc). ``make eco2-start`` and ``grade-eco2-start`` at
8 threads rebuilt both starts with run 28's DEF (sha256 afe28739... and
898d7de9...) and the same databases as the ECOs' inputs, and ``make
handoff-check-eco2`` and ``handoff-check-1g-eco2`` then passed every view
(abstract, LEF pins, netlist, both SDC views, Liberty at SS, TT and FF,
manifest).

CI. ``.ci/run`` alone in a clean clone with an empty ``HOME`` passed on
commit 90abbb6 in 934 s: sign-off's function checks 931 s, the ECO
configurations' lock, design and bench 268 s beside them (bench 288 and
294 s). A first attempt with the whole environment cleared failed in the
flow at once, because the kit's location was gone with it::

    Error: floorplan.tcl, 1 can't read "::env(FLOW_HOME)": no such element in array

Not run: the release runs of release 2.2.
