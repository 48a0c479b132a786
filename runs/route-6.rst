=================================================================
route-6: clock groups balanced on the routed tree, in four rounds
=================================================================

Route-6 keeps route-5's routed database (variant base: the flow files of
commit c675257 up to detailed route) and replaces its repair rounds. It
answers the misses that route-5-eco left: the ``core_clk`` skew of
0.889 ns, SRAM clock leads of 0.180 to 0.551 ns, hold at the fast corner,
slew and load at the SRAM inputs, and antenna nets at TW.

Three causes were read on route-5 before the rounds were written.

* The tree builder balanced its branches on placement estimates, and
  routing made the wire-heavy ones up to 0.38 ns faster: the band roots
  arrived 0.37 ns apart, and the register file and BIST gates sat behind
  strings of tree-builder delay buffers (runs/closure.rst, section 1).
* The repair rounds read the final report's extraction at nominal
  capacitance, while sign-off scales it by 1.12 at the slow corner and by
  0.88 at the fast one. Read with sign-off's scale, the flow's own STA gave
  exactly sign-off's -0.017 ns at ``u_dl2.u_sram/A_DIN[6]``, where the
  nominal read had given +0.012 ns.
* The regions in front of the SRAM pins keep out every cell that is not a
  member, so the legalizer put 507 of the first round's 518 SRAM input
  buffers over 40 um from their pins, most about 140 um away on the far
  side of the macro. Those long nets carried the antenna misses at TW.

The rounds now read the extraction at sign-off's scales, put the cells that
they add at SRAM inputs (buffers and a diode on each new net) into the
group of the SRAM's pin region, end a detailed route after 24 iterations
and route the nets of its remaining violations again, and balance the clock
groups (``flow/clock_balance.tcl``). The balance measures, for every group
of registers below a band buffer or a clock gate, its arrival range on the
routed tree, and centres the ranges on one time by moving the group's root
to another trunk net above it and padding it with buffers; the SRAM
branches are then tapped for a lead of 0.30 ns on the register mean.

