Closure run: one-level gating to sign-off
=========================================

This run took the one-level gating (run record `One-level clock gating,
judged at the tree stage`_) from synthesis to GDS and through sign-off with
``make signoff NUM_CORES=8``, starting from an empty build folder. Synthesis
through detailed route ran at commit ``f5e0bca``. The ECO stage was then
tried four times in its repairing modes (see `ECO`_), none of which
completed, and the closing figures come from ``make signoff NUM_CORES=8
ECO_REPAIR=0`` at commit ``9d9a123``: the ECO stage passed through, fill,
the final database, the GDS, ``signoff run signoff/tau_slice.toml
--record`` and the project's own scripts. The inputs of every stage up to
detailed route are the same at both commits, and the pass-through changes
no cell or wire, so a clean checkout of ``9d9a123`` rebuilds this database
with that one command; that has not been run separately. The record answers
which misses of the first routed run (run record `First routed database and
sign-off run`_) the clock structure, the SRAM row gap and the scan port
timing closed, and lists what stays open.

.. _One-level clock gating, judged at the tree stage: one_level_gating.rst
.. _First routed database and sign-off run: first_route.rst

Stage times
-----------

On 8 threads, from the stage logs' elapsed times. Another run of 6 threads
shared the machine during the tree stage.

============================  ==============  ===========================
Stage                         This run        First routed run
============================  ==============  ===========================
Synthesis                     2.6 min         about 3 min
Floorplan, taps, grid, scan   1.0 min         1.2 min
Global placement              12.0 min        12.6 min
Detailed placement            1.6 min         1.7 min
Clock tree and tuning         6.7 min         10.0 min, with repair
Repair after the tree         6.3 min         \-
Global route with repair      21.7 min        92.5 min
Detailed route                47.5 min        141.5 min
ECO, passed through           1.7 min         0.9 min
Fill, final database, GDS     1.5 min         about 2 min
Sign-off run (``-j 8``)       29.2 min        27 min at ``-j 14``
Own scripts                   11.7 min        not timed
Total                         143 min         about 5 hours
============================  ==============  ===========================

The ECO attempts in repairing mode are not in the total: they ran 3.5,
13 and 20.5 minutes before they stopped, and the last was stopped after 55
minutes, 46 of them in the global router's incremental pass.

Clock tree
----------

The rows of the SRAM block now stand 1.056 um apart (22 M4 pitches). A first
try at 1.08 um put the lower SRAMs' M4 pins half a pitch off the tracks, and
the detailed router stopped in its first iteration with DRT-0255 (no path to
the read data and address pins of banks 5 and 6), so the floorplan changed
and every stage ran again. The new placement came out worse for timing than
the one of the tree-stage record: before repair the tree stage read -209.5 ps
of setup (-75.6 ps there).

=======================================  ======================  ======================
Item (tree stage log and clock report)   Tree-stage record       This run
=======================================  ======================  ======================
``clk`` mean arrival, SS late / FF       379.1 / 190.6           400.8 / 201.8
early (ps, tree stage log)
``clk`` skew SS / TT / FF (ps, clock     135.0 / 99.4 / 78.7     154.3 / 106.1 / 80.1
report on the repaired database)
Port register farthest from the mean,    30.7 / 22.9 / 19.3      53.1 / 40.1 / 34.2
SS / TT / FF (ps, bar 49.9)
SRAM clock lead at FF (ps, tree log)     50.0 to 79.0            51.9 to 73.9
Setup WNS after repair (ps, SS)          +1.36                   -44.89
Hold WNS after repair (ps, FF)           +7.64                   +0.26
Hold buffers inserted at the tree        1,754                   1,883
=======================================  ======================  ======================

The clock report column of this run comes from the same tree built at
``0dac4f6`` in an earlier pass, whose tree stage log read the same setup and
hold figures and the same hold buffer count as this one. The tuning brings
each port register gate's mean within 20 ps of the mean at FF with placement
parasitics, which at SS left the farthest map write register 53.1 ps out.
The SRAM of bank 4 stayed 51.9 ps ahead at FF: the tuning moves a tap to an
earlier tree net in four rounds at most, and its fourth round still moved it.

Global route
------------

The stage ran for 21.7 minutes (92 in the first routed run). Global routing
needed 10 extra iterations and ended with no overflow. The map bus crosses
the two middle SRAMs from the pins to both channels, which shows as the
hottest area over the block.

