=========================
gourdon-cpd Design Review
=========================

1. Review of the plan
=====================

The plan of the block was reviewed before design work began. Concrete cases
were worked through it in three lines: ordinary operation, limits with errors
and mode changes, and the budgets. A fault was reported only with a failing
case that shows it, and the plan was fixed before the specification was
written.

The findings and their fixes are listed below. Section numbers refer to
gourdon-cpd Specification and gourdon-cpd Interface, named Specification and
Interface in the tables. The last column names the testbench run, assertion or
sign-off check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With bins 0 to 511 in ACC0 visited in order, phase B must read bin 12
       and write bin 0 of the same single-port macro in one cycle. Phase B
       doubles to about 2,060 cycles and a period takes 12,495 cycles.
     - serious
     - Bit 9 of the bin selects the bank, and the bins are visited
       alternately in the two banks with an odd read-to-write distance
       (Specification 5.2).
     - RTL assertion on the accumulator banks (checked where the simulator
       enables assertions; the sign-off bench build does not), bit-exact
       profiles of every case, workload (``block_cycles``)
   * - R2
     - After reset at an offset of 3,072, the first six reference windows
       lie in delay-line words never written, and every lag is unknown. The
       same follows a BIST or a product change, and a second run adds onto
       the average of the first.
     - serious
     - A run waits for OFFSET + 512 reference samples and two upstream
       blocks, and its first block writes the average instead of adding
       (Interface 6.1, 8.3).
     - offset_max, two_runs
   * - R3
     - With TRST released through a synchronizer, this TAP stays in
       Test-Logic-Reset for two more TCK edges. With TMS 0, 1, 1, 0, 0 the
       chip TAP reaches Shift-IR and this one Run-Test/Idle, and the chained
       IR scan loads the wrong bits.
     - serious
     - TRST acts directly in assertion and release, and its release is timed
       as recovery and removal against TCK (Specification 3.2).
     - tap, BIST simulation on the final netlist read over the TAP
   * - R4
     - A register written in two ring frames holds a mixed value between
       them, for example an offset of 3,327, beyond the reach of the delay
       line. A change in mid-run mixes two delays in one average, and a
       twiddle write in a butterfly cycle gives that butterfly a stale
       twiddle.
     - serious
     - Settings go to holding registers that are copied when START is
       accepted. The twiddle table is open only in IDLE without a BIST, and
       other accesses get code 2 and TWIDDLE_REFUSED (Interface 8.2, 9.4).
     - settings_during_run
   * - R5
     - At two butterflies the four two-port banks, 2,742 um wide together,
       do not fit one row of a 2,490 um core, and the macro area grows to
       1.91 mm2.
     - serious
     - ``BUTTERFLIES`` is fixed at the first synthesis, before the
       floorplan. At 2 the banks take two rows and the core grows to about
       2,680 by 1,670 um (Specification 1).
     - cell count of the first synthesis and the chosen value, in the run
       records
   * - R6
     - A read reply placed just after the address byte leaves the node
       before the handshake returns (about four ring cycles), and short
       frames sent back to back arrive while the previous access is open.
     - moderate
     - The reply sits in bytes 13 to 17, seven bytes after the request is
       raised, and frames can follow back to back (Interface 10.3).
     - ring_b2b
   * - R7
     - A core reset during a pending request either loses the acknowledge,
       and the core performs the stale write after its reset, or cuts the
       request to a short pulse.
     - moderate
     - The node sees a synchronized core reset, drops the request and
       replies with code 1. The core serves only a request that rises after
       its reset, and the core reset lasts at least 256 ns (Interface 13).
     - resets (core reset in each ring cycle of an access)
   * - R8
     - A BIST started at block 100 of a run leaves the macros at test
       backgrounds, and the average and twiddles are lost without a flag.
       Ending the BIST by TRST can change ``A_BIST_EN`` next to an access,
       which the macro datasheet forbids.
     - moderate
     - A BIST start aborts the run with RUN_ABORTED and clears the
       twiddles-loaded bit. The wrapper holds both enables low for one cycle
       on each side of each ``A_BIST_EN`` change (Specification 7.2, Interface 12).
     - bist_midrun
   * - R9
     - Phase C wrote the conjugate spectrum and the accumulator conjugated
       it again, which gives convolution instead of correlation. A model
       written from the same plan would agree.
     - moderate
     - The conjugate is taken once, when phase C writes CR (Interface 5.4).
     - cases (echo case, a single echo at a known lag)
   * - R10
     - With the 0.30 ns setup of the scan flip-flop and derate on about 2 ns
       of clock path, the macro read path leaves about 0.75 ns, not 1.1 ns.
     - moderate
     - The budget is restated, and the macro clock pins arrive about 0.3 ns
       early (Specification 8.3, 10.3).
     - slow-corner setup of the macro capture paths at placement and at
       sign-off
   * - R11
     - A BIST overwrites UB, but the plan restarts the upstream block count
       only at core reset. After a BIST, upstream_ready reads 1 over a wiped
       buffer, and only the restarted reference count keeps the run from
       starting on it.
     - minor
     - The start of a BIST clears the upstream block count as well as the
       reference count (Interface 4.1, 8.4).
     - bist_midrun (a run after the BIST waits for the second period start)

