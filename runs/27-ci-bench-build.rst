Run 27: the bench build, CI time and the SRAM wrapper's mutants
================================================================

CI alone took 1,707 s on release 2.0 (run 23), against 1,011 s on release
1.4, and each of its bench builds spent about 11 minutes compiling one
generated file.

Cause
-----

The slow file holds the bench's main ``initial`` process. The simulator
inlines every task that the process calls into one coroutine and never
splits a coroutine, so the process becomes one C++ function:

==========================  ===========================  ========  ================  ============
build                       file                         size      longest function  compile
==========================  ===========================  ========  ================  ============
release 1.4 (ddfb9f1), -Os  ``Vnvme_qex_tb__7.cpp``      10.0 MB   149,490 lines     351 s
release 2.0 (bb6bfa1), -Os  ``Vnvme_qex_tb__10.cpp``     20.8 MB   286,143 lines     733 s
release 2.0, sign-off -O1   ``Vbench_nvme_qex_tb__10``   20.8 MB   286,143 lines     753 to 795 s
==========================  ===========================  ========  ================  ============

The RTL plays no part. Release 2.0's RTL with the old wrapper, without the
assertion, without the unknown select or without the clock gate gives a
byte-identical 20,753,797-byte file; release 1.4's RTL with release 1.3's
bench gives the same size, and release 2.0's RTL with release 1.4's bench
gives the old 10.0 MB file. The construct is the bench's main process, which
calls every test task, and release 1.3's bench has twice the tasks. At -O1
the compiler spends 75% of the file's 837 s in incremental SSA updates after
inlining into that function; at -O0 the file takes 61 s.

Sign-off already compiles a long process without optimisation, but only in
the root class's files. The bench's ``fork ... join_none`` blocks inside
automatic tasks give the bench a class of its own, so the process never
reaches those files. With the forks removed in a scratch copy the process
lands in ``___024root__10.cpp``, which sign-off's rule would catch. The bench
is locked, so that change cannot be made here.

Fix
---

* Our own bench builds (``make bench``, ``sram-shares``,
  ``sram-checks-fail``) verilate first and then compile through
  ``tools/compile_bench.py``, which moves any generated file with a process
  of over 20,000 lines into the files built without optimisation. The
  SRAM share count's build fell from 755 s to 100 s with the same shares,
  and the twelve bench runs take 5.7 s of CPU against 5.8 s.
* The SRAM share count and sign-off's checks cannot share a build: sign-off
  builds the bench itself, three times (bench, coverage, mutants), from the
  design's file list, and empties its folder on each run, while ours needs
  the share monitor compiled in. Ours is now short enough that it need not.
* No compiler option reaches sign-off's compile except a global flag through
  the environment, and none pays for itself: -O0 everywhere made the runs
  9 times slower (52 s against 5.8 s), -O1 with -fno-inline 3.7 times
  (21.5 s), and -fno-early-inlining, -fno-inline-functions-called-once,
  large-function-growth=0 and -Og each still took over 9 minutes on the
  file. None was added.
* Sign-off's branch of CI now runs with 12 jobs, so that its three builds
  run side by side, and the flow branch takes the other 3 cores.

Result
------

CI alone on the release commit 34d4ebe (``.ci/run`` in a clean clone, empty
``HOME``, nothing else running) passed in 882 s against the 1,200 s aimed
at, where release 2.0 took 1,707 s (run 29)::

    ci-signoff             PASS   879 s   (release 2.0: 1,704 s)
    bench-random-starts    PASS    23 s
    sram-shares            PASS    93 s   (730 s)
    sram-checks-four-state PASS     2 s   (new)
    ci-flow                PASS    23 s
    floorplan-check        PASS     2 s
    equivalence            PASS    13 s
    early                  PASS   205 s
    ci-1g                  PASS   245 s

Sign-off's bench check took 734 s, coverage and mutants ended 32 and 143 s
after it, so the three builds overlapped. Each build still spends about 13
minutes on the bench's main process, which sign-off compiles with
optimisation; that stays as long as the bench's processes live in a class
of their own and sign-off's rule for long processes reads the root class
only.

The SRAM wrapper's mutants
--------------------------

``make sram-checks-fail`` ran on the content of release 2.0 (commit
bb6bfa1, 3 threads) and passed in 2,226 s, most of it the three two-state
builds before the fix::

    sram-gate-open: fails on its bad input: [1000] %Error: qex_sram.sv:46: Assertion failed in nvme_qex_tb.dut.u_cmdtab.u_table.clock_gate_closed: 'assert' failed.
    sram-stale-read: fails on its bad input: BENCH FAIL test=workload cycle 30425: counter LBAS_COMPARED is 629, expected 165 to 165
    sram-shares: fails on its bad input: FAIL u_cmdtab.u_table at 875 MHz: measured 0.0750, table 1.0750

The late-read copy of the shadow was then run in four states (the simulator
named in ``tools/README.rst``, seed 1), the new ``make
sram-checks-four-state``, 3 s:

* With the wrapper's unknown select the workload run fails at cycle 502
  (``read of 0x048 gave unknown bits``, and the error log's assertions
  ``a_count_bound`` and ``a_pointers_one_hot``). The feared case, an unknown
  that takes the else branch of a compare, does not arise: the register
  read checks ``$isunknown``. The copy fails all twelve bench runs.
* Without the select the workload run passes (912 read LBAs judged, against
  928 without the mutant). The bench judges read data only through the
  block's counters and error records, so a late capture shows only where the
  macro's word changes between the right cycle and the late one, and only 2
  of the workload's 912 checker reads meet another access to the same bank
  in the next cycle. Six of the twelve runs catch it (hazards, ids, raced,
  errors, reset_ctl, ordering), ids by 787 LBAs against a bound of 785. The
  SRAM mutant targets run the workload alone, which is the gap; the target
  checks both outcomes so that a change shows.

A crash or an empty log fails the target (tried with the simulator replaced
by ``false`` and ``true``). ``make checks-fail-demo`` on that content could
run only 15 of its 21 cases without a routed layout; on run 26's layouts all
21 failed on their bad inputs, once the netlist edit of the SRAM gate case
was made to span the instance's lines (it had matched nothing after the gate
grew). Both targets were run again on the release commit (run 29).
