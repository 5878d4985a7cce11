Release 1.2: RVT clock tree and leakage recovery
================================================

This record follows run record *Release 1.1*, whose database signed off with
one own target open: standard-cell power in empty crossings at 15.46% of full
load against 15%. The three attempts before changed which clocks run in an
empty crossing. This fourth attempt changes what the clock tree and the logic
leak, and what the always-running branch's buffers draw, in every cycle of
every workload. It ends in the release run at ``498d5da``, which reads
``SIGNOFF PASS`` with every own target met (below, *The release run at
498d5da*). The changes:

#. The clock tree is built with ``BUFx12f_ASAP7_75t_R`` in place of the LVT
   buffer (``flow/cts.tcl``, ``flow/eco_clock.tcl``). The 30 buffers below the
   48 clock gates whose enables come from the ``trk_`` and ``map_`` pins go
   LVT after the tree is built. The always-running branch sizes its delay
   buffers down to ``BUFx6f`` as well as the buffers below its group gates,
   each where its loads' transition stays within 40 ps at SS. The tree stage
   splits slow register clocks by clusters of 30 um instead of one buffer at
   the centre of every slow pin of a net.
#. A leakage recovery stage, ``5_8_eco_recover.odb``
   (``flow/eco_recover.tcl``), returns LVT logic cells to RVT on the patch
   stage's extraction.
#. The ECO stage makes a port register gate that it cannot move early
   enough LVT with the buffers below it, and a patch step that passes its
   database through dates its copy of the extraction anew (below, *The first
   run at 9721eaa*).
#. The map write gates' enable cells stand behind a wrapper of their own
   (``rtl/gate_enable.sv``), and the four-state run checks that every gate
   with a reset input opens in reset (design review, *Surviving mutants*).
#. Detailed placement builds the scan enable's buffer tree by region, and
   the repair patch step repairs any slew or capacitance miss left after the
   swaps (below, *The scan enable slew miss* and *Scan enable by region*),
   since the attempt at ``e56c5be`` failed sign-off on 15 scan enable pins.
#. The ECO's hold repair keeps 20 ps of setup slack (below, *The ECO's hold
   repair with a setup margin*).
#. The clock report reads its constraints after its extraction, as sign-off
   does (below, *The clock report's enable slack and sign-off's setup*).

The unit gate structure of release 1.1 stays: unit gates at the root, each
subtree balanced below its gate.

Where the empty crossing's power went in release 1.1
-----------------------------------------------------

``scripts/power_by_master.py`` sums the instance reports of
``scripts/power.py`` by master, flavour and kind, a clock cell being one whose
output drives a clock net. On release 1.1's final database, rebuilt here by
``make signoff NUM_CORES=6`` at ``baedd84`` (MD5 ``de0fe186``, equal to run
record *Release 1.1*), with the sign-off run's extraction, in mW at SS:

==========================  ======  =====================  =====================
Cells                       Count   Leakage, full /        All power, full /
                                    pileup / empty         pileup / empty
==========================  ======  =====================  =====================
Clock, LVT ``BUFx12f``       1,392  0.094 / 0.109 / 0.118  3.767 / 1.951 / 0.838
Clock, LVT ``BUFx6f``          276  0.010 / 0.011 / 0.011  0.313 / 0.212 / 0.154
Clock, LVT ``ICGx5``            10  0.001 / 0.001 / 0.001  0.012 / 0.012 / 0.012
Clock, RVT gates and delay     514  0.002 / 0.002 / 0.002  0.403 / 0.258 / 0.152
cells
Logic, LVT                   4,121  0.042 / 0.050 / 0.057  0.494 / 0.179 / 0.099
Logic, RVT                  51,757  0.096 / 0.107 / 0.119  6.912 / 2.338 / 0.585
All standard cells          58,070  0.246 / 0.279 / 0.308  11.900 / 4.950 / 1.839
==========================  ======  =====================  =====================

The clock cells drew 4.495, 2.432 and 1.155 mW, of which the LVT ``BUFx12f``
drew 3.767, 1.951 and 0.838 mW and leaked 0.094, 0.109 and 0.118 mW.

An empty crossing leaks more than full load because leakage depends on the
state that a cell holds. A stopped unit's gated clock sits low, and an LVT
``BUFx12f`` leaks 88.0 nW at SS with its input low against 66.7 nW with it
high (Liberty ``when`` states), while a running clock spends half its time
in each. The RVT ``BUFx12f`` leaks 13.3 and 9.3 nW in the same states. The
logic holds its values too, and its RVT leakage rises from 0.095 to 0.117 mW
in the same way. A saving in leakage therefore counts a little more in an
empty crossing than at full load, which is what the bar needs.

At the tree stage the ungated tree's delay buffers drew 0.291 mW of the
empty crossing's clock power on the first RVT tree below, 47 of them 0.286 mW,
most in the nets that they drive to several group gates.

The clock tree
--------------