The budgets that closed on recomputation were the block total, the reach of
the delay line, utilization and aspect ratio, row widths and heights, channel
tracks, pin counts per edge, static IR drop with five taps per rail, scan hold
between domains with lockup latches, and the area of hold buffers. R11 was
added to this table because it completes the fix of R8. It is rated minor
because it leaves a status bit wrong without giving a wrong profile.

2. Second review
================

A second review of the plan worked five more cases through it. Each held for
the plan, and each was fixed in the specification as listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The product is changed from A B to A^2 at an offset of 3,072, and
       START follows after more than 3,584 samples. The generator switched
       only at run start, so a count restarted at the holding write let the
       run start at once on up to seven windows of the old product. A count
       restarted at run start could never be met.
     - serious
     - The settings are copied when START is accepted. A change of PRODUCT,
       FREQUENCY or REF_GAIN restarts the reference count there, and only
       samples made with the new settings count (Interface 8.2).
     - settings_during_run (the run stays PENDING until OFFSET + 512 new
       samples are stored)
   * - S2
     - With a two-phase handshake, both toggles are 1 after an odd number of
       accesses. A ring reset alone returns the request toggle to 0, and the
       core sees a new request and repeats the last write, for example
       START, or accesses address 0.
     - serious
     - A four-phase handshake with the request idle at 0 and payload
       flip-flops without reset. The acknowledge synchronizer of the node
       resets to 1, and the ring reset lasts at least 256 ns (Interface 10.4, 13).
     - resets (a ring reset alone after an odd number of accesses changes no
       register)
   * - S3
     - Nothing tied the A, B and U samples to one instant. With A at cycle
       0, B at 8 and U at 16 of each slot, a reset that ends at cycle 4
       pairs A1 with B0 until the next reset. The peak is lost or weakened,
       and the profile can move by one lag.
     - serious
     - An instant is a cycle with all three ``tvalid`` high. A cycle with one
       or two is a skew error, dropped and counted, and samples are indexed
       from the instants (Interface 2).
     - errors (streams out of step, STREAM_SKEW and SKEW_COUNT)
   * - S4
     - A BIST start while lag 200 is on offer drops ``prof_tvalid`` without
       a transfer, and the packet never gets ``prof_tlast``. The DMA joins
       the next profile to it, sees 712 beats and displaces the new profile
       by 200 lags.
     - moderate
     - The offered beat is held until it transfers, and the packet is
       completed to lag 511 with zero beats that read no macro, alongside
       the BIST, with PROFILE_ABORTED set (Interface 7).
     - bist_midrun (BIST during the profile stream)
   * - S5
     - ``scan_en`` was fixed by case analysis in all four modes, and its
       paths to the scan flip-flops were never timed. With 0 ns input delay
       a change from shift to capture can reach a flip-flop near the south
       edge before its last shift edge, and good chips fail production
       patterns.
     - serious
     - The capture mode leaves ``scan_en`` free with its input delay of 0 to
       16 ns, and its setup and hold are repaired at both corners
       (Specification 3.4).
     - setup and hold of the capture mode at the slow and fast corners at
       sign-off

