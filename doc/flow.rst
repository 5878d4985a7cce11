Flow guide
==========

The flow takes ``tau_slice`` from its RTL to GDS in ``build/flow/``.
Synthesis runs in OpenROAD-flow-scripts. Every later stage runs OpenROAD on a
script of its own under ``flow/``, which reads the database of the stage
before it and writes its own with a log beside it. You can stop after any
stage and open its database.

Stages
------

Each target builds its stages and every stage before them:

====================  ==========================  ================================================
Target                Last database               Stages
====================  ==========================  ================================================
``make synth``        ``1_synth.v``               Synthesis
``make floorplan``    ``2_4_scan.odb``            Floorplan with taps, power grid and scan flops
``make place``        ``3_2_detail_place.odb``    Global placement with the first scan stitch,
                                                  detailed placement
``make cts``          ``4_1_cts.odb``             Clock trees with the second scan stitch and the
                                                  SRAM and port register clock tuning
                                                  (``4_1_tree.odb``), repair after the tree
                                                  (``4_1_repair.odb``), its legalization
``make groute``       ``5_1_global_route.odb``    Global route with repair
``make route``        ``5_2_detail_route.odb``    Detailed route
``make final``        ``final.odb``               ECO on extracted parasitics (``5_3_eco.odb``),
                                                  threshold voltage swaps (``5_4_eco_swap.odb``),
                                                  the two patch steps (``5_5_eco_shortcut.odb``,
                                                  ``5_6_eco_patch.odb``), the second swap pass
                                                  (``5_7_eco_swap.odb``), leakage recovery
                                                  (``5_8_eco_recover.odb``), fill and the final
                                                  database
``make gds``          ``final.gds``               GDS
====================  ==========================  ================================================

A stage is redone when the content of its inputs changes. Each stage keeps
the hash of its own scripts and settings in ``build/flow/stamps/``, so a fresh
clone or a checkout redoes nothing whose inputs are unchanged. ``NUM_CORES``
sets the thread count (default 8). The release 1.1 run used 6 threads and the
release 1.0.1 run 8, and each run record gives its own.

The repair after the tree and its legalization run in separate OpenROAD processes.
Joined, they gave either of two databases from one tree database, which
differed in the orientation of five tree delay buffers. Split, three runs at
8 threads gave one repaired and one legalized database (run record *Release
1.0.1*).

Scan enable distribution
------------------------

Detailed placement builds the scan enable's buffer tree by region
(``flow/scan_enable.tcl``) before ``repair_design`` runs. The 10,324 scan
enable pins, every scan flop's and every clock gate's test enable, are split
by location into leaf regions of at most 16 pins within 30 um (width plus
height), each behind a ``BUFx4f_ASAP7_75t_R`` at its pins' centre. The leaf
buffers go into branch regions of at most 12 within 60 um (``BUFx6f``), and
those into trunk regions of at most 6 within 150 um (``BUFx12f``).
``repair_design`` buffers the net from the port buffer to the trunks. The
target is 100 ps at every pin, estimated at placement, against the 320 ps
limit, and the global route, ECO and repair patch stages report the worst
pin against it. Left to ``repair_design``, the net had become chains of
``BUFx24`` up to 17 deep, whose last pins a reroute moved by up to 95 ps and
took over the limit at FF (run record *Release 1.2*).

The ECO stage
-------------

The ECO stage (``flow/eco.tcl``) repairs what the extracted parasitics of the
routed database still show. You choose its mode with ``ECO_REPAIR``:

==============  ==============================================================
``ECO_REPAIR``  Effect
==============  ==============================================================
2 (default)     Repairs the routed database as described below
0               Passes the routed database through
1               Stops with its reason, because it would keep wires that the
                extraction has stripped of their patches
==============  ==============================================================

With ``ECO_REPAIR=2`` the stage writes the routed database aside, extracts it
and reports setup, hold, slew, capacitance and fanout. It then opens the
global router's incremental mode, so that every net it leaves alone keeps the
global route stage's route, and repairs in this order:

#. It buffers every signal port that still meets logic.
#. It tunes the port register gates. A gate that lags the mean by more than
   20 ps at SS goes LVT with the buffers below it, and every gate whose enable
   comes from the pins goes LVT, whose enable setup at SS is 46 ps against 60
   ps in RVT. Neither moves a clock pin. A gate that still lags then moves to
   an earlier net of the ungated tree within 25 um, but no further than the
   setup slack of its enable and of its registers' data pins allows, less 5
   ps, unless it is more than 30 ps behind the mean at either corner. Such a
   gate takes the nearest net that is early enough, and since those nets come
   in steps of a tree level, it can land well ahead of the mean. A gate that
   leads by more than 20 ps, or that is within 5 ps of the mean or ahead of it
   at both corners while its enable or registers lack setup, gets delay
   buffers. A move clocks the gate itself earlier, and with it the setup of
   its enable, which for the map write gates comes from the ``map_`` pins
   across the SRAM block (run record *Release 1.3*).
