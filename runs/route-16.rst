==================================================
route-16: release 1.1, and a tree without dummies
==================================================

Route-15 missed only the ``core_clk`` insertion target (2.781 ns, limit
2.70 ns), because new wires beside the trunk's two root nets raised their
coupling capacitance, and trial t14 had routed its tree with those nets at
twice the minimum spacing 0.28 ns earlier (record route-15). Commit dd44254
put that rule into the flow. Run route-16 is ``make signoff`` from a clean
clone of 846e70e, which holds it, into an empty build folder. Run route-17
is ``make signoff`` of 5e0b902 on branch ``r12``, the same commit with the
tree builder's dummy loads left out, run side by side with it as a fourth
attempt at the clock network's power target.

Route-16
========

The flow took 2 hours 2 minutes to the GDS of the last repair round,
sign-off 26 minutes more, and the whole run 2 hours 37 minutes, with
route-17 running beside it. The rounds repeated trial t14 exactly (read at
the start of each round, the flow's own extraction at sign-off's scales):

.. code-block:: text

   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.074 to 2.509 ns, mean 2.288 ns, spread 0.436 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.088 to 2.561 ns, mean 2.299 ns, spread 0.473 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.037 to 2.504 ns, mean 2.283 ns, spread 0.466 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.099 to 2.429 ns, mean 2.275 ns, spread 0.329 ns

Sign-off passed 28 checks and failed only ``record``, which compares with
release 1.0's figures. The final checks passed 11 of 11 and the views were
written and read back, every read-back slack equal to sign-off's:

