=====================
gourdon-cpd Interface
=====================

1. Ports
========

1.1 Port list
-------------

The block ``cpd_locator`` takes three sample streams at 5.12 MS/s, sends delay
profiles to the host DMA on an AXI4-Stream port, and is controlled through a
register ring and a TAP. Its ports are listed below. Samples and profile beats
are complex values in two's complement, with I in bits 15:0 and Q in bits
31:16.

==================  ===  =====  ===============  =========================================================================
port                dir  width  clock            function
==================  ===  =====  ===============  =========================================================================
``core_clk``        in   1                       core clock, 62.5 to 133.33 MHz; samples at 5.12 MS/s need 120 MHz or more
``core_rst_n``      in   1      asynchronous     core reset, active low
``dsa_tdata``       in   32     ``core_clk``     downstream sub-band A sample
``dsa_tvalid``      in   1      ``core_clk``     sub-band A valid
``dsb_tdata``       in   32     ``core_clk``     downstream sub-band B sample
``dsb_tvalid``      in   1      ``core_clk``     sub-band B valid
``us_tdata``        in   32     ``core_clk``     upstream sample
``us_tvalid``       in   1      ``core_clk``     upstream valid
``prof_tdata``      out  32     ``core_clk``     profile beat, one lag
``prof_tvalid``     out  1      ``core_clk``     profile valid
``prof_tready``     in   1      ``core_clk``     profile ready from the host DMA
``prof_tlast``      out  1      ``core_clk``     last beat of a profile (lag 511)
``ring_clk``        in   1                       ring clock, 31.25 MHz
``ring_rst_n``      in   1      asynchronous     ring reset, active low
``ring_in_data``    in   8      ``ring_clk``     frame byte from the previous node
``ring_in_valid``   in   1      ``ring_clk``     input byte valid
``ring_in_start``   in   1      ``ring_clk``     input byte is byte 0 of a frame
``ring_out_data``   out  8      ``ring_clk``     frame byte to the next node
``ring_out_valid``  out  1      ``ring_clk``     output byte valid
``ring_out_start``  out  1      ``ring_clk``     output byte is byte 0 of a frame
``tck``             in   1                       test clock, 20 MHz
``tms``             in   1      ``tck`` rising   test mode select
``tdi``             in   1      ``tck`` rising   test data in, from the chip TAP
``trst_n``          in   1      asynchronous     test reset, active low
``tdo``             out  1      ``tck`` falling  test data out
``tdo_en``          out  1      ``tck`` falling  ``tdo`` is driven
``scan_en``         in   1      test clocks      scan enable, 1 for shift
``scan_in``         in   8      test clocks      scan chain inputs
``scan_out``        out  8      test clocks      scan chain outputs
==================  ===  =====  ===============  =========================================================================

The scan ports are connected when scan is inserted in layout. In the RTL
``scan_en`` and ``scan_in`` are not read and ``scan_out`` is tied to 0.

1.2 Parameters
--------------

The parameters of ``cpd_locator`` are listed below.

=====================  ==========  =======  ========================================
parameter              value       range    function
=====================  ==========  =======  ========================================
``BUTTERFLIES``        1           1, 2     butterflies per cycle
``RING_NODE_ADDRESS``  0x21        7 bits   ring address of this node
``IDCODE``             0x2C0D1001  32 bits  TAP device identification (section 11.3)
=====================  ==========  =======  ========================================

1.3 Port timing
---------------

The budgets below are the delays outside the block, applied as input and
output delays against the clock of each port in all four timing modes. The
minimum applies to hold and the maximum to setup.

===============================================  ==========  ======  ===========
ports                                            clock       dir     budget (ns)
===============================================  ==========  ======  ===========
``dsa_*``, ``dsb_*``, ``us_*``                   core_clk    input   0 to 3.0
``prof_tready``                                  core_clk    input   0 to 4.2
``prof_tdata``, ``prof_tvalid``, ``prof_tlast``  core_clk    output  0 to 4.2
``ring_in_*``                                    ring_clk    input   0 to 14
``ring_out_*``                                   ring_clk    output  0 to 14
``tms``, ``tdi``                                 tck         input   0 to 40%
``tdo``, ``tdo_en``                              tck         output  0 to 40%
``scan_en``, ``scan_in``                         test clock  input   0 to 40%
``scan_out``                                     test clock  output  0 to 40%
===============================================  ==========  ======  ===========

Percentages are of the clock period, which gives 20 ns for the TAP at 50 ns
and 16 ns in the test modes at 40 ns. ``tdo`` and ``tdo_en`` are launched on
the falling edge of ``tck``. Each input is driven by an ``sg13g2_buf_4``, and
each output drives 20 fF.

2. Sample input
===============

2.1 Instants
------------

The three sample streams have no ready signal and are sampled on the rising
edge of ``core_clk``. An instant is a cycle in which ``dsa_tvalid``,
``dsb_tvalid`` and ``us_tvalid`` are all high. The sender must raise the three
valid signals in the same cycle, because the samples A (``dsa_tdata``), B
(``dsb_tdata``) and U (``us_tdata``) of an instant belong to one sampling
time. At 5.12 MS/s and a core clock of 133.33 MHz the instants are 26 or 27
cycles apart (26.04 on average), and at 120 MHz they are 23 or 24 cycles
apart, 16 instants in 375 cycles. Accepted instants are numbered i from 0 after a core reset.