Each tree was built by the tree stage at 6 threads from one placement of the
current RTL (``3_2_detail_place.odb``, MD5 ``eead1f80``), then repaired and
legalized, and judged on ``4_1_cts.odb`` with ``scripts/power.py`` (placement
parasitics, activity from the gate-level simulation of each workload) and
``scripts/clock_report.py``. Release 1.1's tree comes from its own placement,
since the enable cell wrapper changed the netlist that synthesis gives (24
more cells after mapping, and other names).

=======================================  ==========  ==============================================
Tree                                     Empty /     What it showed
                                         full
=======================================  ==========  ==============================================
Release 1.1, LVT                         14.64%      Full load 10.919, empty 1.599 mW
t1: RVT, every subtree's buffers         14.72%      Full load 10.034, empty 1.477 mW. Port skew
sized down as the always-running                     103.7 ps at SS, clock slew 90.6 ps at TT on
branch's were                                        three registers behind one split buffer at
                                                     the centre of pins 100 um apart, 7 of the 55
                                                     enables from the pins below zero (-16.8 ps)
t3: RVT, the units' subtrees keep        14.21%      Full load 10.651, empty 1.514 mW. Port skew
``BUFx12f``, slow registers split by                 43.0 ps, clock slew 44.3 ps, but 13 of the
clusters of 30 um                                    55 enables below zero (-14.3 ps at a gate of
                                                     67 track port registers that led them by
                                                     136 ps at SS)
t5: t3, LVT below the gates with         not         Hold repair after the tree stopped at
enables from the pins, and the           judged      -85.6 ps (``RSZ-0064``) after 8 buffers, at
always-running branch's single-load                  ``scan_out[4]``; the ``map_`` port registers
delay buffers as ``BUFx2``                           came 75.5 ps late at SS, since the slower
                                                     delay buffers left no early enough net for
                                                     their gates
t7: t3, LVT below the gates with         14.29%      Full load 10.617, empty 1.517 mW. One enable
enables from the pins                                below zero (-6.7 ps), setup -6.74 ps and hold
                                                     +4.86 ps after repair
t8: t7, the always-running branch's      13.94%      Full load 10.549, empty 1.471 mW, below
delay buffers sized down too (the                    (release 1.2)
release)
=======================================  ==========  ==============================================

Sizing the units' subtrees down (t1 against t3) saved 0.62 mW at full load
but only 0.04 mW in an empty crossing, where a stopped buffer only leaks, so
it raised the ratio. The units' subtrees keep ``BUFx12f``, and the bar is met
by what every workload saves alike. The release's tree stage against release
1.1's:

==========================================  ======================  ======================
Item                                        Release 1.1 (LVT)       Release 1.2 (t8)
==========================================  ======================  ======================
Standard cells, full / pileup / empty       10.919 / 4.455 /        10.549 / 4.195 /
                                            1.599 mW                1.471 mW
Leakage, full / pileup / empty              0.239 / 0.271 /         0.154 / 0.176 /
                                            0.300 mW                0.196 mW
Clock network, full / pileup / empty        3.659 / 2.015 /         3.295 / 1.748 /
                                            0.938 mW                0.799 mW
Empty / full, pileup / full                 14.64%, 40.80%          13.94%, 39.76%
``clk`` insertion, mean (skew), SS late     411.9 (430.1) ps        486.4 (491.5) ps
``clk`` insertion, mean (skew), FF early    205.2 (207.0) ps        222.5 (225.6) ps
Port register farthest from the mean,       55.7 / 33.1 / 23.4 ps   60.1 / 39.6 / 28.2 ps
SS / TT / FF
SRAM clock leads, SS                        140.6 to 162.8 ps       142.4 to 191.4 ps
SRAM clock leads, FF                        64.6 to 73.8 ps         55.3 to 75.0 ps
Worst setup at the 55 enables from the      +6.5 ps                 -3.1 ps (1 below zero)
pins, SS
Clock slew at TT, worst register            45.5 ps                 44.3 ps
Setup / hold after repair and               +0.62 / +3.62 ps        -4.07 / +4.71 ps
legalization
Hold buffers (area)                         1,937 (141.2 um2)       2,222 (162.0 um2)
Clock cells, LVT / RVT                      1,668 / 503             30 / 2,134
==========================================  ======================  ======================

Slack is the flow's, setup at SS and hold at FF with placement parasitics.
The port registers' offset at the tree stage is over the bar of 49.9 ps in
both, at a map write register in release 1.1 and at the track port register
``u_track_input.input_pt[10]`` in release 1.2, whose gate has LVT buffers
below it; the ECO tunes the port register gates at SS to within 20 ps of the
mean. The LVT tree had been chosen when one level of gates led their
registers by 200 to 330 ps (run record *Clock tree with LVT buffers at LANES
9*). With the gates at the root that lead is gone, and only the gates whose
enables come from the pins still need the faster buffers below them.

Why the ECO stage makes setup worse
-----------------------------------

On release 1.1's database, rebuilt here (its ``5_2_detail_route.odb``, MD5
``7caad07a``), the ECO stage read -24.84 ps before and -44.83 ps after, as in
the release 1.1 run. The worst paths were read in a session of their own on
each database with its own extraction (``5_3_eco_before.spef``,
``5_3_eco_after.spef``), the constraints read after the parasitics, which
gave -20.87 and -39.39 ps:

