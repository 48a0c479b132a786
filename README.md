# gourdon-cpd

`cpd_locator` is the common-path-distortion locator of a cable headend upstream
receiver, built in IHP SG13G2 for a core clock of 120 MHz (releases 1.0 to
1.2), with a 133.33 MHz speed grade (release 1.3) not yet closed. It forms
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

The picture shows the routed layout of attempt 3 at 133.33 MHz after its
skew round (run a3s, commit f0b69c4; Metal2 to Metal5; not a release), on the
floorplan that every release since 1.1 keeps: five macro rows, three logic
bands, the channels through R2 and R3 and through R4, and the logic area
west of DL2 in R5. Its placement is in [runs/placement.png](runs/placement.png).

## Status

**Release 1.2** (commit 3654065, run route-18, 120 MHz) is the signed-off
design: SIGNOFF PASS in all four modes at the slow, typical and fast
corners, the own final checks, the views and a `--release` run. Its
targets and figures are in the table below and in
[runs/route-18.rst](runs/route-18.rst).

**Release 1.3** (133.33 MHz, a 7.5 ns core clock) is not signed off. Its
RTL now also mends five faults against the interface and times `tdo` and
`tdo_en` against the rising edge of `tck` (Interface, section 15): the
reply status sets done only for code 0, a frame whose byte 6 meets a raised
request waits and is performed, the ring node sees the core reset through a
synchronizer, the profile outputs hold after a stopped packet, and every
load of BIST starts a BIST. Run rep-1 (commit 7a4ad7b, a clean
`make signoff`) did not finish within the session: the first of its five
repair rounds alone took over 1.5 h on this machine, so it was stopped at
the start of the second ([runs/rep-1.rst](runs/rep-1.rst)). Its two
complete layouts were signed off on their own with the configuration of
commit fc32251, with the own final checks and the views: the routed
database before the rounds (run rep-1-base) and the first round's database
(run rep-1-eco1). Both give SIGNOFF FAIL in electrical (27 slew and 8
capacitance misses after round one, at SRAM data inputs), which the later
rounds exist to mend, and miss setup in the butterfly's first multiplier
stage (-2.294 ns after round one, -1.903 ns before it). Hold is met after
round one (+0.041 ns). Equivalence, the RTL comparison, gate simulation,
crossings, antennas, DRC, LVS and drop pass, and so do scan shift, BIST
over the TAP (5,467 core cycles), the four-state reset and the pin match.
`tdo` and `tdo_en` meet their budget in every mode at both corners. The
sign-off of the flow's final layout of this RTL is open.

Rep-1's stages show why the butterfly misses ([runs/rep-2.rst](runs/rep-2.rst)):
the repair ahead of global routing ends at +0.157 ns on placement
estimates, while the same netlist reads -1.91 ns on global-route parasitics
and -1.903 ns at sign-off. The product lies as a strip 300 um wide along the
twiddle SRAM's pin edge and into the DL1/WB2 channel, and its nets are
routed at up to three times their half-perimeter. Two flow changes against
it were tried to global route and withdrawn (commit f723859 restores
rep-1's flow): keeping the side channels free of logic (trials r3, v1: -4.33
ns at global route) and an extra repair margin on the product (trial r5: 86
gcells over capacity). No layout of the repaired RTL has been routed since
rep-1.

The best complete run of release 1.3 is still attempt 3 with its skew round
(run a3s: run a3 of commit b4fb9b1, then the fifth round of commit f0b69c4,
on the RTL before the repairs; [runs/grade-1.rst](runs/grade-1.rst),
[runs/grade-2.rst](runs/grade-2.rst)). It closes every path class at 7.5 ns
but one: the butterfly's first multiplier stage, in the product of
`diff_real` by the upper part of the cosine, misses by 0.636 ns at the slow
corner in `func` and `bist` (12 endpoints). That run supports a core clock
period of 8.136 ns (122.9 MHz) in every mode, a figure of the run and not a
release. It meets the clock tree targets (skew 0.367 ns, SRAM lead 0.602 to
0.716 ns at all 28 pins) and misses the correlation run's power goal (43.74
mW against 41.03 mW) and one antenna ratio (213 against 200 on a net of a
repair round). Release 1.3's RTL adds a step to the reference generator's
rounding (19 cycles in place of 16) and a stage to the accumulator's
multipliers (phase B drains in 13 cycles, 11,483 cycles a block), with the
same function (Specification, sections 4.2, 6.2 and 10.9).

Open items, each a row of `signoff/pending` (the `slack` and `record` rows
name their items):