2.2 Skew errors
---------------

A cycle in which one or two of the three valid signals are high is a skew
error. No sample is accepted in that cycle, STREAM_SKEW is set and SKEW_COUNT
is incremented. An instant that comes less than 20 cycles after the previous
accepted instant is a skew error as well and is not accepted. The first
instant after a core reset is accepted at any spacing. While the core is in
reset the inputs are ignored (section 13.2).

3. Reference generator
======================

3.1 Notation
------------

The arithmetic in sections 3 to 6 is on integers. A complex value X is written
(Xr, Xi) and packed as {Xi[15:0], Xr[15:0]}. The operator ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity. The functions
below are used.

===============  ======================================================================================================
function         definition
===============  ======================================================================================================
``sat16(x)``     x clamped to -32,768 to 32,767
``sat32(x)``     x clamped to -2^31 to 2^31 - 1
``conj(Y)``      (Yr, sat16(-Yi))
``cmul(X, Y)``   (sat16((pr + 2^14) >>> 15), sat16((pi + 2^14) >>> 15)), with pr = Xr Yr - Xi Yi and pi = Xr Yi + Xi Yr
``bitrev10(n)``  n with bits 9 to 0 in reverse order
===============  ======================================================================================================

3.2 Product
-----------

For each accepted instant the generator forms the product P selected by the
working PRODUCT.

====  =======  =============================
code  product  P
====  =======  =============================
0     A B      ``cmul(A, B)``
1     A B*     ``cmul(A, conj(B))``
2     A^2      ``cmul(A, A)``
3     B^2      ``cmul(B, B)``
4     A^2 B*   ``cmul(cmul(A, A), conj(B))``
5     B^2 A*   ``cmul(cmul(B, B), conj(A))``
6     A^2 B    ``cmul(cmul(A, A), B)``
7     B^2 A    ``cmul(cmul(B, B), A)``
====  =======  =============================

3.3 Frequency shift
-------------------

A 32-bit phase ``phi`` is cleared by core reset. Instant i is rotated by the
value of ``phi`` before the instant, and ``phi`` then advances by the working
FREQUENCY modulo 2^32. The counterclockwise rotation moves the product up in
frequency by FREQUENCY / 2^32 times 5.12 MHz. The rotation is computed as
follows::

    a = phi[31:16]
    q = a[15:14]
    (x, y) = ( Pr,  Pi)   if q = 0
             (-Pi,  Pr)   if q = 1
             (-Pr, -Pi)   if q = 2
             ( Pi, -Pr)   if q = 3          17 bits, exact
    x = 4 x
    y = 4 y
    z = 4 a[13:0]                           units of 2 pi / 2^18
    for i = 0 to 13:
        if z >= 0:  x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN[i]
        else:       x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN[i]

Both updates of one step use x and y from before the step, and x and y fit in
21 bits. ATAN[i] is round(atan(2^-i) 2^18 / 2 pi), which gives 32768, 19344,
10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10 and 5.

Note that ``phi`` accumulates over all accepted instants since the core reset,
including instants dropped during a BIST, with the working FREQUENCY in force
at each instant. The phase of the reference, and with it the phase of the
profile, therefore depends on the first instant that uses a new FREQUENCY
(section 8.2).

3.4 Gain
--------

The rotated value is scaled by the working REF_GAIN, an unsigned 16-bit
value::

    rr = sat16((x REF_GAIN + 2^16) >>> 17)
    ri = sat16((y REF_GAIN + 2^16) >>> 17)

The reference sample is r = (rr, ri). A REF_GAIN of 19,898 (32,768 / 1.64676)
gives unity gain through the rotation.

4. Sample store and windows
===========================

4.1 Storage
-----------

Each accepted instant gives one reference sample r and passes U unchanged.
Both are stored under the index s, which counts stored instants from 0 after a
core reset. Block b holds the instants s = 512 b to 512 b + 511. While the
BIST holds the macros (section 12) an instant is dropped instead of stored.
DROPPED_INSTANT is then set, DROPPED_INSTANTS is incremented and s does not
advance. Without a BIST, s equals i.

Storing instant 512 b + 511 is the period start of block b. Two counts are
kept for the run conditions of section 8.3:

* The reference count is incremented for each stored sample that was made with
  the current settings (section 8.2). It saturates at 4,095.
* The upstream block count is incremented at each period start. It saturates
  at 2.

Core reset and the start of a BIST clear both counts.

4.2 Windows
-----------

At the period start of block b the forward transforms read the 1,024-point
windows below, where u(s) and r(s) are the upstream and reference samples
stored under s and OFFSET is the working value.

=========  ==============  ============================================================
window     phase           element n = 0 to 1,023
=========  ==============  ============================================================
upstream   A, block b      x[n] = u(512 (b - 1) + n)
reference  C, block b + 1  x[n] = r(512 b - OFFSET + n) for n < 512, x[n] = 0 otherwise
=========  ==============  ============================================================

