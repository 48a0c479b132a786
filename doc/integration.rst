=======================
gourdon-cpd Integration
=======================

1. Block
========

The block ``cpd_locator`` is a flat hard macro in IHP SG13G2. It holds the
common-path-distortion locator with its 14 SRAM macros, full scan, a March C-
memory BIST and an IEEE 1149.1 TAP. The chip connects three sample streams
and a clock on the west edge, the profile stream and the register ring on the
north edge, and the TAP and scan ports on the south edge. It feeds each supply
rail at five TopMetal1 taps and leaves TopMetal2 to the chip. Function, ports
and registers are specified in gourdon-cpd Specification and gourdon-cpd
Interface.

The main figures for integration are listed below.

================  ==========================================================================
figure            value
================  ==========================================================================
die               2,759.04 by 1,780.38 um, origin at the lower-left corner
core              2,618.88 by 1,636.74 um, from (70.08, 71.82) to (2,688.96, 1,708.56)
clocks            ``core_clk`` 120 MHz, ``ring_clk`` 31.25 MHz, ``tck`` 20 MHz, asynchronous
supply            one domain, VDD and VSS, 1.08 to 1.32 V (1.20 V nominal)
signal layers     Metal1 to Metal5
grid layers       Metal1, Metal5 and TopMetal1
left to the chip  TopMetal2 and TopVia2 over the whole die
macros            14 single-port SRAMs, 1.58 mm2
================  ==========================================================================

Figures marked as measured come from the latest complete sign-off run,
named in each table. That is run route-18, ``make signoff`` of release 1.2
from a clean checkout, which signs off release 1.1 and release 1.2 side by
side, or run route-16, release 1.1's own, whose layout route-18 rebuilt
unchanged. Release 1.2 differs from release 1.1 only in 19 spare gates and
44 nets (Specification, section 12), and its figures equal release 1.1's
where no other is given. Power figures of other workloads come from
runs on the former floorplan and are named as such.

1.1 Hand-off views
------------------

``make views`` builds the views below in ``build/views`` from the final
routed database and the parasitics that sign-off extracted from it, and
``make views-rev2`` builds release 1.2's in ``build/views_rev2``.

=================================  ==============================================================
file                               content
=================================  ==============================================================
``cpd_locator.gds``                full layout with the SRAM layouts merged
``cpd_locator.lef``                abstract with the pins, the supply taps and blockages on Metal1
                                   to TopMetal1, TopMetal2 left free
``cpd_locator_MODE_CORNER.lib``    timing model of one mode at the slow or fast corner (section 9)
``cpd_locator.v``                  netlist of the routed design, and ``cpd_locator_pg.v`` with
                                   its supply connections
``cpd_locator_CORNER.spef``        extracted parasitics at the slow, typical and fast corners
``cpd_locator_MODE_CORNER.sdc``    constraints of one mode at the slow, typical or fast corner,
                                   every port budget written as a number
``views.txt``                      the modes that have timing models of their own
=================================  ==============================================================

2. Power and workloads
======================

The block draws its power from one supply domain. The sign-off workload is
the heavier of a full correlation run and an all-macro BIST, and the BIST is
the heavier by measurement. The power at each workload is listed below, from
sign-off's power analysis with switching activity from a simulation without
cell delays. Glitch power is therefore left out, and the figures are
estimates. Run eco-3d is the second repair round of route-4 as rebuilt at
commit 8c7a518.

=============================================  ==============  ===============  ============
workload                                       measured power  drop, VDD / VSS  run
=============================================  ==============  ===============  ============
all-macro BIST, fault-free                     98.67 mW        0.35% / 0.42%    route-16
full correlation run (bench workload)          35.17 mW        0.21% / 0.24%    route-16-pw
all-macro BIST, fault-free                     114.24 mW       0.42% / 0.55%    eco-3d
all-macro BIST, two faults injected            114.01 mW       0.42% / 0.55%    route-4-eco2
full correlation run (bench workload)          55.83 mW        0.37% / 0.46%    eco-3d
=============================================  ==============  ===============  ============

The BIST draws nearly three times the power of the correlation run, most of
it in the 14 macros (84.0 mW of the fault-free BIST). In the run with two faults
injected, the faults are placed in the simulation models of DL3 and WB2 to
exercise the fail bits. Run route-16-pw measured the correlation run on
route-16's database with sign-off's power and drop checks alone.