=====================================================  ===========  ===========
Endpoint                                               Before the   After the
                                                       ECO          ECO
=====================================================  ===========  ===========
``gen_channel[1].gen_register[1].gen_tower[2].``       +46.00 ps    -39.39 ps
``tower_word[20]`` (from ``map_word[84]``)
The same bit of ``gen_register[0]``                    +48.82 ps    -36.72 ps
``gen_tower[2].tower_word[2]`` of ``gen_register[1]``  +68.13 ps    -17.95 ps
Map write gate enable ``gen_channel[0].``              -19.26 ps    -15.91 ps
``gen_register[1].gen_tower[3]``
Map write gate enable of ``gen_tower[7]``              -20.87 ps    +11.36 ps
=====================================================  ===========  ===========

Before the ECO, the worst paths were the map write gate enables and the
write data into bank 4, which the ECO improves. Its new worst paths run from
the ``map_`` pins of the east channel to the map write registers, which had
46 to 68 ps to spare before it. On ``map_word[84]`` the data arrived
110.7 ps later after the ECO and the register's clock 25 ps later:

* 67.7 ps came from the slew repair. Before the ECO a hold buffer
  (``hold8652``, ``BUFx2``) drove the bit's 31 fF net to both registers with
  a transition of 260 ps at SS (one of the ECO's 47 slew misses), 176.7 ps
  from its input to the register. ``repair_design`` split that net with two
  long-wire buffers (``BUFx10``, ``BUFx12``), and after the route the same
  stretch took 244.4 ps.
* 37.0 ps came from a new hold buffer (``hold10324``) that the hold repair put
  on the pin's own net, ahead of every load of the bit, for the loads whose
  gates the port register tuning had just delayed.
* The repairs timed the new nets on their global routes, which the ECO's
  route of every signal wire then did not keep. The hold repair ran with no
  setup margin.

So the cause is the ECO's own repairs on the ``map_`` pin nets, timed on
estimates that the full route does not hold, and not the route of the nets
that it leaves alone. The stage stays in the flow, because its port buffers,
port register tuning and slew repair are what the later stages build on, and
the swap and patch stages recover its loss in both releases (below). A trial
of the hold repair with a 20 ps setup margin is reported below.

The enable cell wrapper and mutant 11
-------------------------------------

The map write gates' ``AND3x1_ASAP7_75t_R`` cells now stand in
``rtl/gate_enable.sv``, which ``rtl/neutral_gather.sv`` instantiates as it
instantiates ``clock_gate``, so that no unit's RTL names a library cell. The
sign-off command's ``design`` and ``bench`` groups passed on the change (14 and
16 items), and the release run's ``gatesim`` and ``equiv`` judge the netlist
(below). Synthesis gave 24 more cells after mapping than before, with other
names, so every placement in this record comes from the new netlist.

