=========================
gourdon-cpd Specification
=========================

1. Design
=========

The block ``cpd_locator`` is the common-path-distortion locator of a cable
headend upstream receiver. It finds corroded plant connectors by correlating
the upstream samples against an intermodulation product of the downstream
carriers. The reference generator forms the selected second- or third-order
product of two downstream sub-band streams and shifts it to the centre of the
upstream channel. The delay line keeps the last 4,096 reference samples (800
us), and the correlation window starts at a programmed offset that covers the
fibre round trip to the node. Each block of 512 upstream samples is
transformed by a 1,024-point FFT with overlap-save, multiplied by the
conjugate reference spectrum and added into a coherent average over 1 to 4,096
blocks. At the end of a run the average is inverse transformed and streamed to
the host DMA as a delay profile of 512 lags. A peak at lag L places the
distortion source at a round-trip delay of OFFSET + L samples.

The block is built in IHP SG13G2 for a core clock of 133.33 MHz, and the
same layout serves a chip that runs it at 120 MHz. It is
implemented flat as one sign-off level whose top module is ``cpd_locator``,
with about 31,000 placed cells (estimate) and 14 single-port SRAM macros. A
partition would add boundary budgets and a split IR-drop budget without
helping a level of this size, which routes in a few hours.

The main figures of the block are listed below.

=========================  ====================================================================
figure                     value
=========================  ====================================================================
core clock                 133.33 MHz (7.5 ns), also run at 120 MHz
sample rate                5.12 MS/s per stream, one instant per 26.04 core cycles (23.4375 at 120 MHz)
block                      512 instants, 13,333 core cycles (12,000 at 120 MHz)
processing time per block  11,600 core cycles at most
transform                  1,024 points, radix 2, one butterfly per cycle
run length                 1 to 4,096 blocks
offset                     0 to 3,072 samples
delay profile              512 lags of one sample period (195.3 ns)
memories                   14 single-port SRAM macros, 1.58 mm2
placed cells               about 31,000 planned (estimate), about 61,000 measured (section 10.7)
=========================  ====================================================================

The RTL parameter ``BUTTERFLIES`` sets the butterflies per cycle. It accepts 1
or 2 and is 1 in this design. At 2 the pass time halves, the four working
banks become two-port macros (685 by 220 um) and a second twiddle table is
added. The four two-port banks then need two macro rows, and the core grows to
about 2,680 by 1,670 um. The value is fixed at the first synthesis, before the
floorplan is drawn, as the one that comes nearest 31,000 placed cells. The
floorplan in section 8 is drawn for 1.

2. Interfaces
=============

The block has the interfaces below. Formats, port timing, arithmetic and
registers are specified in gourdon-cpd Interface.

=====================  ==============================================================  ============  =====
interface              ports                                                           clock         edge
=====================  ==============================================================  ============  =====
downstream sub-band A  ``dsa_tdata[31:0]``, ``dsa_tvalid``                             ``core_clk``  west
downstream sub-band B  ``dsb_tdata[31:0]``, ``dsb_tvalid``                             ``core_clk``  west
upstream samples       ``us_tdata[31:0]``, ``us_tvalid``                               ``core_clk``  west
core clock and reset   ``core_clk``, ``core_rst_n``                                                  west
delay profile          ``prof_tdata[31:0]``, ``prof_tvalid``, ``prof_tready``,         ``core_clk``  north
                       ``prof_tlast``
register ring          ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_in_start``,    ``ring_clk``  north
                       ``ring_out_data[7:0]``, ``ring_out_valid``, ``ring_out_start``
ring clock and reset   ``ring_clk``, ``ring_rst_n``                                                  north
test access port       ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``      ``tck``       south
scan                   ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``                all three     south
=====================  ==============================================================  ============  =====

The three sample streams carry complex 16-bit samples at 5.12 MS/s and have no
backpressure. The profile stream has backpressure and carries one lag per
beat. The ring carries 18-byte frames, and a frame for this node performs one
register access and returns with its reply. The TAP is chained behind the
boundary-scan TAP of the chip, and ``tdi`` comes from the data output of that
TAP.

3. Clocks, resets and timing modes
==================================

3.1 Clocks
----------

The three clocks below are mutually asynchronous in functional and BIST
operation.

============  ===================  ==============================================================
clock         period               contents
============  ===================  ==============================================================
``core_clk``  7.5 ns (133.33 MHz)  datapath, the 14 macros, scheduler, register file, memory BIST
``ring_clk``  32 ns (31.25 MHz)    register ring node
``tck``       50 ns (20 MHz)       TAP controller, instruction and data registers
============  ===================  ==============================================================

Clock gates use the kit cell ``sg13g2_slgcp_1`` behind the wrapper
``cpd_clock_gate``. Their test enable is driven by the scan-mode flip-flop of
the TAP, so they are open in scan mode.

3.2 Resets
----------

Each clock domain has its own reset. ``core_rst_n`` and ``ring_rst_n`` are
asserted asynchronously and released through a two-stage synchronizer
(``cpd_reset_sync``) in their domain. The ring node reads the state of
``core_rst_n`` as data, through a two-stage synchronizer (``cpd_sync``) in
``ring_clk`` for its assertion and its release, which lets it answer for the
core while the core is in reset. ``trst_n`` acts directly on the TAP controller, the instruction
register and the test-mode flip-flops, in assertion and in release. IEEE
1149.1 requires the controller to leave Test-Logic-Reset on the first rising
edge of TCK after TRST is released, in step with the chip TAP, and a
synchronizer would delay this by two edges. The release of ``trst_n`` is
therefore timed as recovery and removal against ``tck``.

What each reset alone does, and its minimum length, is given in gourdon-cpd
Interface, section 13. In scan mode each reset synchronizer holds its output
inactive to keep the scanned flip-flops out of reset.

3.3 Clock-domain crossings
--------------------------

The crossings below are the only paths between domains in functional and BIST
operation. Each passes through a two-stage synchronizer (``cpd_sync``) or is
held stable while it is qualified.

======================================  ====  ====  ===================================================================
signal                                  from  to    method
======================================  ====  ====  ===================================================================
ring request                            ring  core  level request through ``cpd_sync``, four-phase handshake
request payload (write, address, data)  ring  core  flip-flops without reset, held stable while the request is high
acknowledge                             core  ring  ``cpd_sync`` with reset value 1 in the ring node
reply (status code, read data)          core  ring  held stable while the acknowledge is high
core reset state                        core  ring  ``cpd_sync`` in ``ring_clk`` on ``core_rst_n``, assertion and release
``bist_mode``                           TAP   core  ``cpd_sync``, a BIST starts only while it is 1 and its fall aborts it
BIST request toggle                     TAP   core  ``cpd_sync``, each change starts a BIST
accepted BIST request                   core  TAP   ``cpd_sync``, the toggle value at the last BIST start
BIST active and done                    core  TAP   ``cpd_sync``
BIST fail bits                          core  TAP   captured only when the synchronized done is 1, when they are static
``scan_mode``                           TAP   all   static test setting, not synchronized
======================================  ====  ====  ===================================================================

The handshake is four-phase because a reset of the ring domain alone must not
create a request. With a request idle at 0, a ring reset can only lower it,
and the core answers a fall by dropping its acknowledge. Because the
acknowledge synchronizer resets to 1, the node waits after a ring reset until
the core has dropped the acknowledge before it raises a new request.

3.4 Timing modes
----------------

The four timing modes below have one SDC each and are signed off in this
order.

===========  ===========================================  ==========================================================
mode         clocks                                       settings
===========  ===========================================  ==========================================================
``func``     7.5, 32 and 50 ns, asynchronous              scan mode 0, ``scan_en`` 0, BIST mode 0
``shift``    all three at 40 ns (25 MHz), timed together  scan mode 1, ``scan_en`` 1
``capture``  all three at 40 ns, timed together           scan mode 1, ``scan_en`` timed with 0 to 16 ns input delay
``bist``     as ``func``                                  scan mode 0, ``scan_en`` 0, BIST mode 1
===========  ===========================================  ==========================================================

In the test modes the tester drives all clocks at once, so the paths between
domains are timed, and hold between clock trees of different delay is the main
hazard in shift. In ``capture``, ``scan_en`` is not fixed by case analysis. It
is a timed input, and its setup and hold to each scan flip-flop are checked
and repaired at both corners. With a constant ``scan_en`` in all four modes, a
fast change from shift to capture could reach a flip-flop near the south edge
before the last shift edge and go unnoticed.

Each mode closes setup and hold at the slow corner (1.08 V, 125 C) with 5%
on-chip variation, and hold also at the fast corner. Clock uncertainty is 250
ps for setup and 50 ps for hold. Port budgets are given in gourdon-cpd
Interface, section 1.3.

4. Units and pipeline
=====================

4.1 Units
---------

Each unit below is one module. The units are listed in the order of the data
flow.

===================  =====================  =================================================================  ====================
unit                 module                 function                                                           macros
===================  =====================  =================================================================  ====================
sample alignment     ``cpd_sample_align``   accepts an instant when all three streams are valid, flags skew    none
reference generator  ``cpd_reference_gen``  selected product, frequency shift by NCO and CORDIC, gain          none
sample store         ``cpd_sample_store``   writes each instant into the upstream buffer and the delay line    UB, DL0 to DL3
FFT engine           ``cpd_engine``         sequencer, conflict-free bank addressing, per-pass scaling         WB0 to WB3, TW
butterfly            ``cpd_butterfly``      radix-2 butterfly, two multiplier stages, rounding and saturation  none
accumulator          ``cpd_accumulator``    cross spectrum, rounding, 32-bit coherent average                  CR0, CR1, ACC0, ACC1
readout              ``cpd_readout``        scales the average for the inverse transform, streams the profile  none
scheduler            ``cpd_scheduler``      block timing, run control, working settings, status events         none
ring node            ``cpd_ring_node``      frame handling in ``ring_clk``, request side of the handshake      none
register file        ``cpd_register_file``  registers, sticky flags and counters in ``core_clk``               none
memory BIST          ``cpd_bist``           March C- on all 14 macros in parallel                              none
TAP                  ``cpd_tap``            IEEE 1149.1 controller, IDCODE, BIST status, test-mode flip-flops  none
===================  =====================  =================================================================  ====================

Each macro sits behind a wrapper (``cpd_sram_512x64``, ``cpd_sram_512x32``,
``cpd_sram_256x32``) that ties ``A_DLY`` to 1 and registers ``A_DOUT`` in a
flip-flop placed at the macro pins, with no logic before it. The wrapper also
holds the BIST comparator and the sticky fail flag of its macro. Synchronizers
sit behind ``cpd_sync`` and ``cpd_reset_sync``.

4.2 Pipeline
------------

An instant accepted by the sample alignment reaches the sample store after the
fixed latency of the reference generator, 19 cycles. That is one cycle less
than the closest spacing of accepted instants, so the generator holds one
instant at a time. The store writes the upstream sample and the reference sample in the same cycle.
The write of the last instant of a block is the period start from which the
block schedule counts (section 6).

The butterfly has a read-to-write latency of at most 8 cycles: address
register, macro access, capture at the macro pins, transport, two multiplier
stages, add and scale, and transport to the write bank. Each pass issues 512
butterflies and then drains, and the next pass starts only after the last
write of the previous pass. The multipliers of the accumulator have three
stages (nibble products, partial products, product sums), and the 32-bit
accumulate has one. Phase B issues one bin per cycle and drains in 13 cycles.

5. Memories
===========

5.1 Macro list
--------------

The 14 macros below are kit macros with a BIST port. Their instances are
``u_<name>.u_sram`` in the top module, and their BIST index gives the bit
position of their fail flag.

