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
repair round; Metal2 to Metal5): five macro rows, three logic bands, the
channels through R2 and R3 and through R4, and the logic area west of DL2
in R5. The placement picture of route-5 is in
[runs/placement.png](runs/placement.png).

## Status

**Release 1.1** is commit 846e70e. `make signoff` from a clean clone of it
into an empty build folder (run route-16, 2 hours 37 minutes, with another
run beside it) passes 28 of sign-off's checks in all four modes (func,
shift, capture, bist) at the slow, typical and fast corners, DRC and LVS
included, and fails only `record`, which compared its figures with release
1.0's. A full sign-off run with `--record` on the same build (route-16-rec)
gives **SIGNOFF PASS** and wrote route-16's figures to `runs/signoff.csv`,
and `signoff run signoff/cpd_locator.toml --release` then passes on that
build (route-16-rel). The lock check has no locked copy to compare in a
fresh clone and reads N/A there. The project's own final checks pass, 11 of
11 (the clock-path slew line is N/A, since no SDC limits it), the hand-off
views build and read back with every read-back slack equal to sign-off's,
and the pending list is empty. The commits after 846e70e change documents,
run records, the layout picture, the pin map, chain map and spare cell list
generated from route-16, `runs/signoff.csv`, and the power breakdown
script, which now counts the tree builder's dummy loads
([runs/route-16.rst](runs/route-16.rst)).

Release 1.1 recovers power with 54 register clock gates (3,295 of the 3,812
flip-flops behind them) and a clock tree whose buffers are chosen from their
loads, and adds 663.3 pF of decap cells and 486 spare gates in 27 clusters
for metal-only changes. Against release 1.0 ([runs/power-2.rst](runs/power-2.rst))
the correlation run falls from 51.39 to 35.17 mW (31.6%, target at least
20%) and the all-macro BIST from 111.89 to 98.67 mW, which stays the heavier
workload. One target of release 1.1 is missed and stands after three
attempts:

| item | release 1.1 (route-16-pw) | target | cause |
|---|---|---|---|
| clock network power, correlation run | 9.69 mW (release 1.0: 18.39 mW) | at most 9.20 mW | the inner levels of the band and gated trees, `sg13g2_buf_16` cells on 300 um segments (4.29 mW), where a smaller buffer made the tree 0.3 ns later, and the tree builder's 321 dummy loads (0.43 mW). Trial c7 (11.09 mW), route-10 (9.87 mW) and route-15 (9.74 mW) missed it. A fourth attempt, run route-17 (commit 5e0b902 on branch `r12`, the tree without dummy loads), drew 9.08 mW but missed the `core_clk` skew target (0.441 ns) and hold at one scan input (-0.015 ns at the fast corner), so it is not released |

**Release 1.0** is commit 35f0f41, and stays buildable. `make signoff` from
a clean clone of it (run route-7, 2 hours 15 minutes) gives SIGNOFF PASS,
its final checks pass 11 of 11, and its `--release` run passes (route-7-rel).

Route-6 replaced the repair rounds on route-5's routed database. The
rounds read the extraction at sign-off's corner scales, put the cells they
add at SRAM inputs into the pin regions in front of the macros, give each
new SRAM input net a diode, and end a stalled detailed route by routing the
nets of its violations again. The first three rounds balance the clock
groups on the routed tree (`flow/clock_balance.tcl`), which took the
`core_clk` skew from 0.889 ns to about 0.33 ns; the fourth moves no
register group and repairs hold on the routed register clocks, and moves
only an SRAM branch that leads by too little. A moved SRAM branch takes a
pad of its own beside its tap's driver, and no root is moved onto a clock
gate's output (route-7a). [runs/route-6.rst](runs/route-6.rst) and
[runs/route-7.rst](runs/route-7.rst) record the runs and trials, and
[runs/closure.rst](runs/closure.rst) follows each class of miss from
route-4 to route-7.

Route-5 changed the floorplan along the data flow: R5 stands on the south
edge facing north with band S between R4 and R5, so that every delay-line
macro faces a logic band, TW moved beside DL1 to open the channel through
R4, and each SRAM's interface flops are held in front of its pins. Each
logic band has a clock tree of its own. The falling-edge TAP flops are out
of scan (design review F9), and the SRAM wrappers hold every macro enable
off in scan shift (F10), which the final-netlist shift checks. The layout
decks run as at a release, without the kit's extra rules, so a sign-off run
takes about 20 minutes.

The RTL was frozen at commit cf92f7a. Since then it changed for F10
(commit 51b8cfa) and for the register clock gates of release 1.1 (commit
0a33c51). The outline comes from the cell area measured at RTL
freeze: at 56% utilization route-3's 822,045 um2 of standard cells and
1,578,525 um2 of macros give a core of 2,618.88 by 1,636.74 um on the
placement grid, in a die of 2,759.04 by 1,780.38 um (`die_area_um2`
4,912,140, the locked goal is at most 4,913,000).

