Release 1.3: status words across a reset of one domain
=======================================================

This record follows run record *Release 1.2*. Release 1.3 changes the
settings transfer's status path in ``rtl/register_port.sv``. Its first run,
at ``e8b4171`` with the flow of release 1.2, read ``SIGNOFF FAIL`` on setup
alone, -47.1 ps at SS on map write gate enables from the ``map_`` pins (below,
*The run at e8b4171*). The ECO's handling of the port register gates, the
second swap pass and the patch stages were then mended (*The ECO mended*),
and the database built with the flow of ``afaf23e`` passes sign-off with
setup at +3.2 ps and every own target met (*The run at afaf23e*). It is
release 1.3.

The faults
----------

Both faults break what the documents promise for a reset of one domain alone
in mid-traffic (design review, rows 42 and 43).

#. A register reset cleared the acknowledge and the register side's copy of
   the counters, but left the compute side's request high and its status
   words held since the request rose. At the first edge after the release
   the register side answered that request and loaded the held words,
   however long the reset had lasted.
#. A compute reset cleared the request. If the register side had already
   taken it into its synchronizer, it still answered it, while the compute
   side, seeing neither request nor acknowledge, reloaded its status words
   with the cleared counters one edge after the reset. The register side
   then loaded words that had changed up to a whole ``clk`` period before
   its edge, and the crossing declaration's reason, that the words were
   held, was not true.

The mend
--------

* The request takes no compute reset. It follows the synchronized
  acknowledge (``transfer_request <= ~ack_seen``, the four-phase rule as
  before), which the register reset defines, so the handshake runs through a
  compute reset and the status words change only at the edge at which the
  request rises, and hold until its acknowledge has been seen.
* The register side takes no counts at its first answer after a register
  reset (``status_stale``, set in reset and cleared when that answer's
  acknowledge falls). Only a request raised after that answer carries
  counts, and those are taken after the release.
* The RTL asserts that the status words hold from the rise of the request
  until its acknowledge has been seen, in reset or not. It compares with
  ``===``, so that the unknown words before the first load at power-up count
  as held in the four-state run.
* The crossing declaration's reason in ``signoff/tau_slice.toml`` and the
  comment on the ``clk`` to ``reg_clk`` bound in the ``func`` SDC say what
  holds now. The bound itself is unchanged.

The snapshot path was read against the same two cases and is unchanged. The
snapshot changes only at the register edge at which the acknowledge rises.
A register reset holds the acknowledge low for at least one register cycle,
so the compute side, which takes the snapshot in the one cycle in which it
sees the acknowledge with its request high, has seen it fall before the
register side can answer again. A compute reset no longer touches the
handshake, and the compute copies of the settings keep their defaults until
the first answer after the release.

The tests
---------

The new generated test reset_status (7,768 cycles) runs on the locked
testbench as a second bench, because the bench holds twelve runs (test
cases, *Tests*). Its register resets fall 1 to 40 ns after
``IGNORED_STARTS`` changes and are held for 2 to 100 register cycles, with
reads in register cycles 2, 5 and 8 after each release, which must return
0, and one once the count has been quiet for 200 compute cycles. Its compute
resets fall 1 to 56 cycles after the counter reaches 1, while the assertion
on the status words watches.

==================================  ================================  ============
RTL                                 reset_status                      Other tests
==================================  ================================  ============
Before e8b4171                      Fails, 5 mismatches, the first a  Pass
                                    read of 0xA in register cycle 48
                                    that expected 0 and got 1
Before e8b4171, compute side only,  Stops at 5,609 ns on the failed   Pass
with the new assertion              assertion in ``register_port``
e8b4171                             ``BENCH PASS``                    Pass
==================================  ================================  ============