=================================  ==================  ==================
Item                               Before repair       End of stage
=================================  ==================  ==================
WNS, TNS (``func``, slow)          -130.2, -13,229     -63.9, -1,197
Hold WNS, TNS (fast and slow)      -5.9, -13           -23.6, -62
Hold buffers inserted              \-                  90
Overflow                           0                   0
=================================  ==================  ==================

.. image:: closure_congestion.png
   :width: 480
   :alt: Global route usage, red over 90% of the tracks

A probe of the routed estimate read the causes. The worst setup path,
``map_word[182]`` into a map write register of the east channel (-63.9 ps),
runs through three hold buffers, the last a ``BUFx2`` that drives the wire
across the SRAM block in 230 ps. The map write gates' enables miss by up to
47.7 ps. The worst hold path (-23.6 ps, at the slow corner) is
``map_word[179]`` into the same register group: with the port budget counted
from the mean arrival midway between early and late, the 5% derates leave a
register at the mean 58 ps of clock to cover at SS with a minimum input
delay of 0, so every map bit must take about 66 ps and at most about 330 ps
from its pin to its register. The same probe put the west channel's map write
gates 47 to 61 ps ahead of the mean at SS and 31 to 36 ps at FF: the tree
stage's tuning to 20 ps at FF on placement parasitics did not hold on the
routed estimate.

Detailed route
--------------

The router's violation count by iteration::

    21650 2911 1798 58 2 2 0

It ended at 0 violations after 7 iterations, in 47.5 minutes (142 minutes
and 4 markers after 64 iterations in the first routed run). The M4 spacing
markers at the SRAM read data pins are gone with the 1.056 um gap between
the SRAM rows.

ECO
---

The ECO stage was the part of this run that did not work as written, and
its attempts are recorded in the order they ran, each from the same routed
database (``5_2_detail_route.odb``).

1. ``ECO_REPAIR=1`` (threshold voltage swaps only), the default at
   ``f5e0bca``. On its own extraction the routed database read -32.06 ps of
   setup (TNS -141.4), -34.74 ps of hold (TNS -156.3) and 35 slew misses. The
   swaps then left 4 nets without wires, and the stage stopped on its own
   check. This mode cannot mend hold, slew, port skew or clock slew, so the
   default became ``ECO_REPAIR=2``.
2. ``ECO_REPAIR=2`` with the new clock steps (``flow/eco_clock.tcl``): 15
   delay buffers in front of 11 port register gates put the 46 gates within
   29.0 ps of the mean at SS, and one leaf clock net was split for
   ``u_output_sorter.candidate[7]``. ``repair_design`` inserted 20 buffers
   for 23 slew misses, setup repair left 5 endpoints unmended, and hold
   repair inserted 70 buffers. The legalization of the 108 new and resized
   cells, with every other cell locked, then failed on 5 hold buffers of the
   map bus (DPL-0036): the default reach of 500 sites and 100 rows found no
   free site for them. The reach became the earlier stages' 2,000 sites and
   400 rows.
3. The same, legalized: the detailed router then routed every net of the
   block a second time over its own wires, because every net still had its
   global route guides, and ended its first iteration with 2.28 million
   markers and broken nets (``checkConnectivity break`` on 890 nets), then
   crashed (signal 11) after 20.5 minutes. A probe on the routed database
   then rerouted three nets with the guides of every other net cleared: the
   router routed those three alone (28 wires in track assignment) and left
   the rest as routed, but still passed over the whole block, 10 minutes an
   iteration. The stage now clears the guides of every net it keeps, and
   counts a reconnected cell (a pin swap) and the nets of a removed cell as
   changes.
4. Meanwhile the sign-off run on the routed database passed through
   (``ECO_REPAIR=0``, see `Sign-off`_) found 205 map ports with no buffer
   between pin and logic, and the stage gained a port buffer step: a
   ``BUFx4f`` at each signal port that meets logic, 251 ports in all. With
   that step the stage changed 1,020 cells and routed 2,848 nets again.
   The global router's incremental pass (``global_route -end_incremental``)
   on those nets was still in its maze routing after 46 minutes, and the
   attempt was stopped so that this record could land. The ECO stage at
   the record's commit has therefore not completed on this database, and
   the sign-off figures below are those of the routed database passed
   through, run as ``make signoff NUM_CORES=8 ECO_REPAIR=0``.

