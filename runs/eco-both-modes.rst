Hold in both modes on the global routes and in the routed ECO
==============================================================

Shift mode times the ports against ``clk`` and clocks the AXI registers
with ``clk``, so its hold misses differ from those of func. After run
top-eco-first, sign-off found the worst of them at ``axi_awvalid``
(-55.7 ps at SS), which the ECO had not seen because it read func alone.
Hold in shift mode was repaired nowhere in the flow. This run adds that
repair in two places, flow of commit fe2104a:

* ``flow/top/global_route_post.tcl``, after the func hold repair: the
  session's constraints are written out, cleared (``clear_constraints``
  in ``scripts/asap7_sta.tcl``, which calls ``sta::clear_sta``), the shift
  SDC is read, each endpoint that misses shift hold gets delay cells in
  front of its pin as far as its func setup slack affords, and the func
  constraints are read back. The stage checks that they define the same
  clocks again.
* The routed ECO: ``eco_extract.tcl`` runs once a corner and lists the
  shift hold misses at SS and FF (``shift_hold_slow.txt``,
  ``shift_hold_fast.txt``), and ``eco.tcl`` treats them like the func
  misses at SS, with func setup at SS as the budget. The lists are read
  before the design, and a list without its title line or with a line
  that is not a name and a number stops the session.

The ECO's router now runs to its own end (``TOP_ECO_END_ITER`` empty,
no ``-droute_end_iter``).

Neither part has run inside a build. Both were run in sessions of their
own on copies of older databases in ``build/``, three threads each.

Mode switch in OpenSTA
----------------------

The installed OpenSTA has modes (``set_mode``, ``read_sdc -mode``), but
``report_worst_slack`` crashed with a segmentation fault right after
``set_mode`` on the tile's tree database, so modes were not used.
``sta::clear_sta`` drops every constraint and parasitic and keeps the
netlist, libraries and corners. On the tile's global routes, func read
back after a shift session gave the same figures as before it
(+0.35 ps setup, +6.04 ps hold). The SDC helper that the project's SDC
sources keeps a record of input delays with a reference pin, and the
shift SDC then stopped at its first port:

.. code-block:: text

   Error: ptt_top_shift.sdc, 49 scan_in[23] already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

``clear_constraints`` empties that record too. ``repair_timing -hold`` is
not used in shift mode, because there it would spend func setup against
a 10 ns period.

Global routes
-------------