A trace of the handshake at each reset, in a copy of the RTL at e8b4171 that
printed it, showed the third register reset (100 register cycles) falling
while the request was out and not yet through the register side's
synchronizer, with the count changed since the request rose, which is the
case of design review row 42, and three compute resets falling while a
request was out with the counter at 1 in its status words. Over 400 register
resets of 1 to 23 cycles at every phase of the handshake, in a bench of
``register_port`` alone, a read first returned the renewed copy in register
cycle 9 every time, and over 5,000 reads the counts were 25 to 66 compute
cycles older than the start of the read's register cycle. A copy that printed
the snapshot at each load of the compute copies of the settings found it
unchanged in the ``clk`` cycle before every load, in reset_status,
reset_register, reset_compute, registers and random, each from three random
starts. These benches and copies were scratch work and are not in the tree.

The sign-off command's mutant run at e8b4171 with the second bench caught 27
of 30 mutants (4 more proved equivalent) and 19 of 20 control mutants. Mutant
33, new in the draw, survives and changes no result (design review,
*Surviving mutants*); the twelve tests and reset_status pass with it put into
the RTL by hand.

The run at e8b4171
------------------

One ``make signoff NUM_CORES=6`` in a fresh clone at ``e8b4171``, from an
empty build folder, ran the flow of release 1.2 on the mended RTL. A second
clone at 5 threads gave the same readings up to the ECO and was stopped. The
flow's own readings, setup at SS and hold at FF in ps:

================================  =========  =========
Stage                             Setup      Hold
================================  =========  =========
Tree stage                        -22.55     +5.92
Global route, after repair        -118.51    -32.15
ECO, before                       -74.57     -57.60
ECO, after its route              -49.83     -1.57
Threshold voltage swaps           -42.59     +2.36
Shortcut step                     -62.35     -47.96
Repair step, after its route      -61.66     +6.50
Second swap pass                  -47.44     +6.50
Leakage recovery                  -47.29     +6.50
Sign-off, ``func``                -47.1      +6.5
================================  =========  =========

Sign-off failed on ``slack`` alone (47 of 48 items): five paths at SS, all
from the ``map_`` pins, the worst from ``map_row[1]`` to the enable of the map
write gate of channel 0, register 1, tower 7 (-47.1 ps), then two more gate
enables (-12.6 and -11.7 ps) and two map write registers (-9.2 and -9.0 ps).
Every other check that had run by then passed, hold at FF by +6.5 ps among
them.

The ECO is where the run fell behind release 1.2. There the ECO moved one
port register gate; here the port register gates lagged the mean after the
route, and the ECO moved 32 of them to earlier nets of the ungated tree. A
move clocks the gate itself earlier, and so the setup of its enable, which
comes from ``map_valid`` and ``map_row[1]`` on the north edge through five
buffers, one of them driving a route with a 182 um detour past the SRAM
block. The worst map write gate enable read -9.5 ps on the detailed route's
extraction and -42.0 ps after the ECO and the swaps, on a gate clocked 139 ps
ahead of the mean register arrival. The shortcut step's buffers on that net
and the hold buffers that the new routes needed then cost another 20 ps,
which the repair step won back only in part.

Sign-off and the own scripts on the run's database:

==========================================  ===================  ==================
Item                                        Run at e8b4171       Bar
==========================================  ===================  ==================
Verdict                                     ``SIGNOFF FAIL``,    \-
                                            27 passed, failed:
                                            ``slack``
Setup WNS, ``func`` SS / TT / FF            -47.1 / +77.2 /      >= 0
                                            +141.5 ps
Setup endpoints missed at SS                15 of 22,272,        0
                                            -142.3 ps in all
Hold WNS, ``func`` FF / SS / TT             +6.5 / +13.4 /       >= 0
                                            +14.7 ps
Port skew, ``func`` SS / TT / FF            36.1 / 42.3 /        <= 49.9 ps
                                            43.2 ps