The table gives each target with the measured figure and the commit and run
that produced it.

| target | measured | commit, run |
|---|---|---|
| core clock 120 MHz, setup at slow, OCV 5%, 250 ps uncertainty | met in every mode, worst +0.429 ns | 846e70e, route-16 |
| hold in every mode at every corner | met, worst +0.065 ns (fast corner) | 846e70e, route-16 |
| slew, capacitance and fanout limits | met at every corner | 846e70e, route-16 |
| antenna rule | met | 846e70e, route-16 |
| clocks propagated, sharp edges, ports at mean arrival | met in every mode | 846e70e, route-16 |
| clock-domain crossings, timing exceptions | met | 846e70e, route-16 |
| block processed within 11,600 cycles | 11,482 cycles | 846e70e, route-16 (bench) |
| about 31,000 placed cells (estimate) | 60,210 standard cells routed, with antenna diodes, 975 hold buffers, SRAM input buffers, spare cells and the clock trees; 41,199 after synthesis without buffers and ties (doc/specification.rst, section 11.7) | 846e70e, route-16 |
| 14 SRAM macros | 14 (7 of 512x64, 6 of 512x32, 1 of 256x32) | 846e70e, route-16 |
| 56% utilization, near 1.6:1 | 55.2% routed (786,962 um2 of cells) in a core of 2,618.88 by 1,636.74 um (1.60:1); die aspect 1.550 | 846e70e, route-16 final checks |
| `core_clk` register skew at most 0.40 ns, insertion at most 2.70 ns, SRAM clock lead 0.30 +- 0.10 ns | met: skew 0.360 ns, insertion 2.084 to 2.444 ns, lead 0.262 to 0.371 ns; `ring_clk` 0.082 ns and `tck` 0.068 ns of skew meet | 846e70e, route-16 final checks |
| pins: samples west, profile and ring north, TAP and scan south | 181 signal pins on their sides | 846e70e, route-16 final checks |
| eight scan chains within 2%, lockup latches between domains | 473 on chains 0 to 6 and 472 on chain 7 (0.21%), four lockup latches | 846e70e, route-16 final checks |
| scan shift through every chain, final netlist, macro enables off | all eight chains shift at their mapped lengths; all 98 enable pins of the 14 macros stay low | 846e70e, route-16 final checks |
| BIST on all 14 macros, final netlist, over the TAP | passes, done after 5,411 core cycles | 846e70e, route-16 final checks |
| no control output unknown after reset (four-state) | met | 846e70e, route-16 final checks |
| hold buffers under 10% of cell area | 2.02% | 846e70e, route-16 final checks |
| static IR drop within 1.6% at the heavier workload | fault-free all-macro BIST, 98.67 mW (the correlation run drew 35.17 mW): 0.35% on VDD and 0.42% on VSS | 846e70e, route-16 |
| power, correlation run (release 1.1: at most 41.11 mW, 20% below release 1.0's 51.39 mW) | 35.17 mW, 31.6% below (estimate, typical corner) | 846e70e, route-16-pw |
| clock network power, correlation run (release 1.1: at most 9.20 mW, half of release 1.0's 18.39 mW) | 9.69 mW, missed (estimate, typical corner); route-17 without dummy loads 9.08 mW, not released | 846e70e, route-16-pw; 5e0b902, route-17-pw |
| power, all-macro BIST (release 1.1: not above release 1.0's 111.89 mW) | 98.67 mW (estimate, typical corner) | 846e70e, route-16 |
| routing, LVS | met (no router marker; LVS matches) | 846e70e, route-16 |
| DRC | met, as at a release without the kit's extra rules; the SRAMs are black boxes, and density is not checked by sign-off | 846e70e, route-16 |
| testbench, coverage, mutants | the bench passes on the RTL and on the synthesized and final netlists; line coverage 99.10%, mutants 86.7% caught (control 85%) | 846e70e, route-16 |
| hand-off views | `make views` builds and reads back GDS, abstract LEF, Liberty, netlists, SPEF and SDC from route-16 | 846e70e, route-16 (`make views`, 332 s) |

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
| `make -f flow/flow.mk flow-eco` to `flow-eco4` | the four rounds of the repair on the routed database (variants eco to eco4; sign-off reads eco4 unless `-D flow_variant=` names another), each with its final report and GDS |
| `make flow-routed-picture` | the routed layout picture, runs/routed.png |
| `make early` | early sign-off on the placed database |
| `make signoff` | the flow to GDS and all four repair rounds, the full `signoff run`, the project's own final checks, then the views |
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
