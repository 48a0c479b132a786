=====================================
route-2: stopped at the clock tree
=====================================

The flow of commit f7dd3d3 (wire estimates scaled to sign-off's extraction,
repair margins, local clock buffers, a cell row between R2 and R3) was
started again from synthesis with a bound of 4 ns on scan_en into the tck
domain, to meet the capture-mode miss of route-1. After the clock tree the
repair stalled on that bound:

.. code-block:: text

   u_tap.dr_shift[20]$_DFFE_PN0P_/SCE (sg13g2_sdfrbpq_1)    4.12    7.53   -3.41 (VIOLATED)
   worst slack max -3.40
   tns max -148.65

The port's input delay is set at the core clock's mean arrival, so after the
tree it carries the core tree's 3.05 ns of latency, and no bound in the
flow's constraints can stand for the capture-mode budget of the TAP flops.
The run was stopped, the bound returned to 24 ns, and the tck flops were
given a scan-enable tree of their own (run route-3).