Clock slew at TT                            48.9 ps              <= 60 ps
Worst slew, SS                              311.6 ps             <= 320 ps
Static IR drop, worst rail                  2.38%                <= 3%
DRC                                         0                    0
Cell area                                   8,806.8 um2          \-
Placed cells                                59,161               \-
Four-state reset run                        pass                 \-
Scan shift, 9 chains, 9,841 flops           pass                 \-
Flops behind clock gates                    99.77%               >= 90%
Hold buffers, share of cell area            2.62%                < 8%
SLVT cells                                  0.00%                <= 32%
Empty crossings / full load                 14.78%               <= 15%
Mean pileup / full load                     40.35%               <= 45%
==========================================  ===================  ==================

Standard-cell power at SS with the run's extracted parasitics was 1.718 mW in
empty crossings and 4.690 mW at mean pileup (``scripts/power.py``). The
mutant run in this sign-off, on the bench alone, since the configuration at
e8b4171 had no second bench yet, passed both bars.

.. image:: release_1_3_e8b4171_layout.png
   :width: 400
   :alt: Routed layout of the run at e8b4171

Two ECO orders on the same detailed route
-----------------------------------------

Both trials start from the run's detailed route database, copied with its
stamps into a fresh clone, so that ``make signoff NUM_CORES=6`` redoes the ECO
and every stage after it.

* At ``946ccba`` the ECO first makes a lagging gate LVT with the buffers
  below it, which keeps the gate's own clock pin where it was, and moves only
  the gates that still lag. It made 75 cells LVT and still moved 34 gates.
  Its setup repair ended at -28.3 ps on its estimate, against -42.6 ps in the
  run, and the ECO read -38.04 ps after its route and -46.21 ps after the
  swaps. It was stopped there.
* At ``5eef186`` a gate that still lags moves no further than its enable's
  setup slack allows, and stays where that slack is 5 ps or less. The ECO
  made the same 75 cells LVT, moved 32 gates, each no further than its
  enable allowed, and held 6 in the
  last round. Setup repair ended at -7.6 ps on its estimate, the ECO read
  -53.44 ps after its route, and the swaps took that to -26.13 ps.

The shortcut step of the second trial stopped in its detailed route with
``DRT-1231`` (a pin without an access point), after about 9 minutes. Neither
trial reached sign-off, and the second stopped on a fault that the shortcut
step does not handle, so the flow went back to the order of release 1.2 at
``431f602``, until the mended ECO below.

The ECO mended
--------------

The paths of the run at e8b4171 and of the trials showed three causes, and
the flow now deals with each.

* A gate's move earlier spends the setup of its enable and of its registers'
  data pins one for one, and the ECO's estimate of those paths, over global
  routes, read 15 to 25 ps better than the extraction after its route. The
  ECO now makes every gate whose enable comes from the pins LVT (enable setup
  at SS 46 ps against 60 ps), speeds up lagging gates with the buffers below
  them before any move, and moves a gate no further than the setup slack of
  its enable and its registers allows, less a route margin of 15 ps. Only the
  port skew bar overrides that, since no gate may stay more than 30 ps behind
  the mean at either corner, and such a gate takes the nearest ungated net
  that is early enough. A gate that then lands within 5 ps of the mean or
  ahead of it at both corners while its enable or registers lack setup gets
  a delay buffer in front of its clock pin. At ``6ffc1c8``, before the delay
  buffers, a one-register gate moved from 66 ps behind the mean to 13 ps
  ahead, and its enable from ``map_valid`` read -53.7 ps after the route.
* The enables of the west channel's map write gates take ``map_row[1]`` and
  ``map_valid`` from the north edge over the SRAM block, through an input
  buffer and up to five more cells, whose delay no wire-free LVT swap could
  shorten further. The second swap pass goes on to SLVT on a setup path where
  no LVT swap helps. On the patch stage's database of the run at e8b4171 it
  took setup from -47.44 to -8.48 ps with seven SLVT cells.