#. It splits leaf clock nets with slow transitions.
#. It repairs slew and capacitance with 5% margins, then setup and hold with
   10 ps margins, the hold repair keeping 20 ps of setup slack where it
   buffers. Changed nets are timed on their global routes and the rest on the
   extraction.

It then legalizes only the new and resized cells, routes the changed nets
globally, removes every signal wire and routes the block in detail over the
global routes. It writes the result and extracts it again for its report.

The third closure run ran the stage on its own routed database, and the
fourth closure run on the second closure run's, beside another run (run
records *Third closure run* and *Fourth closure run*):

====================  ==========  ===================  ===================  ==========
Run                   Time        Setup (ps)           Hold (ps)            Slew pins
====================  ==========  ===================  ===================  ==========
Third closure run     59.8 min    -35.54 to -0.39      -3.06 to -0.54       34 to 0
Fourth closure run    79.6 min    -21.60 to -4.20      +0.01 to -3.88       47 to 2
====================  ==========  ===================  ===================  ==========

On every routed run of the unit clock gates the stage made setup worse, for
example from -24.8 to -44.8 ps on the database of the run at ``18846c7``,
which the release 1.1 run repeats (run records *Unit clock gates, third
attempt* and *Release 1.1*). The stages after it recover that.

Threshold voltage swaps
-----------------------

The swap stage (``flow/eco_swap.tcl``, ``5_4_eco_swap.odb``) swaps cells
between RVT and LVT, which keep their outline and pins, on the worst setup
and hold paths, so no wire moves. It times on the ECO's extraction after its
route, and it reads the constraints after the parasitics, because the port
budgets count from the register nearest the mean clock arrival, which is
chosen when the constraints are read. Read before the parasitics, on the third
closure run's ECO result, the stage's first version read setup -10.63 ps where
sign-off read -0.39 ps (run record *Third closure run*).

A swap stays only if it improves its endpoint, leaves that side's worst slack
no worse and keeps the other side at or above zero. Before the timing swaps
the stage reads the pins over the slew limit from the
timer's report and swaps each one's driver to LVT where that lowers their
number within the same slack rules. Setup paths try each cell towards LVT.
Hold paths try each data cell towards RVT, the ECO's delay buffers in front of
the capturing register's gate towards LVT, the capturing register's clock
driver (to LVT), the register's other flavour and the launching register's
clock driver (to RVT). The first pass works to a 2 ps margin.

Each master change is followed by a full search of arrivals. The version that
signed off the third closure run crashed on the second closure run's ECO
result, because a path found after a swap pointed at freed search data (run
records *Third closure run* and *Fourth closure run*).

On the same two ECO results the stage read:

====================  =====  ===================  ===================
Run                   Swaps  Setup (ps)           Hold (ps)
====================  =====  ===================  ===================
Third closure run     3      -0.39 to +6.97       -0.54 to +2.29
Fourth closure run    7      -4.20 to +2.76       -3.88 to +0.36
====================  =====  ===================  ===================

On the fourth closure run's database the slew swaps took one buffer for the
two pins that the ECO had left.

Patch stages
------------

The patch stages (``flow/eco_patch.tcl``) take the endpoints that the swaps
leave within 6 ps. Each step is one OpenROAD run that edits, legalizes only
its new and resized cells, removes the wires of the nets those cells touch and
routes them again over the wires of every other net. It then writes its
database and extracts it for the next step. The shortcut and the repair are
two runs because nets made by database edits have no parasitics until they
are routed and extracted.

==========================  =========================================================  ==========
Database                    Step                                                       Margin
==========================  =========================================================  ==========
``5_5_eco_shortcut.odb``    Shortcuts past repeater detours on failing setup paths     6 ps
``5_6_eco_patch.odb``       Slew and capacitance repair where a pin is over its limit  6 ps, 10%
                            at either corner, then sizing and buffering for setup,     for slew
                            then buffering for hold, timed on the shortcut step's
                            extraction
``5_7_eco_swap.odb``        Second swap pass (``ECO_SWAP_PASS=2``) on the repair       3 ps
                            step's extraction, which goes on to SLVT on a setup
                            path where no LVT swap helps
==========================  =========================================================  ==========

