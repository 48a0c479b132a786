==========================================
route-3: second route and sign-off run
==========================================

The flow of commit cf92f7a was taken from synthesis to GDS with eight
threads: placement 5 minutes of global placement, the clock tree and its
repair 7, global route 6 (no overflow), detailed route 19 (no violation) and
the final report 4. It differs from route-1 in the wire estimates scaled to
sign-off's extraction, the repair margins, 71 local clock buffers for far
sinks, the cell row between R2 and R3, and the TAP's own scan-enable tree.
All 14 SRAM clock pins came within 0.155 ns of their target, 0.3 ns ahead of
the registers' mean.

The flow's own report on the extracted design moved from -3.46 ns (total
-40.70 ns) in route-1 to -0.68 ns (total -0.75 ns). In the full sign-off run
the clocks, routing, LVS and gate-level checks now pass, and the setup misses
fell from 215 endpoints to 6:

.. code-block:: text

   FAIL  crossings    15 of 16 items passed
         fail synchroniser/u_ring_node.req: u_ring_node.req to u_register_file.u_req_sync.sync_first: stage 1 of 2 (u_register_file.u_req_sync.sync_first) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_3_0, ...
   FAIL  electrical   13 of 37 items passed
         fail slew/func/slow_1p08V_125C: 270 pins over; worst _164333_/A 3.798 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 70 pins over; worst _124147_/Y 595.1 fF (at most 300)
   FAIL  slack        72 of 78 items passed
         fail setup/func/slow_1p08V_125C: -1.4728 ns (at least 0), u_dl2.rdata[35]$_DFF_P_/Q to u_engine.operand_a[3]$_DFF_P_/D; 6 of 9577 endpoints miss, by 2.612 ns in all
         fail hold/func/fast_1p32V_m40C: -0.020038 ns (at least 0), u_engine.u_accumulator.acc_wdata[9]$_DFFE_PP_/Q to u_acc0.u_sram/A_DIN[9]; 4 of 9569 endpoints miss

The crossings miss is new. Chain 3 passes from the core domain into the ring
domain right after the first stage of the ring request synchronizer, so that
stage drives the lockup latch as well as its second stage. The stitcher must
keep a synchronizer's first stage away from the end of a domain's segment.
The slew and capacitance misses are long nets that repair sized on estimates
(the worst input slews are on DL0's data pins), and the setup misses are the
reads of DL2 into the butterfly operands across band S and the R4/R5 channel.
These stand in ``signoff/pending`` for the next pass, whose first step is a
repair on the routed database that works.

The DRC check ran the kit's decks on the 202 MB GDS. The front-end and
back-end decks and five of the six further decks found no error (the
longest of them, 81 minutes); the sixth had run 1 h 45 min when the session
ended, and the run was stopped with it. So the DRC check has no verdict, and
the goals and record checks after it did not run, which leaves
``runs/signoff.csv`` unwritten.

A second full sign-off run of the same GDS, in the next session, finished
(``-D flow_dir=`` on a copy of the route-3 results). The sixth deck took
2 h 38 min and found no error, but the DRC check failed on markers of the
back-end deck. The statement above that this deck found no error was read
from its report before the check had judged it, and it was wrong:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 10222 s
         fail rule/M5.b: 4 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 μm.' at (1793.64, 499.27) in cpd_locator, ...
         fail rule/TV1.a: 18 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm' at (1792.87, 1617.90) in cpd_locator, ...
         fail rule/TV1.b: 40 of '5.21. TV1.b : Min. TopVia1 space: 0.42 µm' at (1794.13, 332.79) in cpd_locator, ...
   SIGNOFF FAIL cpd_locator (not signed off): 25 passed; failed: drc; open: crossings, slack, electrical

All 62 markers lie at x = 1,793 um, in the power grid where the
TopMetal1 strap centred at 1,800.08 um crosses the west edges of ACC1, DL1
and DL3 (1,805.60 um): the SRAM grid's TopVia1 arrays and the core grid's
meet there. The other figures of that run equal those above, and its
record line gave ``power_mw=114.63`` and ``die_area_um2=4.5652e+06``.

The all-macro BIST was measured in a run of the power and drop checks
alone (``-D power_run=...``, window from ``bist_start_ns`` to
``bist_end_ns``): 114.6 mW, with 0.47% of drop on VDD and 0.50% on VSS,
against 0.41% and 0.45% for the correlation run over its window. The BIST is
the heavier workload and is now the configuration's default.

==============================  ==========  ==========
figure                          route-1     route-3
==============================  ==========  ==========
setup endpoints missed (func)   215         6
worst setup (func, slow)        -4.54 ns    -1.47 ns
hold endpoints missed (fast)    42          4
slew pins over (func, slow)     504         270
capacitance pins over (slow)    107         70
register clock pins over slew   23          0
supply shorts                   1           0
==============================  ==========  ==========
