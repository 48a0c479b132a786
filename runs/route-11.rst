==========================================================
route-11 to route-14: the clock tree across the macro rows
==========================================================

Route-10's base route put the ``core_clk`` registers at 2.038 to 2.717 ns
against 2.166 to 2.684 ns estimated at the clock-tree stage (read in a
fresh session; the stage's own log, read after the buffers were sized in
the same session, had said 2.107 to 2.471 ns). Two causes stood out when
the routed arrivals were traced stage by stage against the estimate:

* Four SRAM branch buffers (WB1, WB2, WB3, CR0) hung straight on one net of
  the middle band's tree, whose 1,800 um of wire made that half of the band
  0.16 ns later than estimated (routed slew 0.37 ns where the estimate had
  0.23 ns).
* Clock gates hung on tree nets far from them, several across a macro
  stack, and the clock-tree stage's group balance had moved three SRAM read
  gates (ACC0, UB, WB0) onto one delay buffer 500 um away.

Commit 04fb93a feeds each SRAM branch through an ``sg13g2_buf_16`` placed
beside its tap's driver, one SRAM to a tap net, splits clock buffers above
the fanout limit at the tree stage (as the repair rounds did), and keeps
group moves within 150 um. Trial d1 ran its clock-tree stage on route-10's
placement, and run route-11 (a clean ``make signoff`` of 04fb93a) reached
the same tree and was stopped after its base route:

.. code-block:: text

   [INFO FLW-0982] core_clk after balance: 3689 registers, arrival 2.185 to 2.508 ns, mean 2.340 ns, spread 0.323 ns
   [INFO FLW-0935] Worst SRAM clock arrival 0.138 ns from target

The table gives the ``core_clk`` register arrivals, read with sign-off's
extraction rules at the slow corner's capacitance scale.

==========================  ==================  ==================
figure                      route-10 base       route-11 base
==========================  ==================  ==================
estimate, fresh session     2.166 to 2.684 ns   2.177 to 2.520 ns
routed                      2.038 to 2.717 ns   2.204 to 2.788 ns
middle band tree, routed    2.384 to 2.717 ns   2.360 to 2.534 ns
==========================  ==================  ==================

The middle band came right, but the registers behind the read gates of UB
and ACC0 routed 0.35 ns later than estimated (2.771 and 2.768 ns), and those
of DL3, DL0 and DL1 0.26, 0.21 and 0.18 ns later. Each of those gates hangs
on a net driven from across a macro stack. Clock nets are routed on Metal3
to Metal5, and only Metal5, which runs across, passes over the SRAMs, so a
clock wire that crosses a stack upright runs around it through a channel.
The wire into UB's gate pad had a routed slew of 0.43 ns where the estimate
had 0.15 ns.
The same arrivals estimated from route-11's global route (not used by the
flow) followed the routed ones to 0.05 ns r.m.s. between groups, against
0.07 ns for the placement estimate, and put UB and ACC0 within 0.06 ns.

Trial d3 hung the clock gates on their band trees instead, so that no gate
net crossed a stack. The tree builder then delayed every register to the
gated branches, and the estimate put the registers at 2.85 to 3.53 ns,
over the insertion target, so it was not taken further.

Commit d4fe2fc keeps group moves and SRAM taps inside the root's band,
within 400 um. A root that the tree builder fed from across a stack is left
on that net at the tree stage, where its wire cannot be estimated well
enough, and is only padded anew on the routed tree, where the repair rounds
measure it. Trial d4 (the same tree as run route-13, a clean ``make
signoff`` of d4fe2fc) routed the registers at 2.178 to 2.657 ns (0.479 ns),
within the insertion target. UB, ACC0 and DL3 were still the latest groups
(2.641, 2.627 and 2.601 ns), and the earliest registers were four spare
flops of band S at 2.178 ns, which joined ``core_clk`` after global
placement, on a net of their own that the band split did not reach.