====  ===================================  ============  ===============  =====  =======================================
name  kit macro                            words x bits  size (um)        index  contents
====  ===================================  ============  ===============  =====  =======================================
DL0   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  512 x 64      784.48 x 191.34  0      delay line, positions 0 to 1,023
DL1   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  512 x 64      784.48 x 191.34  1      delay line, positions 1,024 to 2,047
DL2   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  512 x 64      784.48 x 191.34  2      delay line, positions 2,048 to 3,071
DL3   ``RM_IHPSG13_1P_512x64_c2_bm_bist``  512 x 64      784.48 x 191.34  3      delay line, positions 3,072 to 4,095
UB    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  512 x 64      784.48 x 191.34  4      upstream buffer, 1,024-sample window
WB0   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  512 x 32      416.64 x 191.34  5      working pair P0, parity 0
WB1   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  512 x 32      416.64 x 191.34  6      working pair P0, parity 1
WB2   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  512 x 32      416.64 x 191.34  7      working pair P1, parity 0
WB3   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  512 x 32      416.64 x 191.34  8      working pair P1, parity 1
TW    ``RM_IHPSG13_1P_256x32_c2_bm_bist``  256 x 32      416.64 x 118.78  9      quarter-wave twiddle table, host loaded
CR0   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  512 x 32      416.64 x 191.34  10     conjugate reference spectrum, parity 0
CR1   ``RM_IHPSG13_1P_512x32_c2_bm_bist``  512 x 32      416.64 x 191.34  11     conjugate reference spectrum, parity 1
ACC0  ``RM_IHPSG13_1P_512x64_c2_bm_bist``  512 x 64      784.48 x 191.34  12     average, bins 0 to 511
ACC1  ``RM_IHPSG13_1P_512x64_c2_bm_bist``  512 x 64      784.48 x 191.34  13     average, bins 512 to 1,023
====  ===================================  ============  ===============  =====  =======================================

5.2 Memory maps
---------------

The working arrays, the reference spectrum and the average are mapped as
below. Element n of a 1,024-point array has the parity p(n), the exclusive OR
of bits 9 to 0 of n. Complex words hold I in the low half and Q in the high
half.

=============  ==================================  =========  =====================================================
memory         element                             word       data
=============  ==================================  =========  =====================================================
UB             upstream sample s                   s mod 512  bits 31:0 if (s div 512) is even, else 63:32
DL0 to DL3     reference sample s, p = s mod 4096  p[9:1]     macro DL[p[11:10]], bits 31:0 if p[0] = 0, else 63:32
P0 (WB0, WB1)  element n of even passes            n[9:1]     bank p(n), {Q[15:0], I[15:0]}
P1 (WB2, WB3)  element n of odd passes             n[9:1]     bank p(n), {Q[15:0], I[15:0]}
CR0, CR1       element n of the reference result   n[9:1]     bank p(n), conjugated {Q[15:0], I[15:0]}
ACC0, ACC1     bin k                               k[8:0]     bank k[9], {Q[31:0], I[31:0]}
TW             entry e                             e          {S[15:0], C[15:0]}
=============  ==================================  =========  =====================================================

In each radix-2 pass the two operands of a butterfly differ in one bit of the
element index, so they have opposite parity and are always read from different
banks in the same cycle. Sample writes into UB and DL are 32-bit masked writes
that keep the other half of the word. Bit 9 of the bin selects the accumulator
bank, so bins k and k + 512 share a word address, as the first pass of the
inverse transform needs.

All macros are single-port. Where a sample write and an engine read meet on UB
or a delay-line macro, the write is served and the engine stalls one cycle.
Phase B visits the bins alternately in the two accumulator banks (k, k + 512,
k + 1, k + 513 and so on) with an odd read-to-write distance. Neither
accumulator macro is then read and written in the same cycle, and an assertion
in the RTL fires if one is.

6. Block schedule
=================

6.1 Periods and phases
----------------------

A block is 512 instants. Its period begins when its last instant is stored, at
the period start, and lasts 13,333 cycles on average at 133.33 MHz and 12,000
at 120 MHz. The schedule below is laid out for the shorter one, which binds.
In each period of a run
the engine performs three phases for block b.

=====  =======================================================================================================
phase  work
=====  =======================================================================================================
A      forward transform of the upstream window, blocks b - 1 and b
B      multiply-accumulate of the upstream spectrum against the reference spectrum in CR0 and CR1
C      forward transform of the reference window of block b + 1, last pass written conjugated into CR0 and CR1
=====  =======================================================================================================

The first pass of phase A reads UB and starts within 16 cycles of the period
start. The first instant of block b + 1 overwrites UB word 0 at least 20
cycles after the period start, and later words follow at one per 23.4 cycles
or more. The
pass reads one word per cycle and stays ahead of these writes.

The first period of a run performs only phase C, which prepares the reference
spectrum for the first block. The last period performs phases A and B, and the
run then moves to the readout. The readout takes the engine for the inverse
transform (5,200 cycles) and the stream (512 beats or more with backpressure).
Blocks that arrive meanwhile are skipped and counted.

6.2 Cycle budget
----------------

The processing time of a period is counted from the period start to the last
write of phase C. Its bound at the nominal sample rate is derived below.

================  =================================  ======
item              derivation                         cycles
================  =================================  ======
start of phase A  at most 16 after the period start  16
phase A           10 x (512 + 8) + 23 stalls         5,223
phase B           1,024 + 13                         1,037
phase C           10 x (512 + 8) + 23 stalls         5,223
phase changes     A to B and B to C                  12
total                                                11,511
limit                                                11,600
================  =================================  ======

Each pass issues 512 butterflies and drains for 8 cycles. Only the first pass
of each forward transform reads a single-port store that the sample writes
also use (UB in phase A, the delay line in phase C), and it lasts at most 535
cycles. At 23.4375 cycles per instant at most 23 instants fall in it, so each
of those passes stalls at most 23 cycles. The bound leaves 89 cycles against
the limit. If phase A starts at once and the delay-line reads of phase C are
placed in cycles free of sample writes, the total is 11,472 cycles.

The register ``MAX_BLOCK_CYCLES`` holds the longest processing time of a run
(gourdon-cpd Interface, section 8.3). The workload run of the testbench reads
it and prints it as ``FIGURE block_cycles N``, which must not exceed 11,600.
With ``BUTTERFLIES`` at 2 each transform takes 10 x (256 + 8) = 2,640 cycles
plus stalls.

7. Test
=======

7.1 Scan
--------

Scan is inserted during layout. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``, stitched in placement order, and the longest chain is at most
2% longer than the shortest. A lockup latch (``sg13g2_dllrq_1``) is inserted
wherever a chain passes from one clock domain to another. The SCAN instruction
of the TAP sets scan mode, in which each clock gate is open and each reset
synchronizer holds its output inactive. ``scan_en`` selects shift or capture.

The TAP controller, its instruction register and the ``scan_mode`` and
``bist_mode`` flip-flops are not scanned. They hold the test mode while the
chains shift, and shifting through them would leave scan mode in mid-pattern.
The other falling-edge flip-flops of the TAP (``tdo``, ``tdo_en``, the BIST
request toggle and the BIST start flag) are not scanned either. In a rising-edge chain a bit would
pass through one of them and the next flip-flop in one shift cycle.

The macros are not scanned, but the flip-flops that register their outputs
are. Their enable registers are on the chains, so in shift the wrappers hold
every macro enable low with ``scan_en`` (``A_MEN``, ``A_WEN``, ``A_REN``,
``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN``). Shifting
then writes no word and never changes ``A_BIST_EN`` next to an access, which
the macro datasheet forbids.

7.2 Memory BIST
---------------

The memory BIST is written in RTL and runs March C- on all 14 macros in
parallel through their BIST ports at the core clock. The elements are up(w0),
up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0), with solid
backgrounds and all bits enabled. TW is tested up to its last address, 255.
Each wrapper compares the registered read data with the expected background
and sets its sticky fail flag on a mismatch.

The wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low for one cycle before and
after each change of ``A_BIST_EN`` (entry, completion and abort), as the macro
datasheet requires. A sample write that falls in such a cycle, or while the
BIST owns the macros, is dropped and counted. The BIST is started by the BIST
instruction of the TAP. Because it overwrites all macros, it aborts any run or
readout and clears the twiddles-loaded bit and the sample counts that a run
start requires. Its status (active, done and one fail bit per macro) is read
through a TAP data register and through the register file (gourdon-cpd
Interface, section 12).

7.3 Test access port
--------------------

The TAP follows IEEE 1149.1 and is chained behind the boundary-scan TAP of the
chip. It has a 4-bit instruction register and the instructions BYPASS, IDCODE,
BIST and SCAN. This TAP has no boundary-scan register, which belongs to the
chip TAP. Codes and data registers are given in gourdon-cpd Interface, section
11.

7.4 Hand-over simulations
-------------------------

Scan shift through each of the eight chains and the BIST on all macros are
simulated on the final netlist, with the BIST status read over the TAP.

8. Floorplan and clocking
=========================

8.1 Outline and macro rows
--------------------------

The core is 2,618.88 by 1,636.74 um (5,456 sites by 433 cell rows), a
rectangle of 1.6 to 1 at 56% utilization, and the die is 2,759.04 by
1,780.38 um with the supply ring (section 10.1). The outline was fixed at RTL
freeze from the measured cell area. Each macro has its pins on one long edge,
and each macro faces a logic band with its pin edge. A signal can only cross
a macro row through a gap, because Metal5 over the macros carries power
straps and no higher layer is used for signals. The rows and bands below run
from north to south, and their heights are derived in section 10.2.

=====================  ===========  ==============  =========================================================
row or band            height (um)  orientation     contents
=====================  ===========  ==============  =========================================================
R1, on the north edge  191.34       R0, pins south  ACC0 west, ACC1 east, and the window for the north pins
band N                 230.22                       accumulator, readout, ring node, register file
R2                     191.34       MX, pins north  UB west, CR0 and CR1 east
cell row               3.78                         spacing between R2 and R3
R3                     191.34       R0, pins south  WB0 and WB1 west, WB2 and WB3 east
band C                 223.02                       butterfly, FFT sequencer, scheduler
R4                     191.34       MX, pins north  DL0 and TW west, DL1 east
band S                 223.02                       reference generator, sample store, BIST controller, TAP
R5, on the south edge  191.34       MX, pins north  logic area west, DL2, and DL3 on the east edge
=====================  ===========  ==============  =========================================================

R2 and R3 sit back to back with one cell row between them, because their
different macros would join VDD and VSS supply pins on Metal4 where the rows
touch. R4 and R5 both face north, so that every delay-line macro faces a
band. DL0 and DL1 face the engine in band C, and DL2 and DL3 face the sample
store and the BIST in band S. DL3 stands under DL1 and DL2 under the channel
through R4, so the read data of DL2 and DL3 climbs to band C through that
channel. With R4 and R5 back to back, as in run route-4, DL2 faced the south
edge and most loads of its read-data registers lay in band C beyond two
rows. TW is shorter than the row, and its pin edge is set on the upper edge
of R4.

The west part of R5 holds no macro. It is 1,049.92 um wide and is logic area
joined to band S, and the TAP and scan pins sit below it. A vertical channel
runs through R2 and R3 from x = 903.36 to 1,855.68 um (952.32 um wide) and
another through R4 from x = 1,271.20 to 1,904.48 um (633.28 um wide). They
carry the buses between the bands.

Cell rows are cut 10 um around every macro, so that the router reaches the
macro pins on Metal2 and no cell sits in a sliver beside a macro. Each
macro's interface registers are held in a region in front of its pin edge.
They are the flip-flops that capture its read data and the address, enable,
mask and data registers that drive that macro alone, and the wrapper's BIST
fail flag and enable pipeline. Registers shared by several macros (the
delay-line address and data) stay free. A region spans
the macro's pins with 10 um more on each side, begins 10 um from the macro
edge and is 45 um deep, and its edges are then moved inward to the site grid
so that a legal cell lies wholly inside. Eleven cell rows (41.58 um) remain
in each region. A region is inclusive, so other cells can use the room that
its members leave. The regions lie at the heights below.

===  ============  ====  ========================
row  macros        band  region height (um)
===  ============  ====  ========================
R1   ACC0, ACC1    N     y = 1,462.86 to 1,504.44
R2   UB, CR0, CR1  N     y = 1,300.32 to 1,341.90
R3   WB0 to WB3    C     y = 846.72 to 888.30
R4   DL0, TW, DL1  C     y = 687.96 to 729.54
R5   DL2, DL3      S     y = 275.94 to 317.52
===  ============  ====  ========================

