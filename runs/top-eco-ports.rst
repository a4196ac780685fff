Routed ECO of the top for the port registers, clock leaves and track inputs
===========================================================================

The top of run top-rebuild-25 (RTL and flow of a669a9e, routed with no
marker) missed hold at FF at the track input registers (-13.4 ps func,
-14.4 ps shift), the port register skew (52.3 ps against 44.55 ps), setup
at 128 endpoints (-37.7 ps) and the clock pin slew at TT at 3 pins
(94.1 ps) in its sign-off (run top-signoff-25). This run traces each miss
to its cause on that layout, adds ECO steps for them, and runs the ECO
stage again on the same routed database (``make eco-top``, router on 12
threads). The database of the earlier build (run top-eco-vt) was not on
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