* The patch stages could stop on a fault that they did not handle: the
  shortcut step on ``DRT-1231`` at ``5eef186``, and the repair step on
  ``RSZ-0074`` (a net whose global route reached 18 of its 19 pins) at
  ``6ffc1c8``. A step that meets ``DRT-1231`` now writes the net of the pin
  and runs again with that net's wires destroyed too, and a repair that meets
  ``RSZ-0074`` runs again with changed nets estimated from placement. On the
  database of ``6ffc1c8`` the repair step then went on and read -40.27 ps
  after its repair.

One change was tried and taken back. The repair step at ``fb36c04`` left
setup to the second swap pass, because at ``52e9aad`` its setup repair had
taken the step from -29.29 to -53.61 ps after its route. On the same shortcut
database the second swap pass then ended at -7.25 ps without the setup repair
and at +3.01 ps with it, so the setup repair stays.

The runs of the mended ECO, from the detailed route of the run at e8b4171
(every stage before the ECO repeats exactly at 6 threads, and each of these
runs read -74.57 ps before its ECO, as that run did):

=============  ==================  ================  =============  ==============================
Commit         ECO, after route    After the swaps   Final swaps    Result
=============  ==================  ================  =============  ==============================
``2965f12``    not read            \-                \-             stopped, two gates held 66 and
                                                                    78 ps behind the mean
``6ffc1c8``    -45.62              -53.73            \-             repair step stopped on
                                                                    ``RSZ-0074``
``52e9aad``    -22.08              -20.40            -14.51         setup miss, sign-off of a copy
                                                                    read 26 other checks passed
``fb36c04``    -44.54              -19.74            -7.25          repair step without setup
                                                                    repair, stopped
``afaf23e``    -44.54              -19.74            +3.01          the release database
=============  ==================  ================  =============  ==============================

The run at afaf23e
------------------

The database of release 1.3 was built in two folders. One ``make signoff
NUM_CORES=6`` in an empty build folder of a fresh clone at ``403b1e6`` ran
the stages up to the detailed route, and its make was stopped in the ECO
stage and started again at ``fb36c04``, whose changes touch only the ECO
and patch scripts, which no earlier stage reads. It ran the ECO, the swaps
and the shortcut step (``d04b406`` changed only the fill script in the
meantime). Its build folder up to the shortcut step was then copied into a
clone at the content of ``afaf23e``, whose patch script differs from
``fb36c04``'s only in the repair step. The content stamp of the patch stages
was written again for that script by hand, since the shortcut step had run
the same code, and ``make signoff NUM_CORES=6`` ran the repair step and every
stage after it. Every stage's content stamp in that folder now matches
``afaf23e``, so ``make`` there at ``afaf23e`` redoes nothing. A later run
from an empty folder with the same flow gave the same database (see *The
run from an empty folder at 7823091*).

The flow's own readings, setup at SS and hold at FF in ps:

================================  =========  =========
Stage                             Setup      Hold
================================  =========  =========
Tree stage                        -22.55     +5.92
Global route, after repair        -118.51    -32.15
ECO, before                       -74.57     -57.60
ECO, after its route              -44.54     +1.72
Threshold voltage swaps           -19.74     +4.35
Shortcut step                     -56.74     -51.70
Repair step, after its route      -28.56     +3.26
Second swap pass, LVT and SLVT    +3.01      +3.26
Leakage recovery                  +3.06      +3.26
Sign-off, ``func``                +3.2       +3.3      
================================  =========  =========

The ECO made 83 cells LVT, moved 31 port register gates, held 16 by the
setup of their enables or registers, and put 12 delay buffers in front of
gates. The shortcut step put four buffers beside the loads of detours of 66
to 182 um, among them ``map_row[1]``'s route to the west channel's map write
gate enables, and the repair step bought back what the new routes cost. The
second swap pass made nine cells SLVT, all on the paths from ``map_row[1]``
to the enables of the west channel's map write gates:

