=====================================================
grade-2: attempts 2 and 3 at a 7.5 ns core clock
=====================================================

Attempt 1 was trial p4, taken through sign-off (record grade-1). Attempts 2
and 3 are clean ``make signoff`` runs of committed heads at eight threads,
each with a stated fix of a cause that the run before it showed. Trials p7,
p7b and h1 went beside them, at four to eight threads, to judge the fixes of
attempt 3 at placement and at the clock tree. Slacks at placement are before
timing repair, with ideal clocks; slacks at the tree are after its repair,
with propagated clocks and estimated parasitics, read from each
``4_cts.odb`` with the flow's constraints.

Trials
======

Trial p6 (the RTL of attempt 2) showed three classes whose logic, not their
placement, set the slack. Each path below is its worst at placement:

.. code-block:: text

   -0.807  u_engine.u_accumulator.reference_imag[8] -> real_imag_high[18]   16 x 8 product, Booth
   -1.142  u_reference_gen.iteration[0] -> vector_re[16]                    0.7 ns of shift-select buffers, two carry chains
   -1.209  u_reference_gen.lane1_high[8] -> vector_re[13]                   sum, saturation and vector select in one step

Trial p7 (commit c0f59e3) gave the rounding's sum a step of its own, the
CORDIC shifts one-hot selects of their own and a carry select for the low
carry, and the accumulator's products a nibble stage. At placement:

===================================  =========  =========
class                                p6         p7
===================================  =========  =========
accumulator multiplier, first stage  -0.807     +0.180
accumulator pair sums (new stage)    \-         > +1.0
reference generator CORDIC step      -1.142     -0.113
reference generator sum              -1.209     +0.431
reference generator round and write  \-         > +1.0
butterfly multiplier, first stage    -1.349     -0.250
===================================  =========  =========

After the tree's repair p7 read -0.313 ns, and every path of the three
classes ended at +0.097 to +0.107 ns, on cells of the smallest drive: the
repair stops at its margin of 0.1 ns. Trial p7b repeated p7 with a margin of
0.2 ns (commit bf88602). The classes then ended at +0.205 ns (accumulator
nibbles), +0.222 ns (CORDIC), +0.436 and +0.671 ns (rounding), +0.238 ns
(reference multiplier) and +0.179 ns (accumulator product sums), and the
butterfly's first stage at +0.090 ns. The worst path was then one endpoint,
``u_bist.bist_en`` to the sample store's gate enable at -0.313 ns, through
the OR of all fourteen wrappers' blocked outputs across the die, with the
gate clocked 1.06 ns before the launch. Commit dddd8c4 gives the store its
own copy of the BIST enable pipeline.

Trial h1 rebuilt only the clock tree stage on p6's placement with the SRAM
branches taken from the trunk and the late groups fed early (commit
b4fb9b1), measured with placement parasitics:

=====================  =================  =================
figure                 p6's tree          h1
=====================  =================  =================
register insertion     2.183 to 2.594 ns  2.221 to 2.532 ns
register skew          0.410 ns           0.310 ns
SRAM clock lead        0.358 to 0.715 ns  0.585 to 0.666 ns
setup after repair     -0.60 ns           -0.47 ns
hold buffers           712                659
clock buffers          1,115              1,186
=====================  =================  =================

The worst derate on a read path is DL3's, 0.143 ns of the 0.20 ns allowed.
42 clock pins read more than 0.15 ns of slew on the estimate, none on the
SRAM branches, the worst 0.431 ns at the four buffers behind the reference
generator's multiplier gate. Slew was not measured on p6's tree.

Attempt 2
=========

Attempt 2 is a clean ``make signoff`` of commit e9a5eaa, the RTL of trial
p6 with DL1's compare tree beside its fail flag and every pin placed from
the pin map (build started 16:28, sign-off ended 18:48). Its tree and global
route equal p6's (-0.602 ns after the tree's repair, -0.529 ns at global
route with no overflow). The rounds on the routed database read, in each
round's own session (routed, then repaired):

