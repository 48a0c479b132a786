# gourdon-cpd

`cpd_locator` is the common-path-distortion locator of a cable headend upstream
receiver, built in IHP SG13G2 for a core clock of 120 MHz (releases 1.0 to
1.2) and laid out on main at the 133.33 MHz speed grade (release 1.3, not
yet released). It forms
a second- or third-order mixing product of two downstream sub-band streams,
shifts it to the upstream channel, and correlates it against the upstream
samples with a 1,024-point FFT and coherent averaging over 1 to 4,096
blocks. Between runs the average
is inverse transformed and streamed to the host as a 512-lag delay profile,
whose peak gives the round-trip delay to a corroded plant connector. The
block is flat, with 14 single-port SRAM macros, full scan, a March C- memory
BIST and an IEEE 1149.1 TAP. The design is described in
[doc/specification.rst](doc/specification.rst), its ports and registers in
[doc/interface.rst](doc/interface.rst), and its hand-off in
[doc/integration.rst](doc/integration.rst).

![routed cpd_locator](runs/routed.png)

The picture shows the routed layout of run rep-3 (commit 2f95905, after
its four repair rounds and the skew round; Metal2 to Metal5), on the
floorplan that every release since 1.1 keeps: five macro rows, three logic
bands, the channels through R2 and R3 and through R4, and the logic area
west of DL2 in R5. Its placement is in [runs/placement.png](runs/placement.png).

## Status

**Release 1.2** (commit 3654065, run route-18, 120 MHz) is the signed-off
design: SIGNOFF PASS in all four modes at the slow, typical and fast
corners, the own final checks, the views and a `--release` run. Its
targets and figures are in the table below and in
[runs/route-18.rst](runs/route-18.rst).

**Main** holds release 1.2's function with five faults against the
interface mended and `tdo` and `tdo_en` timed against the rising edge of
`tck` (Interface, section 15): the reply status sets done only for code 0,
a frame whose byte 6 meets a raised request waits and is performed, the
ring node sees the core reset through a synchronizer, the profile outputs
hold after a stopped packet, and every load of BIST starts a BIST. Its
butterfly's first multiplier stage ends in carry-save form (Specification,
section 10.9). Its RTL, constraints and flow are those of commit 2f95905;
later commits change only checks, the pending list and documents.

Run rep-3 is `make signoff` of 2f95905 from a clean checkout, through the
four repair rounds and the skew round ([runs/rep-3.rst](runs/rep-3.rst)).
Its final layout meets the locked limits' core clock of 7.5 ns (133.33
MHz), and so the required 8.333 ns (120 MHz), in every mode at the slow
corner with OCV and 250 ps of uncertainty: worst setup +0.011 ns at 7.5 ns,
hold +0.033 ns at the fast corner, so the shortest period it meets is
7.489 ns. Slew, capacitance, antennas, DRC, LVS,
static drop, crossings, equivalence, the RTL comparison, gate simulation
and the mutants pass, and so do the own final checks (scan shift through
all eight chains, BIST over the TAP in 5,467 core cycles, the four-state
reset, the clock trees) and the views with their pin match. `tdo` and
`tdo_en` meet their budget in every mode at both corners. The correlation
run draws 40.96 mW against its goal of 41.03 mW.

The sign-off of rep-3 that `make signoff` ran at 2f95905 reads SIGNOFF FAIL
only because that commit's pending list still held the rows for setup at
7.5 ns and for the correlation run's power, which rep-3 meets. The same
layout signed off with the pending list of this commit (run rep-3-s, the
configuration of da9e4c7 with those three rows taken out) reads SIGNOFF
OPEN: every check passes but `record`, whose figures are release 1.2's at
8.333 ns. The layout is therefore not a release: writing release 1.3's
record (`--record`) and a `--release` run are open.

Open items, each a row of `signoff/pending` (the `record` row names its
items):

| item | figure | cause |
|---|---|---|
| `record` | period, setup slack, synthesized cells, cell area, wire length, timed and excepted endpoints, BIST power and the bench windows differ from release 1.2's figures at 8.333 ns | release 1.3's figures are not yet written with `--record`; the excepted endpoints (1,642 against 1,618) follow the new synchronizers, with the same 24 exceptions |
| clock network power | 12.14 mW in rep-3's correlation run (sign-off's clock group) against 10.22 mW | the band and gated trees' `sg13g2_buf_16` levels and dummy loads, and the SRAM branch feeds, repeaters and pads |

## Releases

Each release is rebuilt from its commit by `git checkout COMMIT` and
`make signoff` in a clean checkout with an empty `build/` folder.