A step whose detailed route stops on a pin without an access point
(``DRT-1231``) writes that pin's net to ``*_access.txt`` and exits with status
3, and the Makefile runs it again, three attempts in all, with the wires of
those nets destroyed too. The router computes access points only for the pins
of nets without wires, and it had stopped so on a scan enable pin beside a new
buffer. A repair in the repair step that stops on a net whose global route
misses a pin (``RSZ-0074``) runs again with changed nets estimated from
placement.

The second swap pass is the only stage that may place SLVT cells. The
platform's database holds RVT and LVT alone, so the pass loads the SLVT
layout and Liberty views (``flow/setup_slvt.tcl``), and so does every later
stage, view and report. An SLVT cell leaks about six times its LVT flavour at
SS, so the pass tries SLVT only on a path where no LVT swap helps, one cell at
a time under the same rules, and the run records name the paths that it
gives SLVT cells.

The shortcut step looks on each failing setup path for a chain of buffers and
inverters whose wire runs more than 60 um beyond the straight distance. The
chain's last load and the loads of its net within 10 um of it get a new buffer
or inverter of the chain's polarity beside them, fed from the chain's first
net. A chain never passes a hold buffer. The repair step removes no buffer.
Its setup repair sizes cells on the map paths, which then move and route
again, so the step can end worse than it began. It did at ``52e9aad`` (-29.29
ps before it, -53.61 ps after its route). On the run at ``fb36c04``, whose
repair step left setup to the second swap pass, that pass ended at -7.25 ps,
and with the setup repair, on the same shortcut database, at +3.01 ps (run
record *Release 1.3*), so the setup repair stays.
Each step passes its database through where nothing is below its margins,
and then copies its extraction beside its output with a new date, since the
next step takes an extraction older than its database for stale. Before that
date was set, a shortcut step that passed through left the repair step, the
second swap pass and the leakage recovery without an extraction, and all
three passed their databases through (run record *Release 1.2*).

On the database of the run at ``18846c7``, which missed sign-off by 1.3 ps of
setup and 8.2 ps of hold, the steps read as follows in the flow's own timing
(SS setup, FF hold, run record *Release 1.1*):

