Release 1.0.1: one database for one set of inputs, passed and handed off
========================================================================

``make signoff NUM_CORES=8`` in a fresh clone at ``93cc5c3`` with an empty
build folder, on an otherwise idle machine (Debian 13, 15 cores, OpenROAD
26Q2, Yosys 0.69). It started at 19:46 UTC and ended at 21:16 UTC: 1 h 30
min wall clock (``/usr/bin/time``), with status 2 from the power script
alone. For its first half hour a second global route of the same tree
database ran beside it (below).

The sign-off command's last line::

    SIGNOFF PASS tau_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` written by its ``--record`` equals the committed one,
which the fifth closure run wrote.

.. image:: fifth_closure_layout.png
   :width: 400
   :alt: Routed layout of the release database

The layout picture that this run's final stage wrote is byte for byte the
fifth closure run's, shown above.

The repair stage's branch
-------------------------

The repair that follows the tree legalized its result in the same session,
and from one tree database it gave either of two databases, which differ in
the orientation of five tree delay buffers (run records *Fourth closure run*
and *Fifth closure run*). The database written just before legalization was
the same in every run. The stage is now split there. ``flow/cts_repair.tcl``
repairs and writes ``4_1_repair.odb``, and ``flow/cts_legalize.tcl`` runs
``detailed_placement`` and ``optimize_mirroring`` on it in a session of its
own and writes ``4_1_cts.odb``. The cause is not known beyond that. Mirroring
and legalization read the same database the same way in a fresh session,
while after the repairs their result depended on the session's state.

Both stages were run three times at 8 threads on the tree database
``a0b974e2`` (the build folder of the main checkout, a copy that repeated the
repair, and a copy that repeated the legalization alone), and the release
run made a fourth:

==========================  ==========  ==========  ==========  ==========
Database                    Run 1       Run 2       Run 3       Release
==========================  ==========  ==========  ==========  ==========
``4_1_tree.odb``            a0b974e2    a0b974e2    a0b974e2    a0b974e2
``4_1_repair.odb``          3e542ef8    3e542ef8    (copied)    3e542ef8
``4_1_cts.odb``             cbb8e408    cbb8e408    cbb8e408    cbb8e408
``5_1_global_route.odb``    43218a01    43218a01    43218a01    43218a01
``5_2_detail_route.odb``    \-          \-          \-          7abc4849
==========================  ==========  ==========  ==========  ==========

Checksums are the first eight hex digits of the MD5. The repaired and
legalized databases equal those of the third closure run's branch, which the
fifth closure run also took.

The global route database
-------------------------

The fifth closure run's global route database (8a3d5412) differed from the
third closure run's (43218a01) with equal logged figures. Here the global
route stage ran four times on ``cbb8e408`` at 8 threads, in four folders,
each time beside another 8-thread run, and gave 43218a01 each time.
Detailed routing of it then gave the third closure run's 7abc4849. The file
carries no time stamp or path that changes from run to run, since these runs
and the third closure run, in other folders and on another day, give equal
files. The fifth
closure run's database was lost with its machine, so the two files could not
be compared, and the cause of its difference was not found. That run's
final figures equal the committed ones in every recorded figure, so its
difference did not reach any figure that sign-off measures. It ran on a
different processor (Xeon at 2.0 GHz, against the AMD EPYC here), which is a
possible cause through floating-point library code chosen by processor, but
this was not tested.

Stage times
-----------

From each stage's log (``Elapsed``), 8 threads:

================================  ==========
Stage                             Time
================================  ==========
Synthesis                         1.3 min
Floorplan, taps, grid, scan       0.5 min
Global placement                  5.0 min
Detailed placement                0.8 min
Clock tree and tuning             3.2 min
Repair after the tree             2.4 min
Legalization after the repair     0.8 min
Global route with repair          10.6 min
Detailed route                    20.6 min
ECO                               25.4 min
Threshold voltage swaps           1.2 min
Fill, final database, GDS         0.5 min
Sign-off run (``-j 8``)           12.9 min
Own scripts                       4.8 min
Total (wall clock)                90 min
================================  ==========

Sign-off and own scripts
------------------------

==================================  ======================  =========
Item                                Measured                Result
==================================  ======================  =========
Sign-off command                    28 passed               PASS
Setup, worst (``func`` SS)          +6.97 ps                pass
Hold, worst (FF)                    +2.29 ps                pass
Port skew, ``clk``, ``func`` SS     43.5 ps (bar 49.9)      pass
Clock slew at TT                    50.6 ps (bar 60)        pass
Static IR drop, VDD / VSS           2.10% / 2.39% (bar 3)   pass
Four-state reset run                no unknown              PASS
Scan shift, 9 chains                9,818 flops             PASS
Flops behind clock gates            99.86%                  pass
Hold buffers, share of cell area    1.77%                   pass
Power, empty / full                 31.80% (bar 15%)        FAIL
Power, pileup / full                48.48% (bar 45%)        FAIL
==================================  ======================  =========

The report's ``port_skew_ns`` of 0.057 is the worst item of the ``clocks``
check over both modes. It comes from ``port_skew/shift/SS/clk``, a register
behind a scan port (``u_neutral_gather.cone_table[22]``) 57.0 ps early
against the shift mode's bar of 0.5 ns. In ``func`` the worst is 43.5 ps at
SS, 40.2 ps at TT and 38.1 ps at FF, each a map write register
(``tower_word[25]`` of channel 1, register 0, tower 7) against 49.9 ps. The
clock report gives the same ``func`` figures.

Views, power reports and the release run
----------------------------------------

On the final database of this run, in the same clone:

==========================================  ==========================================
Command                                     Result
==========================================  ==========================================
``make -j 2 views VIEWS_THREADS=4``         every view written, 2.2 min; abstract
                                            check PASS, covered abstract failed on the
                                            reserved tracks alone; timing models 36 of
                                            36 figures within bounds at SS and at FF
``make power-reports NUM_CORES=4``          every report written, 6.7 min; full load
                                            13.009, pileup 6.306, empty 4.137 mW,
                                            the same as the own power script; ratios
                                            fail as listed
The release run (``--release -j 8``)        ``SIGNOFF PASS``, 29 passed (``record``
                                            17 of 17 figures equal to this run's
                                            ``runs/signoff.csv``), 12.8 min
==========================================  ==========================================

Weaknesses found and left
-------------------------

* The cause of the branch after the repair is known only as far as the
  split: legalization in the repair's session. A tool change could bring
  another such branch back, and only the checksums in this record show it.
* The fifth closure run's global route difference stays unexplained.
* The power ratios fail (see ``signoff/pending``).
