Unit clock gates, third attempt
===============================

This record follows run record *Unit clock gates, first attempt routed and
second attempt at the tree stage*. The third attempt keeps the second
attempt's clock structure and changes what its routed run missed on: the map
pins, the SRAM clock leads at the slow corner and the ECO's global route
(commit ``56a948b``). Its tree-stage figures come from ``4_1_cts.odb`` after
``flow/cts_repair.tcl`` and ``flow/cts_legalize.tcl``, measured with
``scripts/power.py`` (parasitics estimated from placement, activity from the
gate-level simulation of each workload) and ``scripts/clock_report.py``, as in
that record. A fourth change, each map write gate with an enable cell of its
own (commit ``20fbfa3``), came from the third attempt's paths at the tree
stage and is judged below.

What the second attempt's routed run showed
-------------------------------------------

Three trials ran on the second attempt's tree database before the change,
each with the global route stage's commands by hand at 6 or 8 threads.

==========================================  =========================================================
Trial                                       What it showed
==========================================  =========================================================
g1: the global route with 10% of            The same route as the second attempt's run: demand
nets taken as critical, after placement     831,565 and setup -536.1 ps before repair. No effect;
parasitics                                  not taken
g2: global route with no congestion         The overflow before any rip-up was horizontal at x = 140
iterations (a probe of where demand         to 160 um, y = 140 to 180 um, where every ``map_word``
first exceeds capacity)                     net turned east at the top of bank 2 from pins that stood
                                            together at the middle column's east end, and vertical
                                            in both SRAM channels at y = 80 to 140 um. The second
                                            attempt's run had 97 long-wire buffers on ``map_word``
                                            nets, against 15 in release 1.0.1; the net of
                                            ``map_word[168]`` ran from its pin at (138, 164) to
                                            buffers at (158, 162), (85, 112) and (164, 68) and back
                                            north to its registers (-123.7 ps after detailed route)
t3: SRAM tap bound alone, second            SRAM leads 60.5 to 68.0 ps at FF and 144 to 155 ps at SS,
attempt's pins (a fresh placement)          all eight SRAMs delayed. Tree after repair -16.9 ps and
                                            +8.8 ps, 1,696 hold buffers; empty / full 14.78%,
                                            pileup / full 40.53%. Global route -249.3 ps before
                                            repair; setup repair (28 buffers removed, 312 cells
                                            resized) reached -77.3 ps, after which hold read
                                            -80.7 ps at 794 endpoints (first ``slot_crossing[96]``
                                            at its scan input), and hold repair ran over 25 minutes
                                            without progress and was stopped. Its cause was not
                                            found
==========================================  =========================================================

The third attempt's changes
---------------------------

#. The map pins enter in two halves, 20 um wide, at the two ends of the middle
   SRAM column: ``map_word[0]`` to ``map_word[127]`` at the west end, the rest
   of the ``map_`` pins at the east end (``flow/pins.tcl``), so that each half
   turns into the nearer channel.
#. The SRAM taps are delayed until each SRAM leads its registers by no more
   than 75 ps at the fast corner (the wanted 65 ps plus 10), where the bound
   was 80 ps (``flow/cts.tcl``). The second attempt's SRAMs led by 70 to
   79 ps at FF and 176 to 188 ps at SS, and the write data into banks 6 and 7
   missed by 19.3 ps after detailed routing.
#. The ECO's incremental global route may end with overflow
   (``-allow_congestion``), which it stopped on in both earlier ECOs
   (``GRT-0116``); the detailed router and sign-off's DRC then judge the
   routes.

Tree stage
----------

``make signoff NUM_CORES=8`` from an empty build folder in a fresh clone at
``586f1ee`` (the flow of ``56a948b``), started 06:06 UTC. Its placement,
tree and legalized tree databases equal those of a run of the same flow at
6 threads (MD5 ``920689ab``, ``797f93e9`` and ``0ebd34f2``).

=============================================  ========================  ========================
Item (tree stage, placement parasitics)        Second attempt            Third attempt
=============================================  ========================  ========================
Full load, pileup, empty (mW, SS)              10.790, 4.368, 1.588      10.848, 4.428, 1.653
Empty / full (bar 15%)                         14.71%                    15.24%
Pileup / full (bar 45%)                        40.48%                    40.82%
``clk`` mean insertion SS / TT / FF (ps)       403.1 / 270.8 / 198.8     398.5 / 267.6 / 196.3
Farthest port register SS / TT / FF (ps)       48.2 / 31.9 / 23.3        33.0 / 21.7 / 17.7
Port register group offsets SS (ps)            track -28.3, map -7.3,    track -25.0, map -9.7,
                                               candidate -24.2           candidate -21.0