Lag L of the profile compares the upstream signal with the reference delayed
by OFFSET + L samples. Lags 0 to 511 are linear correlation lags because the
reference window is padded with zeros.

5. Transform
============

5.1 Passes
----------

The forward and inverse transforms are 1,024-point radix-2 decimation in
frequency, with the input in natural order and the output in bit-reversed
order. A transform makes 10 passes, p = 0 to 9, over the array x. Pass p
performs the butterflies j = 0 to 511 on the elements i0 and i1 with the
twiddle index k::

    span = 512 >> p
    g    = j >> (9 - p)
    m    = j & (span - 1)
    i0   = 2 g span + m
    i1   = i0 + span
    k    = m << p

5.2 Twiddles
------------

The twiddle (C, S) for k = 0 to 511 comes from table entry e = k mod 256,
which holds {S_e, C_e}. For k < 256, C = C_e and S = S_e. For k of 256 or
more, C = -S_e and S = C_e. C and S are exact 17-bit values. The forward
twiddle is (C - jS) / 2^15 and the inverse twiddle (C + jS) / 2^15. The host
loads C_e = round(32,767 cos(2 pi e / 1,024)) and
S_e = round(32,767 sin(2 pi e / 1,024)) as signed 16-bit values.

5.3 Butterfly
-------------

With a = x[i0], b = x[i1] and the scale bit s of the pass, each butterfly
computes the following::

    sr = ar + br                 si = ai + bi
    dr = ar - br                 di = ai - bi
    forward:  pr = dr C + di S   pi = di C - dr S
    inverse:  pr = dr C - di S   pi = di C + dr S
    x[i0] = (sat16((sr + s) >>> s), sat16((si + s) >>> s))
    x[i1] = (sat16((pr + 2^(14+s)) >>> (15+s)), sat16((pi + 2^(14+s)) >>> (15+s)))

The scale bit of pass p is bit p of the forward mask FFT_SCALE[9:0] in the
forward transforms and bit p of the inverse mask FFT_SCALE[25:16] in the
inverse transform. Each clamp sets FFT_SATURATION.

5.4 Results
-----------

The three transforms take and give the values below. X_U(k) and R(k) are bin k
of the upstream and reference spectra, and y(L) is lag L of the inverse
transform.

=========  ======================================  ===========================
transform  input x[n]                              result after pass 9
=========  ======================================  ===========================
phase A    upstream window (section 4.2)           X_U(k) = x[bitrev10(k)]
phase C    reference window (section 4.2)          R(k) = conj(x[bitrev10(k)])
inverse    x[n] = scale_out(ACC(n)) (section 6.2)  y(L) = x[bitrev10(L)]
=========  ======================================  ===========================

The clamp in the conjugate of phase C also sets FFT_SATURATION.

6. Correlation and readout
==========================

6.1 Accumulation
----------------

Phase B multiplies each upstream bin by the stored reference bin, which is
already conjugated, and adds the rounded product into the average ACC(k) of
32-bit I and Q, for k = 0 to 1,023::

    pr = Ur Rr - Ui Ri           with U = X_U(k), R = R(k)
    pi = Ur Ri + Ui Rr
    q  = (sat32((pr + h) >>> sh), sat32((pi + h) >>> sh))
    sh = MAC_SHIFT, h = 2^(sh - 1) if sh > 0, else h = 0
    first block of a run:  ACC(k) = q
    later blocks:          ACC(k) = (sat32(ACCr(k) + qr), sat32(ACCi(k) + qi))

Each clamp sets MAC_SATURATION.

6.2 Readout scaling
-------------------

The readout scales the average to 16 bits for the inverse transform::

    scale_out(a) = sat16((a + h) >>> sh)
    sh = OUT_SHIFT, h = 2^(sh - 1) if sh > 0, else h = 0
    x[n] = (scale_out(ACCr(n)), scale_out(ACCi(n)))

Each clamp sets READOUT_SATURATION.

6.3 Profile
-----------

Beat L of the profile, for L = 0 to 511, carries y(L) as
``prof_tdata = {yi[15:0], yr[15:0]}``. Lags 512 to 1,023 of the inverse
transform are not sent.

7. Profile stream
=================

A profile is one AXI4-Stream packet of 512 beats, lag 0 first, with
``prof_tlast`` high on lag 511 only. A beat transfers on a rising edge of
``core_clk`` with ``prof_tvalid`` and ``prof_tready`` both high. Once
``prof_tvalid`` is high it stays high until the beat transfers, and
``prof_tdata`` and ``prof_tlast`` hold meanwhile. The host can hold
``prof_tready`` low for any length of time, and the readout waits. While
``prof_tvalid`` is low, ``prof_tdata`` and ``prof_tlast`` keep the values of
the last beat, and a core reset clears them.

When a readout is stopped during the stream (section 8.4), the beat on offer
is held until it transfers. The packet is then completed up to lag 511 with
beats of value 0, and ``prof_tlast`` is high on the last of them. The
completion reads no macro and runs alongside a BIST. A core reset is the only
event that lowers ``prof_tvalid`` before the beat transfers (section 13).

8. Run control
==============

8.1 States
----------

The scheduler has the four states below, read in STATUS[1:0].

