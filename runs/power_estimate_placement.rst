Power estimate at placement, LANES 9
====================================

This run measured the standard-cell power of the three workloads on the placed
``LANES`` = 9 trial (``3_2_detail_place.odb`` of the flow's second synthesis,
RTL of commit ``acc7e05``) with ``scripts/power.py``. The bench ran
``test=workload``, ``test=pileup`` and ``test=empty`` on the written netlist in
Verilator, and OpenSTA read the activity at SS (0.63 V, 100 C) with
parasitics estimated from placement and ideal clocks. All three runs printed
BENCH PASS on the netlist. It answers review finding 7.

Before the fix
--------------

.. code-block:: text

   Workload    Internal  Switching   Leakage     Total     Clock
   workload       4.811      3.073     0.137     8.022     0.711
   pileup         1.748      1.099     0.154     3.001     0.298
   empty          0.998      0.526     0.170     1.693     0.161

   Ratio                       Measured  Bar     Result
   Empty crossings / full        21.10%  <= 15%  FAIL
   Mean pileup / full            37.41%  <= 45%  pass

The instance report put 0.83 mW of the empty figure, about half, in the
fan-out of the track store's read select: the read pair counter and the bank
select stepped through every crossing, tracks or not, and switched about 1,100
read mux cells and their buffers over stale entries. The map write path, whose
per-SRAM write data registers load on every map word, took another 0.43 mW.

Fix
---

The read side now starts only when the crossing's bank holds a track, so the
select keeps its value through empty crossings (commit ``535a761``). The bench,
coverage and mutant checks pass on the changed RTL.

After the fix
-------------

The same script on the placement of the changed RTL (commit ``5481a24``,
``make place`` in a fresh clone, placed WNS +0.4 ps with ideal clocks after
repair):

.. code-block:: text

   Workload    Internal  Switching   Leakage     Total     Clock
   workload       4.668      2.895     0.133     7.696     0.711
   pileup         1.546      0.927     0.148     2.621     0.299
   empty          0.505      0.161     0.165     0.831     0.161

   Ratio                       Measured  Bar     Result
   Empty crossings / full        10.80%  <= 15%  pass
   Mean pileup / full            34.06%  <= 45%  pass

The cone lanes' share of the empty figure fell from 0.699 to 0.080 mW. The
neutral gather now takes 0.599 mW of the 0.831 mW, nearly all of it the map
write path, which runs in empty crossings by design since the calorimeter
still sends maps.

Shares
------

``scripts/netlist_shares.py`` on the placement after the fix:

==================================  =========  =======
Target                              Measured   Bar
==================================  =========  =======
Flops behind clock gates            99.88%     >= 90%
SLVT cells                          0.00%      <= 32%
Hold buffers, share of cell area    0.00%      < 8%
==================================  =========  =======

The 13 ungated flops are the reset synchronizers, the settings handshake and
crossing control's start logic. No hold buffer exists before the clock tree,
so the last share is only a baseline.

What was not measured
---------------------

The SRAM outputs and the cells that only they drive (3% of the pins) get no
activity, because OpenSTA does not carry activity through the SRAM's Liberty
view, so their internal power is missing. Clocks are ideal and parasitics are
estimated, so the clock tree's own power is not in these figures.
