Routed ECO of the top with delay cells priced at their pin (not finished)
=========================================================================

The top of run top-eco-ports (commit 7c56509) missed setup at SS by
36.1 ps at 258 track input registers in its sign-off (run
top-signoff-ports), because the hold ECO priced its RVT delay cells by a
fixed ratio (77 ps at SS for ``HB4xp67_ASAP7_75t_R``, where sign-off gave
107 ps), and its deck found two V1.S.2 markers. This run changes the ECO
stage for both and runs it on the same routed database. It did not reach a
routed layout: it was stopped before the ECO's router, and nothing was
signed off. The last finished layout is still that of run top-eco-ports.

Builds
------

The build folder was gone, so both levels were built again from an empty
folder (``make tile``, then ``make drt-top``; the stages before the ECO are
those of commit 7c56509, unchanged).

- Tile (run tile-rebuild-cost, 79 minutes): ``make tile`` ended with its
  views. Its whole sign-off run (run tile-signoff-cost, ``signoff run
  signoff/ptt_tile.toml -j 3``) ends ``SIGNOFF PASS ptt_tile: 28
  passed``; its synthesized cells (39,370) and cell area (5,780.15 um2)
  equal those of run tile-signoff-ports. Its other figures were not
  compared.
- Top to the router (run top-eco-cost): 232 hold buffers and 94 delay
  cells for shift hold on the global routes, the router ended with no
  violation and 1,572,603 um of wire, as in runs top-rebuild-25 and
  top-eco-ports. The ECO's clock tuning and threshold sessions repeated
  the figures of run top-eco-ports (port registers 58.0 ps after the
  tuning and 38.3 ps after the second swaps; 780 threshold steps on 526
  track input cells; ECO timer setup +5.37 ps at SS after the swaps).

The DRC markers
---------------

Both markers of run top-signoff-ports were looked up on the clock tuning's
routed database (``tuned.odb``) of this run, by decoding the wires of the
nets round each marker. Each lies on the router's access via on the
``CLK`` pin of an ``ICGx8DC_ASAP7_75t_R`` clock gate, next to one of the
V1 cuts that the cell's own layout holds in that pin (the LEF gives the
pin V1 and M2 shapes of its own):

.. code-block:: text

   marker (273.51, 185.39): column2_l2_1922_clk VIA12 cut 273.492-273.510 x 185.400-185.418
                            _116135_ (ICGx8DC, R0 at 271.188, 185.220) own CLK cut 273.520-273.538 x 185.364-185.382
                            corner to corner 20.6 nm (the rule: 23 nm)
   marker (679.92, 234.19): column7_l3_2503_clk VIA12 cut 679.896-679.914 x 234.162-234.180
                            _115888_ (ICGx8DC, MX at 677.592, 234.090) own CLK cut 679.924-679.942 x 234.198-234.216
                            corner to corner 20.6 nm

The router's output before the ECO has neither via (those nets are routed
again by the clock tuning), so the pairs come from the tuning's route.
``flow/top/eco_drc.tcl`` lays four V1 blockages of 23 nm round each own
pin cut of the clock gate at each listed marker
(``flow/top/drc_markers.txt``), so that the router's repair passes move
the access via; no wire is taken off. In this run the step laid 48
blockages at each marker (FLW-1186). It stops the session on a marker
with no own V1 cut within 0.08 um, as it did on a test marker at
(1.0, 1.0) um of the tile's placed database:

.. code-block:: text

   [ERROR FLW-1184] DRC marker bad at (1.0, 1.0) um has no cell's own V1 cut within 0.08 um.
 The router never ran after it, so whether the
markers go is not known.

Pricing of the delay cells
--------------------------

``flow/top/delay_cost.tcl`` reads the NLDM tables of the six delay cells
at SS and FF and prices a cell at the pin where it goes: the slow slew from
a list that the slow extraction session writes for every input pin
(231,332 pins), the fast slew from the ECO's timer, the pin's Liberty
capacitance plus 4 um of wire, late derate 1.05 on the larger of rise and
fall, early derate 0.95 on the smaller. The table lookup gave OpenSTA's
own delay for an ``HB4xp67_ASAP7_75t_SL`` at 46.9 ps and 0.52 fF
(53.54 ps rising). The ECO's rounds and its side step use it; the
shift-mode hold repair on the global routes still uses the fixed table of
``flow/top/hold_cells.tcl``, since changing it changes the router's input
and so the layout on which the markers were found.

Trials of the ECO session
-------------------------

1. With the 5 ps hold margin and 4 ps setup guard of the other endpoints,
   SLVT delay cells only at the track input registers: 737 delay cells,
   259 endpoints left, 247 of them track input registers. Each had taken
   one ``HB4xp67`` SLVT (about 29.3 ps at FF for 68.6 ps at SS) and could
   not afford the second (``HB1xp67`` SLVT, 28.5 ps at SS, against 27.7 ps
   left at ``input_word[157]``). The session then stopped on FLW-1181: the
   repricing step looked for each cell by the name given to
   ``insert_buffer``, which appends a number. The ECO stage before it had
   failed once as well: ``flow/top/eco.sh`` was edited while bash was
   running it, and bash, which reads a script as it goes, then ran a
   fragment of a comment (``one: command not found``). The stage was
   resumed from its own files (``vt.odb``, ``extracted.spef`` and the
   lists) by a script outside the tree that runs the rest of the stage's
   recipe.
2. Hold margin and setup guard of 2 ps at the track input registers: 754
   delay cells, 234 endpoints left, 223 of them track input registers.
3. And, where no one cell covers the need, the first cell of the cheapest
   pair that does: 938 delay cells, 227 endpoints left, 219 of them track
   input registers; no endpoint over its budget after legalization (the
   cells moved 4.2 um at most).

.. code-block:: text

   [INFO FLW-0998] 938 delay cells added; 227 endpoints left; worst hold slack -18.349072 ps before legalization.
   [INFO FLW-1174] Under the margin: u_east.out_data[5]$_DFF_P_/D -18.35 ps.
   [INFO FLW-1174] Under the margin: u_track_ingress.input_word[235]$_DFF_P_/D -6.63 ps.
   [INFO FLW-1182] 938 delay cells priced again with their legalized wires: 0 endpoints over their budget and guard.
   u_track_ingress.input_word[116]$_DFF_P_/D needs 8.4 ps, setup affords 10.5 ps at the slow corner
   (after HB3xp67 SLVT 24.0 ps at FF for 55.0 ps at SS, and HB1xp67 SLVT 12.3 ps for 28.6 ps)

The window at these registers is too narrow for delay cells at the pin:
every SLVT delay cell costs about 2.3 ps at SS for each ps that it gives
at FF, and at ``input_word[116]`` the registers need about 45 ps at FF
with about 94 ps of setup to spend. A layout from trial 3 would meet setup
at the track registers and miss hold there by up to about 6.6 ps at FF (by
the ECO's timer before routing), where run top-signoff-ports meets hold
and misses setup. The session was stopped before the ECO's router, so no
trial has a sign-off figure. ``u_east.out_data[5]`` is left at -18.35 ps
before routing by the ECO's timer, as in run top-eco-ports (-10.4 ps),
where sign-off passed hold there.

The message FLW-1180 counts every pricing at the slew limit, also of
refused cells: 176 in trial 3, all in the side step, in front of the
ECO's own delay cells, which the slow session's list cannot hold.

Next
----

The window itself must widen: the track path between the input buffer and
the register (the buffer's place, and the global-route delay cell there),
rather than more or cheaper cells at the pin. The shift-mode hold repair on
the global routes still prices by the fixed table.
