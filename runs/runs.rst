====
Runs
====

The table lists each run that decided something. Slack is at the slow corner
with 5% derates and 250 ps of setup uncertainty. Figures before the clock tree
use ideal clocks and estimated wires. A dash means not measured at that stage.

=============  ========  =====================  =========  =========  ======  ========  =======  ======================
run            commit    stage reached          WNS (ns)   TNS (ns)   hold    overflow  DRC      area
=============  ========  =====================  =========  =========  ======  ========  =======  ======================
synth-1        2478bf3   synthesis              \-         \-         \-      \-        \-       0.538 mm2 of cells
place-1        a75c7b7   detailed placement     -0.40      -1.98      \-      \-        \-       57.6% utilization
grt-trial-1    a75c7b7   global route trial     \-         \-         \-      1,252     \-       57.4% utilization
ci-1           d73224b   detailed placement     -0.001     -0.001     \-      \-        \-       57.4%, 52,887 cells
cts-1          d73224b   global route           -0.064     -0.70      +0.044  1,878     \-       2.53% hold buffers
cov-1          d73224b   RTL coverage           \-         \-         \-      \-        \-       \-
fp-1           f6e34d3   global route trial     \-         \-         \-      2,104     \-       58% utilization
fp-2           e595085   global route trial     -0.01      \-         +0.04   0         \-       57.2% utilization
cts-2          389a276   clock tree             -0.05      -0.10      +0.05   \-        \-       659 hold buffers
mut-2          76e3b9b   RTL mutants            \-         \-         \-      \-        \-       \-
route-1        3975f76   GDS, sign-off          -4.54      -130.4     -0.17   0         not run  61% utilization
eco-1          3975f76   routed-design repair   -2.70      -690.5     -0.01   \-        0        \-
route-2        f7dd3d3   clock tree, stopped    -3.40      -148.65    +0.15   \-        \-       \-
route-3        cf92f7a   GDS, sign-off          -1.47      -2.61      -0.020  0         62       60.6%, 62,023 cells
eco-2          1f70046   routed-design repair   +0.06      0          met     \-        0        \-
route-4        1f70046   GDS, repair, sign-off  -0.105     -0.198     +0.041  0         timeout  56.1%, 62,412 cells
eco-3          b3bf562   routed-design repair   -0.365     -0.843     +0.028  \-        \-       trial c, first round
route-4-eco2   b3bf562   repair 2, sign-off     -0.026     -0.028     +0.037  0         0        56.2%, 62,467 cells
eco-3d         8c7a518   repair 2, rebuilt      -0.006     -0.011     +0.045  \-        not run  56.2%, 62,689 cells
power-1        8c7a518   power and drop         \-         \-         \-      \-        \-       114.2 / 55.8 mW
route-5b       5ab937c   global route, failed   +0.04      0.00       \-      16,206    \-       53.2% placed
route-5c       ebf6863   global route           -0.52      -10.66     \-      0         \-       53.2% placed
route-5d       47f347e   global route           -0.53      -8.74      \-      0         \-       919 hold buffers
route-5-base   c675257   routed, partial        +0.242     0          -0.221  0         \-       53.2% placed
route-5-eco-t  c675257   repair 1, partial      +0.028     0          -0.017  \-        \-       \-
route-5-eco    21a9d89   repair 1, sign-off     +0.028     0          -0.017  0         0        55.4%, 60,669 cells
route-6a-eco   280ec78   repair 1, partial      +0.000     0          -0.028  \-        \-       skew 0.590 ns
route-6-eco    dc1acd3   repair 1, partial      -0.079     -0.079     -0.121  \-        \-       skew 0.452 ns
route-6-eco2   f82a363   repair 2, partial      +0.216     0          -0.057  \-        \-       skew 0.452 ns
route-6-eco3   d33c53c   repair 3, partial      +0.233     0          -0.006  \-        \-       skew 0.382 ns
route-6-eco4   4968c19   repair 4, sign-off     +0.239     0          +0.010  0         0        55.5%, 61,251 cells
route-6-eco4b  ea53009   repair 4, partial      +0.244     0          -0.152  \-        \-       skew 0.405 ns
route-6-clean  f82a363   make signoff, clean    +0.244     0          -0.060  0         0        skew 0.320 ns
route-6-eco4c  6fae13e   repair 4, sign-off     +0.256     0          +0.023  0         0        55.5%, 61,237 cells
route-7a       842dda6   make signoff, stopped  \-         \-         \-      0         \-       spread 0.482 ns (flow)
route-7t       35f0f41   repair 4, sign-off     +0.243     0          +0.030  0         0        55.5%, 61,206 cells
route-7        35f0f41   make signoff, clean    +0.243     0          +0.030  0         0        55.5%, 61,206 cells
route-7-rel    35f0f41   signoff --release      +0.243     0          +0.030  0         0        55.5%, 61,206 cells
route-7-rec    35f0f41   sign-off, recorded     +0.243     0          +0.030  0         0        55.5%, 61,206 cells
route-7-power  35f0f41   power and drop         \-         \-         \-      \-        \-       111.9 / 51.4 mW
cts-3-c1       92b9215   detailed route trial   \-         \-         \-      0         0        spread 0.54 ns (route)
cts-3-c3       92b9215   clock tree trial       \-         \-         \-      \-        \-       spread 0.59 ns (est.)
route-8a       0a33c51   make signoff, stopped  \-         \-         \-      \-        \-       insertion 3.12 ns (est.)
cts-3-c7       d1f8543   final report trial     \-         \-         \-      0         0        36.5 mW, clock 11.1
cts-3-c8       d1f8543   clock tree trial       +0.11      0          +0.15   \-        \-       2.18 to 2.53 ns (est.)
route-9a       3df0b33   make signoff, stopped  +0.10      0          +0.15   \-        \-       insertion 2.93 ns (est.)
route-8        09be80e   repair 1, stopped      +0.382     0          +0.052  0         \-       DRT-1231 on 82 pins
route-8-nd     7855270   repair 1, failed       \-         \-         \-      \-        \-       DRT-1231 on 7 pins
route-9        75059e4   global route, stopped  +0.10      0          +0.15   \-        \-       spread 0.36 ns (est.)
h5             5516045   repair 1 trial         \-         \-         \-      \-        \-       same database as route-7
route-10       bc4a83b   repair 2, stopped      +0.496     0          +0.052  0         \-       spread 0.832 ns (routed)
route-10-pw    bc4a83b   power, first round     \-         \-         \-      \-        \-       35.33 mW, clock 9.87
route-10-t     7855270   repair 1 trial         \-         \-         \-      \-        \-       spread 0.751 ns (routed)
d1             04fb93a   clock tree trial       \-         \-         \-      \-        \-       spread 0.34 ns (est.)
route-11       04fb93a   base route, stopped    \-         \-         \-      \-        \-       spread 0.584 ns (routed)
dtest          cc54d43   decaps, partial        \-         \-         \-      \-        0        657.6 pF, LVS passed
route-12       cc54d43   placement, stopped     \-         \-         \-      \-        \-       \-
d3             d4fe2fc   clock tree trial       \-         \-         \-      \-        \-       insertion 3.53 ns (est.)
d4             d4fe2fc   base route trial       \-         \-         \-      \-        \-       spread 0.479 ns (routed)
route-13       d4fe2fc   repair 1, stopped      \-         \-         \-      \-        \-       same base as d4
route-13r      41d5a9c   repair 4, sign-off     +0.521     0          +0.034  0         0        skew 0.373, lead 0.067
route-13r-pw   a8eac8a   power, first round     \-         \-         \-      \-        \-       35.90 mW, clock 10.45
s1             82f05c8   repair 4 trial         \-         \-         \-      \-        \-       lead 0.140 to 0.442 ns
route-14       41d5a9c   make signoff, clean    +0.525     0          +0.048  0         0        skew 0.465, lead 0.194
s2             151e60a   repair 3 and 4 trial   \-         \-         \-      \-        \-       skew 0.392, lead 0.157
d5             82f05c8   clock tree trial       \-         \-         \-      \-        \-       171 pins over 0.15 ns
t10            da8d75d   global route trial     \-         \-         \-      \-        \-       53 pins over 0.15 ns
t11            552f1e1   clock tree trial       \-         \-         \-      \-        \-       SRAM taps in band
t12            40ff239   global route trial     \-         \-         \-      \-        \-       7 pins over 0.15 ns
t13            c2d7f98   global route trial     \-         \-         \-      \-        \-       0 pins over 0.15 ns
route-15       c2d7f98   make signoff, clean    +0.510     0          +0.044  0         0        insertion 2.781 ns
route-15-pw1   c2d7f98   power, first round     \-         \-         \-      \-        \-       35.19 mW, clock 9.70
route-15-pw    c2d7f98   power, last round      \-         \-         \-      \-        \-       35.24 mW, clock 9.74
s3             c2d7f98   repair 3 trial         \-         \-         \-      \-        \-       skew 0.440, 2.708 ns
t14            5ff7521   repair 4 trial         \-         \-         \-      \-        0        2.099 to 2.429 ns
route-16       846e70e   make signoff, clean    +0.429     0          +0.065  0         0        skew 0.360, 2.444 ns
route-16-rec   846e70e   sign-off, recorded     +0.429     0          +0.065  0         0        55.2%, 60,210 cells
route-16-rel   846e70e   signoff --release      +0.429     0          +0.065  0         0        55.2%, 60,210 cells
route-16-pw    846e70e   power, last round      \-         \-         \-      \-        \-       35.17 mW, clock 9.69
route-17       5e0b902   make signoff, clean    +0.404     0          -0.015  0         0        skew 0.441, 2.525 ns
route-17-pw    5e0b902   power, last round      \-         \-         \-      \-        \-       34.57 mW, clock 9.08
t15            5e0b902   repair 3 trial         \-         \-         \-      \-        \-       no tap within 800 um
route-16-rp    87c07c7   signoff --release      +0.429     0          +0.065  0         0        own row not read
rev2-1         3c93572   metal ECO, sign-off    +0.429     0          +0.065  0         0        15 spares, 5 moved
rev2-2         3654065   metal ECO trial        \-         \-         \-      0         0        17 spares, 6 moved
rev2-3         3654065   metal ECO, checks      \-         \-         \-      0         0        19 spares, 0 moved
route-18       3654065   make signoff, clean    +0.429     0          +0.065  0         0        both releases pass
route-18-rel   3654065   rev2 --release         +0.429     0          +0.065  0         0        55.2%, 60,210 cells
route-18-pw    3654065   power, release 1.2     \-         \-         \-      \-        \-       35.17 mW, clock 9.69
p1             94ac23c   clock tree, 7.5 ns     -0.540     -15.6      +0.150  \-        \-       84,760 cells synthesized
p2             \-        placement, 7.5 ns      -1.407     -85.9      \-      \-        \-       78,447 cells synthesized
p3             \-        clock tree, 7.5 ns     -0.459     -8.1       +0.150  \-        \-       79,582 cells synthesized
p4             5f6b133   global route, 7.5 ns   -0.156     -0.7       +0.150  0         \-       53% placed
route-19a      9240883   clock tree, stopped    -1.038     -35.1      \-      \-        \-       47,588 cells synthesized
p4-full        f5d5d5d   repair 4, sign-off     -0.262     -0.262     +0.056  0         0        55.0%, 58,871 cells
route-20       aac96c3   repair 2, stopped      -6.245     -6.245     \-      0         \-       DL1 compare tree
p5             fcabcac   clock tree, 7.5 ns     -0.930     -23.0      +0.150  \-        \-       47,162 cells synthesized
p6             4097d45   clock tree, 7.5 ns     -0.602     -19.5      +0.150  \-        \-       76 endpoints short
p7             c0f59e3   clock tree, 7.5 ns     -0.313     -0.3       +0.150  \-        \-       new stages, placement
p7b            bf88602   clock tree, 7.5 ns     -0.313     -0.3       +0.150  \-        \-       setup margin 0.2 ns
h1             b4fb9b1   clock tree trial       -0.47      -17.0      +0.150  \-        \-       skew 0.310, lead ok
a2             e9a5eaa   make signoff, clean    -1.684     -14.66     +0.058  0         0        55.5%, 60,583 cells
a3             b4fb9b1   make signoff, clean    -0.885     -9.062     +0.061  0         0        57.5%, 66,791 cells
t5             f0b69c4   skew round trial       -0.336     -2.3       +0.060  \-        \-       on a3's second round
a3s            f0b69c4   skew round, sign-off   -0.636     -6.118     +0.062  0         0        skew 0.367, 2.509 ns
mut-3          637b3e3   RTL mutants            \-         \-         \-      \-        \-       27 of 30, 17 of 20
rep-1          7a4ad7b   make signoff, stopped  \-         \-         \-      0         \-       after repair round one
rep-1-base     7a4ad7b   routed, sign-off       -1.903     -18.43     -0.134  0         0        57.7%, 67,121 cells
rep-1-eco1     7a4ad7b   repair 1, sign-off     -2.294     -25.68     +0.041  0         0        57.9%, 68,265 cells
r2             d8ca68f   detailed placement     \-         \-         \-      \-        \-       1,109 cells not legalized
r3             bb9a547   global route, failed   \-         \-         \-      5         \-       channel blockages
v1             bb9a547   global route trial     -4.33      -184.0     \-      0         \-       r3, 100 iterations
r5             1570439   global route, failed   -0.033     \-         \-      86        \-       product margin
rep-3-base     2f95905   routed, sign-off       -0.809     -2.501     -0.040  0         0        56.0%, 60,928 cells
rep-3-eco1     2f95905   repair 1, sign-off     -0.142     -0.142     +0.038  0         0        56.3%, 61,977 cells
rep-3          2f95905   make signoff, clean    +0.011     0          +0.033  0         0        56.3%, 62,080 cells
rep-3-s        da9e4c7   skew round, sign-off   +0.011     0          +0.033  0         0        SIGNOFF OPEN (record)
=============  ========  =====================  =========  =========  ======  ========  =======  ======================

