====================================================
route-8 to route-10: ``make signoff`` of release 1.1
====================================================

These runs are of the release 1.1 candidate, which has not landed. Each is
``make signoff`` in a fresh clone of the commit named, with an empty build
folder, at eight threads. Route-8 and route-9 ran side by side,
which slowed both.

1. Route-8a and route-8
=======================

Route-8a (commit 0a33c51) was the first run of the gated RTL, with the clock
tree of trial c3. It was stopped in its global route: the estimate at the
clock-tree stage put the ``core_clk`` registers at 2.62 to 3.12 ns, against
an insertion target of 2.70 ns, behind 111 delay buffers (record cts-3,
section 4). Route-8 (commit 09be80e) took trial c8's settings and reached
the first repair round with a clean route:

.. code-block:: text

   Metal2          303437        105313           34.71%             0 /  0 /  0
   Metal3          516002        183826           35.63%             0 /  0 /  0
   [INFO FLW-1056] sg13g2_decap_8 15927 sg13g2_decap_4 3604, 629.9 pF between VDD and VSS in 228442 um2
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.060 to 2.648 ns, mean 2.430 ns, spread 0.588 ns

The first repair round then stopped twice. First the antenna repair crashed:

.. code-block:: text

   [INFO GRT-0012] Found 24 antenna violations.
   Signal 11 received
    2# odb::dbInst::getBBox() in /usr/local/bin/openroad.bin
    3# grt::RepairAntennas::setDiodeLoc(odb::dbInst*, odb::dbITerm*, int, bool, ...

The repair names its diodes from the first free ``ANTENNA_`` number upwards,
and the round had removed two diodes with their nets, so the next new name
was taken and the new instance was never made. The round now numbers the
diodes without gaps before each antenna repair (commit 945a89c); a session
that removed ``ANTENNA_5`` from route-8's base and renumbered left 235
diodes named ``ANTENNA_1`` to ``ANTENNA_235``. Run again from its base, the
round stopped in its detailed route:

.. code-block:: text

   [ERROR DRT-1231] Pin macro_antenna_1625/A does not have access point
   [ERROR DRT-1231] Pin ANTENNA_243/A does not have access point
   Error: eco.tcl, 791 DRT-1231

82 diode pins had no access point, 75 of them beside the SRAM pins and 7 of
the round's own antenna repair. The decaps, locked on the free sites beside
them since the global route, are the change from release 1.0 that touches
those places, and some diodes abut one (``macro_antenna_3605`` beside
``decap_logic_15789``). Commit bc4a83b takes the decaps out of the flow.

Trial r8nd then ran the same round on a copy of route-8's base with all
19,531 decaps deleted, which stopped the same way on 82 pins. A version of
the round that takes off the wires of every diode's net and routes again on
that stop (commit 7855270) routed the 3,319 nets, and the router then found
7 other diode pins without access point and stopped again. Route-10, built
without decaps from the start, routed its first round with no such stop, so
the decaps, or the routes laid around them, are tied to the stop; the cause
was not found.

2. Route-9a and route-9
=======================

Route-9a (commit 3df0b33) sized every tree buffer after the tree was built
and was stopped at its clock-tree stage at 2.39 to 2.93 ns (record cts-3,
section 5). Route-9 (commit 75059e4) sized only the last level and the delay buffers:

.. code-block:: text

   [INFO FLW-0972] clock buffers sized: 571 sg13g2_buf_16 to sg13g2_buf_8, 199 sg13g2_buf_8 to sg13g2_buf_8, 46 sg13g2_buf_16 to sg13g2_buf_16, 5 sg13g2_buf_16 to sg13g2_buf_4
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.170 to 2.580 ns, mean 2.349 ns, spread 0.410 ns
   [INFO FLW-0982] core_clk after balance: 3689 registers, arrival 2.107 to 2.471 ns, mean 2.301 ns, spread 0.363 ns

It still placed the decaps, so it was stopped in its detailed route when
route-8 showed the DRT-1231 stop, and route-10 was started without them.

3. Route-10
===========

Route-10 (commit bc4a83b, with the repair-round changes of 945a89c and
7855270 pulled in before its first round) has no decaps. Its tree left the
clock-tree stage at 2.107 to 2.471 ns estimated, and the route put the
registers at 2.038 to 2.717 ns, a spread of 0.679 ns, wider than the
estimate by 0.32 ns where trial c1's settings had missed by 0.15 ns. The
first repair round routed without a stop and left them at 1.957 to 2.789 ns
(0.832 ns), so the group balance made the spread wider:

.. code-block:: text

   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 2.038 to 2.717 ns, mean 2.402 ns, spread 0.679 ns
   [INFO FLW-0982] core_clk before balance: 3689 registers, arrival 1.957 to 2.789 ns, mean 2.370 ns, spread 0.832 ns
   [INFO FLW-0982] core_clk after balance: 3689 registers, arrival 2.032 to 2.781 ns, mean 2.254 ns, spread 0.749 ns

In that round the balance moved 39 of the groups, seven of them onto the
same tap net (``delaynet_23_core_clk``). The balance was written for release
1.0's eleven groups (band buffers and five gates); with 54 gates most groups are small trees behind an
``sg13g2_slgcp_1``, whose routed delay the balance's connection estimate
does not model. Trial route-10-t ran the first round again on a copy of route-10's base
with each moved group taken through a pad beside its tap's driver, as the
SRAM branches are, and no tap net given a second group in one round. Read
with sign-off's extraction rules and corner scale, its routed registers
spread from 2.013 to 2.764 ns (0.751 ns), against route-10's 1.957 to
2.789 ns, so the crowding of tap nets explains only a little of the spread.
The run was stopped in its second round, so it has no sign-off result.

Sign-off's power check alone on the first round's database (run
route-10-pw, correlation run, typical corner) read 35.33 mW, 31% below
release 1.0, with 9.87 mW in the clock network, which is 0.67 mW over its
target of 9.20 mW; trial c7, without the sizing, had drawn 11.09 mW there.

.. code-block:: text

   PASS  power        5 of 5 items passed, 165 s
   figures: power_mw=35.334
   clock_power_mw 9.866, sequential_power_mw 8.758, combinational_power_mw 8.57, macro_power_mw 8.139

Not checked: any sign-off check of the candidate but those run on trial c7
(power, equivalence, structure, RTL against the final netlist, constrained
endpoints and exceptions, all passed) and the RTL bench, coverage and
mutants (passed, mutants 86.7%).