The testbench runs named above are those of the top-level testbench, and their
results are kept in the run records.

3. Review of the settled design
===============================

The decisions taken after the plan (four-phase handshake, ring frame,
instants, register map, run control, BIST and TAP) were reviewed in the same
way, from the statement of work, the plan and the settled decisions alone.
The findings below each have a failing case. The ambiguities that the review
raised are settled in gourdon-cpd Interface, section 14.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - The TAP reads BIST status 30 ns after a core reset. The synchronized
       done is still 1 while the fail bits already read 0, so a failed BIST
       reads as a pass. The same happens when BIST is loaded again and
       captured within two TCK.
     - serious
     - Reloading BIST reads active 1 and done 0 until the core's active is
       seen. After a core reset the status is valid from the third TCK, and
       the procedure must wait for it (Interface 11.4). No hardware fix for
       the reset case.
     - tap, bist_fault
   * - F2
     - CONTROL = 0x5 during BIST sets TWIDDLES_LOADED over a table that the
       BIST has wiped, and the next START is accepted on a blank table.
     - moderate
     - TWIDDLES_LOADED is ignored while BIST is active (Interface 14).
     - bench test ``bist_midrun`` writes CONTROL = 0x5 during the BIST and
       checks the refused START and the clear bit; a copy of the RTL whose
       scheduler sets the bit during BIST fails it
   * - F3
     - Instants 20 cycles apart give a 10,240-cycle period. After a skipped
       block, phase B would use the reference spectrum of the skipped block.
     - moderate
     - The period after a skipped block runs phase C only (Interface 8.3).
     - errors (case overrun, bit-exact)
   * - F4
     - If ``us_tvalid`` follows the downstream valids by one cycle, no instant
       is ever accepted and a run stays pending.
     - moderate
     - None in hardware. The three streams share one sample clock, and the
       coincidence is stated as a port requirement (Interface 2).
     - errors (skew cycles)
   * - F5
     - A ring reset 40 ns after the request rises comes after the core has
       performed the write, so a bench that forbids the write fails correct
       logic.
     - moderate
     - The access is performed exactly when the core captured the rising
       request before it fell (Interface 14).
     - resets (ring reset in each ring cycle of a write)
   * - F6
     - Starting a case before instant 0 and starting it during block b0 give
       different runs when b0 is later than the earliest possible block.
     - moderate
     - The cases start at the earliest block, where both give the same run.
     - every bit-exact case
   * - F7
     - PRODUCT 2 with A = (-32768, -32768) gives an imaginary sum of 2^31,
       which wraps in 32 bits.
     - minor
     - The product sums are 33 bits wide (Interface 3.1).
     - case ``product_corner`` (PRODUCT 2, every fourth A sample
       (-32768, -32768)), bit-exact; a copy of the RTL whose product sums
       wrap at 32 bits fails it and passes every other test
   * - F8
     - The block budget leaves out the first 16 cycles and the delay-line
       stalls: 11,510 cycles, not 11,471.
     - minor
     - Budget restated (Specification 6.2).
     - workload (``block_cycles`` 11,482)
   * - F9
     - The falling-edge ``tdo`` and ``tdo_en`` flip-flops in a rising-edge
       chain move a bit through two flip-flops in one shift cycle.
     - minor
     - The falling-edge TAP flip-flops (``tdo``, ``tdo_en`` and the BIST
       start flag) are kept out of scan with the other TAP flip-flops, in
       the scan replacement of the flow (``flow/scan_replace.tcl``).
     - scan shift simulation on the final netlist (every chain at its mapped
       length), capture-mode slack at sign-off
   * - F10
     - In scan shift the macro enables follow shifted data, including the
       change of ``A_BIST_EN`` next to an access that the datasheet forbids.
     - minor
     - Each SRAM wrapper holds ``A_MEN``, ``A_WEN``, ``A_REN``,
       ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN`` and ``A_BIST_EN`` low
       while ``scan_en`` is high.
     - scan shift simulation on the final netlist, which shifts random data
       and fails if an enable pin of any of the 14 macros is high or unknown
       or changes during shift. The final checks' self-test removes the hold
       from the netlist and sees it fail.