The four-state run (``scripts/fourstate.py``, the project's own script) now
dumps the reset simulation and checks two things in it: every clock gate with
a reset input passes every clock edge but the first while its domain's
synchronized reset is low, and every register with a reset holds its reset
value, with no unknown bit, just before each release. On the RTL it checked 8
gates (the 32 map write gates have their reset input tied off) and 139 reset
registers at 278 releases, and passed. On a copy of the RTL with mutant 11's
change (the lane unit gates' ``.reset_n (~unit_gate_reset)`` made
``.reset_n (unit_gate_reset)``) it failed, naming the three lane gates::

    GATE SHUT IN RESET fourstate_tb.dut.u_unit_gate_lane[0]: 0 of 12 clock edges passed while fourstate_tb.dut.u_reset_synchronizer.reset_out_n was low, 0.000 to 11.976 ns
    FOURSTATE FAIL: fourstate_tb.dut.u_unit_gate_lane[0], fourstate_tb.dut.u_unit_gate_lane[1], fourstate_tb.dut.u_unit_gate_lane[2] shut in reset, and 9 other reset failures (1 s)

With the sorter's unit gate inverted instead it failed on that gate alone.
The locked testbench still misses mutant 11, which stays in the design
review's list of surviving mutants with the four-state run's result beside
it.

Leakage recovery
----------------

Whether synthesis needs LVT cells at this clock was tried directly: the same
RTL synthesized with ``ASAP7_USE_VT = RVT`` and placed at 3 threads read
-124.9 ps of setup at SS (384 endpoints below zero, TNS -32.6 ns) in the
placement report, against -3.5 ps (12 endpoints) with RVT and LVT at the same
stage. Synthesis keeps both, and the recovery stage returns the LVT cells
that the finished layout does not need.

The ECO stage was run once more on the same database with its hold repair
given a setup margin of 20 ps (``repair_timing -hold -hold_margin 10
-setup_margin 20``), at 3 threads in a scratch folder: it inserted 220 hold
buffers against 217 and read -37.19 ps of setup and +5.65 ps of hold after its
route, against -44.83 and -6.14 ps. The margin takes back about a third of the
loss, and the slew repair's share stays. It is not in this release's flow,
whose sign-off run was already under way, and it is listed below.

The first run at ``9721eaa``
----------------------------

``make signoff NUM_CORES=6`` in a fresh clone at ``9721eaa`` beside the lock's
folder, from an empty build folder, started at 23:10 UTC and ended at 01:15
with ``SIGNOFF FAIL``, ``clocks`` alone failing:

    fail port_skew/func/SS/clk: 0.058781 ns (at most 0.0499), u_neutral_gather.gen_channel[1].gen_register[1].gen_tower[3].tower_word[27]$_DFF_P_/CLK at 0.4888, mean 0.43; 64 of 1277 port registers over

It read 55.0 ps at TT and 51.6 ps at FF at the same register. Its tree stage
equals t8 (MD5 ``4675e359``). The flow's own readings, setup at SS and hold at
FF in ps:

================================  =========  =========
Stage                             Setup      Hold
================================  =========  =========
Global route, after repair        -12.30     -9.46
ECO, before                       -8.96      -9.99
ECO, after its route              -3.69      +8.10
Threshold voltage swaps           +7.71      +2.97
Sign-off, ``func``                +7.7 (SS)  +2.1 (FF)
================================  =========  =========

Here the ECO made setup better, against the trend of release 1.1. Its port
register tuning delayed 13 gates and moved one, and left the two map write
gates of tower 3 in the east channel 61.3 and 60.0 ps behind the mean at SS,
with no ungated net within 25 um early enough. Both gates drive their 32
registers through split buffers that the tree stage adds after its own
tuning, when those registers' clock transition is over 50 ps at SS. The ECO
now makes such a gate LVT with the buffers below it (``flow/eco_clock.tcl``),
which leaves the gate's clock pin and its enable's setup where they were. On
this run's routed database and extraction, run by hand up to that step, it
made 11 cells LVT and took the two gates to +32.0 and +33.0 ps at SS (+40.3
and +40.8 ps at FF), where release 1.1's ECO had left its farthest gate at
+38.8 ps before signing off with 43.4 ps of port skew. Moving the split ahead
of the tree stage's tuning instead left the map write registers at up to
+29 ps at FF at the tree stage, against +23 ps, and was not taken.

The run also showed a fault in the patch steps. The shortcut step read
+7.71 ps of setup and +1.63 ps of hold, found no setup path below its margin,
and passed its database through with a copy of the ECO's extraction, which
kept the extraction's date. The repair step then took that extraction for
stale and passed its database through without repairing the hold paths under
6 ps, and so did the second swap pass and the leakage recovery. A step that
passes through now dates its copy anew (``flow/eco_patch.tcl``).

Its own scripts all passed: four-state run, scan shift (9 chains, 9,840
flops), netlist shares, and power, with 11.522, 4.657 and 1.673 mW for full
load, pileup and empty crossings, so empty / full 14.52% and pileup / full
40.42%, without any leakage recovery. Clock slew at TT was 51.0 ps, IR drop
2.43%, DRC 0.

Repeating a build
-----------------

The comparison run at ``baedd84`` that this release began from, on another
machine, had found its databases different from run record *Release 1.1*
from the global route on, the detailed route too (``162b501b`` against
``7caad07a``). That run's databases were not at hand here, so its layout was
not compared with the record's. On this machine ``make signoff NUM_CORES=6``
at ``baedd84`` gave every database of the record, through the final one
(``de0fe186``), except the global route database (``904d7f0f`` against
``c2c3d2f4``), as in the record's own runs. The two runs in fresh clones at
``9721eaa`` and ``b29ae51``, whose flow is equal up to the ECO, gave one
global route database (``aebd8124``) and one detailed route (``1be133d4``).
In every pair of runs compared here that started from equal inputs, the
detailed route and every database after it were equal, so no difference in
the DEF or the GDS arose to be compared, and the cause of the other
machine's different route stays open.

On the machine that built the release (below), ``make route NUM_CORES=6`` in
a fresh clone at ``123fd14``, whose flow equals ``e56c5be``'s, gave the
attempt's detailed placement (``eead1f80``) and tree stage (``4675e359``),
but another global route (``a50107d6`` against ``aebd8124``) and detailed
route (``3f4d31d5`` against ``1be133d4``). Its ECO without the setup margin
(trial B below, at 4 threads) then gave the attempt's figures again: 21 slew
misses after the ECO, the worst at the same pin
(``gen_bank[0].u_map_channel.write_address_q[5]/SE``), and 15 after the swap
stage, with +8.32 ps of setup as in the attempt's swap stage.

The attempt at ``e56c5be``
--------------------------

A second run, at ``b29ae51``, stopped at fill on a fault of the recovery stage
(it wrote its database under a pointer's name), went on at ``e56c5be`` from a
copy of its folder, and read ``SIGNOFF FAIL`` with ``electrical`` alone
failing: 15 scan enable pins of map channel registers in banks 0 and 4 at
324.5 to 327.8 ps against 320 ps at FF, left by the ECO (21 pins) and the swap
stage (15). It passed every other check, with setup +8.47 ps, hold +5.70 ps,
port skew 37.9 / 42.4 / 45.6 ps at SS / TT / FF, and empty / full 14.39%.
That database was not released, and its folder is not at hand here.

The scan enable slew miss
-------------------------

The attempt's folder is gone, so the cause was read on a rebuild of its flow:
``make route NUM_CORES=6`` in a fresh clone at ``123fd14``, whose flow equals
``e56c5be``'s, then that flow's ECO and swap stages on the detailed route at
4 threads (trial B below). They gave the attempt's miss again (above, under
*Repeating a build*). Slews were read one corner a session, with the SS or FF
libraries alone and the flow's extraction of each database, at every load of
the scan enable net. On trial A this reading gave ``_93594_/SE`` 309.9 ps at
FF after the ECO, as the sign-off command did on its final database.

``repair_design`` at detailed placement had buffered ``scan_en`` as chains:
behind its port buffer, 151 ``BUFx24_ASAP7_75t_R`` up to 17 deep, each driving
24 to 95 pins over 38 to 169 um of wire. On the detailed route the worst pin
read 294.2 ps at FF (``_93331_/SE``), 263 pins over 250 ps, none over 320 ps.
The ECO stage repairs slew with a 5% margin, to 304 ps, on the extraction of
that route, and then removes every signal wire and routes the block again.
After its route 20 pins were over 320 ps at FF, all on one net:

=================================  ===================  ===================
``net7546``                        Detailed route       After the ECO
=================================  ===================  ===================
Driver                             ``load_slew7556``,   unchanged
                                   ``BUFx24``, 10th in
                                   its chain
Pins                               88                   88
Farthest pins apart (x plus y)     26.7 um              26.7 um
Wire                               67.3 um              70.5 um
``gen_bank[0].u_map_channel.``     267.1 ps SS,         310.4 ps SS,
``write_address_q[5]/SE``          282.5 ps FF          329.6 ps FF
Pins over 320 ps at FF             0                    20
=================================  ===================  ===================

The ECO's repair left the net alone, since its pins were under 304 ps, and its
route then gave it 3.2 um more wire and another order of pins: the net's pins
rose by 42.8 ps on average and by up to 84.1 ps. Over all pins the reroute
moved the slews by +1.5 ps on average and by up to +87.8 ps
(``u_track_store.entry[608]/SE``). A net of 88 pins on 70 um of M2 and M3
(36 to 46 ohm/um) is mostly resistive, and where its slew ends depends on
how the router strings its pins; a 5% margin on the route that is about to be
removed does not bound that. On release 1.1's database, whose chains have the
same form, the placement estimate had put pins at 100 to 140 ps
(``u_track_store.entry[204]/SE`` 132.8 ps) that the route put at up to
302.0 ps at FF (289.6 ps at that pin).

FF reads worse than SS at the far pins of these nets because of the pins'
load. The SE pin of ``SDFHx1_ASAP7_75t_R`` has 1.023 fF in the SS library and
1.155 fF in the FF library (RVT; 1.053 and 1.201 fF LVT), 13% more, and the
nets are mostly pin capacitance, so their RC term grows with it, while the
driver's own transition is shorter at FF. On ``net7546`` the far pins read
19 ps more at FF than at SS; on release 1.1's database the FF slew was 8.9 ps
below SS on average over all pins and up to 14.3 ps above it at the far ones.

Scan enable by region
---------------------

Detailed placement now builds the scan enable's distribution itself
(``flow/scan_enable.tcl``), ahead of ``repair_design``. It splits the 10,324
pins by location, cutting the longer side of each region's extent, into
regions of at most 16 pins within 30 um (width plus height), each driven by
a ``BUFx4f_ASAP7_75t_R`` at its pins' centre. The leaf buffers are split the
same way into branch regions of at most 12 within 60 um (``BUFx6f``), and
those into trunk regions of at most 6 within 150 um (``BUFx12f``); the net
from the port buffer to the trunk buffers is left to ``repair_design``. A
leaf net is then short and mostly pin capacitance, so its slew is the
buffer's own transition and a reroute moves it little. The span bound is
there because the map channels' scan flops stand in sparse columns beside
the SRAMs: bounded by count alone, one branch took leaves from two columns
74 um apart and its farthest pins read 106.8 ps at placement.

The stated target is 100 ps at every scan enable pin, estimated at
placement, against the 320 ps limit. The margin comes from the growth seen on
the old chains: the ECO's full reroute moved a pin by up to +94.6 ps, and the
route put pins that placement had estimated at 133 ps at 290 ps, while a
leaf of 16 pins within 30 um has almost no wire to grow on. Every routed
stage reports the worst pin against the target (``scan_enable_report``).
On the release run (below), at SS unless named:

===================================  ==================  ======================
Stage                                Worst scan enable   Pins over 100 ps
                                     pin
===================================  ==================  ======================
Placement (estimate)                 91.4 ps             0
Global route (estimate)              143.4 ps            410
Detailed route                       141.7 ps            294
ECO, after its route                 146.1 ps (85.4 at   280
                                     FF)
===================================  ==================  ======================

Sign-off's worst slews at every corner are on other pins (308.5 ps at SS at
a placement buffer's input). The pins over the target after the route are
the ones that the tree stage moved: it places clock gates near the clock root after detailed placement,
and their test enables stay on the leaf nets of the regions where they stood
before. The worst, ``_93331_/SE`` and ``_93333_/SE`` (``ICGx5``), are 64 um
from their leaf buffer at (97.5, 45.6) um. The scan flops' own pins read 75.3
ps at the median and 113.8 ps at the 99th percentile at SS after the ECO, and
36.7 and 56.1 ps at FF. The old chains read 294.2 ps at FF on the same flow's
detailed route and 309.9 ps after its ECO (above). Behind the port buffer the
tree has 731 buffers (658 leaves, 60 branches, 10 trunks, and 3 that
``repair_design`` put on the top net) where the chains had 151 ``BUFx24``, and in an empty crossing, where ``scan_en`` is low, a leaf
``BUFx4f`` leaks 4.4 nW at SS against 24.9 nW for a ``BUFx24`` (Liberty
state values).

The repair patch step now also runs where any pin is over its slew or
capacitance limit at either corner, both corners' libraries loaded on the
shortcut step's extraction, and runs ``repair_design`` with 10% margins
before its setup and hold repairs, routing only the nets that it touches
(``flow/eco_patch.tcl``). On the rebuilt flow's ECO database of the trial
below, given to the step as its input in a scratch folder with the ECO's
extraction, it found the one pin over (``eco_port_buffer10345/A``, 340.6 ps),
buffered 10 nets with 11 buffers, and ended with 0 slew misses; its hold fell
from -5.05 to -14.58 ps on the faster nets, and its hold repair then added 150
buffers (+6.02 ps).

The ECO's hold repair with a setup margin
-----------------------------------------

On release 1.1's database a 20 ps setup margin on the ECO's hold repair had
taken the ECO's result from -44.83 to -37.19 ps (above, under *Leakage
recovery*). It was tried again from the rebuilt detailed route of the
attempt's flow, each trial in a clone of its own with the new patch steps,
through the sign-off command:

