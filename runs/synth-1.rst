=============================
synth-1: first full synthesis
=============================

The first synthesis of the complete RTL (all units, all 14 macros, full
widths) decided the number of butterflies. It ran the project flow's synthesis
step (read_slang, ABC_AREA = 1, SYNTH_ARGS = -noabc, REMOVE_ABC_BUFFERS = 1,
mapped at the slow corner) with ``BUTTERFLIES`` = 1.

The statistics below are from the synthesis report.

.. code-block:: text

       85114 2.64E+06 cells
       19184 1.39E+05   sg13g2_buf_1
        7504 6.81E+04   sg13g2_buf_2
        9779 1.42E+05   sg13g2_buf_4
        7005 1.65E+05   sg13g2_buf_8
        3505 1.72E+05   sg13g2_dfrbpq_1

About 43,800 of the cells are buffers that ABC inserts. They are removed at
the floorplan and rebuilt by placement repair, so the count that compares with
the plan leaves them out.

================================  =========
figure                            value
================================  =========
cells, all                        85,114
cells without buffers and ties    41,328
flip-flops                        3,505
================================  =========

The count is already a third above the planned 31,000 cells with one
butterfly. Two butterflies would add a second butterfly, a second twiddle
table and two-port working banks, and move the count further from the plan,
so ``BUTTERFLIES`` stays at 1. The value 2 is not built: the RTL stops
elaboration with an error that says so.

The later RTL (same units, run-control fixes) synthesized to 87,813 cells, or
42,530 without buffers and ties (0.556 mm2 of cell area before scan).
