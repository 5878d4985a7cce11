Fourth closure run: a swap stage that doesn't crash, and one make signoff from an empty folder
=============================================================================================

The third closure run signed off on a database built in three ``make``
invocations at three commits (run record `Third closure run: an ECO over the
kept global routes, from a fresh clone`_). Its threshold voltage swap stage
had crashed on the second closure run's ECO result. This run mends that stage
and then builds the level with one ``make signoff NUM_CORES=8`` from an empty
build folder in a fresh clone at one commit.

.. _Third closure run\: an ECO over the kept global routes, from a fresh clone: third_closure.rst

The swap stage's crash
----------------------

On the second closure run's ECO result (ECO after: setup -4.20 ps, hold -3.88
ps), ``flow/eco_swap.tcl`` as it signed off made four swaps and then stopped
with signal 11 in ``sta::PathExpanded::expand``, called from ``get_property
$path points`` on the first path that ``find_timing_paths`` returned after the
fourth swap (``place6424``, on a path into an SRAM write data pin). The path
ends that the search keeps across an incremental update after ``swapMaster``
point at tag data that the update freed.

Fix: each master change (kept or taken back) is followed by
``sta::arrivals_invalid``, so the next slack query searches arrivals anew.
With it the same database ran to the end. Its last hold miss then had no
candidate: ``u_output_sorter.candidate[7]`` (SI pin) is clocked 107 ps after
its launching register at FF through the ECO's split buffer beside it, and its
data path is four hold buffers, all RVT already. Hold paths therefore also try
the cell that drives the capturing register's clock pin (to LVT), the
capturing register's other flavour (a different hold time), and the cell that
drives the launching register's clock pin (to RVT). Every trial swap is kept
only under the stage's rules: the endpoint improves, the side's worst slack
gets no worse, the other side's worst slack stays at or above zero or its value
before.

The stage run directly (4 threads) on that database, lines from its log:

.. code-block:: text

   ECO swaps before: setup -4.20 ps, hold -3.88 ps
   ECO swaps: wire10622 BUFx24_ASAP7_75t_R to BUFx24_ASAP7_75t_L, max endpoint u_neutral_gather.gen_bank[2].u_map_sram.u_ram/wd_in[32] -4.20 to +8.63 ps, worst max -2.02 ps, min -3.88 ps
   ECO swaps: place7603 BUFx6f_ASAP7_75t_R to BUFx6f_ASAP7_75t_L, max endpoint gen_lane[8].u_cone_lane.seed_eta_in[1]$_DFFE_PP_/D -2.02 to +5.56 ps, worst max -0.80 ps, min -3.88 ps
   ECO swaps: candidate_pt\[18\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, max endpoint gen_lane[7].u_cone_lane.seed_eta_in[0]$_DFFE_PP_/D -0.80 to +1.43 ps, worst max -0.33 ps, min -3.88 ps
   ECO swaps: place6424 BUFx5_ASAP7_75t_R to BUFx5_ASAP7_75t_L, max endpoint u_neutral_gather.gen_bank[7].u_map_sram.u_ram/wd_in[204] -0.33 to +21.65 ps, worst max +1.43 ps, min -3.88 ps
   ECO swaps: candidate_pt\[22\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, max endpoint gen_lane[7].u_cone_lane.seed_eta_in[0]$_DFFE_PP_/D +1.43 to +3.73 ps, worst max +2.76 ps, min -3.88 ps
   ECO swaps: u_output_sorter.candidate\[7\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, min endpoint u_output_sorter.candidate[7]$_DFFE_PP_/SI -3.88 to -2.44 ps, worst min -2.44 ps, max +2.76 ps
   ECO swaps: clkbuf_2_2__f__50329_ BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, min endpoint u_output_sorter.candidate[7]$_DFFE_PP_/SI -2.44 to +0.36 ps, worst min +0.36 ps, max +2.76 ps
   ECO swaps: no swap improves min endpoint u_output_sorter.candidate[7]$_DFFE_PP_/SI at +0.36 ps
   ECO swaps: 7 cells swapped
   ECO swaps after: setup +2.76 ps, hold +0.36 ps
   Elapsed 3:40.87, peak 1868960 KB

Setup -4.20 to +2.76 ps and hold -3.88 to +0.36 ps on the stage's timing (the
ECO's extraction after its route, both corners loaded). No sign-off run was
made on that database.