SRAM clock lead at FF (ps)                     70.0 to 78.4              banks 0 to 3 72.2 to
                                                                         73.1, banks 4 to 7 58.7
                                                                         to 59.7
SRAM clock lead at SS (ps)                     176 to 188                banks 0 to 3 177.5 to
                                                                         178.6, banks 4 to 7
                                                                         139.9 to 141.5
Gate enables from ports, setup at SS (ps)      -17.6, 3 of 55 below      -28.8, 29 of 55 below
                                               zero                      zero
Setup WNS, TNS after repair (ps, SS)           -16.9, -40                -27.5, -446
Hold WNS after repair (ps, FF)                 +8.8                      +7.8
Hold buffers                                   1,696                     2,080
Clock slew at TT, worst (ps, limit 60)         47.0                      40.4
=============================================  ========================  ========================

The farthest port register is now a track register
(``u_crossing_control.write_pair[1]``). The taps of banks 0 to 3 got no delay
buffer, since they led by less than 75 ps at FF, and they lead by 178 ps at
SS; the bound judges the fast corner alone.

The empty crossing's 1.653 mW split by owner (``scripts/power.py``'s own
table): the shared clock tree 0.341 mW, the gather's clock network 0.309 mW,
the map write path 0.230 mW and its gates' clock network 0.174 mW, the
gather's logic 0.200 mW, and the rest 0.399 mW. By the ungated tree's cells:
delay buffers 0.325 mW, leaf buffers 0.133 mW, SRAM taps 0.118 mW and other
tree buffers 0.082 mW. At this stage the empty ratio is already over its bar,
by 0.24 points, before the routing that raised it by about one point in the
closure runs.

The map write gates' enables
----------------------------

Every enable reached from a port that misses at the tree stage belongs to a
map write gate. Each gate's clock pin leads its 32 registers by 67 to 82 ps
at SS (an ``ICGx5`` and the one buffer that the slow-transition step gives
its registers), so an enable that leaves the pins 500 ps after the mean clock
arrival has about 340 ps to reach it. The worst path, to
``gen_channel[1].gen_register[1].gen_tower[5]`` in the east channel, took
307 ps from ``map_valid`` to the enable pin, and the cells on it stood here
(from the legalized tree database):

==========================  ====================  ====================================
Cell                        Place (um)            On the path
==========================  ====================  ====================================
``map_valid`` pin           (136.5, 164.1)        \-
``input7510``               (157.6, 160.7)        input buffer, 31.4 ps, a 28 fF net
``_50732_``                 (84.5, 86.1)          buffer, 56.6 ps of wire before it
``_50737_``                 (88.2, 61.8)          NAND2, ``map_valid`` and the channel
``_93591_``                 (92.6, 62.6)          NOR2, the register's pointer
``place7192``               (101.6, 63.5)         buffer
``rebuffer8180``            (166.1, 111.0)        buffer, 33.8 ps of wire before it,
                                                  drives the eight gates' enables
gates                       (166, 111 to 149)     setup 52.9 ps
==========================  ====================  ====================================

Synthesis builds one enable for the eight gates of a register and shares its
first term with the pointer and the capture record, and the placer put that
logic with the gather's logic south of the SRAM block. The path ran 100 um
south and back north. Two things were tried on this tree database by hand,
before the RTL change:

* The split buffers removed, so that each gate drives its 32 registers: with
  ``ICGx5`` the lead stayed 72 ps and the registers' clock transition rose to
  105 ps at SS; with ``ICGx8DC`` the lead fell to 54 ps but that cell's setup
  is 38 ps longer, and the worst enable read -66.0 ps. Neither was taken.
* Commit ``20fbfa3`` gives each of the 32 gates a three-input AND cell of its
  own, instantiated in the RTL (a kit cell is not merged by synthesis), fed
  by ``map_valid``, the word's channel bit and the register's pointer. Its
  runs are below.

Routed run of the third attempt
-------------------------------

The run at ``586f1ee`` went on to sign-off (started 06:06, sign-off and own
scripts ended about 08:00 UTC):

=================================  ==============  ==============
Stage (SS setup, FF hold, ps)      Setup WNS       Hold WNS
=================================  ==============  ==============
Tree, after repair                 -27.5           +7.8
Global route, before repair        -77.9           -9.0
Global route, after repair         -64.1           +8.9
Detailed route (extracted), 0      -46.5           -7.1
markers, 9 slew misses
ECO, estimated after repair        -62.2           +6.9
Threshold voltage swaps, 8 cells   -59.4           \-
Sign-off, ``func`` SS setup        -59.0           +23.9 (SS)
=================================  ==============  ==============