=====================================  =========  =========  ==========
Step                                   Setup      Hold       Time
=====================================  =========  =========  ==========
Before (the swap stage's database)     -4.46      -9.70
Shortcut, after its route              +1.09      -9.68      13.2 min
Repair, after its route                +7.28      +5.71      14.2 min
Second swap pass                       +7.28      +5.71      1.0 min
Sign-off, ``func``                     +8.2       +7.3
=====================================  =========  =========  ==========

The release 1.1 run repeated these steps from an empty build folder at
``1b4b2cc``. Its detailed route database equals, byte for byte, that of the
run at ``18846c7``, whose flow it keeps up to the threshold voltage swaps.

Leakage recovery
----------------

The recovery stage (``flow/eco_recover.tcl``, ``5_8_eco_recover.odb``) returns
LVT logic cells to RVT where timing allows. It times on the same extraction as
the second swap pass, so no wire moves. Registers, clock gates and every cell
of the clock network, found by walking from the clock ports through buffers,
inverters and clock gates, keep their flavour. A cell is tried where every
path through it has 25 ps of setup slack at SS. All candidates are swapped at
once. Each setup path that then falls below 10 ps, and each hold path below
5 ps (or below the worst hold slack before, where that is lower), gets back
every cell swapped on it, round by round until no path needs one. Drivers of
new slew misses get theirs back too. The stage stops with an error if its
result is more than half a picosecond below those margins, and it passes its
database through where the ECO stage wrote no extraction (``ECO_REPAIR=0``).

Sign-off
--------

``make signoff`` builds the level from a clean checkout to GDS and runs
``signoff run signoff/tau_slice.toml --record``. It then runs the project's
own scripts, each whatever the others gave:

* the four-state reset simulation
* the scan shift simulation
* the netlist shares (gated flops, gates below gates, gate enables from the
  seed list's insert loop, SLVT cells, hold buffers)
* the three power reports
* the clock report (utilization, insertion delay, skew and port register
  offsets at SS, TT and FF, SRAM clock leads, clock gate leads and clock
  slew)

It runs outside CI and ends with a failing status while the sign-off command
or any own script fails, as it does in release 1.1 on the empty crossing
ratio. The release 1.1 run took 154 minutes on 6 threads, and its run record
gives the time of each stage. ``make power-sources`` writes the IR drop
check's feed points into the sign-off configuration from the power grid.

Hand-off views
--------------

``make views`` writes the views for chip integration into ``build/views/``
from the final database:

* the GDS
* the netlist with and without physical-only cells
* a LEF abstract whose M7 is covered except the reserved sector-link tracks
* Liberty timing models of the functional mode at SS and FF
* SPEF at SS and FF
* the SDC of each mode

The abstract goes to the views only after it passes
``scripts/check_abstract.py`` and the covered abstract, with M7 obstructed
whole, fails the same check on the reserved tracks and on nothing else. Each
timing model is compared with flat timing by
``scripts/compare_timing_model.py`` first. ``VIEWS_THREADS`` sets the thread
count (default 4). ``make power-reports`` extracts the parasitics in a
sign-off run of its own and writes the three power reports at SS into
``build/power_reports/``. The integration notes (*Tau slice integration*)
give what integration needs beyond the views.

Continuous integration
----------------------

``make ci`` checks the reference model and the generated cases. It then runs
``signoff run signoff/tau_slice.toml --only lock,design,bench,coverage,mutants``
and the four-state reset simulation beside the flow through global placement.
Last, it runs ``signoff run --early`` on the placed database and holds the
placement to the floorplan and scan targets with ``scripts/check_floorplan.py``.
The goals, among them the locked die area, need the layout and are judged by
``make signoff``.

A fresh clone at ``f2875a4`` took 21 minutes with the default 8 threads and an
empty ``HOME``, beside the own scripts of a sign-off run, and a fresh clone at
``b62daef`` took 20.1 minutes on an otherwise idle machine. The flow through
global placement is the longest branch (synthesis about 3 minutes in its two
steps, global placement 16), and the other branch (bench, coverage, mutants,
four-state) ends within it.

Repeating a build
-----------------

The global route database has differed in a few bytes from run to run, with
equal logs and an equal detailed route after it. The three global route
databases of the runs at ``18846c7`` and ``1b4b2cc`` differ in this way, and
the two compared byte by byte differ in 25 bytes at two places (run record
*Release 1.1*). The fifth closure run's global route difference is not
explained either (run record *Fifth closure run*). In the run from an empty
folder at ``7823091``, every ``.odb`` from global route on differed from the
release 1.3 folder's by a few hundred bytes, while the DEFs written from
them, ``final.def``, ``final.v`` and the GDS, but for its date fields, were
equal (run record *Release 1.3*). Compare DEFs, not ``.odb`` files, from
global route on. The tree stage's repair can take one of two branches from
identical inputs (run record *Fourth closure run*). The run records list the
checksums of the stage databases, so you can compare a rebuild with them.

Known weaknesses
----------------

* The tree stage moves clock gates after the scan enable tree is built, and
  their test enables stay on the leaf nets of the regions where they stood,
  up to 64 um away. They are the worst scan enable pins after the route
  (146.1 ps at SS in the release 1.2 run).
* The scan enable tree names each net as its buffer, and the ECO stage
  renames such nets with a ``_net`` suffix, so a session that reads the
  detailed route database with the ECO's first extraction finds no
  parasitics for them.
* The stages before the swap stage read their constraints before their
  parasitics, so their port budgets can count from another register than
  sign-off's. The flow's setup readings of one database differ by up to 3 ps
  from one OpenROAD run to the next, which the patch stages' 6 ps margins
  cover.
* The ECO stage made setup worse on every routed unit gate run.
* The global route repair's estimate missed its routes by over 300 ps on some
  runs (-25.4 ps estimated against -366.3 ps routed, and -38.7 ps against
  -349.3 ps), on ``map_word`` nets behind tree-stage hold buffers (run record
  *Unit clock gates, third attempt*). The cause was not traced.
* The shortcut is a rule on wire length that timing repair does not judge
  before the route. It picks the longest detour on a failing path and adds a
  cell of fixed size, and it can lengthen the detour's first net for its
  other loads. It gained 5.6 ps on the release 1.1 database.
* The repair step placed one new cell 34.7 um from where timing repair put
  it, because every other cell was locked for its legalization.
* The ECO decides its gate moves and delay buffers on estimates over global
  routes, which read 15 to 25 ps better than the extraction after its route
  on the map paths, and the result after its route swung from -22.08 to
  -44.54 ps between two versions of the ECO on the same detailed route (run
  record *Release 1.3*).
* The shortcut step made setup and hold worse on the release 1.3 database
  (-19.74 to -56.74 ps setup, +4.35 to -51.70 ps hold), and the repair step
  and the second swap pass won it back.
* The second swap pass closes the last map paths with SLVT cells, which
  leak about six times their LVT flavour at SS. On release 1.3 the nine SLVT
  cells left empty crossings 0.03 points inside their 15% bar.
