========================================
ci-1: landing checks on a clean checkout
========================================

The landing checks (``make ci``) ran on a clean clone of commit d73224b with
an empty build folder, followed by the two netlist simulations and a count on
the placed database. Every step passed in 794 s.

.. code-block:: text

   ==== PASS generated test cases match the model (1 s)
   ==== PASS sign-off: lock, design, bench and mutants (121 s)
   ==== PASS flow through placement (537 s)
   check_placed: 6 passed, 0 failed, 0 open
   PASS  sdc          40 of 40 items passed, 41 s
   check_floorplan: 10 passed, 0 failed, 0 open
   ==== PASS floorplan check refuses a wrong pin side (6 s)
   7 passed, 0 failed

The placed design reproduced the flow's earlier result exactly.

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
worst setup slack, slow corner         -0.001 ns (ideal clocks, before the tree)
total negative slack                   -0.001 ns
placed standard cells                  52,887
utilization                            57.4%
scan chains                            472 x 5, 471 x 3, four lockup latches
bench                                  11 runs pass, block_cycles 11,482
mutants                                27 of 30 (bar 26), 14 of 20 (bar 14)
scan shift on the placed netlist       every chain at its mapped length, 15 s
BIST on the placed netlist             14 macros pass, over the TAP and the ring
=====================================  ==========================================

The scan simulation first failed to compile on the placed netlist, because the
scan-enable buffers and their nets had the same names. The nets now carry their
own names, and the netlist is legal Verilog.

Not run here: the clock tree, routing, the sign-off timing of the four modes,
the static drop at the workload, DRC and LVS. Hold has not been judged, since
there is no clock tree.

The capture mode's SDC was also read on the placed database at the slow corner
(ideal clocks, estimated wires) to see that ``scan_en`` is timed to the scan
flip-flops, as the second review asked. Its worst paths:

.. code-block:: text

   max_delay/setup group tck
   u_tap.tdo$_DFF_NN0_/SCE (sg13g2_sdfrbpq_1)                  19.35   18.65    0.70 (MET)
   min_delay/hold group core_clk
   u_engine.twiddle_entry[4]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)    -0.23    2.05    2.28 (MET)

Every scan flip-flop's SCE pin has a setup and a hold check from ``scan_en``.
The fast corner and the routed layout are judged at the first sign-off run.
The worst hold of the whole capture mode was -0.55 ns before any clock tree or
hold repair.