``SIGNOFF FAIL`` on ``slack`` alone, with 26 checks passed:

* ``setup/func/SS`` -59.0 ps from ``map_row[1]`` to the enable of
  ``gen_channel[1].gen_register[1].gen_tower[6]``; 30 of 22,270 endpoints
  miss, 1.171 ns in all, every one a map write gate's enable.
* ``output_hold/shift`` -70.4, -67.8 and -68.8 ps at SS, TT and FF, from
  ``u_crossing_control.unit_enable_sorter`` to ``scan_out[5]``. The enable
  registers end the compute chains and are clocked at the root, and the
  flow's hold repair never timed the chain tails, which the functional
  constraints leave unobserved. This was not foreseen by design review row
  37.
* IR drop 2.37% (limit 3%), DRC 0, routing, clocks, port skew (26.4 ps at SS
  against 49.9), electrical, equivalence, bench, mutants and coverage pass.

The ECO made setup worse, not better: before its repair it read -46.5 ps,
and its port register gate tuning at SS moved one gate earlier and put
delay buffers in front of seven, after which its repair reached -44.7 ps on
its estimate and the routed result read -62.2 ps. The ECO's own steps were
not traced one by one.

Own scripts on the final database: four-state run, scan shift (nine chains,
9,840 flops) and netlist shares pass (99.78% of flops behind clock gates,
hold buffers 2.10% of cell area); ``scripts/power.py`` with extracted
parasitics:

============================  ==========  ==========  ==========
Item (SS, mW)                 Full load   Pileup      Empty
============================  ==========  ==========  ==========
Standard cells                11.631      4.832       1.834
Clock network                 4.272       2.333       1.154
Ratio to full load (bar)      \-          41.55%      15.77%
                                          (45%, met)  (15%, missed)
============================  ==========  ==========  ==========

The empty crossing's owners, from the same report: the shared clock tree
0.429 mW, the gather's clock network 0.345 mW, the map write path 0.233 mW
and its gates' clock network 0.207 mW, the gather's logic 0.208 mW, and the
rest 0.412 mW. Routing raised the empty ratio by 0.53 points over the tree
stage.

.. image:: unit_gates_third_layout.png
   :width: 480
   :alt: Third attempt's final database, SRAM block at the north edge

The picture is the final database of the run at ``586f1ee``, drawn by
``scripts/layout_image.tcl`` without the supply nets.

The enable cells and the gates' clock transitions
-------------------------------------------------

Three trials on top of the third attempt, each a ``make signoff
NUM_CORES=6`` from an empty build folder in a fresh clone, or the tree stage
by hand on a copy of one:

=====================================  ==================================================================
Trial                                  Result
=====================================  ==================================================================
``20fbfa3``: enable cells              Tree after repair -51.7 ps, +8.6 ps, 1,733 hold buffers. The
                                       enable path to the worst west map write gate took 276 ps from
                                       ``map_row[1]`` (307 ps before), but 13 of the west channel's
                                       map write gates hung at the far end of one delay buffer's net,
                                       with 100 to 116 ps of clock transition at SS, and needed 73.5 ps
                                       of setup at the enable against 52.9 ps. Stopped at global route
``cbdc3cf``: and gates over 50 ps of   Tree after repair -7.1 ps, +8.6 ps, 1,692 hold buffers; 37 leaf
clock transition at SS split, after    nets split. Global route -445.8 ps before repair, -16.4 ps and
the tuning                             +9.7 ps after: the worst paths run from ``map_word[16]`` and
                                       ``map_word[18]`` into east channel map write registers, then
                                       cone lane sums at -1.8 ps; no enable is among them. At the tree
                                       stage a track port register (``word_valid[1]`` of crossing
                                       control) stood 50.5 ps from the mean at SS, over the
                                       port skew bar of 49.9 ps
Same placement, the split moved        Tree after repair +3.0 ps and +7.9 ps, 1,765 hold buffers; 9 gates
before the tuning (``3f4f578``), by    on 2 nets split. Enables from ports +3.2 ps at SS. The same
hand                                   track port register stood 51.6 ps from the mean at SS; the
                                       ECO's own tuning brings port registers to the bar at SS
=====================================  ==================================================================

