=================================================
grade-1: trials p1 to p4 at a 7.5 ns core clock
=================================================

Trials p1 to p4 took the block through synthesis, placement, the clock tree
and its setup repair at 7.5 ns, each from its own worktree and build folder
at eight threads, to decide the fixes of the 133.33 MHz speed grade before
the first full run (Specification, section 10.9). Slacks are the flow's own
after the tree's repair (estimated parasitics, slow corner, setup margin
0.1 ns), and the classes were read from each ``4_cts.odb`` with the flow's
constraints and propagated clocks.

Trial p1 (commit 94ac23c) is release 1.2's RTL and flow with only the period
changed. Repair after the tree stopped at -0.54 ns with 42 endpoints short,
all but a few in the reference generator's vector registers, through the
CORDIC step (``iteration[0]`` to ``vector_re[18]``) and through the lane sum
and rounding:

.. code-block:: text

   final |  1 |  31 | 416 | 0 | 134 | +0.0% | -0.540 | -40.8 | -15.6 | 42 | u_reference_gen.vector_re\[18\]$_DFF_P_/D

Trial p2 added Booth multipliers and Yosys's carry-save adder trees
(``-booth -arith_tree``). Before repair the butterfly's first multiplier
stage improved from -0.84 to -0.54 ns, but the accumulate went from +0.23 to
-0.56 ns and the vector registers from -1.22 to -1.41 ns, so the adder trees
were left out and p2 went no further than placement.

Trial p3 kept Booth recoding alone, summed the rounding's partial products
in one carry-save sum, and led the SRAM clocks by 0.65 ns. Repair ended at
-0.46 ns and -8.1 ns of TNS, 42 endpoints, still on the CORDIC step. Its
database went to the plan's review (design review, section 6).

Trial p4 added the review's fixes: the CORDIC step as one carry-save sum,
the wrappers' own BIST enable pipelines, ``prof_tready`` off the issue gate's
enable, and the flow's 24 ns bound on ``scan_en`` into core flip-flops. The
tree's repair ended at -0.170 ns with 27 endpoints short, and global routing
found no overflow and ended its repair at -0.156 ns:

.. code-block:: text

   final |  0 |  41 | 502 | 0 |  95 | +0.0% | -0.170 |  -1.2 |  -1.0 | 27 | u_reference_gen.vector_im\[10\]$_DFF_P_/D
   Total          2339238        506309           21.64%             0 /  0 /  0
   final |  0 |  10 |  63 | 0 |  10 | +0.0% | -0.156 |  -0.7 |  -1.2 | 25 | u_reference_gen.vector_im\[19\]$_DFF_P_

Its worst path then ran from ``negate`` through three buffers to the 78
inversions of lane 0 and on through the sum. Run route-19a (commit 9240883)
gave each partial product kept control flip-flops of its own and started
the full flow. Placed, those flip-flops drove their 78 loads each across
the unit, and the paths from ``lane1_low_invert`` to the vector registers
read -1.8 ns before repair. The tree's first repair ended at -1.038 ns,
against p4's -0.188 ns, so the run was stopped in the clock tree stage and
the change taken back (commit f5d5d5d). The full run starts from p4's RTL.

.. code-block:: text

   final |  6 | 510 | 496 | 0 | 264 | +0.3% | -1.038 | -35.3 | -35.1 | 53 | u_reference_gen.vector_im\[0\]$_DFF_P_/D

Trial p4 was then taken through detailed routing and the four repair rounds
from its own global route (the flow of run route-19b, commit f5d5d5d, which
was stopped in detailed routing once this showed the same database). The
base route read -6.56 ns at ``u_dl1.bist_fail``. DL1's fail flag stood
1,100 um from its macro, the compare tree straddled the macro row, and two
of its nets routed 1,461 and 1,194 um for spans of 265 and 437 um, driven by
an ``sg13g2_nand4_1`` and an ``sg13g2_o21ai_1`` at 4 to 5 ns of slew. The
rounds split and rerouted those nets, and every other path closed:

.. code-block:: text

   eco   repaired: setup WNS -6.006 ns, TNS -6.006 ns, hold WNS 0.053 ns, 4 slew, 0 capacitance
   eco2  repaired: setup WNS -4.021 ns, TNS -4.021 ns, hold WNS 0.051 ns, 4 slew, 1 capacitance
   eco3  repaired: setup WNS -0.882 ns, TNS -0.882 ns, hold WNS 0.050 ns
   eco4  repaired: setup WNS -0.064 ns, TNS -0.064 ns, hold WNS 0.056 ns
   [WARNING FLW-0983] no tap within 1200 um for u_dl3_u_sram_clock_buffer, lead 0.321 ns