4. Review of release 1.0
========================

The hand-off files and documents of release 1.0 were read against its
sign-off run. The findings below are fixed, and the last column names what
now covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - H1
     - The stand-alone SDCs were written at the slow corner, so the chip
       team timing the block at the fast corner read hold +0.009 ns in the
       bist and func modes where sign-off reads +0.030 ns.
     - moderate
     - One SDC per mode and corner (Integration 1), each written with that
       corner's reference arrivals.
     - the views' read-back, which compares the worst setup and hold of
       each mode and corner with sign-off's report and fails beyond 1 ps;
       the views self-test reads the slow file at the fast corner and sees
       it fail
   * - H2
     - The record of sign-off figures held route-6-eco4's figures, not the
       release run's.
     - minor
     - Recorded from a sign-off run of the release build (route-7-rec for
       release 1.0, route-16-rec for release 1.1).
     - sign-off's record check on every run
   * - H3
     - The pin map was generated from route-5's placed database, not from
       the release run.
     - minor
     - Generated from the release run's final database, which it names.
     - none; the map names its source run
   * - H4
     - Integration section 2 put the injected faults in the first row of
       the power table, where they are in the third.
     - minor
     - The text names the run instead of a row.
     - none (text)
   * - H5
     - The group balance of the repair rounds repeated two clock-pin
       lookups of the sink moves at the clock-tree stage.
     - minor
     - Both take them from one script (``flow/clock_pins.tcl``).
     - trial h5: route-7's first repair round, run again with the shared
       lookups on route-7's base, wrote a database equal byte for byte to
       route-7's

5. Review of the release 1.2 change
===================================

The plan of the metal-only change (Specification, section 12) was read
against route-16's final database by a review that had no part in it. It
traced every changed register's D cone, proved the five next-state
functions of the rewired netlist equal to the patched RTL's over all their
inputs (a SAT proof for ``ack_rdata`` bits 0, 1 and 8, all input
combinations for ``dr_shift`` bits 28 and 29), checked both selects over all
65,536 addresses, and checked that every spare was free and that no tie or
driver exceeds its fanout. The stage had already been run in trials while
the review was made. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - The trial route moved the wires of five nets that the change does
       not touch (``_065144_``, ``_065145_``, ``hold_mac_shift[4]``,
       ``max_block_cycles[13]``, ``u_cr1.bist_fail``), so the plan's
       count of rerouted nets was short by five.
     - moderate
     - For the route the stage makes every other routed net special, with
       its shapes as special wires, and restores it afterwards
       (Specification, section 12.4). Trial rev2-3 moved no neighbour.
     - sign-off's ``frozen`` check, whose count of rerouted nets must not
       exceed the 44 of the cones (goal), on route-18: 44, and no other net's
       wire changed
   * - E2
     - The plan counted 13 new nets and 23 changed ones, and two removed
       tie nets. The change creates 15 nets, one for each spare gate, and
       changes the pins of 21, and a tie with nothing connected reads as a
       removed cell.
     - minor
     - Section 12.4 counts the new nets and the changed ones apart (19 and
       25 once the later fixes of bits 8 and 28 came in): an emptied tie
       net now takes a free spare buffer's input, so no tie is left open
       and no net is removed. The stage prints both counts (FLW-1112).
     - sign-off's ``frozen`` check (``cells_removed`` 0) and goal on
       ``nets_rerouted``
   * - E3
     - Section 12.4 said each new path adds two to seven gates and up to
       450 um of wire, gave the TAP paths 50 ns, and said hold can only
       gain. The flags reach ``ack_rdata[8]`` through eight gates, ID[1]'s
       select runs about 780 um, the TAP paths start on the falling edge
       (25 ns), and two of the paths are new.
     - minor
     - Section 12.4 corrected. The routed trial rev2-1 gave setup slack of
       1.796 ns at ``ack_rdata[1]`` (2.044 before), 2.286 ns at
       ``ack_rdata[8]`` and 21.63 ns at ``dr_shift[29]``, and hold of at
       least 0.248 ns on every changed path.
     - sign-off's ``slack`` check on route-18 (release 1.2), and the
       endpoint slacks of record route-18

