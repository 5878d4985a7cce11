Third closure run: an ECO over the kept global routes, from a fresh clone
=========================================================================

This run made the ECO stage a repair that improves the routed database, and
built the block from a fresh clone with ``make``. Its starting point is the
second closure run (run record `Second closure run: grid, port buffers and an
ECO that routes again`_), whose sign-off passed the ECO through because the
ECO's full reroute read worse than the database it started from.

.. _Second closure run\: grid, port buffers and an ECO that routes again: second_closure.rst

How it was run
--------------

* A fresh clone of ``e51455e`` with an empty build folder ran ``make
  $(BUILD)/5_2_detail_route.odb NUM_CORES=8``: synthesis to detailed route.
* The ECO stage was changed and tried on the second closure run's routed
  database (below), in scratch folders, with the script run directly on 6
  threads.
* The clone was then moved to ``f00855f``, whose commits since ``e51455e``
  change only ``flow/eco.tcl``, ``flow/eco_clock.tcl`` and a comment in the
  ``Makefile``, and ran ``make signoff NUM_CORES=8``. Every stage stamp up to
  detailed route was byte-identical at both commits, so make redid none of
  them; it ran the ECO, fill, the final database, the GDS, ``signoff run
  signoff/tau_slice.toml -j 8 --record`` and the own scripts.

A first ``make signoff`` at ``a14b92a`` was stopped 8 minutes into its ECO
stage, when the sign-off of an ECO trial showed that the stage wrote its
result after an extraction (below); it left no stage result.

Same inputs, another database
-----------------------------

The fresh clone's databases equal the second closure run's byte for byte
through the tree stage (``3_1_global_place.odb``, ``3_2_detail_place.odb``,
``4_1_tree.odb``, compared by checksum). They differ from the repair after the
tree on: its detailed placement mirrored 17,325 cells against 17,326, with
the same stage stamps, the same thread count and identical log lines before
that one. Everything later differs with it:

==================================  ==================  ==================
Item                                Second closure run  This run
==================================  ==================  ==================
Global route: setup / hold at the   -11.17 / +8.61      -37.35 / -1.17
end (ps)
Global route: hold buffers          138                 134
Global route: extra iterations      18                  18
Detailed route: markers by          22,656 ... 0 (10)   22,855 ... 0 (8)
iteration
ECO extraction before repair:       -21.60 / +0.01 /    -35.54 / -3.06 /
setup / hold (ps) / slew pins       47                  34
==================================  ==================  ==================

So the flow does not repeat exactly at a fixed thread count on this block;
the cause in the detailed placer's mirroring step was not found. Figures in
this record name the database they were read on.

ECO trials on the second closure run's routed database
------------------------------------------------------

1. Global routes kept (the first part of ``a14b92a``, run before it was
   committed). The incremental global
   route opens before any edit, so that every untouched net keeps the global
   route stage's guide, which the database holds (60,774 of 60,832 nets had
   one); after the edits it routes the changed nets, every signal wire is
   removed, and the detailed router routes the block over the guides. Routing
   ended at 0 markers after 8 iterations (22,845, 3,381, 2,480, 244, 148, 116,
   91, 0); the stage took 74.2 minutes on 6 threads beside the fresh clone's
   run of 8. On its own extraction:

   ================================  ==================  ==================
   Item (``func``, ECO extraction)   Before the ECO      After the ECO
   ================================  ==================  ==================
   Setup WNS, TNS (ps)               -21.60, -82.4       -8.63, -33.6
   Hold WNS, TNS (ps)                +0.01, 0            -37.67, -267.4
   Slew misses                       47                  27
   ================================  ==================  ==================

   Setup and slew improved, against -122.5 ps and 100 pins with the fresh
   global route of the second closure run. Hold did not. The worst hold path,
   ``tower_word[17]`` of one map write register group into ``tower_word[19]``'s
   ``SI`` in the next, is clocked late through a gate that the port gate step
   had moved to an earlier tree net whose driver, ``delaybuf_244_clk`` at
   (90.1, 17.8) um, stood 115 um from the gate at (79.2, 133.1) um: the wire
   to its first delay buffer took 97 ps at SS where the step had counted
   none. Every net that an edit made or changed had been timed without wire
   (EST-0027), since the extraction was the only parasitics source; hold
   repair had ended at +10.0 ps on that view.
