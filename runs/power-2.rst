===========================================================
power-2: release 1.0's power, by group, unit and clock part
===========================================================

Release 1.0 (commit 35f0f41, run route-7) was measured in run route-7-power
with sign-off's power and drop checks alone, on route-7's final database and
its sign-off parasitics, at the typical corner, three threads each. The
first workload is the default, the fault-free all-macro BIST between
``bist_start_ns`` and ``bist_end_ns``. The second is the correlation run,
set by ``-D power_run=test=workload -D power_from=run_start_ns -D
power_to=run_end_ns``. The activity comes from a simulation of the final
netlist without cell delays, so glitch power is left out and every figure
here is an estimate.

.. code-block:: text

   pass total: 51.39 mW on the run test=workload, mode func, corner typ_1p20V_25C
   pass drop/VSS: 0.32825 % (at most 1.6), 3.94 mV at place17716 (1145.94, 888.605)
   pass drop/VDD: 0.28367 % (at most 1.6), 3.4 mV at hold22948 (915.556, 899.324)
   pass total: 111.9 mW on the run test=bist, mode func, corner typ_1p20V_25C
   pass drop/VSS: 0.49683 % (at most 1.6), 5.96 mV at clkbuf_5_10_0_clock_region_net_1 (637.2, 843.329)
   pass drop/VDD: 0.36625 % (at most 1.6), 4.39 mV at clkbuf_5_2_0_clock_region_net_1 (570, 733.827)

1. Power by group
=================

The groups are sign-off's figures. The correlation run drew 51.39 mW on
route-7, against 55.83 mW on eco-3d (record power-1), with the same
bench and settings.

======================  =================  ===============
group                   correlation run    all-macro BIST
======================  =================  ===============
clock network           18.39 mW           14.73 mW
sequential cells        15.76 mW           10.55 mW
combinational cells     9.10 mW            2.61 mW
macros                  8.14 mW            84.00 mW
leakage                 0.015 mW           0.015 mW
total                   51.39 mW           111.89 mW
window                  485.3 us           40.5 us
======================  =================  ===============

The clock network draws more than the sequential cells in the correlation
run, and a third of the total. The BIST stays the heavier workload, so it
remains the workload of the drop check.

2. Power by unit
================

``scripts/power_breakdown.py`` reads sign-off's power of each instance
(``power/instances.tsv``) and the final database. Cells whose names carry
their module instance (registers, macros and their wrappers) are assigned to
that unit. The rest of the logic has synthesized names, so each such cell
takes the unit that most of its neighbours on signal nets have, repeated
until no cell changes. The assignment of that logic is therefore an
estimate. Every cell that drives a clock net belongs to the clock network,
and each SRAM wrapper's row includes its macro.

=================================================================  ======  ===========  ============  ==========
unit                                                               cells   area (um2)   correlation   BIST
=================================================================  ======  ===========  ============  ==========
reference generator                                                13,002  151,921      4.41 mW       1.05 mW
delay line and upstream buffer (DL0 to DL3, UB, sample writes)     3,476   808,633      2.64 mW       44.06 mW
FFT engine (butterfly, sequencer, bank ports, WB0 to WB3, TW)      16,999  591,638      19.14 mW      21.36 mW
accumulator (CR0, CR1, ACC0, ACC1)                                 15,236  647,257      3.13 mW       26.96 mW
readout                                                            2,229   34,172       1.41 mW       1.07 mW
scheduler                                                          1,595   23,682       0.92 mW       0.92 mW
ring node, register file, reset synchronizers                      2,342   41,552       1.14 mW       1.12 mW
memory BIST                                                        439     6,635        0.14 mW       0.55 mW
TAP                                                                312     5,871        0.06 mW       0.07 mW
clock network                                                      875     38,939       17.45 mW      13.96 mW
not assigned                                                       233     4,180        0.94 mW       0.77 mW
total                                                              52,742  2,354,550    51.39 mW      111.89 mW
=================================================================  ======  ===========  ============  ==========

The cell count leaves out fill, tap and antenna cells. The clock network
sums to 17.45 mW here, against sign-off's 18.39 mW for its clock group. The
difference of 0.94 mW was not traced.