Trial route-6a (commits 280ec78, then 2b29ea7's rules for its second round)
ran the first round with the first form of the balance. Sign-off's slack
and electrical checks and the own clock check read:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 26 pins over; worst _124747_/B1 2.831 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_dl3.rdata[30]$_DFF_P_/Q 433.3 fF (at most 300)
   fail nets: 6 nets break an antenna rule: eco_sram_input_475_net on Metal3 at u_tw.u_sram/A_ADDR[3] (ratio 218.32, at most 200.00), ...
   OPEN  clock_core_clk  insertion 1.952 to 2.543 ns, mean 2.167 ns, limit 2.700 ns; skew 0.590 ns, limit 0.400 ns; macro lead 0.171 to 0.370 ns

The SRAM input buffers of that round were the ones found far from their
pins. Its second round stopped on five overlaps after legalization
(``DPL-0005``), the reason not printed then. Two faults of the balance were
found on it and mended: a second pass in one session tapped an SRAM branch
on a group's pad and then removed that pad, and a twin of an overloaded
clock buffer, placed among its loads, hung a long wire on the register
file's clock gate, which made that group 0.31 ns later than estimated.

Run route-6 took the rounds from route-5's base again. Its first round ran
at commit dc1acd3, its second at f82a363, its third at d33c53c and its last
at 4968c19, each at eight threads, as ``make -f flow/flow.mk`` targets in a
checkout brought to those commits between rounds. The flow files of the
head differ from those of the first three rounds in the balance (the band
trees behind pads searched for SRAM taps, pads named after their round, the
calibrated estimate and one pass), so ``make signoff`` at the head would
not repeat route-6's rounds exactly. Route-5's base did repeat exactly: a
clean ``make signoff`` of commit f82a363 reproduced its final report
(60,040 cells, setup +0.238 ns, hold -0.258 ns).

.. code-block:: text

   [INFO FLW-0950] routed: setup WNS 0.156 ns, TNS 0.000 ns, hold WNS -0.220 ns, 169 slew, 36 capacitance
   [INFO FLW-0955] 518 buffers at SRAM inputs, 0 nets split, 36 drivers sized up
   [INFO FLW-0982] core_clk before balance: 3622 registers, arrival 1.816 to 2.692 ns, mean 2.183 ns, spread 0.876 ns
   [INFO FLW-0961] 1036 new cells at SRAM inputs join the region in front of the pins

After the first round (run route-6-eco), sign-off's slack, electrical and
antenna checks found 4 slew pins (worst 0.635 ns against 0.595 at
``u_wb3.u_sram/A_DIN[1]``), 6 capacitance pins (worst 380.5 fF at
``u_dl3.rdata[30]``), one antenna net (TW's ``A_BM[28]``, ratio 370), one
setup miss (-0.079 ns) and hold misses at ``u_wb1.u_sram/A_DIN[21]``
(-0.121 ns at the slow corner), where the SRAM clock had moved later. The
skew was 0.452 ns and the SRAM lead 0.113 to 0.370 ns.

The second round's later rules added 7 SRAM input buffers and split 10
nets. After it (run route-6-eco2) antenna, slew, capacitance and fanout
passed, and setup was met in every mode; hold missed at 8 endpoints of the
fast corner (worst -0.057 ns, ``u_bist.bist_addr[0]`` to
``u_dl2.u_sram/A_BIST_ADDR[0]``) and at 2 in shift (-0.010 ns). The skew
stayed at 0.452 ns: regions 1 and 3 ended 0.12 ns late. Measured on the
routed pads, a pad within a chain took 0.100 ns, but the first pad behind a
long new wire, or a root moved to a far tap, was 0.04 to 0.09 ns slower from
the slow edge at its input, and the in-session second pass, which read a
pad as 0.12 ns, overshot.

.. code-block:: text

   u_wb3_u_sram_clock_buffer_balance_pad_eco2_1            cell 0.156 wire-in 0.058 from clkbuf_1_1_0_clock_region_net_1 dist 922
   clock_region_buffer_3_balance_pad_eco2_2                cell 0.102 wire-in 0.002 from clock_region_buffer_3_balance_pad_eco2_1 dist 12
   clock_region_buffer_3_balance_pad_eco2_1                cell 0.161 wire-in 0.050 from clkbuf_1_0_0_core_clk dist 812
   clock_region_buffer_1_balance_pad_eco2_1                cell 0.165 wire-in 0.045 from delaybuf_4_core_clk dist 513

The balance now takes a new connection as 0.04 ns plus 0.08 ns per mm, a
pad as 0.100 ns, and makes one pass. Because a round that moves clocks
repairs hold on arrivals that are not yet routed, a fourth round (variant
eco4) moves no clock and repairs on the routed clocks of the third.

The third round (run route-6-eco3) moved six groups and ten SRAM branches
on the calibrated estimate. Sign-off then read a skew of 0.382 ns, one hold
miss of -0.006 ns (``scan_in[6]`` to ``u_dl2.rdata[49]``, fast corner) and
one load of 307.4 fF at ``u_dl1.rdata[4]``; antenna and setup passed. The
last round (variant eco4) moved no clock, split two nets and repaired hold
to +0.051 ns in its own view:

.. code-block:: text

   [INFO FLW-0950] routed: setup WNS 0.233 ns, TNS 0.000 ns, hold WNS 0.013 ns, 0 slew, 1 capacitance
   [INFO FLW-0955] 0 buffers at SRAM inputs, 2 nets split, 0 drivers sized up
   [INFO FLW-0950] repaired: setup WNS 0.233 ns, TNS 0.000 ns, hold WNS 0.051 ns, 0 slew, 1 capacitance
   [INFO FLW-0951] 17 cells added or resized, 34 changed nets and 0 skewed wires to route again

Sign-off's slack, electrical and antenna checks on it (run route-6-eco4-t)
failed only on the pending rows that they no longer needed:

.. code-block:: text

   FAIL  antenna      1 of 2 items passed, 94 s
           fail pending/*: nothing fails under the pending row cpd_locator:antenna:*: remove the row
   FAIL  electrical   37 of 38 items passed, 150 s
   FAIL  slack        78 of 79 items passed, 153 s

The rows were removed and the full sign-off run followed (run
route-6-eco4, commit 4968c19 with the pending list of the next commit,
23 minutes at eight threads beside another flow):

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 201 s
   PASS  slack        78 of 78 items passed, 204 s
   PASS  ir           2 of 2 items passed, 466 s
   PASS  lvs          12 of 12 items passed, 863 s
   PASS  drc          3 of 3 items passed, 1012 s
   SIGNOFF PASS cpd_locator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is met in every mode (worst +0.239 ns, func, slow) and hold at every
corner (worst +0.010 ns, fast). The drop is 0.36% on VDD and 0.50% on VSS
at 111.66 mW of fault-free BIST. The run recorded its figures in
runs/signoff.csv. The own final checks on the same database pass except
the SRAM lead of ``clock_core_clk``: 55.5% utilization with 61,251 cells,
hold buffers 2.04% of cell area, chains of 472, 472 and six of 471, scan
shift through every chain with all 98 macro enables low, BIST on all 14
macros over the TAP after 5,411 core cycles, and no output unknown after
reset. ``ring_clk`` (0.091 ns) and ``tck`` (0.134 ns) meet the skew target.

==============================  ===============  ===============  ===============  ===============  ===============
figure                          route-5-eco      route-6-eco      route-6-eco2     route-6-eco3     route-6-eco4
==============================  ===============  ===============  ===============  ===============  ===============
worst setup (ns)                +0.028           -0.079           +0.216           +0.233           +0.239
worst hold (ns)                 -0.017           -0.121           -0.057           -0.006           +0.010
slew pins over                  14               4                0                0                0
capacitance pins over           21               6                0                1                0
antenna nets                    5                1                0                0                0
``core_clk`` skew (ns)          0.889            0.452            0.452            0.382            0.383
SRAM clock lead (ns)            0.180 to 0.551   0.113 to 0.370   0.162 to 0.467   0.158 to 0.366   0.154 to 0.369
==============================  ===============  ===============  ===============  ===============  ===============

The slack figures are sign-off's worst over every mode and corner, the pin
counts are at the slow corner, and the clock figures are the own clock check's, read with the sign-off run's
parasitics at the slow corner.

The SRAM lead stays open. The branches of UB and WB3 lead by 0.146 and
0.176 ns in the flow's reading. Both hang on band trees whose roots the
third round moved, and that round judged the leads on its unrouted estimate
of those moves; the last round moves no clock.

Trial route-6-eco4b (commit ea53009, reverted) ran the last round again
from the third, letting it move the SRAM branches that led by less than
0.22 ns, and only earlier, on the reasoning that an earlier SRAM clock can
only widen the hold margin at the SRAM inputs. It moved WB3, UB and DL2:

.. code-block:: text

   [INFO FLW-0985] u_wb3_u_sram_clock_buffer      lead 0.179 ns, -0.121 ns: tap clknet_1_1_1_clock_region_net_2 and 0 pads, 0.002 ns off
   [INFO FLW-0985] u_ub_u_sram_clock_buffer       lead 0.151 ns, -0.149 ns: tap clknet_1_0_1_clock_region_net_2 and 0 pads, 0.012 ns off
   [INFO FLW-0985] u_dl2_u_sram_clock_buffer      lead 0.209 ns, -0.091 ns: tap clock_region_net_3 and 3 pads, 0.001 ns off

Sign-off's slack check then found 32 hold misses at the fast corner (worst
-0.152 ns at ``u_wb2.u_sram/A_ADDR[7]``), and the own check a lead down to
-0.023 ns and a skew of 0.405 ns. WB2's branch hangs on the net that WB3
was moved to, and the new load and the rerouted wire of that net made WB2's
clock late. The reasoning held for the moved branch and not for the others
on its tap net. A move of an SRAM branch must take a tap net whose other
loads can bear it, judged on their arrivals after the move, with the round's
hold repair given the estimated delay of each changed net; that was not
tried in this session.

SRAM branches through a pad at the tap
======================================

Read on route-6-eco4, the branch of UB hung 834 um away from the driver of
``clknet_1_0_1_clock_region_net_1``, a tree net shared with DL0, WB0 and
four band buffers. The slow edge at the end of that wire made UB's SRAM
clock buffer take 0.245 ns where the others take about 0.11 ns, and UB led
by 0.146 ns. WB3's branch hung behind a pad that the third round had set
on its unrouted estimate.

Commit 6fae13e changed the SRAM part of the balance in two ways. A branch
that moves to another tap net now goes through a pad of its own, placed
beside the tap net's driver, which drives the long wire, so that the tap
net gains only a short connection and its other loads keep their arrival.
The last round, which still moves no register group, moves an SRAM branch
that leads by less than 0.22 ns, and only earlier. A move that would not
bring the lead nearer is not made. Trial route-6-eco4c ran the last round
again from route-6's third with this code:

.. code-block:: text

   [INFO FLW-0985] u_wb3_u_sram_clock_buffer      lead 0.179 ns, -0.121 ns: tap clknet_1_1_1_clock_region_net_1 and 1 pads, 0.021 ns off
   [INFO FLW-0985] u_ub_u_sram_clock_buffer       lead 0.151 ns, -0.149 ns: tap delaynet_3_core_clk and 2 pads, 0.005 ns off
   [INFO FLW-0985] u_dl2_u_sram_clock_buffer      lead 0.209 ns, -0.091 ns: tap clock_region_net_3 and 3 pads, 0.001 ns off
   [INFO FLW-0950] repaired: setup WNS 0.233 ns, TNS 0.000 ns, hold WNS 0.052 ns, 0 slew, 1 capacitance
   [INFO FLW-0951] 11 cells added or resized, 22 changed nets and 0 skewed wires to route again

The full sign-off run of it (route-6-eco4c, at four threads beside the
clean run route-7a) gave SIGNOFF PASS with 30 checks passed, IR
drop 0.36% on VDD and 0.50% on VSS at 111.69 mW, DRC in 22 minutes and LVS
in 15. The own final checks passed, 11 of 11, and met every ``core_clk``
target for the first time:

==============================  ===============  ===============
figure                          route-6-eco4     route-6-eco4c
==============================  ===============  ===============
worst setup (ns)                +0.239           +0.256
worst hold (ns)                 +0.010           +0.023
``core_clk`` skew (ns)          0.383            0.362
insertion (ns)                  2.074 to 2.457   2.075 to 2.437
SRAM clock lead (ns)            0.154 to 0.369   0.221 to 0.396
==============================  ===============  ===============

UB now leads by 0.330 ns and WB3 by 0.214 ns in the flow's reading, 0.086 ns
short of its estimate. Taking UB's 834 um branch off its old tap net made
the other loads of that net earlier, which the balance does not estimate:
WB0's lead rose from 0.259 to 0.387 ns and DL0's from 0.309 to 0.385 ns,
close to the upper end of the target. A branch that leaves a shared net
should be judged for what its removal does to the net's other loads; that
was not done.

Each round took 25 to 30 minutes at eight threads, the first 28, with
another flow sharing the cores.

The own clock check now refuses a SPEF that leaves drivers partly
unannotated: read against route-6a's first round, the last full run's SPEF
left 608 of them and still gave figures (a skew of 0.377 ns where the
matching SPEF gives 0.590 ns). ``scripts/final_checks_selftest.sh`` shows
it failing on parasitics with 200 nets cut apart.

``make signoff`` from a clean checkout
======================================

A clean clone of commit f82a363, whose flow then had two repair rounds, ran
``make signoff`` as one command into an empty build folder (run
route-6-clean). It took 8,542 s (2 hours 22 minutes) from start to the
views, with route-6's later rounds and trials sharing the cores. Its routed
base equalled route-5's (same final report), and its verdict was SIGNOFF
FAIL: hold missed at 7 endpoints of the fast corner (-0.060 ns at
``u_dl2.u_sram/A_BIST_ADDR[0]``, as in route-6-eco2), two nets broke the
antenna rule, the electrical row of the pending list had nothing left to
cover, and the record check failed because runs/signoff.csv then held
route-5-eco's figures. Its own checks gave a ``core_clk`` skew of 0.320 ns
and a lead of 0.146 to 0.392 ns; its views built and read back. ``make
signoff`` with all four rounds from a clean checkout is recorded in
runs/route-7.rst.

=====================================  ==========  =============
stage                                  wall time   ended at
=====================================  ==========  =============
synthesis                              1 min       22:51
floorplan, macros, taps, grid          1 min       22:52
global placement                       6 min       22:58
resizing and detailed placement        3 min       23:01
clock tree and its repair              5 min       23:06
global route with its repair           5 min       23:12
detailed route                         22 min      23:33
final report and GDS                   2 min       23:35
first repair round, report and GDS     32 min      00:07
second repair round, report and GDS    41 min      00:49
sign-off, every check                  19 min      01:08
own final checks                       2 min       01:10
hand-off views                         3 min       01:13
=====================================  ==========  =============

Route-6's third and fourth rounds took 24 and 21 minutes with their reports
and GDS. With four rounds, ``make signoff`` took 2 hours 15 minutes in run
route-7.
