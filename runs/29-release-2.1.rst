Run 29: release bars and hand-off of release 2.1
================================================

In the clone of run 28, the clone was moved to commit f7606e3, which holds
run 28's record and changes no file that a layout stage reads (the SRAM share
count's bench build, CI steps, the model check's CRPR fix and run records).
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` rebuilt the SRAM
share count's bench with the new build (about 100 s), rebuilt no layout
stage, and passed the release bars of both configurations, with every
recorded figure within its bound and every own check passing. It took
1 h 15 min::

    SIGNOFF PASS nvme_qex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nvme_qex_1g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SRAM shares exit 0, 875 MHz grade exit 0, 1 GHz grade exit 0

The clone was then moved to commit 34d4ebe, which adds documents, run 28's
record and the routed pictures only, and release 2.1 is that commit. On it:

* ``make handoff-check`` (2 min) wrote and checked the views of both grades.
  The abstract, the pins against release 1.2's table, the netlist proof,
  both modes' SDC views, the SS, TT and FF timing models and the manifests
  pass at both grades.
* ``make checks-fail-demo`` (2 min): every own check fails on its bad input,
  the model check on release 2.0's model of ``rd_tuser[12]`` among them.
* ``make sram-checks-fail`` (158 s, against 2,226 s before run 27's build
  fix) and ``make sram-checks-four-state`` (3 s) pass, with the same lines as
  in run 27.

Timing models
-------------

Worst model less flat over the 2,676 arcs of each model, in ps. For setup,
hold and the late clock to output a positive figure is pessimistic; for the
early clock to output a negative one is. The bounds are 2 ps of optimism and
10 ps of pessimism.

=======  ======  ======  ======  ==========  ===========  =====================
grade    corner  setup   hold    late c2o    early c2o    release 2.0's miss
=======  ======  ======  ======  ==========  ===========  =====================
875 MHz  SS      +0.65   +1.38   +0.70       -0.41        hold -2.31
875 MHz  TT      +0.36   +0.95   +0.51       -0.51        hold -2.00
875 MHz  FF      +0.30   +0.53   +0.32       -0.46        (passed)
1 GHz    SS      +0.75   +1.34   +0.67       -0.60        setup -2.42, hold -2.03
1 GHz    TT      +0.42   +0.94   +0.56       -0.49        setup -2.66
1 GHz    FF      +0.30   +0.52   +0.34       -0.22        (passed)
=======  ======  ======  ======  ==========  ===========  =====================

No arc of either grade is optimistic by more than 0.25 ps (run 26), and the
largest pessimism is 1.38 ps of hold at ``s_axil_wvalid``.

CI
--

``.ci/run`` on commit 34d4ebe in a clean clone with an empty ``HOME``, with
nothing else running, passed in 882 s: sign-off's branch 879 s (12 jobs),
the flow branch 606 s (3 threads). The steps are timed in run 27.
