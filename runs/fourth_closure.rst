Fourth closure run: a swap stage that doesn't crash, and one make signoff from an empty folder
==============================================================================================

The third closure run signed off on a database built in three ``make``
invocations at three commits (run record `Third closure run: an ECO over the
kept global routes, from a fresh clone`_). Its threshold voltage swap stage
had crashed on the second closure run's ECO result. This run mends that stage
and then builds the level with one ``make signoff NUM_CORES=8`` from an empty
build folder in a fresh clone at one commit.

.. _Third closure run\: an ECO over the kept global routes, from a fresh clone: third_closure.rst

The swap stage's crash
----------------------

On the second closure run's ECO result (ECO after: setup -4.20 ps, hold -3.88
ps), ``flow/eco_swap.tcl`` as it signed off made four swaps and then stopped
with signal 11 in ``sta::PathExpanded::expand``, called from ``get_property
$path points`` on the first path that ``find_timing_paths`` returned after the
fourth swap (``place6424``, on a path into an SRAM write data pin). The path
ends that the search keeps across an incremental update after ``swapMaster``
point at tag data that the update freed.

Fix: each master change (kept or taken back) is followed by
``sta::arrivals_invalid``, so the next slack query searches arrivals anew.
With it the same database ran to the end. Its last hold miss then had no
candidate: ``u_output_sorter.candidate[7]`` (SI pin) is clocked 107 ps after
its launching register at FF through the ECO's split buffer beside it, and its
data path is four hold buffers, all RVT already. Hold paths therefore also try
the cell that drives the capturing register's clock pin (to LVT), the
capturing register's other flavour (a different hold time), and the cell that
drives the launching register's clock pin (to RVT). Every trial swap is kept
only under the stage's rules: the endpoint improves, the side's worst slack
gets no worse, the other side's worst slack stays at or above zero or its value
before.

The stage run directly (4 threads) on that database, lines from its log:

.. code-block:: text

   ECO swaps before: setup -4.20 ps, hold -3.88 ps
   ECO swaps: wire10622 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L, max endpoint u_neutral_gather.gen_bank[2].u_map_sram.u_ram/wd_in[32] -4.20 to +8.63 ps, worst max -2.02 ps, min -3.88 ps
   ECO swaps: place7603 BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L, max endpoint gen_lane[8].u_cone_lane.seed_eta_in[1]$_DFFE_PP_/D -2.02 to +5.56 ps, worst max -0.80 ps, min -3.88 ps
   ECO swaps: candidate_pt\[18\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, max endpoint gen_lane[7].u_cone_lane.seed_eta_in[0]$_DFFE_PP_/D -0.80 to +1.43 ps, worst max -0.33 ps, min -3.88 ps
   ECO swaps: place6424 BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L, max endpoint u_neutral_gather.gen_bank[7].u_map_sram.u_ram/wd_in[204] -0.33 to +21.65 ps, worst max +1.43 ps, min -3.88 ps
   ECO swaps: candidate_pt\[22\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, max endpoint gen_lane[7].u_cone_lane.seed_eta_in[0]$_DFFE_PP_/D +1.43 to +3.73 ps, worst max +2.76 ps, min -3.88 ps
   ECO swaps: u_output_sorter.candidate\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, min endpoint u_output_sorter.candidate[7]$_DFFE_PP_/SI -3.88 to -2.44 ps, worst min -2.44 ps, max +2.76 ps
   ECO swaps: clkbuf_2_2__f__50329_ BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, min endpoint u_output_sorter.candidate[7]$_DFFE_PP_/SI -2.44 to +0.36 ps, worst min +0.36 ps, max +2.76 ps
   ECO swaps: no swap improves min endpoint u_output_sorter.candidate[7]$_DFFE_PP_/SI at +0.36 ps
   ECO swaps: 7 cells swapped
   ECO swaps after: setup +2.76 ps, hold +0.36 ps
   Elapsed 3:40.87, peak 1868960 KB

Setup -4.20 to +2.76 ps and hold -3.88 to +0.36 ps on the stage's timing (the
ECO's extraction after its route, both corners loaded). This is commit
``9a9fcb0``.

Four builds, two databases
--------------------------

The third closure run found that a fresh clone's detailed placement after
the tree repair mirrored 17,325 cells where the second closure run's build
had mirrored 17,326. This run compared the stage databases of four builds
by MD5 checksum (first eight digits): the second closure run's build folder
(8 threads), the third closure run's fresh clone (8 threads), this run's
fresh clone at ``9a9fcb0`` (8 threads) and a second fresh clone at
``9a9fcb0`` run with ``NUM_CORES=7``, stopped after the repair after the tree
to free its cores:

==========================  ============  ============  ============  ============
Database                    Second        Third         This run,     This run,
                            closure       closure       8 threads     7 threads
==========================  ============  ============  ============  ============
``2_4_scan.odb``            a58533ed      a58533ed      a58533ed      a58533ed
``3_1_global_place.odb``    d3e6a24b      d3e6a24b      d3e6a24b      d3e6a24b
``3_2_detail_place.odb``    fc01c8b0      fc01c8b0      fc01c8b0      fc01c8b0
``4_1_tree.odb``            a0b974e2      a0b974e2      a0b974e2      a0b974e2
``4_1_cts.odb``             7bc70ba1      cbb8e408      7bc70ba1      7bc70ba1
``5_1_global_route.odb``    1930ec0a      43218a01      1930ec0a      \-
``5_2_detail_route.odb``    ce8e80ce      7abc4849      ce8e80ce      \-
==========================  ============  ============  ============  ============

The synthesized netlists differ only in the clone's path inside their source
attributes; the floorplan, taps and grid databases are equal too. Three
builds agree byte for byte through detailed route; the third closure run's
clone is the one that differs, from the repair after the tree on. The ECO stage's result from the second closure run's
routed database was also byte-identical on 6 threads (the trial of the third
closure run) and on 8 (below): b4396f1a. A fifth build, the fresh clone at
``21ea50a`` below, took the third closure run's branch again. So from
identical inputs the repair after the tree gives one of two databases, at 7
and 8 threads alike, and what follows repeated where it was compared; which branch a
build takes, and why, was not found. Its log lines differ first at the
mirroring count of the detailed placement that ends the stage.

A dump of every instance's name, master, location and orientation from the
two ``4_1_cts.odb`` databases (the second closure run's build and the third
closure run's clone) differs in five lines: the delay buffers
``delaybuf_235_clk`` to ``delaybuf_239_clk``, one chain of the ungated tree
at the core's south edge, stand in the same places with other orientations
(R180, MX, MY, MX, R180 against MX, R180, R0, R180, MX; MX, MX, R0, MX, MX in
the tree stage's database that both started from). So the branch is taken in
``optimize_mirroring`` after the stage's detailed placement (HPWL 393,950.3
against 393,950.7 um), and everything after it differs through the pins'
positions. An order of visiting that follows memory addresses would explain
a choice between near-equal flips that changes from run to run; that was not
confirmed. Keeping the tree's delay buffers out of that mirroring step would
be one way to a single branch; it was not tried.

The stage alone (``flow/cts_repair.tcl`` run directly on the second closure
run's ``4_1_tree.odb``, three copies side by side in scratch folders on 2
threads each, 10 minutes) gave 7bc70ba1 twice and cbb8e408 once: the branch
changes from run to run on identical input in one environment, not with the
clone's path or the thread count. ``detailed_placement`` and
``optimize_mirroring`` alone on the tree database, four times on 1 thread,
gave the same orientations every time, so the varying choice needs what the
stage's repair does before them; where exactly was not found.

Three more copies of the stage (scratch folders, 2 threads each) wrote the
database once more just before ``detailed_placement``. Those three
databases are equal byte for byte (MD5 3e542ef8, and so are their instance
dumps), yet the stage's results were cbb8e408 once and 7bc70ba1 twice. So
the repair itself repeats, and the choice is made inside
``detailed_placement`` and ``optimize_mirroring`` from state that the
database does not hold: the session's memory after a multi-threaded repair.
An order of visiting that follows the addresses of objects made by the
repair's threads would fit this; it was not confirmed in the source.

``make signoff`` from an empty folder at ``9a9fcb0``
----------------------------------------------------

A fresh clone at ``9a9fcb0`` with an empty build folder ran ``make signoff
NUM_CORES=8`` from 03:19 UTC. Its databases equalled the second closure
run's through detailed route (above), so the rest of that run was predicted
in a second clone at ``9a9fcb0``, into whose build folder the second closure
run's stage results up to detailed route were copied (their stamps equal the
commit's): its ``make signoff NUM_CORES=8`` ran the ECO, the swaps, fill,
the final database, the GDS and the sign-off command. The fresh clone's run
was stopped 10 minutes into its ECO stage, when that prediction had read its
sign-off, so that its cores could build the next commit from empty.

The ECO on the prediction's database (79.6 minutes, beside the fresh
clone's detailed route): before, setup -21.60 ps, hold +0.01 ps, 47 slew
pins; it buffered 49 ports, put 27 delay buffers in front of leading port
register gates (four east-channel gates stayed 31.3 to 39.3 ps behind the
mean at SS with no earlier tree net in reach), split one slow leaf clock net,
inserted 31 buffers in 19 nets for slew, resized 25 cells and inserted 3
buffers for setup and 140 hold buffers for 132 endpoints. Detailed routing
over the kept global routes: 22,965, 3,263, 2,501, 229, 119, 60, 34, 25, 9,
9, 5, 2, 2, 0 markers. After: setup -4.20 ps, hold -3.88 ps, 2 slew pins.
The swap stage then made the seven swaps above (setup +2.76 ps, hold +0.36
ps on its view).

Its sign-off (``signoff run signoff/tau_slice.toml -j 8 --record``, 33.4
minutes) read ``SIGNOFF FAIL tau_slice (not signed off): 27 passed; failed:
electrical``, for one item in each mode::

    FAIL  electrical   11 of 13 items passed, 872 s
            fail slew/func/SS: 2 pins over; worst u_neutral_gather.gen_channel[0].gen_register[1].gen_tower[2].tower_word[26]$_DFF_P_/D 0.3218 ns (at most 0.32), u_neut
            fail slew/shift/SS: 2 pins over; worst u_neutral_gather.gen_channel[0].gen_register[1].gen_tower[2].tower_word[26]$_DFF_P_/D 0.3218 ns (at most 0.32), u_neu

Setup +3.73 ps at SS, hold +0.36 ps at FF (``u_output_sorter.candidate[7]``
``SI``), port skew 41.2 ps at SS (bar 49.9), clock slew 49.6 ps at TT, IR
2.10% / 2.39%, routing, DRC and LVS passed. The two pins are the ones that
the ECO stage had left (``ECO after: 2 slew``, 321.78 ps on its view).

Slew in the swap stage (``21ea50a``)
------------------------------------

The swap stage now reads the pins over the slew limit from the timer's report
(``report_check_types -max_slew -violators``; it stops with an error where
the count is not zero and no pin could be read) and swaps each one's driver
to LVT, kept only if fewer pins are over and neither side's worst slack falls
below zero or below its value before. It runs before the timing swaps. On
the prediction's ECO result, run directly on 4 threads::

    ECO swaps: 2 slew misses before
    ECO swaps: input8019 BUFx4f_ASAP7_75t_R to BUFx4f_ASAP7_75t_L for slew at u_neutral_gather.gen_channel[0].gen_register[1].gen_tower[2].tower_word[26]$_DFF_P_/D, 2 to 0 pins over the limit, setup -4.20 ps, hold -3.88 ps

followed by the same seven timing swaps: 0 slew misses, setup +2.76 ps,
hold +0.36 ps.

Sign-off at ``21ea50a``
-----------------------

The prediction's clone was moved to ``21ea50a``, whose one change since
``9a9fcb0`` is ``flow/eco_swap.tcl``, and ran ``make signoff NUM_CORES=8``:
every stamp up to the ECO equalled the one its result was built with, so it
ran the swap stage (4.1 minutes; the slew swap and the seven timing swaps
above), fill, the final database and the GDS, then ``signoff run
signoff/tau_slice.toml -j 8 --record`` in 34.6 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  bench        16 of 16 items passed, 74 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    5 of 5 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  coverage     3 of 3 items passed, 203 s
    PASS  gatesim      24 of 24 items passed, 436 s
    PASS  rtl          6 of 6 items passed, 439 s
    PASS  lvs          7 of 7 items passed, 528 s
    PASS  placement    4 of 4 items passed, 710 s
    PASS  grid         7 of 7 items passed, 721 s
    PASS  power        4 of 4 items passed, 763 s
    PASS  macros       7 of 7 items passed, 857 s
    PASS  electrical   13 of 13 items passed, 943 s
    PASS  parasitics   3 of 3 items passed, 953 s
    PASS  corners      11 of 11 items passed, 958 s
    PASS  slack        48 of 48 items passed, 958 s
    PASS  mutants      2 of 2 items passed, 1164 s
    PASS  ir           2 of 2 items passed, 1229 s
    PASS  routing      5 of 5 items passed, 1856 s
    PASS  exceptions   3 of 3 items passed, 1984 s
    PASS  constrained  19 of 19 items passed, 1984 s
    PASS  clocks       16 of 16 items passed, 1984 s
    PASS  sdc          21 of 21 items passed, 1985 s
    PASS  drc          3 of 3 items passed, 2074 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tau_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items, from its report:

==================================  =========================  ==================
Item                                This run                   Third closure run
==================================  =========================  ==================
Setup, worst over modes and         +3.73 ps (``func`` SS)     +6.97 ps
corners
Hold, worst over modes and corners  +0.36 ps (FF, a scan       +2.29 ps
                                    input of the output
                                    sorter)
Slew, worst pin at SS               308.4 ps (bar 320),        305.3 ps, 0 over
                                    0 over
Ports without a buffer              0                          0
Port skew, ``clk`` at SS            41.2 ps (bar 49.9)         43.5 ps
Clock slew at TT                    49.6 ps (bar 60)           50.6 ps
Static IR drop, VDD / VSS           2.10% / 2.39%              2.10% / 2.39%
Routing, DRC, LVS                   pass                       pass
Standard-cell area                  8,843.9 um2                8,851 um2
==================================  =========================  ==================

The release run, ``signoff run signoff/tau_slice.toml --release -j 6``,
which allows nothing open, then ran in the same clone at ``21ea50a`` on the
same database in 38.3 minutes (beside the fresh clone's build) and read
``SIGNOFF PASS tau_slice: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, its ``record`` check comparing 17 of 17 figures
with ``runs/signoff.csv`` as written by the run above. No views and no
release tag were made from this database.

``runs/signoff.csv`` holds this run's recorded figures. The lock check
compares the copied limits with the locked ones, which it looks for beside
the checkout (linked there by hand for these clones).

Own scripts on that database
----------------------------

In the same ``make signoff`` at ``21ea50a``, 13 minutes:

==================================  =========================  ================
Script                              Result                     Bar
==================================  =========================  ================
Four-state reset                    pass                       \-
Scan shift                          pass, 9 chains, 9,818      \-
                                    flops
Netlist shares: gated flops         99.86%                     >= 90%
Netlist shares: SLVT cells          0.00%                      <= 32%
Netlist shares: hold buffers        1.78% of cell area         < 8%
Power: empty crossings / full       31.74% (4.126 / 12.998     <= 15%, fail
                                    mW)
Power: mean pileup / full           48.41% (6.293 / 12.998     <= 45%, fail
                                    mW)
Clock report: port registers        41.2 ps at SS              49.9 ps
farthest from the mean
Clock report: clock slew at TT      49.6 ps                    60 ps
Clock report: setup at the enables  +9.7 ps at SS              >= 0
reached from ports
==================================  =========================  ================

The clock network is 3.39 of the empty crossing's 4.13 mW, 1.75 mW of it the
shared tree. The power ratios stay open with the attempts of the earlier runs;
this run made no attempt on them, and ``make signoff`` ends with a failing
status from the power script alone.

.. image:: fourth_closure_layout.png
   :width: 480
   :alt: Signed-off layout of this run

The picture is the final stage's layout of the prediction's build at
``21ea50a``. Its global route database equals the second closure run's, and
so does its congestion map (``second_closure_congestion.png``, same
checksum).

``make signoff`` from an empty folder at ``21ea50a``
----------------------------------------------------

A third fresh clone, at ``21ea50a``, started ``make signoff NUM_CORES=8``
from an empty build folder at 05:55 UTC. Its databases equalled the others'
through the tree stage (``4_1_tree.odb`` a0b974e2), and its repair after the
tree gave cbb8e408, the third closure run's database, not the one that the
other two fresh clones of this run gave. So two of five builds have now taken
that branch. The stages that follow are unchanged since ``f00855f``, at which
the third closure run's ECO ran on that database; only the swap stage and
what comes after it are new.

On that branch the swap stage at ``21ea50a``, run directly (4 threads) on
the third closure run's ECO result, found no slew miss and made the same
three swaps as the version that signed off (setup -0.39 to +6.97 ps, hold
-0.54 to +2.29 ps), and its database equals the third closure run's
``5_4_eco_swap.odb`` byte for byte (MD5 884ec150). The stages after it are
unchanged since ``f2875a4``, at which that database read ``SIGNOFF PASS``.
So both branches lead to a database that has signed off with ``21ea50a``'s
scripts, provided that global route, detailed route and the ECO repeat on
that branch as they did on the other.

Its global route database equals the third closure run's byte for byte
(43218a01, 30.6 minutes).

Its detailed route database equals the third closure run's byte for byte
too (7abc4849). Its ECO ended with no slew pin over the limit (``ECO after:
0 slew`` in its log), and the swap stage had written ``5_4_eco_swap.odb`` by
09:15 UTC. The machine was then shut down with the run in its last stages:
its sign-off result, its own scripts' results and its total time were lost
with the build folder, and were not read. Whether its ECO and swap results
equal the third closure run's was not checked.

Stage times
-----------

From each stage's log: to detailed route from the fresh clone at
``9a9fcb0``, the ECO from the prediction at ``9a9fcb0``, the rest from the
prediction at ``21ea50a``. The fresh clone's detailed route and the
prediction's ECO ran side by side (16 threads on 15 cores), and the
sign-off run beside the next fresh build's first stages.

================================  ==================  ==================
Stage                             Third closure run   This run
================================  ==================  ==================
Synthesis                         2.8 min             3.5 min
Floorplan, taps, grid, scan       1.2 min             1.3 min
Global placement                  15.7 min            13.4 min
Detailed placement                2.0 min             2.1 min
Clock tree and tuning             7.3 min             8.1 min
Repair after the tree             5.6 min             5.0 min
Global route with repair          26.2 min            36.3 min
Detailed route                    51.4 min            74.8 min
ECO                               59.8 min            79.6 min
Threshold voltage swaps           1.9 min             4.1 min
Fill, final database, GDS         about 1.5 min       about 1.5 min
Sign-off run (``-j 8``)           22.9 min            34.6 min
Own scripts                       about 10 min        13 min
Total                             about 209 min       about 278 min
================================  ==================  ==================

This database's global route takes longer than the third closure run's (36
against 26 minutes, 38 on the second closure run's build of it), and its
detailed route and ECO ran beside each other here. ``make signoff`` on one
idle machine was not timed; at these figures it stays above four hours.

Weaknesses found and left
-------------------------

* Hold passes by 0.36 ps at FF, on ``u_output_sorter.candidate[7]``'s scan
  input. That register is clocked 107 ps after its launching register at FF
  through the ECO's split buffer beside it (48 ps of wire into the buffer
  from its tree net), and its data path is four RVT hold buffers; the swap
  stage made it pass by swapping the capturing register to LVT and the
  launching register's leaf buffer to RVT. Setup passes by 3.73 ps.
* The swap stage's slew step swaps only drivers to LVT; a pin whose driver is
  LVT already, or whose slew comes from the wire, stays over the limit and
  fails at sign-off.
* Which of the two detailed placements after the tree repair a fresh build
  takes was not explained: three of four builds took one, the third closure
  run's clone the other, from identical inputs and log lines.
* The stages before the swap stage read their constraints before their
  parasitics, so their port budgets may count from another reference
  register than sign-off's.
* Four port register gates of the east channel lag the mean (41.2 ps at SS
  at sign-off); the ECO can only delay leading gates, and no earlier tree net
  is within its reach.
* ``make signoff`` takes longer than four hours on 8 threads: about 278
  minutes summed here, with global route (36 minutes), detailed route and
  the ECO's full detailed route (75 and 80 minutes beside each other) the
  largest parts.
* The lock check passed in the clones through a link to the locked limits
  made by hand beside them.
