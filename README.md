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

The picture shows the routed layout of run route-3 (Metal2 to Metal5): the
five macro rows, the three logic bands between them and the channels
through the rows. The placement of the same run is in
[runs/placement.png](runs/placement.png).

## Status

The design is **not signed off**. The first full pass is complete: run
route-3 (commit cf92f7a) is routed to GDS with no router violation, and a
complete `signoff run` in all four modes has judged it, except the DRC check,
whose slowest deck had not finished when the run had to stop (so the goals
and record checks, which come after it, and `runs/signoff.csv` are missing
too). Every check that failed stands in [signoff/pending](signoff/pending)
with its figure, and [runs/](runs/runs.rst) records each run and what it
decided.

The RTL is frozen. Its last change is commit 2478bf3, and the freeze is
declared at commit cf92f7a; from here on an RTL change needs a reason from a
report, a review or a failing test, and CI runs the coverage check.

At 56% utilization the measured cell area of route-3 (822,045 um2 of
standard cells, fill excluded, with 1,578,525 um2 of macros) gives a core of
4,286,732 um2, which at 1.6:1 is 2,618.9 by 1,636.8 um. With the supply-ring
margins this is a die of 2,759.1 by 1,780.5 um (`die_area_um2` 4,912,465).
The current die, 2,660.16 by 1,716.12 um, was sized from the 0.64 mm2
estimated before the clock tree and holds the cells at 60.6%.

The table gives each target with the measured figure and the commit and run
that produced it.

| target | measured | commit, run |
|---|---|---|
| core clock 120 MHz, setup at slow, OCV 5%, 250 ps uncertainty | **open**: 6 of 9,577 endpoints miss, worst -1.47 ns (DL2 read data into the butterfly operands), in func and bist; shift and capture meet setup | cf92f7a, route-3 sign-off |
| hold in every mode at every corner | **open**: 4 endpoints miss by up to 0.020 ns at the fast corner (accumulator write data into ACC0) | cf92f7a, route-3 sign-off |
| slew, capacitance and fanout limits | **open**: 270 slew and 70 capacitance misses at the slow corner, worst slew 3.80 ns against 2.51 | cf92f7a, route-3 sign-off |
| clocks propagated, sharp edges, ports at mean arrival | met in every mode | cf92f7a, route-3 sign-off |
| clock-domain crossings | **open**: the first stage of the ring request synchronizer also drives a lockup latch of chain 3 | cf92f7a, route-3 sign-off |
| block processed within 11,600 cycles | 11,482 cycles | cf92f7a, route-3 sign-off (bench) |
| about 31,000 placed cells (estimate) | 62,023 standard cells routed, with 3,750 antenna diodes, 1,295 hold buffers and the clock tree; 42,530 after synthesis without buffers and ties | cf92f7a, route-3 final checks |
| 14 SRAM macros | 14 (7 of 512x64, 6 of 512x32, 1 of 256x32) | cf92f7a, route-3 |
| 56% utilization, near 1.6:1 | **open**: 60.6% routed in a core of 2,520.00 by 1,572.48 um (1.60:1); the outline for 56% is given above | cf92f7a, route-3 final checks |
| macro clock pins about 0.3 ns ahead of the capture flops | all 14 within 0.155 ns of the target 0.3 ns ahead (placement parasitics) | cf92f7a, route-3 clock tree |
| pins: samples west, profile and ring north, TAP and scan south | 181 signal pins on their sides | cf92f7a, route-3 final checks |
| eight scan chains within 2%, lockup latches between domains | 472, 472, 472, 472, 472, 471, 471, 471 (0.21%), four lockup latches; map in [doc/scan_chains.rst](doc/scan_chains.rst) | cf92f7a, route-3 final checks |
| scan shift through every chain, final netlist | all eight chains shift at their mapped lengths | cf92f7a, route-3 final checks |
| BIST on all 14 macros, final netlist, over the TAP | passes, done after 5,411 core cycles | cf92f7a, route-3 final checks |
| no control output unknown after reset (four-state) | met | cf92f7a, route-3 final checks |
| hold buffers under 10% of cell area | 2.57% | cf92f7a, route-3 final checks |
| static IR drop within 1.6% at the heavier workload | the all-macro BIST is the heavier workload (114.6 mW); its drop is 0.47% on VDD and 0.50% on VSS, against 0.41% and 0.45% for the correlation run | cf92f7a, route-3 sign-off and power_bist |
| routing, antennas, LVS | met (no router marker, open or short; antenna check clean; LVS matches) | cf92f7a, route-3 sign-off |
| DRC | **open**: the front-end, back-end and five of the six further decks found no error; the last deck had run 1 h 45 min when the session ended, so the DRC check gave no verdict | cf92f7a, route-3 sign-off |
| testbench, coverage 90%, mutants | 11 runs pass on RTL, synthesized and final netlists; 98.9% of lines and branches; mutants 27 of 30 and 17 of 20 (bars 26 and 14) | cf92f7a, route-3 sign-off |

Skew and insertion delay of the final trees (slow corner, sign-off
parasitics, final checks of route-3) are reported, not judged against a bar:
`core_clk` 0.844 ns of skew over 2.250 to 3.093 ns, `ring_clk` 0.171 ns,
`tck` 0.175 ns.

Open items that the next pass must close, besides the rows above: a repair
on the routed database that keeps the route (both trials failed, see
runs/eco-1.rst), the outline for 56%, the falling-edge TAP flip-flops in
chain 3 (design review F9) and the macro enables during scan shift (F10).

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
| `make flow-final` | the whole flow to the final database, netlist and GDS |
| `make flow-routed-picture` | the routed layout picture, runs/routed.png |
| `make early` | early sign-off on the placed database |
| `make signoff` | the flow to GDS, the full `signoff run`, then the project's own final checks |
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
