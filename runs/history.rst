==============
Design history
==============

The block reached release 1.1 through the runs below, and release 1.2 was a metal-only change on it. Each run has its own
record in this folder, and the table of runs is in ``runs.rst``.

RTL freeze and outline
======================

The RTL was frozen at commit cf92f7a. Since then it changed for F10 (commit
51b8cfa) and for the register clock gates of release 1.1 (commit 0a33c51).
The outline comes from the cell area measured at RTL freeze: at 56%
utilization route-3's 822,045 um2 of standard cells and 1,578,525 um2 of
macros give a core of 2,618.88 by 1,636.74 um on the placement grid, in a die
of 2,759.04 by 1,780.38 um (``die_area_um2`` 4,912,140, the locked goal is at
most 4,913,000).

Route-5: floorplan along the data flow
======================================

Route-5 changed the floorplan along the data flow. R5 stands on the south
edge facing north with band S between R4 and R5, so that every delay-line
macro faces a logic band, TW moved beside DL1 to open the channel through R4,
and each SRAM's interface flops are held in front of its pins. Each logic
band has a clock tree of its own. The falling-edge TAP flops are out of scan
(design review F9), and the SRAM wrappers hold every macro enable off in scan
shift (F10), which the final-netlist shift checks. The layout decks run as at
a release, without the kit's extra rules, so a sign-off run takes about 20
minutes (``route-5.rst``).

Route-6: repair rounds on the routed database
=============================================

Route-6 replaced the repair rounds on route-5's routed database. The rounds
read the extraction at sign-off's corner scales, put the cells they add at
SRAM inputs into the pin regions in front of the macros, give each new SRAM
input net a diode, and end a stalled detailed route by routing the nets of
its violations again. The first three rounds balance the clock groups on the
routed tree (``flow/clock_balance.tcl``), which took the ``core_clk`` skew
from 0.889 ns to about 0.33 ns. The fourth moves no register group and
repairs hold on the routed register clocks, and moves only an SRAM branch
that leads by too little. A moved SRAM branch takes a pad of its own beside
its tap's driver, and no root is moved onto a clock gate's output (route-7a).
``route-6.rst`` and ``route-7.rst`` record the runs and trials, and
``closure.rst`` follows each class of miss from route-4 to route-7.

Release 1.2: metal-only change
==============================

Release 1.2 (commit 3654065, run route-18) is a metal-only revision of
release 1.1 that adds STATUS bit 8 (``errors_pending``) and changes the ID to
0x43504402 and the IDCODE to 0x2C0D1001 (gourdon-cpd Interface, section 15).
The change was a stage on release 1.1's final database that connected free
spare cells of the two clusters nearest the register file and the TAP and
routed only the nets whose pins changed, with every other wire held as
special wiring, so that no neighbour moved (Specification, section 12). Its
sign-off configuration froze the ports, pins, pin order, outline, base
layers, the clock tree and the grid's layers TopVia1 and TopMetal1 against
release 1.1's final database. Route-18 built release 1.1 and the change from
a clean checkout and signed both off. The table gives the figures of both
releases from route-18, and ``rev2.rst`` and ``route-18.rst`` record the
trials and the run.

==================================================  ==============================  ==============================
item                                                release 1.1 (route-18)          release 1.2 (route-18)
==================================================  ==============================  ==============================
spare gates used                                    0 of 486                        19
cells added, removed, moved, resized                \-                              0, 0, 0, 0
nets rerouted                                       \-                              44 (goal at most 44)
wire of those nets                                  1,722 um                        5,855 um
worst setup slack (slow), hold slack (fast)         +0.429 ns, +0.065 ns            +0.429 ns, +0.065 ns
``core_clk`` skew                                   0.360 ns                        0.360 ns
power, all-macro BIST (estimate, typical)           98.67 mW                        98.67 mW
power, correlation run (estimate, typical)          35.17 mW                        35.17 mW, clock network 9.69 mW
==================================================  ==============================  ==============================

Release 1.3 keeps release 1.2's function and drops the ECO machinery from
main. Release 1.2 is rebuilt from its own commit, whose ``make signoff``
builds release 1.1 and then applies the change.