====  =======  ============================================
code  state    activity
====  =======  ============================================
0     IDLE     no run
1     PENDING  run accepted, waiting for the run conditions
2     RUNNING  phases A, B and C in each block period
3     READOUT  inverse transform and profile stream
====  =======  ============================================

8.2 Start
---------

A START is accepted when all of the following hold:

* the state is IDLE,
* the twiddles-loaded bit is set,
* the holding OFFSET is 3,072 or less,
* no BIST is active.

Otherwise the START is refused, START_REFUSED is set and nothing else changes.
On acceptance the holding registers OFFSET to SHIFTS are copied to their
working copies, BLOCK_COUNT, MAX_BLOCK_CYCLES and run_done are cleared, and
the state becomes PENDING. Instants accepted after the cycle of acceptance use
the new working settings. If the new PRODUCT, FREQUENCY or REF_GAIN differs
from its previous working value, the reference count restarts at 0, and only
samples of instants accepted after that cycle count toward it, because the
earlier samples were made with the old settings.

8.3 Run
-------

In PENDING the run begins at the first period start at which the reference
count is at least OFFSET + 512 and the upstream block count is 2. The state
becomes RUNNING, and that period performs phase C only. In RUNNING each period
start of block b performs phases A and B for block b. BLOCK_COUNT is
incremented when phase B of the block ends. Phase C follows unless
BLOCK_COUNT has reached RUN_LENGTH + 1.
After phase B of the last block the state becomes READOUT.

In READOUT the engine performs the inverse transform and sends the profile
(section 7). When the last beat has transferred, the state becomes IDLE and
run_done is set. Each period start during READOUT increments SKIPPED_BLOCKS.

A period start that finds the engine still busy with the previous period sets
OVERRUN and increments SKIPPED_BLOCKS, and its block is not processed. This
does not occur at the nominal sample rate (gourdon-cpd Specification, section
6.2). The period in progress completes. The skipped block is not accumulated,
and the next period runs phase C only, because the reference spectrum in CR0
and CR1 belongs to the skipped block. Phases A and B resume in the period after
that.

MAX_BLOCK_CYCLES holds the largest processing time of the periods of a run
that perform phase C. The processing time is the number of core cycles from
the period start to the last write of phase C.

8.4 Stop
--------

A STOP acts according to the state, as listed below. run_done stays 0 after a
stop.

==============================  ============================================================================
state                           outcome
==============================  ============================================================================
IDLE                            no effect
PENDING, RUNNING                IDLE at once, RUN_ABORTED set
READOUT, before the first beat  IDLE at once, RUN_ABORTED set
READOUT, during the stream      packet completed with zero beats (section 7), PROFILE_ABORTED set, then IDLE
==============================  ============================================================================

The start of a BIST acts as a STOP and also clears the twiddles-loaded bit,
the reference count and the upstream block count.

9. Registers
============

9.1 Access
----------

Registers are 32 bits wide at 16-bit word addresses. They are reached through
the register ring (section 10) and are served one at a time in ``core_clk``.
The access types are listed below.

====  ===========================================================
type  behaviour
====  ===========================================================
RO    read only, a write is ignored and replied as ok
WO    write only, a read returns 0
RW    read and write, a read returns the value written
RW1C  read, writing 1 to a bit clears it, writing 0 has no effect
====  ===========================================================

Bits that are not listed read 0 and ignore writes. An address outside the map
gets error code 3 and nothing is written.

9.2 Register map
----------------

The register map is listed below. OFFSET to SHIFTS are holding registers,
whose values take effect at the next accepted START (section 8.2). The
counters saturate at 65,535 and are cleared only by core reset.

================  ================  ======  ==========  ===========================================================
address           name              access  reset       contents
================  ================  ======  ==========  ===========================================================
0x0000            ID                RO      0x43504402  block identification, low byte the revision (section 15)
0x0001            CONTROL           WO      0           commands (section 9.3)
0x0002            STATUS            RO      0           state and readiness (section 9.3)
0x0003            ERRORS            RW1C    0           sticky flags (section 9.3)
0x0004            OFFSET            RW      0           [11:0] window offset in samples
0x0005            PRODUCT           RW      0           [2:0] product code (section 3.2)
0x0006            FREQUENCY         RW      0           [31:0] phase increment per instant
0x0007            REF_GAIN          RW      0x00004DBA  [15:0] reference gain, unsigned (19,898)
0x0008            RUN_LENGTH        RW      0           [11:0] blocks per run minus 1
0x0009            FFT_SCALE         RW      0x03FF03FF  [9:0] forward scale mask, [25:16] inverse scale mask
0x000A            SHIFTS            RW      0           [4:0] MAC_SHIFT, [12:8] OUT_SHIFT
0x0014 to 0x001A  working copies    RO      as holding  working copies of 0x0004 to 0x000A, in the same order
0x0020            BLOCK_COUNT       RO      0           [12:0] blocks accumulated in the current or last run
0x0021            SKIPPED_BLOCKS    RO      0           [15:0] blocks skipped in READOUT or by OVERRUN
0x0022            DROPPED_INSTANTS  RO      0           [15:0] instants dropped during a BIST
0x0023            SKEW_COUNT        RO      0           [15:0] skew errors
0x0024            MAX_BLOCK_CYCLES  RO      0           [15:0] largest processing time of the run (section 8.3)
0x0025            BIST_STATUS       RO      0           [13:0] fail bits (section 12), [16] done, [17] active
0x0100 to 0x01FF  TWIDDLE           RW      none        entry e at 0x0100 + e, {S_e[15:0], C_e[15:0]} (section 9.4)
================  ================  ======  ==========  ===========================================================