Sign-off on p4's last round (``make signoff`` in its worktree) passed 24
checks, DRC, LVS, routing, antennas, electrical, clocks, crossings,
equivalence and the gate-level runs among them. It failed ``slack`` on
``u_dl1.bist_fail`` alone, ``record`` (the recorded figures are release
1.2's at 8.333 ns), and power, drop and goals, whose workload was named in a
form that sign-off does not take (fixed in d658d09; the correlation run
then drew 39.17 mW against the goal of 41.03 mW, clock network 10.49 mW,
drop 0.28%). The own final checks failed ``clock_core_clk`` and the views
failed the pin match:

.. code-block:: text

   FAIL  slack        76 of 78 items passed, 295 s
         fail setup/func/slow_1p08V_125C: -0.26167 ns (at least 0), u_dl1.rdata[24]$_DFF_P_/Q to u_dl1.bist_fail$_SDFFE_PP0P_/D; 1 of 9729 endpoints miss
   FAIL  clock_core_clk  insertion 2.018 to 2.570 ns, mean 2.286 ns, limit 2.700 ns; skew 0.552 ns, limit 0.400 ns; macro lead 0.332 to 0.755 ns at 28 clock pins, target 0.550 to 0.750 ns
   PASS  hold_buffers    790 cells, 12900.4 um2 of 777020.4 um2 cell area, 1.66%, limit 10%
   pin_match: FAIL 68 differences between build/views/cpd_locator.lef and the pin map

The pin match found the ``dsa`` and ``dsb`` groups 27.72 um lower than in
release 1.2: the IO placer chooses positions inside each region from the
placement, which changed. Commit 23599aa places every signal pin at its
pin-map position, and an abstract written from p4's placement with it
matches the map (181 pins, 10 taps). The skew comes from the register groups
behind the read gates of ACC0, DL3 and UB and below band S's region buffer,
for which the repair rounds find no earlier tap within 400 um in their own
band; DL3's SRAM branch finds no tap of band S early enough for the lead.
Neither is fixed yet.

Commit aac96c3 held each wrapper's fail flag and enable pipeline in its
SRAM's interface region. Run route-20 (a clean ``make signoff`` of aac96c3,
with the sign-off configuration of d658d09, whose flow files are the same)
placed DL1's flag there, yet its compare cells stayed where the global
placer had put them, on the far side of the row, and the base route read
-7.3 ns on the same nets (1,317 and 1,236 um routed for 265 and 434 um of
span). The regions are made after global placement, so the compare tree
now follows the flag to just beyond its region there (commit fcabcac, trial
p5).

Trial p5 (commit fcabcac) took the compare-tree move and the pins placed
from the pin map through the clock tree. DL1's compare class read +0.266 ns
there, but the reference generator's rounding read -1.001 ns from
``gain_round`` (the first repair pass ended at -0.963 ns, against p4's
-0.188 ns), although its flip-flops spread over about the same area as in
p4. The gain step's control gated the lane 1 terms, the bias and the shift
ahead of the carry chain, so commit 4097d45 gives the gain step's real part
a sum of its own (trial p6).

.. code-block:: text

   final | 14 | 676 | 407 | 0 | 272 | +0.3% | -0.963 | -64.7 | -24.4 | 40 | u_reference_gen.vector_im\[1\]$_DFF_P_/D

Trial p6 (commit 4097d45) ended the tree's repair at -0.60 ns with 76
endpoints short, spread over three classes at about the same depth: the
accumulator's first multiplier stage (-0.645 ns), the CORDIC step (-0.626
ns) and the rounding, now from ``negate`` (-0.598 ns). With trial p4 at
-0.17 ns and p5 at -0.93 ns on nearly the same RTL, the reference generator
and the multipliers move by half a nanosecond with the placement, and a
full run of the present RTL and flow has not been made. P4's repair rounds
closed every such path on the routed database, from -0.17 ns at the tree.

.. code-block:: text

   final |  1 |  85 | 780 | 0 | 180 | +0.0% | -0.602 | -13.8 | -11.7 | 76 | u_reference_gen.vector_re\[16\]$_DFF_P_/D

The table compares the four trials. Trials p2 and p3 ran from changes that
were not committed as they stood.

=====  ==========  =========  ==================  ================  =====================
trial  commit      cells      worst, tree (ns)    TNS, tree (ns)    endpoints short
=====  ==========  =========  ==================  ================  =====================
p1     94ac23c     84,760     -0.540              -15.6             42
p2     \-          78,447     placement only      placement only    \-
p3     \-          79,582     -0.459              -8.1              42
p4     5f6b133     47,162     -0.170              -1.0              27
19a    9240883     47,588     -1.038, first pass  -35.1             53
p5     fcabcac     47,162     -0.930              -23.0             40
p6     4097d45     47,595     -0.602              -19.5             76
=====  ==========  =========  ==================  ================  =====================

The cell counts are the synthesized netlists with ABC's buffers, which the
floorplan removes; after placement's repair the four designs held 2.26 to
2.30 mm2 of cells and macros. The trials used the clock tree only as far as
the flow builds it, before the repair rounds on the routed database, and
they ran no sign-off.

Mutants
=======

Sign-off's mutants check passes on the release 1.3 RTL of commit 4097d45
(CI trial), 26 of 30 of all mutants and 16 of 20 of the control mutants
caught. The eight survivors are release 1.2's under new numbers, each with
its cause in records mut-2, route-16 and route-18: 17 (the lane B operand
gate's enable stuck at 1, which ``scripts/gate_activity_check.py`` catches),
20 and 98 (either term of the sample store's blocked input blocks it alone),
26 (ACC0's enable stuck high), 32 (ACC0 read in the first block), 96 (the
ring node's ``waiting``), 108 (the readout queue's flush) and 111 (the BIST
start outside IDLE). No new survivor comes from the rewritten rounding,
CORDIC step or issue-gate enable.