3. Outline and pins
===================

3.1 Outline
-----------

The die is a rectangle of 2,759.04 by 1,780.38 um. The core is inset by
70.08 um on the west and east and by 71.82 um on the south and north, which
holds the supply ring. Macro rows and logic bands run east to west, and their
order is given in gourdon-cpd Specification, section 8. The block has no pin
on the east edge.

3.2 Pin regions
---------------

Each interface has its pins in one region of one edge, next to the unit that
uses them. The regions below are set by the floorplan. Positions are in um
along the edge, y on the west edge and x on the north and south edges.

=======================================================================  =====  ======  =================
pins                                                                     edge   layer   region (um)
=======================================================================  =====  ======  =================
``us_tdata``, ``us_tvalid``                                              west   Metal3  1,287.00-1,517.22
``core_clk``, ``core_rst_n``                                             west   Metal3  677.52-900.54
``dsa_*``, ``dsb_*``                                                     west   Metal3  71.82-486.18
``prof_*``, ``ring_*``                                                   north  Metal4  854.56-1,904.48
``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``, ``scan_en``  south  Metal4  575.04-615.04
``scan_in[i]``, ``scan_out[i]``                                          south  Metal4  95.08-1,095.00
=======================================================================  =====  ======  =================

The west regions lie beside band N, band C, and band S with the logic area of
R5. The north region is the window in R1 between ACC0 and ACC1, and the south
regions lie below the logic area of R5, west of DL2. Each chain has its pins
in a slice of 108.74 um starting at x = 95.08 + 118.74 i, with 60 um more for
chains 4 to 7 to clear the TAP pins, so chain 0 is farthest west.

The position of every pin is listed in gourdon-cpd Pin Map, which
``scripts/pin_map.tcl`` writes from the final database of run route-16.
Pins are fixed before placement and do not move in later steps of the flow.

Signal pins are 0.20 um wide and 0.72 um deep. Each input is driven by an
``sg13g2_buf_4`` and each output is loaded with 20 fF in timing, and the chip
must keep to these or time the ports again.

4. Supply
=========

4.1 Taps
--------

VDD and VSS each enter the block at five TopMetal1 taps, three on one edge
and two on the other. A tap continues a 16 um TopMetal1 strap of the block to
the die edge, and the chip joins it there on TopMetal1 or through TopVia2
from its own TopMetal2. The taps and their currents at the BIST workload are
listed below. The currents come from sign-off's static IR analysis of run
route-16, read by ``scripts/tap_currents.py``, and add up to 82.2 mA per
rail (98.67 mW at 1.20 V). The chip should scale them by 1.25 for its own
analysis.

===  =====  =============  ==========  =====================  ============
net  edge   x centre (um)  size (um)   measured current (mA)  run
===  =====  =============  ==========  =====================  ============
VDD  north  480.08         16 x 5.82   21.65                  route-16
VDD  north  1,380.08       16 x 5.82   9.68                   route-16
VDD  north  2,280.08       16 x 5.82   23.24                  route-16
VDD  south  900.08         16 x 5.82   9.34                   route-16
VDD  south  1,860.08       16 x 5.82   18.29                  route-16
VSS  north  930.08         16 x 38.82  13.50                  route-16
VSS  north  1,830.08       16 x 38.82  12.45                  route-16
VSS  south  450.08         16 x 38.82  17.57                  route-16
VSS  south  1,350.08       16 x 38.82  15.31                  route-16
VSS  south  2,310.08       16 x 38.82  23.38                  route-16
===  =====  =============  ==========  =====================  ============

The VSS taps are deeper because VSS has the inner ring, so they cross the
Metal5 side of the VDD ring on TopMetal1. The block's TopMetal1 straps run
north to south at a pitch of 60 um, VSS at x = 90.08 + 60 k and VDD at
x = 120.08 + 60 k (centres, 16 um wide).

4.2 IR-drop budget
------------------

The static IR drop must stay within 2% per rail at 1.25 times the heavier
workload, from the chip's supply to every cell. Static drop is linear in
current, so this is 1.6% at the workload itself. The drops of the chip grid
and of the block add, so the budget is shared. The block takes 0.8% at the
workload (1.0% at 1.25 times) from its taps to its cells, and the chip has
the other 0.8% (1.0%) from its supply to the taps. The block's sign-off
check measures its part with ideal supplies at the ten taps.

