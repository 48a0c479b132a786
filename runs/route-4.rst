=============================================================
route-4: the 56% outline, the stitcher fix and the repair stage
=============================================================

The flow was taken from the synthesis of route-3 (the frozen RTL) to GDS
with eight threads in 41 minutes, in the outline that 56% gives with
route-3's routed cell area: a core of 2,618.88 by 1,636.74 um in a die of
2,759.04 by 1,780.38 um. Global route had no overflow, and detailed route
ended with no violation. The scan stitcher now keeps each first
synchronizer stage inside its clock's segment. The repair on the routed
database (run eco-2) then took 25 minutes and rerouted 1,104 nets, and the
final report and the GDS were made from its result. The flow files are
those of commit 1f70046, and the sign-off run was made at commit 9b1e91d.

The chains changed with the outline. The ring segment now joins chain 2 and
the TAP segment chain 3, and no first stage ends a segment:

.. code-block:: text

   [INFO FLW-0936] ring_clk segment of 114 flops joins chain 2
   [INFO FLW-0936] tck segment of 39 flops joins chain 3
   [INFO FLW-0940] Chains traced, lengths 472 472 472 472 472 471 471 471

In the full sign-off run the crossings check passes, hold is met at every
corner in every mode, and the setup, slew and capacitance misses are
smaller by one to two orders:

.. code-block:: text

   OPEN  slack        76 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.10472 ns (at least 0), u_scheduler.work_product[1]$_DFFE_PN0P_/Q to u_reference_gen.vector_re[0]$_DFFE_PP_/D; 4 of 9577 endpoints miss, by 0.198 ns in all
   OPEN  electrical   21 of 37 items passed
         fail slew/func/slow_1p08V_125C: 92 pins over; worst _163853_/A 2.938 ns (at most 2.507), ANTENNA_91/A 2.938 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 26 pins over; worst u_dl2.rdata[38]$_DFF_P_/Q 442.6 fF (at most 300), _144139_/Y 396.7 fF (at most 300)
   FAIL  exceptions   2 of 3 items passed
         fail paths: 1 of 25 exceptions match no path in any mode: set_max_delay at constraints/crossings.sdc:26

The exceptions miss is the bound from ring_clk to tck, which route-3 needed
for its chain 3. With the segments in different chains no path uses it, and
it was removed in commit 179fb45, after the run had started.

The four setup misses are paths of the reference generator and one DL2 read
(-0.105, -0.049, -0.023 and -0.021 ns). The slew misses left are SRAM
inputs whose drivers were within 200 um, so the repair left them unbuffered,
and one net on which the antenna repair put nine diodes. The capacitance
misses are drivers of long nets. The repair judged them on the flow's own
extraction, whose loads match sign-off's at the typical corner (398 fF on
``u_dl2.rdata[38]``, against 443 fF at the slow corner), and its sizing
rounds did not reach all of them.

==============================  ==========  ==========
figure                          route-3     route-4
==============================  ==========  ==========
setup endpoints missed (func)   6           4
worst setup (func, slow)        -1.47 ns    -0.105 ns
hold endpoints missed           4           0
worst hold (fast)               -0.020 ns   +0.041 ns
slew pins over (func, slow)     270         92
capacitance pins over (slow)    70          26
capacitance pins over (typ)     42          8
capacitance pins over (fast)    21          3
crossings                       1 miss      met
utilization (routed)            60.6%       56.1%
standard cells                  62,023      62,412
hold buffers (share of area)    2.57%       2.71%
static IR drop, VDD / VSS       0.47/0.50%  0.42/0.55%
==============================  ==========  ==========

The own final checks pass on the repaired database: scan shift through all
eight chains and the BIST of all 14 macros over the TAP on the final
netlist, the four-state reset, outline (aspect 1.550), utilization 56.1%,
pin sides, hold buffers 2.71% and chain lengths. The core clock's skew is
1.072 ns over insertion delays of 2.434 to 3.506 ns (slow corner), against
0.844 ns in route-3, and its SRAM clock pins arrive 0.03 to 0.46 ns ahead of
the register mean, which is a wider spread around the 0.3 ns target than
route-3's.