.. code-block:: text

   [INFO FLW-0950] routed: setup WNS -1.475 ns, TNS -9.374 ns, hold WNS -0.155 ns, 120 slew, 47 capacitance
   [INFO FLW-0950] repaired: setup WNS -0.294 ns, TNS -1.329 ns, hold WNS 0.051 ns, 0 slew, 3 capacitance
   [INFO FLW-0950] routed: setup WNS -1.844 ns, TNS -17.963 ns, hold WNS -0.067 ns, 15 slew, 10 capacitance
   [INFO FLW-0950] repaired: setup WNS -1.118 ns, TNS -8.413 ns, hold WNS 0.051 ns, 0 slew, 4 capacitance
   [INFO FLW-0950] routed: setup WNS -1.765 ns, TNS -15.609 ns, hold WNS 0.048 ns, 0 slew, 0 capacitance
   [INFO FLW-0950] repaired: setup WNS -1.098 ns, TNS -7.848 ns, hold WNS 0.053 ns, 0 slew, 0 capacitance
   [INFO FLW-0950] routed: setup WNS -1.724 ns, TNS -15.164 ns, hold WNS 0.054 ns, 0 slew, 0 capacitance
   [INFO FLW-0950] repaired: setup WNS -1.101 ns, TNS -7.843 ns, hold WNS 0.054 ns, 0 slew, 0 capacitance

Sign-off passed 27 checks (DRC, LVS, routing, antennas, electrical,
clocks, crossings, equivalence, gate-level runs, power and drop among them)
and left ``slack`` and ``record`` open. DL1's compare tree closed. The
accumulator's first multiplier stage set the slack, the class that p6 read
at -0.645 ns at the tree:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.6844 ns (at least 0), u_engine.u_accumulator.reference_imag[10]$_DFF_P_/Q to u_engine.u_accumulator.real_imag_high[22]$_DFF_P_/D; 35 of 9728 endpoints miss, by 14.66 ns in all
   OPEN  clock_core_clk  insertion 2.114 to 2.594 ns, mean 2.285 ns, limit 2.700 ns; skew 0.480 ns, limit 0.400 ns; macro lead 0.184 to 0.693 ns at 28 clock pins, target 0.550 to 0.750 ns
   PASS  hold_buffers    870 cells, 14206.8 um2 of 798954.7 um2 cell area, 1.78%, limit 10%
   pin_match: PASS 181 signal pins and 10 supply taps of build/views/cpd_locator.lef match the pin map

Hold ended at +0.058 ns, the all-macro BIST drew 110.61 mW and the
correlation run 40.165 mW (goals 115.12 and 41.03 mW), and scan shift,
BIST over the TAP, the four-state reset, chains (478 and 477), utilization
(55.5%) and pin sides passed. The pin match, which failed in p4, passes.

Attempt 3
=========

Attempt 3 is a clean ``make signoff`` of commit b4fb9b1: the register stages
and selects of trial p7, the setup margin of 0.2 ns (p7b), the sample
store's own BIST pipeline copy, and the clock tree of trial h1 (build
started 17:31, flow ended 19:44). The tree stage met its targets on the
estimate and closed setup there for the first time in this speed grade:

.. code-block:: text

   [INFO FLW-0935] SRAM clock lead 0.599 to 0.703 ns, worst 0.053 ns from target, worst branch derate 0.144 ns
   [INFO FLW-0982] core_clk after balance: 4185 registers, arrival 2.225 to 2.544 ns, mean 2.385 ns, spread 0.320 ns
   final |  0 |   2 | 117 | 0 |  0 | +0.0% |  0.203 | 0.0 | 0.0 | 0 | u_reference_gen.lane1_low\[26\]$_DFF_P_/D

Global routing found no overflow (25.95% of Metal2 to Metal5 used) and ended
its repair at +0.030 ns, the worst endpoint already in the butterfly's
product of ``diff_real`` by the upper part of the cosine
(``real_cos_high[19]``). Detailed routing took that product to -1.118 ns,
and no round mended it:

.. code-block:: text

   [INFO FLW-0950] routed: setup WNS -1.118 ns, TNS -13.077 ns, hold WNS -0.123 ns, 137 slew, 53 capacitance
   [INFO FLW-0950] repaired: setup WNS -0.313 ns, TNS -2.566 ns, hold WNS 0.051 ns, 1 slew, 2 capacitance
   [INFO FLW-0950] routed: setup WNS -0.787 ns, TNS -8.796 ns, hold WNS 0.045 ns, 1 slew, 5 capacitance
   [INFO FLW-0950] repaired: setup WNS -0.499 ns, TNS -4.330 ns, hold WNS 0.057 ns, 0 slew, 4 capacitance
   [INFO FLW-0950] routed: setup WNS -0.854 ns, TNS -8.733 ns, hold WNS 0.046 ns, 1 slew, 0 capacitance
   [INFO FLW-0950] repaired: setup WNS -0.512 ns, TNS -4.071 ns, hold WNS 0.056 ns, 0 slew, 0 capacitance
   [INFO FLW-0950] routed: setup WNS -0.831 ns, TNS -8.654 ns, hold WNS 0.048 ns, 0 slew, 0 capacitance
   [INFO FLW-0950] repaired: setup WNS -0.572 ns, TNS -4.751 ns, hold WNS 0.061 ns, 0 slew, 0 capacitance

The path kept the same cells from the first round on: the Booth encoding of
``cosine[13]`` (1.3 ns with its buffers), a partial product, three
``sg13g2_xnor2_1`` of the compressor at 0.43 to 0.48 ns of slew (the kit has
no stronger XOR or XNOR), and a 26-bit carry chain, one of whose
``sg13g2_xnor2_1`` drives 0.051 pF at 0.69 ns of slew. Its capture
flip-flops clock 0.17 ns before ``cosine[13]``. The sibling product of the
same cosine by ``diff_imag`` (``imag_cos_high``) synthesized to a shorter
chain and read +0.58 ns on the second round's database (the flow's
extraction, unscaled). The register range on the
routed tree also opened again, to 0.57 ns before the first round's balance:
DL3's read group arrived 0.16 ns after every other group, with no earlier
tap within 400 um of its band, and the routed rounds do not feed groups.

Sign-off on the last round passed 26 checks and failed three items:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 181 s
         fail nets: 1 nets break an antenna rule: eco2_split_5_net on Metal3 at place27179/A (ratio 213.20, at most 200.00)
   OPEN  slack        76 of 78 items passed, 284 s
         fail setup/func/slow_1p08V_125C: -0.88451 ns (at least 0), u_engine.u_butterfly.cosine[13]$_DFF_P_/Q to u_engine.u_butterfly.real_cos_high[18]$_DFF_P_/D; 12 of 10631 endpoints miss, by 9.062 ns in all
   SIGNOFF FAIL cpd_locator (not signed off): 26 passed; failed: antenna; open: slack, record
   OPEN  clock_core_clk  insertion 2.132 to 2.649 ns, mean 2.318 ns, limit 2.700 ns; skew 0.517 ns, limit 0.400 ns; macro lead 0.597 to 0.716 ns at 28 clock pins, target 0.550 to 0.750 ns
   PASS  hold_buffers    890 cells, 14533.3 um2 of 885320.2 um2 cell area, 1.64%, limit 10%
   PASS  chains          lengths 535 534 534 534 534 534 534 534, longest 0.19% over the shortest, limit 2%
         fail power_mw: 43.609 (at most 41.03)

The worst path of each class, read on the last round's database with
sign-off's slow extraction and its ``func`` constraints, is below. Every
class but the butterfly's first stage closes, so attempt 3 supports a core
clock period of 8.385 ns in every mode (7.5 ns less the worst setup slack).

