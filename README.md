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

The picture shows the routed layout of release 1.1 (run route-16, last
repair round; Metal2 to Metal5), whose base layers release 1.2 keeps: five
macro rows, three logic bands, the channels through R2 and R3 and through
R4, and the logic area west of DL2 in R5. The placement picture of route-5
is in [runs/placement.png](runs/placement.png).

## Status

**Release 1.2** is commit 3654065, a metal-only revision of release 1.1
that adds STATUS bit 8 (`errors_pending`) and changes the ID and the
IDCODE (table below). `make signoff` from a clean clone of it into an
empty build folder (run route-18, 2 hours 38 minutes) builds release 1.1,
then the change on release 1.1's final database, and signs both off side
by side.
Both give **SIGNOFF PASS** in all four modes (func, shift, capture, bist)
at the slow, typical and fast corners, DRC and LVS included: release 1.1
with every figure within `record`'s bars of route-16, release 1.2 with its
`frozen` items and goals as well. The project's own final checks pass, 11
of 11, on both (the clock-path slew line is N/A, since no SDC limits it),
and the views of both build and read back. `signoff run
signoff/cpd_locator_rev2.toml --release` then passes on the same build
(route-18-rel). The lock check has no locked copy to compare in a fresh clone
and reads N/A there. The commits after 3654065 change documents, run
records and the spare cell list generated from route-18.

**Release 1.1** is commit 846e70e (run route-16, SIGNOFF PASS with
`--record` and `--release`), and route-18 rebuilds it unchanged: its RTL,
constraints, flow scripts and the lock are the same in release 1.2, and
release 1.2's sources are the patches in `eco/` applied to a copy in
`build/rev2/src`. **Release 1.0** is commit 35f0f41 (run route-7) and stays
buildable. The designs' histories are in [runs/history.rst](runs/history.rst)
and the records of every run in [runs/](runs/runs.rst).

One target of release 1.1 is missed and stands after four attempts, in
both releases, since a metal-only change cannot alter the clock tree. It is
the only row of `signoff/pending`, under the project's own key
`clock_power`. Sign-off reads only rows whose key names one of its
configurations, so the row neither opens nor fails a sign-off run, and the
`--release` runs pass with it listed (route-16-rp, route-18-rel); the row
keeps the miss on the list until the target is met.

| item | measured (route-16-pw) | target | cause |
|---|---|---|---|
| clock network power, correlation run | 9.69 mW (release 1.0: 18.39 mW) | at most 9.20 mW | the `sg13g2_buf_16` inner levels of the band and gated trees (4.29 mW), where a smaller buffer made the tree 0.3 ns later, and the tree builder's 321 dummy loads (0.43 mW). Trial c7 (11.09 mW), route-10 (9.87 mW) and route-15 (9.74 mW) missed it; route-17 (the tree without dummy loads) drew 9.08 mW but missed the `core_clk` skew target (0.441 ns) and hold at one scan input (-0.015 ns) |

### Release 1.2

The two releases differ in the values below (gourdon-cpd Interface,
section 15). A host tells them apart by the low byte of ID or the IDCODE
version field.

| item | release 1.1 | release 1.2 |
|---|---|---|
| ID (0x0000) | 0x43504401 | 0x43504402 |
| STATUS bit 8 | reads 0 | `errors_pending`, 1 while ERRORS is not 0 |
| TAP IDCODE | 0x1C0D1001 | 0x2C0D1001 |

The change is the stage `eco/metal_eco.tcl` on release 1.1's final
database (Specification, section 12). It connects free spare cells of the
two clusters nearest the register file and the TAP and routes only the
nets whose pins change, with every other wire held as special wiring for
the route, so that no neighbour moves. Its sign-off configuration,
`signoff/cpd_locator_rev2.toml`, includes the same locked limits and
freezes the ports, pins, pin order, outline, base layers (every cell, fill
and decaps included), the clock tree and the grid's own layers TopVia1 and
TopMetal1 against release 1.1's final database. The table gives the change
and the figures of both releases from route-18.