The regions are made after global placement, because the global placer
diverged with them in place at the floorplan. Each member is then moved to
the point of its region nearest its macro pins, and detailed placement keeps
it inside.

8.2 Pins
--------

The pins are placed on the edges below, next to the units that use them.
Signal pins are on Metal3 on the west edge and on Metal4 on the north and
south edges. Release 1.1 placed them in regions by interface, and release
1.3 places every signal pin at the position of that layout, which the pin
map gives, so that it replaces release 1.2 in the chip floorplan. The
positions are given in gourdon-cpd Integration, section 3.

=====  ================================================================================================
edge   pins
=====  ================================================================================================
west   ``us_*`` beside band N, ``core_clk`` and ``core_rst_n`` beside band C, ``dsa_*`` and ``dsb_*``
       beside band S and the logic area of R5
north  ``prof_*``, ``ring_*``, ``ring_clk`` and ``ring_rst_n`` in the window of R1, supply taps
south  ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en`` and ``scan_en`` below the middle of
       the logic area of R5, ``scan_in[i]`` and ``scan_out[i]`` in one slice per chain with chain 0
       farthest west, supply taps
east   none
=====  ================================================================================================

8.3 Clocking
------------

The core clock tree drives the three logic bands. The macro clock pins hang on
a branch of that tree that arrives about 0.65 ns ahead of the flip-flops that
capture the macro outputs, because the macro read path cannot close at 7.5 ns
without it (section 10.3). The macro clock pins are kept out of the tree
builder. Once the tree is built each macro gets a branch of its own that
leaves the trunk ahead of the band buffers: a feed buffer
(``sg13g2_buf_16``) beside the driver of an early trunk net, the long wire,
a repeater (``sg13g2_buf_16``) halfway along any wire over 1 mm, and
``sg13g2_buf_8`` pads beside the macro ahead of its clock buffer. The pads
are fitted on the estimate for the lead on the register mean, and the
branch's wire runs through the channels, never around a macro stack. Of the
trunk nets early enough, the branch takes the one from which its path parts
latest from the path to the flip-flops behind the macro's read gate, which
keeps the derate of section 8.4 low, and each trunk net takes two feeds at
most. In route-10, four macro buffers hung straight on one net of the
middle band's tree added 1,800 um of wire to it, and that half of the band
routed 0.16 ns later than its estimate.
The ``ring_clk`` tree serves the ring node in band
N, and the ``tck`` tree serves the TAP in band S. In the test modes the three
trees are driven by the tester at once, and shift hold between them is
repaired at both corners.

Each logic band is built as a tree of its own below one buffer per band, so
that no leaf net of a band is driven from the far side of a macro row. Only
nets of 64 sinks or more that a clock port or a buffer drives are split so. A
clock gate's net keeps one tree, since band buffers behind a gate add levels
that the tree builder then adds to every other branch as delay. After the
tree is built, a buffer that drives more than eight loads (the kit's fanout
limit, which the tree builder exceeds at the roots of some gated trees) gets
twins beside it that share its loads. The tree builder places the buffers of
a gated tree where its sub-regions centre and legalizes them off the SRAMs,
so the tree of a bank whose registers lie on both sides of a macro stack
stood in the channel between, and its leaf buffers drove their registers over
up to 1,160 um of wire across an SRAM (route-14: 80 register clock pins at
0.15 to 0.26 ns of slew). A buffer whose loads are all registers and that
stands more than 100 um from their centre is therefore moved to that centre,
and the long wire then feeds one buffer input instead of the register pins.
Each band buffer is then sized to its load, registers and leaf buffers that
arrive far from the median are moved onto nearby nets of the same tree, and
a buffer that these moves leave without a load is removed with its net.

The buffers are chosen from their loads. The tree builder takes
``sg13g2_buf_8`` leaves, each driving at most eight flip-flop clock pins
(23.5 fF) and about 50 um of wire, ``sg13g2_buf_8`` or ``sg13g2_buf_16`` for
its 300 um segments, and an ``sg13g2_buf_16`` root. It still takes
``sg13g2_buf_16`` for most levels and for its delay buffers, so once the tree
is built each buffer that drives registers or clock gates, and each delay
buffer, is given the smallest of ``sg13g2_buf_8`` and ``sg13g2_buf_16`` that
keeps the slew at its loads within 0.15 ns at the slow corner, and each band
buffer the smallest of ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``. The levels that drive buffers keep the builder's choice,
since an ``sg13g2_buf_8`` on a 300 um segment made the tree 0.3 ns later
(trial c8). Release 1.0 used ``sg13g2_buf_16`` throughout, whose own power and
input capacitance made most of the clock network's power (record power-2).
Trees built from ``sg13g2_buf_4`` and ``sg13g2_buf_8`` spread the registers of
one band tree over 0.58 ns (trial c3).

Clock nets are routed on Metal3 to Metal5, and the tree builder and the
placement estimates take their wires at the resistance and capacitance
extracted on those layers for the clock nets of route-7: 0.57 ohm/um and
0.186 fF/um across, 0.63 ohm/um and 0.147 fF/um upright, at the slow corner.
The platform's single clock wire figure (2.49 ohm/um) is a Metal2 value, with
which the estimate at the clock-tree stage put route-7's registers 0.17 to
0.91 ns later than routing did, and the tree builder padded short branches
to match long ones that were in fact fast. With the extracted figures
(trial c1, same placement) routing put the registers 0.05 ns earlier to
0.29 ns later than estimated, about 0.14 ns of it common to all of them in
the trunk from the pin.

After the sinks are moved and the macro branches built, the register groups
below the band buffers and clock gates are centred on the estimate, as
described below for the routed tree, in four passes that each estimate the
tree anew. The centre is set by the first pass, and the later passes change
only the pad count on the tap taken. A leaf buffer whose registers arrive
well before the rest of its group takes pads up to the group's median, and a
late group that no tap of its band within 400 um serves takes a feed from an
earlier trunk net, built like a macro branch. The macro branches' pads are
then fitted again on the new register mean. On trial h1's placement this
gave 0.310 ns of register skew and SRAM leads of 0.585 to 0.666 ns on the
estimate, against 0.410 ns and 0.358 to 0.715 ns before, with at most
0.143 ns of derate on a read path (DL3, section 10.3). The remaining error
and spread are balanced again on the routed database. In each of the first three repair rounds the
registers of ``core_clk`` are grouped by the band buffer or clock gate above
them, each group's arrival range is measured on the extracted routing, and
each root is moved to another net of the trunk above it, within its own
gating, within its logic band and within 400 um of the net's driver, and
padded with ``sg13g2_buf_8`` cells, so that the ranges share one centre.
A group on a feed keeps its long wire, and only its pads change.
Beside the root a pad of ``sg13g2_buf_8`` is as fast as one of
``sg13g2_buf_16`` (0.124 against 0.123 ns into its own input at the slow
corner) for half the input capacitance; release 1.0 and the release 1.1 runs
up to route-14 used ``sg13g2_buf_16`` pads, 52 of which drew 1.03 mW of the
correlation run's clock power in route-13r's first round.
Clock nets cannot cross the SRAM rows upright, so a wire across a macro
stack runs around it, and moves over such wires were misread by up to
0.4 ns once routed, also because a clock gate's delay follows the slew at
its input (route-10, route-11). A root that the tree builder fed from
across a stack keeps that net and is only padded anew on the routed
tree. A move is estimated at 0.100 ns a pad and 0.04 ns plus
0.08 ns per mm for a new connection, and a group within 0.04 ns of the
centre keeps its tap. No root is moved onto the output of a clock gate,
whose small drive would slow the gate's whole tree. The SRAM branches are
then moved for a lead of 0.65 ns
on the new register mean. A branch that moves to another tap net goes
through a pad placed beside that net's driver, an ``sg13g2_buf_16`` since it
drives the long wire, so that the net gains only a short connection and its
other loads keep their arrival. The fourth round
moves no register group, so that its hold repair reads routed register
clock arrivals. It only moves an SRAM branch that leads by less than
0.57 ns, and only earlier, which widens the hold margin at that macro's
inputs. A fifth round mends what the moves within 400 um cannot. A group
whose latest register lies more than 0.37 ns after the earliest register of
the clock takes a feed from an earlier net of its trunk, and the flip-flops
that still miss setup take ``sg13g2_buf_8`` pads at their clock pins, as
many as the paths they launch can spare (less 0.10 ns) and never past
0.34 ns after the earliest register.

8.4 Clock tree targets
----------------------

The trees are judged in mode ``func`` at the slow corner with extracted
parasitics. The targets below hold for every clock, and the lead applies to
the 28 SRAM clock pins (``A_CLK`` and ``A_BIST_CLK`` of the 14 macros) on
``core_clk``.

=================  ===============  ===================================================
figure             target           measured as
=================  ===============  ===================================================
register skew      at most 0.40 ns  latest less earliest register clock pin
insertion delay    at most 2.70 ns  latest register clock pin after the edge at the port
SRAM clock lead    0.55 to 0.75 ns  register mean less each SRAM clock pin
=================  ===============  ===================================================

Ports are budgeted from the register nearest the mean arrival of the tree, so
insertion delay costs no port budget. It costs on-chip variation instead: the
5% late derate on the launch clock path and the 5% early derate on the capture
path add 0.1 ns for each nanosecond of tree below the point where the two
paths part. The macro read path allows 0.20 ns for this derate (section
10.3), which covers 2.0 ns of tree below that point. Every path shares the
trunk from the ``core_clk`` pin on the west edge to the first branch near the
middle of the core, which took 0.67 ns at the slow corner in route-4 eco2
(sign-off parasitics), so the latest register clock pin may arrive 2.7 ns
after the clock edge at the port.

The lead of 0.65 ns is the early branch of section 10.3. The skew target is
what a tree of about 3,600 registers in this core should reach, and it can
place a capturing flip-flop up to 0.40 ns before the register mean. The
lower bound of the lead is set so that even then the flip-flop clocks 0.15 ns
after its SRAM, which covers the 0.09 ns that the read path lacks without the
branch and leaves 0.06 ns for the wire from the pins. The upper bound keeps
more than 0.9 ns for the address, data and enable paths into the macros,
which are launched near the register mean and captured at the SRAM clock pin.

The figures of the final trees come from the final run. A clock tree trial on
the route-4 placement, measured with placement parasitics and the flow's scaled
wire capacitance (an estimate), put the ``core_clk`` registers at 2.39 to
3.09 ns (0.70 ns of skew, mean 2.63 ns) with the band trees and the moved
sinks, against 2.92 to 3.70 ns (0.78 ns, mean 3.26 ns) with the former
settings. It left the SRAM clock pins 0.09 to 0.46 ns ahead of the register
mean, so the trial met none of the three targets.

The routed trees of run route-16 (release 1.1), measured in the final checks
with sign-off's parasitics, are listed below. Every clock meets its targets.

============  ===================  ==============  ====================
clock         register insertion   register skew   SRAM clock lead
============  ===================  ==============  ====================
``core_clk``  2.084 to 2.444 ns    0.360 ns        0.262 to 0.371 ns
``ring_clk``  1.005 to 1.087 ns    0.082 ns        \-
``tck``       0.512 to 0.579 ns    0.068 ns        \-
============  ===================  ==============  ====================

In release 1.0 (run route-7) ``core_clk`` reached 1.945 to 2.270 ns with
0.325 ns of skew, on a tree of ``sg13g2_buf_16`` buffers.

At 7.5 ns, run a3s (attempt 3 with its skew round, not a release) put the
``core_clk`` registers at 2.142 to 2.509 ns (0.367 ns of skew) and the SRAM
clock pins 0.602 to 0.716 ns ahead of the register mean, within all three
targets. Attempt 2, whose SRAM branches took the nearest tap of the built
tree, reached 0.480 ns of skew and leads of 0.184 to 0.693 ns.

