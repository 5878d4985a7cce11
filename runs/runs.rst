Runs
====

Each run that decided something has a record of its own. Slack is in ps at the
slow corner (setup) and the fast corner (hold) in ``func``, with ideal clocks
until a clock tree exists. Area is the standard-cell area with taps, without the
SRAMs' 12,449 um2. Figures that involve the SRAM rest on its typical-only view
and are estimates.

====================  =====================  ======  =======  ======  ========  =====  ==========
Run                   Stage reached          WNS     TNS      Hold    Overflow  DRC    Area (um2)
====================  =====================  ======  =======  ======  ========  =====  ==========
`Trial synthesis`_    synthesis, LANES 8     \-      \-       \-      \-        \-     6,928
`Trial synthesis`_    synthesis, LANES 9     \-      \-       \-      \-        \-     7,521
`Trial floorplan`_    global route, LANES 8  -33.7   -3,775   -32.2   0         \-     8,004
`Clock tree`_         clock tree, LANES 9    -127.2  -6,071   -194.5  \-        \-     9,799
`Clock tree, LVT`_    clock tree, LANES 9    -24.5   -780     -87.6   \-        \-     9,702
`Power estimate`_     placement, LANES 9     +0.4    0        \-      \-        \-     8,535
`Frozen RTL tree`_    clock tree, leaf scan  -32.0   -86      +7.4    \-        \-     \-
`Frozen RTL tree`_    clock tree, pin gates  -114.4  -4,049   +5.2    \-        \-     \-
`First route`_        global route           -310.1  -2,432   -17.2   0         \-     \-
`First route`_        sign-off, final        -235.7  -2,342   -9.7    0         4      9,479
`One-level gating`_   clock tree, repaired   +1.4    0        +7.6    \-        \-     8,797
`Closure`_            clock tree, no         -100.5  -5,190   -10.8   \-        \-     \-
                      balancing (trial)
`Closure`_            global route           -63.9   -1,197   -23.6   0         \-     \-
`Closure`_            sign-off, routed,      -17.9   -42      -45.8   0         0      8,827
                      ECO passed through
`Second closure`_     global route           -11.2   -161     +8.6    0         \-     \-
`Second closure`_     ECO with a full        -122.5  -2,523   -34.6   0         0      \-
                      reroute (not taken)
`Second closure`_     sign-off, routed,      -22.4   -90      +0.8    0         0      8,818
                      ECO passed through
`Third closure`_      global route           -37.4   -491     -1.2    0         \-     \-
`Third closure`_      ECO over kept global   -0.4    -0.4     -0.5    0         0      \-
                      routes
`Third closure`_      sign-off, ECO and      +7.0    0        +2.3    0         0      8,851
                      swaps, SIGNOFF PASS
`Fourth closure`_     ECO over kept global   -4.2    -14      -3.9    0         0      \-
                      routes, ``9a9fcb0``
`Fourth closure`_     sign-off at            +3.7    0        +0.4    0         0      8,844
                      ``9a9fcb0``, FAIL
                      (2 slew pins)
`Fourth closure`_     sign-off at            +3.7    0        +0.4    0         0      8,844
                      ``21ea50a``, slew
                      swap, SIGNOFF PASS
`Fifth closure`_      make signoff from      +7.0    0        +2.3    0         0      8,851
                      empty, ``2870401``,
                      SIGNOFF PASS
`Release 1.0.1`_      make signoff from      +7.0    0        +2.3    0         0      8,851
                      empty, ``93cc5c3``,
                      SIGNOFF PASS
`Unit gates, tree`_   clock tree, repaired,  -34.1   -119     +8.0    \-        \-     8,810
                      unit gates at the
                      root (draft)
`Unit gates, tree`_   clock tree, reset      -24.2   -47      +8.9    \-        \-     \-
                      copy on the branch
`Branch sizing`_      detailed route,        -61.3   -776     -67.2   \-        \-     \-
                      first attempt at
                      ``78ebf16``, ECO
                      stopped (GRT-0013)