What the attempts show: on this routed database the repairs themselves
work (slew, setup and hold repair, the port register gates within 29 ps at
SS, the slow leaf clock split), and the cost is in routing their changes
again. The next attempt should keep the number of rerouted nets small (no
port buffers on ports that already meet their timing, or port buffers
placed before global route, where they belong), and bound the global
router's incremental pass.

Sign-off
--------

``make signoff NUM_CORES=8 ECO_REPAIR=0`` at ``9d9a123`` ran
``signoff run signoff/tau_slice.toml -j 8 --record`` in 29.2 minutes. It read
``SIGNOFF FAIL``: besides the misses below, the routing and record rows of
``signoff/pending`` had nothing left under them, and the check of the ports'
buffers and the VSS drop were new. With ``signoff/pending`` updated from it
(commit ``5db8dff``), the same command on the same database, run again
beside the release run, gave these lines (notes left out, long lines cut at
170 characters, the pending reasons dropped)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 58 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  bench        16 of 16 items passed, 76 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    5 of 5 items passed, 188 s
    PASS  coverage     3 of 3 items passed, 200 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  placement    4 of 4 items passed, 391 s
    PASS  gatesim      24 of 24 items passed, 431 s
    PASS  grid         7 of 7 items passed, 477 s
    PASS  lvs          7 of 7 items passed, 533 s
    PASS  power        4 of 4 items passed, 560 s
    OPEN  electrical   6 of 13 items passed, 600 s
            fail slew/func/SS: 35 pins over; worst u_neutral_gather.gen_channel[1].gen_register[0].gen_tower[5].tower_word[6]$_DFF_P_/D 0.4869 ns (at most 0.32), u_neutral_ga
            fail slew/func/TT: 14 pins over; worst u_neutral_gather.gen_channel[1].gen_register[0].gen_tower[5].tower_word[6]$_DFF_P_/D 0.4362 ns (at most 0.32), u_neutral_ga
            fail slew/func/FF: 8 pins over; worst u_neutral_gather.gen_channel[1].gen_register[0].gen_tower[5].tower_word[6]$_DFF_P_/D 0.411 ns (at most 0.32), u_neutral_gath
            fail slew/shift/SS: 35 pins over; worst u_neutral_gather.gen_channel[1].gen_register[0].gen_tower[5].tower_word[6]$_DFF_P_/D 0.4869 ns (at most 0.32), u_neutral_g
            fail slew/shift/TT: 14 pins over; worst u_neutral_gather.gen_channel[1].gen_register[0].gen_tower[5].tower_word[6]$_DFF_P_/D 0.4362 ns (at most 0.32), u_neutral_g
            fail slew/shift/FF: 8 pins over; worst u_neutral_gather.gen_channel[1].gen_register[0].gen_tower[5].tower_word[6]$_DFF_P_/D 0.411 ns (at most 0.32), u_neutral_gat
            fail port_buffers: 205 ports meet logic with no buffer or pad between: map_row[0], map_row[1], map_row[2], map_valid, map_word[0] and 200 more
    PASS  parasitics   3 of 3 items passed, 604 s
    PASS  corners      11 of 11 items passed, 609 s
    OPEN  slack        41 of 48 items passed, 610 s
            fail setup/func/SS: -0.017942 ns (at least 0), map_word[182] to u_neutral_gather.gen_channel[1].gen_register[1].gen_tower[5].tower_word[22]$_DFF_P_/D; 7 of 22214 
            fail hold/func/SS: -0.045753 ns (at least 0), map_word[174] to u_neutral_gather.gen_channel[1].gen_register[1].gen_tower[5].tower_word[14]$_DFF_P_/D; 7 of 22212 e
            fail hold/func/TT: -0.039231 ns (at least 0), map_word[174] to u_neutral_gather.gen_channel[1].gen_register[1].gen_tower[5].tower_word[14]$_DFF_P_/D; 10 of 22212 
            fail hold/func/FF: -0.036106 ns (at least 0), map_word[174] to u_neutral_gather.gen_channel[1].gen_register[1].gen_tower[5].tower_word[14]$_DFF_P_/D; 19 of 22212 
            fail hold/shift/SS: -0.045753 ns (at least 0), map_word[174] to u_neutral_gather.gen_channel[1].gen_register[1].gen_tower[5].tower_word[14]$_DFF_P_/D; 7 of 22221 
            fail hold/shift/TT: -0.039231 ns (at least 0), map_word[174] to u_neutral_gather.gen_channel[1].gen_register[1].gen_tower[5].tower_word[14]$_DFF_P_/D; 10 of 22221
            fail hold/shift/FF: -0.036106 ns (at least 0), map_word[174] to u_neutral_gather.gen_channel[1].gen_register[1].gen_tower[5].tower_word[14]$_DFF_P_/D; 21 of 22221
    PASS  macros       7 of 7 items passed, 663 s
    OPEN  ir           1 of 2 items passed, 1121 s
            fail drop/VSS: 3.0184 % (at most 3), 19 mV at _94335_ (121.716, 65.34)
    PASS  rtl          6 of 6 items passed, 1228 s
    PASS  routing      5 of 5 items passed, 1514 s
    PASS  exceptions   3 of 3 items passed, 1553 s
    OPEN  clocks       13 of 16 items passed, 1554 s
            fail port_skew/func/SS/clk: 0.062792 ns (at most 0.0499), u_neutral_gather.gen_channel[0].gen_register[1].gen_tower[4].tower_word[23]$_DFF_P_/CLK at 0.3184, mean 
            fail slew/func/TT: 110.08 ps (at most 60), u_output_sorter.candidate[7]$_DFFE_PP_/CLK; 1 of 9822 pins over
            fail slew/shift/TT: 110.08 ps (at most 60), u_output_sorter.candidate[7]$_DFFE_PP_/CLK; 1 of 9822 pins over
    PASS  constrained  19 of 19 items passed, 1554 s
    PASS  sdc          21 of 21 items passed, 1555 s
    PASS  mutants      2 of 2 items passed, 1687 s
    PASS  drc          3 of 3 items passed, 1816 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=44 bench_crossing_cycles=25 synth_cells=54060 die_area_um2=39997 core_area_um2=38392 cell_area_um2=8827.3 wire_length_um=4.6191e+05 power_mw
    SIGNOFF OPEN tau_slice (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against the first routed run, structure, crossings and routing now pass, the
record is written, and the SRAM address hold and the ``scan_in`` chain heads in
``shift`` meet hold at every corner. The worst setup path runs from
``map_word[182]`` through three hold buffers, ``hold8513``, ``hold8493``
(a ``BUFx2`` with 32.4 fF and a 269 ps transition) and ``hold8514`` (a
``BUFx2`` with 18.6 fF and 218 ps of delay), into
``u_neutral_gather.gen_channel[1].gen_register[1].gen_tower[5].tower_word[22]``,
whose setup time is 66 ps with that input transition. The worst hold path,
``map_word[174]`` into ``tower_word[14]`` of the same group, passes a single
hold buffer (``hold8515``, an LVT ``BUFx2`` of 32 ps) that also drives two
other loads. The VSS drop peaks at (121.7, 65.3) um, beside the compute
tree's root, and the VDD drop is 2.08% at an SRAM clock tap.

The release run, ``signoff run signoff/tau_slice.toml --release -j 6 --out
build/signoff/release`` on the same database beside the run above, took 38
minutes and read ``SIGNOFF FAIL tau_slice (not signed off): 25 passed;
failed: ir, slack, clocks, electrical``, the same items, since a release
allows nothing open.

Own scripts on the final database
---------------------------------

``make signoff`` ran each script after the sign-off run, on its final
database:

======================================  ========================  ==========  ======
Script                                  Figure                    Bar         Result
======================================  ========================  ==========  ======
``fourstate.py``                        no unknown control        \-          pass
                                        output after reset
``scan_shift.py``                       9 chains, 9,818 flops     \-          pass
                                        shifted at 100 MHz
``netlist_shares.py``, gates below      0                         0           pass
gates
``netlist_shares.py``, enables from     0                         0           pass
the insert loop
``netlist_shares.py``, gated flops      99.86%                    >= 90%      pass
``netlist_shares.py``, SLVT cells       0.00%                     <= 32%      pass
``netlist_shares.py``, hold buffers     1.60% (1,937 cells,       < 8%        pass
                                        141.6 um2)
``power.py``, empty / full              31.64%                    <= 15%      fail
``power.py``, pileup / full             48.17%                    <= 45%      fail
``clock_report.py``, port skew          62.8 / 47.0 / 38.1 ps     49.9 ps     fail
SS / TT / FF                                                                  at SS
``clock_report.py``, clock slew at TT   110.1 ps, one pin         60 ps       fail
``clock_report.py``, setup at the       +7.2 ps at SS             >= 0        pass
enables reached from ports
``clock_report.py``, utilization        34.0% of the core less    \-          \-
                                        the SRAMs
======================================  ========================  ==========  ======

The clock report's insertion delay at the register clock pins, with the
constraints' derates:

=====================  ============  ============  ============
``clk``                SS, late      TT, midway    FF, early
=====================  ============  ============  ============
Mean (ps)              411.9         279.3         208.0
Skew (ps)              160.4         109.5         82.2
SRAM lead on the mean  133.9 to      88.1 to       64.5 to
(ps)                   198.1         129.0         95.7
=====================  ============  ============  ============

The mean arrival at SS is 412 ps, against 568 ps in the first routed run, and
over the 300 ps that a core of this size should need: about 100 ps of it is
the latency balancing's delay buffers, and the register-group gates and
their leaf buffers take 60 to 70 ps (run record `One-level clock gating,
judged at the tree stage`_). The SRAMs now lead the mean by 64.5 ps or more
at FF, and no SRAM pin misses hold at any corner.

Power
-----

``scripts/power.py`` on the final database of the sign-off run without the
ECO (``ECO_REPAIR=0``), with that run's SS parasitics and the activity of the
gate-level simulation of each workload, and the tree-stage trials, measured
the same way on ``4_1_cts.odb`` with placement parasitics:

==========================================  =======  ======  ======  ======  =====================================
Database (mW at SS)                         Full     Pileup  Empty   Ratios  Timing cost
==========================================  =======  ======  ======  ======  =====================================
First routed run, nested gates, final       13.651   6.310   3.818   27.97%  setup -235.7 ps
                                                                     46.22%
One-level gating, tree stage                11.902   5.667   3.644   30.62%  setup +1.36 ps after repair
                                                                     47.62%
Trial: delay buffers swapped to ``BUFx4f``  11.088   4.853   2.830   25.52%  port skew 56.1 ps at SS, gate
(tree stage)                                                         43.77%  enable -20.2 ps
Trial: tree without latency balancing       10.525   4.232   2.164   20.56%  setup -100.5 ps and hold -10.8 ps
(tree stage, this session)                                           40.21%  after repair, 3,414 hold buffers
This run, routed, final database            12.815   6.173   4.055   31.64%  see `Sign-off`_
                                                                     48.17%
==========================================  =======  ======  ======  ======  =====================================

The trial without balancing built the tree with ``-no_insertion_delay`` on
this run's detailed placement and kept every later tuning step: 48 ungated
tree buffers in place of 340, a mean arrival of 333.6 ps at SS, but the SRAM
taps then found no net early enough (leads of -2.1 to 63.7 ps at FF), the
port register gates came out up to 74.1 ps late at FF, and hold repair
stopped at its 8% cap. It shows the floor of this gating: even with no
balancing buffers the empty crossing keeps 2.16 mW, of which 0.56 mW is the
shared tree, 0.49 mW the map write path and its clocks, which run in every
crossing because a map arrives in every crossing, and 0.28 mW the gather's
other clocks.

In the routed final database the clock network is 3.335 of the empty
crossing's 4.055 mW. The ungated tree draws in every cycle 1.681 mW in the
254 delay buffers that balance the gates' subtrees, 0.584 mW in the leaf
buffers of the 473 gates' clock pins, 0.212 mW in the upper tree and
0.119 mW in the SRAM taps; the gates and their branches draw 0.737 mW. The
map write path (registers and data nets) is 0.305 mW at full load and
0.219 mW in an empty crossing, against 0.729 and 0.392 mW in the first
routed run.

Operand isolation holds in ``test=pileup``: the track input multipliers (873
cells) toggled 0 times in the 650 cycles without a valid track and 0.39
times a net a cycle in the 120 with one; the seven empty cone lanes toggled
0.0008 times a net a cycle against 0.046 in the two seeded lanes, all of it
in the pT accumulator's adder, which sees the shared accumulate bus ahead of
the grant select.

Sign-off's own power check read ``power_mw = 47.90`` for ``test=workload``
at SS. It is the sum of 38.62 mW for the SRAMs, their Liberty view's
22.62 mW plus the 2 mW for each of the eight that the configuration adds for
the IR check, and 9.28 mW of standard cells. The standard cells differ from
``power.py``'s 12.815 mW by their window: sign-off averages over the whole
test of 1,624 ns, ``power.py`` over the 1,020 cycles from the first
crossing's start to the last candidate slot. Sign-off's standard-cell energy
is 15.07 nJ, ``power.py``'s 13.05 nJ, and the 2.0 nJ between them over the
remaining 606 ns is 3.3 mW, about an empty crossing's power. Both figures
agree, and the full-load denominator of the ratios is the busy window's.

Before and after
----------------

Sign-off and own-script figures of the first routed run against this run's
routed database with the ECO passed through:

=======================================  ========================  ========================
Item                                     First routed run          This run
=======================================  ========================  ========================
Setup WNS at SS (ps)                     -235.7, 73 endpoints      -17.9, 7 endpoints
Setup WNS at TT (ps)                     -58.1, 2 endpoints        met
Hold WNS, ``func`` at SS / TT / FF (ps)  met / met / -9.7          -45.8 / -39.2 / -36.1
Hold WNS, ``shift`` at SS (ps)           -141.8, ``scan_in``       -45.8, ``map_word``;
                                                                   ``scan_in`` met
Slew pins over 320 ps at SS              143, worst 880 ps         35, worst 487 ps
Capacitance pins over                    1                         0
Ports without a buffer                   failed                    205 map ports
Port skew at SS (ps, bar 49.9)           173.2                     62.8
Clock slew at TT (ps, bar 60)            67.8, 6 pins              110.1, 1 pin
Routing markers                          4                         0
Static IR drop VDD / VSS                 2.19% / 2.44%             2.08% / 3.02%
Hold buffers, share of cell area         4.13%                     1.60%
Standard-cell area (um2)                 9,479                     8,827
``clk`` mean arrival / skew at SS (ps)   568.4 / 306.6             411.9 / 160.4
Full load, standard cells (mW)           13.65                     12.82
Empty / full, pileup / full              27.97% / 46.22%           31.64% / 48.17%
``make signoff`` on 8 threads            about 5 hours             143 min
``.ci/run`` on a fresh clone             26 to 29 min              25.6 min, beside a
                                                                   sign-off run
=======================================  ========================  ========================

What stays open
---------------

Every item below stands in ``signoff/pending`` with its figure, cause and
attempts. None is closed, and none has three completed attempts on the
routed database yet, because the ECO stage's reroute did not finish.

* Setup at SS, -17.9 ps on 7 map bits into the east channel's map write
  registers, and hold at every corner, -45.8 ps at SS on the same register
  group. The map bus runs from the pins over the middle SRAMs to both
  channels, where no buffer can stand, and a map bit must take between about
  66 and 330 ps: the hold buffers that the earlier stages put on it sit at
  one end of the crossing and drive the wire over the SRAMs with a
  ``BUFx2``. The slew misses (35 pins, worst 487 ps at a map write register)
  are the same wires.
* 205 map ports with no buffer between pin and logic, where the earlier
  stages left no hold buffer.
* Port skew at SS, 62.8 ps: the west channel's map write gates, tuned at FF
  on placement parasitics, came out 47 to 61 ps ahead of the mean at SS after
  routing.
* Clock slew at TT, 110.1 ps on ``u_output_sorter.candidate[7]``.
* Static IR drop on VSS, 3.02% against 3%, at the compute tree's root below
  the SRAM block, where the root and the delay-buffer chains of the ungated
  tree stand together. No attempt has been made on it yet.
* The power ratios, 31.64% and 48.17%. The three tree-stage attempts in
  `Power`_ show that the latency balancing's delay buffers and the ungated
  tree are the cause, and that removing the balancing alone reaches 20.56%
  and 40.21% at the cost of the SRAM and port register clocking; the 15%
  bar needs an ungated tree of well under 1 mW in an empty crossing.

The ECO stage's repairs cover the first four items, and what limits them is
the incremental reroute (see `ECO`_). The clock slew and port skew misses
also have their cause in the tree stage, whose tuning works on placement
parasitics: a second pass after global route would see the routed
estimate.