=============================================================  ===========================
Cell                                                           Master
=============================================================  ===========================
``input7021``, input buffer of ``map_row[1]``                  ``BUFx16f_ASAP7_75t_SL``
``rebuffer11107``, ``rebuffer9936``, ``rebuffer9938``,         ``BUFx12f_ASAP7_75t_SL``
``place7007``
``_50234_``                                                    ``INVx8_ASAP7_75t_SL``
``u_enable.u_cell`` of channel 0, register 1 tower 0 and       ``AND3x1_ASAP7_75t_SL``
register 0 towers 0 and 7
=============================================================  ===========================

Sign-off passed every check of the run on its database. Its verdict there
read ``SIGNOFF FAIL`` on one item alone, the pending row of the setup miss,
which it asked to remove, since nothing failed under it any more
(``fail pending/setup/func/SS: nothing fails under the pending row``). The
row was removed at ``eee7ae4``. Sign-off and the own scripts on the database:

==========================================  ===================  ==================
Item                                        Release 1.3          Bar
==========================================  ===================  ==================
Setup WNS, ``func`` SS / TT / FF            +3.2 / +105.3 /      >= 0
                                            +153.7 ps
Worst setup path at SS                      ``map_row[1]`` to    \-
                                            the enable of the
                                            map write gate of
                                            channel 0, register
                                            0, tower 1
Hold WNS, ``func`` FF / SS / TT             +3.3 / +16.0 /       >= 0
                                            +11.2 ps
Port skew, ``func`` SS / TT / FF            39.6 / 35.0 /        <= 49.9 ps
                                            38.6 ps
Clock slew at TT                            48.4 ps              <= 60 ps
Worst slew, SS                              317.1 ps             <= 320 ps
Static IR drop, worst rail                  2.38% (VSS)          <= 3%
DRC                                         0                    0
Cell area                                   8,810.9 um2          \-
Placed cells                                59,219               \-
Four-state reset run                        pass                 \-
Scan shift, 9 chains, 9,841 flops           pass                 \-
Flops behind clock gates                    99.77%               >= 90%
Hold buffers, share of cell area            2.66%                < 8%
SLVT cells                                  0.02% (9 cells)      <= 32%
Empty crossings / full load                 14.97%               <= 15%
Mean pileup / full load                     40.49%               <= 45%
==========================================  ===================  ==================

Standard-cell power at SS with the run's extracted parasitics was 11.660 mW
at full load, 4.721 mW at mean pileup and 1.745 mW in empty crossings
(``scripts/power.py``). The nine SLVT cells and the LVT map write gates cost
the empty crossing ratio 0.19 points against the run at e8b4171, and it now
stands 0.03 points inside its bar. The worst slew at SS is on a port buffer
of the map bus, 2.9 ps inside its bar.

Stage times at 6 threads, from the logs: global placement 5.4 min, tree 8.0,
repair after the tree 3.2, global route 14.4, detailed route 28.4, ECO 38.2,
swaps 1.6, shortcut step 17.3, repair step 17.9, second swap pass 2.6,
leakage recovery 3.9, fill and final database 0.8 min, the ECO and the patch
steps each peaking at about 14 GB.

.. image:: release_1_3_layout.png
   :width: 400
   :alt: Routed layout of the release 1.3 database

Views, power reports and the release run
----------------------------------------

