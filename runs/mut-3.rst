======================================
mut-3: mutants of the repaired RTL
======================================

The sign-off mutants check was run on commit 637b3e3 (``signoff run --only
lock,design,bench,coverage,mutants``), the RTL of the ring node, readout,
BIST reload and core-reset repairs with the bench's directed tests. The
mutants are drawn again whenever the RTL changes, so their numbers are not
those of mut-2.

===============================  ============================  ============================
figure                           79f37d8, bench before tests   637b3e3
===============================  ============================  ============================
mutants, all (bar 85%)           25 of 30, failed              27 of 30
mutants, control                 17 of 20                      17 of 20
bench runs                       12                            12, seven with a second test
===============================  ============================  ============================

Before the new tests, five of the thirty in the main draw survived in the
new logic or near it: ``req_write`` held at 1 once a request is loaded (1),
``requested`` never reset in the BIST controller (27), the BIST start
accepted outside IDLE (110), and two older ones. Tests ``bist_restart``
(a reload of BIST in mid-March, and a core reset with BIST current) and
``ring_read_only`` (reads with non-zero filler, also behind a cut write and
at a 15 ns core clock) catch 1, 27 and 110. Mutant 100 of the control draw
(``prof_tlast`` cleared when the last beat of a stopped packet transfers) is
caught by ``profile_hold``.

Six mutants survive.

===  ==========================================================  =====================================================================
no.  mutation                                                    status
===  ==========================================================  =====================================================================
17   reference generator's operand gate enable stuck at 1        the bench passes with it, the clock gate activity check (a CI step) refuses it
19   first stage of the ring reset synchronizer never reset      not analysed in this run
26   accumulator ``bank_read[0]`` stuck at 1 in ``acc_en``       not analysed in this run
95   ring node keeps ``waiting`` when the core is lost           ``core_lost`` is set in the same cycle and wins in the reply code,
                                                                 ``req`` and the waiting access clear with it, and the next header or
                                                                 reply byte clears ``waiting``, so the frames are the same (reasoning,
                                                                 and a hand-applied copy that passed every bench run)
96   ``state == MARCH`` stuck at 1 in the BIST issue condition   not analysed in this run
107  readout queue not cleared on a flush or completion          not analysed in this run
===  ==========================================================  =====================================================================

The ``ring_queue`` case in which a further frame meets an access that
already waits runs the core clock at 200 ns, outside the range of 62.5 to
133.33 MHz, because from 62.5 MHz up the handshake of the first access ends
before a third frame can reach its byte 6. Within the range, an access
waits only at the slowest clocks (16 ns and a cut after byte 6), and
``performed once`` is shown only where the waiting write is a START, since
a repeated write of the same value is not seen at the ports.