Runs t10 to t14 are of the release 1.1 candidate, recorded in route-15.rst:
t10 and t12 ran the tree stage and global route of their commits on
route-14's placement, t11 the tree stage, t13 both for c2d7f98, route-15 is
the clean ``make signoff`` of c2d7f98, route-15-pw1 and route-15-pw its
correlation-run power after the first and the last repair round, and s3
route-15's third round again with a working copy of c2d7f98 whose balance
centre was held below the insertion target. T14 took route-15's tree
through global and detailed route and the repair rounds with the trunk's
root nets at double spacing (a working copy of 5ff7521, the rule of commit
dd44254).

Runs route-16 to route-17-pw are recorded in route-16.rst. Route-16 is the
clean ``make signoff`` of 846e70e (release 1.1), route-16-rec the full
sign-off run with ``--record`` on its build, route-16-rel the ``--release``
run after it, and route-16-pw its correlation-run power. Route-17 is the
clean ``make signoff`` of 5e0b902 on branch ``r12`` (the tree without dummy
loads), run beside route-16, and route-17-pw its correlation-run power.
T15 ran route-17's third round again with a longer reach for the balance
(a working copy of 5e0b902), and was stopped in that round.

Run route-16-rp is a ``--release`` run on route-16's build with the clock
power miss listed in ``signoff/pending`` under the project's own key
``clock_power`` (a working copy of 87c07c7): sign-off reads only rows keyed
by a configuration's name, and it passed. Trials rev2-1 to rev2-3 are of
the release 1.2 change on route-16's final database, recorded in
rev2.rst: rev2-1 a full sign-off run with ``--record`` of a working copy
before 3c93572, rev2-2 and rev2-3 the stage and the checks ``equiv``,
``structure``, ``frozen`` and ``goals`` (rev2-2 from a working copy before
3654065).

