=====================================================
rep-3: the butterfly's carry-save first stage, routed
=====================================================

Runs rep-1 and rep-2 traced the repaired RTL's setup miss to the
butterfly's first multiplier stage: sign-off read the product of
``diff_real`` by the cosine's upper part at -1.903 ns on rep-1's routed
database, with 4.4 ns of the 9.1 ns data path in the product's 26-bit carry
chain. Commit 2f95905 ends stage 2 in carry-save form and moves that chain
into stage 3, which already adds the products (Specification, section
10.9). The results and the latency are unchanged, and
``scripts/butterfly_check.sh`` (commit da9e4c7) compares the butterfly with
a bit-exact reference of its arithmetic in 230,849,340 results, with no
mismatch, and refuses a rounding constant one too large.

Run
===

Run rep-3 is ``make signoff`` of commit 2f95905 from a clean checkout at
eight threads. Its first start was stopped by a machine shutdown in
detailed routing and was started again on a new machine from an empty
``build/`` folder. The stages it had reached repeated to the same figures
(86,274 synthesized cells, -0.70 ns after detailed placement, -2.38 ns in
global routing's report). On the new machine synthesis to the routed
database took 1 h 26 min, 54 min of it in detailed routing, and the first
repair round 65 min.

Run rep-3-base is the sign-off of the routed database before the repair
rounds (``base/6_final.odb``), with the configuration of 2f95905 in a clone
of its own, together with the own final checks, the views and the
correlation run's power, as was done for rep-1-base.

.. code-block:: text

   rep-3-base
   FAIL  electrical   13 of 37 items passed
         slew/func/slow_1p08V_125C: 142 pins over; worst u_tw.u_sram/A_ADDR[2] 1.857 ns (at most 0.5952)
         capacitance/func/slow_1p08V_125C: 54 pins over; worst u_dl3.rdata[17]$_DFF_P_/Q 477.6 fF (at most 300)
   FAIL  slack        72 of 78 items passed
         hold/func/fast_1p32V_m40C: -0.039815 ns, u_sample_align.instant_valid to u_reference_gen.second_held[3]/SCD; 3 of 10610 endpoints miss
         setup/func/slow_1p08V_125C: -0.80924 ns, u_bist.bist_expect_bit to u_dl1.bist_fail; 7 of 10725 endpoints miss
   PASS  design, size, structure, bench, equiv, coverage, crossings, placement, antenna, gatesim, grid,
         parasitics, power, corners, constrained, clocks, exceptions, sdc, macros, mutants, routing,
         ir, rtl, lvs, drc, goals

The butterfly's product is no longer among the setup misses. Read with
sign-off's parasitics and ``constraints/func.sdc`` in OpenROAD's timer (a
reading of this record, 0.04 ns more optimistic than sign-off at the worst
path), the stage 2 registers have at least +0.792 ns at 7.5 ns
(``diff_imag[8]`` to ``real_high_sum[13]``). The seven misses at 7.5 ns are
DL1's and DL3's BIST compare, whose ``bist_expect_bit`` net reaches them
through three ``sg13g2_buf_1`` cells that the repairs before routing left
driving 0.29 to 0.35 pF at about 2 ns of slew, and the operand select into
``operand_a`` (-0.546 ns). Both are slew and sizing faults of the kind that
the repair rounds mend, as are the electrical misses at SRAM inputs and
the hold miss of 0.040 ns.

Results
=======

The table sets rep-3-base against rep-1-base, the same stage of the RTL
before the butterfly change.

==========================  ==============================  ==============================
figure                      rep-1-base (7a4ad7b)            rep-3-base (2f95905)
==========================  ==============================  ==============================
synthesized cells           94,492                          86,260
setup at 7.5 ns, slow       -1.903 ns, 17 endpoints         -0.809 ns, 7 endpoints
worst setup path            butterfly product               DL1 BIST compare (slew)
butterfly stage 2           -1.903 ns                       +0.792 ns (timer reading)
hold, worst (fast)          -0.134 ns                       -0.040 ns
slew and capacitance        153 and 46 pins over            142 and 54 pins over
cell area                   893,227 um2                     823,338 um2
wire length                 4.427 m                         4.175 m
utilization                 57.7%                           56.0%
``core_clk`` skew           0.638 ns                        0.476 ns
SRAM clock lead             0.527 to 0.734 ns               0.529 to 0.730 ns
chains                      542 and 541 flops               540 flops each
BIST power                  112.29 mW                       111.76 mW
correlation run power       44.28 mW                        40.88 mW
clock group, correlation    12.55 mW                        12.17 mW
hold buffers                1.52%                           1.76%
BIST on the netlist         pass, 5,467 core cycles         pass, 5,467 core cycles
scan shift, reset-x         pass                            pass
views, pin match            pass                            pass
==========================  ==============================  ==============================

At 7.5 ns the worst setup slack of -0.809 ns leaves 8.309 ns as the
shortest period this database meets, before the repair rounds. The
correlation run now draws 40.88 mW against the goal of 41.03 mW. The own
final check of the ``core_clk`` tree fails on its skew of 0.476 ns and its
lowest SRAM lead of 0.529 ns, which the rounds balance. The other own final
checks pass.

Repair rounds
=============

The table gives the flow's own figures at 7.5 ns on each routed database,
as the next round reads it before its repair (the skew round's database is
read by sign-off only).

=============  ===========  =============  =========  ================  ========
database       setup (ns)   hold (ns)      slew, cap  round's changes   time
=============  ===========  =============  =========  ================  ========
base           -0.809       -0.040         142, 55    \-                \-
round 1        -0.142       +0.056         7, 6       1,072 cells       65 min
round 2        +0.051       +0.055         0, 0       37 cells          44 min
round 3        +0.046       +0.050         0, 0       14 cells          31 min
round 4        +0.028       +0.051         0, 0       2 cells           37 min
=============  ===========  =============  =========  ================  ========

Run rep-3-eco1 is the sign-off of round one's database, made as rep-3-base
was. It misses setup at 7.5 ns by 0.142 ns at one endpoint (DL3's BIST
enable into ``A_BIST_MEN``, whose flip-flop drives 499 fF), 7 slew and
5 capacitance pins, and two antenna ratios (412 and 373 on Metal3, at most
200), and passes hold, the own final checks (skew 0.367 ns, SRAM lead 0.620
to 0.710 ns) and the rest. Its correlation run draws 40.92 mW.

Final layout
============

The skew round changed one cell and six nets. The sign-off that
``make signoff`` ran on its database reads SIGNOFF FAIL, with this cause
alone:

.. code-block:: text

   FAIL  slack        78 of 80 items passed
         pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
         cpd_locator:slack:setup/func/slow_1p08V_125C: remove the row
         pending/setup/bist/slow_1p08V_125C: (the same for bist)
   SIGNOFF FAIL cpd_locator (not signed off): 27 passed; failed: slack; open: record

Its correlation run's sign-off fails in the same way on the row for its
power goal (40.963 mW against 41.03 mW). The own final checks and the views
pass. Run rep-3-s signs off the same database, copied, with the
configuration of commit da9e4c7 whose pending list lacks those three rows,
which are the rows that this commit removes:

.. code-block:: text

   PASS  slack        78 of 78 items passed
   OPEN  record       9 of 20 items passed
         setup_slack_ns: 0.011384, recorded as 0.42869
         period_ns: 7.5, recorded as 8.333
   figures: synth_cells=86260 cell_area_um2=8.3458e+05 wire_length_um=4.197e+06
            power_mw=111.92 period_ns=7.5 setup_slack_ns=0.011384 hold_slack_ns=0.033262
   SIGNOFF OPEN cpd_locator (not signed off): 28 passed; open: record
   SIGNOFF PARTIAL cpd_locator_workload: 5 passed (power 40.963 mW, goals met)

Read in OpenROAD's timer with sign-off's parasitics, as for rep-3-base, the
worst class is the accumulator's nibble products (+0.035 ns), then the
macro read paths (+0.098 ns at CR0 and +0.111 to +0.157 ns at the others);
the butterfly's stage 2 reads +0.777 ns and its stage 3 +0.845 ns.

==========================  ==============================
figure                      rep-3 final (skew round)
==========================  ==============================
setup at 7.5 ns, slow       +0.011 ns, every mode
hold, worst (fast)          +0.033 ns
slew, capacitance, antenna  met
cell area                   834,577 um2, 62,080 cells
utilization                 56.3%
wire length                 4.197 m
``core_clk`` skew           0.339 ns, insertion 2.173 to 2.512 ns
SRAM clock lead             0.621 to 0.701 ns
chains                      540 flops each, 4 lockup latches
hold buffers                1.74%
BIST power                  111.92 mW, static drop 0.49%
correlation run power       40.96 mW, clock group 12.14 mW
BIST on the netlist         pass, 5,467 core cycles
scan shift, reset-x, views  pass
==========================  ==============================

Open: release 1.3's record, which ``--record`` writes, and a ``--release``
run; the clock network power over its target. Not run: the strict antenna
deck. The sign-off of the final layout at this commit's own checkout was
not run again within the session; rep-3-s differs from it only in the
wording of the remaining pending rows.
