=================================
mut-2: mutants after better tests
=================================

The sign-off mutants and coverage checks were run on the bench of commit
76e3b9b (``signoff run --only coverage,mutants``). Mutant 100 is now caught by
a check that the profile outputs hold while ``prof_tvalid`` is low, 99 by a
START sent with a reference instant still in flight, and 109 by the SRAM
model's guard on accesses next to a change of ``A_BIST_EN``.

===============================  ==============  ==============
figure                           commit f6e34d3  commit 76e3b9b
===============================  ==============  ==============
mutants, all (bar 26 of 30)      27 of 30        27 of 30
mutants, control (bar 14 of 20)  14 of 20        17 of 20
lines covered                    98.9%           98.9%
branches covered                 98.9%           98.9%
===============================  ==============  ==============

Six mutants survive. Each was applied to a copy of the RTL and the eleven
runs were repeated with every output hashed on every edge of its clock; the
hashes equal those of the design, and the reasons below say why no other
stimulus at the ports can expose them.

===  ====================================================  ================================================================
no.  mutation                                              why no port test sees it
===  ====================================================  ================================================================
20   sample store ignores the wrappers' blocked flags      the flags are never high while ``bist_active`` is low
24   ACC0 enable stuck high                                an extra read whose data no consumer takes
31   ACC0 read in the first block of a run                 the read data is masked by the overwrite select
95   ring node keeps ``waiting`` when the core is lost      the lost-core reply and the next header give the same frames
105  readout queue pointers not cleared on flush           the queue is empty at a flush and drains during completion
108  BIST start accepted outside IDLE                      needs TCK above about 200 MHz, ten times the specified rate
===  ====================================================  ================================================================
