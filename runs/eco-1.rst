==========================================
eco-1: repair on the routed route-1 design
==========================================

Two scripted repairs on extracted parasitics were tried on the routed
database of route-1, after the density-fill step. Neither was carried into
the flow, and the misses of route-1 went back to the estimates and margins
of the stages before routing (run route-3).

The first repaired setup and hold (107 cells added or resized, 262 nets to
reroute), destroyed the wires of the changed nets and rerouted them
incrementally. The router stopped on the old wires at the SRAM pins:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2365.92, 862.87) end=(2366.4, 847.98), layer Metal2 on net u_engine.u_ports.wb_addr\[33\]
   Command exited with non-zero status 1

The second repaired slew, capacitance, setup and hold (600 buffers for slew,
capacitance and fanout, 211 hold buffers), removed every signal wire and
routed the design again. Routing ended clean after 32 minutes in all, but
the new route was worse than the one it replaced:

==================  ============  ============
figure              before        after
==================  ============  ============
setup WNS           -3.46 ns      -2.70 ns
setup TNS           -40.7 ns      -690.5 ns
hold WNS            -0.18 ns      -0.01 ns
worst slew          2.01 ns       3.41 ns
==================  ============  ============

These figures are from the flow's extraction at the nominal corner, not from
sign-off. Why the fresh route lost so much setup was not found; the clock
nets, rerouted without their tree's rules, are the first suspect. A
metal-level ECO stays open.