Runs route-18 to route-18-pw are recorded in route-18.rst. Route-18 is the
clean ``make signoff`` of 3654065 (release 1.2), which rebuilt release 1.1
and signed off both, route-18-rel the ``--release`` run of release 1.2's
configuration on its build, and route-18-pw release 1.2's correlation-run
power.

Runs d1 to route-14 are of the release 1.1 candidate, recorded in
route-11.rst. Trials d1, d3 and d4 ran the candidate's flow from route-10's
placement, dtest the decap step and sign-off's layout checks on route-10's
first round, s1 the last round again from route-13r's third, s2 the third
and fourth rounds again from route-14's second, and d5 the tree with a
wider sink cluster (its flow was a working copy of 82f05c8). Route-13r
is route-13's base taken through the rounds of a8eac8a and 41d5a9c; its
sign-off failed the clock slew, and its final checks the SRAM clock lead.

Runs route-6a-eco to route-6-eco3 and route-6-eco4b were sign-off's slack,
electrical and antenna checks alone on repair rounds of route-6, which kept
route-5's routed base; route-6-eco4 is the full sign-off run of its last
round, and route-6-eco4b a trial of that round that was reverted.
Route-6-eco4c is the full sign-off run of that round again from the third,
with SRAM branches moved through a pad at their tap. Route-7a was ``make
signoff`` from a clean clone of 842dda6, stopped in its last round when the
third had spread the ``core_clk`` registers over 0.482 ns (the flow's own
reading), and route-7t the third and fourth rounds of 35f0f41 on a copy of
route-7a's second. Route-7 is ``make signoff`` of release 1.0 from a clean
clone, and route-7-rel the ``--release`` run on its build; their record
is route-7.rst. The trials named cts-3-c1 to cts-3-c8 ran on working copies
of the commit named, with the settings that record cts-3 gives for each, on
copies of route-7's placement (c1, c3) or of route-8a's (c7, c8); route-8a
and route-9a are ``make signoff`` of the commits named, stopped at their
clock-tree stage or global route as cts-3 describes. Route-8 to route-10 are ``make signoff`` of the release 1.1 candidate and
route-8-nd a rerun of route-8's first round without its decaps, and
route-10-pw sign-off's power check alone on route-10's first round, and
route-10-t a trial of that round with another balance rule; their
record is route-8.rst, and their slack is the repair round's own reading. Trial h5
reran route-7's first repair round with the shared clock pin lookups of
5516045. Route-7-rec is a full sign-off run with ``--record`` on
route-7's build, which wrote ``runs/signoff.csv``, and route-7-power the
power and drop checks alone on the same build for both workloads (BIST, then
the correlation run); its record is power-2.rst. Route-6-clean is
``make signoff`` from a clean clone of f82a363, which then ran two repair
rounds. Their record is route-6.rst, and closure.rst follows each class of
miss from route-5 to route-6. Where a run's area column gives a skew, it
is the ``core_clk`` skew of the own clock check.

