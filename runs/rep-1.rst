=================================================
rep-1: the repaired ring node, readout and BIST
=================================================

Release 1.3's RTL had five faults against the interface and one constraint
fault. The reply status set done for every code, a frame whose byte 6 met a
raised request was answered code 3 and never performed, the core reset's
assertion reached ring-domain data paths without a synchronizer, the profile
stream cleared ``prof_tdata`` and ``prof_tlast`` when the last beat of a
stopped packet transferred, a reload of BIST while BIST was current started
no BIST, and ``tdo`` and ``tdo_en`` were timed against the falling edge of
``tck``. Commit 79f37d8 mends each at its cause (the ring node collects each
frame's payload in flops of its own, so one access can wait; a two-stage
synchronizer carries the core reset's state; a request toggle starts every
BIST; the output delays follow the rising edge), and 7a4ad7b lists the new
crossings. Directed tests (327481a, 637b3e3) fail on the RTL before the
repairs and pass after it (record mut-3).

Run
===

Run rep-1 is ``make signoff`` of commit 7a4ad7b from a clean checkout at
eight threads. Synthesis to the routed database took 1 h 40 min on this
machine, 54 min of it in detailed routing. The first repair round then spent
its first detailed route of 24 iterations stalling between 94 and 11
violations, and a second full route after its antenna repair, so that round
alone took over 1.5 h. The four repair rounds and the skew round therefore
could not finish within the session, and the run was stopped in the first
round. Rep-1 gives no final layout and no sign-off of ``make signoff``.

The routed database before the repair rounds (``base/6_final.odb``) is a
complete layout of the repaired RTL, so it was signed off on its own as run
rep-1-base: ``signoff run signoff/cpd_locator.toml`` with the configuration
of commit fc32251 (the same RTL, constraints and flow, with the new bench
tests), the own final checks, the views and the correlation run's power.
Its verdict is FAIL, in electrical and in hold, which the repair rounds
exist to mend and which every earlier complete run met after them.

.. code-block:: text

   FAIL  electrical   13 of 37 items passed
         slew/func/slow_1p08V_125C: 153 pins over; worst u_tw.u_sram/A_DIN[29] 1.475 ns (at most 0.5952)
   OPEN  slack        64 of 78 items passed
         setup/func/slow_1p08V_125C: -1.9027 ns, u_engine.u_butterfly.cosine[11] to real_cos_high[24]; 17 of 10745 endpoints miss
         hold/func/fast_1p32V_m40C: -0.134 ns, u_engine.u_readout.g_queue[1].entry_data[20] to tag_parity[3]/SCD; 41 endpoints
         output_setup/shift/slow_1p08V_125C: 2.535 ns, u_tap.tdo_en to tdo_en
   PASS  equiv, rtl, gatesim, crossings, structure, drc, lvs, routing, grid, ir, power, mutants

Results
=======

The table sets rep-1-base against run a3s, the release 1.3 RTL before the
repairs after all its repair rounds and its skew round (record grade-2).

=================================  =================================  ==========================================
figure                             a3s (f0b69c4, after the rounds)    rep-1-base (7a4ad7b, before the rounds)
=================================  =================================  ==========================================
setup, slow, func and bist         -0.636 ns, 12 endpoints            -1.903 ns, 17 endpoints, same product
hold, worst (fast)                 +0.062 ns                          -0.134 ns, 46 endpoints, a scan path
slew and capacitance               met                                153 and 46 pins over, SRAM data inputs
antennas                           one net at a ratio of 213          none
``tdo``, ``tdo_en`` budget         not timed against the rising edge  met, at least +1.763 ns (see below)
``core_clk`` skew                  0.367 ns                           0.638 ns
register insertion                 2.142 to 2.509 ns                  2.156 to 2.794 ns
SRAM clock lead                    0.602 to 0.716 ns                  0.527 to 0.734 ns
chains                             535 and 534 flops                  542 and 541 flops
BIST power                         111.78 mW                          112.29 mW
correlation run power              43.74 mW                           44.28 mW
static drop (BIST)                 0.46%                              0.46%
hold buffers                       1.64%                              1.52%
utilization                        57.5%                              57.7%
BIST on the netlist                pass                               pass, done after 5,467 core cycles
scan shift, reset-x                pass                               pass
=================================  =================================  ==========================================

With the output delays on the rising edge, ``tdo`` and ``tdo_en`` have half
a ``tck`` period less 40% inside the block (5 ns in ``func`` and ``bist``,
4 ns in ``shift`` and ``capture``). Sign-off's slack items cover every
output. In ``shift`` and ``capture`` the worst output is ``tdo_en`` at
+2.535 ns (slow) and +3.312 ns (fast). In ``func`` and ``bist`` the worst
output is ``prof_tdata`` at +1.763 ns (slow) and +2.593 ns (fast), so both
TAP outputs are at least that. Output hold is at least +0.152 ns.

The first repair round reported its own estimate before it routed: setup
-1.903 ns at the routed database, -0.715 ns after its repair, hold
+0.054 ns, 4 slew misses. These are the round's figures with estimated
parasitics, not sign-off's.

Not run: the repair rounds two to five and the skew round, the sign-off of
the flow's final layout, the strict antenna deck. The pending list is
written for the flow's final layout from this report: setup in ``func`` and
``bist`` at the slow corner and the record figures that release 1.3 moves.
Hold and electrical are not listed, since the rounds mend them, so
rep-1-base's own verdict is FAIL.