On route-5-eco, before the balance on the routed tree, ``core_clk`` had
0.889 ns of skew and SRAM leads of 0.180 to 0.551 ns.

8.5 Spare cells
---------------

Spare cells are placed in clusters across every logic area, so that a later
change can be made in the metal layers alone. Each cluster holds the cells
below, with every input tied low and every output open.

======================  =====  ==========================================
cell                    count  use
======================  =====  ==========================================
``sg13g2_inv_2``        4      inverter
``sg13g2_nand2_2``      4      two-input NAND
``sg13g2_nor2_2``       4      two-input NOR
``sg13g2_mux2_1``       2      two-input multiplexer
``sg13g2_buf_2``        2      buffer
``sg13g2_sdfrbpq_1``    2      scan flip-flop of the kind the design uses
``sg13g2_tielo``        5      ties of at most eight inputs each
======================  =====  ==========================================

The spare gates come to 1% of the logic cells, which are all standard cells
at global placement except the ties. The placement of route-7 has 49,414 of
them, which gives 28 clusters of 18 gates (504 gates and 644 cells with the
ties). The logic areas are found from the macros. They are the bands N, C and
S and every gap of at least 250 um that runs through a whole stack of macro
rows, that is, the window in R1, the channels through R2 and R3 and through
R4, and the logic area west of DL2 in R5. Each area gets clusters in
proportion to its logic cells, and at least one, spread evenly over it. The
clusters for the placement of route-7 are listed below.

=========================  ===========  ========  =====================
area                       logic cells  clusters  cluster centres, y (um)
=========================  ===========  ========  =====================
window in R1               1,029        1         1,612.9
band N                     11,562       7         1,402.1
channel through R2 and R3  12,865       7         997.2 and 1,190.4
band C                     9,580        5         789.0
channel through R4         2,135        1         581.9
band S                     8,173        5         374.7
logic area west of DL2     3,951        2         167.5
=========================  ===========  ========  =====================

The spares are created after scan stitching, so none is on a chain, and
detailed placement legalizes them. The spare flip-flops are held in reset by
their tied reset input. Their clock pins are on ``core_clk`` and join the
tree of their band, because the timer counts a flip-flop with a tied clock as
an unclocked register, which the sign-off constraint check does not accept.
The spare gates, their ties and the tie nets are marked dont_touch, so that
no repair sizes or removes them. The flip-flops are not marked, because the
tree builder must rewire their clock pins. Each spare is named after its area,
cluster and function (``spare_band_C_3_nand2_2``), and the spare cell list
gives every spare with its place and whether it is still free.

9. Power grid
=============

The block has one supply domain with the rails VDD and VSS. The grid uses
Metal1 rails along the cell rows, vertical TopMetal1 straps over the whole
core and horizontal Metal5 straps over the macros, with a core ring on
Metal5 and TopMetal1. TopMetal2 is left to the chip. The shapes of each rail
are listed below.

=========  ===========================================  ==========  ==========
layer      shapes                                       width (um)  pitch (um)
=========  ===========================================  ==========  ==========
Metal1     rails along every cell row                   0.44        3.78
Metal5     horizontal straps across every macro         2.0         12
TopMetal1  vertical straps, 44 of VSS and 43 of VDD     16.0        60
Metal5     north and south sides of the ring            30.0
TopMetal1  west and east sides of the ring              30.0
=========  ===========================================  ==========  ==========

