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

With that change the stage took route-4 from the flow's own figures on the
left to those on the right (the flow's extraction, slow corner):

==============================  ==========  ==========
figure                          routed      repaired
==============================  ==========  ==========
worst setup                     -1.43 ns    +0.10 ns
total negative setup            -33.25 ns   0
setup endpoints missed          59          0
hold endpoints missed           21          0
slew pins over                  138         193
capacitance pins over           26          14
==============================  ==========  ==========

Routing needed four passes of antenna repair and ended with no violation.
Every slew miss left is at an SRAM input, and the capacitance misses are
drivers of long nets. The resizer buffers by the Steiner length of a net,
which is far below the routed length around the macro rows, so it saw no
need to buffer them. The stage therefore buffers each SRAM input still over
its limit at the pin and sizes up each driver still over its load, before
timing repair. The results of that version are in route-4.

OpenROAD ends the stage with a segmentation fault in its teardown
(``grt::GlobalRouter::endIncremental``), after the results are written, so
the make target judges the stage by the SDC that it writes last.
