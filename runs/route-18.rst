=================================================
route-18: release 1.2, with release 1.1 rebuilt
=================================================

Run route-18 is ``make signoff`` from a clean clone of 3654065 (branch
``rel12``) into an empty build folder. It builds release 1.1 to the GDS of
its last repair round, then signs off release 1.1 and, beside it, applies
the release 1.2 change (``eco/metal_eco.tcl`` on ``eco4/6_final.odb``) and
signs that off. The change and its trials are recorded in ``rev2.rst``.

Release 1.1 rebuilt
===================

The flow repeated route-16 exactly. The repair rounds printed route-16's
arrivals line for line, and the last round's DEF is equal byte for byte to
route-16's. Sign-off passed every check, ``record`` within its bars of
route-16's figures, and the own final checks and the views passed:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cpd_locator: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   final_checks: 11 passed, 0 failed, 0 open, 190 s
   PASS views: build/views

Release 1.2
===========

The stage reran trial rev2-3: the same 19 spare gates and 44 nets, the
router at 0 violations with 55,611 nets held, no antenna fault, and a DEF
equal to rev2-3's. Its sign-off configuration passed every check, the
``frozen`` items and goals among them, and the own final checks and views
passed on its database:

.. code-block:: text

   [INFO FLW-1112] ECO: 19 spare cells used, 19 nets created, 25 nets with new pins
   [INFO FLW-1117] ECO: 55611 nets held as special wiring in 24.1 s
   [INFO DRT-0199]   Number of violations = 0.
   PASS  equiv        6 of 6 items passed, 158 s
   PASS  frozen       8 of 8 items passed, 394 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS cpd_locator_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  bist            14 macros pass, done over TAP and ring after 5411 core cycles
   final_checks: 11 passed, 0 failed, 0 open
   PASS views: build/views_rev2

The goals read 0 cells added, removed, moved or resized and 44 nets
rerouted, at most 44. A DEF comparison with release 1.1's final database
finds 19 new nets and 25 with new pins and wires, no other net changed, and
the special nets (the grid) unchanged on every layer, Metal5 included. The
final-netlist BIST, which reads the ID over the ring and the IDCODE over the
TAP, passes with the patched testbench and fails with release 1.1's
(``IDCODE read 0x2c0d1001, expected 0x1c0d1001``, on trial rev2-3's
identical netlist). ``make signoff`` took 2 hours 38 minutes and ended with
exit status 0.

Run route-18-rel is ``signoff run signoff/cpd_locator_rev2.toml --release``
on the same build, with the clock power miss listed in ``signoff/pending``
under the project's own key. It passed:

.. code-block:: text

   SIGNOFF PASS cpd_locator_rev2: 30 passed; not applicable: lock, rebuilt, levels, faults

Run route-18-pw is the correlation run's power of release 1.2 (``--only
power,ir`` with the workload variables): 35.17 mW, of it 9.69 mW in the
clock network, and a drop of 0.21% on VDD and 0.24% on VSS, as route-16-pw
gave for release 1.1.

Before and after
================

The table compares the two releases on route-18's databases. The endpoint
slacks were read with sign-off's parasitics and the func constraints in
OpenROAD, whose worst slacks equal sign-off's.

==================================================  =================  =================
figure                                              release 1.1        release 1.2
==================================================  =================  =================
worst setup slack, every mode, slow (ns)            +0.429             +0.429
worst hold slack, every mode, fast (ns)             +0.065             +0.065
setup slack at ``ack_rdata[1]``, slow (ns)          +1.840             +1.716
setup slack at ``ack_rdata[8]``, slow (ns)          +2.144             +2.146
setup slack at ``dr_shift[28]``, slow (ns)          +22.744            +21.965
setup slack at ``dr_shift[29]``, slow (ns)          +22.389            +21.559
hold slack at ``dr_shift[28]``, fast (ns)           +0.255             +0.440
hold slack at ``dr_shift[29]``, fast (ns)           +0.242             +0.260
``core_clk`` insertion (ns)                         2.084 to 2.444     2.086 to 2.445
``core_clk`` skew (ns)                              0.360              0.360
SRAM clock lead (ns)                                0.262 to 0.371     0.263 to 0.372
wire of the 44 changed nets (um)                    1,722              5,855
all-macro BIST power (mW)                           98.67              98.67
correlation run power (mW)                          35.17              35.17
clock network, correlation run (mW)                 9.69               9.69
==================================================  =================  =================

The clock nets' wires are unchanged, and the clock figures move by 1 to 2
ps in sign-off's extraction of the changed neighbourhood. The largest loss
of setup slack is at the TAP's ``dr_shift[28]`` and ``[29]`` (0.8 ns of a
25 ns half period) and at ``ack_rdata[1]`` (0.12 ns).

Mutants
=======

Sign-off's mutants check passes on the patched RTL (26 of 30 caught, 16 of
20 of the control mutants) and on release 1.1's (26 of 30 and 17 of 20).
The patched RTL's survivors are the seven of release 1.1 under the same
numbers (17, 20, 25, 31, 96, 107, 110) and one more of the control draw,
98, which holds ``bist_active`` at 0 in ``bist_active | (|macro_blocked)``,
the sample store's blocked input. The wrappers' blocked flags are high
whenever ``bist_active`` is, so either term alone blocks the store, the
same cause as survivor 20 in record mut-2. Survivor 17 (the lane B operand
gate's enable stuck at 1) is caught by ``scripts/gate_activity_check.py``,
which CI runs, and whose self-test fails it with the mutant as a patch.

Not run
=======

The strict antenna deck was not run. The correlation run's power of
release 1.1 is route-16-pw's, whose database route-18 rebuilt byte for
byte.
