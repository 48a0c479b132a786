# gourdon-cpd

`cpd_locator` is the common-path-distortion locator of a cable headend upstream
receiver, built in IHP SG13G2 for a core clock of 133.33 MHz (release 1.3;
releases 1.0 to 1.2 ran at 120 MHz). It forms a second- or third-order mixing
product of two downstream sub-band streams, shifts it to the upstream
channel, and correlates it against the upstream samples with a 1,024-point
FFT and coherent averaging over 1 to 4,096 blocks. Between runs the average
is inverse transformed and streamed to the host as a 512-lag delay profile,
whose peak gives the round-trip delay to a corroded plant connector. The
block is flat, with 14 single-port SRAM macros, full scan, a March C- memory
BIST and an IEEE 1149.1 TAP. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and its hand-off in
[doc/integration.rst](doc/integration.rst).

![routed cpd_locator](runs/routed.png)

The picture shows the routed layout of release 1.1 (run route-16, last
repair round; Metal2 to Metal5), whose floorplan release 1.3 keeps: five
macro rows, three logic bands, the channels through R2 and R3 and through
R4, and the logic area west of DL2 in R5.

## Status

**Release 1.2** (commit 3654065, run route-18, 120 MHz) is the signed-off
design: SIGNOFF PASS in all four modes at the slow, typical and fast
corners, the own final checks, the views and a `--release` run. Its
targets and figures are in the table below and in
[runs/route-18.rst](runs/route-18.rst).