`Branch sizing`_      clock tree, second     -16.9   -40      +8.8    \-        \-     \-
                      attempt, ``2cf0cb2``
`Branch sizing`_      detailed route,        -148.1  -1,567   -3.4    \-        \-     \-
                      second attempt, ECO
                      stopped (GRT-0228)
`Unit gates, third`_  clock tree,            -27.5   -446     +7.8    \-        \-     8,698
                      ``586f1ee``
`Unit gates, third`_  sign-off at            -59.0   -1,171   +9.5    0         0      8,745
                      ``586f1ee``, FAIL
                      (setup, shift
                      output hold -70.4)
`Unit gates, third`_  global route,          -16.4   -59      +9.7    0         \-     \-
                      enable cells and
                      gate clocks split,
                      ``cbdc3cf``
`Unit gates, third`_  clock tree, split      +3.0    0        +7.9    \-        \-     \-
                      before the tuning
                      (``3f4f578``)
`Unit gates, third`_  sign-off at            -1.3    -1       -8.2    0         0      8,735
                      ``18846c7``, centred
                      control pins, FAIL
`Release 1.1`_        sign-off, patch        +8.2    0        +7.3    0         0      8,735
                      stages on
                      ``18846c7``'s
                      database, SIGNOFF
                      PASS
`Release 1.1`_        make signoff from      +8.2    0        +7.3    0         0      8,735
                      empty, ``1b4b2cc``,
                      SIGNOFF PASS
`Release 1.2`_        clock tree, RVT (t8)   -4.1    -5       +4.7    \-        \-     \-
`Release 1.2`_        make signoff from      +7.7    0        +2.1    0         0      8,751
                      empty, ``9721eaa``,
                      FAIL (port skew)
`Release 1.2`_        ``b29ae51`` from       +8.5    0        +5.7    0         0      8,752
                      empty, stopped at
                      fill; ``e56c5be`` on
                      its folder, FAIL
                      (slew)
`Release 1.2`_        make signoff from      +3.3    0        +7.6    0         0      8,799
                      empty, ``498d5da``,
                      SIGNOFF PASS
`Release 1.3`_        make signoff from      -47.1   -142     +6.5    0         0      8,807
                      empty, ``e8b4171``,
                      FAIL (setup)
`Release 1.3`_        ECO trial at           -46.2   \-       +3.2    \-        \-     \-
                      ``946ccba``, after
                      the swaps, stopped
`Release 1.3`_        ECO trial at           -26.1   \-       +4.7    \-        \-     \-
                      ``5eef186``, after
                      the swaps, stopped
                      on DRT-1231
`Release 1.3`_        mended ECO at          -14.5   \-       +5.1    \-        \-     \-
                      ``52e9aad``, after
                      the SLVT swaps
`Release 1.3`_        mended ECO at          -7.3    \-       +3.3    \-        \-     \-
                      ``fb36c04``, no setup
                      repair after the
                      shortcut step
`Release 1.3`_        sign-off, flow of      +3.2    0        +3.3    0         0      8,811
                      ``afaf23e``,
                      SIGNOFF PASS at
                      release
`Release 1.3`_        make signoff from      +3.2    0        +3.3    0         0      8,811
                      empty, ``7823091``
                      (flow of
                      ``afaf23e``), same
                      final DEF, SIGNOFF
                      PASS
====================  =====================  ======  =======  ======  ========  =====  ==========

.. _Trial synthesis: trial_synthesis.rst
.. _Trial floorplan: trial_floorplan.rst
.. _Clock tree: clock_tree.rst
.. _Clock tree, LVT: clock_tree_lvt.rst
.. _Power estimate: power_estimate_placement.rst
.. _Frozen RTL tree: clock_tree_port_registers.rst
.. _First route: first_route.rst
.. _One-level gating: one_level_gating.rst
.. _Unit gates, tree: unit_gating_tree.rst
.. _Branch sizing: always_branch_tree.rst
.. _Unit gates, third: unit_gates_third.rst
.. _Closure: closure.rst
.. _Second closure: second_closure.rst
.. _Third closure: third_closure.rst
.. _Fourth closure: fourth_closure.rst
.. _Fifth closure: fifth_closure.rst
.. _Release 1.0.1: release_1_0_1.rst
.. _Release 1.1: release_1_1.rst
.. _Release 1.2: release_1_2.rst
.. _Release 1.3: release_1_3.rst