Runs route-5b, route-5c and route-5d were trials judged at global route,
with the flow's own slack after the tree (estimates); route-5-base and
route-5-eco-t were sign-off's slack and electrical checks alone on route-5's
routed base and first repair round, and route-5-eco the full sign-off run of
that round. Their record is route-5.rst, and closure.rst follows each class
of miss from route-4 to route-5. Run power-1 measured the power workloads on
eco-3d's database (power-1.rst). The records are the ``.rst`` files named after the runs. The runs up to
cov-1 and their records date from the first placement; cts-1 gave its slack
after the tree and repair, before global route, which did not close. From
route-1 on, slack and hold are sign-off's (hold at its worst corner), except
for eco-1, eco-2 and route-2, whose figures are the flow's own (nominal
extraction, and placement parasitics after the tree). The DRC of route-3
came from a second full sign-off run of its GDS in the next session, and
route-4's sign-off ran at commit 9b1e91d. The trials of eco-3 ran rules
from a working copy of ``flow/eco.tcl`` that was not committed, on route-4's
routed database; their slack is sign-off's. Run route-4-eco2 is the second
full sign-off run of route-4, on its second repair round (variant eco2), and
its record is in route-4.rst. Run eco-3d is trial d rebuilt from the
committed files at 8c7a518, judged by sign-off's slack and electrical
checks only (its worst setup is in capture mode) and by the own final
checks; its record is in eco-3.rst. The run cov-1 is the sign-off
coverage check alone. The DRC of route-1 was not reached: that run was
stopped by mistake when the DRC check had run for 78 minutes.

