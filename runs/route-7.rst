=====================================================
route-7: ``make signoff`` from a clean checkout
=====================================================

Route-7 is the flow as one command, ``make signoff`` in a fresh clone with an
empty build folder, after route-6's rounds had been run at four commits.
Its routed base is route-5's, bit for bit (the same final DEF), and its four
repair rounds run with the balance of the head.

Run route-7a
============

Route-7a was ``make signoff`` of commit 842dda6, whose last round moves SRAM
branches through a pad at their tap (trial route-6-eco4c). The base took
39 minutes and each round about 19. The first two rounds brought the
register spread of ``core_clk`` from 0.876 to 0.353 ns in the flow's own
reading. The third then moved one group by a small amount and made the
spread 0.482 ns:

.. code-block:: text

   [INFO FLW-0982] core_clk before balance: 3622 registers, arrival 1.929 to 2.282 ns, mean 2.126 ns, spread 0.353 ns
   [INFO FLW-0984] clock_region_buffer_9      167 registers, 2.027 to 2.093 ns, +0.046 ns: tap u_engine.datapath_clk and 4 pads
   ...
   [INFO FLW-0982] core_clk before balance: 3622 registers, arrival 1.928 to 2.411 ns, mean 2.170 ns, spread 0.482 ns

The tap ``u_engine.datapath_clk`` is the output of the engine's clock gate,
an ``sg13g2_slgcp_1``, which drives the root buffer of its own tree 15 um
away. The move hung a 153 um wire and a pad on it. Read on the second and
third rounds' databases with their extraction at the slow corner:

=======================================  ==============  ==============
figure                                   round 2         round 3
=======================================  ==============  ==============
gate output arrival (ns)                 1.089           1.249
group of ``clock_region_buffer_8`` (ns)  2.084 to 2.161  2.305 to 2.383
group of ``clock_region_buffer_9`` (ns)  2.027 to 2.093  2.344 to 2.411
=======================================  ==============  ==============

Since the last round moves no register group, the spread could not come
back, and the run was stopped in its fourth round. Commit 35f0f41 keeps
every net driven by a clock gate out of the tap candidates, unless the root
already hangs on it.

Trial route-7t
==============

Trial route-7t ran the third and fourth rounds of commit 35f0f41 on a copy
of route-7a's second round. Route-7a's first two rounds tapped no gate
output, so the clean run of 35f0f41 takes the same path to that point. The
third round now took ``clknet_0_u_engine.datapath_clk``, the net of the
gate's root buffer, and left the register spread at 0.312 ns:

.. code-block:: text

   [INFO FLW-0984] clock_region_buffer_9      167 registers, 2.027 to 2.093 ns, +0.046 ns: tap clknet_0_u_engine.datapath_clk and 2 pads
   [INFO FLW-0982] core_clk before balance: 3622 registers, arrival 1.928 to 2.240 ns, mean 2.114 ns, spread 0.312 ns

Its SRAM moves came out late where one pad drove a long wire. WB3's pad
stood 30 um from the tap's driver as intended, and the wire of 1,097 um to
WB3's clock buffer took 0.128 ns, as estimated, but the slow edge at its
end made that buffer take 0.216 ns against about 0.11 ns, so WB3 led by
0.084 ns where 0.30 ns was wanted. The fourth round moved WB3 again with two
pads, the second at its buffer, and moved DL0 and DL1, which led by 0.215
and 0.211 ns. The full sign-off run of the fourth round gave SIGNOFF PASS
(setup +0.243 ns, hold +0.030 ns at the fast corner), and the own final
checks passed, 11 of 11, with ``core_clk`` skew 0.325 ns, insertion 1.945 to
2.270 ns and SRAM lead 0.219 to 0.366 ns.

The estimate of a move still leaves out the slew at the end of a long
connection. A pad at each end of a connection over about 500 um would keep
the cell behind it at its usual delay; that has not been tried.

Run route-7
===========

Route-7 is ``make signoff`` of commit 35f0f41 from a clean clone into an
empty build folder, started while trial route-7t ran. Its databases equal
route-7a's up to the second round and route-7t's after the third and fourth
(the same DEF at each), so its figures are route-7t's. Sign-off gave
SIGNOFF PASS with 29 checks passed (the lock check, which compares the
limits with the locked copy beside the working checkout, had nothing to
compare in the clone and read N/A), the own final checks passed, 11 of 11, and the views built and
read back. It took 8,080 s, with route-7t's rounds and sign-off sharing the
cores for its first hour.

=====================================  ==========  =============
stage                                  wall time   ended at
=====================================  ==========  =============
synthesis                              1 min       04:12
floorplan, macros, taps, grid          1 min       04:13
global placement                       4 min       04:17
resizing and detailed placement        2 min       04:19
clock tree and its repair              5 min       04:24
global route with its repair           5 min       04:29
detailed route                         22 min      04:51
final report and GDS                   2 min       04:53
first repair round, report and GDS     19 min      05:12
second repair round, report and GDS    20 min      05:32
third repair round, report and GDS     18 min      05:50
fourth repair round, report and GDS    13 min      06:03
sign-off, every check                  17 min      06:21
own final checks                       2 min       06:23
hand-off views                         3 min       06:26
=====================================  ==========  =============

==============================  ===============  ===============
figure                          route-6-eco4     route-7
==============================  ===============  ===============
worst setup (ns)                +0.239           +0.243
worst hold (ns)                 +0.010           +0.030
``core_clk`` skew (ns)          0.383            0.325
insertion (ns)                  2.074 to 2.457   1.945 to 2.270
SRAM clock lead (ns)            0.154 to 0.369   0.219 to 0.366
power, fault-free BIST (mW)     111.66           111.89
IR drop, VDD / VSS              0.36% / 0.50%    0.37% / 0.50%
cells, hold buffers             61,251, 1,002    61,206, 983
DRC, LVS (minutes)              17, 14           17, 15
==============================  ===============  ===============

Release run
===========

``signoff run signoff/cpd_locator.toml --release`` then ran on route-7's
build (run route-7-rel, 1,120 s) and gave SIGNOFF PASS with 29 checks
passed and the same figures. As at every sign-off run of this design, it
left out the kit's extra DRC rules:

.. code-block:: text

   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS cpd_locator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Commit 35f0f41 is release 1.0.
