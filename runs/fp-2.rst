=====================================
fp-2: narrow via stacks under straps
=====================================

Floorplan A of run fp-1 was placed and globally routed again with the rail
connection limited to four columns of cuts. The grid's straps, ring and taps
are unchanged. Global routing closed with no overflow in under a minute,
against 6 to 8 minutes with 1,500 to 2,100 units before:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          273097         80756           29.57%             0 /  0 /  0
   Metal3          461703        156721           33.94%             0 /  0 /  0
   Metal4          661115         73364           11.10%             0 /  0 /  0
   Metal5          691336        152631           22.08%             0 /  0 /  0
   Total          2087251        463472           22.20%             0 /  0 /  0

The vertical resources grew by 71% on Metal2 and 68% on Metal4. Soft
blockages over the channels (floorplan B) were not carried forward, because
the overflow they reduced was not in the channels.

The same placement was taken through the clock tree with the SRAM clock
pins held out of it and hung on an early branch afterwards (first version of
``flow/macro_clock.tcl``). The register tree's mean arrival fell from 3.46
to 2.75 ns, since the tree builder no longer balanced the SRAMs with delay
buffers. Eleven of the 14 SRAMs came within 0.13 ns of their target, and DL3
(+0.57 ns), ACC0 (+0.24 ns) and UB (-0.20 ns) did not, because the tap was
chosen from an estimate corrected only once. The branch now tries the six
best taps of each SRAM and keeps the measured best.

After repair the setup slack was -0.86 ns, on one path from the ring
domain's lockup latch into ``u_tap.tdo_en`` (falling edge of ``tck``). No
functional path joins ``ring_clk`` to ``tck``, and the flow's constraints
left the pair unbounded, so it was timed between edges 1 ns apart. It is now
bounded like the other crossings. The ``core_clk`` group was at -0.01 ns and
the hold slack at +0.04 ns (placement parasitics).

==================  ==========  =======
figure              fp-1 A      fp-2
==================  ==========  =======
overflow            2,104       0
global route time   6.6 min     0.9 min
==================  ==========  =======
