Routed ECO of the top for the port registers, clock leaves and track inputs
===========================================================================

The top of run top-rebuild-25 (RTL and flow of a669a9e, routed with no
marker) missed hold at FF at the track input registers (-13.4 ps func,
-14.4 ps shift), the port register skew (52.3 ps against 44.55 ps), setup
at 128 endpoints (-37.7 ps) and the clock pin slew at TT at 3 pins
(94.1 ps) in its sign-off (run top-signoff-25). This run traces each miss
to its cause on that layout, adds ECO steps for them, and runs the ECO
stage with them (``make eco-top``, router on 12 threads, commit 7c56509).
The build folder was gone, so both levels were built again from an empty
folder. The tile repeated run tile-rebuild-25 exactly, and every top stage
up to the router gave the same figures as run top-rebuild-25 (1,160 tree
hold buffers, 232 and 94 delay cells on the global routes, no marker and
1,572,603 um after the router), so the ECO ran on the same routed layout. The database of the earlier build (run top-eco-vt) was not on
this machine, so the two builds were compared only through their records.

Causes
------

Analysis sessions read sign-off's own parasitics and constraints of run
top-signoff-25, one corner a session.

Track inputs. Every one of the 260 track input paths holds an RVT delay
cell (``HB4xp67_ASAP7_75t_R``) that the hold repair on the global routes
put in front of the wire to the input buffer. It gives 102 to 112 ps at SS
(falling) for 33 to 44 ps at FF, a ratio near 3, and its SS delay grows
with the wire that it drives. The window at each register, setup slack at
SS plus hold slack at FF, was therefore set by where placement put each
input buffer: -1.3 to 24.3 ps. The ECO's smallest delay cell costs about
18.5 ps at SS for 9.5 ps at FF, so it fitted none of the registers that
missed. The records of the earlier build give setup +5.5 ps and hold +4.0
ps at the worst track registers after its ECO, that is a window of the
same order that happened to fit the cells.

.. code-block:: text

   trk_data[69] -> u_track_ingress.input_word[69], west_north_ports leaf
                         SS (setup)   FF (hold)
   hold32125 HB4xp67 R      111.8        44.4
   input1994 BUFx2 L         30.7        13.0
   slack                    +26.1       -10.5

With every cell of these paths at SLVT, the same session found windows of
35.4 to 55.0 ps (setup +35.2 to +81.1 ps at SS, hold -28.5 to +0.2 ps at
FF), wide enough for the ECO's SLVT delay cells.

Port register skew. The three late registers (``port_data[106]``,
``[492]``, ``[493]``) hang on one leaf of column 3's port region, below a
level-2 buffer that drives a long wire (65 ps, 49 ps slew at SS). The
clock tuning matched each region's mean register arrival to the tile
registers and never looked inside a region: the cluster port registers of
column 3 spread from +5.6 to +52.3 ps around the mean register arrival
that the port budgets count from, and those of column 6 from -21.4 to
+37.1 ps.

Clock pin slew. The three pins over 60 ps at TT are registers 30 to 50 um
from RVT clock gate clones (``ICGx4_ASAP7_75t_R``, 64 ps at their own
output at TT).

Setup. The 128 misses are the east merge's output registers, on 14 leaves
of column 7 that arrive about 40 ps before their region's mean, captured
from the concentrators of column 3. Their own launch paths (into
``u_result_out``) keep more than 460 ps of setup slack.

Fix
---

Three ECO steps were added:

- ``flow/top/clock_leaves.tcl``, in the clock tuning session: threshold
  swaps of port register leaves (step 1), the clock pin slew step (driver
  to SLVT, then a buffer of their own for pins still over 66 ps at SS),
  and setup skew at leaves that drive registers only (one to three
  ``BUFx12`` in front of the leaf, as far as the launch paths afford).
- ``flow/top/eco_vt.tcl`` step 0: every cell between a ``trk_*`` input and
  its register goes to SLVT before the setup swaps.
- ``flow/top/eco_vt.tcl`` step 3: the port register leaf swaps again on
  the swapped database, since in the clock tuning session a path into one
  of the late leaf's registers still missed setup and the step left it.

- ``flow/top/eco.tcl``: the setup guard of the hold ECO goes from 10 to
  4 ps, and an endpoint whose own pin affords no delay cell may take one
  on the input of the last cell of its hold path.

Results
-------

The stage took 176 minutes from synthesis, the ECO included. Lines from
its logs:

.. code-block:: text

   [INFO FLW-1170] Port registers after the swaps: worst offset 58.0 ps from the mean 625.5 ps.
   [INFO FLW-1165] 4 clock nets split for slew.
   [INFO FLW-1166] 34 leaves under 5.0 ps of setup; 44 skew buffers added.
   [INFO FLW-1168] Track input paths: 526 cells, 780 threshold steps to SLVT.
   [INFO FLW-1172] Port register round 3: worst offset 38.3 ps from the mean 631.4 ps, 0 clock cells swapped.
   worst slack max 5.37                  (ECO timer, SS, after the setup swaps)
   [INFO FLW-1173] 2 delay cells off the setup path.
   [INFO FLW-0998] 625 delay cells added; 51 endpoints left; worst hold slack -10.426909 ps before legalization.

