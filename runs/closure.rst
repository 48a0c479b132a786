=======================================
closure: misses from route-4 to route-6
=======================================

The first table follows each class of miss from route-5's first repair
round to route-6's last. "Before" is the full sign-off run route-5-eco
(commit 21a9d89). "After" is the full sign-off run route-6-eco4, which
judged the fourth repair round of route-6 on route-5's routed base (rounds
at commits dc1acd3, f82a363, d33c53c and 4968c19; runs/route-6.rst).
Timing, slew and drop are at sign-off's corners with its own extraction;
the clock figures come from the project's final checks on the same
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 12 20 26 26 16

   * - class
     - before (route-5-eco)
     - cause
     - fix
     - after (route-6-eco4)
   * - setup
     - met, worst +0.028 ns
     - \-
     - \-
     - met, worst +0.239 ns
   * - hold
     - 2 endpoints at -0.017 ns (fast, DL2 data inputs), 1 at -0.003 ns (shift)
     - the repair rounds read the extraction at nominal capacitance, where sign-off's fast corner takes 0.88 times it; later, hold repaired on clock moves not yet routed
     - the rounds read sign-off's corner scales (2b29ea7); a last round that moves no clock (4968c19)
     - met, worst +0.010 ns (fast)
   * - slew
     - 14 pins at slow, worst 0.917 ns at DL3's address
     - SRAM input buffers legalized up to 140 um from their pins, out of the pin regions that keep non-members out
     - new cells at SRAM inputs join the pin region's group (fa9318f)
     - met
   * - capacitance
     - 21 pins at slow, worst 331 fF (DL1 read data)
     - read-data flops whose loads lie across band C, judged at nominal capacitance
     - sign-off's scales in the rounds; later rounds split such nets
     - met
   * - fanout
     - 2 clock buffers driving 16 loads
     - the tree builder's subtree roots
     - twins beside the original in every round (21a9d89, dc1acd3)
     - met
   * - antenna
     - 5 nets at TW's data inputs, ratio up to 257
     - the same far SRAM input buffers, and no diode on their new nets
     - a diode at the pin of each new SRAM input net (280ec78); the pin-region groups
     - met
   * - clock tree, ``core_clk``
     - skew 0.889 ns, insertion 1.749 to 2.638 ns, SRAM lead 0.180 to 0.551 ns
     - branches balanced by the tree builder on placement estimates, which routing changed by up to 0.38 ns
     - group arrival ranges centred on the routed tree by moving and padding their roots, SRAM branches retapped (``flow/clock_balance.tcl``, 2b29ea7 to d33c53c)
     - skew 0.383 ns and insertion 2.074 to 2.457 ns meet; **open**: SRAM lead 0.154 to 0.369 ns
   * - IR drop
     - 0.37% VDD, 0.50% VSS at 111.45 mW
     - \-
     - \-
     - 0.36% VDD, 0.50% VSS at 111.66 mW
   * - DRC, LVS
     - pass
     - \-
     - \-
     - pass (DRC 17 minutes, LVS 14)
   * - own final checks
     - 10 pass, ``clock_core_clk`` misses
     - \-
     - the clock-tree check refuses a SPEF of another layout (904a46e)
     - 10 pass, ``clock_core_clk`` open on the SRAM lead alone

The second table follows each class from route-4's second repair round to
route-5's first. "Before" is the full sign-off run route-4-eco2 (commit
b3bf562), with the partial run eco-3d (8c7a518) where it differs. "After"
is the full sign-off run route-5-eco (commit 21a9d89).

