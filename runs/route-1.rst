===================================================
route-1: first route to GDS and first sign-off run
===================================================

The flow of commit 3975f76 (floorplan of run fp-2, SRAM branch of cts-2),
without the routed-database step that this commit added (run eco-1), was
taken from synthesis to GDS with eight threads. Global route closed with
no overflow, and detailed routing ended with no violation after 14 minutes:

.. code-block:: text

   Completing 100% with 0 violations.
   Total wire length on LAYER Metal2 = 666128 um.
   Total wire length on LAYER Metal3 = 1180179 um.
   Total wire length on LAYER Metal4 = 581909 um.
   Total wire length on LAYER Metal5 = 1173582 um.
   Total number of vias = 349164.

Repair after global route had first been left to the flow. With
global-route parasitics the resizer legalized the whole placement after each
buffer it added, and after 20 minutes it had not reached half of the nets.
That run was stopped, and repair moved to the step before global route, on
placement parasitics (``grt_pre.tcl``).

The complete sign-off run (``signoff run signoff/cpd_locator.toml``) on this
GDS passed lock, design, size, bench, structure, equiv, coverage, crossings,
antenna, placement, parasitics, corners, grid, constrained, exceptions, sdc,
macros, power, mutants, ir and rtl. It failed these:

.. code-block:: text

   FAIL  electrical   13 of 37 items passed
         fail slew/func/slow_1p08V_125C: 504 pins over; worst _125133_/B 4.374 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 107 pins over; worst place18426/X 880.3 fF (at most 600)
   FAIL  slack        61 of 78 items passed
         fail setup/func/slow_1p08V_125C: -4.5354 ns (at least 0), u_bist.bist_expect_bit$_DFF_PN0_/Q to u_dl2.bist_fail$_SDFFE_PP0P_/D; 215 of 9577 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.13734 ns (at least 0), u_engine.u_ports.ub_addr[7]$_DFF_P_/Q to u_ub.u_sram/A_ADDR[7]; 42 of 9569 endpoints miss
         fail setup/func/typ_1p20V_25C: -0.21181 ns (at least 0), scan_lockup_3_1/Q to u_tap.tdo_en$_DFF_NN0_/SCD
         fail setup/capture/slow_1p08V_125C: -1.6321 ns (at least 0), scan_en to u_tap.start_pending$_DFFE_NN0P_/SCE
   FAIL  clocks       40 of 44 items passed
         fail slew/func/typ_1p20V_25C: 617.92 ps (at most 150), u_reference_gen.lane0_b[6]$_DFFE_PP_/CLK; 23 of 3803 pins over
   FAIL  gatesim      20 of 22 items passed
         fail synth/test=bist_fault,...: BIST status over the TAP when done is 0x00004000, expected 0x00004088
   FAIL  routing      5 of 6 items passed
         fail shorts: 1 shorts: VDD to VSS on Metal4 at 282.330 1054.080 um
   FAIL  lvs          11 of 12 items passed

The DRC check had run for 78 minutes when the whole run was stopped by a
command meant for another run, so route-1 has no DRC result, and the goals
and record checks were not reached either.

The causes, read from the reports and the database:

* Electrical and setup. Sign-off's extracted wire capacitance was 1.24 times
  the placement estimate on average and 1.37 times on nets over 20 fF (255
  sampled nets), and its slow corner takes 1.12 times the nominal
  capacitance. Repair had sized every net against the lower estimate. The
  estimates now scale the platform's capacitance by 1.4 at the slow corner,
  and repair keeps 20% slew and capacitance margins and 0.1 ns of setup.
* Hold at the UB address pins. Repair had kept 0.05 ns of hold margin on
  estimated parasitics; it now keeps 0.15 ns.
* Clock slew. The 23 register clock pins hang on trunk nets of the tree 630
  to 960 um from their driver. They now get local clock buffers.
* Scan paths. The lockup latch from ring_clk into the falling-edge TAP flop
  was unbounded in func mode and is now bounded like the other crossings. In
  capture mode the TAP flops see scan_en about 1 ns after the core clock's
  mean arrival, which chain 3's scan-enable tree across the die missed; the
  tck flops now have a short tree of their own.
* Gate-level fault run. The flattened netlist names the macro
  ``u_u_dl3.u_sram``, so the SRAM model did not plant its faults; it now
  accepts a prefixed name.
* Short. UB (512x64) and WB0 (512x32) stood back to back and their upright
  Metal4 supply pins met at the row boundary, VDD against VSS. One cell row
  now separates R2 and R3. The LVS short is the same one.

The static drop at the correlation workload was 0.36% on VDD and 0.38% on
VSS, against 1.6%.