.. code-block:: text

   FAIL  record       16 of 20 items passed, 0 s
   SIGNOFF FAIL cpd_locator (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  clock_core_clk  insertion 2.084 to 2.444 ns, mean 2.292 ns, limit 2.700 ns; skew 0.360 ns, limit 0.400 ns; macro lead 0.262 to 0.371 ns at 28 clock pins, target 0.200 to 0.400 ns
   PASS  hold_buffers    975 cells, 15921.4 um2 of 786961.5 um2 cell area, 2.02%, limit 10%
   PASS  chains          lengths 473 473 473 473 473 473 473 472, longest 0.21% over the shortest, limit 2%, each traced as mapped
   final_checks: 11 passed, 0 failed, 0 open, 159 s
   PASS views: /var/cache/gourdon-cpd/clean_r17/build/views

Run route-16-rec is a full sign-off run with ``--record`` on route-16's
build, which wrote ``runs/signoff.csv``, and run route-16-rel the
``--release`` run on the same build after it. A first ``--record`` run,
started while the flow was still writing the last round's GDS, failed DRC
and LVS on the missing file and was discarded. The two runs ended:

.. code-block:: text

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cpd_locator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cpd_locator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check reads N/A because the clean clone has no locked copy beside
it. Route-16 is release 1.1.

==========================  ==============  ==============  ==============
figure                      route-15        route-16        target
==========================  ==============  ==============  ==============
``core_clk`` insertion      2.401-2.781 ns  2.084-2.444 ns  2.70 ns at most
``core_clk`` skew           0.380 ns        0.360 ns        0.40 ns at most
SRAM clock lead             0.275-0.353 ns  0.262-0.371 ns  0.20-0.40 ns
setup slack, worst          +0.510 ns       +0.429 ns       0 at least
hold slack, worst           +0.044 ns       +0.065 ns       0 at least
hold buffers                2.00%           2.02%           10% at most
cell area                   786,599 um2     786,962 um2     \-
==========================  ==============  ==============  ==============

Power
=====

Route-16's final database was measured as route-15's: the BIST in the
sign-off run, the correlation run in run route-16-pw (``--only power,ir``
with ``-D power_run=test=workload -D power_from=run_start_ns -D
power_to=run_end_ns``, three threads). The activity comes from a simulation
without cell delays, so every figure is an estimate.

=====================  ===============  ===============  ==============  ==============
group                  release 1.0      route-16         release 1.0     route-16
                       correlation run  correlation run  BIST            BIST
=====================  ===============  ===============  ==============  ==============
clock network          18.39 mW         9.69 mW          14.73 mW        7.89 mW
sequential cells       15.76 mW         8.77 mW          10.55 mW        4.21 mW
combinational cells    9.10 mW          8.57 mW          2.61 mW         2.57 mW
macros                 8.14 mW          8.14 mW          84.00 mW        84.00 mW
total                  51.39 mW         35.17 mW         111.89 mW       98.67 mW
drop, VDD / VSS        0.28% / 0.33%    0.21% / 0.24%    0.37% / 0.50%   0.35% / 0.42%
=====================  ===============  ===============  ==============  ==============

The correlation run is 31.6% below release 1.0 (target at least 20%), the
BIST 11.8% below (target not above), and the BIST stays the heavier
workload. The clock network draws 9.69 mW, 0.49 mW over its target of
9.20 mW, and that miss stands after three attempts (record route-15).

``scripts/power_breakdown.py`` now counts the tree builder's dummy loads
(``clkload*``, a buffer or inverter on a clock net whose output drives
nothing) as a part of the clock network. Sign-off's power report counts
them as clock cells, since their outputs lie on the clock network, and
they were the whole difference between its clock group and the script's
parts: 0.43 mW in route-15-pw (9.74 against 9.30 mW) and 0.94 mW in
route-7-power (18.39 against 17.45 mW). With them the parts of route-16's
correlation run sum to sign-off's 9.69 mW.

Route-17: no dummy loads
========================

The tree builder pads a leaf net to the load of a full cluster with dummy
loads, but the sink moves after the tree stage give the leaf nets other
registers, so the padding no longer balances anything. In route-15 the 321
dummies, 55 of them ``sg13g2_buf_8`` and ``sg13g2_buf_16``, drew 0.43 mW
themselves and switched 1.93 pF of input pins on the tree's nets, together
about 0.77 mW, more than the miss. Commit 5e0b902 (branch ``r12``) adds
``-dont_use_dummy_load`` to the tree builder's options.

Run route-17 is ``make signoff`` of 5e0b902 from a clean clone. Its
correlation run (route-17-pw) drew 34.57 mW, with 9.08 mW in the clock
network, within the target, and its BIST 98.26 mW. But the tree did not
close:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.01483 ns (at least 0), scan_in[7] to u_dl3.rdata[23]$_DFF_P_/SCD; 1 of 9537 endpoints miss, by 0.01483 ns in all
   SIGNOFF FAIL cpd_locator (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  clock_core_clk  insertion 2.084 to 2.525 ns, mean 2.260 ns, limit 2.700 ns; skew 0.441 ns, limit 0.400 ns; macro lead 0.210 to 0.330 ns at 28 clock pins, target 0.200 to 0.400 ns

At the tree stage the estimate spread the registers over 0.679 ns against
route-16's 0.527 ns, and after the third round they lay at 2.068 to
2.494 ns (0.427 ns) in the flow's reading, against route-16's 2.099 to
2.429 ns. The latest registers are the interface registers of UB's and
ACC0's read gates (2.495 and 2.484 ns, read on the final database with
sign-off's slow extraction), and in every round the balance reported no tap
within 400 um for those two gates, so they could not be moved earlier. Both
gates hang on the net of one of the tree builder's delay buffers
(``delaybuf_40_core_clk``), whose clock reaches their inputs at 1.78 ns. In
route-16 the same gates sat on a leaf net and on another delay buffer's net,
at 1.33 and 1.49 ns, so without the dummy loads the tree builder padded the
two gates' branch with delay that routing did not need. The
hold miss is one scan input path at the fast corner, into a flip-flop
of DL3's read data. Trial t15 ran route-17's third round again with a working copy of 5e0b902
in which a root that found no tap within 400 um tried again within 800 um
in its band. It found none for either gate either, so a longer reach does
not mend it, and the trial was stopped in its third round. Route-17 is
therefore not a release; the next step on
``r12`` is to let the balance take such a gate off the delay buffer's net,
for example by offering the net in front of that buffer as a tap (not yet
looked at), and to repair the scan input's hold.

Mutants
=======

Sign-off's mutants check passes on route-16 (26 of 30 of all mutants caught,
17 of 20 of the control mutants), and seven survive the locked bench. Six
are the mutations that record mut-2 explains (the sample store ignoring the
wrappers' blocked flags, ACC0's enable stuck high, ACC0 read in the first
block, the ring node's ``waiting``, the readout queue's flush, the BIST
start outside IDLE), under new numbers (20, 25, 31, 96, 107, 110). One is
new with the release 1.1 RTL: survivor 17, the enable of the reference
generator's lane B operand gate (``u_operand_gate``) stuck at 1, so that
those registers are clocked in every cycle. No port test of the locked bench
tells it apart, and no own test was written for it in this run; it stands
here as a known weakness of the tests.

Not run
=======

The strict antenna deck was not run. No ``--release`` or ``--record`` run
was made on route-17, and its views were built but not compared further
than the read-back of ``make signoff``.
