Clock tree on the frozen RTL, and the pin registers' gates
==========================================================

Two runs of the tree stage on the frozen RTL (commit ``2056ce3``: the track
input's pin registers on the free clock) and its fixed outline, from the same
placement, on 8 threads. Both build the ``clk`` tree from
``BUFx12f_ASAP7_75t_L`` and stitch the scan chains again by leaf clock net once
the tree is built. The second also moves the clock input of each gate in front
of a ``trk_`` or ``map_`` pin register (see `Pin register gates`_). A global
route of each run's database followed, one as the flow's stage and one as a
probe. Every slack uses estimated parasitics and the SRAM's typical-only view
with a 10% derate, so every figure is an estimate.

Result
------

Stitching the chains by leaf clock net took the scan input hold misses away:
hold repair closed hold in both runs with 2,531 and 2,345 buffers (1.8% and
1.5% of area in the repair's own count), against 9,632 for the RVT tree with
location chains in `Clock tree with LVT buffers`_. The track input's unit gate
no longer misses: its enable now comes from registers only.

Setup did not close. The first run's repair reached +0.3 ps, but legalizing
the hold buffers left -32.0 ps, and its ``func`` report read -40.9 ps, all of it
from the ``map_word`` and ``map_row`` pins into the map input register, whose
paths carried up to ten hold buffers each. Its global route needed 17 extra
iterations to clear overflow and then read -379.8 ps before repair, and the
stage stopped when detailed placement could not legalize a repair buffer
(DPL-0036). The second run moved the pin registers' gates earlier, which cut
those paths' hold buffers, but brought the ``map_valid`` pin's own gate
enable to -99.9 ps. Its global route needed no extra iteration and read
-130.7 ps before repair. The flow goes on with the second run.

==================================  ====================  ====================
Item                                Leaf chains           Leaf chains and
                                                          moved pin gates
==================================  ====================  ====================
Mean register arrival, fast / slow  299.0 / 587.0 ps      299.0 / 587.0 ps
Setup skew on ``clk``               510.1 ps              519.6 ps
WNS, TNS before repair              -204.6, -15,536       -214.1, -14,525
Hold WNS, TNS before repair         -205.6, -59,665       -218.7, -65,314
Setup repair, final WNS             +0.3                  -118.9
Hold buffers inserted               2,531                 2,345
End of stage, WNS and TNS           -32.0, -86            -114.4, -4,049
End of stage, hold WNS              +7.4                  +5.2
Global route, WNS before repair     -379.8                -130.7
Global route, hold WNS              -55.8                 -15.2
Global route extra iterations       17                    0
==================================  ====================  ====================

Slack is in ps, setup at the slow corner and hold at the fast corner, in the
stage's own session with the scan ports freed.

Pin register gates
------------------

A ``trk_`` or ``map_`` pin may change at the mean register arrival, since its
minimum input delay is 0, so its register must be clocked ahead of that mean at
the fast corner by its hold time and the margins. In the first run the map
input register's gate clocked its 272 registers 34 ps after the mean at the
fast corner, and hold repair put ten ``BUFx2`` on a pin's path (about 120 ps at
the fast corner, 350 ps at the slow one)::

    map_word[31] (input)   u_neutral_gather.gen_bank[0].u_map_channel.write_data[31]$_DFFE_PP_/D   -40.86
        1522.4   data arrival time  (ten hold buffers after the pin)

The second run moves the clock input of each of the ten gates in front of pin
registers to the ungated tree net that clocks those registers 40 ps ahead of
the mean at the fast corner. The tool's own lines::

    Pin register gate _93556_     272 registers,   42.1 ps ahead of the mean at the fast corner
    Pin register gate _93654_      67 registers,   41.3 ps ahead of the mean at the fast corner
    Pin register gate _93863_      12 registers,   30.9 ps ahead of the mean at the fast corner

The map input register's gate now takes its clock 404 ps ahead of the mean at
the slow corner, because 272 registers lie below it, and its enable comes
straight from the ``map_valid`` pin with 27 fF on it, a 118 ps slew at the gate
and 91 ps of the gate's own setup time::

    map_valid (in)             72.3  1150.8
    _93556_/CLK                      1142.1   (174.1 clock network delay)
    library setup time        -91.2  1051.0
                                     -99.9   slack (VIOLATED)

The other misses at the end of the second run are lane sums into the output
sorter (-109 ps), whose carry chains took hold buffers from repair.

What follows
------------

Both runs show the cause named in `Clock tree at LANES 9`_: nested gates give
the tree 587 ps of mean insertion at the slow corner, and ungated registers
are reached through chains of up to 28 delay buffers, so a hold fix at the fast
corner costs about three times its delay at the slow one. The map input
register's gate wants splitting into gates of a few dozen registers each, with
its enable buffered away from the pin's other loads. The flow goes on to
routing with the second run's database, so that the first routed database and
the full sign-off run show every remaining miss.

.. _Clock tree with LVT buffers: clock_tree_lvt.rst
.. _Clock tree at LANES 9: clock_tree.rst
