====================================================
rev2: the release 1.2 metal-only change, trials
====================================================

Release 1.2 changes STATUS bit 8, the ID and the IDCODE in the metal layers
of release 1.1 (Specification, section 12). The stage
``eco/metal_eco.tcl`` was developed on route-16's final database
(``eco4/6_final.odb``, release 1.1 as ``make signoff`` of 846e70e rebuilt
it), in a build folder that shares route-16's results. The trials below
each ran the stage, the flow's final report and GDS of the variant, and
sign-off checks on it. Run route-18 then took the finished stage through
``make signoff`` from a clean checkout (record ``route-18.rst``).

First runs
==========

The first two runs of the stage stopped before a result. In the first, two
tie nets of ``spare_band_C_3`` had lost all their loads to the used spares,
and the router stopped on them:

.. code-block:: text

   [ERROR DRT-0222] Pin spare_band_C_3_tie_2/L_LO is not visited by any guide

Such a net was then removed, and the next run routed with 0 violations but
left ``rev2_errors_01_n`` without a wire. The edits had been made before
``global_route -start_incremental``, so the global router did not follow
that connection, and the stage now starts the incremental route ahead of
the edits.

Trial rev2-1
============

Rev2-1 is the first complete result: ID[0] and IDCODE[28] through a tie on
the capture term, the OR of the flags through ``spare_band_C_3_mux2_1``,
and the patched RTL synthesised afresh as the equivalence reference. A full
sign-off run with ``--record`` passed 27 checks and failed two:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 350 s
   FAIL  goals        ... nets_rerouted: 43 (at most 38)
   SIGNOFF FAIL cpd_locator_rev2 (not signed off): 27 passed; failed: equiv, goals

The equivalence check found ``u_tap.dr_shift[28]`` different and left three
multiplier registers undecided (``real_real_low[24]``, ``real_cos_low[24]``,
``real_sin_low[25]``). With the capture term tied off, a controller state
with Capture-DR and Shift-DR both set shifts bit 28, where the RTL gives
capture the priority. No reachable state has both, and the rtl check, which
compares with the RTL, passed, but the change must match in every state.
The multiplier registers differ only in structure: ABC maps the flat design
afresh for the patched RTL and chooses other multiplier gates, and the
check's conflict limit leaves those cones open. Release 1.1 had proved all
3,812 registers against its own synthesis.

The frozen check passed its eight items, and the two emptied tie nets had
been taken out, which counted as two removed cells (the ties with nothing
connected) until an emptied tie net took a free spare's input instead. The
router moved the wires of five nets that the change does not touch
(``_065144_``, ``_065145_``, ``hold_mac_shift[4]``,
``max_block_cycles[13]``, ``u_cr1.bist_fail``), all on Metal1 to Metal3.
Every other check passed: setup +0.429 ns and hold +0.065 ns as in
route-16, DRC and LVS clean, the patched bench on the RTL and both netlists,
coverage 99.10% of lines, BIST power 98.66 mW and drop 0.35% and 0.42%.
The figures it recorded are release 1.2's rows of ``runs/signoff.csv``.

Trial rev2-2
============

Bit 28 was then cleared after the register's whole next state (an inverter
and a NOR of ``spare_R4_gap_1``), and the equivalence reference became
release 1.1's synthesised netlist with the same gates added
(``eco/synth_patch.py``). Checks ``equiv``, ``structure`` and ``frozen``
passed on it. The router now moved six neighbours, one of them a leaf net
of the clock tree (``clknet_leaf_43_clock_region_net_2``), and the count of
rerouted nets was 48 against the 42 of the cones.

Held neighbours
===============

For the route, every routed signal net but the changed ones is made
special, with its shapes copied into special wires of type COREWIRE, and
its guides and its pins' preferred access points are set aside; its wire
is detached, because the router writes back by destroying every wire that
is not FIXED, special nets included. Afterwards the special wires are
removed and the wire and guides are put back. A hold and release with no
route between gave a DEF equal to the start's. Holding 55,611 nets takes
about 20 s and the release 3 s, and the route itself shortens to under two
minutes, because pin access skips the special nets' pins. The held nets'
pins keep no preferred access point in the final database (56,750 of
173,766 signal pins keep one); the router computes them again on its next
run, and neither the extraction nor sign-off reads them.

With every neighbour held, two Metal2 shorts between ``rev2_errors_0_7``
and ``u_cr1.bist_fail`` stayed through all 24 iterations. That net runs on
Metal2 straight over the output pin of ``spare_band_C_3_mux2_1``, so no via
can reach the pin while the wire stays. The OR of the flags was rebuilt on
inverters and NANDs of the same cluster and one NAND of
``spare_R4_gap_1``, and that multiplexer is left free.

Trial rev2-3
============

Rev2-3 is the stage as committed in 3654065: 19 spare gates, 19 new nets
and 25 changed ones. The capture term also leaves ``_145514_``, because
with both new loads it would have driven nine inputs, over the fanout limit
of 8. The router finished with 0 violations and no antenna fault, and the
DEF of the result differs from the start's in exactly the 44 nets:

.. code-block:: text

   [INFO FLW-1112] ECO: 19 spare cells used, 19 nets created, 25 nets with new pins
   [INFO FLW-1117] ECO: 55611 nets held as special wiring in 17.8 s
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1118] ECO: 55611 held nets made regular again in 3.0 s
   NETS: 55636 -> 55655, added 19, removed 0, wiring changed 25, connections changed 25
   SPECIALNETS: 2 -> 2, added 0, removed 0, wiring changed 0, connections changed 0

   PASS  structure    7 of 7 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  frozen       8 of 8 items passed, 112 s
           pass nets_rerouted: 44 (at most 44)

The 44 nets carry 5,855 um of wire against 1,722 um before, so the change
adds 4.13 mm, against the 4.6 mm estimated from Manhattan lengths.

The table gives the trials.

=======  ==============  ==========  ===================  =========================================
trial    spares used     neighbours  rerouted (goal)      result
=======  ==============  ==========  ===================  =========================================
rev2-1   15              5           43 (38)              equiv and goals fail, 27 checks pass
rev2-2   17              6           48 (42)              equiv, structure, frozen pass; goals fail
rev2-3   19              0           44 (44)              equiv, structure, frozen, goals pass
=======  ==============  ==========  ===================  =========================================

Not run
=======

No trial was taken through ``--release``. The strict antenna deck was not
run on any trial. The stage has no antenna repair of its own, since a
diode would be a new cell: it reports ``check_antennas``, which found no
fault in any trial, and a fault would have to be mended by the nets'
layers.