9.3 Fields
----------

CONTROL has the command bits below. Writing 1 to a bit issues the command, and
each bit of one write is judged against the state before that write.

===  ===============  ===================================
bit  name             command
===  ===============  ===================================
0    START            start a run (section 8.2)
1    STOP             stop a run or readout (section 8.4)
2    TWIDDLES_LOADED  set the twiddles-loaded bit
===  ===============  ===================================

STATUS has the fields below.

====  ===============  =========================================================
bits  name             meaning
====  ===============  =========================================================
1:0   run state        state of section 8.1
2     twiddles_loaded  set through CONTROL outside BIST, cleared by core reset and BIST start
3     reference_ready  reference count at least working OFFSET + 512
4     upstream_ready   upstream block count is 2
5     bist_active      BIST holds the macros
6     bist_done        last BIST finished
7     run_done         last run finished with its full profile
8     errors_pending   ERRORS is not 0 (release 1.2, section 15)
====  ===============  =========================================================

ERRORS has the sticky flags below. Each is set by its event and cleared by
writing 1 or by core reset.

===  ==================  ============================================================
bit  name                event
===  ==================  ============================================================
0    STREAM_SKEW         skew error on the sample inputs (section 2.2)
1    DROPPED_INSTANT     instant dropped during a BIST (section 4.1)
2    START_REFUSED       START refused (section 8.2)
3    TWIDDLE_REFUSED     twiddle access refused (section 9.4)
4    OVERRUN             period start with the engine busy (section 8.3)
5    FFT_SATURATION      clamp in a transform or in the conjugate of phase C
6    MAC_SATURATION      clamp in phase B (section 6.1)
7    READOUT_SATURATION  clamp in the readout scaling (section 6.2)
8    RUN_ABORTED         run or readout stopped before its stream began (section 8.4)
9    PROFILE_ABORTED     profile completed with zero beats (section 7)
===  ==================  ============================================================

9.4 Twiddle table
-----------------

The twiddle table can be read and written only in IDLE while no BIST is
active. At any other time the access gets error code 2 with read data 0,
TWIDDLE_REFUSED is set and the table is unchanged. The table is not cleared by
reset, and a BIST overwrites it. Writing the table does not set the
twiddles-loaded bit, which the host sets through CONTROL after it has loaded
all 256 entries.

10. Register ring
=================

10.1 Frame
----------

The ring carries bytes on ``ring_in_data`` with ``ring_in_valid`` high. Idle
cycles with ``ring_in_valid`` low can fall anywhere, and bytes are counted by
valid. Byte 0 of a frame has ``ring_in_start`` high. A frame has the 18 bytes
below, and it is for this node when bits 6:0 of its header equal
``RING_NODE_ADDRESS``.

========  ======================================================================
byte      content
========  ======================================================================
0         header, bit 7 is 1 for a write and 0 for a read, bits 6:0 node address
1, 2      register address, bits 15:8 then bits 7:0
3 to 6    write data, most significant byte first, any value in a read
7 to 12   gap, forwarded unchanged
13 to 16  reply data, most significant byte first
17        reply status
========  ======================================================================

10.2 Reply
----------

In a read frame for this node, bytes 13 to 16 carry the register value, or 0
after an error. In a write frame they are forwarded unchanged. Byte 17 holds
the status below.

====  =====  ========================================
bits  field  value
====  =====  ========================================
0     done   1 when the access was performed (code 0)
1     error  1 when the code is not 0
3:2   code   reply code, listed below
7:4          0
====  =====  ========================================

The reply codes are listed below.

====  ======================  ===================================================================
code  meaning                 access
====  ======================  ===================================================================
0     ok                      performed
1     core in reset           not performed, or cleared by the reset
2     refused                 not performed (twiddle access outside IDLE or during BIST)
3     unmapped, late or busy  not performed if unmapped or busy, unknown if late (section 10.3)
====  ======================  ===================================================================

A frame for another node is forwarded unchanged, bytes 13 to 17 included.

10.3 Timing
-----------

Each input byte appears on the outputs one ``ring_clk`` cycle later with the
same valid and start, and only bytes 13 to 17 of a frame for this node are
replaced. The node raises its request to the core once byte 6 has arrived.
If an earlier request is still raised then, or its acknowledge has not yet
fallen, the access waits and its request is raised as soon as the
acknowledge falls. One access can wait. A frame for this node any of whose
bytes 1 to 6 arrives while one waits gets code 3 and is not performed. If
the access has not been acknowledged when byte 13 arrives, the reply is code
3 with data 0. The request stays raised, and the access can still be
performed after the reply has left. After a late reply the host must
therefore read the register back before relying on it. At 31.25 MHz the
handshake completes within the six gap bytes, and a late reply does not
occur in normal operation.