The global-routed database of run top-tree-plan (``global_routed.odb``,
RTL of db86753, after the stage's own func repairs), with both corners
loaded, the func SDC read with the built tree and the two hold exceptions
of ``clock_repair.tcl`` (the stage's ``4_cts.sdc`` no longer existed),
and one ``detailed_placement`` first, as the hook has run one by then.
The new step was cut from the hook by its line range and sourced. The
session's routes came from the database (``grt::have_routes`` 1), so the
timing used ``estimate_parasitics -global_routing``.

.. code-block:: text

   [INFO FLW-1147] Shift-mode timing on the global routes before its hold repair (2050 clock gate pins held open):
   worst slack min -40.89
   tns min -7762.39
   [INFO FLW-1148] Shift round 1: 338 endpoints under 5.0 ps of hold slack, 229 delay cells added.
   [INFO FLW-1148] Shift round 2: 262 endpoints under 5.0 ps of hold slack, 2 delay cells added.
   [INFO FLW-1148] Shift round 3: 260 endpoints under 5.0 ps of hold slack, 0 delay cells added.
   [INFO FLW-1149] 231 delay cells for shift hold; 260 endpoints left that func setup or an output port bars.
   [INFO FLW-1150] Shift-mode timing on the global routes after its hold repair:
   worst slack min -26.66
   tns min -4979.49

Of the 231 cells, 151 went in front of track input registers, 52 in
front of AXI slave registers, 26 in front of cluster input registers and
two in front of scan inputs. Every one of the 260 endpoints left is a
track input register (256 ``input_word`` bits and four ``input_valid``),
missing shift hold by 8.1 to 26.7 ps, and func setup at SS leaves each
at most 18.3 ps beyond the 25 ps guard (21 of them nothing). The step
took 124 s. The table below gives the session's figures before and
after the step, func read back for the second column.

.. code-block:: text

                                  before               after
   setup, func                    -91.0 ps, -18.37 ns  -91.0 ps, -18.37 ns
   hold, func                     -26.1 ps             -18.4 ps
   hold, shift                    -40.9 ps, -7.76 ns   -26.7 ps, -4.98 ns
   shift endpoints under 5 ps     338                  260

In the stage's own session the func constraints differ from this trial:
``global_route_pre.tcl`` lifts the case analysis on ``scan_en`` and
``test_mode`` in the same session, and nothing sets it again. With it
lifted, the trial read func setup at -614.2 ps (``rst_n`` to
``trk_ready[3]`` through the reset bypass), against -91.0 ps with it.
The new step reads back whatever the session held, so it neither causes
nor mends this, and ``5_1_grt.sdc`` is written without the case analysis.

Routed ECO
----------

The routed top of run top-route-rebuild, as in run top-eco-rebuild.
``build/ptt_top/routed.odb`` is the filled database, and ``eco.tcl`` on
it stopped in legalization, since the rows are full of filler cells:

.. code-block:: text

   [WARNING DPL-0037] Use remove_fillers before detailed placement.
   Total Placement Failures:       3849
   [ERROR DPL-0036] Detailed placement failed.

The flow feeds the ECO the router's output before fill, so the run used a
copy with the 342,180 filler cells removed (``remove_fillers``). The
extraction and lists of the filled copy were kept, since filler cells
have no nets. Extraction and lists took 2 min 33 s at SS and 59 s at FF,
and ``eco.tcl`` 2 min 1 s:

.. code-block:: text

   [INFO FLW-1144] Extracted timing of the routed top in shift mode at the slow corner before the ECO:
   worst slack min -102.00
   [INFO FLW-1145] 801 endpoints under 5.0 ps of hold slack in shift mode at the slow corner listed.
   [INFO FLW-1144] Extracted timing of the routed top in shift mode at the fast corner before the ECO:
   worst slack min -81.64
   [INFO FLW-1145] 2907 endpoints under 5.0 ps of hold slack in shift mode at the fast corner listed.
   [INFO FLW-0997] Round 1: 2877 endpoints under 5.0 ps of hold slack at the fast corner, 37 more listed, 2674 delay cells added.
   [INFO FLW-0997] Round 2: 1146 endpoints under 5.0 ps of hold slack at the fast corner, 135 more listed, 1017 delay cells added.
   [INFO FLW-0998] 3849 delay cells added; 267 endpoints left; worst hold slack -45.443649 ps before legalization.
   Diamond Move Success:           3849 (100.00%)
   [INFO FLW-0999] 3442 nets routed again besides the new ones.
   [INFO FLW-1146] Timing in shift mode at the fast corner after the ECO, the new nets without wires:
   worst slack min -50.58

Before the ECO, 2,336 endpoints missed shift hold at SS or FF (692 at SS,
2,325 at FF), nearly all of them func misses too. 2,096 of them got delay
cells. The ECO added 3,849 cells on 2,794 endpoints, against 3,731 on
2,776 in run top-eco-rebuild on the same database. The 18 endpoints that
only the shift lists brought in are six AXI slave registers (``awready``,
``wready``, ``bvalid``, ``cfg_write_data[16..18]``), eleven cluster input
registers and one scan input. Listed endpoints are not timed again in the
fast session, so they get cells by the delays of the cell table, which
are taken low. That is why round 2 visits 135 of them.

The table below gives the figures of each database in sessions of the
ECO's own kind (one corner a session, extracted parasitics, func then
shift). The new nets have no parasitics, and the nets that lost a load
keep their old ones. The middle column is ``eco_placed.odb`` of run
top-eco-rebuild.

.. code-block:: text

                                  routed top        func-only ECO     both modes
   setup, func SS                 -24.0 ps at 14    -24.0 ps at 14    -24.0 ps at 14
   hold, func SS                  -102.0 ps at 689  -29.6 ps at 173   -29.6 ps at 173
   hold, func FF                  -81.6 ps at 2294  -45.4 ps at 261   -45.4 ps at 261
   hold, shift SS                 -102.0 ps at 692  -30.0 ps at 175   -30.0 ps at 173
   hold, shift FF                 -81.6 ps at 2325  -50.6 ps at 268   -50.6 ps at 261
   shift misses off the track
   inputs, FF                                       8                 1

In shift mode, the ECO of this run leaves only the track input registers
and ``g_bank[3].u_bank_ctrl.pointer_stale``, which needs 38.3 ps where
its setup affords 15.9 ps. Both are func misses too. The track inputs are
the open item of the port budgets, and ``pointer_stale`` has too little
setup slack for a delay cell. Besides these, the func-only ECO left at FF
``axi_wvalid`` to ``wready`` (-11.8 ps), ``axi_bready`` to ``bvalid``
(-7.7 ps), three ``axi_wdata`` bits, ``axi_awvalid`` to ``awready``
(-2.2 ps) and one cluster bit.

Checks on bad inputs
--------------------

``eco.tcl`` on a scratch folder stopped on each bad list, before reading
any library:

.. code-block:: text

   [ERROR FLW-0995] Unreadable line in shift_hold_fast.txt: u_axi_slave.awready$_SDFF_PP0_/D
   [ERROR FLW-1141] shift_hold_fast.txt has no title line.
   [ERROR FLW-0993] .../shift_hold_fast.txt cannot be read: run flow/top/eco_extract.tcl first.

The step on the global routes, on the tile's database with the saved func
SDC emptied before it is read back, stopped as intended:

.. code-block:: text

   [ERROR FLW-1151] The func constraints read back define the clocks {}, not {clk}.

The same session with the file left as written passed.

Not run
-------

The global-route stage itself (``make grt-top``) and ``eco.sh`` end to
end were not run. ``eco_route.tcl`` and the router to its own end, fill,
the final database, the GDS and sign-off were not run on either
database, so the figures above carry no routed wires for the new cells,
and it is not known how long the router takes to converge after the ECO.
The global-route trial read the func SDC again, not the stage's
``4_cts.sdc``, and kept the case analysis that the stage lifts. The
crash of ``insert_buffer`` without an earlier ``detailed_placement``
(SIGFPE in ``dpl::Opendp::pointOffMacro``) was seen in the trial, and
the hook relies on the detailed placement that it runs before the step.
