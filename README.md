# gourdon-cpd

`cpd_locator` is the common-path-distortion locator of a cable headend upstream
receiver, built in IHP SG13G2 for a 120 MHz core clock. It forms a second- or
third-order mixing product of two downstream sub-band streams, shifts it to the
upstream channel, and correlates it against the upstream samples with a
1,024-point FFT and coherent averaging over 1 to 4,096 blocks. Between runs the
average is inverse transformed and streamed to the host as a 512-lag delay
profile, whose peak gives the round-trip delay to a corroded plant connector.
The block is flat, with 14 single-port SRAM macros, full scan, a March C- memory
BIST and an IEEE 1149.1 TAP. The design is described in
[doc/specification.rst](doc/specification.rst) and its ports and registers in
[doc/interface.rst](doc/interface.rst).

![routed cpd_locator](runs/routed.png)

The picture shows the routed layout of run route-4 after the second round
of the repair on the routed database (variant eco2 as signed off in run
route-4-eco2; Metal2 to Metal5): the
five macro rows, the three logic bands between them and the channels
through the rows. The placement picture in
[runs/placement.png](runs/placement.png) is that of route-3.

## Status

The design is **not signed off**. Run route-4 (flow files of commit
1f70046) is routed to GDS in the 56% outline, repaired on the routed
database in two rounds (variants eco and eco2) and routed again with no
router violation. A complete `signoff run` in all four modes judged eco2 as
built at commit b3bf562 (run route-4-eco2), and its verdict is SIGNOFF
OPEN: 27 checks pass, DRC among them (every deck finished, in 231
minutes), and two are open. Setup misses at two
endpoints by 0.026 ns at most, and 68 slew and 13 capacitance pins are over
their limits at the slow corner; these stand in
[signoff/pending](signoff/pending) with their figures.
[runs/](runs/runs.rst) records each run and what it decided, and
`runs/signoff.csv` holds the figures of this run.

Since commit 8c7a518 the second repair round applies stronger rules (slew
and load margins, long nets split halfway along their routes; trial d in
[runs/eco-3.rst](runs/eco-3.rst)). Rebuilt from the committed files, that
eco2 has had sign-off's slack and electrical checks only: 5 slew misses at
SRAM inputs (worst 0.689 ns against 0.595), no capacitance miss, setup
-0.002 ns at one endpoint in func and bist and -0.006 ns at two in capture,
hold met (worst +0.045 ns); its own final checks all pass. The next full
sign-off run is due on it. The long nets left cross a macro row from a
driver on its far side, which the floorplan has to mend.

The RTL is frozen. Its last change is commit 2478bf3, and the freeze is
declared at commit cf92f7a; from here on an RTL change needs a reason from a
report, a review or a failing test, and CI runs the coverage check.

The outline comes from the cell area measured at RTL freeze. At 56%
utilization route-3's 822,045 um2 of standard cells (fill excluded) and
1,578,525 um2 of macros give a core of 4,286,732 um2, which at 1.6:1 is
2,618.9 by 1,636.8 um, and with the supply-ring margins a die of 2,759.1 by
1,780.5 um (`die_area_um2` 4,912,465). On the placement grid the layout has
a core of 2,618.88 by 1,636.74 um in a die of 2,759.04 by 1,780.38 um
(`die_area_um2` 4,912,140), and route-4's cells fill 56.2% of the core after the second repair round.

The table gives each target with the measured figure and the commit and run
that produced it.

