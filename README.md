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

The picture shows the routed layout of release 1.0 (run route-7, last
repair round; Metal2 to Metal5): five macro rows, three logic bands, the
channels through R2 and R3 and through R4, and the logic area west of DL2
in R5. The placement picture of route-5, whose placement and routing
route-7 rebuilds, is in [runs/placement.png](runs/placement.png).

## Status

**Release 1.0** is commit 35f0f41. `make signoff` from a clean clone of it
into an empty build folder (run route-7, 2 hours 15 minutes) gives **SIGNOFF
PASS**: every check in all four modes (func, shift, capture, bist) at the
slow, typical and fast corners, DRC and LVS included (29 checks; the lock
check has no locked copy to compare in a fresh clone and reads N/A, and
passes in the working checkout). The project's own final checks pass, 11
of 11 (the clock-path slew line is N/A, since no SDC limits it), the
hand-off views build and read back, and `signoff run
signoff/cpd_locator.toml --release` passes on the same build (run
route-7-rel). Nothing is open, and the pending list is empty. The
commits after 35f0f41 change documents, run records, the chain map's
source line, the layout picture, two new scripts that measure power by
unit and register activity, the clock pin lookups that the sink moves and
the group balance now share (route-7's first repair round, run again with
them, wrote the same database byte for byte, trial h5), and the hand-off
SDCs: `make views` now writes one SDC per mode and corner and fails where
its read-back slack differs from sign-off's by more than 1 ps. That views
build was run on route-7's build, where all twelve files match sign-off; no
`make signoff` of the current commit has been run.

**Release 1.1** (power recovery, decaps, spare cells) has not landed, and
release 1.0 stays the signed-off design. Release 1.0 draws 51.39 mW in the
correlation run, 18.39 mW of it in the clock network, and 111.89 mW in the
all-macro BIST (run route-7-power, [runs/power-2.rst](runs/power-2.rst)).
The specification's power section gives release 1.1's targets (at most
41.11 mW, 9.20 mW and 111.89 mW), the budget and the plan of 54 register
clock gates. The candidate is branch `r11`; its nearest run, route-15 (a
clean `make signoff` of c2d7f98, 2 hours 11 minutes), passed 28 of
sign-off's checks, DRC, LVS, IR drop and clock slew included, with
+0.510 ns of setup and +0.044 ns of hold slack, and failed only `record`,
which compares with release 1.0's figures. Its final checks passed 11 of 12,
`core_clk` skew (0.380 ns) and SRAM clock lead (0.275 to 0.353 ns) included,
and its views built and read back. Two items keep it from release
([runs/route-15.rst](runs/route-15.rst)):

| item | candidate's figure (route-15) | target | cause |
|---|---|---|---|
| `core_clk` insertion (final checks) | 2.401 to 2.781 ns | at most 2.70 ns | every register about 0.1 ns later than in route-14, from the trunk's two root nets, which new wires beside them gave 26% and 38% more capacitance; gated trees whose moved leaf buffers hang on wires round the SRAM rows, read 0.23 to 0.49 ns early at the tree stage. With the root nets at double spacing (commit dd44254), trial t14 routed route-15's tree at 2.074 to 2.509 ns before any repair round and at 2.099 to 2.429 ns (0.329 ns of skew) after the third, in the flow's own reading; no sign-off or clean run of it yet |
| clock network power, correlation run | 9.74 mW (route-15-pw) | at most 9.20 mW | band and gated trees of `sg13g2_buf_16` inner levels (4.29 mW); the third attempt at this target (balance pads of `sg13g2_buf_8`, leaf buffers at their registers) took it from 10.45 mW (route-13r, first round) to 9.70 mW (route-15, first round), and the miss stands |

The correlation run drew 35.24 mW (31% below release 1.0) and the
all-macro BIST 98.73 mW (12% below), both within their targets, and the BIST
stays the heavier workload. Route-15 mended three items that had kept
route-14 from release: the clock slew at 80 register pins (leaf buffers that
the tree builder had left up to 1,160 um from their registers, across an
SRAM row, now move to them; worst 78.8 ps, limit 150 ps), the SRAM clock
lead (branches stay in their logic band), and the views' read-back (a
buffer that the sink moves leave without a load is removed). The candidate
places 663.4 pF of decap cells in place of fill after the last repair round,
clear of routed Metal1, and 486 spare gates in 27 clusters.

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
route-4 to route-7. `runs/signoff.csv` holds route-7's figures, recorded
by a sign-off run on its build (route-7-rec).

Route-5 changed the floorplan along the data flow: R5 stands on the south
edge facing north with band S between R4 and R5, so that every delay-line
macro faces a logic band, TW moved beside DL1 to open the channel through
R4, and each SRAM's interface flops are held in front of its pins. Each
logic band has a clock tree of its own. The falling-edge TAP flops are out
of scan (design review F9), and the SRAM wrappers hold every macro enable
off in scan shift (F10), which the final-netlist shift checks. The layout
decks run as at a release, without the kit's extra rules, so a sign-off run
takes about 20 minutes.

