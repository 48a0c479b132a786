========================================
cts-1: first clock tree and global route
========================================

The clock tree was built on the placed database of ci-1 with clusters of eight
sinks and a root buffer every 100 um. The flow SDC was read again after the
tree, and setup and then hold were repaired (hold margin 0.05 ns).

The clock-tree check (``scripts/check_clock_tree.tcl``, mode func, slow corner,
placement parasitics) passed 23 figures.

=========  ==========  ===============  =========  =========  ============
clock      clock pins  insertion (ns)   mean (ns)  skew (ns)  slew (ns)
=========  ==========  ===============  =========  =========  ============
core_clk   3,622       3.216 to 3.793   3.462      0.577      0.563
ring_clk   115         1.214 to 1.359   1.286      0.145      0.203
tck        66          0.638 to 0.704   0.682      0.066      0.254
=========  ==========  ===============  =========  =========  ============

Hold repair added 1,012 buffers, 2.53% of cell area. The 28 macro clock pins
arrive at 3.353 to 3.727 ns, up to 0.265 ns after the register mean instead of
the planned 0.3 ns ahead: the tree builder balanced the macro branch to the
registers with 101 delay buffers. The early macro branch is the next step.

After the tree the slow-corner setup slack was -0.064 ns (total -0.70 ns),
all on ``scan_en`` to the scan-enable pins of the ring node, whose input delay
counts the core tree while the crossing bound ignores clock latency. The
``core_clk`` group met with 0.00 ns, and the fast-corner hold was +0.044 ns.

Global route did not close. With congestion allowed it ended with 1,878 units
of overflow, and the incremental re-route then stopped:

.. code-block:: text

   Metal2   579
   Metal3   542
   Metal4   527
   Metal5   230
   total  1,878
   [ERROR GRT-0116] Global routing finished with congestion.

Sorting the congestion report by place shows 464 of the overflow as vertical
demand through rows R2 and R3 between x = 855 and 1,805 um, where TW sits in
the central channel, so the buses between bands N and C cross it with no
vertical capacity. Band C at the mouth of that channel holds 238 more, and the
rest are horizontal crossings near the read-data pins of WB2, WB3, DL2 and DL3.
Layer capacities cannot cure this. The floorplan must clear the R2/R3 channel
of TW (or widen it) and put soft blockages over the channel mouths before the
next route. Without repair after global route the setup slack read -3.25 ns,
on long detoured macro read-data wires, so those numbers say little.

The clock tree's non-default rules were cleared before global route, because
the router restarted its whole iteration set each time it dropped the rule
from one more clock net. Detailed routing was not started.