Frames for this node can follow each other back to back without idle cycles,
because the handshake returns to idle within a frame. There is no other
minimum spacing. A start byte inside a frame abandons that frame. Its reply is
lost, and an access whose request was already raised is still performed.

10.4 Handshake with the core
----------------------------

The ring node and the core exchange each access through a four-phase
handshake. The write flag, address and write data are held stable while the
request is high, and the reply code and read data are held stable while the
acknowledge is high. The core serves a request on its rising edge only and
drops the acknowledge when the request falls. The node raises a request only
while it sees the acknowledge low.

11. Test access port
====================

11.1 Controller
---------------

The TAP follows the IEEE 1149.1 standard and sits behind the boundary-scan TAP
of the chip. ``tms`` and ``tdi`` are sampled on the rising edge of ``tck``.
``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en``
is 1 in the Shift-IR and Shift-DR states only. The controller enters
Test-Logic-Reset while ``trst_n`` is low, or after five rising edges of
``tck`` with ``tms`` high from any state. After ``trst_n`` rises, the
controller leaves Test-Logic-Reset on the first rising edge of ``tck`` with
``tms`` low. Registers shift from ``tdi`` toward ``tdo``, and bit 0 leaves
first.

11.2 Instructions
-----------------

The instruction register has 4 bits. Capture-IR loads 0001, and
Test-Logic-Reset selects IDCODE. A new instruction takes effect, together with
``scan_mode`` and ``bist_mode``, on the falling edge of ``tck`` in Update-IR.
The instructions are listed below.

======  ===========  =========================  ================================
code    instruction  data register              effect
======  ===========  =========================  ================================
0001    IDCODE       IDCODE, 32 bits            none
1000    BIST         BIST status, 16 bits       ``bist_mode`` is 1 while current
1001    SCAN         bypass, 1 bit, captures 0  ``scan_mode`` is 1 while current
1111    BYPASS       bypass, 1 bit, captures 0  none
others  BYPASS       bypass, 1 bit, captures 0  none
======  ===========  =========================  ================================

11.3 IDCODE
-----------

The IDCODE register holds the fields below, 0x2C0D1001 in this block.

=====  ============  ===============================================================
bits   field         value
=====  ============  ===============================================================
31:28  version       2 (section 15)
27:12  part number   0xC0D1
11:1   manufacturer  0x000, set by chip integration through the ``IDCODE`` parameter
0      fixed         1
=====  ============  ===============================================================

11.4 BIST status register
-------------------------

The BIST status register holds the bits below and is captured in Capture-DR.
Update-DR has no effect on it.

====  =====================================
bits  content
====  =====================================
15    active
14    done
13:0  fail bits, one per macro (section 12)
====  =====================================

Active and done reach ``tck`` through two-stage synchronizers and can lag the
core by up to three ``tck`` cycles. Active and done can change one ``tck``
apart, so 0x0000 or 0xC000 can be read once between 0x8000 and 0x4000. From
each Update-IR that loads the BIST instruction until the core has accepted
that load and its new active is seen, the register reads active 1 and done 0,
which hides the status of the previous BIST. The fail bits are
captured as 0 until the synchronized done is 1. After a core reset the
register is valid from the third rising ``tck`` edge after the reset is
released, and a status captured earlier must be discarded.

11.5 Register map
-----------------

The registers between ``tdi`` and ``tdo`` are listed below. Each is loaded in
Capture-IR or Capture-DR and shifts one bit per rising ``tck`` in Shift-IR or
Shift-DR, bit 0 first. No data register acts on Update-DR.

===========  ======  ===============================  ================================  ==============================
register     length  selected by                      captures                          update
===========  ======  ===============================  ================================  ==============================
instruction  4       Shift-IR                         0001                              Update-IR, on falling ``tck``
IDCODE       32      IDCODE                           0x2C0D1001 (section 11.3)         none
BIST status  16      BIST                             active, done, fail bits (11.4)    none
bypass       1       SCAN, BYPASS and unused codes    0                                 none
===========  ======  ===============================  ================================  ==============================

A data scan in Test-Logic-Reset or right after it reads IDCODE, because
reset makes IDCODE the current instruction. The status values below are
examples of the BIST status register, read as a 16-bit number with the fail
bits in the order of section 12.

======  ==============================================================
value   meaning
======  ==============================================================
0x0000  no BIST since the last core reset, or the last BIST was aborted
0x8000  BIST running, or just loaded and not yet seen by the core
0x4000  BIST done, every macro passed
0x4008  BIST done, DL3 failed and the other 13 macros passed
======  ==============================================================

12. Memory BIST
===============

Each Update-IR that loads the BIST instruction starts a BIST, also while BIST
is current. A BIST that is still running is then aborted and the new one
starts once the macros are released. The start stops any run or readout as described in section 8.4. While
the BIST is active, bist_active reads 1, instants are dropped (section 4.1),
twiddle accesses are refused and a START is refused. When the March C- test
has finished and the macros are released, bist_active falls and bist_done is
set, and the fail bits are then valid. Done and the fail bits hold until the
next BIST start or core reset. A core reset stops a BIST and clears its
status. If the BIST instruction is still current, the BIST starts again after
the reset.