3. Clock network by part
========================

The parts are told apart by the names that the flow gives its cells. The
trunk runs from each clock port to the band buffers and clock gates,
including the tree builder's delay buffers. The band buffers
(``flow/cts_pre.tcl``) give each logic band a tree of its own. The band
trees are the tree builder's buffers between a band buffer or clock gate
and the leaf buffers. The balance pads were added by the repair rounds'
group balance (``flow/clock_balance.tcl``), and the SRAM branches hold the
buffer beside each macro and its pads. The switched capacitance is the
extracted capacitance of each cell's output net at the typical corner with
the input capacitance of its loads.

==================  =====  ==========  =================  ============  ==========
part                cells  area (um2)  switched (pF)      correlation   BIST
==================  =====  ==========  =================  ============  ==========
trunk               32     1,452       2.21               0.68 mW       0.66 mW
band buffers        12     544         0.34               0.15 mW       0.09 mW
band trees          286    12,973      26.17              6.38 mW       4.79 mW
leaf buffers        481    21,818      20.65              9.15 mW       7.37 mW
clock gates         6      185         0.16               0.02 mW       0.02 mW
balance pads        11     499         0.19               0.19 mW       0.14 mW
SRAM branches       38     1,419       1.99               0.89 mW       0.89 mW
other clock cells   9      49          0.03               0.002 mW      0.002 mW
total               875    38,939      51.74              17.45 mW      13.96 mW
==================  =====  ==========  =================  ============  ==========

Every buffer of the tree is ``sg13g2_buf_16`` but for the 14 SRAM clock
buffers (``sg13g2_buf_8``), and the nine other cells are inverters on the
``tck`` and ``ring_clk`` trees, which clock their falling-edge flip-flops.
The leaf buffers and band trees draw 15.5 mW of the 17.45 mW. A leaf
``sg13g2_buf_16`` drives eight flip-flop clock pins (23.5 fF) and a short
wire, and takes 17.0 fF at its own input, so most of its power is its own
internal power and the input capacitance that the band tree above it
switches.

4. Register activity by bank
============================

``scripts/register_activity.py`` runs the testbench's workload run (the
correlation run) on the RTL in Verilator and counts, between the bench's
``FIGURE run_start_ns`` and ``FIGURE run_end_ns``, the cycles in which each
register bank's load condition holds (loads) and the cycles in which its value
changes (changes). A bank is a register or a group of registers loaded under
one condition in one module instance. The window holds 58,233 ``core_clk``
cycles, from the start command through the run and its readout. The table
below lists the banks of at least 8 flip-flops of release 1.0's RTL (commit
35f0f41), 84 of the 133 banks, as the script printed them. A bank with no
load condition of its own loads in every cycle, and a gate column names the
clock gate of release 1.0 that a bank sits behind.

