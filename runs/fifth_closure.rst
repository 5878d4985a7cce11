Fifth closure run: one make signoff from an empty folder at one commit
======================================================================

``make signoff NUM_CORES=8`` in a fresh clone at ``2870401`` (whose flow,
constraints and scripts equal ``21ea50a``'s; the commits between change only
records, the README and the text of own rows in ``signoff/pending``), with an
empty build folder, on a newly installed machine (Debian 13.6, 15 cores,
OpenROAD 26Q2, Yosys 0.69). It started at 10:38 UTC and ended at 13:49 UTC:
3 h 11 min wall clock (``/usr/bin/time``), with status 2 from the power
script alone. For its first 22 minutes a CI run (``.ci/run`` with
``NUM_CORES=3``) shared the machine, and during its detailed route one
2-thread probe of the repair stage (below).

The sign-off command's last line::

    SIGNOFF PASS tau_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Databases
---------

==========================  ==================  ==================
Database                    Third closure run   This run
==========================  ==================  ==================
``4_1_tree.odb``            a0b974e2            a0b974e2
``4_1_cts.odb``             cbb8e408            cbb8e408
``5_1_global_route.odb``    43218a01            8a3d5412
``5_2_detail_route.odb``    7abc4849            0d46b1cf
==========================  ==================  ==================

The repair after the tree took the third closure run's branch. The global
route database differs by checksum from the third closure run's, but its log
gives the same figures (setup -37.35 ps, hold -1.17 ps, 134 hold buffers);
what differs in the file was not found. The final figures equal the third
closure run's signed-off database (setup +6.97 ps, hold +2.29 ps, cell area
8,851 um2, ``runs/signoff.csv``).

Sign-off and own scripts
------------------------

``runs/signoff.csv`` is this run's ``--record`` output.

==================================  ======================  =========
Item                                Measured                Result
==================================  ======================  =========
Sign-off command                    28 passed               PASS
Setup, worst (``func`` SS)          +6.97 ps                pass
Hold, worst (FF)                    +2.29 ps                pass
Four-state reset run                no unknown              PASS
Scan shift, 9 chains                9,818 flops             PASS
Flops behind clock gates            99.86%                  pass
Hold buffers, share of cell area    1.77%                   pass
Power, empty / full                 31.80% (bar 15%)        FAIL
Power, pileup / full                48.48% (bar 45%)        FAIL
==================================  ======================  =========

Standard-cell power (mW, ``scripts/power.py`` at SS on the sign-off run's
parasitics): full load 13.009, pileup 6.306, empty 4.137, of which the clock
network 5.570, 3.797 and 3.399. The power ratios stay open in
``signoff/pending``.

Stage times
-----------

From each stage's log (``Elapsed``), 8 threads:

================================  ==========
Stage                             Time
================================  ==========
Synthesis                         about 3 min
Floorplan, taps, grid, scan       1.0 min
Global placement                  10.5 min
Detailed placement                1.3 min
Clock tree and tuning             5.2 min
Repair after the tree             5.0 min
Global route with repair          27.2 min
Detailed route                    48.3 min
ECO                               53.5 min
Threshold voltage swaps           2.4 min
Fill, final database, GDS         about 1.5 min
Sign-off run (``-j 8``)           23.2 min
Own scripts                       about 9 min
Total (wall clock)                191 min
================================  ==========

``make signoff`` from an empty folder ends under four hours on 8 threads on
this machine.

The repair stage's branch
-------------------------

On this run's ``4_1_tree.odb``, the repair stage with its detailed placement
cut off wrote a database equal to the one of the earlier probes (MD5
3e542ef8). ``detailed_placement`` and ``optimize_mirroring`` run on it in a
fresh session (1 thread), three times, gave cbb8e408 each time, the database
that this run's stage gave. So splitting the stage in two sessions at that
point is one way to a single branch; it was not made part of the flow, and
no build was run with it.

CI on this machine
------------------

A fresh clone at ``2870401`` ran ``.ci/run`` with an empty HOME and
``NUM_CORES=3``: ``1 passed, 0 failed``, 21.6 minutes, beside this run.

Weaknesses found and left
-------------------------

* Which branch the repair after the tree takes still changes from run to
  run; this run took the one that the third closure run took.
* The global route database differs from the third closure run's by
  checksum with equal logged figures; the cause was not found.
* The power ratios fail (see ``signoff/pending``).