From the database, in its clone: ``make views VIEWS_THREADS=4`` (about 8
minutes; both abstract checks passed, the covered abstract failing on the
reserved tracks alone, and both timing model comparisons passed 36 of 36
items), ``make power-reports NUM_CORES=3`` (``POWER PASS``, the same figures
as the run's own power script), and, with the pending row removed and the
run's ``runs/signoff.csv`` beside it, ``signoff run signoff/tau_slice.toml
--release -j 6 --out build/signoff/release``, which read, in about 25
minutes::

    SIGNOFF PASS tau_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

with its ``record`` check comparing 17 of 17 figures with
``runs/signoff.csv``. The ``lock`` check had nothing to compare in that
clone, and ``signoff lock`` passes in the repository. No stage was rebuilt
by ``make views`` or ``make power-reports``, so every stage's content stamp
in the folder matched the flow of ``afaf23e``. The three ran side by side.

The run from an empty folder at 7823091
---------------------------------------

One ``make signoff NUM_CORES=6`` in an empty build folder of a fresh clone at
``7823091``, whose flow, constraints, RTL and scripts equal ``afaf23e``'s
(the commits between change only documents, records and ``signoff/pending``),
ran every stage in one make: 145 minutes to the GDS and 170 to the end of
the project's own scripts, with a peak of 14.4 GB in one stage. Neither
patch step met ``DRT-1231`` or ``RSZ-0074``. Its results were compared with
the release database's folder:

* The databases of the floorplan, taps, grid, scan, both placement stages
  and the three tree stages are equal byte for byte (MD5), the tree stage's
  repair among them (``4_1_cts.odb``, ``578ad8fe`` in both).
* From global route on, the ``.odb`` files differ by a few hundred bytes
  (the detailed route's 102,983,639 against 102,983,351), while the DEFs
  written from the detailed route and from the first swap stage are equal
  byte for byte, and so are the stage logs with their times left out.
* ``final.def`` and ``final.v`` are equal byte for byte. ``final.gds`` differs
  only in the date fields of its library and structure headers: read record
  by record with those fields left out, the two are equal.
* Its sign-off run (``signoff run --record``, within ``make signoff``) read
  ``SIGNOFF PASS tau_slice: 27 passed``, with ``record`` and ``lock`` not
  applicable, and the figures of its report equal the release run's (setup
  +3.235 ps, hold +3.262 ps, cell area 8,810.9 um2). The ``runs/signoff.csv``
  that it wrote equals the committed one byte for byte. The four-state run,
  scan shift, netlist shares, workload power and clock report passed.
* ``make views VIEWS_THREADS=4`` in the same clone passed both abstract
  checks and both timing model comparisons (36 of 36 items each), and gave
  views equal byte for byte to the release's, but for the GDS's date fields
  and the ``*DATE`` line of the two SPEF files.
* ``make power-reports`` in the same clone read ``POWER PASS``, with a power
  report that equals the release's but for its paths (empty / full 14.97%,
  mean pileup / full 40.49%).
* Last, ``signoff run signoff/tau_slice.toml --release -j 6 --out
  build/signoff/release`` in the same clone, with the ``runs/signoff.csv``
  that the run wrote beside it, read, in 18 minutes::

      SIGNOFF PASS tau_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  with its ``record`` check comparing 17 of 17 figures, and the figures of
  its report equal to the release run's.
* The run's layout picture, ``final_layout.png``, equals the release's
  (``release_1_3_layout.png``) byte for byte.

So the release database is rebuilt from an empty folder by one ``make
signoff NUM_CORES=6`` at the flow of ``afaf23e``. Run record *Fourth closure
run* found that the tree stage's repair can take one of two branches from
identical inputs; this run took the release database's branch, and one run
does not show that every run will.

What stays open
---------------

* The tree stage's repair can take one of two branches from identical
  inputs (run record *Fourth closure run*). The run from an empty folder at
  ``7823091`` took the release database's branch; another run may not, and
  with margins of about 3 ps the other branch's result is not known.
* The margins are thin: setup +3.2 ps, hold +3.3 ps, empty crossings 0.03
  points inside 15% and the worst slew 2.9 ps inside its bar. The nine SLVT
  cells are the last resort on the ``map_row[1]`` paths, and each leaks about
  six times its LVT flavour at SS.
* The result after the ECO's route still swings with small changes to the
  ECO: -22.08 ps at ``52e9aad`` and -44.54 ps at ``fb36c04`` on the same
  detailed route. The ECO decides on estimates over global routes that read
  15 to 25 ps better than the extraction after its route on the map paths.
* The comment at the head of ``flow/eco_patch.tcl`` lists the repair step's
  slew and hold repairs and leaves out its setup repair, which the step runs.
  It was left as built, because a change to the script would redo the patch
  stages of the release database.
* The open items of run record *Release 1.2* stand.