| release | commit | core clock | change | signed off by |
|---|---|---|---|---|
| 1.0 | 35f0f41 | 120 MHz | first release | route-7 |
| 1.1 | 846e70e | 120 MHz | register clock gates, clock tree and power | route-16 |
| 1.2 | 3654065 | 120 MHz | metal-only: STATUS bit 8, ID 0x43504402, IDCODE 0x2C0D1001; its `make signoff` builds release 1.1 and then the change | route-18 |
| 1.3 | not released | 133.33 MHz | release 1.2's function at 7.5 ns with five interface faults and the TDO budget mended; run rep-3 of 2f95905 meets every check but the record | not released (record open) |

Release 1.2's metal-only change is kept in `eco/` (its stage, patches and
make file) with its sign-off configuration `signoff/cpd_locator_rev2.toml`.
They run at commit 3654065, where the Makefile includes `eco/eco.mk`; later
commits leave them out of the build and of CI.

The histories are in [runs/history.rst](runs/history.rst), the table of
runs in [runs/runs.rst](runs/runs.rst), and a record of each run that
decided something beside it.

## Targets

The table gives each target with release 1.2's figure (route-18, 120 MHz)
and that of main's layout (run rep-3, commit 2f95905, 133.33 MHz;
runs/rep-3.rst). Powers are estimates at the typical corner.

| target | release 1.2 (route-18) | main, run rep-3 |
|---|---|---|
| core clock, setup at slow with OCV 5% and 250 ps uncertainty | 120 MHz, met in every mode, worst +0.429 ns | 133.33 MHz, met in every mode, worst +0.011 ns |
| hold in every mode at both corners | met, worst +0.065 ns (fast) | met, worst +0.033 ns (fast) |
| slew, capacitance, fanout, DRC, LVS | met | met |
| antennas | met | met |
| block processed within 11,600 cycles | 11,482 cycles | 11,483 cycles |
| synthesized cells within 1.5 times the planned size (93,000) | met (84,067 with ABC's buffers) | met (86,260 with ABC's buffers) |
| 56% utilization, near 1.6:1, die at most 4,913,000 um2 | 55.2% routed, core 1.60:1, die 4,912,140 um2 | 56.3% routed (62,080 cells), same outline |
| `core_clk` skew at most 0.40 ns, insertion at most 2.70 ns | 0.360 ns, 2.086 to 2.445 ns | 0.339 ns, 2.173 to 2.512 ns |
| SRAM clock lead (0.20 to 0.40 ns at 120 MHz, 0.55 to 0.75 ns at 133.33 MHz) | 0.263 to 0.372 ns | 0.621 to 0.701 ns |
| pins and taps as in the pin map | 181 pins, 10 taps | 181 pins, 10 taps (pin match passes) |
| eight chains within 2%, lockup latches | 473 and 472 flops, 4 latches | 540 flops each, 4 latches |
| scan shift, BIST over the TAP, four-state reset on the final netlist | pass | pass |
| hold buffers under 10% of cell area | 2.02% | 1.74% |
| power, all-macro BIST | 98.67 mW | 111.92 mW (goal at most 115.12 mW) |
| power, correlation run | 35.17 mW | 40.96 mW (goal at most 41.03 mW) |
| static IR drop within 1.6% at the heavier workload | 0.42% (BIST) | 0.49% (BIST) |
| clock network power, correlation run | 9.69 mW (at most 9.20 mW), missed | 12.14 mW (at most 10.22 mW), missed |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated test cases against the model, runs `signoff` on the
lock, design, bench, coverage and mutants, checks every register clock
gate's activity against the specification and that the check refuses a
stuck gate enable, shows the reference generator's CORDIC range assertion
firing on an out-of-range fault, compares the butterfly with a bit-exact
reference of its arithmetic and shows that comparison refusing a wrong
rounding constant, takes the flow through placement, checks the placed
database and the floorplan and scan targets, and runs the early sign-off on
the placed database.

| target | what it does |
|---|---|
| `make signoff` | the flow to GDS with its four repair rounds and the skew round on the routed database, then `signoff run signoff/cpd_locator.toml` (all-macro BIST power), the own final checks and the views, with the correlation run's power beside them (`make power-workload`, `signoff/cpd_locator_workload.toml`) |
| `make bench`, `make mutants`, `make reset-x`, `make butterfly-check` | the testbench and the mutants under `signoff`, the four-state reset simulation, and the butterfly against its arithmetic reference |
| `make cases`, `make cases-check`, `make model-test` | the test cases from the model, their check, and the model's own tests |
| `make -f flow/flow.mk flow-place`, `flow-cts`, `flow-grt`, `flow-final`, `flow-eco5` | the flow by stage |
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