The synthesis and placement of synth-1 and place-1 ran on the working tree
that these commits recorded; the commit named is the first that holds the RTL
or flow files of the run. Runs fp-1 and fp-2 ran on working trees between the
commits named and the next ones, which recorded their flow files.

Runs p1 to p6, p4-full, route-19a and route-20 are the trials and stopped
runs of the 133.33 MHz speed grade, recorded in grade-1.rst, and p7, p7b,
h1, t5, the attempts a2 and a3 and a3's skew round a3s are recorded in
grade-2.rst (their slack is sign-off's for a2, a3 and a3s, and the round's
own for t5). P4-full is
trial p4 taken through routing, its repair rounds and sign-off in its
worktree (the flow of f5d5d5d, whose clean run route-19b was stopped in
detailed routing). Their slack is the flow's own after the clock
tree's repair (p4 after global route's), with estimated parasitics, and the
hold figure is the flow's repair target. Trials p2 and p3 ran from working
trees whose changes commit 5f6b133 holds, with p3 before the review's fixes.

Run rep-1 is the clean ``make signoff`` of the repaired ring node, readout
and BIST RTL, stopped after its first repair round, and rep-1-base and
rep-1-eco1 the sign-offs of its routed database before the repair rounds
and of that round's database, all recorded in
rep-1.rst; mut-3 records the mutants of that RTL. Trials r2, r3, v1 and r5
read the butterfly product's routed delay on rep-1's stages and tried two
flow changes against it, both withdrawn (rep-2.rst); r5's slack is its
estimate ahead of global routing.

Run rep-3 is the clean ``make signoff`` of the butterfly's carry-save first
stage (2f95905), rep-3-base and rep-3-eco1 the sign-offs of its routed
database before the repair rounds and of the first round's database, and
rep-3-s the sign-off of its final database with a pending list that lacks
the rows it meets, all recorded in rep-3.rst.