2. The same result's GDS and sign-off (``signoff run`` on 6 threads in a
   scratch clone). Besides hold -37.7 ps, the sign-off command read 23,561
   M2 minimum area markers and 1,927 on M3, 21,658 V1 enclosure markers and
   12 database wires missing from the GDS, with its note that no wire had a
   patch: ``extract_parasitics`` takes the patches off the wires of the
   database it extracts, and the stage wrote its result after its last
   extraction. Its other lines were the first reading of the ECO's effect at
   sign-off: no port without a buffer (4 ``scan_out`` before), clock slew
   within 60 ps at every corner (99.1 ps before), 11 slew pins at SS (32
   before; the worst 349 ps on a map write register's data pin), setup
   -9.8 ps at SS on 5 endpoints (``map_valid`` into a gate enable; -22.4 ps
   on 16 before), and port skew 65.5 ps at SS on 163 registers, the worst
   ``u_neutral_gather.gen_channel[1].gen_register[0].gen_tower[7]``, which
   lags the mean (66.7 ps on 16 registers before, on one that led it).
3. The changed nets timed on their global routes, the moved gates within
   reach, stopped before legalization (``flow/eco.tcl`` cut short, reading
   the first trial's extraction, 7.2 minutes). ``estimate_parasitics
   -global_routing`` makes the global routes the source from which the
   repairs estimate every net they change, and the extraction read again over
   it gives the other nets their extracted parasitics (setup -21.60 ps and
   hold +0.01 ps, as extracted, both before and after that reading). A gate
   moves only to a tree net whose driver is within 25 um. No gate moved; 27
   delay buffers brought every leading gate within 20 ps; four gates of the
   east channel stayed 31.3 to 39.3 ps behind the mean at SS with no earlier
   net in reach. Repair then inserted 31 buffers for 19 slew nets, resized 25
   cells for setup and inserted 140 hold buffers for 132 endpoints: setup
   +10.17 ps and hold +10.08 ps on that view.
4. A reach of 60 um with 0.6 ps counted for each micrometre (the moved gate's
   97 ps over 115 um, about 0.8 ps a micrometre) moved one gate and left
   three at 36.5 to 39.1 ps behind the mean. The reach stayed at 25 um.

Changes and their causes
------------------------

* The ECO's fresh global route gave the map bus other routes than the global
  route stage had repaired for. Change: the global routes of untouched nets
  are kept (``a14b92a``).
* New and changed nets timed without wire. Change: they are estimated from
  their global routes, the rest keep the extraction (``a14b92a``).
* A gate moved to a tree net 115 um away. Change: a reach of 25 um
  (``a14b92a``).
* The stage's result written after an extraction, without patches. Change:
  the routed database is written before the first extraction as
  ``5_3_eco_routed.odb`` and becomes the result only on a pass-through; the
  repaired database is written before the last extraction (``2afd4e4``,
  ``f00855f``). ``ECO_REPAIR=1``, which would keep wires that the extraction
  has stripped, now stops with that reason. ``ECO_REPAIR=0`` ran through on
  the second closure run's database and ``ECO_REPAIR=1`` stopped there, as
  meant.

The fresh clone's ECO
---------------------

``make signoff NUM_CORES=8`` at ``f00855f`` ran the ECO stage in 59.8
minutes on 8 threads (the second trial below shared the machine with 6). On
the extraction of the fresh clone's routed database it read setup -35.54 ps
(TNS -207.8), hold -3.06 ps and 34 slew pins. It buffered 49 ports that
still met logic, moved no gate, put 27 delay buffers in front of leading port
register gates (four gates of the east channel stayed 35.5 to 42.2 ps behind
the mean at SS on its view, with no earlier tree net in reach), split one
slow leaf clock net, inserted 34 buffers in 24 nets for slew, resized 14
cells and inserted 2 buffers for setup, and inserted 126 hold buffers for
125 endpoints: 568 new, resized or reconnected cells, 2,642 nets touched.
Detailed routing over the kept global routes ended at 0 markers after 9
iterations (22,557, 3,328, 2,474, 185, 53, 10, 10, 1, 0).

================================  ==================  ==================
Item (``func``, ECO extraction)   Before the ECO      After the ECO
================================  ==================  ==================
Setup WNS, TNS (ps)               -35.54, -207.8      -0.39, -0.4
Hold WNS, TNS (ps)                -3.06, -3.1         -0.54, -0.8
Slew misses                       34                  0
================================  ==================  ==================

The same scripts on the second closure run's routed database (6 threads,
74.6 minutes, 14 router iterations) read setup -4.20 ps, hold -3.88 ps and 2
slew pins after it, against -21.60 ps, +0.01 ps and 47 before.

The sign-off command in that ``make signoff`` (``-j 8``, 22.4 minutes) read
``SIGNOFF FAIL``, and only for these (lines cut at 170 characters)::

    FAIL  electrical   13 of 14 items passed, 605 s
            fail pending/*: nothing fails under the pending row tau_slice:electrical:*: remove the row
    FAIL  slack        45 of 48 items passed, 608 s
            fail hold/func/FF: -0.000545 ns (at least 0), u_neutral_gather.gen_channel[0].gen_register[0].gen_tower[0].tower_word[8]$_DFF_P_/QN to u_neutral_
            fail hold/shift/FF: -0.000545 ns (at least 0), u_neutral_gather.gen_channel[0].gen_register[0].gen_tower[0].tower_word[8]$_DFF_P_/QN to u_neutral
            fail setup/func/SS: -0.000392 ns (at least 0), candidate_pt[16]$_DFFE_PP_/QN to gen_lane[8].u_cone_lane.seed_eta_in[1]$_DFFE_PP_/D; 1 of 22214 end
    FAIL  clocks       16 of 18 items passed, 1293 s
            fail pending/port_skew/*: nothing fails under the pending row tau_slice:clocks:port_skew/*: remove the row
            fail pending/slew/*: nothing fails under the pending row tau_slice:clocks:slew/*: remove the row

Every other check passed, among them routing, drc and lvs. Electrical (slew,
capacitance, port buffers), port skew and clock slew had nothing left to
fail; setup missed by 0.39 ps on one endpoint and hold by 0.55 ps at FF on
two, scan inputs of map write registers whose gates the ECO had delayed. The
own scripts on that database: four-state, scan shift (9 chains, 9,818 flops),
netlist shares and the clock report passed (port registers within 43.4 ps
of the mean at SS, clock slew 50.6 ps at TT); the power ratios read 31.80%
and 48.48% and failed.

The last endpoints: threshold voltage swaps
-------------------------------------------

A new stage, ``flow/eco_swap.tcl`` (``5_4_eco_swap.odb``, commit
``f2875a4``), swaps cells between RVT and LVT, whose outlines and pins are
the same, so that no wire moves and no route is needed. It times on the
ECO's extraction after its route. For setup it tries each cell of the worst
path towards LVT; for hold, each data cell towards RVT, then the ECO's delay
buffers in front of the capturing register's gate towards LVT; a swap stays
only if it improves its endpoint, leaves that side's worst slack no worse and
keeps the other side at or above zero.

Its first try read setup -10.63 ps where the ECO stage and the sign-off
command had read -0.39 ps on the same database and parasitics: the port
budgets count from the register nearest the mean clock arrival, and the
constraints choose that register when they are read, which was before the
parasitics. Read after them, the stage read -0.39 ps and -0.54 ps, as
sign-off did. Its three swaps on the fresh clone's database (``place7603``,
a ``BUFx6f`` on the setup path, and the delay buffers
``eco_clock_delay10602`` and ``eco_clock_delay10608``) gave setup +6.97 ps
and hold +2.29 ps on that view, before sign-off.

The other stages read their constraints before their parasitics too (global
route, ECO), so their port budgets may count from another register than
sign-off's; the ECO's reading after its route equalled sign-off's here,
which this run does not explain. That is left as found.

Sign-off: ``make signoff`` at ``f2875a4``
-----------------------------------------

With the new stage and the four pending rows removed (``f2875a4``), ``make
signoff NUM_CORES=8`` in the same clone ran the swap stage (1.9 minutes;
the same three swaps, setup +6.97 ps and hold +2.29 ps on its view), fill,
the final database and the GDS, then ``signoff run signoff/tau_slice.toml -j
8 --record`` in 22.9 minutes::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  bench        16 of 16 items passed, 56 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 86 s
    PASS  crossings    5 of 5 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 296 s
    PASS  rtl          6 of 6 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 408 s
    PASS  grid         7 of 7 items passed, 481 s
    PASS  mutants      2 of 2 items passed, 532 s
    PASS  power        4 of 4 items passed, 536 s
    PASS  placement    4 of 4 items passed, 539 s
    PASS  parasitics   3 of 3 items passed, 587 s
    PASS  electrical   13 of 13 items passed, 588 s
    PASS  slack        48 of 48 items passed, 589 s
    PASS  corners      11 of 11 items passed, 589 s
    PASS  macros       7 of 7 items passed, 612 s
    PASS  ir           2 of 2 items passed, 1038 s
    PASS  exceptions   3 of 3 items passed, 1255 s
    PASS  constrained  19 of 19 items passed, 1255 s
    PASS  clocks       16 of 16 items passed, 1255 s
    PASS  sdc          21 of 21 items passed, 1256 s
    PASS  routing      5 of 5 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 1372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tau_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items, from its report:

==================================  =========================  ==================
Item                                This run                   Second closure run
==================================  =========================  ==================
Setup, worst over modes and         +6.97 ps (``func`` SS)     -22.4 ps
corners
Hold, worst over modes and corners  +2.29 ps (FF, a scan       +0.78 ps
                                    input of the output
                                    sorter)
Slew, worst pin at SS               305.3 ps (bar 320),        362 ps, 32 over
                                    0 over
Ports without a buffer              0                          4
Port skew, ``clk`` at SS            43.5 ps (bar 49.9)         66.7 ps
Clock slew at TT                    50.6 ps (bar 60)           99.1 ps
Static IR drop, VDD / VSS           2.10% / 2.39%              2.10% / 2.39%
Routing, DRC, LVS                   pass                       pass
==================================  =========================  ==================

The lock check compares the copied limits with the locked ones, which it
looks for beside the checkout (linked there by hand for this clone).

The release run, ``signoff run signoff/tau_slice.toml --release -j 8``,
which allows nothing open, then ran in the same clone at ``f2875a4`` on the
same database in 28.5 minutes and read ``SIGNOFF PASS tau_slice: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, its ``record``
check comparing the 17 figures with ``runs/signoff.csv`` as written by the
run above. No views and no release tag were made from this database.

What this run is and is not
---------------------------

The database that signed off was built by three ``make`` invocations in one
fresh clone: to detailed route at ``e51455e``, ``make signoff`` at
``f00855f`` (the ECO), ``make signoff`` at ``f2875a4`` (the swaps onward).
At ``f2875a4`` every stage's stamp equals the one its result was built
with, so ``make signoff`` there redoes nothing up to the sign-off command.
One ``make signoff`` from an empty build folder at one commit has not been
run. Since the repair after the tree does not repeat exactly (above), such a
run builds another database, and whether that one signs off is not known:
the ECO's result on the second closure run's database, from the same
scripts, read setup -4.20 ps and hold -3.88 ps on its own extraction, which
the swap stage has not been tried on.

.. image:: third_closure_layout.png
   :width: 480
   :alt: Signed-off layout of this run

.. image:: third_closure_congestion.png
   :width: 480
   :alt: Global route congestion of this run

The pictures are the final stage's layout and the global route stage's
congestion map of the fresh clone's build.

Own scripts on the signed-off database
--------------------------------------

In the same ``make signoff`` at ``f2875a4``, about 10 minutes:

==================================  =========================  ================
Script                              Result                     Bar
==================================  =========================  ================
Four-state reset                    pass                       \-
Scan shift                          pass, 9 chains, 9,818      \-
                                    flops
Netlist shares: gated flops         99.86%                     >= 90%
Netlist shares: SLVT cells          0.00%                      <= 32%
Netlist shares: hold buffers        1.77% of cell area         < 8%
Power: empty crossings / full       31.80% (4.137 / 13.009     <= 15%, fail
                                    mW)
Power: mean pileup / full           48.48% (6.306 / 13.009     <= 45%, fail
                                    mW)
Clock report: port registers        43.5 ps at SS              49.9 ps
farthest from the mean
Clock report: clock slew at TT      50.6 ps                    60 ps
Clock report: setup at the enables  +21.8 ps at SS             >= 0
reached from ports
==================================  =========================  ================

The clock network is 3.40 of the empty crossing's 4.14 mW; the ungated
tree's delay buffers alone are 1.73 mW, and the ECO's 27 delay buffers
0.04 mW. The power ratios stay open with the attempts of the earlier runs;
this run made no attempt on them. ``make signoff`` therefore ends with a
failing status, from the power script alone.

Stage times
-----------

From each stage's log. The fresh clone's build to detailed route shared the
machine with ECO trials of 6 threads for most of its time; its ECO with a
second ECO trial of 6 threads.

================================  ==================  ==================
Stage                             Second closure run  This run
================================  ==================  ==================
Synthesis                         kept                2.8 min
Floorplan, taps, grid, scan       0.6 min (grid and   1.2 min
                                  scan)
Global placement                  14.3 min            15.7 min
Detailed placement                1.5 min             2.0 min
Clock tree and tuning             6.8 min             7.3 min
Repair after the tree             5.5 min             5.6 min
Global route with repair          38.4 min            26.2 min
Detailed route                    62.7 min            51.4 min
ECO                               69.3 min (not       59.8 min
                                  taken)
Threshold voltage swaps           \-                  1.9 min
Fill, final database, GDS         2.8 min             about 1.5 min
Sign-off run (``-j 8``)           26.9 min            22.9 min
Own scripts                       9.9 min             about 10 min
Total                             about 239 min from  about 209 min
                                  the grid on
================================  ==================  ==================

The fresh clone took 112.3 minutes to detailed route (``make`` reported
1:52:19) and the last ``make signoff`` 35.9 minutes; the ECO's ``make
signoff`` at ``f00855f`` took 92.0 minutes with its own sign-off run and
scripts, which the total above counts once.

CI on a fresh clone of ``f2875a4`` (``.ci/run`` with an empty ``HOME``, 8
threads) passed in 21 minutes beside the own scripts of this run.

Weaknesses found and left
-------------------------

* The swap stage crashed (segmentation fault) on the second closure run's
  ECO result, the next path search after a swap on a path into an SRAM
  write data pin, in three tries: with the database's own master swap
  after four swaps and after one, and with the timer's ``replace_cell``
  after one. A version that skipped SRAM endpoints and ports completed
  there but swapped nothing, and crashed on this run's database at its
  first path. The stage was left as it signed off this database (the
  crashing case did not arise on it); on another database it may stop
  ``make signoff``.
* A fresh build from an empty folder does not give the same database at 8
  threads (the detailed placement after the tree repair differs), so the
  sign-off result above is this database's, not a property of the commit.
* Four port register gates of the east channel lag the mean (43.5 ps at SS
  at sign-off); the ECO can only delay leading gates, and no earlier tree
  net lies within 25 um of these.
* The stages read their constraints before their parasitics, so the port
  budgets' reference register is chosen on other arrivals than sign-off's
  (see above).
* The lock check compares the copied limits with the locked ones, which it
  looks for beside the checkout. For this run's clone they were linked there
  by hand; the scratch clone of the ECO trial's sign-off had none, and its
  lock check read not applicable.