Stage times of the closure run
------------------------------

``make signoff NUM_CORES=8`` from an empty build folder (run record
`Closure`_), from each stage's log:

============================  ===========
Stage                         Time
============================  ===========
Synthesis                     2.6 min
Floorplan, taps, grid, scan   1.0 min
Global placement              12.0 min
Detailed placement            1.6 min
Clock tree and tuning         6.7 min
Repair after the tree         6.3 min
Global route with repair      21.7 min
Detailed route                47.5 min
ECO, passed through           1.7 min
Fill, final database, GDS     1.5 min
Sign-off run (``-j 8``)       29.2 min
Own scripts                   11.7 min
Total                         143 min
============================  ===========

Stage times of the second closure run
-------------------------------------

``make`` to detailed route, then ``make signoff NUM_CORES=8`` with the ECO in
its default mode and ``make signoff NUM_CORES=8 ECO_REPAIR=0`` (run record
`Second closure`_), from each stage's log; other runs of 6 and 8 threads
shared the machine up to the ECO:

============================  ===========
Stage                         Time
============================  ===========
Synthesis, floorplan, taps    kept from the closure run
Grid and scan                 0.6 min
Global placement              14.3 min
Detailed placement            1.5 min
Clock tree and tuning         6.8 min
Repair after the tree         5.5 min
Global route with repair      38.4 min
Detailed route                62.7 min
ECO, ``ECO_REPAIR=2``         69.3 min (result not taken)
ECO passed through, fill,     2.8 min
final database, GDS
Sign-off run (``-j 8``)       26.9 min
Own scripts                   9.9 min
Total                         about 239 min from the grid on, 69 of them the ECO not taken
============================  ===========


Stage times of the third closure run
------------------------------------

A fresh clone built to detailed route with ``make``, then ``make signoff
NUM_CORES=8`` ran twice in it, first from the ECO and then from the
threshold voltage swaps (run record `Third closure`_), from each stage's log;
ECO trials of 6 threads shared the machine up to the ECO:

============================  ===========
Stage                         Time
============================  ===========
Synthesis                     2.8 min
Floorplan, taps, grid, scan   1.2 min
Global placement              15.7 min
Detailed placement            2.0 min
Clock tree and tuning         7.3 min
Repair after the tree         5.6 min
Global route with repair      26.2 min
Detailed route                51.4 min
ECO                           59.8 min
Threshold voltage swaps       1.9 min
Fill, final database, GDS     about 1.5 min
Sign-off run (``-j 8``)       22.9 min
Own scripts                   about 10 min
Total                         about 209 min
============================  ===========

Stage times of the fourth closure run
-------------------------------------

To detailed route from ``make signoff NUM_CORES=8`` in an empty build
folder at ``9a9fcb0``, the ECO from the same database's ``make signoff`` at
``9a9fcb0``, the swaps onward from ``make signoff`` at ``21ea50a`` (run
record `Fourth closure`_), from each stage's log; detailed route and ECO ran
side by side:

============================  ===========
Stage                         Time
============================  ===========
Synthesis                     3.5 min
Floorplan, taps, grid, scan   1.3 min
Global placement              13.4 min
Detailed placement            2.1 min
Clock tree and tuning         8.1 min
Repair after the tree         5.0 min
Global route with repair      36.3 min
Detailed route                74.8 min
ECO                           79.6 min
Threshold voltage swaps       4.1 min
Fill, final database, GDS     about 1.5 min
Sign-off run (``-j 8``)       34.6 min
Own scripts                   13 min
Total                         about 278 min
============================  ===========