| target | measured | commit, run |
|---|---|---|
| core clock 120 MHz, setup at slow, OCV 5%, 250 ps uncertainty | **open**: 2 of 9,577 endpoints miss, worst -0.026 ns (reference generator), in func and bist; shift and capture meet setup. Rebuilt eco2: 1 endpoint at -0.002 ns in func and bist, 2 at -0.006 ns in capture | b3bf562, route-4-eco2 sign-off; 8c7a518, slack check only |
| hold in every mode at every corner | met, worst +0.037 ns at the fast corner | b3bf562, route-4-eco2 sign-off |
| slew, capacitance and fanout limits | **open**: 68 slew and 13 capacitance misses at the slow corner (worst slew 0.755 ns against 0.595 at an SRAM address input; 67 of the 68 at SRAM inputs; worst load 385 fF against 300), 2 capacitance misses at typical and fast; fanout met. Rebuilt eco2: 5 slew misses at SRAM inputs, no capacitance miss | b3bf562, route-4-eco2 sign-off; 8c7a518, electrical check only |
| clocks propagated, sharp edges, ports at mean arrival | met in every mode | b3bf562, route-4-eco2 sign-off |
| clock-domain crossings | met | b3bf562, route-4-eco2 sign-off |
| timing exceptions all used | met | b3bf562, route-4-eco2 sign-off |
| block processed within 11,600 cycles | 11,482 cycles | b3bf562, route-4-eco2 sign-off (bench) |
| about 31,000 placed cells (estimate) | 62,467 standard cells routed, with antenna diodes, 1,375 hold buffers, 518 SRAM input buffers and the clock tree; 42,530 after synthesis without buffers and ties | b3bf562, route-4-eco2 final checks |
| 14 SRAM macros | 14 (7 of 512x64, 6 of 512x32, 1 of 256x32) | 1f70046, route-4 |
| 56% utilization, near 1.6:1 | 56.2% routed (828,666 um2 of cells) in a core of 2,618.88 by 1,636.74 um (1.60:1); die aspect 1.550 | b3bf562, route-4-eco2 final checks |
| macro clock pins about 0.3 ns ahead of the capture flops | **open**: the 14 SRAMs' 28 clock pins arrive 0.013 to 0.457 ns ahead of the register mean (slow corner, sign-off parasitics) | b3bf562, route-4-eco2 final checks |
| pins: samples west, profile and ring north, TAP and scan south | 181 signal pins on their sides | b3bf562, route-4-eco2 final checks |
| eight scan chains within 2%, lockup latches between domains | 472, 472, 472, 472, 472, 471, 471, 471 (0.21%), four lockup latches, no first synchronizer stage at a segment end | b3bf562, route-4-eco2 final checks |
| scan shift through every chain, final netlist | all eight chains shift at their mapped lengths | b3bf562, route-4-eco2 final checks |
| BIST on all 14 macros, final netlist, over the TAP | passes, done after 5,411 core cycles | b3bf562, route-4-eco2 final checks |
| no control output unknown after reset (four-state) | met | b3bf562, route-4-eco2 final checks |
| hold buffers under 10% of cell area | 2.71% | b3bf562, route-4-eco2 final checks |
| static IR drop within 1.6% at the heavier workload | all-macro BIST, the heavier workload: 0.42% on VDD and 0.55% on VSS | b3bf562, route-4-eco2 sign-off |
| routing, antennas, LVS | met (no router marker, open or short; antenna check clean; LVS matches) | b3bf562, route-4-eco2 sign-off |
| DRC | met: every deck passed (231 minutes); the SRAMs are black boxes, and density is not checked by sign-off | b3bf562, route-4-eco2 sign-off |
| testbench, coverage 90%, mutants | the bench passes on the RTL and on the synthesized and final netlists; coverage and mutants meet their bars (figures in `runs/signoff.csv`; the six surviving mutants are explained in runs/mut-2.rst) | b3bf562, route-4-eco2 sign-off |

Skew and insertion delay of the final trees (slow corner, sign-off
parasitics, final checks of route-4 eco2) are reported, not judged against
a bar: `core_clk` 1.028 ns of skew over 2.434 to 3.463 ns, `ring_clk`
0.197 ns, `tck` 0.068 ns.

Open items that the next pass must close, besides the rows above: the nets
that cross a macro row from a driver on the far side, which need a
floorplan change rather than more buffers (runs/eco-3.rst): DL2 stands back
to back with DL0 and faces the south band, where its read-data registers
mostly sit by its pins, while 154 of their 206 loads lie in the band above
DL0; the spread of
the SRAM clock arrivals; the falling-edge TAP flip-flops in chain 3 (design
review F9) and the macro enables during scan shift (F10).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated test cases against the model, runs `signoff` on the
lock, design, bench, coverage and mutants, takes the flow through placement, checks the
placed database and the floorplan and scan targets, and runs the early sign-off
on the placed database. Other targets:

| target | what it does |
|---|---|
| `make cases`, `make cases-check` | write the test cases from the model, or compare them with it |
| `make model-test` | the model's own tests (pytest) |
| `make bench`, `make mutants` | the testbench and the mutants under `signoff` |
| `make reset-x` | four-state reset simulation of the RTL in Icarus |
| `make -f flow/flow.mk flow-place` | synthesis through detailed placement and the picture |
| `make -f flow/flow.mk flow-cts`, `flow-grt` | clock tree with repair, and global route (which stops on overflow) |
| `make flow-final` | the whole flow to the routed database, netlist and GDS |
| `make -f flow/flow.mk flow-eco`, `flow-eco2` | the first and second rounds of the repair on the routed database (variants eco and eco2, the second the signed-off result), each with its final report and GDS |
| `make flow-routed-picture` | the routed layout picture, runs/routed.png |
| `make early` | early sign-off on the placed database |
| `make signoff` | the flow to GDS and both repair rounds, the full `signoff run`, then the project's own final checks |
| `make final-checks` | the own checks alone, on the final results |

The own final checks (`scripts/final_checks.sh`) cover what `signoff` does not
measure: scan shift through every chain and BIST over the TAP, both simulated
on the final netlist, the four-state reset simulation, outline, utilization,
pin sides, hold-buffer area, chain lengths, clock skew and insertion per
clock, and clock-path slew where an SDC limits it (none does, so that line
reads N/A). `scripts/final_checks_selftest.sh` shows each of them refusing a
bad input. Their misses stand in `signoff/pending` under keys `final.NAME`.
`scripts/chain_map.py` writes the chain map in `doc/` from the flow's map.

The power workload of the sign-off configuration is chosen by variables. The
all-macro BIST is the heavier one and is the default; the correlation run is
measured by `-D power_run=test=workload -D power_from=run_start_ns -D
power_to=run_end_ns`.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator 5,
Icarus Verilog 13, KLayout and Python 3 (pytest for the model's own tests).
