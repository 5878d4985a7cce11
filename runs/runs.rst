Runs
====

Each run that decided something has a record of its own. Slack is in ps at the
slow corner (setup) and the fast corner (hold) in ``func``, with ideal clocks
until a clock tree exists. Area is the standard-cell area with taps, without the
SRAMs' 12,449 um2. Figures that involve the SRAM rest on its typical-only view
and are estimates.

==================  =====================  ======  =======  ======  ========  =====  ==========
Run                 Stage reached          WNS     TNS      Hold    Overflow  DRC    Area (um2)
==================  =====================  ======  =======  ======  ========  =====  ==========
`Trial synthesis`_  synthesis, LANES 8     \-      \-       \-      \-        \-     6,928
`Trial synthesis`_  synthesis, LANES 9     \-      \-       \-      \-        \-     7,521
`Trial floorplan`_  global route, LANES 8  -33.7   -3,775   -32.2   0         \-     8,004
`Clock tree`_       clock tree, LANES 9    -127.2  -6,071   -194.5  \-        \-     9,799
`Clock tree, LVT`_  clock tree, LANES 9    -24.5   -780     -87.6   \-        \-     9,702
`Power estimate`_   placement, LANES 9     +0.4    0        \-      \-        \-     8,535
==================  =====================  ======  =======  ======  ========  =====  ==========

.. _Trial synthesis: trial_synthesis.rst
.. _Trial floorplan: trial_floorplan.rst
.. _Clock tree: clock_tree.rst
.. _Clock tree, LVT: clock_tree_lvt.rst
.. _Power estimate: power_estimate_placement.rst
