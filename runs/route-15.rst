=====================================================
route-15: leaf buffers at their registers, SRAM taps
=====================================================

Route-14 (a clean ``make signoff`` of 41d5a9c) failed sign-off's clock
slew at 80 register clock pins (0.15 to 0.26 ns at the typical corner,
limit 0.15 ns), its views' read-back stopped on a clock buffer without a
load, and its SRAM clock leads and the clock network's power missed their
targets (record route-11). This record follows the causes found on
route-14's database and the run that took the fixes, route-15, a clean
``make signoff`` of c2d7f98.

Clock slew
==========

All 80 pins hung on 20 leaf nets of four gated trees (the engine's store
bank, the sample store, the sample aligner and the reference generator's
instant bank), each net with two to six registers and a leaf buffer 400
to 1,160 um away. The tree builder places a gated tree's buffers where its
sub-regions centre and legalizes them off the SRAMs; the store bank's
registers lie above the upper left stack (UB) and below the lower one
(DL0), and every buffer of their tree stood in the channel between them, at
y = 730 to 843 um. Each leaf wire therefore crossed an SRAM row, which a
clock wire (Metal3 to Metal5, of which only Metal5 passes over the SRAMs)
can only do round the row. The placement estimate drew it straight.

Commits da8d75d, 40ff239 and c2d7f98 mend it after the tree is built:

* a buffer whose loads are all registers, and that stands more than
  100 um from their centre, moves to that centre, with the tree builder's
  dummy loads (``clkload*``) on its net;
* a leaf net whose registers lie on both sides of an SRAM gets a twin of
  its buffer for the far side, on the same input net;
* the sink moves take no tap whose wire would run round an SRAM (both
  L-shaped routes between register and tap cross a macro);
* a buffer that the sink moves leave without a load is removed.

Each step was judged on route-14's placement at the tree stage and global
route, with the global-route estimate of the register clock pins' slew
(typical cells, slow-corner wire figures):

==========  ===========================================  ================  ===============
trial       change                                       pins over 0.15    worst
==========  ===========================================  ================  ===============
route-14    (the tree of route-14)                       225               0.627 ns
t10         leaf buffers moved (71), pads of buf_8        53                0.587 ns
t12         dummy loads move with their buffer (99)      7                 0.291 ns
t13         no tap round an SRAM, twins (100 moved, 2)   0                 \-
==========  ===========================================  ================  ===============

Route-14's routed slew had 80 pins over, so this estimate reads high, but
it ranks the trees. Route-15's base route, extracted with sign-off's rules
at the typical corner, had no register clock pin over 0.11 ns.

SRAM clock taps
===============

In each repair round of route-14 DL3's branch was moved to a tap in band C,
across R4, and came 0.26 to 0.34 ns later than the round had estimated:
its feed pad drove a wire round the macro row, and the pad behind that wire
took 0.24 ns for its 0.38 ns input slew (trial s2). Commit 552f1e1 keeps an
SRAM branch in its own band: the tree stage takes a tap in the band
whenever one was tried, and the repair rounds move a branch only to nets of
its band, or keep its present tap. On route-14's placement every SRAM's tap
at the tree stage was already in its band (trial t11), so the change acts
in the repair rounds.

Clock power
===========

The third attempt at the clock network's target: the balance pads are
``sg13g2_buf_8`` (half the input capacitance of ``sg13g2_buf_16``, the same
delay beside the root), and an isolating first pad, which drives a long
wire, keeps ``sg13g2_buf_16``. The moved leaf buffers drive only their
registers, so the sizing after the tree gives them ``sg13g2_buf_8``: at
route-15's tree stage 618 buffers went from ``sg13g2_buf_16`` to
``sg13g2_buf_8`` and one kept ``sg13g2_buf_16``, against 571 and 46 at
route-14's.

Route-15
========

Run route-15 is ``make signoff`` from a clean clone of c2d7f98 into an
empty build folder (2 hours 11 minutes). At the tree stage 100 leaf buffers
moved to their registers (the farthest by 1,106 um), two got a twin across
a stack, and one buffer left without a load was removed. The base route,
extracted with sign-off's rules, put no register clock pin over 0.11 ns of
slew at the typical corner. Read at the start of each repair round, on the
routed database:

.. code-block:: text

   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.360 to 2.843 ns, mean 2.565 ns, spread 0.483 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.319 to 2.781 ns, mean 2.552 ns, spread 0.462 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.382 to 2.816 ns, mean 2.560 ns, spread 0.434 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.382 to 2.744 ns, mean 2.557 ns, spread 0.363 ns