| item | figure | cause |
|---|---|---|
| setup, `func` and `bist` at the slow corner | rep-1-eco1: -2.294 ns at `u_engine.u_butterfly.real_cos_high[24]` from `cosine[11]`, 35 endpoints (rep-1-base: -1.903 ns, 17 endpoints); a3s, the RTL before the repairs after all rounds: -0.636 ns | the 17 x 9 Booth product: 1.3 ns of encoding and buffers, compressor `sg13g2_xnor2_1` cells, a 26-bit carry chain |
| correlation run power | rep-1-eco1: 44.39 mW against the goal of 41.03 mW (BIST 112.47 mW against 115.12 mW); a3s: 43.74 mW | clock 12.52, sequential 10.71 and combinational 12.11 mW: the added stages, 11% more cell area with the 0.2 ns setup margin, the SRAM branch feeds and pads |
| `record` | period, setup slack, synthesized cells, cell area, wire length, timed and excepted endpoints, BIST power and the bench windows differ from release 1.2's figures at 8.333 ns | release 1.3's are written with `--record` once a run passes; the excepted endpoints (1,642 against 1,618) follow the new synchronizers, with the same 24 exceptions |
| clock network power | rep-1-eco1: 12.52 mW in the correlation run (sign-off's clock group) against 10.22 mW; a3s 12.31 mW | the band and gated trees' `sg13g2_buf_16` levels and dummy loads, and the SRAM branch feeds, repeaters and pads |
| final layout of the repaired RTL | not signed off | run rep-1 stopped after its first repair round; rep-1-eco1 fails electrical, rep-1-base also hold; the flow changes of trials r3 and r5 against the butterfly's routed delay failed at global route (runs/rep-2.rst) |

## Releases

Each release is rebuilt from its commit by `git checkout COMMIT` and
`make signoff` in a clean checkout with an empty `build/` folder.

| release | commit | core clock | change | signed off by |
|---|---|---|---|---|
| 1.0 | 35f0f41 | 120 MHz | first release | route-7 |
| 1.1 | 846e70e | 120 MHz | register clock gates, clock tree and power | route-16 |
| 1.2 | 3654065 | 120 MHz | metal-only: STATUS bit 8, ID 0x43504402, IDCODE 0x2C0D1001; its `make signoff` builds release 1.1 and then the change | route-18 |
| 1.3 | not released | 133.33 MHz | release 1.2's function at 7.5 ns with five interface faults and the TDO budget mended; three attempts, the best supports 8.136 ns | not signed off |

Release 1.2's metal-only change is kept in `eco/` (its stage, patches and
make file) with its sign-off configuration `signoff/cpd_locator_rev2.toml`.
They run at commit 3654065, where the Makefile includes `eco/eco.mk`; later
commits leave them out of the build and of CI.

The histories are in [runs/history.rst](runs/history.rst), the table of
runs in [runs/runs.rst](runs/runs.rst), and a record of each run that
decided something beside it.

## Targets

The table gives each target with release 1.2's figure (route-18, 120 MHz),
the figure of attempt 3 with its skew round at 133.33 MHz (run a3s, commit
f0b69c4, not a release; runs/grade-2.rst) and that of the repaired RTL's
layout after the first of its five repair rounds (run rep-1-eco1, commit
7a4ad7b; runs/rep-1.rst). Powers are estimates at the typical corner.

| target | release 1.2 (route-18) | release 1.3, run a3s | repaired RTL, rep-1-eco1, after round one |
|---|---|---|---|
| core clock, setup at slow with OCV 5% and 250 ps uncertainty | 120 MHz, met in every mode, worst +0.429 ns | 133.33 MHz, missed by 0.636 ns (butterfly first multiplier stage), 12 endpoints; supports 8.136 ns | missed by 2.294 ns, same product, 35 endpoints |
| worst path by class at 7.5 ns | \- | butterfly first stage -0.636, accumulator nibble products +0.034, butterfly second stage +0.129, `prof_tready` +0.447, accumulate +0.510, BIST compare +0.519, macro read +0.535, reference multiplier +0.557, accumulator pair sums +0.689, CORDIC step +0.889 ns; every other class beyond +0.5 ns | not read |
| hold in every mode at both corners | met, worst +0.065 ns (fast) | met, worst +0.062 ns (fast) | met, worst +0.041 ns (fast) |
| slew, capacitance, fanout, DRC, LVS | met | met | DRC and LVS met, 27 slew and 8 capacitance misses |
| antennas | met | one net at a ratio of 213 (at most 200) | met |
| block processed within 11,600 cycles | 11,482 cycles | 11,483 cycles | 11,483 cycles |
| synthesized cells within 1.5 times the planned size (93,000) | met (84,067 with ABC's buffers) | met, 44,749 buffers and ties aside (91,534 with ABC's buffers); 66,791 placed | met, 94,492 with ABC's buffers |
| 56% utilization, near 1.6:1, die at most 4,913,000 um2 | 55.2% routed, core 1.60:1, die 4,912,140 um2 | 57.5% routed (66,806 cells), same outline | 57.9% (68,265 cells), same outline |
| `core_clk` skew at most 0.40 ns, insertion at most 2.70 ns | 0.360 ns, 2.086 to 2.445 ns | 0.367 ns, 2.142 to 2.509 ns | 0.338 ns, 2.233 to 2.572 ns |
| SRAM clock lead (0.20 to 0.40 ns at 120 MHz, 0.55 to 0.75 ns at 133.33 MHz) | 0.263 to 0.372 ns | 0.602 to 0.716 ns | 0.509 to 0.707 ns, missed at the lowest pin |
| pins and taps as in the pin map | 181 pins, 10 taps | 181 pins, 10 taps (pin match passes) | 181 pins, 10 taps (pin match passes) |
| eight chains within 2%, lockup latches | 473 and 472 flops, 4 latches | 535 and 534 flops, 4 latches | 542 and 541 flops, 4 latches |
| scan shift, BIST over the TAP, four-state reset on the final netlist | pass | pass | pass |
| hold buffers under 10% of cell area | 2.02% | 1.64% | 1.51% |
| power, all-macro BIST | 98.67 mW | 111.78 mW (goal at most 115.12 mW) | 112.47 mW |
| power, correlation run | 35.17 mW | 43.74 mW (goal at most 41.03 mW), missed | 44.39 mW, missed |
| static IR drop within 1.6% at the heavier workload | 0.42% (BIST) | 0.46% (BIST) | 0.46% (BIST) |
| clock network power, correlation run | 9.69 mW (at most 9.20 mW), missed | 12.31 mW (at most 10.22 mW), missed | 12.52 mW, missed |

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
