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
could not finish within the session, and the run was stopped at the start
of the second round. Rep-1 gives no final layout and no sign-off of
``make signoff``.

Two complete layouts of the repaired RTL came out of it, and each was
signed off on its own with the configuration of commit fc32251 (the same
RTL, constraints and flow, with the new bench tests), together with the own
final checks, the views and the correlation run's power. Run rep-1-base is
the routed database before the repair rounds (``base/6_final.odb``), and
run rep-1-eco1 the database of the first repair round (``eco/6_final.odb``),
written just before the run was stopped. Both verdicts are FAIL in
electrical, which the later rounds exist to mend, and rep-1-base also in
hold.

.. code-block:: text

   rep-1-base
   FAIL  electrical   13 of 37 items passed
         slew/func/slow_1p08V_125C: 153 pins over; worst u_tw.u_sram/A_DIN[29] 1.475 ns (at most 0.5952)
   OPEN  slack        64 of 78 items passed
         setup/func/slow_1p08V_125C: -1.9027 ns, u_engine.u_butterfly.cosine[11] to real_cos_high[24]; 17 of 10745 endpoints miss
         hold/func/fast_1p32V_m40C: -0.134 ns, u_engine.u_readout.g_queue[1].entry_data[20] to tag_parity[3]/SCD; 41 endpoints
   rep-1-eco1
   FAIL  electrical   17 of 37 items passed
         slew/func/slow_1p08V_125C: 27 pins over; worst u_dl1.u_sram/A_DIN[10] 0.9351 ns (at most 0.5952)
   OPEN  slack        76 of 78 items passed
         setup/func/slow_1p08V_125C: -2.2944 ns, u_engine.u_butterfly.cosine[11] to real_cos_high[24]; 35 of 10745 endpoints miss
         output_setup/shift/slow_1p08V_125C: 2.3665 ns, u_tap.tdo_en to tdo_en
   PASS  (both) equiv, rtl, gatesim, crossings, structure, antenna, drc, lvs, routing, grid, ir, power, mutants

Results
=======

The table sets both against run a3s, the release 1.3 RTL before the
repairs after all its repair rounds and its skew round (record grade-2).

==========================  =========================  ==============================  =======================
figure                      a3s (f0b69c4, all rounds)  rep-1-base (before the rounds)  rep-1-eco1 (round one)
==========================  =========================  ==============================  =======================
setup, slow, func and bist  -0.636 ns, 12 endpoints    -1.903 ns, 17 endpoints         -2.294 ns, 35 endpoints
hold, worst (fast)          +0.062 ns                  -0.134 ns, a scan path          +0.041 ns
slew and capacitance        met                        153 and 46 pins over            27 and 8 pins over
antennas                    one net at 213             none                            none
``tdo``, ``tdo_en`` budget  not on the rising edge     met, see below                  met, see below
``core_clk`` skew           0.367 ns                   0.638 ns                        0.338 ns
register insertion          2.142 to 2.509 ns          2.156 to 2.794 ns               2.233 to 2.572 ns
SRAM clock lead             0.602 to 0.716 ns          0.527 to 0.734 ns               0.509 to 0.707 ns
chains                      535 and 534 flops          542 and 541 flops               542 and 541 flops
BIST power                  111.78 mW                  112.29 mW                       112.47 mW
correlation run power       43.74 mW                   44.28 mW                        44.39 mW
static drop (BIST)          0.46%                      0.46%                           0.46%
hold buffers                1.64%                      1.52%                           1.51%
utilization                 57.5%                      57.7%                           57.9%
BIST on the netlist         pass                       pass, 5,467 core cycles         pass, 5,467 core cycles
scan shift, reset-x         pass                       pass                            pass
views, pin match            pass                       pass                            pass
==========================  =========================  ==============================  =======================

With the output delays on the rising edge, ``tdo`` and ``tdo_en`` have half
a ``tck`` period less 40% inside the block (5 ns in ``func`` and ``bist``,
4 ns in ``shift`` and ``capture``). Sign-off's slack items cover every
output. In ``shift`` and ``capture`` the worst output is ``tdo_en``, at
+2.535 ns (slow) and +3.312 ns (fast) in rep-1-base and +2.367 and
+3.257 ns in rep-1-eco1. In ``func`` and ``bist`` the worst output is
``prof_tdata`` (+1.763 and +2.593 ns in rep-1-base, +1.633 and +2.539 ns in
rep-1-eco1), so both TAP outputs are at least that. Output hold is at least
+0.152 ns.

The first repair round estimated -0.715 ns of setup after its repair,
before it routed again; routed and extracted, sign-off reads -2.294 ns on
the same product, 0.39 ns worse than before the round. Why the round lost
that time in the butterfly was not read. Its SRAM lead of 0.509 ns at the
lowest pin misses the 0.55 ns target, which the last rounds adjust, so the
own final check of the ``core_clk`` tree fails on rep-1-eco1, as it does on
rep-1-base for its skew of 0.638 ns. The other own final checks pass on
both.

Not run: the repair rounds two to five and the skew round, the sign-off of
the flow's final layout, the strict antenna deck. The pending list keeps
what both layouts and every earlier complete run miss: setup in ``func`` and
``bist`` at the slow corner and the record figures that release 1.3 moves.
Hold and electrical are not listed, since the rounds mend them in every
earlier complete run, so both verdicts here are FAIL.