6. Review of the 7.5 ns plan
============================

The plan for the 133.33 MHz speed grade (Specification, sections 8.4, 10.3
and 10.9, with the RTL and flow changes of that plan) was read against
route-18's final database at 7.5 ns and against the databases of trials p1
and p3 by a review that had no part in it. It recomputed the read-path
budget and the lead's bounds from the kit's timing models, checked the
rounding rewrite of the reference generator with a SAT miter, and checked
the cycle budget and the bist mode. The findings are listed below, with the
run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - The class table lacked the CORDIC step of the reference generator,
       and its p1 figure of -0.560 ns on the rounding row belonged to it
       (``iteration[0]`` to ``vector_re[18]``). With the planned fixes, trial
       p3 still read -0.526 ns there after the tree's repair.
     - serious
     - Each CORDIC step is now one carry-save sum of shifted register values
       (Specification, section 10.9), with no cycle added. The class has its
       own row in the table.
     - trial p4 at the clock tree; sign-off's ``slack`` check on the
       release run
   * - F2
     - The lead's upper bound took route-18's routed margins for the
       macro inputs. In p3, with the lead at 0.65 ns, CR1's ``A_BIST_MEN``
       read -1.385 ns before repair, because synthesis merged the fourteen
       wrappers' BIST enable pipelines into one set of flip-flops in
       ``u_cr1``.
     - moderate
     - The pipeline is kept in each wrapper, beside its macro, so each
       drives its own macro alone.
     - trial p4; sign-off's ``slack`` check and the own clock tree check
       of the lead on the release run
   * - F3
     - ``prof_tready`` reached the enable of the readout's issue clock gate,
       whose clock pin arrives about 0.76 ns before the register from which
       the port budget counts: -0.241 ns in p3, which no fanout tree mends.
     - moderate
     - The end-of-stream term is dropped from that enable, since a stream
       ends only after its last issue, and an RTL assertion checks it in
       every bench run.
     - the bench (assertion) and sign-off's ``slack`` check
   * - F4
     - The ring request into the register file is bounded by one core
       period, which shrinks to 7.5 ns, and p3 read -0.173 ns at
       ``ack_rdata[10]``, a path that also carries a 0.69 ns hold delay cell
       for capture mode. The table's p1 figure for the class was taken from
       another path.
     - moderate
     - The p1 figure is corrected (+0.730 ns). The bound stays at one core
       period: route-18 read +0.406 ns there with sign-off's parasitics, and
       the repair rounds repair it on the routed database.
     - sign-off's ``slack`` check on the release run
   * - F5
     - Section 10.3 gave the macro inputs' hold of about 0.8 ns as the fast
       corner's. It is the slow corner's (0.83 ns at ``A_ADDR``), and the
       fast corner's is 0.33 ns, where the lead counts about 0.43 times.
     - minor
     - Section 10.3 corrected.
     - sign-off's ``slack`` check (hold at both corners)
   * - F6
     - The table lacked the ``scan_en`` paths of the flow's constraints,
       timed at 7.5 ns from 3.0 ns of input delay, which read -1.24 ns
       before repair in p3.
     - minor
     - The flow bounds ``scan_en`` into the core flip-flops by 24 ns, the
       rest of the tester period, as it did at the SRAM enables. Sign-off
       times these paths in capture mode.
     - trial p4; sign-off's ``slack`` check in capture mode
   * - F7
     - Sections 1 and 6 kept the sample spacing and block length of
       120 MHz.
     - minor
     - Both are given at 133.33 MHz and at 120 MHz, whose 12,000-cycle
       period binds the schedule.
     - the bench's ``block_cycles`` figure