======================================  =========  ===================================================
class                                   slack      path
======================================  =========  ===================================================
butterfly multiplier, first stage       -0.885     ``cosine[13]`` to ``real_cos_high[18]``
accumulator nibble products             +0.023     ``reference_imag`` to ``real_imag_nibble``
butterfly multiplier, second stage      +0.193     ``imag_sin_high[10]`` to ``product_real[34]``
``prof_tready``, 4.2 ns                  +0.447     ``prof_tready`` to ``prof_tdata[19]``
BIST compare                            +0.516     ``bist_expect_bit`` to ``u_acc1.bist_fail``
macro read into its capture flip-flop   +0.528     ACC0 ``A_DOUT[26]`` to ``u_acc0.rdata[26]``
accumulate                              +0.528     ``u_acc0.rdata[28]`` to ``acc_wdata[17]``
reference generator multiplier, first   +0.557     ``lane0_b[1]`` to ``lane0_low[14]``
butterfly control                       +0.570     ``pass[2]`` to ``diff_imag[14]``
ring request into the register file     +0.671     ``req_addr[13]`` to ``tw_wdata[20]``
accumulator pair sums                   +0.680     ``real_imag_nibble`` to ``real_imag_high[24]``
accumulator product sums                +0.800     ``imag_imag_high[3]`` to ``product_real[32]``
scheduler control                       +0.820     ``work_product[1]`` to ``second_held[30]``
reference generator CORDIC step         +0.889     ``vector_re[14]`` to ``vector_re[17]``
flip-flop into macro enables            +0.975     ``bist_en`` to CR0 ``A_BIST_MEN``
======================================  =========  ===================================================

The reference generator's sum and rounding and every other class lie beyond
+1.0 ns. Hold ended at +0.061 ns, the all-macro BIST drew 111.69 mW (goal
115.12 mW) and the correlation run 43.61 mW (goal 41.03 mW: clock 12.17,
sequential 10.65 and combinational 11.74 mW against attempt 2's 10.49, 9.84
and 10.79 mW), the drop was 0.46%, and scan shift, BIST over the TAP, the
four-state reset, utilization (57.5%), pin sides and the pin match passed.
The size check counted 44,749 cells, buffers and ties aside (attempt 2:
37,167).

Skew round (run a3s)
====================

