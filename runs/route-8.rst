====================================================
route-8 to route-10: ``make signoff`` of release 1.1
====================================================

Each run is ``make signoff`` in a fresh clone of the commit named, with an
empty build folder, at eight threads. Route-8 and route-9 ran side by side,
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
``decap_logic_15789``). The cause was not proven further. Commit bc4a83b
takes the decaps out of the flow.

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
