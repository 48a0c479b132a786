====
Runs
====

The table lists each run that decided something. Slack is at the slow corner
with 5% derates and 250 ps of setup uncertainty. Figures before the clock tree
use ideal clocks and estimated wires. A dash means not measured at that stage.

=============  ========  ==================  =========  =========  ======  ========  =====  ======================
run            commit    stage reached       WNS (ns)   TNS (ns)   hold    overflow  DRC    area
=============  ========  ==================  =========  =========  ======  ========  =====  ======================
synth-1        2478bf3   synthesis           \-         \-         \-      \-        \-     0.538 mm2 of cells
place-1        a75c7b7   detailed placement  -0.40      -1.98      \-      \-        \-     57.6% utilization
grt-trial-1    a75c7b7   global route trial  \-         \-         \-      1,252     \-     57.4% utilization
ci-1           d73224b   detailed placement  -0.001     -0.001     \-      \-        \-     57.4%, 52,887 cells
cts-1          d73224b   global route        -0.064     -0.70      +0.044  1,878     \-     2.53% hold buffers
cov-1          d73224b   RTL coverage        \-         \-         \-      \-        \-     \-
=============  ========  ==================  =========  =========  ======  ========  =====  ======================

The records are ``synth-1.rst``, ``place-1.rst``, ``grt-trial-1.rst`` and
``ci-1.rst`` and ``cts-1.rst`` (its slack is after the tree and repair, before
global route, which did not close). The run cov-1 is the sign-off coverage check alone: 98.9% of
lines (1,148 of 1,161) and 98.9% of branches (537 of 543). Not reached: a BIST
abort inside the entry guard, the BIST state default, the mismatch branch of the
256x32 wrapper (the fault run uses other macros), and three saturation branches
of the reference generator (conjugate of -32768 and the rotated sum limits).

The synthesis and placement of synth-1 and place-1 ran on the working tree
that these commits recorded; the commit named is the first that holds the RTL
or flow files of the run.