| item | release 1.1 (route-18) | release 1.2 (route-18) |
|---|---|---|
| spare gates used | 0 of 486 | 19 (13 of `spare_band_C_3`, 6 of `spare_R4_gap_1`) |
| cells added, removed, moved, resized | | 0, 0, 0, 0 |
| nets rerouted | | 44 (19 new, 25 with new pins; goal at most 44), no other wire changed |
| wire of those nets | 1,722 um | 5,855 um |
| worst setup slack (slow) and hold slack (fast) | +0.429 ns, +0.065 ns | +0.429 ns, +0.065 ns |
| setup slack at `ack_rdata[1]`, `dr_shift[29]` (slow) | +1.840 ns, +22.389 ns | +1.716 ns, +21.559 ns |
| `core_clk` skew, insertion, SRAM clock lead | 0.360 ns, 2.084 to 2.444 ns, 0.262 to 0.371 ns | 0.360 ns, 2.086 to 2.445 ns, 0.263 to 0.372 ns |
| power, all-macro BIST (estimate, typical corner) | 98.67 mW | 98.67 mW |
| power, correlation run (estimate, typical corner) | 35.17 mW (route-16-pw) | 35.17 mW, clock network 9.69 mW (route-18-pw) |

The records are [runs/rev2.rst](runs/rev2.rst) for the change's trials and
[runs/route-18.rst](runs/route-18.rst) for the run.

The table gives each target with the measured figure of release 1.2 and the
commit and run that produced it. Release 1.1's figures on route-18 are the
same except where the table of the change above gives both.

