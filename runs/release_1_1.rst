Release 1.1: unit clock gates signed off with the patch stages
==============================================================

This record follows run record *Unit clock gates, third attempt*. Its best
run, ``make signoff NUM_CORES=6`` from an empty build folder in a fresh clone
at ``18846c7``, missed sign-off on ``slack`` alone: setup -1.3 ps at two map
write gate enables reached from ``map_row[1]``, hold -8.2 ps at FF at one map
write register from ``map_word[118]``. The flow and the RTL of that run are
unchanged here. Three stages follow the threshold voltage swaps instead
(commit ``1b4b2cc``, ``flow/eco_patch.tcl`` and ``flow/eco_swap.tcl``):

#. ``5_5_eco_shortcut.odb``: on each setup path below 6 ps, the chain of
   buffers and inverters whose wire runs longest beyond the straight distance
   between its ends is found; where the excess is over 60 um, the chain's last
   load and the loads of its net within 10 um of it get a new buffer or
   inverter of the chain's polarity beside them, fed from the chain's first
   net. A chain never passes a hold repair's buffer. The session legalizes the
   new cells alone, removes the wires of every net that the edits touched,
   updates their global routes, routes them in detail among the wires of every
   other net, writes the database and extracts it.
#. ``5_6_eco_patch.odb``: setup repair (sizing, buffering, no removals) and
   hold repair with 6 ps margins, timed on that extraction, with changed nets
   on their global routes; then the same legalization and route of the touched
   nets, write and extraction.
#. ``5_7_eco_swap.odb``: the swap stage again (``ECO_SWAP_PASS=2``, 3 ps
   margin) on the repair step's extraction.

Each step passes its database through where nothing is below its margins, and
copies the extraction that times it beside its output.

Why a shortcut
--------------