**Release 1.3** (133.33 MHz, a 7.5 ns core clock) is under way on main and
is not signed off. It keeps release 1.2's function, ID, IDCODE, outline,
pins and supply taps. The shorter clock is closed by synthesis with Booth
multipliers, reference-generator rewrites of equal function (a carry-save
rounding sum, a carry-save CORDIC step, the gain step's own sum), an SRAM clock lead of
0.65 ns, and the BIST compare of each macro held beside its pins
(Specification, section 10.9, and design review, section 6). Trial p4,
taken through routing and sign-off, passed 24 checks and missed setup at one
endpoint, the BIST compare of DL1 (-0.262 ns), whose nets routed around the
macro row; the correlation run drew 39.17 mW against the goal of 41.03 mW.
The fixes since (the compare tree, the gain step's sum and every pin placed
from the pin map) have been tried only as far as the clock tree and global
route (trials p5 and p6), not through a full run. The trials and stopped runs are
in [runs/grade-1.rst](runs/grade-1.rst).

Open items, each a row of `signoff/pending`:

| item | figure | cause |
|---|---|---|
| setup | -0.262 ns at `u_dl1.bist_fail` (trial p4, sign-off); -0.60 ns at the clock tree (trial p6, the present RTL) | DL1's compare tree on the far side of its macro row, now moved beside its fail flag (+0.27 and +0.24 ns at the tree in p5 and p6); the reference generator and the multipliers move by half a nanosecond with the placement, and the present RTL and flow have not had a full run |
| `record` | release 1.2's figures at 8.333 ns | release 1.3's are written with `--record` once a run passes |
| `core_clk` skew and SRAM clock lead | 0.552 ns (at most 0.40 ns); DL3 0.332 ns (0.55 to 0.75 ns) | read-gate groups of ACC0, DL3 and UB and band S's region buffer find no earlier tap within 400 um in their band; no band-S tap is early enough for DL3 |
| clock network power, correlation run | 10.49 mW at 133.33 MHz (trial p4) against 9.20 mW scaled to 10.22 mW; 9.69 mW at 120 MHz in release 1.2 | the `sg13g2_buf_16` inner levels of the band and gated trees and the tree builder's dummy loads; four attempts in release 1.1 missed it |

## Releases

Each release is rebuilt from its commit by `git checkout COMMIT` and
`make signoff` in a clean checkout with an empty `build/` folder.

| release | commit | core clock | change | signed off by |
|---|---|---|---|---|
| 1.0 | 35f0f41 | 120 MHz | first release | route-7 |
| 1.1 | 846e70e | 120 MHz | register clock gates, clock tree and power | route-16 |
| 1.2 | 3654065 | 120 MHz | metal-only: STATUS bit 8, ID 0x43504402, IDCODE 0x2C0D1001; its `make signoff` builds release 1.1 and then the change | route-18 |
| 1.3 | main, under way | 133.33 MHz | release 1.2's function re-implemented at 7.5 ns | not yet |

The histories are in [runs/history.rst](runs/history.rst), the table of
runs in [runs/runs.rst](runs/runs.rst), and a record of each run that
decided something beside it.

## Targets

The table gives each target with release 1.2's figure (route-18, 120 MHz)
and the figure of trial p4 at 133.33 MHz (the flow of commit f5d5d5d taken
through sign-off, not a release; runs/grade-1.rst).

| target | release 1.2 (route-18) | release 1.3, trial p4 |
|---|---|---|
| core clock, setup at slow with OCV 5% and 250 ps uncertainty | 120 MHz, met in every mode, worst +0.429 ns | 133.33 MHz, one endpoint misses, -0.262 ns |
| hold in every mode at both corners | met, worst +0.065 ns (fast) | met, worst +0.056 ns (fast) |
| slew, capacitance, fanout, antennas, DRC, LVS | met | met |
| block processed within 11,600 cycles | 11,482 cycles | 11,482 cycles |
| synthesized cells within 1.5 times the planned size (93,000) | met (84,067 with ABC's buffers) | met (47,148 with ABC's buffers) |
| 56% utilization, near 1.6:1, die at most 4,913,000 um2 | 55.2% routed, core 1.60:1, die 4,912,140 um2 | 55.0% routed, same outline |
| `core_clk` skew at most 0.40 ns, insertion at most 2.70 ns | 0.360 ns, 2.086 to 2.445 ns | 0.552 ns, missed; 2.018 to 2.570 ns |
| SRAM clock lead (0.20 to 0.40 ns at 120 MHz, 0.55 to 0.75 ns at 133.33 MHz) | 0.263 to 0.372 ns | 0.332 to 0.755 ns, missed at DL3 |
| pins and taps as in the pin map | 181 pins, 10 taps | 68 pins moved (since placed from the map) |
| eight chains within 2%, lockup latches | 473 and 472 flops, 4 latches | 478 and 477 flops |
| scan shift, BIST over the TAP, four-state reset on the final netlist | pass | pass |
| hold buffers under 10% of cell area | 2.02% | 1.66% |
| power, all-macro BIST (estimate, typical corner) | 98.67 mW | 109.76 mW (goal at most 115.12 mW) |
| power, correlation run (estimate, typical corner) | 35.17 mW | 39.17 mW (goal at most 41.03 mW) |
| static IR drop within 1.6% at the heavier workload | 0.42% (BIST) | 0.46% (BIST) |
| clock network power, correlation run | 9.69 mW (at most 9.20 mW), missed | 10.49 mW (at most 10.22 mW), missed |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated test cases against the model, runs `signoff` on the
lock, design, bench, coverage and mutants, checks every register clock
gate's activity against the specification and that the check refuses a
stuck gate enable, takes the flow through placement, checks the placed
database and the floorplan and scan targets, and runs the early sign-off on
the placed database.

| target | what it does |
|---|---|
| `make signoff` | the flow to GDS with its four repair rounds on the routed database, then `signoff run signoff/cpd_locator.toml` (all-macro BIST power), the own final checks and the views, with the correlation run's power beside them (`make power-workload`, `signoff/cpd_locator_workload.toml`) |
| `make bench`, `make mutants`, `make reset-x` | the testbench and the mutants under `signoff`, and the four-state reset simulation |
| `make cases`, `make cases-check`, `make model-test` | the test cases from the model, their check, and the model's own tests |
| `make -f flow/flow.mk flow-place`, `flow-cts`, `flow-grt`, `flow-final`, `flow-eco4` | the flow by stage |
| `make final-checks`, `make views`, `make spare-map` | the own checks, the hand-off views with the pin match against the pin map, and the spare cell list |

The own final checks (`scripts/final_checks.sh`) cover what `signoff` does not
measure: scan shift through every chain and BIST over the TAP on the final
netlist, the four-state reset simulation, outline, utilization, pin sides,
hold-buffer area, chain lengths, clock skew, insertion and SRAM clock lead.
`scripts/final_checks_selftest.sh` shows each refusing a bad input.
`make views` also compares the abstract LEF with the pin map
(`scripts/pin_match.py`) and shows the comparison refusing a moved pin and a
moved tap.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator 5,
Icarus Verilog 13, KLayout and Python 3 (pytest for the model's own tests).
