=======================================
closure: misses from route-4 to route-7
=======================================

The first table follows each class of miss from route-5's first repair
round to release 1.0. "Before" is the full sign-off run route-5-eco
(commit 21a9d89). "After" is run route-7, ``make signoff`` of commit
35f0f41 from a clean checkout, which rebuilt route-5's routed base and ran
the four repair rounds of route-6 with the corrected balance
(runs/route-6.rst and runs/route-7.rst).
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
     - after (route-7)
   * - setup
     - met, worst +0.028 ns
     - \-
     - \-
     - met, worst +0.243 ns
   * - hold
     - 2 endpoints at -0.017 ns (fast, DL2 data inputs), 1 at -0.003 ns (shift)
     - the repair rounds read the extraction at nominal capacitance, where sign-off's fast corner takes 0.88 times it; later, hold repaired on clock moves not yet routed
     - the rounds read sign-off's corner scales (2b29ea7); a last round that moves no register group (4968c19)
     - met, worst +0.030 ns (fast)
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
     - group arrival ranges centred on the routed tree by moving and padding their roots, SRAM branches retapped (``flow/clock_balance.tcl``, 2b29ea7 to d33c53c); a moved SRAM branch takes a pad of its own at its tap, and the last round mends short SRAM leads (6fae13e); no root moved onto a clock gate's output (35f0f41)
     - met: skew 0.325 ns, insertion 1.945 to 2.270 ns, SRAM lead 0.219 to 0.366 ns
   * - IR drop
     - 0.37% VDD, 0.50% VSS at 111.45 mW
     - \-
     - \-
     - 0.37% VDD, 0.50% VSS at 111.89 mW
   * - DRC, LVS
     - pass
     - \-
     - \-
     - pass (DRC 17 minutes, LVS 15)
   * - own final checks
     - 10 pass, ``clock_core_clk`` misses
     - \-
     - the clock-tree check refuses a SPEF of another layout (904a46e)
     - 11 pass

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

Nothing is open at release 1.0. The SRAM clock lead was the last miss,
taken in three attempts that did not meet it (the tree builder's macro taps,
the balance's retaps, and trial route-6-eco4b) and a fourth that did. On
route-6-eco4 the branches of UB and WB3 led the register mean by 0.146 and
0.176 ns in the flow's reading, against at least 0.20 ns. UB's branch hung
834 um away from the driver of a tree net shared with DL0, WB0 and four
band buffers, and the slow edge at the end of that wire made UB's clock
buffer take 0.245 ns. Trial route-6-eco4b moved such branches earlier onto
other tree nets and made WB2 late through the long wire it added to WB2's
tap net (32 hold misses at the fast corner). The fourth attempt
(6fae13e, trial route-6-eco4c) moves a branch through a pad placed beside
its new tap net's driver, so that the net gains only a short connection,
and lets the last round move a branch that leads by less than 0.22 ns.
``make signoff`` of that commit from a clean checkout (route-7a) then
showed that a group root moved onto a clock gate's output makes the gate's
whole tree late, which 35f0f41 forbids.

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

``make signoff`` of release 1.0 from a clean checkout (run route-7) took
8,080 s (2 hours 15 minutes) at eight threads, with a trial sharing the
cores for its first hour (runs/route-7.rst gives each stage).

The decks without the kit's extra rules made the whole sign-off run take 21
minutes (DRC 18, LVS 15, mutants 10, in parallel at ten threads), against
over four hours for route-4-eco2. The flow of route-5 took 44 minutes from
synthesis to the routed GDS at eight threads, and its first repair round 65
minutes with its final report and GDS. The wall times of each stage are in
runs/route-5.rst. Other runs shared the cores during both.
