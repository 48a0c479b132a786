=========================================================
cts-3: clock wire estimates, tree buffers and gated trees
=========================================================

Release 1.0's tree left the clock-tree stage with an estimated spread of
0.47 ns on ``core_clk`` and came out of routing at 0.889 ns (route-5-eco),
and three balance rounds on the routed database took it to about 0.33 ns.
The trials below looked for the cause and for a tree of smaller buffers.
They belong to the release 1.1 candidate, whose RTL, clock settings and
repair-round changes have not landed, since no ``make signoff`` of it has yet
come through its repair rounds (record route-8); the commits named are
those of that candidate.
Each ran the clock-tree stage alone (``do-cts``, four threads) on a copy of
a placed database, and some went on through global and detailed route. The
arrivals are ``core_clk`` register clock pins in mode ``func`` at the slow
corner. An estimate is read with the flow's placement parasitics; a routed
figure with a local extraction by the kit's rules and via resistances, as
sign-off extracts, with the capacitance scaled by 1.12 as sign-off scales
it at the slow corner.

1. The estimate's miss
======================

On route-7's base (release 1.0 before its repair rounds), every register
clock pin was compared between the clock-tree stage's estimate and the
routed database. Routing put the registers 0.17 to 0.91 ns earlier than
estimated (median 0.53 ns), and the difference varied by 0.55 ns between
the 1st and 99th percentile, which the tree builder had balanced in the
wrong direction. On one path from the port to a register in band S, a
stage with 820 um of wire took 0.337 ns estimated and 0.198 ns routed.

The extracted clock nets of route-7's final database were fitted per layer
(routed length per layer from the DEF, total resistance and capacitance
per net from sign-off's slow SPEF, 875 nets):

.. code-block:: text

   R ohm/um Metal2 1.2552 Metal3 0.5151 Metal4 0.6283 Metal5 0.7031 const 270.0285
   C fF/um Metal2 0.1129 Metal3 0.1823 Metal4 0.1473 Metal5 0.1932 const 2.5237
   nets over 300 um: 129 Metal2 13% Metal3 51% Metal4 14% Metal5 22%

The platform gives every clock wire 2.49 ohm/um, a Metal2 figure, so a long
branch on Metal3 to Metal5 was estimated with about four times its
resistance. The constant term (270 ohm a net) is the vias and pin access,
which the per-length figure cannot hold, and it matters only on short leaf
nets.

2. Calibrated clock wires (trial c1)
====================================

Trial c1 routed clock nets on Metal3 to Metal5 only (``flow/fastroute.tcl``)
and gave the tree builder and the estimates the fitted figures of those
layers, 0.57 ohm/um and 0.186 fF/um across and 0.63 ohm/um and 0.147 fF/um
upright at the slow corner (``flow/set_rc.tcl``), on route-7's placement with
release 1.0's ``sg13g2_buf_16`` tree. After global and detailed route (no
overflow, no violation) the routed arrivals lay 0.05 ns earlier to 0.29 ns
later than the estimate (10th to 99th percentile: +0.11 to +0.28 ns). About
0.14 ns of that is common to all registers, in the wire from the ``core_clk``
pin to the root buffer (slew 0.353 ns estimated, 0.523 ns routed). The error
of each stage, between a buffer's input and its loads, averaged by the
longest span of its net:

.. code-block:: text

   span    0- 100 um: nets  556, stage error mean +0.0015 min -0.0358 max +0.0239
   span  100- 200 um: nets  164, stage error mean +0.0019 min -0.0379 max +0.0482
   span  200- 400 um: nets   84, stage error mean +0.0062 min -0.0340 max +0.0575
   span  400- 700 um: nets   30, stage error mean +0.0081 min -0.0212 max +0.0552
   span  700-5000 um: nets    7, stage error mean +0.0085 min -0.0090 max +0.0368

So the estimate now holds to within about 0.15 ns between registers, where
it missed by 0.55 ns. The tree itself was no better balanced: the estimate
spread it over 0.45 ns and routing over 0.54 ns, much of it within the trees
of single band buffers.

3. Buffers
==========

On route-7's placement, with the calibrated wires:

==========  ==============================================  ==============================
trial       tree buffers, leaves                            estimated ``core_clk`` arrival
==========  ==============================================  ==============================
c1          ``sg13g2_buf_16`` throughout                    1.834 to 2.282 ns
c2          list ``buf_4`` and ``buf_8``, leaves ``buf_8``  1.953 to 2.482 ns
c3          list ``buf_4`` and ``buf_8``, leaves ``buf_4``  1.947 to 2.540 ns
c4          list ``buf_8`` and ``buf_16``, leaves           1.811 to 2.203 ns
            ``buf_8``, balanced levels
c5          as c3, 200 um segments, balanced levels,        2.294 to 2.818 ns
            around obstructions
==========  ==============================================  ==============================