The RTL was frozen at commit cf92f7a. Since then it changed once, for F10
(commit 51b8cfa). The outline comes from the cell area measured at RTL
freeze: at 56% utilization route-3's 822,045 um2 of standard cells and
1,578,525 um2 of macros give a core of 2,618.88 by 1,636.74 um on the
placement grid, in a die of 2,759.04 by 1,780.38 um (`die_area_um2`
4,912,140, the locked goal is at most 4,913,000).

The table gives each target with the measured figure and the commit and run
that produced it.

| target | measured | commit, run |
|---|---|---|
| core clock 120 MHz, setup at slow, OCV 5%, 250 ps uncertainty | met in every mode, worst +0.243 ns | 35f0f41, route-7 |
| hold in every mode at every corner | met, worst +0.030 ns (fast corner) | 35f0f41, route-7 |
| slew, capacitance and fanout limits | met at every corner | 35f0f41, route-7 |
| antenna rule | met | 35f0f41, route-7 |
| clocks propagated, sharp edges, ports at mean arrival | met in every mode | 35f0f41, route-7 |
| clock-domain crossings, timing exceptions | met | 35f0f41, route-7 |
| block processed within 11,600 cycles | 11,482 cycles | 35f0f41, route-7 (bench) |
| about 31,000 placed cells (estimate) | 61,206 standard cells routed, with antenna diodes, 983 hold buffers, SRAM input buffers and the clock trees; 42,511 after synthesis without buffers and ties; 33,541 in a generic mapping by unit (doc/specification.rst, section 10.7) | 35f0f41, route-7 |
| 14 SRAM macros | 14 (7 of 512x64, 6 of 512x32, 1 of 256x32) | 35f0f41, route-7 |
| 56% utilization, near 1.6:1 | 55.5% routed (800,352 um2 of cells) in a core of 2,618.88 by 1,636.74 um (1.60:1); die aspect 1.550 | 35f0f41, route-7 final checks |
| `core_clk` register skew at most 0.40 ns, insertion at most 2.70 ns, SRAM clock lead 0.30 +- 0.10 ns | met: skew 0.325 ns, insertion 1.945 to 2.270 ns, lead 0.219 to 0.366 ns; `ring_clk` 0.087 ns and `tck` 0.136 ns of skew meet | 35f0f41, route-7 final checks |
| pins: samples west, profile and ring north, TAP and scan south | 181 signal pins on their sides | 35f0f41, route-7 final checks |
| eight scan chains within 2%, lockup latches between domains | 472, 472, 471, 471, 471, 471, 471, 471 (0.21%), four lockup latches | 35f0f41, route-7 final checks |
| scan shift through every chain, final netlist, macro enables off | all eight chains shift at their mapped lengths; all 98 enable pins of the 14 macros stay low | 35f0f41, route-7 final checks |
| BIST on all 14 macros, final netlist, over the TAP | passes, done after 5,411 core cycles | 35f0f41, route-7 final checks |
| no control output unknown after reset (four-state) | met | 35f0f41, route-7 final checks |
| hold buffers under 10% of cell area | 2.01% | 35f0f41, route-7 final checks |
| static IR drop within 1.6% at the heavier workload | fault-free all-macro BIST, 111.89 mW (the correlation run drew 55.8 mW on eco-3d): 0.37% on VDD and 0.50% on VSS | 35f0f41, route-7 |
| power, correlation run (release 1.1: at most 41.11 mW, 20% below release 1.0) | 51.39 mW; candidate 35.24 mW (estimates, typical corner) | 35f0f41, route-7-power; candidate c2d7f98, route-15-pw |
| clock network power, correlation run (release 1.1: at most 9.20 mW, half of release 1.0) | 18.39 mW; candidate 9.74 mW, missed (estimates, typical corner) | 35f0f41, route-7-power; candidate c2d7f98, route-15-pw |
| power, all-macro BIST (release 1.1: not above release 1.0) | 111.89 mW; candidate 98.73 mW (estimates, typical corner) | 35f0f41, route-7; candidate c2d7f98, route-15 |
| routing, LVS | met (no router marker; LVS matches) | 35f0f41, route-7 |
| DRC | met, as at a release without the kit's extra rules (17 minutes); the SRAMs are black boxes, and density is not checked by sign-off | 35f0f41, route-7 |
| testbench, coverage, mutants | the bench passes on the RTL and on the synthesized and final netlists; line coverage 99.05%, mutants 93.3% caught (control 85%) | 35f0f41, route-7 |
| hand-off views | `make views` builds and reads back GDS, abstract LEF, Liberty, netlists, SPEF and SDC from route-7 | 35f0f41, route-7 (`make views`, 191 s) |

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
