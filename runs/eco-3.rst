===================================================
eco-3: rules for the second repair round, on trial
===================================================

Route-4's second repair round (``flow-eco2``) left 68 slew and 13
capacitance misses and a worst setup slack of -0.026 ns at sign-off (run
eco-2). These trials changed the rules of the repair on the routed database
and ran them on route-4's routed database, with eight threads (trials a
and b) and four (trials c and d), from a working copy of ``flow/eco.tcl``
that was not committed at the time. Sign-off's slack and electrical
checks judged each result alone (``--only parasitics,slack,electrical``).
Trials a to c changed the first round and none of them beat the committed
rounds. Trial d applied trial c's rules as the second round and left 5
slew misses, no capacitance miss and 0.002 ns of setup, and its rules are
now those of the second round.

Sign-off's corners check notes that the kit's extraction rules are nominal
only, and that its slow and fast corners take their capacitance times 1.12
and 0.88; the flow's own extraction is nominal. The rules common to all
trials:

- A pin counts as over its limit from 85% of its slew limit and 88% of its
  load limit on, because sign-off reads the slow corner's loads 12% above
  the final report's nominal extraction.
- Setup is repaired to a margin of 0.15 ns, because round two read
  +0.056 ns in the flow and -0.026 ns at sign-off.
- Every cell has the same load limit (the Liberty's default of 300 fF), so
  sizing a driver up does not mend a load miss. A net over its load limit
  is split by a ``sg13g2_buf_4`` that drives its loads, and a slew miss
  whose driver has no larger size is split the same way.

Trial a placed the split buffer halfway between the driver and the centre
of its loads, with the antenna diodes off their nets while the rules ran.
Its first round added 625 SRAM input buffers, split 64 nets and sized up 13
drivers:

.. code-block:: text

   [INFO FLW-0955] 625 buffers at SRAM inputs, 64 nets split, 13 drivers sized up
   [INFO FLW-0950] repaired: setup WNS 0.141 ns, TNS 0.000 ns, hold WNS 0.050 ns, 0 slew, 14 capacitance

Sign-off read a worse setup slack than before:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.56454 ns (at least 0), u_scheduler.work_product[1]$_DFFE_PN0P_/Q to u_reference_gen.vector_re[0]$_DFFE_PP_/D; 23 of 9577 endpoints miss, by 7.262 ns in all
   fail slew/func/slow_1p08V_125C: 49 pins over; worst ANTENNA_91/A 3.114 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_dl2.rdata[38]$_DFF_P_/Q 467.9 fF (at most 300)

On the worst path ``_144139_`` (a ``sg13g2_nor2_2`` at y = 722 um) drove
423 fF into its split buffer, which stood 22 um from the load at y = 253
um. A macro row lies between the two, and the routed wire runs round it:
the midpoint fell inside the row, and legalization put the buffer beside
the load, so the driver kept the whole wire and gained a buffer's delay.

Trial b placed the buffer halfway along the routed wire to the farthest
load (the wire read as a graph of its segments, with distances from the
driver), clamped into the core, and let the rules see the antenna diodes,
which sign-off's slew check counts. Its first round added 625 SRAM input
buffers, split 66 nets and sized up 13 drivers; sign-off read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.3437 ns (at least 0), u_dl2.rdata[28]$_DFF_P_/Q to u_dl2.bist_fail$_SDFFE_PP0P_/D; 13 of 9577 endpoints miss, by 4.655 ns in all
   fail slew/func/slow_1p08V_125C: 45 pins over; worst eco_split_26/A 4.003 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 12 pins over; worst u_dl2.rdata[38]$_DFF_P_/Q 600.9 fF (at most 300)

``u_dl2.rdata[38]`` sits under DL2's macro row and its loads above it. Its
wire runs round the row's west end, 1.8 mm in all, and the split buffer
ended at the west edge of the core (84.96, 691.74 um). The buffer also took
the load beside the driver, the scan input of ``u_dl2.rdata[39]``, so both
halves stayed long. The second round of trial b was stopped: it started
from -0.614 ns in the flow's own view.

Trial c moves to the buffer only the loads beyond the halfway point (the
distance of each load is that of the wire's point nearest its pin). With
four threads its first round added 625 SRAM input buffers, split 66 nets
and sized up 14 drivers, and sign-off read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.36474 ns (at least 0), u_dl2.u_sram/A_DOUT[31] to u_dl2.rdata[31]$_DFF_P_/D; 7 of 9577 endpoints miss, by 0.8434 ns in all
   fail slew/func/slow_1p08V_125C: 35 pins over; worst eco_split_61/A 3.312 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_dl2.rdata[37]$_DFF_P_/Q 495.2 fF (at most 300)

Its electrical misses are the fewest of the trials, but the worst setup
path is now a DL2 read: the placement repeater ``wire26331``
(``sg13g2_buf_8``) drives 518.5 fF on a read-data net of DL2; why that
net's load grew was not traced. The load
misses left are again DL2's read-data registers.

==============================  ==========  ==========  ==========  ==========
figure (sign-off, slow, func)   committed   trial a     trial b     trial c
                                round 1     round 1     round 1     round 1
==============================  ==========  ==========  ==========  ==========
worst setup                     -0.105 ns   -0.565 ns   -1.344 ns   -0.365 ns
setup endpoints missed          4           23          13          7
slew pins over                  92          49          45          35
capacitance pins over           26          10          12          7
==============================  ==========  ==========  ==========  ==========

The committed second round (eco2) reads -0.026 ns at 2 endpoints, 68 slew
and 13 capacitance misses.

Trial d applied trial c's rules as the second round, on the committed first
round (variant eco of route-4), with four threads. It added 211 SRAM input
buffers, split 35 nets, sized up 2 drivers and rerouted 335 nets, and
routed clean:

.. code-block:: text

   [INFO FLW-0955] 211 buffers at SRAM inputs, 35 nets split, 2 drivers sized up
   [INFO FLW-0951] 251 cells added or resized, 335 changed nets and 0 skewed wires to route again

Sign-off's slack and electrical checks then read:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 5 pins over; worst u_ub.u_sram/A_BM[20] 0.6889 ns (at most 0.5952), u_dl1.u_sram/A_BM[32] 0.6705 ns (at most 0.5952)
   fail setup/func/slow_1p08V_125C: -0.00187 ns (at least 0), u_reference_gen.iteration[0]$_DFF_PN0_/Q to u_reference_gen.vector_re[0]$_DFFE_PP_/D; 1 of 9577 endpoints miss, by 0.00187 ns in all
   fail setup/capture/slow_1p08V_125C: -0.005867 ns (at least 0), scan_en to u_tap.tdo$_DFF_NN0_/SCE; 2 of 13349 endpoints miss, by 0.01097 ns in all

and every capacitance item passed, at all three corners. Hold is met, worst
+0.045 ns.

==============================  ==========  ==========
figure (sign-off)               committed   trial d
                                round 2     round 2
==============================  ==========  ==========
worst setup (func, slow)        -0.026 ns   -0.002 ns
setup endpoints missed (func)   2           1
worst setup (capture, slow)     met         -0.006 ns
slew pins over (slow)           68          5
capacitance pins over (slow)    13          0
capacitance pins over (typ)     2           0
worst hold (fast)               +0.037 ns   +0.045 ns
==============================  ==========  ==========

Applied to the routed database, the stronger rules changed 759 cells at
once and the rerouted nets found new detours; applied to a database that
the first round had already mended, they changed a third as many and the
routes stayed short. The stage now keeps the first round's rules for the
first round and applies trial d's rules to later rounds (``ECO_RULES =
later``, set by ``flow-eco2``). The full sign-off run of this session had
started on the committed eco2 before trial d ended, so eco2 with the new
rules has sign-off's slack and electrical figures only.

The cause common to the worst nets is the floorplan: a driver on one side
of a macro row and its loads on the other, joined by a wire that runs round
the row's end or through a distant channel. DL2 (x 70 to 855 um, y 295 to
486 um, pins on its south edge) stands back to back with DL0 (y 486 to 678
um, mirrored, pins on its north edge). DL2's read-data registers sit mostly by its
pins in the south band, while 154 of the 206 loads of its 128 read-data
registers lie above DL0's north edge (read from eco2's database), so such
nets climb round the 383 um stack. A buffer can halve such a wire only
where the route passes a legal site, and each half of the longest ones is
still near the load limit at sign-off. Moving those drivers next to their
loads, or keeping such nets out of the placement, is the fix that the rules
cannot make.