* trial A, with the margin (``repair_timing -hold -hold_margin 10
  -setup_margin 20``), at 6 threads;
* trial B, without it, as in the attempt, at 4 threads. Its first start
  shared a build folder with trial A by a copied link and was stopped; its
  second start was killed by the kernel's out-of-memory killer during the
  ECO's detailed route while three runs stood side by side; the third ran to
  its end.

=====================================  ====================  ====================  ==================
Item                                   Trial A, margin       Trial B, no margin    Attempt at
                                                                                   ``e56c5be``
=====================================  ====================  ====================  ==================
ECO, after its route (flow's reading)  -0.86 / +4.19 ps      +2.89 / +6.45 ps      \-
Slew misses after the ECO / swaps      1 / 0                 21 / 15               21 / 15
Sign-off setup, ``func`` SS            +7.61 ps              +9.67 ps              +8.47 ps
Sign-off hold, ``func`` FF             +6.82 ps              +3.25 ps              +5.70 ps
Port skew, ``func`` SS / TT / FF       32.2 / 37.3 /         38.5 / 43.1 /         37.9 / 42.4 /
                                       40.9 ps               46.3 ps               45.6 ps
Worst slew at FF                       309.9 ps              288.0 ps              327.8 ps (fail)
=====================================  ====================  ====================  ==================

Both trials' sign-off runs read ``SIGNOFF FAIL`` on one item alone, the
attempt's pending slew row under which nothing failed any more; every other
check passed, so the new patch step's slew repair closed trial B's 15 misses
(10 nets, ``net7546`` among them, 11 buffers, then 31 hold buffers for the
hold that the faster nets lost).

The margin did not end no worse: against trial B it lost 2.06 ps of setup and
21.9 ps of worst slew at FF, and gained 3.57 ps of hold and 5.4 to 6.3 ps of
port skew. Its hold repair did not spare the ECO's setup here either (-0.86
against +2.89 ps after the ECO's route). The two trials also differ in thread
count, and the ECO's full reroute alone moves slews by tens of picoseconds
(above), so a difference of 2 ps of setup is within what one reroute gives.
The margin is nonetheless in the release run, because that run had to start
before the trials ended to finish within the session: it was committed at
``498d5da`` on the result of the trial on release 1.1's database alone. The
release run passed sign-off with it (+3.29 ps of setup). Whether to keep it
is open for the next release; by this comparison it should go.

The clock report's enable slack and sign-off's setup
----------------------------------------------------

The attempt's record listed a clock report enable slack of -3.6 ps at SS at a
map write gate, called there the tree stage's, against sign-off's setup of
+8.47 ps. The folder that it came from is gone, so which database that report
read can no longer be checked. Where the clock report reads a database
without signal routing it estimates from placement and says so in its
header, and a tree-stage figure is not comparable with sign-off's. On one
routed database the two still disagreed. Both read the same extraction there:
the clock report extracts in its own session with the kit's rules, and its
SPEF equals sign-off's ``SS.spef`` after the header (compared on release
1.1's final database), with the func constraints and the SS libraries.
The term that differed is the port
budgets' reference. ``at_mean_arrival`` in the sign-off command's port budget
file picks the register nearest the mean clock arrival while the constraints
are read, from the arrivals that it can time at that moment, and the input
delays count from that register's clock arrival. Sign-off reads its
parasitics first; ``scripts/clock_report.tcl`` read the constraints before
its extraction, so it picked from unextracted arrivals.

On release 1.1's final database (the rebuild at ``baedd84``, ``de0fe186``),
with the SS libraries and sign-off's ``SS.spef`` in one session each, at
``_93143_/ENA`` (enable from ``map_valid``):

=====================================  ========================================  ==========
Order                                  ``clk`` budgets count from                Setup
=====================================  ========================================  ==========
Constraints, then parasitics           ``charge_sum[36]``                        +22.81 ps
(the clock report up to now)
Parasitics, then constraints           ``gen_channel[0].gen_register[0].``       +10.36 ps
                                       ``gen_tower[5].tower_word[1]``
Sign-off's ``timing/func/SS``          \-                                        +10.355 ps
=====================================  ========================================  ==========

The clock report now reads the constraints after the extraction, prints
which register each clock's budgets count from and which parasitics it read,
and stops where the register that the constraints count from is not the one
that ``at_mean_arrival`` picks on its parasitics. On release 1.1's database it
read +10.36 ps at ``_93143_/ENA``. A copy of the script with the constraints
moved back before the extraction, given the same database, stops::

    Error: clock_report_sdc_first.tcl, 133 the constraints count clk's port budgets from charge_sum[36]$_SDFFE_PP0P_/CLK, but on these parasitics the register nearest the mean is u_neutral_gather.gen_channel[0].gen_register[0].gen_tower[5].tower_word[1]$_DFF_P_/CLK: read the constraints after the parasitics

The flow's own stages up to the swaps still read their constraints before
their parasitics (flow guide, *Known weaknesses*); the patch stages and the
swap stage read them after.

The release run at ``498d5da``
------------------------------

``make signoff NUM_CORES=6`` in a fresh clone at ``498d5da`` beside the lock's
folder, from an empty build folder, started at 04:50 UTC, wrote its GDS at
06:57, read ``SIGNOFF PASS`` at 07:16 and ended its own scripts at 07:20,
2 h 30 min without a restart. It ran beside the trials below. Its databases,
by MD5, for comparison with a build on another machine:

==============================  ============  ==================================  ============
Database                        MD5           Database                            MD5
==============================  ============  ==================================  ============
``synth/1_synth.odb``           ``a2f73eda``  ``5_1_global_route.odb``            ``975695a5``
``1_synth.v``                   ``47bfd7ad``  ``5_2_detail_route.odb``            ``7fcd485d``
``2_1_floorplan.odb``           ``5aa05a61``  ``5_3_eco_routed.odb``              ``b5d07e14``
``2_2_taps.odb``                ``a2b496f3``  ``5_3_eco.odb``                     ``227e5dee``
``2_3_pdn.odb``                 ``c2c2f48f``  ``5_4_eco_swap.odb``                ``f71c23fc``
``2_4_scan.odb``                ``c9aa39f2``  ``5_5_eco_shortcut.odb``            ``f71c23fc``
``3_1_global_place.odb``        ``c0b2891c``  ``5_6_eco_patch.odb``               ``5b456c84``
``3_2_detail_place.odb``        ``8077b19d``  ``5_7_eco_swap.odb``                ``5b456c84``
``4_1_tree.odb``                ``b3eb4ab9``  ``5_8_eco_recover.odb``             ``9f619cf7``
``4_1_repair.odb``              ``cb136a34``  ``6_1_fill.odb`` and ``final.odb``    ``b315f9ad``
``4_1_cts.odb``                 ``7275f9fe``  ``final.gds``                       ``97717d4d``
==============================  ============  ==================================  ============

Up to global placement these equal the databases of the build at
``123fd14``, whose inputs are equal up to there. A trial build of the scan
enable tree at the same commit's flow gave the same databases too:
its detailed placement, tree and legalized tree stage equal the
run's (``8077b19d``, ``b3eb4ab9``, ``7275f9fe``), and its global route
database, whose stage script differed only by the scan enable report, does
not (``d43a105d``), as global route databases have not repeated before.

The flow's own readings, setup at SS and hold at FF in ps:

================================  =========  =========
Stage                             Setup      Hold
================================  =========  =========
Global route, after repair        -23.39     +6.35
ECO, before                       -9.38      -20.19
ECO, after its route              -7.76      +4.94
Threshold voltage swaps           +3.28      +4.31
Shortcut step, passed through     +3.28      +4.31
Repair step, after its route      +3.28      +6.85
Second swap pass                  +3.28      +6.85
Leakage recovery                  +3.25      +6.85
Sign-off, ``func``                +3.29      +7.64
================================  =========  =========

The ECO moved one port register gate, added 21 delay buffers and made 5 cells
LVT below gates that still lagged, leaving its farthest gate 28.3 ps ahead of
the mean at SS, and inserted 422 hold buffers. It left one slew miss, at an
ECO port buffer's input, which the swap stage removed by one driver swap, so
the repair step's new slew repair had nothing to do. The repair step's setup
repair changed nothing at +3.28 ps against its 6 ps margin, and its hold
repair inserted 2 hold buffers, taking hold from +4.31 to +6.85 ps. The recovery stage returned 1,946 cells to RVT and saved 0.0117 mW
of leakage at SS.

Sign-off and the own scripts:

==========================================  ===================  ==================
Item                                        Release 1.2          Bar
==========================================  ===================  ==================
Verdict                                     ``SIGNOFF PASS``,    \-
                                            28 passed
Setup WNS, ``func`` SS                      +3.29 ps             >= 0
Hold WNS, ``func`` FF / TT / SS             +7.64 / +13.36 /     >= 0
                                            +10.28 ps
Port skew, ``func`` SS / TT / FF            33.7 / 35.7 /        <= 49.9 ps
                                            40.6 ps
Clock slew at TT                            46.7 ps              <= 60 ps
Worst slew, SS / TT / FF                    308.5 / 273.2 /      <= 320 ps
                                            260.8 ps
Static IR drop, VDD / VSS                   2.07% / 2.56%        <= 3%
DRC                                         0                    0
Die area                                    39,997 um2           <= 39,998 um2
Cell area                                   8,798.5 um2          \-
Placed cells                                59,228               \-
Four-state reset run                        pass                 \-
Scan shift, 9 chains, 9,840 flops           pass                 \-
Flops behind clock gates                    99.78%               >= 90%
Hold buffers, share of cell area            2.56%                < 8%
SLVT cells                                  0.00%                <= 32%
Empty crossings / full load                 14.41%               <= 15%
Mean pileup / full load                     40.40%               <= 45%
==========================================  ===================  ==================

The worst slews are a placement buffer's input (``place6788/A``, SS) and a map
write register's data pin (TT, FF); no scan enable pin is the worst at any
corner. The clock report read the setup at the enables reached from ports as
+3.3 ps at SS at ``gen_channel[1].gen_register[1].gen_tower[4]``'s map write
gate, as sign-off's setup of +3.29 ps.

Power at SS with the sign-off run's extracted parasitics (``scripts/power.py``,
standard cells, SRAMs apart), against release 1.1:

========================  =====================  =====================
Item (mW)                 Release 1.1, full /    Release 1.2, full /
                          pileup / empty         pileup / empty
========================  =====================  =====================
Standard cells            11.900 / 4.950 /       11.537 / 4.661 /
                          1.839                  1.662
Clock network             4.495 / 2.432 /        4.147 / 2.156 /
                          1.155                  0.995
Leakage (in the above)    0.246 / 0.279 /        0.146 / 0.165 /
                          0.308                  0.185
Empty / full              15.46%                 14.41%
Pileup / full             41.60%                 40.40%
========================  =====================  =====================

The ``clk`` insertion delay at the registers was 470.4 ps at SS (skew 477.0
ps) and 216.3 ps at FF (216.7 ps), against 395.7 and 197.6 ps in release 1.1
(``scripts/clock_report.py``). The SRAM clock pins lead the mean by 153 to
194 ps at SS and 65 to 85 ps at FF.

.. image:: release_1_2_layout.png
   :width: 400
   :alt: Routed layout of the release 1.2 database

Stage times from the logs at 6 threads: global placement 6.6 min, detailed
placement 0.9, tree 9.7, repair after the tree 3.8, legalization 1.4, global
route 16.5, detailed route 29.8, ECO 32.4, swaps 1.3, shortcut step 1.2,
repair step 16.1, second swap pass 1.3, leakage recovery 2.5, fill and final
database 0.4 min; sign-off 19 min with ``-j 6``, own scripts 4 min.