The fail bits are in the order below, in BIST_STATUS[13:0] and in the BIST
status register of the TAP.

===  =====  ===  =====
bit  macro  bit  macro
===  =====  ===  =====
0    DL0    7    WB2
1    DL1    8    WB3
2    DL2    9    TW
3    DL3    10   CR0
4    UB     11   CR1
5    WB0    12   ACC0
6    WB1    13   ACC1
===  =====  ===  =====

The BIST is aborted when ``bist_mode`` falls before the end, by a new
instruction or by Test-Logic-Reset through ``tms`` or ``trst_n``. The macros
are then released with their guard cycles, bist_active falls and bist_done
stays 0. A new BIST needs the BIST instruction to be loaded again. After a
BIST the macros hold test patterns. The twiddle table must then be loaded
again before TWIDDLES_LOADED is set, and the sample counts start again from 0.

13. Resets
==========

13.1 Reset effects
------------------

Each reset is asserted asynchronously and must stay low for at least the
length below. The effects listed are those of the reset alone.

==============  =======================  =========================================================
reset           minimum length           effect
==============  =======================  =========================================================
``core_rst_n``  256 ns (8 ``ring_clk``)  All ``core_clk`` state is reset. The state becomes IDLE
                                         without a flag, registers and working copies take their
                                         reset values, and flags, counters, the twiddles-loaded
                                         bit, ``phi``, s and the sample counts are cleared. A BIST
                                         stops and its status is cleared. ``prof_tvalid`` falls at
                                         once.
``ring_rst_n``  256 ns (8 ``ring_clk``)  The ring node is reset. Its outputs valid and start fall,
                                         the frame in progress is dropped and the request falls.
                                         Core state is untouched.
``trst_n``      50 ns (1 ``tck``)        The TAP controller enters Test-Logic-Reset, the
                                         instruction becomes IDCODE, and ``scan_mode`` and
                                         ``bist_mode`` fall, which aborts a running BIST
                                         (section 12). Core state is otherwise untouched.
==============  =======================  =========================================================

The core reset must last until the ring node has seen it through its
synchronizer, dropped a pending request and begun to answer for the core. Its
minimum of eight ``ring_clk`` cycles covers that and is also at least 16
``core_clk`` cycles at 62.5 MHz or more. The ring reset must last until the
core has seen the request fall and dropped its acknowledge, while the payload
is still held. In scan mode the reset synchronizers hold their outputs
inactive, so ``core_rst_n`` and ``ring_rst_n`` reset no register behind them.
``trst_n`` acts in all modes.

13.2 Ports during and after reset
---------------------------------

``core_rst_n`` and ``ring_rst_n`` are released through two-stage
synchronizers, and their domains leave reset on the second or third rising
clock edge after the port rises. No port accepts a transfer while the logic
behind it is in reset.