With ``sg13g2_buf_4`` leaves the spread within the tree of one band buffer
grew to 0.58 ns (c3: a leaf at 207 um driving flip-flops 130 um away with a
0.165 ns slew), and the balance of register groups at the clock-tree stage
could not mend it, since it moves whole groups. Trial c4's settings were
taken.

4. The gated netlist
====================

Release 1.1's RTL has 54 clock gates. The first ``make signoff`` of it
(route-8a, commit 0a33c51, with c3's buffers and band buffers behind every
gate that spans two bands) was stopped at global route: the estimate at the
clock-tree stage put the registers at 2.62 to 3.12 ns, and the tree builder
had added 111 delay buffers (``sg13g2_buf_16``) to match its deepest branch,
a gate followed by a tree of two buffers for its two band buffers and a band
tree of four levels. On that placement:

==========  ======================================================  ==============================  =============
trial       settings                                                estimated ``core_clk`` arrival  delay buffers
==========  ======================================================  ==============================  =============
route-8a    c3's buffers, band buffers behind gates                 2.620 to 3.123 ns               111
c6          c4's buffers, band buffers behind gates                 2.479 to 2.874 ns               97
c7          as c6, nets under 64 sinks not split                    2.400 to 2.779 ns               92
c8          as c7, a clock gate's net never split                   2.182 to 2.530 ns               60
==========  ======================================================  ==============================  =============

Trial c8's settings were taken for route-8. After the repair at the
clock-tree stage its slack was +0.11 ns (setup) and +0.15 ns (hold, against
the repair's 0.15 ns margin), and the SRAM branches came within 0.082 ns of
their target. One pass of the routed-tree group balance, run on c8's
estimate, took the spread from 0.348 to 0.304 ns.

Trial c7 was taken on through detailed route and the final report. Its
routed arrivals lay 0.10 ns earlier to 0.29 ns later than its estimate
(median +0.03 ns), 2.469 to 2.922 ns in all. The groups furthest off were
the read-data registers behind the SRAM read gates (+0.12 to +0.29 ns),
whose gates stand at the macros' pins up to 600 um from the tree net that
feeds them. Sign-off's power check on c7's final database (correlation run,
typical corner) read:

.. code-block:: text

   pass total: 36.54 mW on the run test=workload, mode func, corner typ_1p20V_25C
   clock_power_mw 11.094, sequential_power_mw 8.772, combinational_power_mw 8.536, macro_power_mw 8.14

That is 29% below release 1.0 in all, but the clock network drew 11.09 mW
against its target of 9.20 mW. Of its 1,212 cells, 902 were
``sg13g2_buf_16``: the tree builder took ``sg13g2_buf_16`` for most tree
levels and for the last level of the small gated trees, whose sinks it does
not cluster, and its 92 delay buffers are of the root buffer's type.
``scripts/power_breakdown.py`` split the clock network as below (cells, area
in um2, switched capacitance in fF, power in mW).

.. code-block:: text

   SRAM branches         14       330       322     0.180
   band buffers          18       261       424     0.048
   band trees           755     34247     42066     5.352
   clock gates           55      1696      1014     0.138
   leaf buffers         214      5048      8142     1.556
   other clock cells     11       140       291     0.081
   trunk                145      6577      8133     3.354
   sum                 1212     48299     60391    10.709

5. Sizing the built tree
========================

Trials c9 and c10 gave the tree builder ``sg13g2_buf_8`` alone for its
levels, with an ``sg13g2_buf_16`` or an ``sg13g2_buf_8`` root, on route-8's
placement. The estimate put the registers at 2.342 to 2.831 ns and 2.520 to
3.036 ns, both later and wider than c8. The builder's choice was then
overridden after the fact instead: on c8's final clock-tree database each
buffer was given the smallest master that kept the slew at its loads within
0.15 ns, the database was written, and the arrivals were read in a fresh
session.

==========================================  ==================  ==================
buffers sized                               changed             arrival (ns)
==========================================  ==================  ==================
none (c8)                                   \-                  2.182 to 2.530
all tree and delay buffers, ``buf_8`` up    820 to ``buf_8``    2.397 to 2.854
last level and delay buffers, ``buf_8`` up  566 to ``buf_8``    2.170 to 2.580
==========================================  ==================  ==================

An ``sg13g2_buf_8`` on a 300 um segment of the upper levels adds about
0.04 ns a level, so only the level that drives registers and gates, the delay
buffers and the band buffers are sized. The first reading of these trials,
taken in the same session right after the masters were swapped, showed the
tree 0.4 ns faster; the timer had not taken the swaps in full, and route-9a,
started on that reading with every buffer sized, was stopped at its
clock-tree stage, where the estimate put the registers at 2.388 to
2.933 ns. Route-9 sizes the last level, the delay buffers and the band
buffers, and centres the register groups once on the estimate.