A first repair round on trial d4's base, with a working copy of the
balance that already had the first rule below, showed two faults of the
group balance (it was stopped after its balance). The spare flops formed the fixed group of registers that no move
shifts, and the balance kept its centre where they stayed inside the
widest group's range, at 2.287 ns, and moved nearly every group earlier.
The gates fed across a stack had no tap of their band within 400 um. Commit
a8eac8a lets a root on the routed tree take a net whose driver stands
within 150 um of its present tap's driver, at the measured delay of the
present connection (the path is the same), and moves each spare flop onto
a band-tree net near it; commit 41d5a9c pads a spare flop that has none
near, as those of band S, toward the median where it stands. Both leave
the tree stage unchanged. Route-13 was stopped in its first round, and its
base was taken through the rounds of a8eac8a (first round) and 41d5a9c
(later rounds) as run route-13r, to see the rounds early. Run
route-14 is the clean ``make signoff`` of 41d5a9c.

Route-13r
=========

Run route-13r took route-13's base (commit d4fe2fc) through the repair
rounds of a8eac8a (first round) and 41d5a9c (rounds two to four), then
through sign-off, the final checks and the views, in route-13's build.
Read at the start of each round, on the routed database:

.. code-block:: text

   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.178 to 2.657 ns, mean 2.433 ns, spread 0.479 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.287 to 2.662 ns, mean 2.448 ns, spread 0.375 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.255 to 2.618 ns, mean 2.439 ns, spread 0.363 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.285 to 2.637 ns, mean 2.453 ns, spread 0.351 ns

The register groups now converge: the first round's moves brought the
spread under the target, and the later rounds held it. Sign-off passed 27
checks, DRC and LVS with the decaps included, and failed two:

.. code-block:: text

   FAIL  clocks       40 of 44 items passed, 538 s
           fail slew/func/typ_1p20V_25C: 260.03 ps (at most 150), u_engine.u_ports.ub_data[20]$_DFF_P_/CLK; 80 of 3870 pins over
   FAIL  record       16 of 20 items passed, 0 s
   figures: power_mw=99.561 setup_slack_ns=0.52148 hold_slack_ns=0.033546

The ``record`` items only say that the figures moved from release 1.0's
``runs/signoff.csv``, which a release run would record again. The clock
slew fails at 80 register clock pins, all below three clock gates whose
registers lie far apart (the engine's store bank, the sample store and the
sample alignment). The tree builder gives those nets an H-tree with no leaf
buffers, and its log reads an average sink wire of 1,007 um for the store
clock, so each register hangs on a long leaf wire. The final checks passed
10 of 11:

.. code-block:: text

   FAIL  clock_core_clk  insertion 2.293 to 2.666 ns, mean 2.478 ns, limit 2.700 ns; skew 0.373 ns, limit 0.400 ns; macro lead 0.067 to 0.438 ns at 28 clock pins, target 0.200 to 0.400 ns
   PASS  hold_buffers    924 cells, 15088.6 um2 of 788609.0 um2 cell area, 1.91%, limit 10%
   PASS  utilization     55.2%, 60123 cells 788609 um2 and 14 macros 1578525 um2 in a core of 4286426 um2

Skew and insertion meet their targets; the SRAM clock lead does not. The
branch moves of each round misread the new branch by 0.1 to 0.3 ns, and DL3's
lead went from -0.037 to -0.020, -0.086 and 0.117 ns over the rounds. The
estimate of a moved branch leaves out the long wire behind its feed buffer.
Trial s1 ran the last round again from route-13r's third round with commit
82f05c8, which moves a branch only between its tap and the nets beside that
tap's driver and takes the measured delay of its feed and wire. The leads
came to 0.140 to 0.442 ns (DL3 0.127, WB3 0.144 and DL1 0.428 ns), better but
still outside the target.

The views were written, and every read-back slack equalled sign-off's in
all twelve mode and corner files, but the read-back failed, since one clock
buffer of the sample store's gated tree (``clkbuf_3_6_0``) drives a net with
no load, which the SPEF leaves unannotated. The same dead buffer was in
route-10's first round, so it comes from the clock-tree stage, where a
buffer whose loads the sink moves took away is left in place.

