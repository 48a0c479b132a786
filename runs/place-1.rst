======================================
place-1: first floorplan and placement
======================================

The first placement of the full design on the planned macro rows showed four
faults in the flow. Each was fixed before the next run.

Pins on the wrong edges
    The pin placer ignored the region names ``west`` and ``east`` with a
    warning, and the west pins ended on the south edge. The pin script now
    uses ``left``, ``right``, ``top`` and ``bottom``, and the floorplan check
    compares every pin with its planned side.

Scan enable
    Placement repair drove the enables of 3,773 scan flip-flops through chains
    of single buffers, and ``scan_en`` missed its budget by 2.85 ns. The
    stitching script now builds a buffer tree with a fanout of eight for each
    chain.

Twiddle macro
    With TW on the lower edge of row R3, it left a pocket that band C could
    reach only across the macros, and a trial global route overflowed there.
    TW now sits against row R2.

Supply pins of placement buffers
    Buffers added during placement were left without supply connections. A
    global connect now follows detailed placement.

The figures below compare the first run with the placement of the current
flow (slow corner, ideal clocks, estimated wires, 5% derates and 250 ps of
uncertainty, before timing repair after the clock tree).

=======================  ================  ================
figure                   first placement   current flow
=======================  ================  ================
worst setup slack        -0.40 ns          -0.001 ns
total negative slack     -1.98 ns          -0.001 ns
utilization              57.6%             57.4%
=======================  ================  ================

The worst paths of the first run ended on the accumulator address and the
CORDIC vector registers of the reference generator.

.. code-block:: text

   u_engine.u_accumulator.acc_addr[15]$_DFF_P_/D   7.604   7.897   -0.293 (VIOLATED)
   u_reference_gen.vector_im[9]$_DFFE_PP_/D        7.740   8.010   -0.270 (VIOLATED)

The current worst path runs from ``u_reference_gen.iteration[0]`` to
``u_reference_gen.vector_re[9]``, whose fan-out is driven through serial
buffers.