Commit f0b69c4 adds a fifth round after the last repair round (the skew
round, flow/eco_skew.tcl) for the two misses that the routed rounds could
not mend. Trial t5 ran it at four threads on the second round's database
(-0.336 ns after its repair). Run a3s then ran it at eight threads on a3's
last round, in a copy of a3's build whose files were dated after the
checkout so that only the new round ran, and signed off the result as
``make signoff`` of f0b69c4 does (its pending list was still e2f0aef's):

.. code-block:: text

   [INFO FLW-0992] u_dl3.u_read_gate.u_gate     64 registers, 2.576 to 2.614 ns, -0.171 ns: feed on clknet_3_1_0_core_clk and 2 pads
   [INFO FLW-0992] u_sample_store.u_sample_gate.u_gate  88 registers, 2.196 to 2.492 ns, -0.049 ns: feed on clknet_2_1_0_core_clk and 1 pads
   [INFO FLW-0994] clknet_leaf_91_u_engine.datapath_clk: 5 flip-flops miss by up to 0.885 ns, launched paths leave 0.745 ns, clock at 2.213 ns: 2 pads
   [INFO FLW-0994] clknet_leaf_90_u_engine.datapath_clk: 5 flip-flops miss by up to 0.860 ns, launched paths leave 0.780 ns, clock at 2.219 ns: 2 pads
   [INFO FLW-0994] clknet_leaf_89_u_engine.datapath_clk: 2 flip-flops miss by up to 0.458 ns, launched paths leave 0.363 ns, clock at 2.232 ns: 2 pads
   [INFO FLW-0950] repaired: setup WNS -0.377 ns, TNS -2.874 ns, hold WNS 0.060 ns, 0 slew, 0 capacitance

The skew limit capped the butterfly flip-flops' pads at two, against the
seven that their launched paths had room for. Sign-off and the final checks:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: eco2_split_5_net on Metal3 at place27179/A (ratio 213.20, at most 200.00)
   OPEN  slack        76 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.63597 ns (at least 0), u_engine.u_butterfly.cosine[13]$_DFF_P_/Q to u_engine.u_butterfly.real_cos_high[21]$_DFF_P_/D; 12 of 10631 endpoints miss, by 6.118 ns in all
   SIGNOFF FAIL cpd_locator (not signed off): 26 passed; failed: antenna; open: slack, record
   FAIL  clock_core_clk  insertion 2.142 to 2.509 ns, mean 2.319 ns, limit 2.700 ns; skew 0.367 ns, limit 0.400 ns; macro lead 0.602 to 0.716 ns at 28 clock pins, target 0.550 to 0.750 ns; passes, so its pending row must go
   PASS  hold_buffers    890 cells, 14533.3 um2 of 885601.4 um2 cell area, 1.64%, limit 10%
   pin_match: PASS 181 signal pins and 10 supply taps of build/views/cpd_locator.lef match the pin map
         fail power_mw: 43.743 (at most 41.03)

The clock tree now meets every target of section 8.4 (the check failed only
on its pending row, since removed). The slack improved by 0.249 ns, so run
a3s, the best of the three attempts, supports a core clock period of
8.136 ns in every mode. Its worst paths by class, read as for a3: butterfly
first stage -0.636 ns, accumulator nibble products +0.034 ns, butterfly
second stage +0.129 ns (the padded flip-flops launch it), ``prof_tready``
+0.447 ns, accumulate +0.510 ns, BIST compare +0.519 ns, macro read
+0.535 ns, reference multiplier +0.557 ns, and every other class beyond
+0.55 ns. Hold ended at +0.062 ns (fast corner), the BIST drew 111.78 mW
and the correlation run 43.74 mW (clock 12.31 mW), and the drop was 0.46%.

Not run: ``--record`` and ``--release`` (nothing passes), the strict
antenna deck, the spare cell list of release 1.3 (no release).

What the attempts leave
=======================

Three attempts were made, each a full run with a stated fix of what the run
before it showed. Attempt 2 (a2) fixed what p4 showed (DL1's compare tree,
the pins); attempt 3 (a3) what p6 and a2 showed (the logic depth of the
reference generator and the accumulator, the SRAM lead, the skew); and its
skew round what a3 showed (DL3's read group). The speed grade is not
closed. The one
class that misses is the butterfly's first multiplier stage, whose product
of ``diff_real`` by the cosine's upper part lost 0.9 ns between global and
detailed routing while the same product of ``diff_imag`` kept its slack.
The butterfly has no cycle to spare; the fix proposed in specification
10.9 moves the twiddle's Booth encoding into stage 1. The antenna miss
wants the routed rounds' antenna repair to run with a ratio margin, and the
correlation run's power is 2.7 mW over its goal.

Mutants
=======

Sign-off's mutants check passes on the RTL of commit dddd8c4 (CI trial of
4f7b8df): 27 of 30 of all mutants and 17 of 20 of the control mutants are
caught. The six survivors are release 1.2's under new numbers, with their
causes in records mut-2, route-16 and route-18: 18 (the lane B operand
gate's enable stuck at 1, which ``scripts/gate_activity_check.py`` catches),
25 (ACC0's enable stuck high), 33 (ACC0 read in the first block), 96 (the
ring node's ``waiting``), 107 (the readout queue's flush) and 110 (the BIST
start outside IDLE). The pair that blocked the sample store through either
of two equal terms (20 and 98 in grade-1) is not among the survivors
since the store has its own copy of the BIST enable pipeline. No
survivor comes from the reference generator's or the accumulator's new
stages. On commit c0f59e3 the check had caught 26 of 30 and 16 of 20, with
the eight survivors of grade-1.