Sign-off's power check alone on route-13r's first round (run route-13r-pw,
correlation run) read 35.90 mW, with 10.45 mW in the clock network, 1.25 mW
over its target of 9.20 mW. ``scripts/power_breakdown.py`` put 1.03 mW of it
in 52 balance pads (17 pads and 0.33 mW on route-10's first round), 4.38 mW
in the band and gated trees and 1.78 mW in the trunk. The all-macro BIST drew
99.56 mW in route-13r's sign-off, under release 1.0's 111.89 mW.

Route-14
========

Run route-14, the clean ``make signoff`` of 41d5a9c, stopped once when the
disk filled as the flow copied its clock-tree database; that database was
intact (the same SHA-1 as route-13's, 36b991b3) and ``make signoff`` was
started again in the same build. Its second round left the registers at
2.264 to 2.640 ns (0.377 ns), and its third round moved 37 groups by 0.04
to 0.2 ns and left them at 2.265 to 2.753 ns (0.488 ns). Sign-off passed 27
checks with +0.525 ns of setup and +0.048 ns of hold slack and 99.83 mW in
the all-macro BIST, and failed ``clocks`` (256 ps at the same 80 pins) and
``record``. The final checks failed ``core_clk`` (insertion 2.283 to
2.748 ns, skew 0.465 ns, SRAM lead 0.194 to 0.484 ns) and passed every other
line, and the views failed their read-back on the same dead buffer.

Commit 151e60a leaves every group whose range lies inside a 0.34 ns window
round the centre on the routed tree. Trial s2 ran route-14's third and
fourth rounds again from its second with 151e60a (which also has the SRAM
branch rule of 82f05c8), and read with sign-off's extraction:

=======================  =======================  =======================
figure                   route-14                 trial s2
=======================  =======================  =======================
groups moved, round 3    37                       2 (WB2, WB3)
insertion                2.283 to 2.748 ns        2.262 to 2.654 ns
skew                     0.465 ns                 0.392 ns
SRAM clock lead          0.194 to 0.484 ns        0.157 to 0.380 ns
=======================  =======================  =======================

Skew and insertion then meet their targets, with 8 ps of skew margin; the
SRAM lead still falls 0.043 ns short at its low end.

Trial d5 built the tree with a cluster diameter of 150 um instead of 50 um,
to see whether the gated trees of spread registers would get leaf buffers.
The estimate still had 171 register clock pins over 0.15 ns at the slow
corner (173 with 50 um), and the spread grew to 0.471 ns, so it was not
taken further. A prune of clock buffers without loads placed before the
sink moves found none, so the dead buffer is left by the sink moves.

Decaps
======

Trial dtest ran the candidate's decap step (``flow/decap_fill.py`` at
cc54d43) on route-10's first-round database and then sign-off's placement,
routing, DRC and LVS on it alone:

.. code-block:: text

   [INFO FLW-1058] 973949 fill sites, 973931 clear of 171045 routed Metal1 shapes
   [INFO FLW-1056] {'sg13g2_decap_8': 16829, 'sg13g2_decap_4': 3363}, 657.6 pF between VDD and VSS in 238149 um2, 69319 fill cells replaced, 5243 refilled
   PASS  placement    3 of 3 items passed, 30 s
   PASS  routing      6 of 6 items passed, 592 s
   PASS  drc          3 of 3 items passed, 1239 s
   PASS  lvs          12 of 12 items passed, 1442 s

Routed signal Metal1 reaches only 18 of the fill sites, since signals route
on Metal2 and up. Commit cc54d43 puts the step into the last repair round,
and run route-12 (cc54d43) was stopped in its placement when route-11's
base showed the crossing gates.

In route-13r's last round the step placed 16,773 ``sg13g2_decap_8`` and
3,421 ``sg13g2_decap_4`` cells, 656.7 pF in 237,859 um2, and sign-off's
placement, routing, DRC and LVS passed on that database.

Not checked: the other sign-off checks on trial dtest, any repair round of
route-11 or route-12, and sign-off on trials d1 to d5, s1 and s2 (s1 and s2
had only the extraction and the clock tree check).
