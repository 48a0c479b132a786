==============
Design history
==============

The block reached release 1.1 through the runs below. Each run has its own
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