====  =============  =====================  ============
rail  block share    measured, at workload  run
====  =============  =====================  ============
VDD   0.8% (9.6 mV)  0.35% (4.19 mV)        route-16
VSS   0.8% (9.6 mV)  0.42% (5.05 mV)        route-16
====  =============  =====================  ============

4.3 TopMetal2
-------------

TopMetal2 and TopVia2 are free over the whole die. The GDS of run
route-16 holds no shape on either layer (read with KLayout), and the
abstract of ``make views`` leaves both free. The chip can run its own
straps there. Over the block they must keep the kit's rule TM2.bR as
anywhere else, which requires 5 um between two TopMetal2 lines where one of
them is wider than 5 um and they run side by side for more than 50 um.

4.4 Decoupling capacitance
--------------------------

The block's clock network switches up to about 127 pF at each edge, and
holding the rails within 10% of VDD by charge sharing needs about 1.15 nF
between them near the block, of which its own wiring gives about 0.5 nF
(gourdon-cpd Specification, section 10.8). The block holds decap cells for
the rest, placed after routing in place of fill, beside the clock drivers
and in the densest logic. The table gives what it presents to the chip's
rails (typical corner, from the cells' gate capacitance).

=========  ==================  ===================  =================
rail pair  decap cells         capacitance          run
=========  ==================  ===================  =================
VDD, VSS   20,396              663.3 pF             route-16
=========  ==================  ===================  =================

The capacitance lies between VDD and VSS only, so each rail sees it
against the other. The chip need not add decoupling for the block's own
switching, and counts the block's cells in its budget for the rest.

5. Clocks and resets
====================

5.1 Clocks
----------

The three clocks below are mutually asynchronous in functional and BIST
operation. Each is timed with an uncertainty of 250 ps for setup and 50 ps
for hold and with 5% on-chip variation, at the slow corner (1.08 V, 125 C)
for setup and hold and at the fast corner for hold. In scan shift and
capture the tester drives all three pins from one 25 MHz edge (section 7).

============  ==================  =========================  ===================================  ============
clock         period              domain                     measured insertion delay (slow)      run
============  ==================  =========================  ===================================  ============
``core_clk``  8.333 ns (120 MHz)  datapath, 14 macros, BIST  2.084 to 2.444 ns, 0.360 ns of skew  route-16
``ring_clk``  32 ns (31.25 MHz)   ring node                  1.005 to 1.087 ns, 0.082 ns of skew  route-16
``tck``       50 ns (20 MHz)      TAP                        0.512 to 0.579 ns, 0.068 ns of skew  route-16
============  ==================  =========================  ===================================  ============

The port budgets of every interface are given against the mean arrival of
each clock at its registers, as specified in gourdon-cpd Interface, section
1.3.

5.2 Resets
----------

Each clock domain has its own active-low reset. Each is asserted
asynchronously and must stay low for the minimum length below. Their
effects are specified in gourdon-cpd Interface, section 13.

==============  =======================  ======================================================================
reset           minimum length           release
==============  =======================  ======================================================================
``core_rst_n``  256 ns (8 ``ring_clk``)  free, through two-stage synchronizers in ``core_clk`` and ``ring_clk``
``ring_rst_n``  256 ns (8 ``ring_clk``)  free, through a two-stage synchronizer in ``ring_clk``
``trst_n``      50 ns (1 ``tck``)        0 to 20 ns after a rising ``tck``, with ``tms`` high
==============  =======================  ======================================================================

``trst_n`` acts on the TAP without a synchronizer, so that the controller
leaves Test-Logic-Reset on the same ``tck`` edge as the chip TAP. Its release
is timed for recovery at every TAP flip-flop within the 30 ns that are left
of the ``tck`` period. In scan test the reset synchronizers hold their
outputs inactive, but their own flip-flops are on the chains, so the tester
must hold ``core_rst_n`` and ``ring_rst_n`` high.

6. Test access port
===================

The TAP of the block is chained behind the boundary-scan TAP of the chip. It
shares ``tck``, ``tms`` and ``trst_n`` with that TAP, and ``tdi`` comes from
the chip TAP's data output. The block's ``tdo`` goes to the chip's TDO pin
with ``tdo_en`` as its enable, and both change on the falling edge of
``tck``. The block has no boundary-scan register, which belongs to the chip.

An instruction scan therefore shifts 4 more bits than the chip TAP alone, and
a data scan 1 more bit while the block is in BYPASS. Bits enter the chip TAP
first, so the bits for the block go first in each scan, and the block's
register also leaves first at the chip's TDO pin. The controller,
instructions and data registers are specified in gourdon-cpd Interface,
section 11, and the values that the chip's test program needs are listed
below.

=======================  ==============================================================
item                     value
=======================  ==============================================================
instruction length       4 bits, Capture-IR loads 0001
instruction after reset  IDCODE (0001)
IDCODE                   0x2C0D1001 (release 1.2), 0x1C0D1001 (release 1.1)
BIST                     1000, 16-bit BIST status register
SCAN                     1001, 1-bit bypass, sets scan mode
BYPASS                   1111 and every other code, 1 bit, captures 0
TRST                     ``trst_n``, active low, asynchronous
=======================  ==============================================================

The manufacturer field (bits 11:1) is 0x000 in the delivered block. The chip
sets it through the ``IDCODE`` parameter of ``cpd_locator``, which needs a new
synthesis, or reads the block's IDCODE as it is. Release 1.2's layout holds
0x2C0D1001 in its metal, so a chip that keeps that layout reads version 2,
and one that changes the parameter synthesises the block afresh.

7. Scan
=======

7.1 Entering scan mode
----------------------

Scan mode is set by the SCAN instruction of the TAP. The tester resets the
TAP with ``trst_n`` or with five ``tck`` edges with ``tms`` high, loads 1001
into the block's instruction register through Shift-IR and Update-IR, and
moves the controller to Run-Test/Idle. ``scan_mode`` rises on the falling
edge of ``tck`` in Update-IR. The tester then holds ``tms`` low and
``trst_n`` high, so that the controller stays in Run-Test/Idle while ``tck``
runs as one of the scan clocks. The TAP controller, its instruction register
and its falling-edge flip-flops (``tdo``, ``tdo_en`` and the BIST start
flag) are not on the chains, so shifting leaves the mode as it is.

In scan mode every clock gate is open and every reset synchronizer holds its
output inactive. ``scan_en`` selects shift (1) or capture (0).

7.2 Test clocks and scan enable
-------------------------------

The tester drives ``core_clk``, ``ring_clk`` and ``tck`` from one edge at 40
ns (25 MHz), and the paths between the domains are timed as one clock. The
scan ports have the budgets below against that edge.

===========================  ======  ===========
ports                        dir     budget (ns)
===========================  ======  ===========
``scan_en``, ``scan_in[i]``  input   0 to 16
``scan_out[i]``              output  0 to 16
===========================  ======  ===========

``scan_en`` is timed in the capture mode at both corners, so it can change
between any two test clock edges within its budget. In shift, ``scan_en``
holds every SRAM enable of the wrappers low (``A_MEN``, ``A_WEN``,
``A_REN``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and
``A_BIST_REN``), so shifting writes no word and never changes ``A_BIST_EN``
next to an access. The macros are not scanned, and their contents are not
used in scan test.

7.3 Chains
----------

The eight chains run from ``scan_in[i]`` to ``scan_out[i]``. They are
stitched in placement order, so their lengths change with each layout, and
the chain map of the final run is given in the Scan chain map. The lengths
measured on the final netlist by the scan shift simulation are listed
below.

=====  ===============  ========================  ============
chain  measured length  lockup latches            run
=====  ===============  ========================  ============
0      473              0                         route-16
1      473              0                         route-16
2      473              2 (``tck`` segment)       route-16
3      473              0                         route-16
4      473              2 (``ring_clk`` segment)  route-16
5      473              0                         route-16
6      473              0                         route-16
7      472              0                         route-16
=====  ===============  ========================  ============

A pattern shifts in for as many cycles as the longest chain has flip-flops.
The falling-edge TAP flip-flops (``tdo``, ``tdo_en``, the BIST request
toggle and the BIST start flag) are not on the chains.

8. Memory BIST
==============

The memory BIST tests all 14 macros in parallel with March C- at the core
clock. It is started and read over the TAP as below, with ``core_clk``
running and the core out of reset.

====  ===========================================================================================
step  action
====  ===========================================================================================
1     Wait at least three ``tck`` cycles after ``core_rst_n`` rises, so that the status is valid.
2     Load BIST (1000) through Shift-IR and Update-IR. The BIST starts.
3     Wait in Run-Test/Idle for the length of the BIST (table below).
4     Capture and shift the 16-bit status register, bit 0 first.
5     Repeat step 4 until done (bit 14) is 1 and active (bit 15) is 0.
6     Bits 13:0 are the fail bits of the macros. The BIST passes when all of them are 0.
====  ===========================================================================================

While the BIST instruction is current its status reads active until the
core answers, so a stale done is never seen. A new instruction or a TAP
reset before done aborts the BIST. Once the BIST has finished, done and the
fail bits hold until the next BIST or core reset, and they can also be read
in the register BIST_STATUS over the ring. Loading BIST again starts a new
BIST, also while one runs. The BIST aborts any run, drops incoming samples
and leaves the macros with test patterns, so the host must load the twiddle
table again before the next run. The figures below were measured in the
simulation of the routed netlist at a core clock of 7.5 ns and a TCK of
50 ns.

=================================================================================================  =================  ==========
figure                                                                                             measured           run
=================================================================================================  =================  ==========
BIST length, from the Update-IR to the first status capture that reads done, polling as in step 5  5,467 core cycles  rep-1-base
status reads until done                                                                            20                 rep-1-base
status with no fault                                                                               0x4000             rep-1-base
=================================================================================================  =================  ==========

9. Timing models
================

The timing models are written by ``make views`` from the routed netlist with
its extracted parasitics, at the slow corner (1.08 V, 125 C) and at the fast
corner (1.32 V, -40 C). Each model stands for one mode, with the clocks and
case settings of that mode's SDC, as listed below. The chip uses the
``func`` model for its functional timing.

===========  ====================================================================================
model        stands for
===========  ====================================================================================
``func``     functional operation, the three asynchronous clocks, scan mode 0, ``scan_en`` 0
``shift``    scan shift, all clocks at 40 ns from one edge, scan mode 1, ``scan_en`` 1
``capture``  scan capture, all clocks at 40 ns, scan mode 1, ``scan_en`` timed
``bist``     memory BIST, the clocks of ``func``, BIST mode 1, scan mode 0, ``scan_en`` 0
===========  ====================================================================================

A test mode has models of its own only where its ports time differently
from ``func`` at one of the corners. Otherwise the ``func`` models serve for
it, and ``views.txt`` says so. The SRAMs have no timing view at -40 C, so the
fast models use their -55 C view.

10. Spare cells
===============

The block holds spare cells for a later change in the metal layers alone
(specification, section 8.5). Each cluster has four inverters, four
two-input NAND and four NOR gates, two multiplexers, two buffers and two
scan flip-flops, with every input tied low through the cluster's ties and
every output open. The spare flip-flops are clocked by ``core_clk`` from
their band's tree and held in reset. ``doc/spare_cells.csv`` lists every
spare cell and tie with its cluster, cell, function, state (free while its
output is open), access, area, place (lower left corner, um) and
orientation. Access reads ``open``, or ``covered`` with the pins that other
nets' Metal1 and Metal2 shapes, grown by half a wire and a spacing, leave
without room for a via; such a spare cannot be used while those wires stay.
The list is generated by ``scripts/spare_map.tcl`` (``make spare-map``) from
the last repair round's database. The list comes from
run route-18 (release 1.2, whose change uses 19 spares of ``spare_band_C_3``
and ``spare_R4_gap_1``), and by area it holds:

=========================  ========  =====  ==========  =================
area                       clusters  gates  free gates  free and open
=========================  ========  =====  ==========  =================
window in R1               1         18     18          17
band N                     7         126    126         119
channel through R2 and R3  6         108    108         104
band C                     6         108    95          92
channel through R4         1         18     12          8
band S                     4         72     72          70
logic area west of DL2     2         36     36          36
total                      27        486    467         446
=========================  ========  =====  ==========  =================

Release 1.3 has its own list once its final database is signed off.

A change takes a spare's input off its tie and joins it to the signal, and
its output to the new load; the tie cells stay, since each feeds several
inputs.
