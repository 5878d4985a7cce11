Release 1.2: RVT clock tree and leakage recovery
================================================

This record follows run record *Release 1.1*, whose database signed off with
one own target open: standard-cell power in empty crossings at 15.46% of full
load against 15%. The three attempts before changed which clocks run in an
empty crossing. This fourth attempt changes what the clock tree and the logic
leak, and what the always-running branch's buffers draw, in every cycle of
every workload. The changes, the last of them at commit ``b29ae51``:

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

The run at ``b29ae51``
----------------------

``make signoff NUM_CORES=6`` in a fresh clone at ``b29ae51`` beside the lock's
folder, from an empty build folder, started at 00:59 UTC. Its databases up to
the ECO equal the first run's (``4675e359``, ``aebd8124``, ``1be133d4``). The
ECO made 11 cells LVT and left its farthest port register gate at +33.0 ps
at SS, as on the trial. The swap stage read +8.32 ps of setup and +2.38 ps of
hold, and this time the repair step ran, with 2 hold buffers among its
changes, routed 78 nets and read +8.32 and +5.68 ps. The leakage recovery
stage tried 3,752 of the 4,242 LVT cells, kept 1,952 of them RVT in six rounds
and read +8.47 ps and +5.68 ps, with 0.0115 mW less leakage at SS by
OpenSTA's state probabilities. It then wrote its database under a pointer's
name, since its clock network walk had reused the variable of the output
path, and ``make`` stopped at the fill stage at 02:46.

The fault was fixed at ``e56c5be``, which changes ``flow/eco_recover.tcl``
alone. A fresh clone at ``e56c5be`` was given a copy of the run's build
folder and ``make signoff NUM_CORES=6`` went on from the recovery stage by the
content stamps, so this is **not** one run from an empty folder. The
recovery stage's database equals the one written under the wrong name (MD5
``68f2b69a``). The sign-off command read, at 03:26 UTC::

    SIGNOFF FAIL tau_slice (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail slew/func/FF: 15 pins over; worst u_neutral_gather.gen_bank[0].u_map_channel.write_address_q[5]$_DFFE_PP_/SE 0.3278 ns (at most 0.32)

The 15 pins are scan enable inputs of map channel registers in banks 0 and
4, at 324.5 to 327.8 ps against 320 ps at FF, in both modes. The flow saw
them: the ECO's extraction after its route showed 21 slew misses, the swap
stage took them to 15 and found no driver swap that lowered them further, and
no later stage repairs slew. The first run's ECO had left 2, and its sign-off
passed ``electrical``. Every other check passed:

==========================================  ===================  ==================
Item                                        ``e56c5be``          Bar
==========================================  ===================  ==================
Setup WNS, ``func`` SS                      +8.47 ps             >= 0
Hold WNS, ``func`` FF / TT / SS             +5.70 / +11.40 /     >= 0
                                            +13.94 ps
Port skew, ``func`` SS / TT / FF            37.9 / 42.4 /        <= 49.9 ps
                                            45.6 ps
Clock slew at TT                            50.9 ps              <= 60 ps
Slew, ``func`` and ``shift`` FF             15 pins over,        0 pins over
                                            **fail**
Static IR drop, VDD / VSS                   2.06% / 2.43%        <= 3%
DRC                                         0                    0
Cell area                                   8,751.8 um2          \-
Placed cells                                58,405               \-
Four-state reset run                        pass                 \-
Scan shift, 9 chains, 9,840 flops           pass                 \-
Flops behind clock gates                    99.78%               >= 90%
Hold buffers, share of cell area            2.42%                < 8%
SLVT cells                                  0.00%                <= 32%
Empty crossings / full load                 14.39%               <= 15%
Mean pileup / full load                     40.36%               <= 45%
==========================================  ===================  ==================

Power at SS with the sign-off run's extracted parasitics (``scripts/power.py``,
standard cells, SRAMs apart), against release 1.1:

========================  =====================  =====================
Item (mW)                 Release 1.1, full /    ``e56c5be``, full /
                          pileup / empty         pileup / empty
========================  =====================  =====================
Standard cells            11.900 / 4.950 /       11.492 / 4.638 /
                          1.839                  1.654
Clock network             4.495 / 2.432 /        4.134 / 2.148 /
                          1.155                  0.988
Leakage (in the above)    0.246 / 0.279 /        0.145 / 0.164 /
                          0.308                  0.183
Empty / full              15.46%                 14.39%
========================  =====================  =====================

The first run's database, without leakage recovery, read 0.159, 0.181 and
0.202 mW of leakage and 14.52%, so the recovery took 0.014 to 0.019 mW and
0.13 points of the ratio. The ``clk`` insertion delay at the registers was
468.1 ps at SS (skew 482.5 ps) and 215.6 ps at FF (221.8 ps), against 395.7
and 197.6 ps in release 1.1 (``scripts/clock_report.py``).

.. image:: release_1_2_layout.png
   :width: 400
   :alt: Routed layout of the database at e56c5be

Stage times from the logs at 6 threads, beside other runs: global route
9.8 min, detailed route 24.9, ECO 30.9, swaps 1.2, repair step 12.9, leakage
recovery 2.6 min.

What stays open
---------------

* Sign-off fails ``electrical`` on 15 scan enable pins at FF, and the
  database is not released. Release 1.1 stays the signed-off release, and
  ``v1.2`` is not tagged. The miss is listed in ``signoff/pending``. A slew
  repair of the pins that the swaps leave, routed as the patch steps route
  their nets, is the next step; it was not written or run.
* The release database does not come from one run in an empty folder: the
  recovery stage's fault stopped the run at ``b29ae51``, and the build went on
  at ``e56c5be`` from a copy of its folder.
* ``make views``, ``make power-reports`` and ``signoff run --release`` were
  not run on this database, and the integration notes still describe release
  1.1.
* The ECO stage keeps its setup loss on the ``map_`` pin nets; the 20 ps setup
  margin on its hold repair was tried on release 1.1's database only.
* The leakage recovery stage was tried on a routed database once before the
  run (release 1.1's swap stage database), whose written database was not
  looked at; the wrong file name was found only in the run.
* The tree-stage enable slack of the clock report reads -3.6 ps at SS at a
  map write gate, while sign-off reads the design's setup at +8.47 ps; the two
  were not reconciled.