Sign-off passed 28 checks, DRC, LVS, IR drop and the clock slew included,
and failed only ``record``, whose items say that the figures moved from
release 1.0's ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       44 of 44 items passed, 258 s
   FAIL  record       16 of 20 items passed, 0 s
   SIGNOFF FAIL cpd_locator (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... power_mw=98.727 period_ns=8.333 setup_slack_ns=0.5103 hold_slack_ns=0.043953 ...

The worst register clock slew is 78.8 ps at the typical corner (limit
150 ps), with no pin over. The final checks passed 11 of 12:

.. code-block:: text

   FAIL  clock_core_clk  insertion 2.401 to 2.781 ns, mean 2.585 ns, limit 2.700 ns; skew 0.380 ns, limit 0.400 ns; macro lead 0.275 to 0.353 ns at 28 clock pins, target 0.200 to 0.400 ns
   PASS  hold_buffers    961 cells, 15692.7 um2 of 786598.6 um2 cell area, 2.00%, limit 10%
   PASS  chains          lengths 473 473 473 473 473 473 473 472, longest 0.21% over the shortest, limit 2%, each traced as mapped

Skew and the SRAM clock lead meet their targets, the lead for the first
time on the candidate: no SRAM branch was moved across a stack, and the last
round found none that led by less than 0.22 ns. The insertion misses its
target by 0.081 ns. The views were written and read back, with every
read-back slack equal to sign-off's in all twelve mode and corner files.

The insertion
=============

The routed tree is later than route-14's as a whole. The balance centres
the groups on the weighted median of their centres, which sat at 2.52 to
2.53 ns in every round, and the third round kept each group inside the
0.34 ns window round it, up to 2.704 ns; its routing then put the latest
registers at 2.744 ns (the flow's reading) and sign-off's extraction at
2.781 ns. The late registers are spread over many small gated groups
(the scheduler's counters, the sample store's counter, the sequencer's
position, the twiddle port), not one.

Against the estimate at the tree stage, route-15's base route came 0.190 ns
later on average over 57 register groups, and route-14's 0.075 ns (both
read with sign-off's extraction rules at the slow corner's capacitance
scale). Two parts were traced:

* The root of the trunk. The band buffer of band N got its clock at
  1.473 ns against 1.373 ns in route-14, on the same tree, and the
  difference is there from the first nets: the clock port's net and the
  net of the first repair buffer, with the same pins and places in both
  runs, were extracted at 0.167 and 0.139 pF against 0.132 and 0.101 pF,
  which makes every register about 0.1 ns later. Their global routes and
  their resistance (410 and 472 ohm against 410 and 515) are nearly the
  same; the coupling capacitance rose from 0.076 to 0.129 pF and from 0.035
  to 0.090 pF, so new wires run beside them. Which nets those are was not
  traced; the moved leaf buffers put new long clock wires into the channel
  below R3 that these nets run through. A spacing rule on the trunk's root
  nets would keep such neighbours off.
* The gated groups, which the tree stage's estimate now reads 0.23 to
  0.49 ns early (UB's, ACC0's and DL3's read gates, the store bank, the
  register file, the sample store), against 0.09 to 0.30 ns in route-14:
  the long wires of a gated tree now run from its inner buffers to the
  moved leaf buffers, round the SRAM rows, where the estimate draws them
  straight.

The repair rounds centre the groups but cannot take back a common delay of
the trunk. These are the next things to mend: the root nets' neighbours
(trial t14 below), and
the tree stage's estimate of wires round the SRAM rows, for example by
building the inner levels of a gated tree per logic band as the band
buffers do for the ungated trees.

Trial t14 took route-15's tree (its clock-tree database) through global
and detailed route again with those five nets (the clock port's net and
the nets of the tree down to its second level) at twice the minimum
spacing on Metal2 to Metal5, a rule appended to the flow's step before
global route in a working copy of 5ff7521. Extracted as above, the two
root nets lost their coupling capacitance (0.072 and 0.087 pF in all), the
band buffer of band N got its clock at 1.194 ns against 1.473 ns, and the
registers routed at 2.074 to 2.509 ns (mean 2.288 ns) against 2.360 to
2.843 ns (mean 2.566 ns), now 0.088 ns earlier than the tree stage's
estimate on average instead of 0.190 ns later. Global and detailed route
took 47 and 594 s (route-15: 43 and 546 s) and ended with no violation.
The same trial then went through route-15's finish step and the four
repair rounds of the flow. Read at the start of each round (the flow's own
extraction at sign-off's scales):

.. code-block:: text

   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.074 to 2.509 ns, mean 2.288 ns, spread 0.436 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.088 to 2.561 ns, mean 2.299 ns, spread 0.473 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.037 to 2.504 ns, mean 2.283 ns, spread 0.466 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.099 to 2.429 ns, mean 2.275 ns, spread 0.329 ns

After the third round the registers lie at 2.099 to 2.429 ns, within both
the skew and the insertion target, and the last round found no SRAM branch
that led by less than 0.22 ns. In route-15, sign-off's extraction read the
latest register 0.037 ns later than this reading. Commit dd44254 puts the
rule into the flow, ahead of the diodes. Sign-off, the final checks and the
views have not been run on the trial, and a clean ``make signoff`` with the
rule has not been run.

Trial s3 ran route-15's third round again with a working copy of c2d7f98
whose centre was held at most 0.06 ns plus the widest group's half range
below 2.70 ns, and which moved any group ending later than 2.64 ns. The
round centred on 2.496 ns and its routing put the registers at 2.268 to
2.708 ns (0.440 ns of skew): the insertion barely moved and the skew grew
past its target, since each move is misread by up to 0.1 ns once routed.
It was not kept, and its fourth round was stopped.

Power
=====

Route-15's final database was measured with sign-off's power and drop
checks at the typical corner: the all-macro BIST in the sign-off run itself,
the correlation run in run route-15-pw (``--only power,ir`` with
``-D power_run=test=workload -D power_from=run_start_ns -D
power_to=run_end_ns``, three threads). The activity comes from a simulation
of the final netlist without cell delays, so glitch power is left out and
every figure here is an estimate.

=====================  ===============  ===============  ==============  ==============
group                  release 1.0      route-15         release 1.0     route-15
                       correlation run  correlation run  BIST            BIST
=====================  ===============  ===============  ==============  ==============
clock network          18.39 mW         9.74 mW          14.73 mW        7.93 mW
sequential cells       15.76 mW         8.76 mW          10.55 mW        4.20 mW
combinational cells    9.10 mW          8.60 mW          2.61 mW         2.60 mW
macros                 8.14 mW          8.14 mW          84.00 mW        84.00 mW
total                  51.39 mW         35.24 mW         111.89 mW       98.73 mW
drop, VDD / VSS        0.28% / 0.33%    0.21% / 0.24%    0.37% / 0.50%   0.35% / 0.43%
=====================  ===============  ===============  ==============  ==============

The correlation run is 31% below release 1.0 (target at least 20%) and the
BIST 12% below (target not above), and the BIST stays the heavier workload,
so it remains the workload of the drop check. The clock network draws
9.74 mW in the correlation run, 0.54 mW over its target of 9.20 mW (half of
release 1.0's). This was the third attempt at that target, after trial c7
(11.09 mW) and route-10 (9.87 mW after its first round); route-15's first
round alone read 9.70 mW (run route-15-pw1, on the round's database).
``scripts/power_breakdown.py`` splits the correlation run's clock network
as below. Its parts sum to 9.30 mW against sign-off's 9.74 mW; the two
count the clock network's pins and wires differently, which was not traced
further.

=================  =====  ==========  ==============  =======
part               cells  area (um2)  switched (fF)   power
=================  =====  ==========  ==============  =======
band trees         778    23,533      41,152          4.29 mW
trunk              97     3,050       5,554           1.86 mW
leaf buffers       247    5,826       9,018           1.86 mW
SRAM branches      41     1,272       2,144           0.86 mW
balance pads       18     425         115             0.18 mW
clock gates        54     1,666       1,223           0.14 mW
band buffers       5      73          158             0.04 mW
other clock cells  11     140         272             0.08 mW
=================  =====  ==========  ==============  =======

The balance pads, which route-13r's first round had at 52 cells and
1.03 mW, are down to 18 cells and 0.18 mW after all four rounds (route-14
ended with 93 of ``sg13g2_buf_16``). That is the cost in clock power of the
repair rounds that stay. The band and gated trees, whose ``sg13g2_buf_16``
inner levels drive 300 um segments, are the largest part left; an
``sg13g2_buf_8`` there made the tree 0.3 ns later (trial c8), which the
insertion target cannot take.

Not run
=======

No ``--release`` or ``--record`` run was made on route-15, since its final
checks failed; ``runs/signoff.csv`` keeps release 1.0's figures. The pin
map, the chain map and the spare cell list were not generated from it. The
strict antenna deck was not run. Trial s3's fourth round was stopped.