The TopMetal1 straps of VSS are centred at x = 90.08 + 60 k um and those of
VDD 30 um further east. The Metal5 straps cross the upright Metal4 supply
pins of the macros (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join them to the
TopMetal1 straps. They stay off the logic bands, where they would run beside
the Metal1 rails, reach no cell and block the rails' via stacks. The rails
reach the TopMetal1 straps through stacks four cuts wide, because a stack as
wide as the strap closes Metal2 and Metal4 under it at every rail. The ring
is 3 um from the core, VSS inside and VDD outside with 3 um between them.

Each rail is fed from five taps in all on the north and south edges, which
is the stricter reading of the requirement. The taps are set at sixths of
the die width and alternate between the rails along each edge, so that no
strap is more than a sixth of the width from a tap of its net. Each tap is a
TopMetal1 block pin that extends the strap of its net nearest that point to
the die edge. The taps are listed below.

=====  ==========================  ==========================
net    north edge, x (um)          south edge, x (um)
=====  ==========================  ==========================
VDD    480.08, 1,380.08, 2,280.08  900.08, 1,860.08
VSS    930.08, 1,830.08            450.08, 1,350.08, 2,310.08
=====  ==========================  ==========================

The ring's north and south sides are on Metal5, so a tap crosses the ring of
the other rail on TopMetal1 without a short. The VSS taps cross the VDD ring
and are 38.82 um deep, and the VDD taps are 5.82 um deep. With only five taps
a rail, the ring and the straps are made wide, so that the ring spreads the
current of each tap sideways to the straps. The IR-drop budget is derived in
section 10.5.

The decap cells that the block needs are derived in section 10.8. They
are placed in the last repair round in place of fill, beside the clock
drivers and in the densest logic of each band.

10. Sizes and margins
=====================

The cycle budget of a block period is derived in section 6.2. The other main
sizes and margins are derived below.

10.1 Area and outline
---------------------

The macro area follows from the kit macros in section 5.1.

========  =====  ==========  ===========
macro     count  area (um2)  total (um2)
========  =====  ==========  ===========
512 x 64  7      150,102     1,050,717
512 x 32  6      79,720      478,319
256 x 32  1      49,488      49,488
total     14                 1,578,525
========  =====  ==========  ===========

The cells take an estimated 0.59 mm2 (31,000 cells at about 19 um2 each,
estimate). At 56% utilization the core is (1.58 + 0.59) / 0.56 = 3.87 mm2, and
at 1.6 to 1 this is 2,489 by 1,556 um. The cells then fill about 26% of the
area outside the macros, which leaves room for the buffers and scan routing in
the channels.

At RTL freeze the routed standard cells took 822,045 um2 (fill excluded,
antenna diodes, hold buffers and the clock trees included). At 56%
utilization the core is then (1.579 + 0.822) / 0.56 = 4.287 mm2, which at 1.6
to 1 is 2,618.9 by 1,636.8 um, and with the supply-ring margins the die is
2,759.1 by 1,780.5 um (4.912 mm2). The first layout kept the die of the
estimate, 2,660.16 by 1,716.12 um, where the cells filled 60.6% of the core.
The layout now has that outline on the placement grid, a core of 2,618.88 by
1,636.74 um in a die of 2,759.04 by 1,780.38 um (4.912 mm2). At placement the
cells fill 53.6% of it, and the clock trees, hold buffers and repairs bring
the routed design to the target.

The supply ring takes 3 + 30 + 3 + 30 = 66 um outside the core on each side
(section 9). The margins are rounded up to the placement grid, 146 sites of
0.48 um (70.08 um) on the west and east and 19 cell rows of 3.78 um (71.82
um) on the south and north. The 5.82 um left beyond the ring on the north
and south edges holds the outer end of the taps.

10.2 Rows and channel
---------------------

The widths of the macro rows are checked below against the core width of
2,618.88 um. Each gap must be at least 250 um wide where it is a channel
between two bands.

===  ===================  ===========  ========  ============================================
row  macros               macros (um)  gap (um)  use of the gap
===  ===================  ===========  ========  ============================================
R1   2 x 784.48           1,568.96     1,049.92  window for the north pins
R2   784.48 + 2 x 416.64  1,617.76     1,001.12  channel between bands N and C, with R3
R3   4 x 416.64           1,666.56     952.32    channel between bands N and C
R4   2 x 784.48 + 416.64  1,985.60     633.28    channel between bands C and S
R5   2 x 784.48           1,568.96     1,049.92  logic area of band S, TAP and scan pins below
===  ===================  ===========  ========  ============================================

The channel through R2 and R3 is as wide as the narrower gap, 952.32 um. R5
stands on the south edge with band S to its north, so no signal needs to
cross it. The narrowest channel, through R4, offers 1,319 vertical tracks on
each of Metal2 and Metal4 (0.48 um pitch) for the buses between bands C and
S.

The heights are derived below from the core height of 1,636.74 um. Bands S
and C get a third of what the rows leave, rounded down to whole cell rows,
and band N takes the rest.

===================================  ===========================  ===========
item                                 derivation                   height (um)
===================================  ===========================  ===========
five macro rows                      5 x 191.34                   956.70
cell row between R2 and R3           1 x 3.78                     3.78
bands S and C, each                  59 x 3.78, from 680.04 / 3   223.02
band N                               1,636.74 - 960.48 - 446.04   230.22
===================================  ===========================  ===========

Each band loses 10 um to the halo on each side that faces a macro row, so
bands S and C offer 203 um of cell rows and band N 210 um.

10.3 Macro read path
--------------------

The macro read path, from the macro clock pin to the flip-flop at the macro
outputs, is the tightest path of the memories. Its budget at the slow corner
is derived below for the 7.5 ns clock.

=====================================  =====
item                                   ns
=====================================  =====
clock period                           7.50
uncertainty                            -0.25
macro clock to output, with 5% derate  -6.81
scan flip-flop setup                   -0.33
derate on the clock paths              -0.20
left for wire and real skew            -0.09
early macro clock branch               +0.65
left with the early branch             0.56
=====================================  =====

The clock-to-output time is taken from the kit timing model at the slow corner
(6.48 ns at the load of one flip-flop beside the pins) and the setup time from
the scan flip-flop ``sg13g2_sdfrbpq_1`` at the slow corner. At 8.333 ns the
same path left 0.74 ns without the early branch, so a lead of 0.30 ns was
enough there. At 7.5 ns the path cannot close without the branch, and the lead
is taken as 0.65 ns (section 8.4).

The lead is bounded from above by the paths that the early branch shortens.
The address, data and enable paths into the macros are launched near the
register mean and captured at the SRAM clock pin. In route-18, read at
7.5 ns with its lead of about 0.3 ns, the tightest of them (the BIST enable
into ACC1 and the write mask of DL1) had 1.38 ns of slack and the addresses
2.66 ns, so a lead of 0.75 ns leaves them more than 0.9 ns, once each
wrapper drives its own macro's enables (section 10.9). The macro inputs
need up to 0.83 ns of hold at the slow corner and 0.33 ns at the fast
corner, and the lead adds to that margin, at the fast corner by about 0.43
times its slow-corner value. The read data have hold against the flip-flop at the pins, where
the macro's clock to output at the fast corner (about 2.3 ns) exceeds the lead
many times over.

10.4 Delay-line reach
---------------------

The window of block b + 1 starts OFFSET samples before the first instant of
block b + 1, and it must still be in the delay line when phase C reads it.
Until the end of the period at most 512 further samples are written, so the
oldest sample needed must lie within the newest 4,096 - 1,024 = 3,072 samples.
OFFSET is therefore limited to 3,072 samples (600 us).

10.5 IR drop
------------

Static IR drop must stay within 2% per rail at 1.25 times the power of the
heavier workload, a full correlation run or an all-macro BIST, decided by
measurement. Drop is linear in current, so this is 2% / 1.25 = 1.6% at the
workload power, 19.2 mV of 1.20 V. The block is signed off against 1.6% with
ideal supplies at its ten taps.

On a chip the drop of the chip grid up to the taps adds to the block's drop,
so the budget is shared between the levels. The block takes half of it,
0.8% at the workload (9.6 mV, or 1.0% at 1.25 times), and leaves the other
half to the chip. Its measured drop and the tap currents are given in
gourdon-cpd Integration, section 4.

10.6 Hold buffers
-----------------

Hold buffers must stay under 10% of the cell area, about 0.059 mm2 at the
estimated cell area.

10.7 Cells by unit
------------------

The planned size of about 31,000 placed cells was an estimate made before
the first synthesis. ``BUTTERFLIES`` is 1, the smallest value that the RTL
accepts, so no setting makes the design smaller. The synthesized cells and
their area are listed below by unit, to show where the cells go. The 14
macros are not counted.

The table was made by ``scripts/cell_table.py``. It synthesizes the RTL
files of the design with the hierarchy kept (yosys ``synth -top
cpd_locator``, then ``dfflibmap``, ``abc`` and ``stat`` against the kit's
slow standard-cell library at 1.08 V and 125 C). It then counts the cells
below each instance of the top module, with the FFT engine split into its
own instances. The mapping is generic and differs from the flow's. It uses
plain flip-flops without scan, adds no buffers or ties, and maps with the
default script of ABC.

.. Generated by scripts/cell_table.py (yosys: synth -top cpd_locator, dfflibmap, abc and stat
   against sg13g2_stdcell_slow_1p08V_125C, hierarchy kept, BUTTERFLIES = 1). Do not edit.

======================================================  ========================  ======  ==========  ==========  =============
instances                                               module                    cells   flip-flops  area (um2)  share of area
======================================================  ========================  ======  ==========  ==========  =============
engine.accumulator                                      ``cpd_accumulator``       8,778   651         115,972     23.1%
engine.butterfly                                        ``cpd_butterfly``         8,756   479         108,325     21.6%
reference_gen                                           ``cpd_reference_gen``     7,328   348         88,615      17.7%
engine.readout                                          ``cpd_readout``           1,800   271         34,624      6.9%
acc0, acc1, dl0, dl1, dl2, dl3, ub                      ``cpd_sram_512x64``       1,015   476         28,653      5.7%
register_file                                           ``cpd_register_file``     1,100   248         21,365      4.3%
engine.ports                                            ``cpd_engine_ports``      669     265         18,856      3.8%
scheduler                                               ``cpd_scheduler``         812     172         15,117      3.0%
engine (own logic)                                      ``cpd_engine``            903     99          13,312      2.7%
cr0, cr1, wb0, wb1, wb2, wb3                            ``cpd_sram_512x32``       474     216         13,216      2.6%
engine.sequencer                                        ``cpd_engine_sequencer``  450     122         9,141       1.8%
ring_node                                               ``cpd_ring_node``         359     110         8,482       1.7%
sample_store                                            ``cpd_sample_store``      281     108         7,573       1.5%
sample_align                                            ``cpd_sample_align``      218     103         6,964       1.4%
tap                                                     ``cpd_tap``               241     65          4,677       0.9%
bist                                                    ``cpd_bist``              263     52          4,489       0.9%
tw                                                      ``cpd_sram_256x32``       79      36          2,203       0.4%
core_reset_ring_sync, core_reset_sync, ring_reset_sync  ``cpd_reset_sync``        9       6           321         0.1%
top level (own logic)                                   ``cpd_locator``           5       0           56          0.0%
engine.datapath_gate                                    ``cpd_clock_gate``        1       0           31          0.0%
total                                                                             33,541  3,827       501,991     100.0%
======================================================  ========================  ======  ==========  ==========  =============

The generic count of 33,541 cells is 8% above the planned 31,000. The
flow's synthesis, which maps the adders for speed, gave 42,530 cells without
buffers and ties in run route-4 (42,523 in route-5), 37% above the plan,
and the routed design of run route-5-eco has 60,669 cells with the clock
trees, the repair and hold buffers and the antenna diodes. The accumulator and the butterfly, each
with its complex multipliers, take 45% of the generic area, and the
reference generator with its product multipliers and CORDIC another 18%.
The planned size is therefore corrected to about 42,500 synthesized and
61,000 placed cells. The outline of section 10.1 already rests on the
measured cell area, so it does not change.

10.8 Decoupling capacitance
---------------------------

The clock network switches all of its capacitance at every edge, within the
insertion spread of the tree, so it sets the decoupling. It draws 15 to 22 mW
at the typical corner. At 22 mW it switches C = P / (V\ :sup:`2` f) =
22 mW / (1.44 V\ :sup:`2` x 120 MHz) = 127 pF. To hold the rails within 10%
of VDD at an edge by charge sharing, 127 pF x (1 / 0.1 - 1) = 1.15 nF must lie
between them near the switching cells. The routed design of route-7 has
0.63 nF of extracted wire capacitance, mostly on nets that are idle at the
edge, and about 0.5 nF of it is counted. The decap cells supply the other
0.65 nF. In the correlation run of route-7 the clock network drew 18.4 mW
and the sequential cells 15.8 mW, mostly at their clock pins, so the budget
is shared in that ratio. 350 pF are placed within 40 um of the clock
drivers, in proportion to the capacitance of each clock net (its routed
length at 0.19 fF/um and about 3 fF for each load pin), and 300 pF among
the registers, shared by register count between the three logic bands and
placed in each band's densest 40 um squares first.

The capacitance of a decap cell is that of its gates, since the Liberty gives
none. The table below gives it from the gate area in the kit's netlist and
the oxide of its transistor models (TOXO 2.24 nm for NMOS and 1.97 nm for
PMOS, relative permittivity 3.9), and as simulated with the same models in
ngspice at 1.2 V and the typical corner. The simulated value is lower because
of poly depletion and the depth of the inversion charge, and it is the one
used.

==================  ====================  ==========  ==============
cell                gate area (um2)       oxide (fF)  simulated (fF)
==================  ====================  ==========  ==============
``sg13g2_decap_4``  0.42 NMOS, 1.00 PMOS  24.0        17.9
``sg13g2_decap_8``  0.84 NMOS, 2.00 PMOS  48.0        35.5
==================  ====================  ==========  ==============

The decaps go in after the last repair round, in place of fill. A decap's
Metal1 covers most of the cell, so a fill site is used only where no routed
signal Metal1 or Via1 lies within 0.30 um of the cell's inside, the
wide-metal spacing of Metal1 (0.22 um) with some margin. Decaps take at
most half of the fill sites of any 40 um square. Placed before the route
instead (run route-8: 629.9 pF in 228,442 um2), they left the pins of 82
antenna diodes without an access point in the first repair round
(DRT-1231), and the cause was not found. In run route-16 (release 1.1) the
last round placed 16,941 ``sg13g2_decap_8`` and 3,455 ``sg13g2_decap_4``
cells, 663.3 pF between VDD and VSS in 240,239 um2.

10.9 Timing by path class at 7.5 ns
-----------------------------------

Release 1.1 closed at 8.333 ns with a worst setup slack of +0.429 ns. The
table below gives the worst path of each class in route-18's final database
with sign-off's parasitics at the slow corner in mode ``func``, timed at
8.333 ns and again at 7.5 ns, and the same class after synthesis, placement,
the clock tree and its setup repair at 7.5 ns (trial p1, estimated
parasitics, release 1.2's RTL and flow with only the period changed). Every
path of ``core_clk`` loses 0.833 ns at the shorter period, and the port
budgets are fixed in ns, so the port paths lose as much.

==========================================  ================================================  =======  =======  =======  ==========================
class                                       worst path in route-18                            8.333    7.5      p1       fix
==========================================  ================================================  =======  =======  =======  ==========================
macro read into its capture flip-flop       ``u_ub`` ``A_DOUT[20]`` to ``u_ub.rdata[20]``     +0.982   +0.149   +0.192   SRAM clock lead 0.65 ns
flip-flop into macro address                ``bist_addr[6]`` to CR0 ``A_BIST_ADDR[6]``        +3.497   +2.664   > +1.0   none
flip-flop into macro data and masks         ``dl_mask_high`` to DL1 ``A_BM[56]``              +2.211   +1.378   +0.460   none
flip-flop into macro enables                ``bist_en`` to ACC1 ``A_BIST_MEN``                +2.209   +1.376   +0.305   one flop per wrapper
butterfly multiplier, first stage           ``diff_real[5]`` to ``real_sin_low[25]``          +0.429   -0.404   -0.332   Booth multipliers
butterfly multiplier, second stage          ``real_sin_high`` to ``product_imag[31]``         +0.763   -0.070   +0.095   none
accumulator multiplier, first stage         ``reference_real`` to ``imag_real_high``          +0.601   -0.232   -0.049   Booth multipliers
accumulator multiplier, second stage        ``imag_imag_high`` to ``product_real``            +1.027   +0.194   +0.246   none
reference generator multiplier, first       ``vector_re`` to ``lane0_high``                   +0.812   -0.021   +0.109   Booth multipliers
reference generator sum and rounding        ``lane0_low`` to ``vector_im[7]``                 +0.572   -0.261   -0.531   one carry-save sum
reference generator CORDIC step             ``iteration`` to ``vector_im[18]``                +0.850   +0.017   -0.560   one carry-save step
accumulate                                  ``tag_bin`` to ``acc_wdata[11]``                  +0.736   -0.097   +0.159   none
butterfly control                           ``pass[3]`` to ``sum_imag[16]``                   +0.737   -0.096   +0.172   none
bank address generation                     ``pass`` to ``cr_addr``                           +1.812   +0.979   +0.787   none
scheduler control                           ``work_out_shift`` to readout ``scaled_b``        +0.999   +0.166   +0.139   none
BIST compare                                ``bist_expect_bit`` to ``u_cr0.bist_fail``        +0.837   +0.004   +0.183   none
sample inputs, 3.0 ns                       ``us_tvalid`` to the sample clock gate            +1.773   +0.940   +0.592   none
``prof_tready``, 4.2 ns                     ``prof_tready`` to ``prof_tdata[4]``              +0.646   -0.187   +0.126   none
``prof_tready`` into a clock gate enable    ``prof_tready`` to the readout's issue gate       +1.620   +0.787   +0.342   kept off the gate
profile outputs, 4.2 ns                     ``prof_tdata[10]`` to its port                    +2.535   +1.702   > +1.0   none
register file                               ``state[2]`` to ``errors[7]``                     +1.224   +0.391   > +1.0   none
ring request into the register file         ``req_addr[9]`` to ``ack_rdata[14]``              +1.239   +0.406   +0.730   none
``scan_en`` in the flow's constraints       ``scan_en`` to the scan enables of core flops     \-       \-       +0.097   test-period bound
==========================================  ================================================  =======  =======  =======  ==========================

Most classes that miss in route-18's database close once synthesis and repair
aim at 7.5 ns, since release 1.1's repair stopped at its own margin. The
causes that remain are listed below with their fixes. Up to release 1.2's
RTL none added a register on a data path or a cycle; release 1.3 adds one
stage to the reference generator's rounding and one to the accumulator's
multipliers.

* Logic depth in the multipliers' first stage. The shift-and-add array of a
  product by a 9-bit half operand takes about 20 cells in series (route-18's
  worst path has 24, with a scan flip-flop of the smallest drive on a fanout
  of 8 at its start). Synthesis now maps every multiplier with Booth
  recoding (Yosys ``booth``), which halves the partial products. The same
  RTL and the same registers are kept.
* Two carry chains in series in the reference generator's rounding. Each
  lane's product was first summed from its two partial products and then
  inverted and added to the other lane. The inversion is now applied to the
  partial products, so the four products and the bias form one carry-save
  sum with a single carry chain. A SAT miter of the old and new expressions
  in Yosys proves them equal for all inputs, and fails on a changed bias.
  The gain step, which rounds each component from its own lane, no longer
  runs through that sum: the real part takes a sum of lane 0 of its own, as
  the imaginary part already did, so the step's control no longer gates the
  lane 1 terms, the bias and the shift ahead of the carry chain (trial p5:
  -1.001 ns from ``gain_round`` at the clock tree). ABC proves the new
  rounding equal to the old one whenever no product is negated in the gain
  step, which the step decodes ensure, and fails on a changed bias.
  These rewrites still left the rounding at -0.60 ns after the tree's repair
  in trial p6, within 0.5 ns of p4 and p5 on nearly the same RTL, with
  ``negate`` driving 78 inversions ahead of the sum and the saturation and
  the vector's select behind it. Release 1.3 gives the sum a cycle of its
  own. The step after each multiply sums the four products and the bias, or
  the gain step's two lane sums, into registers of the 24 bits that rounding
  keeps, and the step after that saturates and writes the vector. Each of the
  five rounded components so takes one step more, and the sequence 19 cycles
  in place of 16 (section 4.2).

* Two CORDIC iterations in series in one step, each a variable shift and a
  21-bit carry chain. The odd iteration's shift of the even one's result is
  replaced by the sum of the shifted register values plus the carry out of
  the bits shifted away, and its ones' complement moves onto those terms, so
  each component of the step is one carry-save sum of shifted register
  values. The two forms are equal while the middle values fit in 21 bits,
  which every reachable vector does: a product enters the CORDIC with
  components of at most 2^17 and leaves it at most 1.65 times larger. A
  miter of the old and new step, with every input free and both components
  within 2^19, was proved unsatisfiable by ABC (``iprove``, 24 minutes),
  and the same miter with one carry dropped is satisfied at once. 40
  million random vectors in Verilator gave no mismatch either.
  Release 1.3 keeps that sum and takes two more levels out of the step.
  Each shifter is selected by one-hot flip-flops of its own (eight kept sets
  of seven, behind the multiplier gate), which spares the shifters the buffer
  tree of one shared iteration count (0.7 ns in trial p6). Each component is
  summed twice, for both values of the carry from the low bits, and that
  carry then selects one sum, so its 14-bit chain runs beside the main chain
  and no longer ahead of it. Synthesis of a miter of the two step forms (all
  inputs free, iterations 0 to 6) reduces its output to a constant 0, and the
  same miter with the carries crossed is satisfied at once. Because the
  carry-save form holds only within the reachable range, an assertion in the
  RTL checks at every CORDIC step of every bench run that both components lie
  within 2^19, and ``scripts/cordic_range_selftest.sh`` shows it firing on a
  copy of the RTL whose final product is scaled by 16 in place of 4.

* Logic depth in the accumulator's first multiplier stage, a 16 x 8 or
  16 x 9 product of the upstream and reference components, which read
  -0.645 ns after the tree's repair in trial p6 (-0.026 ns in p4). Its
  products now take two stages: four 16 x 5 products of each reference
  component's nibbles (the top nibble signed), then each pair summed into
  the high and low partial products of before. The pipeline takes nine
  stages, the ACC read moves to stage 6 so that it stays an odd distance from
  the write at stage 9, and phase B drains in 13 cycles (section 6.2).

* The fourteen macro wrappers hold the same BIST enable pipeline, which flat
  synthesis merged into one set of flip-flops in ``u_cr1``, so one flip-flop
  drove the enables of every macro across the die. With the SRAM clock
  leading by 0.65 ns, trial p3 read -1.385 ns at CR1's ``A_BIST_MEN`` before
  repair. The pipeline is now kept in each wrapper, beside its macro.
* ``prof_tready`` reached the enable of the readout's issue clock gate,
  through the end-of-stream term. The gate's clock pin arrives about 0.7 ns
  before the register mean from which the port budget counts, and trial p3
  read -0.241 ns there. A stream ends only after its last lag is issued, so
  the term is dropped from that gate's enable, and an assertion in the RTL
  checks that no issue falls in the cycle that ends a stream.
* The flow's constraints time ``scan_en`` into every core flip-flop against
  one core cycle from an input delay of 40% of it, which read -1.24 ns
  before repair in trial p3. The port changes only in the test modes, where
  sign-off times it against the 40 ns tester period, so the flow bounds
  these paths by the rest of that period (24 ns), as it already did at the
  SRAM enables.
* The macro read path, which the early SRAM clock branch covers
  (section 10.3).
* The BIST compare of each macro, from its 64 or 32 read-data flip-flops to
  its fail flag. Taken through routing at 7.5 ns, trial p4 placed DL1's
  fail flag 1,100 um away and its compare tree on the far side of the macro
  row, and two of the tree's nets routed around the row at 5.5 and 2.7
  times their span, which left -0.262 ns at sign-off. After global placement
  each wrapper's fail flag and BIST enable pipeline now join its SRAM's
  interface region (section 8.1), and the cells of the flag's input cone are
  moved to just beyond the region, above the middle of the read data.

The crossing from the ring request into the register file is bounded by one
core period (``constraints/crossings.sdc``), which shrinks with the period.
It reads +0.406 ns in route-18 at 7.5 ns and is left as it is. The butterfly
keeps its read-to-write latency of 8 cycles. The reference generator's
sequence of 19 cycles changes no schedule, since each instant is stored as
it leaves and the period counts from that write, and the accumulator's extra
stage adds one cycle to phase B, so the testbench's workload run at 7.5 ns
reads 11,483 cycles against 11,482 before. The port
paths keep the budgets of gourdon-cpd Interface, section 1.3, and
``prof_tready`` reaches only the data enables of the readout's output
register and queue.

With these fixes every class but one meets 7.5 ns after the repair rounds.
The exception was the butterfly's first multiplier stage, whose product of
``diff_real`` by the cosine's upper part missed by 0.636 ns after the skew
round (section 8.3). Routed layouts of the repaired RTL read it at
-1.903 ns, with 4.4 ns of its 9.1 ns data path in the product's 26-bit carry
chain, behind the Booth encoding and the compressor tree. The butterfly has
no cycle to spare, so stage 2 ends in carry-save form and the carry chain
is in stage 3, which already adds the products:

* Stage 2 reduces each pair of products that stage 3 adds (the real part's
  two upper products, its two lower products, and the same for the
  imaginary part) with one radix-4 Booth carry-save tree to a sum and a
  carry vector of 28 bits. Each Booth row holds its sign bit inverted, so
  the rows need no sign extension, and the sum of the ten rows' offsets
  (89,391,104 for each vector pair) is taken off in stage 3's rounding
  constant. The imaginary part's subtracted product takes the negated
  Booth digits of the sine.
* Stage 3 adds, for each part, the upper sum and carry shifted by 8, the
  lower sum and carry, and the constant in one carry-save sum with a single
  carry chain, as it did with the four products.

The results and the latency are unchanged. Synthesized alone at the slow
corner without wires, stage 2 reads +1.40 ns at 7.5 ns against -0.89 ns
with the products in stage 2, stage 3 +2.66 ns against +2.26 ns, and the
butterfly's cell area is 15% smaller. ``scripts/butterfly_check.sh``
compares the butterfly at its ports with a bit-exact reference of the
arithmetic of Interface, section 5.3, in Verilator: every reachable
difference (-65,535 to 65,535) against every upper cosine part in both
scale settings, the same for the imaginary difference against the sine
with no negation and with both negations, and 25 million random operand
sets in every setting, about 231 million results in all. The settings with
one negation get one million random pairs each in the sweep of the sine.
The reference is first compared with the model's transforms, and the
check's self-test shows it refusing a rounding constant one too large. The
next class, the accumulator's nibble products, read +0.023 ns before the
change.

11. Power
=========

The power figures of this section are sign-off's, at the typical corner, with
activity from a simulation of the final netlist without cell delays, so they
are estimates. Release 1.0 (run route-7-power) drew 51.39 mW in the
correlation run, of which the clock network drew 18.39 mW, more than the
sequential cells (15.76 mW). The all-macro BIST drew 111.89 mW (run route-7),
and stays the heavier workload. Release 1.1 has the targets below.

=====================================  ==============  ==============
figure                                 release 1.0     release 1.1
=====================================  ==============  ==============
correlation run                        51.39 mW        41.11 mW at most (20% less)
clock network, correlation run         18.39 mW        9.20 mW at most (half)
all-macro BIST                         111.89 mW       111.89 mW at most
=====================================  ==============  ==============

Two changes reach them. Most register banks of the core load only on an
enable, and in release 1.0 they were clocked in every cycle and held their
value through a multiplexer. In release 1.1 each such bank of at least 8
flip-flops is clocked through a clock gate of its own and loads on every edge
of its gated clock, so its hold multiplexer is gone. The synthesized netlist
has 54 clock gates with 3,295 of its 3,812 flip-flops behind them, against 5
gates and 1,510 flip-flops in release 1.0. The clock tree is built from
smaller buffers, chosen from their loads (section 8.3), where release 1.0 used
``sg13g2_buf_16`` throughout.

11.1 Budget
-----------

The budget of the correlation run is given below by unit, with the clock
network as a unit of its own. A unit's budget is its figure in release 1.0
less the estimated saving of its gated banks (section 11.6), and the clock
network's is its target. The units are those of section 4.1, each SRAM wrapper
with its macro, and the release 1.0 figures come from run route-7-power.

==============================================  ===========  ===========  ===========
unit                                            release 1.0  gating       budget
==============================================  ===========  ===========  ===========
reference generator, with the sample aligner    4.41 mW      0.61 mW      3.80 mW
delay line and upstream buffer, sample writes   2.64 mW      1.23 mW      1.41 mW
FFT engine, with WB0 to WB3 and TW              19.14 mW     0.90 mW      18.24 mW
accumulator, with CR0, CR1, ACC0 and ACC1       3.13 mW      1.00 mW      2.13 mW
readout                                         1.41 mW      0.45 mW      0.96 mW
scheduler                                       0.92 mW      0.40 mW      0.52 mW
ring node and register file                     1.14 mW      0.46 mW      0.68 mW
memory BIST and TAP                             0.20 mW      0.04 mW      0.16 mW
logic not assigned to a unit                    0.94 mW                   0.94 mW
clock network                                   17.45 mW                  8.73 mW
total                                           51.39 mW     5.09 mW      37.57 mW
==============================================  ===========  ===========  ===========

The clock network's row sums the cells that drive clock nets, which come to
17.45 mW where sign-off's clock group reads 18.39 mW, and its budget is half
of that sum, as the target is half of sign-off's figure. The difference is
the tree builder's 233 dummy loads, whose outputs drive no net and which
drew 0.94 mW in route-7-power. The budget leaves
3.5 mW below the target of the correlation run for the new gates' share of
the tree and for what the estimates miss.

11.2 Clock gates
----------------

Every gate is a ``cpd_clock_gate``, which holds the kit's latch-based gate
``sg13g2_slgcp_1``. The latch takes the enable while the clock is low, so an
enable must settle before the edge that it passes, as the data input of a
flip-flop must. The enable of a bank is the condition that selected its hold
multiplexer in release 1.0, and banks that load under one condition share one
gate.

A gate whose flip-flops have a reset value is also open while the core reset
is asserted. The reset clears those flip-flops without a clock, but a
two-state simulator that starts with the reset already low applies it only at
a clock edge, which the open gate then passes.

The read-data register of each macro wrapper is clocked only in the cycle
after a read of either port. A flag registered beside the macro enables opens
its gate, so no logic stands in front of the register (section 10.3). This
rests on the macro holding ``A_DOUT`` from one read to the next, as the kit's
model does. A write leaves ``A_DOUT`` unchanged, since the wrapper never
asserts ``A_REN`` with ``A_WEN``.

Three banks moved onto gates of release 1.0. The tag pipelines of the FFT
sequencer and of the accumulator run on the datapath clocks of their units,
which are open while the unit is active, and the last tag leaves before the
gate closes. The BIST fail bits run on the gated clock of the BIST command
registers, which is open only while the BIST runs.

11.3 Minimum width
------------------

A bank is gated when it has at least 8 flip-flops. The energies below are
taken from the kit's typical library (1.20 V, 25 C) at a clock slew of
0.17 ns, and each one includes the charge of the input pin.

==================================================  ==========
event                                               energy
==================================================  ==========
scan flip-flop clock pin, data unchanged, a cycle   25.4 fJ
clock gate clock pin, open or closed, a cycle       21.8 fJ
clock gate output, each cycle that it is open       14.7 fJ
clock gate enable, each change                      25.6 fJ
hold multiplexer select, each change, a bit         7.5 fJ
==================================================  ==========

A bank of n flip-flops that is clocked in a share a of the cycles saves
25.4 n (1 - a) fJ a cycle, and its gate costs 21.8 + 14.7 a fJ a cycle and its
enable changes. At the 50% activity of the busiest gated banks, 8 flip-flops
save 102 fJ a cycle against 42 fJ for the gate, and 4 flip-flops save only
51 fJ. The gate also needs a branch of the clock tree, which these figures
leave out, so a gate on fewer than 8 flip-flops saves little or nothing.

11.4 Activity and gated banks
-----------------------------

The activity of each bank is measured by ``scripts/register_activity.py``. It
runs the workload run of the testbench (the correlation run) on the RTL in
Verilator and counts, between the bench's ``FIGURE run_start_ns`` and
``run_end_ns``, the ``core_clk`` cycles in which each bank's load condition
holds, in which its value changes and in which its clock gate passes an edge.
That window holds 58,233 cycles, from the start command through the run and
its readout. In both releases every bank changes value in the same cycles,
except the readout's scaled average, which release 1.0 also loaded after the
first inverse pass, when nothing reads it.

The banks behind clock gates in release 1.1 are listed below, the two gates
kept from release 1.0 (lane products and the register file's reply) among
them. Release 1.3 keeps every gate. Its reference generator sums each product
in a step of its own and holds the sum and the CORDIC shift selects behind the
multiplier gate, which then opens for 19 of each instant's cycles in place
of 16. The readout's issue gate opens without the end-of-stream term, which
never coincides with an issue. ``scripts/gate_activity_check.py`` compares
every one of the 54 gates with the column of release 1.3, measured on its RTL
with the bench's core clock at 7.5 ns (shares are counted in cycles, so the
clock does not move them), and passes within 0.1 points. Loads is the share
of cycles in which the load condition of release 1.0 holds (all of them for a
bank that had none, and the bank's own condition for the two banks added in
release 1.3), the next three columns give the share of cycles in which the bank
is clocked in each release, and the saving is the estimate of section 11.6.

==================  =================================  ==========  =========  ==================  ==================  ==================  ============================  ===========
unit                bank                               flip-flops  loads (%)  clocked in 1.0 (%)  clocked in 1.1 (%)  clocked in 1.3 (%)  gate                          saving (uW)
==================  =================================  ==========  =========  ==================  ==================  ==================  ============================  ===========
sample_align        sample capture                     96          3.4        100.0               3.4                 3.4                 ``u_sample_gate``             286
sample_store        instant counter, sample registers  88          3.4        100.0               3.4                 3.4                 ``u_sample_gate``             262
sample_store        reference count                    12          3.4        100.0               3.4                 3.4                 ``u_count_gate``              33
reference_gen       NCO phase, instant registers       116         3.4        66.9                3.4                 3.4                 ``u_instant_gate``            229
reference_gen       CORDIC angle                       20          27.1       54.3                27.1                27.1                ``u_angle_gate``              19
reference_gen       vector, real                       21          33.9       54.3                33.9                33.9                ``u_vector_real_gate``        17
reference_gen       vector, imaginary                  21          33.9       54.3                33.9                33.9                ``u_vector_imag_gate``        17
reference_gen       lane B operands                    34          17.0       54.3                17.0                17.0                ``u_operand_gate``            44
scheduler           working settings                   106         0.0        100.0               0.0                 0.0                 ``u_settings_gate``           321
scheduler           block count                        13          0.0        100.0               0.0                 0.0                 ``u_count_gate``              37
scheduler           longest period                     16          0.0        100.0               0.0                 0.0                 ``u_longest_gate``            46
register_file       offset                             12          0.0        100.0               0.0                 0.0                 ``u_offset_gate``             34
register_file       frequency                          32          0.0        100.0               0.0                 0.0                 ``u_frequency_gate``          95
register_file       reference gain                     16          0.0        100.0               0.0                 0.0                 ``u_gain_gate``               46
register_file       run length                         12          0.0        100.0               0.0                 0.0                 ``u_run_length_gate``         34
register_file       FFT scale                          20          0.0        100.0               0.0                 0.0                 ``u_scale_gate``              58
register_file       shifts                             10          0.0        100.0               0.0                 0.0                 ``u_shift_gate``              28
register_file       error flags                        10          0.0        100.0               0.0                 0.0                 ``u_error_gate``              28
register_file       skipped blocks                     16          0.0        100.0               0.0                 0.0                 ``u_skipped_gate``            46
register_file       dropped instants                   16          0.0        100.0               0.0                 0.0                 ``u_dropped_gate``            46
register_file       skew count                         16          0.0        100.0               0.0                 0.0                 ``u_skew_gate``               46
engine.sequencer    butterfly index                    9           61.7       100.0               61.7                61.7                ``u_index_gate``              9
engine.sequencer    window position                    12          61.6       100.0               61.6                61.6                ``u_position_gate``           14
engine.sequencer    tag pipeline                       84          100.0      100.0               62.7                62.7                engine ``u_datapath_gate``    96
engine              readout scaled average             65          62.7       62.7                0.9                 0.9                 ``u_average_gate``            120
engine.accumulator  tag pipeline                       83          100.0      100.0               5.3                 5.3                 ``u_datapath_gate``           240
engine.accumulator  visit counter                      10          5.3        100.0               5.3                 5.3                 ``u_visit_gate``              27
engine.accumulator  ACC write data                     64          5.3        100.0               5.3                 5.3                 ``u_write_gate``              188
engine.readout      issued lag                         10          0.9        100.0               0.9                 0.9                 ``u_issue_gate``              28
engine.readout      popped lag                         10          0.9        100.0               0.9                 0.9                 ``u_popped_gate``             28
engine.readout      queue entry 0                      33          0.9        100.0               0.9                 0.9                 ``g_queue[0].u_entry_gate``   98
engine.readout      queue entry 1                      33          0.0        100.0               0.0                 0.0                 ``g_queue[1].u_entry_gate``   98
engine.readout      queue entry 2                      33          0.0        100.0               0.0                 0.0                 ``g_queue[2].u_entry_gate``   98
engine.readout      queue entry 3                      33          0.0        100.0               0.0                 0.0                 ``g_queue[3].u_entry_gate``   98
engine.ports        sample write data                  66          3.4        100.0               3.4                 3.4                 ``u_store_gate``              196
engine.ports        WB and CR write data               64          61.5       100.0               61.5                61.5                ``u_result_gate``             97
engine.ports        TW write data                      32          0.0        100.0               0.0                 0.0                 ``u_twiddle_gate``            95
dl0                 read data                          64          100.0      100.0               0.9                 0.9                 ``u_read_gate``               188
dl1                 read data                          64          100.0      100.0               1.7                 1.7                 ``u_read_gate``               186
dl2                 read data                          64          100.0      100.0               0.0                 0.0                 ``u_read_gate``               190
dl3                 read data                          64          100.0      100.0               0.0                 0.0                 ``u_read_gate``               190
ub                  read data                          64          100.0      100.0               2.6                 2.6                 ``u_read_gate``               184
wb0                 read data                          32          100.0      100.0               30.8                30.8                ``u_read_gate``               60
wb1                 read data                          32          100.0      100.0               30.8                30.8                ``u_read_gate``               60
wb2                 read data                          32          100.0      100.0               27.7                27.7                ``u_read_gate``               63
wb3                 read data                          32          100.0      100.0               27.7                27.7                ``u_read_gate``               63
tw                  read data                          32          100.0      100.0               61.5                61.5                ``u_read_gate``               29
cr0                 read data                          32          100.0      100.0               2.6                 2.6                 ``u_read_gate``               89
cr1                 read data                          32          100.0      100.0               2.6                 2.6                 ``u_read_gate``               89
acc0                read data                          64          100.0      100.0               2.6                 2.6                 ``u_read_gate``               184
acc1                read data                          64          100.0      100.0               2.6                 2.6                 ``u_read_gate``               184
bist                fail bits                          14          0.0        100.0               0.0                 0.0                 ``u_clock_gate``              43
reference_gen       lane products                      120         54.3       54.3                54.3                64.4                ``u_clock_gate``              0
reference_gen       lane sums                          48          64.4       \-                  \-                  64.4                ``u_clock_gate``              0
reference_gen       CORDIC shift selects               56          64.4       \-                  \-                  64.4                ``u_clock_gate``              0
register_file       reply and twiddle payload          75          0.0        0.0                 0.0                 0.0                 ``u_clock_gate``              0
==================  =================================  ==========  =========  ==================  ==================  ==================  ============================  ===========

11.5 Banks on the free clock
----------------------------

Banks narrower than 8 flip-flops keep the free clock (section 11.3). The wider
banks on the free clock in release 1.1 are listed below with the reason.

====================================  ==========  ===========  ==========================================================
unit and bank                         flip-flops  clocked (%)  reason
====================================  ==========  ===========  ==========================================================
reference_gen, step decodes           14          100.0        registered decodes of the next step, loaded in every cycle
scheduler, run state                  16          100.0        control flip-flops under several conditions, none shared by 8
scheduler, period cycles              16          100.0        counts in every cycle of a run
engine.sequencer, pass state          9           100.0        control flip-flops under several conditions
engine.sequencer, tag valid           8           100.0        shifts once after the sequencer stops, to clear its last stage
engine.accumulator, tag valid         8           100.0        shifts once after the unit stops, to clear its last stage
engine.accumulator, ACC address       18          100.0        no enable (see below)
engine.ports, UB and DL addresses     18          100.0        no enable (see below)
engine.ports, WB and CR addresses     54          100.0        no enable (see below)
engine.ports, TW address              8           100.0        no enable (see below)
engine.ports, WB and CR enables       12          100.0        macro enables, which must load in every cycle to fall again
engine.readout, profile output        34          100.0        output port register loaded on ``prof_tready`` (see below)
ring_node, request payload            49          ring_clk     ``ring_clk`` domain (see below)
ring_node, reply                      34          ring_clk     ``ring_clk`` domain (see below)
tap, data register                    32          tck          ``tck`` domain, runs only under test
====================================  ==========  ===========  ==========================================================

The address registers of the macro ports have no enable. Each loads in every
cycle, so that an address reaches its macro one cycle after any unit requests
it, and the macro ignores the address while its enable is low. A gate opened
by the macro's own enable would save about 23 uW for a 9-bit address that is
used in 6% of the cycles (UB, DL, CR and ACC), and little for the WB and TW
addresses. It would also change what an idle macro sees at its address pins,
so these registers are left as they are.

The profile output register loads on ``prof_tready``, whose input delay leaves
little of the cycle. A clock gate needs its enable before the edge at its own
clock pin, which comes earlier than the edge at the flip-flops, so the port
path would lose that difference.

The ring node and the TAP keep their free clocks. The request payload and the
reply of the ring node are idle in the workload, and gating them would save
an estimate of 65 uW at 31.25 MHz. They are also the sources of the qualified
crossings between the ring and the core (section 3.3), which are left as
release 1.0 signed them off.

11.6 Estimated saving
---------------------

The saving of a bank is the clock-pin energy of its flip-flops in the cycles
in which its gate is now closed, plus the multiplexer selects that no longer
switch, less the energy of a new gate and, for a read-data register, of its
flag. A select is taken to change 2a (1 - a) times a cycle, as for independent
loads at activity a. At the typical corner and 120 MHz over the window of
section 11.4, the estimate is 5.1 mW for the 2,030 flip-flops of the table in
section 11.4.

The estimate leaves out the clock tree below each gate, which also stops when
its gate closes. In release 1.0 the clock network drew about 40 fJ a cycle for
each register (18.39 mW over 3,799 registers at 120 MHz), and part of that falls
with every closed cycle. The figures of this section are estimates, and the
measured figures of release 1.1 are given in section 11.9.

11.7 Area
---------

The table below compares the flow's synthesis of the two releases, without its
buffers and ties.

================  ==============  ==============  ==============
cells             release 1.0     release 1.1     change
================  ==============  ==============  ==============
flip-flops        3,799           3,812           +13
clock gates       5               54              +49
mux2              375             167             -208
other logic       38,337          37,166          -1,171
total             42,516          41,199          -1,317
area              554,273 um2     543,075 um2     -11,198 um2
================  ==============  ==============  ==============

The 13 added flip-flops are the read flags of the macro wrappers, of which
synthesis merges the two of WB0 and WB1, whose enables are the same. With the
hold multiplexers gone, the cell area falls by 2.0%.

11.8 Test enable and capture coverage
-------------------------------------

The test enable of every gate is ``scan_mode``, so in scan mode every gate is
open, and shift and capture clock every flip-flop as in release 1.0 (section
7.1). In capture, a fault whose effect reaches only the enable of a gate is
therefore not observed. In the synthesized netlist 46 of the 54 enable nets
drive nothing but their gate, against 2 of 5 in release 1.0, and 120 logic
cells (synthesis buffers not counted) drive only enables, against 2. That is
0.3% of the 41,199 cells. A stuck enable among them would stop its bank, or
clock it in every cycle, in function and still pass the scan patterns. The
memory BIST reads every macro through its read-data register, so it covers the
14 read gates and their flags. The other enables are covered only by the
functional tests.

11.9 Measured power
-------------------

Release 1.1 was measured on the final database of run route-16 in the same
way as release 1.0, with sign-off's power check at the typical corner and
activity from a simulation of the final netlist without cell delays, so the
figures are estimates. The correlation run and the BIST meet their targets,
and the clock network misses its target by 0.49 mW.

=====================================  ===========  ===========  ==============
figure                                 release 1.0  release 1.1  target
=====================================  ===========  ===========  ==============
correlation run                        51.39 mW     35.17 mW     41.11 mW at most
clock network, correlation run         18.39 mW     9.69 mW      9.20 mW at most
sequential cells, correlation run      15.76 mW     8.77 mW      \-
all-macro BIST                         111.89 mW    98.67 mW     111.89 mW at most
=====================================  ===========  ===========  ==============

The clock network of the correlation run is divided below by part, as
``scripts/power_breakdown.py`` reads it (run route-16-pw).

=================  =====  ==========  =======
part               cells  area (um2)  power
=================  =====  ==========  =======
band trees         778    23,533      4.29 mW
leaf buffers       247    5,826       1.87 mW
trunk              97     3,050       1.83 mW
SRAM branches      39     1,225       0.84 mW
dummy loads        321    3,607       0.43 mW
balance pads       20     472         0.20 mW
clock gates        54     1,666       0.14 mW
band buffers       5      73          0.04 mW
other clock cells  11     140         0.07 mW
total              1,572  39,590      9.69 mW
=================  =====  ==========  =======

The inner levels of the band and gated trees, ``sg13g2_buf_16`` cells on
300 um segments, are the largest part, and a smaller buffer there made the
tree 0.3 ns later (section 8.3). The dummy loads serve no function once the
sink moves have changed the leaf nets' loads. A tree built without them
(run route-17) drew 9.08 mW in the correlation run, but its ``core_clk``
skew came to 0.441 ns, over its target, so it was not released.

12. Release 1.2 metal-only change
=================================

Release 1.2 changes three values that the host reads (section 9 and 11 of
gourdon-cpd Interface) and is made in the metal and via layers alone. The
base layers of release 1.1 (commit 846e70e, run route-16) are fixed: every
placed cell, fill and decaps included, stays where it is, and the new logic
is built from free spare cells (section 8.5). The RTL, testbench and bench
changes are patches in ``eco/``, applied to a copy of the sources in
``build/rev2/src``, so that release 1.1 rebuilds unchanged. The change is a
scripted stage (``eco/metal_eco.tcl``) on the final database of release 1.1's
last repair round, and it writes the variant ``rev2``.

12.1 Changes
------------

The values that differ between the two releases are listed below.

==============================  ================  ================
item                            release 1.1       release 1.2
==============================  ================  ================
ID (register 0x0000)            0x43504401        0x43504402
STATUS[8], ``errors_pending``   reads 0           1 while ERRORS is not 0
TAP IDCODE                      0x1C0D1001        0x2C0D1001
==============================  ================  ================

``errors_pending`` is the OR of the ten ERRORS flags, taken from the same
flip-flops that an ERRORS read returns. A read of STATUS and a read of ERRORS
at the same point in the access order therefore agree, because the ring
serves one access at a time and both reads sample the flags in the cycle in
which the access is served.

A host tells the two releases apart by the low byte of ID, the block
revision (0x01 or 0x02), or over the TAP by the IDCODE version field (1 or
2). STATUS bit 8 reads 0 in release 1.1, so a host reads it as
``errors_pending`` only after it has found revision 2.

12.2 Cones in the final netlist
-------------------------------

Each change enters the netlist of route-16 at one gate ahead of the
register that the host reads. The register file's reply register
``ack_rdata`` loads the read multiplexer when an access is served, and the
TAP's data register ``dr_shift`` loads IDCODE in Capture-DR. Synthesis
folded the constant ID and IDCODE bits into select terms, so each changed
bit is a term to add to or take from an OR. The gates below were read from
route-16's final database (``eco4/6_final.odb``), and the stage stops if
any of them differs.

==========  ======================  ================  ==================================  =====================================================
bit         register                gate and pin      net today                           release 1.2
==========  ======================  ================  ==================================  =====================================================
STATUS[8]   ``ack_rdata[8]``        ``_148472_`` A2   ``_066239_``, an OR of read terms   that OR, or STATUS select AND the OR of the flags
ID[0]       ``ack_rdata[0]``        ``_148799_`` B1   ``net16061``, the ID select         tied low
ID[1]       ``ack_rdata[1]``        ``_148785_`` A    ``_066577_``, the OR of read terms  that OR, or the ID select
IDCODE[28]  ``u_tap.dr_shift[28]``  the register's D  ``_063248_``, its next state        that next state, forced low in Capture-DR with IDCODE
IDCODE[29]  ``u_tap.dr_shift[29]``  ``_145501_`` B1   ``_063232_``, shift and hold term   that term, forced low in Capture-DR with IDCODE
==========  ======================  ================  ==================================  =====================================================

The STATUS select is ``net16032`` (buffer ``place16033``), which already
gates STATUS bits 0 to 7, and the ID select is ``net16061`` (buffer
``place16062``). In the TAP, ``_063243_`` is high in Capture-DR while IDCODE
is the current instruction, and it loads 1 into bit 28 through the a21oi
``_145514_``. That term leaves ``_145514_`` (B1 tied low), and bit 28's next
state is then ANDed with the inverse of ``_063243_`` after the register's
whole next-state logic, so that Capture-DR keeps its priority over Shift-DR
in every state of the controller, as in the RTL. Tying ``_145514_`` B1 low
alone gives the same value in every reachable state, but a state with
Capture-DR and Shift-DR both set then shifts bit 28, which the equivalence
check reports (trial rev2-1). Bit 29 loads 1 in Capture-DR when
``_145501_`` B1 is low, which the new multiplexer forces while ``_063243_``
is high. ``_063243_`` keeps eight loads, the fanout limit.

12.3 Spare cells
----------------

The cones lie in band C and the channel through R4. The nearest clusters
are ``spare_band_C_3`` at (1,146, 794) um, 50 to 140 um from the flags
``errors[2]`` to ``errors[9]``, and ``spare_R4_gap_1`` at (1,159, 586) um,
about 90 um from ``errors[0]`` and ``errors[1]`` and 250 um from the TAP's
data register. The spares used are listed below. A ``sg13g2_mux2_1`` whose
select and input 1 share a net is an OR of its two inputs, and one whose
input 1 stays on its tie passes input 0 only while the select is low.

==========  ======================================  ===========================================================  =======================================================
change      cluster                                 cells                                                        function
==========  ======================================  ===========================================================  =======================================================
STATUS[8]   ``spare_R4_gap_1``                      ``nor2_1``                                                   NOR of flags 0 and 1
STATUS[8]   ``spare_band_C_3``                      ``nor2_1`` to ``nor2_4``                                     NOR of flags 2 and 3 up to 8 and 9
STATUS[8]   ``spare_band_C_3``                      ``nand2_1`` to ``nand2_4``, ``inv_1``, ``inv_3``, ``inv_4``  OR of the ten flags
STATUS[8]   ``spare_R4_gap_1``, ``spare_band_C_3``  ``nand2_1``, ``inv_2``                                       STATUS select AND that OR
STATUS[8]   ``spare_band_C_3``                      ``mux2_2``                                                   OR into ``_148472_`` A2
ID[1]       ``spare_R4_gap_1``                      ``mux2_2``                                                   OR of the ID select into ``_148785_`` A
ID[0]       ``spare_R4_gap_1``                      tie net of ``tie_2``                                         low input of ``_148799_`` B1
IDCODE[28]  ``spare_R4_gap_1``                      ``inv_1``, ``nor2_2``, tie net of ``tie_2``                  ``_063248_`` AND NOT ``_063243_`` into the register's D
IDCODE[29]  ``spare_R4_gap_1``                      ``mux2_1``                                                   ``_063232_`` unless Capture-DR with IDCODE
==========  ======================================  ===========================================================  =======================================================

That is 19 of the 486 spare gates, 13 of them in ``spare_band_C_3``.
``spare_band_C_3_mux2_1`` is left free, because a Metal2 wire of
``u_cr1.bist_fail`` runs over its output pin, so that no via can reach the
pin while that wire is held. The two low inputs join a tie net once the
used gates have left it, so that no tie drives more than 8 inputs. A tie
net that loses all its loads takes the input of a free spare buffer of its
cluster from the tie net with the most loads, because a tie with nothing
connected reads as a removed cell in the netlist and a net with one pin
stops the router. In ``spare_band_C_3`` both ``tie_1`` and ``tie_2`` lose
all their loads and take the inputs of ``buf_2`` and ``buf_1`` from
``tie_4``.

12.4 Nets and wire
------------------

The change creates 19 nets, the outputs of the used spares, and changes the
pins of 25 others: the ten flags, the two selects, ``_066239_``,
``_066577_``, ``_063232_``, ``_063243_`` and ``_063248_``, and eight tie
nets. The stage takes the wires off exactly these 44 nets and routes them
again, so the change reroutes 44 nets, and the goal of the ``frozen``
check's count is 44.

The detailed router moves a neighbour's wire wherever that clears a spacing
fault, and FIXED wires or dont_touch nets do not stop it. For the route,
every other routed signal net is therefore made special, with a copy of
its shapes as special wires, which the router treats as fixed, and its
guides and its pins' preferred access points are set aside. After the route
each is made regular again with its own wire, which the route never held.
Without this, trials moved five and six neighbours (trials rev2-1 and
rev2-2), one of them a leaf net of the clock tree.

The Manhattan length from each driver to its new loads is about 2,050 um
for STATUS[8] (890 um of it from the ten flags to the NOR gates), 905 um for
ID[1], 215 um for ID[0], 715 um for IDCODE[28] and 735 um for IDCODE[29],
so the change adds about 4.6 mm of wire, an estimate that the routed lengths
replace in section 12.5.

The new paths are ``core_clk`` paths into ``ack_rdata`` (8.333 ns) and
paths into ``dr_shift`` that start at the TAP's instruction register, which
changes on the falling edge of ``tck``, so they have half a ``tck`` period
(25 ns). The longest chain runs from a flag through ten spare gates into
``ack_rdata[8]``, and the longest wires are those of ID[1], about 780 um on
the select's path and 570 um on the data's. Both are short against a cycle
at the slow corner. The flags to ``ack_rdata[8]`` and the ID select to
``ack_rdata[1]`` are new paths, and every other changed path gains gates or
wire, so hold can only gain where a path was already timed.

The routing layers of the grid, TopMetal1 and the vias to it, carry no
signal and are held by sign-off's ``frozen`` check. Metal5 carries grid
stripes and signal wires, and only the rerouted nets may change there.

12.5 Results
------------

Run route-18 (``make signoff`` of 3654065 from a clean checkout) built the
change on release 1.1's rebuilt database and signed both releases off. The
main figures of the change are listed below.

=========================================  ==================================
figure                                     route-18
=========================================  ==================================
spare gates used                           19 of 486
cells added, removed, moved, resized       0
nets rerouted                              44 (19 new, 25 with new pins)
other nets whose wires changed             0
wire of the 44 nets                        5,855 um, 4,133 um more than before
worst setup and hold slack                 +0.429 ns and +0.065 ns, unchanged
least setup slack on a changed path        +1.716 ns at ``ack_rdata[1]``
``core_clk`` skew, insertion, SRAM lead    0.360 ns, 2.086 to 2.445 ns, 0.263 to 0.372 ns
=========================================  ==================================
