===================================================
rep-2: the butterfly product's routed delay
===================================================

Run rep-1 (record rep-1) laid out the repaired RTL and missed setup by
1.903 ns before its repair rounds and by 2.294 ns after the first, always
in the butterfly's product of ``diff_real`` by the upper half of the cosine
(``real_cos_high``). This record reads why, from rep-1's saved stages, and
the flow changes and trials that followed. No RTL changed.

Cause
=====

Read on rep-1's databases (commit 7a4ad7b):

* The repair ahead of global routing (``grt_pre.tcl``) ends at +0.157 ns
  at ``real_cos_high[21]``, on placement parasitics. The same stage's report
  after global routing, on global-route parasitics, reads -1.91 ns at
  ``real_cos_high[24]``; the routed database with the flow's extraction
  reads -1.459 ns, and sign-off -1.903 ns. No repair between placement and
  the routed rounds sees the routes.
* On the routed path (36 cells from ``cosine[11]``), ``rebuffer30259``
  (``sg13g2_buf_2``) drives 0.089 pF and ``rebuffer30250``
  (``sg13g2_buf_1``) 0.087 pF at 0.55 ns of slew. Their nets have
  half-perimeters of 138 and 156 um and are routed at 412 and 385 um,
  mostly on Metal5 and Metal4. The path runs from x = 1,670 to 2,091 um.
* The product's 1,470 cells lie in a strip 300 um wide and 38 um tall
  (10th to 90th percentile, x 1,732 to 2,027 um, y 735 to 773 um), along
  the twiddle SRAM's pin edge and into the channel between DL1 and WB2/WB3,
  where the cosine flip-flops stand in a row. Global routing reported
  horizontal overflow there in its early iterations (usage 21 of 20 tracks
  in gcells at x 1,886 to 2,044 um, y 763 to 856 um), which its rip-up
  removed by detours. The channel is 55% full of cells there.

Trials
======

Trial r3 (commit bb9a547) blocked the middle of the four side channels
between facing SRAM rows (0.335 mm2) for global placement and removed the
blockages before detailed placement. Kept through detailed placement
(trial r2, commit d8ca68f) they left 1,109 cells that the legalizer could
not place beside the interface regions. In r3 the product still formed a
strip (x 1,674 to 1,963 um, y 735 to 781 um), now at the channel's mouth,
and global routing ended with 5 gcells over capacity there after its 30
rip-up iterations. Trial v1 gave the same database 100 iterations (at four
threads): the overflow cleared after about 60, and the report then read
-4.33 ns at ``real_cos_high[15]`` (TNS -184 ns), since every bus of the
channel now passed the product. Commit ccc03b1 withdraws both changes.

Trial r5 (commit 1570439) instead gave the repairs before routing an extra
margin on these products alone (``flow/product_margin.tcl``): after the
tree and ahead of global routing, the clock pins of the eight first-stage
products' 208 flip-flops got a setup uncertainty of 1.25 ns in place of the
constraints' 0.25 ns for setup repair, and the constraints' value again
before hold repair. It ran from a clean checkout at eight threads. After
the tree's repair it read, on placement parasitics:

.. code-block:: text

   [INFO FLW-1062] butterfly products: setup uncertainty 1.25 ns at 208 clock pins for repair
       final |  1 | 850 | 669 | 0 | 474 | +0.4% | -0.206 | -3.6 | -0.9 | 39 | u_engine.u_butterfly.real_cos_high\[24\]$_DFF_P_/D
       final |  0 |  93 | 669 | 0 | 245 | +0.0% | -0.180 | -2.0 | -0.7 | 26 | u_engine.u_butterfly.real_cos_high\[24\]$_DFF_P_/D
   [INFO FLW-1063] butterfly products: extra setup uncertainty removed

that is +0.820 ns at ``real_cos_high[24]`` against the constraints, where
rep-1 read +0.192 ns after its tree. Loaded again for global routing, the
same database read -2.098 ns with the margin (-1.098 ns without it) before
any change; rep-1 lost 0.73 ns at the same step (from +0.192 to -0.541 ns
without its margin). Why the estimate falls between the two stages was not
read; the 669 buffers that the tree's repair added and legalized are one
suspect. The repair ahead of global routing added 273 buffers and ended at
-1.033 ns with the margin, -0.033 ns without it, and global routing then
ended its 30 rip-up iterations with 86 gcells over capacity (4 horizontal,
6 vertical at most), 66 of them at x 1,700 to 2,100 um, y 700 to 900 um:
the product's strip and the DL1/WB2 channel's mouth. Commit f723859
withdraws the margin; the flow is again that of rep-1 (commit 7a4ad7b).

What is open
============

No flow change tried here improves rep-1: the product's timing is set by
where it is placed, and both ways of moving cells or adding repair there
overflowed the routing at the same channel mouth. Not tried: placing the
cosine flip-flops or the product away from the twiddle SRAM's pin edge (a
region for the product in the centre band), a repair on global-route
parasitics after global routing (``SKIP_INCREMENTAL_REPAIR`` is set), and
reading why the estimate falls between the tree and global routing. No
layout of the repaired RTL was made through detailed routing in this
session.