.. list-table::
   :header-rows: 1
   :widths: 12 18 24 24 22

   * - class
     - before
     - cause
     - fix
     - after (route-5-eco)
   * - setup
     - 2 endpoints, -0.026 ns (eco-3d: -0.002 ns, and -0.006 ns in capture)
     - strings of up to 35 rebuffer cells from the repair (18 of them, 1.9 ns, on the reference generator's worst path); falling-edge ``tdo`` flops in a chain (design review F9)
     - strings removed after each setup repair (5ab937c, c675257); falling-edge TAP flops kept out of scan (4ab74b9); ``scan_en`` into the SRAM enables bounded at the test period in the flow (8fd1843)
     - met in every mode, worst +0.028 ns (func, slow)
   * - hold
     - met, worst +0.037 ns
     - \-
     - \-
     - **open**: 2 endpoints at -0.017 ns (fast, DL2 data input) and 1 at -0.003 ns (shift)
   * - slew
     - 68 pins at slow, worst 0.755 ns (eco-3d: 5)
     - delay-line nets crossing R4 and R5 from a driver on the far side
     - R5 on the south edge facing north with band S between R4 and R5, TW beside DL1 (5daca83, ebf6863); interface flops beside their macro (8a64074)
     - **open**: 14 pins at slow, worst 0.917 ns at DL3's shared address; 2 at typical and fast
   * - capacitance
     - 13 pins at slow, 2 at typ and fast (eco-3d: none)
     - as for slew
     - as for slew
     - **open**: 21 pins at slow (DL1 read data, 331 fF)
   * - fanout
     - met
     - \-
     - \-
     - **open**: 2 clock buffers driving 16 loads; twins in the second round (21a9d89), not judged
   * - antenna
     - met
     - \-
     - \-
     - **open**: 5 nets at TW's data inputs, ratio up to 257 against 200
   * - clock tree, ``core_clk``
     - skew 1.028 ns, insertion 2.434 to 3.463 ns, SRAM lead 0.013 to 0.457 ns (no bar then)
     - branch points beyond a macro row (one stage of 0.87 ns), a trunk of 15 stages, far-sink buffers
     - one tree per logic band, root buffered every 300 um, sinks moved toward the median (a172e66)
     - **open**: skew 0.889 ns, insertion 1.749 to 2.638 ns (met), SRAM lead 0.180 to 0.551 ns
   * - IR drop
     - 0.42% VDD, 0.55% VSS (BIST with faults, 114.01 mW)
     - \-
     - fault-free BIST as the workload, 2.05 times the correlation run (a8bf3e5)
     - 0.37% VDD, 0.50% VSS at 111.45 mW (bar 1.6%)
   * - DRC
     - pass, 231 minutes with the kit's extra rules
     - the kit's extra rules
     - decks run as at a release (5f39b0a)
     - pass, 18 minutes; density not checked
   * - LVS
     - pass
     - \-
     - \-
     - pass, 15 minutes
   * - own final checks
     - pass (no clock bars then)
     - \-
     - clock bars added (a172e66), macro enables checked in shift (fde9fdb)
     - 10 pass, ``clock_core_clk`` misses

1. Open items
=============

The SRAM clock lead is the one miss left. On route-6-eco4 the branches of
UB and WB3 lead the register mean by 0.146 and 0.176 ns in the flow's
reading, against at least 0.20 ns. Both hang on band trees whose roots the
third round moved, and that round judged the SRAM leads on its unrouted
estimate of those moves. The last round moves no clock, so that its hold
repair reads routed clock arrivals. A trial that let the last round move
the two branches earlier (route-6-eco4b, reverted) made WB2's clock late,
since WB2 hangs on the net that WB3 was moved to: 32 hold misses at the
fast corner (-0.152 ns) and a lead of -0.023 ns. A move must be judged on
every load of its tap net after the move, and the round's hold repair given
the estimated delay of each changed net.

Route-5's reading of the ``core_clk`` tree, which led to the balance, is
kept here. The band roots arrived 0.37 ns apart (band N 0.879 ns, band C
1.249 ns), the gated BIST and register-file trees sat behind nine delay
buffers that the tree builder added for balance on placement estimates, and
routing made the wire-heavy paths 0.15 to 0.38 ns faster than those
estimates while the delay buffers kept their 0.11 ns a stage. The sink
moves of ``clock_sinks.tcl`` also put 50 band C registers on the BIST chain.
The SRAM taps were chosen before the repair, so the SRAMs on the band N
tree led by 0.43 to 0.55 ns and those on band C by 0.18 to 0.23 ns.

2. Run time
===========

A clean ``make signoff`` of commit f82a363 (two repair rounds then) ran as
one command in 2 hours 22 minutes with other runs sharing the cores
(runs/route-6.rst gives each stage); with the four rounds of the head it
should take about three hours.


The decks without the kit's extra rules made the whole sign-off run take 21
minutes (DRC 18, LVS 15, mutants 10, in parallel at ten threads), against
over four hours for route-4-eco2. The flow of route-5 took 44 minutes from
synthesis to the routed GDS at eight threads, and its first repair round 65
minutes with its final report and GDS. The wall times of each stage are in
runs/route-5.rst. Other runs shared the cores during both.