| target | measured | commit, run |
|---|---|---|
| core clock 120 MHz, setup at slow, OCV 5%, 250 ps uncertainty | met in every mode, worst +0.429 ns | 3654065, route-18 |
| hold in every mode at every corner | met, worst +0.065 ns (fast corner) | 3654065, route-18 |
| slew, capacitance and fanout limits | met at every corner | 3654065, route-18 |
| antenna rule | met | 3654065, route-18 |
| clocks propagated, sharp edges, ports at mean arrival | met in every mode | 3654065, route-18 |
| clock-domain crossings, timing exceptions | met | 3654065, route-18 |
| block processed within 11,600 cycles | 11,482 cycles | 3654065, route-18 (bench) |
| about 31,000 placed cells (estimate) | 60,210 standard cells routed, with antenna diodes, 975 hold buffers, SRAM input buffers, spare cells and the clock trees; 41,199 after synthesis without buffers and ties (doc/specification.rst, section 11.7) | 3654065, route-18 |
| 14 SRAM macros | 14 (7 of 512x64, 6 of 512x32, 1 of 256x32) | 3654065, route-18 |
| 56% utilization, near 1.6:1 | 55.2% routed (786,962 um2 of cells) in a core of 2,618.88 by 1,636.74 um (1.60:1); die aspect 1.550 | 3654065, route-18 final checks |
| `core_clk` register skew at most 0.40 ns, insertion at most 2.70 ns, SRAM clock lead 0.30 +- 0.10 ns | met: skew 0.360 ns, insertion 2.086 to 2.445 ns, lead 0.263 to 0.372 ns; `ring_clk` 0.082 ns and `tck` 0.068 ns of skew meet | 3654065, route-18 final checks |
| pins: samples west, profile and ring north, TAP and scan south | 181 signal pins on their sides | 3654065, route-18 final checks |
| eight scan chains within 2%, lockup latches between domains | 473 on chains 0 to 6 and 472 on chain 7 (0.21%), four lockup latches | 3654065, route-18 final checks |
| scan shift through every chain, final netlist, macro enables off | all eight chains shift at their mapped lengths; all 98 enable pins of the 14 macros stay low | 3654065, route-18 final checks |
| BIST on all 14 macros, final netlist, over the TAP | passes, done after 5,411 core cycles | 3654065, route-18 final checks |
| no control output unknown after reset (four-state) | met | 3654065, route-18 final checks |
| hold buffers under 10% of cell area | 2.02% | 3654065, route-18 final checks |
| static IR drop within 1.6% at the heavier workload | fault-free all-macro BIST, 98.67 mW (the correlation run drew 35.17 mW): 0.35% on VDD and 0.42% on VSS | 3654065, route-18 |
| power, correlation run (release 1.1: at most 41.11 mW, 20% below release 1.0's 51.39 mW) | 35.17 mW, 31.6% below (estimate, typical corner) | 3654065, route-18-pw |
| clock network power, correlation run (release 1.1: at most 9.20 mW, half of release 1.0's 18.39 mW) | 9.69 mW, missed, on the pending list (estimate, typical corner); route-17 without dummy loads 9.08 mW, not released | 3654065, route-18-pw; 5e0b902, route-17-pw |
| power, all-macro BIST (release 1.1: not above release 1.0's 111.89 mW) | 98.67 mW (estimate, typical corner) | 3654065, route-18 |
| routing, LVS | met (no router marker; LVS matches) | 3654065, route-18 |
| DRC | met, as at a release without the kit's extra rules; the SRAMs are black boxes, and density is not checked by sign-off | 3654065, route-18 |
| testbench, coverage, mutants | the patched bench passes on the patched RTL and on the synthesized and final netlists; line coverage 99.10%, mutants 86.7% caught (control 80%, release 1.1's 85%) | 3654065, route-18 |
| hand-off views | `make views-rev2` (and `make views` for release 1.1) builds and reads back GDS, abstract LEF, Liberty, netlists, SPEF and SDC | 3654065, route-18 (333 s) |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the generated test cases against the model, runs `signoff` on the
lock, design, bench, coverage and mutants, applies release 1.2's patches and
runs its configuration's design and bench, checks every register clock
gate's activity against the specification (and that the check refuses a
stuck gate enable), takes the flow through placement, checks the placed
database and the floorplan and scan targets, and runs the early sign-off on
the placed database. Other targets:

| target | what it does |
|---|---|
| `make cases`, `make cases-check` | write the test cases from the model, or compare them with it |
| `make model-test` | the model's own tests (pytest) |
| `make bench`, `make mutants` | the testbench and the mutants under `signoff` |
| `make reset-x` | four-state reset simulation of the RTL in Icarus |
| `make -f flow/flow.mk flow-place` | synthesis through detailed placement and the picture |
| `make -f flow/flow.mk flow-cts`, `flow-grt` | clock tree with repair, and global route (which stops on overflow) |
| `make flow-final` | the whole flow to the routed database, netlist and GDS |
| `make -f flow/flow.mk flow-eco` to `flow-eco4` | the four rounds of the repair on the routed database (variants eco to eco4; sign-off reads eco4 unless `-D flow_variant=` names another), each with its final report and GDS |
| `make flow-routed-picture` | the routed layout picture, runs/routed.png |
| `make early` | early sign-off on the placed database |
| `make signoff` | release 1.1's flow to GDS and all four repair rounds, then side by side its full `signoff run`, own final checks and views, and the release 1.2 change with the same for it (logs build/signoff_base.log and build/signoff_rev2.log) |
| `make rev2-source`, `make rev2-bench` | release 1.2's sources (the patches in `eco/` applied to a copy in build/rev2/src) and their design and bench under `signoff` |
| `make flow-rev2`, `make signoff-rev2` | the release 1.2 change on the last repair round's database (variant rev2) with its report and GDS, and that with its sign-off, final checks and views |
| `make final-checks-rev2`, `make views-rev2` | the own checks and the views of release 1.2 (build/views_rev2) |
| `python3 scripts/gate_activity_check.py` | every register clock gate's share of clocked cycles in the correlation run against the Specification, section 11.4; `scripts/gate_activity_selftest.sh` shows it refusing a stuck gate enable |
| `make views` | the hand-off views in build/views (`VIEWS_VARIANT`, `VIEWS_SIGNOFF_RUN` name the database and the sign-off run whose parasitics they take); `views/selftest.sh` shows each read-back refusing a damaged view |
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
fault-free all-macro BIST is the heavier one and is the default; the correlation run is
measured by `-D power_run=test=workload -D power_from=run_start_ns -D
power_to=run_end_ns`.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only
SIGNOFF PASS counts), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and
Yosys (with `read_slang`), the IHP SG13G2 kit in `$PDK_ROOT`, Verilator 5,
Icarus Verilog 13, KLayout and Python 3 (pytest for the model's own tests).
