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

![placed cpd_locator](runs/placement.png)

The picture shows the placed design: the macro rows (grey) with the logic bands
and the central channel between them.

## Status

The design is **not signed off**. It is placed at 120 MHz on the planned
floorplan and has a first clock tree; global routing does not close yet (1,878
units of overflow through the central channel, see runs/cts-1.rst), and
routing, GDS and the sign-off run in every mode are the next stage. The table gives each target with the measured figure and the
commit and run that produced it (runs are described in [runs/](runs/runs.rst)).

| target | measured | commit, run |
|---|---|---|
| core clock 120 MHz, slow corner, OCV 5%, 250 ps uncertainty | placed, ideal clocks: worst setup slack -0.001 ns, total -0.001 ns | d73224b, ci-1 |
| block processed within 11,600 cycles | 11,482 cycles (`FIGURE block_cycles`) | d73224b, ci-1 bench workload |
| about 31,000 placed cells (estimate) | 42,530 cells after synthesis without buffers and ties; 52,887 standard cells placed, with placement buffers | d73224b, synth-1 and ci-1 |
| 14 SRAM macros | 14 (7 of 512x64, 6 of 512x32, 1 of 256x32) | d73224b, ci-1 |
| 56% utilization, near 1.6:1 | 56.0% at the floorplan after scan replacement, 57.4% placed; core 2520.00 x 1572.48 um (1.60:1), die 2660.16 x 1716.12 um | d73224b, ci-1 |
| pins: samples west, profile and ring north, TAP and scan south | all on their sides | d73224b, ci-1 floorplan check |
| eight scan chains within 2%, lockup latches between domains | 472, 472, 472, 472, 472, 471, 471, 471 (0.2%), four lockup latches | d73224b, ci-1 floorplan check |
| testbench, mutants | 11 runs pass; mutants 27 of 30 and 14 of 20 (bars 26 and 14) | d73224b, ci-1 |
| coverage 90% of lines and branches | 98.9% of lines, 98.9% of branches | d73224b, cov-1 |
| static IR drop within 1.6% at the workload | about 2.5% on VDD (estimate at a blanket 10% toggle rate, not the workload) | a75c7b7, grt-trial-1 |
| setup and hold in every mode at slow and fast | not measured in sign-off; after the first clock tree (func, placement wires) setup -0.064 ns at slow, hold +0.044 ns at fast | d73224b, cts-1 |
| hold buffers under 10% of cell area | 2.53% after the first clock tree | d73224b, cts-1 |
| DRC, LVS, antennas | not run | |
| scan shift and BIST on the final netlist | placed netlist, not yet final: all eight chains shift at their mapped lengths; BIST passes on all 14 macros, read over the TAP and the ring | d73224b, ci-1 |

Open items that a later stage must close: the global-route overflow, which
needs TW out of the R2/R3 channel, the early macro clock branch (the macros now
arrive up to 0.265 ns after the registers instead of 0.3 ns before), the static drop estimate above its limit, the falling-edge
TAP flip-flops in chain 3 (design review F9), and the macro enables during
scan shift (F10).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated test cases against the model, runs `signoff` on the
lock, design, bench and mutants, takes the flow through placement, checks the
placed database and the floorplan and scan targets, and runs the early sign-off
on the placed database. Other targets:

| target | what it does |
|---|---|
| `make cases`, `make cases-check` | write the test cases from the model, or compare them with it |
| `make model-test` | the model's own tests (pytest) |
| `make bench`, `make mutants` | the testbench and the mutants under `signoff` |
| `make reset-x` | four-state reset simulation of the RTL in Icarus |
| `make -f flow/flow.mk flow-place` | synthesis through detailed placement and the picture |
| `make -f flow/flow.mk flow-cts`, `flow-grt` | clock tree with repair, and global route (which stops on overflow for now) |
| `make early` | early sign-off on the placed database |

The netlist simulations are `scripts/scan_shift_sim.sh` and
`scripts/netlist_bist_sim.sh`, and `scripts/check_clock_tree.tcl` reports skew,
insertion delay, clock-pin slew and hold-buffer area on a database with a clock
tree.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator 5,
Icarus Verilog 13, KLayout and Python 3 (pytest for the model's own tests).