The DRC check gave no verdict. Its slowest deck, which had taken 158
minutes on route-3, had not finished when the command's time-out of 180
minutes ran out, on a die 8% larger and with other runs sharing the cores:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 11405 s
         error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out)
   SIGNOFF FAIL cpd_locator (not signed off): 25 passed; failed: drc, exceptions; open: slack, electrical

The other decks passed. The markers of the back-end and well decks all lie
inside the SRAM outlines, which sign-off reads as black boxes, and the
TopVia1 and Metal5 markers of route-3 did not recur: the kit's TopVia1 and
Metal2-5 tables, run alone on route-4's GDS, found none outside the SRAMs,
since the east macros' edges now fall between two TopMetal1 straps. The configuration now sets a patience
of 5. The run wrote ``runs/signoff.csv`` (setup -0.105 ns, hold +0.041 ns,
114.02 mW, ``die_area_um2`` 4.9121e+06).

Second sign-off run: route-4-eco2
=================================

The second round of the repair (variant eco2, run eco-2's rules, four
threads) was judged by a complete sign-off run at commit b3bf562, with
twelve cores, started at once so that the DRC check had the time its
slowest deck needs. The first round in this database is the one judged in
the first run above.

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   OPEN  electrical   21 of 37 items passed
         fail slew/func/slow_1p08V_125C: 68 pins over; worst u_dl1.u_sram/A_ADDR[8] 0.755 ns (at most 0.5952), u_dl0.u_sram/A_BM[31] 0.7197 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 13 pins over; worst hold28364/X 384.7 fF (at most 300), _144139_/Y 383.9 fF (at most 300)
   OPEN  slack        76 of 78 items passed
         fail setup/func/slow_1p08V_125C: -0.025897 ns (at least 0), u_reference_gen.vector_re[10]$_DFFE_PP_/Q to u_reference_gen.vector_re[11]$_DFFE_PP_/D; 2 of 9577 endpoints miss, by 0.02818 ns in all
   PASS  exceptions   3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          12 of 12 items passed

The exceptions check passes now that the unused ring-to-TAP bound is gone.
Hold is met at every corner in every mode (worst +0.037 ns at the fast
corner), and the static drop with the BIST workload is 0.42% on VDD and
0.55% on VSS, and the power of the BIST window is 114.01 mW. The DRC
check passed: with the patience of 5 its slowest deck finished, and the
check took 231 minutes in all. Sign-off notes that the SRAMs are black
boxes and that density was not checked. The verdict:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 13866 s
   SIGNOFF OPEN cpd_locator (not signed off): 27 passed; open: slack, electrical

==============================  ==========  ==========
figure (sign-off)               route-4     route-4-eco2
                                eco         eco2
==============================  ==========  ==========
setup endpoints missed (func)   4           2
worst setup (func, slow)        -0.105 ns   -0.026 ns
worst hold (fast)               +0.041 ns   +0.037 ns
slew pins over (slow)           92          68
capacitance pins over (slow)    26          13
capacitance pins over (typ)     8           2
capacitance pins over (fast)    3           2
exceptions                      1 miss      met
utilization (routed)            56.1%       56.2%
standard cells                  62,412      62,467
==============================  ==========  ==========

The own final checks pass on eco2: scan shift through all eight chains and
the BIST of all 14 macros over the TAP on the final netlist, the four-state
reset, outline, utilization 56.2%, pin sides, hold buffers 2.71% and chain
lengths. The core clock's skew is 1.028 ns over insertion delays of 2.434
to 3.463 ns, and the SRAM clock pins arrive 0.013 to 0.457 ns ahead of the
register mean.