* Core. While the core is in reset the sample inputs are ignored and
  ``prof_tvalid`` is low. The ring node sees the state of ``core_rst_n``
  through a two-stage synchronizer in ``ring_clk``, for its assertion and its
  release. A frame whose byte 13 is sampled on the fourth rising edge of
  ``ring_clk`` after ``core_rst_n`` falls, or later while the reset lasts,
  gets code 1 with read data 0, and a frame whose byte 6 is sampled then
  raises no request. On the first and second edges the node still answers
  for a running core, and on the third either can occur (the third when the
  fall meets the synchronizer's setup time at the first edge). Instants are
  accepted from the fourth rising edge of ``core_clk`` after ``core_rst_n``
  rises. A frame whose byte 6 is sampled on the fourth rising edge of
  ``ring_clk`` after ``core_rst_n`` rises, or later, is served (on the third
  when the rise meets the setup time at the first edge), which includes a
  frame that starts in the first ring cycle after the release. After its reset the core serves only a request
  that rises after the reset has ended.
* Ring. While the ring node is in reset its outputs are low and input bytes
  are neither decoded nor forwarded. Bytes are handled from the fourth rising
  edge of ``ring_clk`` after ``ring_rst_n`` rises, and a frame must not start
  earlier. The first request after the reset is raised only when the node sees
  the acknowledge low.
* TAP. The first rising edge of ``tck`` after ``trst_n`` rises acts on
  ``tms``.

14. Concurrent requests
=======================

The table below gives the outcome wherever two requests can meet on one
address or resource. Where the order is free, either outcome can occur.

=============================  ============================================  ==========================================================================================================================================================================================================================================================
request                        meets                                         outcome
=============================  ============================================  ==========================================================================================================================================================================================================================================================
register access                a run in any state                            served, a holding write applies at the next accepted START, the run is unchanged
register access                another register access                       cannot meet, accesses are served one at a time through one handshake
twiddle access                 engine busy (state not IDLE) or BIST active   refused with code 2 and read data 0, TWIDDLE_REFUSED set, table unchanged
START                          PENDING, RUNNING or READOUT                   refused, START_REFUSED set, the run continues and no settings are copied
START and STOP in one write    any state                                     in IDLE the START acts and the STOP has no effect, otherwise the STOP acts and the START is refused
START with TWIDDLES_LOADED     twiddles-loaded bit clear                     START refused, the bit is set by the same write
START accepted                 period start in the same cycle                the run can begin at that period start or at the next one that meets the conditions, the order is free
STOP                           period start in the same cycle                IDLE and RUN_ABORTED in either order
ERRORS write of 1              new event on that flag in the same cycle      the event wins and the flag stays set
sample write                   engine read of UB or a delay-line macro       the write is served and the engine stalls one cycle, no sample is lost
BIST start                     PENDING or RUNNING                            IDLE at once, RUN_ABORTED set, twiddles-loaded and sample counts cleared
BIST start                     READOUT before the first beat                 IDLE at once, RUN_ABORTED set, twiddles-loaded and sample counts cleared
BIST start                     READOUT during the stream                     offered beat held until it transfers, packet completed with zero beats, PROFILE_ABORTED set, then IDLE, while the BIST runs
BIST active                    sample input                                  instants dropped and counted (section 4.1)
BIST active                    START                                         refused, START_REFUSED set
BIST active                    TWIDDLES_LOADED write                         ignored, because the BIST leaves the table blank
TAP scans, IDCODE, BYPASS      core                                          core untouched
SCAN instruction               core in functional operation                  clock gates open and resets held off, functional behaviour is not defined
BIST status capture            BIST in progress                              active 1, done 0, fail bits 0
new instruction or ``trst_n``  BIST in progress                              BIST aborted, done stays 0
BIST loaded again              BIST in progress or done                      a new BIST starts, one in progress is aborted first, the status reads active until the new BIST ends
STOP                           lag 511 on offer                              the beat transfers, PROFILE_ABORTED set, run_done 0, a STOP served after that transfer has no effect
core reset                     ring access in progress                       code 1 if byte 13 comes while the node sees the core in reset (section 13.2) or the core was reset before the node saw the acknowledge, whether or not the access was performed, request dropped, no access after the reset unless a new frame asks for it
core reset                     register or twiddle write just performed      a performed register write is cleared by the reset, a performed twiddle write stays in the table
ring reset                     request already raised                        performed once with the address and data of its frame or not at all, either can occur, reply lost
core reset                     profile stream                                ``prof_tvalid`` low at once, the packet ends without ``prof_tlast``
core reset                     BIST in progress                              BIST stopped and status cleared, it starts again if the BIST instruction is still current
frame for this node            previous access not yet acknowledged          request raised once the acknowledge falls, code 0 if acknowledged by byte 13, otherwise code 3, performed once either way
frame for this node            an access waiting at any of its bytes 1 to 6  code 3, not performed
start byte                     frame in progress                             old frame abandoned and its reply lost, a raised request is still performed
=============================  ============================================  ==========================================================================================================================================================================================================================================================

15. Revisions
=============

Release 1.2 is a metal-only revision of release 1.1 and differs only in the
values below. Every port, register and TAP behaviour not listed is the same
in both.

======================  ===========  ============================================
item                    release 1.1  release 1.2
======================  ===========  ============================================
ID (0x0000)             0x43504401   0x43504402
STATUS bit 8            reads 0      ``errors_pending``, 1 while ERRORS is not 0
TAP IDCODE              0x1C0D1001   0x2C0D1001
IDCODE version field    1            2
======================  ===========  ============================================

``errors_pending`` reads 1 exactly when a read of ERRORS in place of the
STATUS read would return a non-zero value, and resets to 0 with ERRORS. An
ERRORS write that clears the last flag is seen by the next STATUS read. A
host tells the revisions apart by the low byte of ID or by the IDCODE
version field, and must not read STATUS bit 8 as a flag on a block whose ID
low byte is 0x01.

Release 1.3, not yet signed off, is the same design at a core clock of up
to 133.33 MHz (7.5 ns) instead of 120 MHz, and it keeps release 1.2's values
above, ID and IDCODE included. Its ports, registers, frames and TAP are those
of release 1.2 except for the behaviour listed below, where release 1.2 broke
the rules of this document.

==================================================  ==========================================  ================================================
item                                                release 1.2                                 release 1.3
==================================================  ==========================================  ================================================
reply status done bit (section 10.2)                1 for every code                            1 for code 0 only
frame whose byte 6 meets a raised request (10.3)    code 3, not performed                       waits, performed once (section 14)
core reset state in the ring node (13.2)            assertion seen at once                      seen through a two-stage synchronizer
``prof_tdata``, ``prof_tlast`` after a stop (7)     cleared when the last beat transfers        hold the last beat
BIST loaded while BIST is current (12)              no new BIST, the old status is read         a new BIST starts
``tdo``, ``tdo_en`` budget in the SDC (1.3)         against the falling edge of ``tck``         against the rising edge that captures them
==================================================  ==========================================  ================================================

Two internal stages are added: the reference generator
rounds each product one step after summing it (its sequence takes 19 cycles
in place of 16, still within the closest instant spacing of 20 cycles), and
the accumulator's multipliers take a third stage, so a block's processing
takes one cycle more and ``MAX_BLOCK_CYCLES`` reads one more for the same
run. The readout and the butterfly keep their latencies. The chip's own
identification tells a release 1.3 block from a release 1.2 one. The port
budgets of section 1.3 are unchanged in ns.
