=============================================
eco-2: a repair stage on the routed database
=============================================

The repair on the routed database became a stage of the flow
(``flow/eco.tcl``, target ``flow-eco``), written as the ``eco`` variant of
the final stage. Its trials ran on the routed databases of route-3 and
route-4 with four and eight threads. Each reads the routed database and the
final report's SPEF, repairs slew, capacitance, setup and hold, legalizes
only the new and resized cells, removes the wires of every net whose pins
changed, and routes those nets again before fill.

Three trials failed before the stage worked. The first extracted the
parasitics in its own session, as eco-1 had done, and the detailed router
stopped on the wires it read back:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(103.31, 658.49) end=(103.2, 658.56), layer Metal2 on net u_dl0.macro_dout\[2\]
   Error: eco.tcl, 142 DRT-1010

A scan of route-3's routed wires found no skewed segment before extraction
and 548 after it, on clock and signal nets alike, so extraction in the
repair session reorders the wires. A second trial that removed the 2,727
wires with extended pin points got past the error, but the router began
with 392,473 violations and still had 387,710 after its second pass, and it
was stopped. The stage now reads the final report's SPEF and never extracts.
The third trial added placement estimates for the changed nets, and the
resizer stopped at once (``EST-0104 inconsistent parasitics state``), so new
nets are left without parasitics until they are routed (``EST-0027``).

The first complete trial on route-3 routed clean (0 violations after five
passes), but the final report showed setup worse than before:

.. code-block:: text

   worst slack max -3.06
   tns max -803.93
   setup violation count 816

The worst paths ran through buffers that the repair had added on the
scan-enable trees (``fanout29310``, a ``sg13g2_buf_1`` driving 0.51 pF at
3.17 ns). They came from 152 fanout misses that exist only because the
antenna diodes count as loads (a buffer driving eight SRAM pins has sixteen
loads with their diodes), and the new nets had no wire until they were
routed. The diodes are now taken off their nets for the repair and put back
before routing.

With that change (trial 3) the stage gave route-4 the flow's own figures
in the table below (the flow's extraction, slow corner).

Routing needed three rounds of antenna repair and ended with no violation.
Every slew miss left is at an SRAM input, and the capacitance misses are
drivers of long nets. The resizer buffers by the Steiner length of a net,
which is far below the routed length around the macro rows, so it saw no
need to buffer them.

A fourth trial kept the resizer's slew repair and then buffered each SRAM
input still over its limit at the pin (93 buffers) and sized up 18 drivers.
Routed, it left 105 SRAM inputs over, up to 2.81 ns against 0.60. Those pins
were driven by repeaters that the resizer had just added (``wire28380``, a
``sg13g2_buf_1`` 400 um from DL0's data pin), whose nets had no wire when
the pins were judged.

The stage as committed therefore leaves slew and load to rules and the
resizer to timing. Every SRAM input whose slew is over its limit, or whose
driver is more than 200 um away, gets a ``sg13g2_buf_4`` at the pin (481 on
route-4), and the driver of each net still over its slew or load limit is
sized up in steps of two, for up to three rounds (26 drivers). Timing repair
follows, with 0.05 ns of margin for setup and hold. It rerouted 1,104 nets,
with three rounds of antenna repair, and ended with no violation:

==============================  ==========  ==========  ==========
figure                          routed      trial 3     committed
==============================  ==========  ==========  ==========
worst setup                     -1.43 ns    +0.10 ns    +0.06 ns
total negative setup            -33.25 ns   0           0
setup endpoints missed          59          0           0
hold endpoints missed           21          0           0
slew pins over                  138         193         49
capacitance pins over           26          14          8
==============================  ==========  ==========  ==========

Of the 49 slew misses left, 37 are SRAM inputs (worst 0.78 ns against
0.60) and 12 are the pins of one net on which the antenna repair put nine
diodes (2.64 ns against 2.51). Sign-off's figures for the committed version
are in route-4.

A second round (``flow-eco2``, at commit a32fa72 with four threads) then
repaired the first round's result: 37 more SRAM input buffers and 6 drivers
sized up, 69 nets rerouted with three rounds of antenna repair, no router
violation. Its GDS had no DRC run, so it is not the signed-off result, but
sign-off's slack and electrical checks were run on it alone
(``--only parasitics,slack,electrical -D flow_variant=eco2``):

==============================  ==========  ==========
figure (sign-off, slow corner)  round 1     round 2
==============================  ==========  ==========
worst setup                     -0.105 ns   -0.026 ns
setup endpoints missed          4           2
slew pins over                  92          68
capacitance pins over           26          13
==============================  ==========  ==========

The flow's own report of round 2 counts 27 slew and 2 capacitance misses,
fewer than sign-off's, because sign-off reads the loads about 10% higher at
the slow corner than the flow's extraction does (``hold28364/X`` drives
385 fF there). The rules need that margin, and the two drivers left over
their load (``hold28364``, a delay cell, and ``_144139_``, a ``sg13g2_nor2_2``) have no larger
size, so they need a buffer instead.

OpenROAD ends the stage with a segmentation fault in its teardown
(``grt::GlobalRouter::endIncremental``), after the results are written, so
the make target judges the stage by the SDC that it writes last.
