==============================================
fp-1: twiddle table out of the central channel
==============================================

Run cts-1 left 464 units of vertical overflow in the channel through rows R2
and R3, where TW took half of its width. Two floorplans were placed and
globally routed, without a clock tree, in scratch areas of the flow:

* A: TW moved from R3 to R4 beside DL0, with its pins up to band C. The R2
  and R3 channel grew from 437 to 853 um, and the R4 and R5 channel is 534 um.
* B: as A, with soft placement blockages over both channels.

Neither closed, and B was no better than the old floorplan:

.. code-block:: text

   A   Total  1678861   606847   36.15%   12 /  9 / 2104
   B   Total  1678861   677683   40.37%   12 /  9 / 1526

The congestion report was binned by 100 um squares. Of the 2,104 units of A,
1,572 lay in cells of zero capacity, and most of them were vertical, spread
along the whole of band C and the R4 row, not at the macros:

.. code-block:: text

   Vertical congestion
       srcs: net:dl0_rdata\[45\]
       comment: capacity:0 usage:1 overflow:1
       bbox = (1404.0000, 583.2000) - (1411.2000, 590.4000) on Layer -

The grid under that cell holds a TopMetal1 strap of VDD (x = 1432 to
1448 um) and, at every VDD rail, a via stack from Metal1 to TopMetal1 as wide
as the strap (15.9 um on Metal2 to Metal5). The stacks close Metal2 and
Metal4 at every rail under every strap, and the VDD and VSS straps cover
32 um of each 60 um, so about half the vertical tracks of the logic could
not cross a row. The channel width was never the cause.

The fix limits the rail connection to four columns of cuts
(``add_pdn_connect -max_columns 4``), which leaves a stack 1.5 um wide.
TopVia1, between Metal5 and TopMetal1, keeps the strap's width. The result
is run fp-2.

=================  ==============  ==============
figure             A               B
=================  ==============  ==============
overflow           2,104           1,526
on zero capacity   1,572           1,236
wire length        5.57 m          6.11 m
=================  ==============  ==============