Control pins at the middle column's centre, between the two word halves,
were committed and started once, and taken back before the run had placed:
the run at ``cbdc3cf`` with the pins as they were had already left the
enables out of the worst global route paths, and keeping that placement
keeps the comparison. They were not run.

Commit ``1905d54`` times the chain tails into ``scan_out`` for hold in the
flow (``flow/scan_ports.tcl``). On the third attempt's final database with
placement parasitics this showed ``scan_out[5]`` at -44.7 ps and the other
eight outputs at +83.7 ps or more.

Runs from the tree that met setup
---------------------------------

Each a ``make signoff NUM_CORES=6`` from an empty build folder in a fresh
clone; the flows differ only from the global route stage on, except the last,
whose control pins moved.

===================================  ================================================================
Run                                  Result
===================================  ================================================================
``1905d54`` (split before the        Tree +3.0 / +7.9 ps, 1,775 hold buffers (tree MD5 ``5372c622``).
tuning, scan tails timed)            Global route -523.8 ps before repair; the repair's estimate
                                     reached -25.4 ps with 61 buffers removed, and the routes after
                                     its legalization and incremental route read -366.3 / -34.8 ps:
                                     a tree-stage hold buffer (``BUFx2``) at (85, 155) drove the
                                     ``map_word[158]`` net of 58.6 fF to registers in both channels,
                                     460 ps of transition. Stopped
``616fe10`` (setup repair at global  Same tree. Estimate -38.7 ps, routes -349.3 / -3.9 ps, the same
route keeps every buffer)            kind of net (``map_word[191]``); the hold buffer already stood
                                     there on the tree database. Stopped; reverted
Second repair round on the routes    On the same tree by hand: the second round's estimate reached
(``c12c76d``)                        +0.05 ps and its routes read -327.6 ps. No effect; reverted
``18846c7`` (control pins at the     Tree +0.6 / +3.6 ps, 1,937 hold buffers. Global route -38.2 /
middle column's centre)              +8.7 ps after repair (map write gate enables); detailed route
                                     -24.8 / -16.7 ps, 47 slew misses; ECO -44.8 / -6.1 ps, 2 slew
                                     misses; threshold voltage swaps (21 cells) -1.5 / -8.1 ps.
                                     Sign-off ``SIGNOFF FAIL`` on ``slack`` alone (26 passed):
                                     setup -1.3 ps at two map write gate enables from ``map_row[1]``,
                                     hold -8.2 ps at FF in ``func`` and ``shift`` from ``map_word[118]``
                                     into an east channel map write register. No ``scan_out``
                                     output hold miss. IR 2.43%, DRC 0, port skew 43.4 ps at SS.
                                     Power (extracted): 11.899 / 4.949 / 1.838 mW, empty 15.45%,
                                     pileup 41.59%. Scan shift, four-state and netlist shares pass
                                     (99.78% gated, hold buffers 2.02%)
===================================  ================================================================

The run at ``18846c7`` is the best routed database of the unit gates. Its
flow is that of the main line after the merge of the centred pins; the two
global route changes were reverted because neither changed the result.

.. image:: unit_gates_third_pins_layout.png
   :width: 480
   :alt: Final database of the run at 18846c7

The picture is that run's final database, drawn by
``scripts/layout_image.tcl`` without the supply nets.

What failed or went unchecked
-----------------------------

* No run of the unit gates signed off. The closest, at ``18846c7``, missed
  by 1.3 ps of setup and 8.2 ps of hold; no scripted ECO for those was
  written or run.
* In every routed run the ECO stage made setup worse (-46.5 to -62.2 ps at
  ``586f1ee``, -24.8 to -44.8 ps at ``18846c7``): on ``586f1ee`` its setup
  repair put a buffer of 72 ps on the long enable net that its estimate had
  counted short. The swaps stage then recovered it at ``18846c7``.
* Why the global route repair's estimate and its routes disagreed by over
  300 ps on the ``map_word`` nets behind tree-stage hold buffers was not
  traced; the tree-stage hold repair put those buffers at the far channel's
  registers.

* The third attempt did not sign off: setup -59.0 ps at the map write gates'
  enables and ``output_hold`` in ``shift`` -70.4 ps at ``scan_out[5]``.
* Its empty ratio is 15.77% routed and 15.24% at the tree stage, over the bar
  of 15%; the pileup ratio (41.55%) meets its bar.
* The banks 0 to 3 still lead by 164 to 175 ps at SS on the routed database;
  the tap bound judges the fast corner alone.
* The ECO's loss from -46.5 to -62.2 ps was not traced to one step.
* t3's hold repair that ran over 25 minutes without progress was not
  explained.