.. code-block:: text

   instance               bank                       flops clock      loads load % changes  chg % gate                       open %
   --------------------------------------------------------------------------------------------------------------------------------
   u_sample_align         sample capture                96 core_clk    1974   3.39    1974   3.39 -                               -
   u_sample_store         instant counter               12 core_clk    1975   3.39    1975   3.39 -                               -
   u_sample_store         sample registers              76 core_clk    1975   3.39    1975   3.39 -                               -
   u_sample_store         reference count               12 core_clk    1975   3.39    1975   3.39 -                               -
   u_reference_gen        step decodes                  14 core_clk   58233 100.00   33572  57.65 -                               -
   u_reference_gen        NCO phase                     32 core_clk    1974   3.39    1974   3.39 -                               -
   u_reference_gen        instant registers             84 core_clk    1974   3.39    1974   3.39 u_clock_gate                54.26
   u_reference_gen        lane products                120 core_clk   31596  54.26   27634  47.45 u_clock_gate                54.26
   u_reference_gen        CORDIC angle                  20 core_clk   15799  27.13   15799  27.13 u_clock_gate                54.26
   u_reference_gen        vector, real                  21 core_clk   19748  33.91   19580  33.62 u_clock_gate                54.26
   u_reference_gen        vector, imaginary             21 core_clk   19748  33.91   19566  33.60 u_clock_gate                54.26
   u_reference_gen        lane B operands               34 core_clk    9872  16.95    9873  16.95 u_clock_gate                54.26
   u_scheduler            working settings             106 core_clk       0   0.00       0   0.00 -                               -
   u_scheduler            run state                     16 core_clk   58233 100.00      23   0.04 -                               -
   u_scheduler            block count                   13 core_clk       3   0.01       3   0.01 -                               -
   u_scheduler            longest period                16 core_clk       2   0.00       2   0.00 -                               -
   u_scheduler            period cycles                 16 core_clk   58233 100.00   58233 100.00 -                               -
   u_register_file        reply and twiddle payload     75 core_clk       0   0.00       0   0.00 u_clock_gate                 0.00
   u_register_file        offset                        12 core_clk       0   0.00       0   0.00 -                               -
   u_register_file        frequency                     32 core_clk       0   0.00       0   0.00 -                               -
   u_register_file        reference gain                16 core_clk       0   0.00       0   0.00 -                               -
   u_register_file        run length                    12 core_clk       0   0.00       0   0.00 -                               -
   u_register_file        FFT scale                     20 core_clk       0   0.00       0   0.00 -                               -
   u_register_file        shifts                        10 core_clk       0   0.00       0   0.00 -                               -
   u_register_file        error flags                   10 core_clk       0   0.00       0   0.00 -                               -
   u_register_file        skipped blocks                16 core_clk       0   0.00       0   0.00 -                               -
   u_register_file        dropped instants              16 core_clk       0   0.00       0   0.00 -                               -
   u_register_file        skew count                    16 core_clk       0   0.00       0   0.00 -                               -
   u_engine.u_sequencer   pass state                     9 core_clk   58233 100.00     154   0.26 -                               -
   u_engine.u_sequencer   butterfly index                9 core_clk   35917  61.68   35840  61.55 -                               -
   u_engine.u_sequencer   window position               12 core_clk   35847  61.56   35847  61.56 -                               -
   u_engine.u_sequencer   tag valid                      8 core_clk   58233 100.00    2110   3.62 -                               -
   u_engine.u_sequencer   tag pipeline                  84 core_clk   58233 100.00   36445  62.58 -                               -
   u_engine               operands                      97 core_clk   36510  62.70   36046  61.90 u_datapath_gate             62.70
   u_engine               butterfly stage 1            102 core_clk   36510  62.70   36048  61.90 u_datapath_gate             62.70
   u_engine               butterfly stage 2            242 core_clk   36510  62.70   36047  61.90 u_datapath_gate             62.70
   u_engine               butterfly stage 3            106 core_clk   36510  62.70   36048  61.90 u_datapath_gate             62.70
   u_engine               butterfly stage 4             65 core_clk   36510  62.70   36053  61.91 u_datapath_gate             62.70
   u_engine               readout scaled average        65 core_clk   36510  62.70     514   0.88 u_datapath_gate             62.70
   u_engine.u_accumulator visit counter                 10 core_clk    3075   5.28    3072   5.28 -                               -
   u_engine.u_accumulator tag valid                      8 core_clk   58233 100.00      48   0.08 -                               -
   u_engine.u_accumulator tag pipeline                  83 core_clk   58233 100.00    3093   5.31 -                               -
   u_engine.u_accumulator MAC pipeline                 467 core_clk    3096   5.32    3091   5.31 u_datapath_gate              5.32
   u_engine.u_accumulator ACC address                   18 core_clk   58233 100.00    3590   6.16 -                               -
   u_engine.u_accumulator ACC write data                64 core_clk    3072   5.28    3072   5.28 -                               -
   u_engine.u_readout     queue entry 0                 33 core_clk     512   0.88     511   0.88 -                               -
   u_engine.u_readout     queue entry 1                 33 core_clk       0   0.00       0   0.00 -                               -
   u_engine.u_readout     queue entry 2                 33 core_clk       0   0.00       0   0.00 -                               -
   u_engine.u_readout     queue entry 3                 33 core_clk       0   0.00       0   0.00 -                               -
   u_engine.u_readout     profile output                34 core_clk   58233 100.00     511   0.88 -                               -
   u_engine.u_readout     issued lag                    10 core_clk     513   0.88     512   0.88 -                               -
   u_engine.u_readout     popped lag                    10 core_clk     512   0.88     510   0.88 -                               -
   u_engine.u_ports       UB address                     9 core_clk   58233 100.00   37705  64.75 -                               -
   u_engine.u_ports       DL address                     9 core_clk   58233 100.00   20817  35.75 -                               -
   u_engine.u_ports       sample write data             66 core_clk    1975   3.39    1975   3.39 -                               -
   u_engine.u_ports       WB and CR enables             12 core_clk   58233 100.00    2818   4.84 -                               -
   u_engine.u_ports       WB address                    36 core_clk   58233 100.00   40018  68.72 -                               -
   u_engine.u_ports       CR address                    18 core_clk   58233 100.00    4605   7.91 -                               -
   u_engine.u_ports       WB and CR write data          64 core_clk   35840  61.55   35840  61.55 -                               -
   u_engine.u_ports       TW address                     8 core_clk   58233 100.00   28672  49.24 -                               -
   u_engine.u_ports       TW write data                 32 core_clk       0   0.00       0   0.00 -                               -
   u_dl0                  read data                     64 core_clk   58233 100.00     276   0.47 -                               -
   u_dl1                  read data                     64 core_clk   58233 100.00     492   0.84 -                               -
   u_dl2                  read data                     64 core_clk   58233 100.00       0   0.00 -                               -
   u_dl3                  read data                     64 core_clk   58233 100.00       0   0.00 -                               -
   u_ub                   read data                     64 core_clk   58233 100.00    1536   2.64 -                               -
   u_wb0                  read data                     32 core_clk   58233 100.00   17920  30.77 -                               -
   u_wb1                  read data                     32 core_clk   58233 100.00   17920  30.77 -                               -
   u_wb2                  read data                     32 core_clk   58233 100.00   16128  27.70 -                               -
   u_wb3                  read data                     32 core_clk   58233 100.00   16128  27.70 -                               -
   u_tw                   read data                     32 core_clk   58233 100.00   28673  49.24 -                               -
   u_cr0                  read data                     32 core_clk   58233 100.00    1536   2.64 -                               -
   u_cr1                  read data                     32 core_clk   58233 100.00    1536   2.64 -                               -
   u_acc0                 read data                     64 core_clk   58233 100.00    1536   2.64 -                               -
   u_acc1                 read data                     64 core_clk   58233 100.00    1536   2.64 -                               -
   u_bist                 control                       11 core_clk   58233 100.00       0   0.00 -                               -
   u_bist                 fail bits                     14 core_clk       0   0.00       0   0.00 -                               -
   u_bist                 command registers             25 core_clk       0   0.00       0   0.00 u_clock_gate                 0.00
   u_ring_node            frame position                 8 ring_clk   15166 100.00       1   0.01 -                               -
   u_ring_node            request payload               49 ring_clk       0   0.00       0   0.00 -                               -
   u_ring_node            reply                         34 ring_clk       0   0.00       0   0.00 -                               -
   u_ring_node            forwarding                    12 ring_clk   15166 100.00   15085  99.47 -                               -
   u_tap                  controller and instruction    15 tck         9707 100.00       0   0.00 -                               -
   u_tap                  data register                 32 tck            0   0.00       0   0.00 -                               -

Every bank is clocked in every cycle unless a gate stops it, while most load
in few cycles. The sample path loads in 3.4% of the cycles (1,974 samples in
the window), the run
settings and the register file's registers not at all during the run, the
readout queue in under 1%, and the read-data registers of the delay line, the
upstream buffer and the accumulator macros change in under 3%. The datapath
banks of the FFT engine load in about 60% of the cycles, and the lane
products of the reference generator in 54% behind the gate of release 1.0.
The specification's power section turns this into the plan of clock gates of
release 1.1.
