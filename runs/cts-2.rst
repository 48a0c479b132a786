===================================
cts-2: clock tree with early SRAMs
===================================

The placed design of run fp-2's floorplan (commit e595085, NUM_CORES 8)
went through the clock tree with the SRAM clock pins held out of it. The
register tree of ``core_clk`` then needed 519 buffers and six levels, and
its mean arrival fell from 3.46 ns (cts-1, where the tree builder had
balanced the SRAMs with 101 delay buffers) to 2.75 ns at the slow corner
with placement parasitics.

The SRAMs were then hung on the built tree. The first version of the branch
tried the six best-ranked taps within 600 um of each SRAM and left DL3
0.435 ns late of its target, because no early net of the tree lies that
close to the south-east corner:

.. code-block:: text

   [INFO FLW-0934] u_dl3.u_sram   tap clknet_6_43_0_core_clk_regs   arrival 2.881 ns, +0.435 ns from target

With a reach of 1,200 um, a weaker distance penalty in the ranking and ten
trials, every SRAM came within 0.13 ns of its target, so all 14 clock pins
arrive 0.17 to 0.30 ns ahead of the registers' mean:

.. code-block:: text

   [INFO FLW-0931] core_clk: 3620 register clock pins, mean arrival 2.746 ns, SRAM target 2.446 ns
   [INFO FLW-0934] u_dl3.u_sram   tap clknet_3_5_1_core_clk_regs    arrival 2.454 ns, +0.009 ns from target
   [INFO FLW-0934] u_wb2.u_sram   tap clknet_4_11_1_core_clk_regs   arrival 2.574 ns, +0.129 ns from target
   [INFO FLW-0935] Worst SRAM clock arrival 0.129 ns from target

Setup repair left -0.05 ns (total -0.10 ns) on 37 endpoints before global
route, and hold repair inserted 659 buffers for 667 endpoints, most of them
on paths between clocks that the tester runs from one edge in capture. The
first hold miss was 1.31 ns, into the first stage of the BIST mode
synchronizer. These figures use placement parasitics.

==============================  ===========  ===========
figure                          cts-1        cts-2
==============================  ===========  ===========
core_clk mean arrival           3.46 ns      2.75 ns
SRAM clock pins vs. mean        up to +0.27  -0.17 to -0.30
setup WNS after repair          -0.064 ns    -0.05 ns
hold buffers inserted           1,012        659
==============================  ===========  ===========