The whole sign-off run of the final database (run top-signoff-ports,
``signoff run signoff/ptt_top.toml -j 10 --record``, 55 minutes) ends
SIGNOFF FAIL with 25 checks passing:

.. code-block:: text

   fail clocks      pending/* | nothing fails under the pending row ptt_top:clocks: remove the row
   open slack       setup/func/SS | -0.036065 ns (at least 0), trk_data[157] to u_track_ingress.input_word[157]$_DFF_P_/D; 258 of 51423 endpoints miss, by 5.772 ns in all
   open electrical  slew/func/SS | 8 pins over; worst g_bank[7].u_bank_ctrl.lost_pulse$_SDFF_PP0_/D 0.4952 ns (at most 0.32)
   open drc         rule/V1.S.2 | 2 ... at (273.51, 185.39) in ptt_top, (679.92, 234.19) in ptt_top

The pending row of the clocks was removed after this run, since every
clock item passes.

.. table::

   ==========================  ==================  ==================  ==================
   item                        top-signoff-vt      top-signoff-25      top-signoff-ports
   ==========================  ==================  ==================  ==================
   hold at FF, func            passes              -13.4 ps at 257     +0.4 ps
   hold at FF, shift           passes              -14.4 ps at 260     +0.8 ps
   track inputs, setup at SS   +5.5 ps             -1.3 ps             -36.1 ps
   track inputs, hold at FF    +4.0 ps             -13.4 ps            passes
   port register skew at SS    39.3 ps             52.3 ps             38.3 ps
   setup at SS                 -11.1 ps at 17      -37.7 ps at 128     -36.1 ps at 258
   clock pin slew at TT        61.6 ps at 1 pin    94.1 ps at 3 pins   49.9 ps
   slew pins                   8                   8                   8
   DRC (V1.S.2)                1 marker            2 markers           2 markers
   ==========================  ==================  ==================  ==================

Hold, the port register skew and the clock pin slew are mended, and the
east merge's crossing from the concentrators, which held the 128 setup
misses of run top-signoff-25, now passes after the leaf step's skew
buffers. Every one of the 258 setup misses is a track input register. The
hold ECO put an RVT delay cell (``HB4xp67_ASAP7_75t_R``, 273 of them) in
front of these registers, because the shift-mode hold lists asked for
more than an SLVT cell gives, and after the threshold step the setup
slack there (35 to 81 ps at the analysis) seemed to afford it. The ECO's
cost table counts that cell at 35 ps at FF and 2.2 times as much at SS,
77 ps, while sign-off gives it 107 ps on these paths:

.. code-block:: text

   trk_data[157] -> u_track_ingress.input_word[157], SS
   hold32170/Y        (HB4xp67_ASAP7_75t_SL)   0.0606
   input1836/Y        (BUFx2_ASAP7_75t_SL)     0.0281
   eco_hold_4635220/Y (HB4xp67_ASAP7_75t_R)    0.1070
   eco_hold_53135705/Y (HB1xp67_ASAP7_75t_SL)  0.0247
   slack (VIOLATED)                           -0.0361

This is the ratio near 3 that the causes above found for the same RVT cell
on the global routes. The setup miss at the track inputs and the DRC
markers are therefore worse than or equal to the earlier build's figures,
and not yet back to them. The side step did not mend ``u_east.out_data[5]``
by the ECO's own estimate (-10.4 ps with the new net unrouted), yet hold
passes there in sign-off.

``make views`` passed its model arc check and its tile GDS check. ``make
tile-top-timing`` fails at 7 of 16 positions, all by setup into a tile at
SS (worst -40.5 ps, tile 1), where run views-25 failed at 8 (worst -39.6
ps) and also by hold out of tile 3, which now passes (+5.8 ps).

``make flat-timing`` on the two sign-off runs gives setup -52.9 ps at 279
endpoints at SS, hold met at both corners (+0.9 ps at FF), and 169.3 ps of
skew across the hierarchy at SS (159.1 ps on run top-signoff-25), so the
skew across the hierarchy got 10 ps worse with the leaf steps. ``make
check-targets`` passes (top SLVT share 9.8%).

Not run or not checked: a second ECO round with a corrected cost for the
RVT delay cells, which the session's time did not allow; the V1.S.2
markers, which no step here addresses. The next step is a cost for each
delay cell taken from its slow-corner delay at the slew and load of the
path, or no RVT delay cell on a track input path, with the ECO stage run
again on the same routed database.