The flow was then run again from route-4's routed database with the
committed files of 8c7a518 (``flow-eco2``, in a work folder of its own; run
eco-3d). The first round's DEF equals, line for line, that of the first
round signed off in route-4, once the names of its SRAM input buffers are
mapped: the stage of 1f70046 that made route-4's first round named them
``sram_input_N``, and since a32fa72 it names them by variant
(``eco_sram_input_N``). The second round's DEF equals trial d's in the same
way. Sign-off's slack and electrical checks on the rebuilt eco2 gave trial
d's figures, and the own final checks pass on it:

.. code-block:: text

   PASS  utilization     56.2%, 62689 cells 831810 um2 and 14 macros 1578525 um2 in a core of 4286426 um2, target 56%, at least 54%
   INFO  clock_core_clk  skew 1.062 ns, insertion 2.434 to 3.497 ns, mean 2.754 ns, macros 2.289 to 2.696 ns at 28 clock pins, latest -0.058 ns from the register mean
   PASS  hold_buffers    1375 cells, 22453.2 um2 of 831809.9 um2 cell area, 2.70%, limit 10%
   final_checks: 8 passed, 0 failed, 0 open, 155 s

Scan shift through all eight chains, the BIST of all 14 macros over the
TAP and the four-state reset also pass there. The rebuilt eco2 has had no
DRC, LVS, power or IR check.