Views, power reports and the release run
----------------------------------------

From the run's final database, in its clone: ``make views VIEWS_THREADS=4``
(about 4 minutes; both abstract checks passed, the covered abstract failing
on the reserved tracks alone, and both timing model comparisons passed 36 of
36 items), ``make power-reports NUM_CORES=4`` (``POWER PASS``, the same
figures as the run's own power script), and, with ``signoff/pending``
removed and the run's ``runs/signoff.csv`` beside it, ``signoff run
signoff/tau_slice.toml --release -j 6 --out build/signoff/release``, which
read, in about 15 minutes::

    SIGNOFF PASS tau_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with its ``record`` check comparing 17 of 17 figures with
``runs/signoff.csv``. The three ran side by side with trial B.

What stays open
---------------

* The ECO's 20 ps setup margin on its hold repair is in release 1.2 though
  its trial ended worse on setup and slew than the trial without it (above).
* The scan enable pins of clock gates that the tree stage moves stay on the
  leaf nets of their old regions, up to 64 um away (146.1 ps at SS after the
  ECO, against the 100 ps target at placement).
* Release 1.2's setup margin at sign-off is +3.29 ps, against +8.18 ps in
  release 1.1.
* The flow's stages before the swaps read their constraints before their
  parasitics (flow guide, *Known weaknesses*).
* The attempt's database at ``e56c5be`` could not be read again, and its
  cause was read on a rebuild of its flow, which repeated its miss.
