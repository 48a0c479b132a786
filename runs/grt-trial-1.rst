========================================
grt-trial-1: routability and static drop
========================================

A global route without a clock tree was run on the placed database to judge
the floorplan before the clock-tree stage. It was a trial outside the flow's
stages, so its database is not kept.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          159424         69651           43.69%             1 /  3 / 367
   Metal3          459843        219068           47.64%             4 /  2 / 280
   Metal4          392852        101779           25.91%             1 /  3 / 534
   Metal5          667212        217029           32.53%             3 /  1 / 71
   Total          1679331        607527           36.18%             9 /  9 / 1252

Usage is low on every layer, and the overflow lies where nets cross the macro
rows or the margin of the supply ring, which has no capacity. Moving TW
against row R2 (place-1) cut the overflow to 621. The rest is for the routing
stage, where signals must be held to the channels.

A static drop estimate with a blanket toggle rate of 10% (177 mW) gave 4.7%
at first. Wider TopMetal1 straps (16 um at a 60 um pitch) and a 30 um ring on
Metal5 and TopMetal1 brought it to about 2.5% on VDD and 2.3% on VSS, against
the limit of 1.6%. These are estimates on an assumed activity, and the drop is
judged at sign-off with the workload's activity. Metal5 straps over the logic
were tried and refused by the grid tool, because they blocked the rails' via
stacks up to TopMetal1.

=================  =================  =================
figure             before             after
=================  =================  =================
overflow           1,252              621
drop, VDD          4.7% (estimate)    2.5% (estimate)
=================  =================  =================