The routed database of the run at ``18846c7`` (its ``5_4_eco_swap.odb``,
timed on the ECO stage's extraction) showed the cause of the setup miss. The
bit ``map_row[1]`` enters at (129.8, 164.1) um. Its input buffer
(``BUFx16f``) stood at (157.2, 160.1) um, beside the east channel's 16 enable
cells that it feeds. For the west channel the bit ran from there to a buffer at
(85.5, 89.6) um and an ``INVx11`` at (78.7, 87.8) um, beside other loads of the
bit in the south, and from the inverter 42 um north again to the west enable
cells at x = 71 to 75 um, y = 128 to 150 um: 218 um of path against 97 um
straight. The wire from the input buffer south had 49.9 ps of delay and a
151 ps transition at SS.

A first version of the patch stage repaired setup and hold in one session
without the shortcut. Timing repair resized and swapped pins but moves no
cell, and reached -0.97 ps estimated; after the route of the touched nets the
extraction read -6.30 ps at the same enable, with hold at +4.59 ps. A second
swap pass on that extraction found no swap that helped, since every cell on
the path was LVT already. A version that timed the shortcut cells in the
session that made them stopped in the repair (``EST-0104``, inconsistent
parasitics state): nets made by database edits have no parasitics until they
are routed and extracted, so the shortcut and the repair are two sessions.

The patch stages on the database of the run at ``18846c7``
----------------------------------------------------------

The three steps ran by hand at 6 threads on a copy of that run's build folder
(``5_4_eco_swap.odb``, MD5 ``d7cafd0d``), then ``make signoff NUM_CORES=6``
from the second swap pass onward in a clone at ``1b4b2cc`` over the same
folder. The flow's figures are its own timing with the constraints read after
the parasitics (SS setup, FF hold, ps):

=====================================  =========  =========  ===========
Step                                   Setup      Hold       Time
=====================================  =========  =========  ===========
Before (the swap stage's database)     -4.46      -9.70      \-
Shortcut, after its route              +1.09      -9.68      13.2 min
Repair, estimated before its route     +7.05      +6.06      \-
Repair, after its route                +7.28      +5.71      14.2 min
Second swap pass                       +7.28      +5.71      1.0 min
Sign-off, ``func``                     +8.2 (SS)  +7.3 (FF)  \-
=====================================  =========  =========  ===========

The swap stage itself had read -1.48 ps on the same database, and sign-off
-1.3 ps: the flow's reading differs by a few ps from session to session, since
the port budgets count from the register nearest the mean clock arrival,
chosen when the constraints are read. The 6 ps margins cover that.

The shortcut step made four cells and reconnected nine loads; 32 nets were
routed again, with 208 router markers after the first iteration and none after
the third:

==================  ======================  =======  ===============================================
Cell                From net                Detour   For
==================  ======================  =======  ===============================================
``eco_shortcut1``   input buffer of         122 um   the enables of west ``gen_register[1]``
``INVx4``           ``map_row[1]``                   towers 3, 4, 6 and 7 (-4.46 ps)
``eco_shortcut2``   a ``map_word`` net      139 um   ``tower_word[2]`` of east towers 2, both
``BUFx4f``                                           registers (-3.26 ps)
``eco_shortcut3``   a ``map_word`` net      141 um   ``tower_word[3]`` of the same (-2.93 ps)
``BUFx4f``
``eco_shortcut4``   input buffer of         127 um   the enable of west ``gen_register[0]``
``INVx4``           ``map_row[1]``                   tower 5 (-2.54 ps)
==================  ======================  =======  ===============================================

The repair step swapped five cells to LVT, inserted three hold buffers
(``map_word[118]`` into its register among them) and routed 22 nets again. One
new cell went 34.7 um from where the repair placed it, since every other cell
was locked for its legalization.

The sign-off command read ``SIGNOFF PASS tau_slice: 27 passed; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record`` on that database
(setup +8.2 ps at SS, hold +7.3 ps at FF and +11.5 ps at TT, IR drop 2.43%,
DRC 0, port skew 43.4 ps at SS against 49.9, clock slew 44.6 ps). Its own
scripts in the same run: four-state pass, scan shift pass (9 chains, 9,840
flops), netlist shares pass, power: empty / full 15.46% (bar 15%, fail),
pileup / full 41.60% (bar 45%, pass).

The release run
---------------

``make signoff NUM_CORES=6`` in a fresh clone at ``1b4b2cc`` with an empty
build folder. It started at 13:34 UTC. Two other runs shared the machine for
parts of it: the patch trial's sign-off and own scripts above (6 threads)
until 14:02, a views build on the trial's database (4 threads), and a
second fresh clone at the same commit (6 threads) from 14:07 to 15:21, which
was stopped after its detailed route. The command that stopped that run also
stopped the release run's ``make`` at 15:21, during the shortcut step. The
step's openroad session ran on to its end (15:27, its log complete), and
``make signoff NUM_CORES=6`` was started again in the same clone and folder;
by the content stamps it went on from the repair step. It ended at 16:08
UTC, 2 h 34 min after the clone, with status 2 from the power script alone.

The sign-off command's last line::

    SIGNOFF PASS tau_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every stage database up to the patch stages equals the one of the run at
``18846c7``, except the global route database, and the final database equals
the patch trial's (MD5, first eight hex digits):

==========================  ============  ==========  ============
Database                    ``18846c7``   Release     Second
==========================  ============  ==========  ============
``3_2_detail_place.odb``    61658f45      61658f45    \-
``4_1_cts.odb``             7a2dc25b      7a2dc25b    7a2dc25b
``5_1_global_route.odb``    7359b193      c2c3d2f4    254b7e6a
``5_2_detail_route.odb``    7caad07a      7caad07a    7caad07a
``5_3_eco.odb``             61a98603      61a98603    \-
``5_4_eco_swap.odb``        d7cafd0d      d7cafd0d    \-
``5_5_eco_shortcut.odb``    e057e1ab      e057e1ab    \-
``5_6_eco_patch.odb``       84705b72      84705b72    \-
``final.odb``               de0fe186      de0fe186    \-
==========================  ============  ==========  ============

The last four rows of the ``18846c7`` column are the patch trial's, on that
run's ``5_4_eco_swap.odb``. The three global route databases have equal logs
apart from run times; the two that were compared byte by byte differ in 25
bytes at two places, each a few 32-bit words in another order, and the
detailed routes after them are equal. Which structure those words belong to
was not found. The GDS files of the release and of the patch trial differ;
they were not compared further, and ``make views`` took the release's.

.. image:: release_1_1_layout.png
   :width: 400
   :alt: Routed layout of the release 1.1 database

Stage times
~~~~~~~~~~~

From each stage's log (``Elapsed``), 6 threads:

============================  ===========
Stage                         Time
============================  ===========
Synthesis                     1.3 min
Floorplan, taps, grid, scan   0.5 min
Global placement              6.3 min
Detailed placement            0.8 min
Clock tree and tuning         8.6 min
Repair after the tree         1.5 min
Legalization after repair     0.6 min
Global route with repair      10.6 min
Detailed route                32.4 min
ECO                           35.4 min
Threshold voltage swaps       2.3 min
Shortcut step                 12.6 min
Repair step                   12.8 min
Second swap pass              1.1 min
Fill, final database, GDS     about 0.5 min
Sign-off run (``-j 6``)       19.4 min
Own scripts                   5.0 min
Total                         about 154 min
============================  ===========

Results
~~~~~~~

The sign-off report (``build/signoff/tau_slice/report.json``) and the own
scripts of the same run read:

==========================================  ===================  ==================
Item                                        Release 1.1          Bar
==========================================  ===================  ==================
Setup WNS, ``func`` SS                      +8.18 ps             >= 0
Hold WNS, ``func`` FF / TT / SS             +7.25 / +11.49 /     >= 0
                                            +12.39 ps
Setup WNS, ``shift`` SS                     +740.2 ps            >= 0
Static IR drop, VDD / VSS                   2.05% / 2.43%        <= 3%
DRC                                         0                    0
Port skew, ``func`` SS / TT / FF            43.4 / 45.4 /        <= 49.9 ps
                                            43.8 ps
Clock slew at TT                            44.6 ps              <= 60 ps
Cell area                                   8,735.3 um2          \-
Placed cells                                58,070               \-
Four-state reset run                        pass                 \-
Scan shift, 9 chains, 9,840 flops           pass                 \-
Flops behind clock gates                    99.78%               >= 90%
Hold buffers, share of cell area            2.02%                < 8%
SLVT cells                                  0.00%                <= 32%
Empty crossings / full load                 15.46%               <= 15%, **miss**
Mean pileup / full load                     41.60%               <= 45%
==========================================  ===================  ==================

Power at SS with the sign-off run's extracted parasitics (``scripts/power.py``,
standard cells, SRAMs apart):

========================  ==========  ==========  ==========
Item (mW)                 Full load   Pileup      Empty
========================  ==========  ==========  ==========
Standard cells            11.900      4.950       1.839
Clock network             4.495       2.432       1.155
Register clock pins       2.620       0.623       0.072
Map write path            0.407       0.325       0.240
Logic                     4.378       1.569       0.372
Leakage (in the above)    0.246       0.279       0.308
========================  ==========  ==========  ==========

Owners of the empty crossing's 1.839 mW: the shared clock tree near the root
0.462 mW, the gather's clock network 0.267, the map write gates' clocks
0.256, the map write path 0.240, the gather's logic 0.206; the rest under
0.08 each. The bar needs about 0.055 mW less in an empty crossing. Of the
0.308 mW of leakage, 0.119 mW is in the LVT ``BUFx12f`` buffers, 1,392 of
whose 1,406 drive clock nets, and would shrink with RVT clock buffers; that
changes every insertion delay, and it was not tried. The ratio stays in
``signoff/pending``.

Clock report excerpts (``scripts/clock_report.py``): ``clk`` registers
78.8 / 395.7 / 522.1 ps (min / mean / max) at SS late and 39.0 / 197.6 /
257.9 ps at FF early, the earliest being the unit gate enable registers at
the root; SRAM clock leads 133 to 167 ps at SS and 59 to 76 ps at FF; setup
at the clock gate enables reached from ports 22.8 ps at SS at the worst.

Weaknesses
~~~~~~~~~~

* The shortcut is a rule on wire length: it picks the longest detour on a
  failing path and adds a cell of fixed size, and its effect is timed only
  after the route, in the repair step. It gained 5.6 ps here; it could also
  lengthen the first net of the detour for its other loads.
* The repair step placed one new cell 34.7 um from where timing repair put
  it, since every other cell was locked.
* The flow's own setup readings of one database differ by up to 3 ps from
  session to session (port budgets chosen when the constraints are read).
* The ECO stage still made setup worse on this database (-24.8 ps before it,
  -44.8 ps after), as on every routed unit gate run; the swaps and patch
  stages recover it.
* The release run's ``make`` was stopped and started again once (above);
  no stage output was lost or redone.

Release steps
~~~~~~~~~~~~~

In the release run's clone and folder, after its ``make signoff``:

* ``make views VIEWS_THREADS=4`` built every view from ``final.odb`` with no
  flow stage redone, in about 5 minutes beside the sign-off command. The
  abstract passed ``scripts/check_abstract.py`` and the covered abstract
  failed it on the reserved M7 tracks alone, as it must; both timing models
  passed ``scripts/compare_timing_model.py`` (36 of 36 items each).
* ``make power-reports NUM_CORES=4`` extracted the parasitics in a sign-off
  run of its own and wrote the three power reports; their figures equal the
  own script's above, and it ended with status 2 on the empty ratio.
* ``signoff run signoff/tau_slice.toml --release -j 6 --out
  build/signoff/release``, with ``signoff/pending`` as committed after the
  run (the empty ratio alone), read::

      SIGNOFF PASS tau_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  in 16.1 minutes; its ``record`` check compared 17 of 17 figures with
  ``runs/signoff.csv``, which the run's ``--record`` had written.
