AXI arcs in the top's timing models
===================================

The top's Liberty models of run handoff-views had no arc on any ``axi_*``
port except ``axi_aresetn``. In ``func`` the AXI registers are clocked by
``axi_clk``, a generated clock defined at the output of the AXI clock gate,
and ``write_timing_model`` makes arcs only for clocks whose source is a
port. This run changed ``flow/views/`` so that the ``func`` model sessions
delete ``axi_clk`` before the model is written, and built the models again
with ``make views`` on a copy of the routed top of run top-route-rebuild
(``build/ptt_top/final.odb``, before the hold ECO of run top-eco-rebuild),
its own extraction by ``flow/views/level.tcl``, and the tile views of run
tile-signoff-rebuild, at 2 threads a session.

Cause and fix
-------------

Deleting the generated clock after the constraints are read lets ``clk``
pass the gate, so the AXI registers are clocked by ``clk`` through the
same cells and wires. With the constraints read as they are, that still
crashes, as in run handoff-views (scratch session at SS):

.. code-block:: text

   Signal 11 received
    2# odb::dbModITerm::getParent() const in /usr/local/bin/openroad.bin
    3# sta::dbNetwork::direction(sta::Pin const*) const in /usr/local/bin/openroad.bin
    4# sta::Graph::pinVertices(sta::Pin const*, sta::Vertex*&, sta::Vertex*&) const in /usr/local/bin/openroad.bin
    5# sta::ArrivalVisitor::enqueueRefPinInputDelays(sta::Pin const*, sta::Sdc const*) in /usr/local/bin/openroad.bin

The AXI port delays name a reference register of ``axi_clk``
(``at_mean_arrival``), and OpenSTA deletes an input delay with its clock
but leaves it in its index of reference pins. The model session now drops
port delays on a generated clock while it reads the constraints (the
model writer sets every port delay aside in any case) and then deletes
every generated clock. The
hand-off SDC is written from the unchanged constraints by a session of its
own (``flow/views/top_sdc.tcl``), and both kinds of session read the
database and constraints through ``flow/views/top_session.tcl``.

Two ways that keep the clock were tried in a scratch session and not kept.
``create_clock -name axi_clk`` over the generated clock kept the gate pin
as the clock's source and lost the latency up to the gate (worst slack
-327.47 ps setup and -612.38 ps hold, against -24.02 and -102.00). A
second ``create_generated_clock -add`` on the gate output did not let
``clk`` through: the model again had no AXI arc.

The ``func`` SS session after the change:

.. code-block:: text

   deleting generated clocks axi_clk
   worst slack max -24.02
   worst slack min -102.00

Before and after
----------------

The old script (``flow/views/top_model.tcl`` of commit 31f224b) and the
new one were run on the same database at each corner. The table gives
what changed.

.. table:: Models of mode ``func`` before and after

   ==============================  ============================  ============================
   Item                            Before                        After
   ==============================  ============================  ============================
   ``axi_*`` bits with arcs        1 of 113 (``axi_aresetn``)    80 of 113, as in ``shift``
   setup, hold, clock-to-output    842, 840, 226                 890, 888, 257
   arcs a model
   ``axi_aresetn`` setup, SS       -676.2 ps                     -649.6 ps
   ``axi_aresetn`` setup, TT       -536.7 ps                     -508.7 ps
   ``axi_aresetn`` setup, FF       -456.2 ps                     -428.5 ps
   other arcs, ``clk`` insertion   1,909 a corner                identical
   included
   session worst slack, SS         -24.02 ps setup, -102.00 ps   -24.02 ps setup, -102.00 ps
                                   hold                          hold
   hand-off SDC, ``func``          written in the SS model       the same file, byte for byte
                                   session
   ==============================  ============================  ============================

The ``shift`` model at SS and the ``shift`` SDC were byte for byte the
same from both scripts, since ``shift`` has no generated clock.

The setup arc of ``axi_aresetn`` is the largest margin over its
endpoints. Before, only the copy of the AXI reset in the core domain
(``u_reset_ctrl.u_axi_view_sync``) was timed against ``clk``, and the
synchronizer of the AXI domain (``u_reset_ctrl.u_axi_sync``) was left out
with ``axi_clk``. At FF, without derates:

.. code-block:: text

   -428.546 u_reset_ctrl.u_axi_sync.stage_last$_DFF_PN1_/SETN       clk  data 18.51  clock 441.51
   -456.205 u_reset_ctrl.u_axi_view_sync.stage_last$_DFF_PN1_/SETN  clk  data 29.66  clock 480.18

Internal paths of the AXI domain are timed at 891 ps in the model session
in place of 1782 ps. No such path came within the session's worst setup
slack, which is unchanged. The constraints have no false path between
``clk`` and ``axi_clk`` (the specification times them as single-cycle
paths of ``clk``), so none is lost.

AXI arcs against the session's own paths
----------------------------------------

In scratch sessions at SS and FF, after the model was written, every AXI
input and output was given a delay of 0 against ``clk`` and the worst path
of each bit and edge was read by ``find_timing_paths``, in the model
writer's terms (data delay less capture clock latency plus the library
check for setup, the reverse for hold). One such path at SS with the
derates:

.. code-block:: text

   Startpoint: axi_awvalid (input port clocked by clk)
   Endpoint: _99174_ (rising clock gating-check end-point clocked by clk)
      1.23    1.23 ^ axi_awvalid (in)
      2.18  105.98 ^ _99174_/ENA (ICGx8DC_ASAP7_75t_R)
     48.44 1437.03 ^ u_axi_clock.u_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
      2.73 1505.12 ^ _99174_/CLK (ICGx8DC_ASAP7_75t_R)
   -127.82 1350.30   library setup time

That is a setup margin of 105.98 - 614.12 + 127.82 = -380.3 ps. With the
derates, the 192 setup and hold figures differed from the model by up to
50.7 ps. With ``unset_timing_derate`` they matched every arc within 0.0005
ps, at SS and in the same comparison at FF. The model writer sets the derates aside, which also holds for the
insertion: the session gave 557.11 to 879.65 ps at SS without derates (the
model's 557.1 to 879.7) and 529.25 to 923.64 ps with them, so the
integration notes no longer say that the models carry the derates. The
clock-to-output tables read at 5 fF lay 3.4 to 7.9 ps above the session's
latest arrival at SS and 1.9 to 4.0 ps at FF, and 40.7 to 82.8 ps above
the earliest arrival at FF, because the model keeps only the late figure.

The constraints of the integration notes were read by OpenSTA 3.1.0
(``sta``) with the ``func`` SS model in a test netlist of two flops around
the block (``axi_awvalid`` in, ``axi_awready`` out), not kept. With the
multicycle path of 2 the setup check moved to the edge at 1782 ps (slack
2149.8 ps into ``axi_awvalid``), and the hold check stayed at the
launching edge. With the master clocked at the pin's own arrival, hold at
``axi_awvalid`` missed by 565.7 ps, so the master must be clocked late,
near the block's insertion, as the notes say.

Models of this run
------------------

``make check-model-arcs`` on the six models of this run:

.. code-block:: text

   model                     setup   hold  clock-to-output  from a reset  axi_ bits with arcs
   ptt_top_func_FF.lib         890    888              257             0          80 of 113
   ptt_top_func_SS.lib         890    888              257             0          80 of 113
   ptt_top_func_TT.lib         890    888              257             0          80 of 113
   ptt_top_shift_FF.lib        890    888              257            40          80 of 113
   ptt_top_shift_SS.lib        890    888              257            40          80 of 113
   ptt_top_shift_TT.lib        890    888              257            40          80 of 113

   AXI arcs (ps; clock-to-output at 5 fF)
   model                     setup max   hold max    clock-to-output
   ptt_top_func_FF.lib          -310.9      428.6    548.2 to  591.4   (axi_arvalid, axi_wvalid, axi_rdata[30])
   ptt_top_func_SS.lib          -398.4      637.3    863.7 to  932.9   (axi_arvalid, axi_wvalid, axi_rdata[30])
   ptt_top_func_TT.lib          -344.6      502.9    662.2 to  714.3   (axi_arvalid, axi_wvalid, axi_rdata[30])
   ptt_top_shift_FF.lib         -310.9      428.6    534.0 to  591.4   (axi_arvalid, axi_wvalid, axi_rdata[30])
   ptt_top_shift_SS.lib         -398.4      637.3    840.1 to  932.9   (axi_arvalid, axi_wvalid, axi_rdata[30])
   ptt_top_shift_TT.lib         -344.6      502.9    645.1 to  714.3   (axi_arvalid, axi_wvalid, axi_rdata[30])
   MODEL ARCS PASS (6 models, func and shift agree bit for bit)

Bad input: the models of run handoff-views, written by the old script
(``make check-model-arcs HANDOFF=build/handoff``). The check fails at every
corner, and ``make`` stops. SS shown:

.. code-block:: text

   ptt_top_func_SS.lib         842    840              226             0           1 of 113
   ptt_top_shift_SS.lib        890    888              257            40          80 of 113
   FAIL  ptt_top_func_SS.lib: no axi_* port has an arc
   FAIL  ptt_top_func_SS.lib: the AXI ports lack setup, hold or clock-to-output arcs
   FAIL  SS: 31 bits with clock-to-output in shift and no arc in func: axi_arready axi_awready axi_bresp[1] axi_bvalid axi_rdata[30] axi_rdata[28] axi_rdata[22] axi_rdata[20:0] axi_rresp[1] axi_rvalid axi_wready
   FAIL  SS: 48 bits with hold and setup in shift and no arc in func: axi_araddr[11:2] axi_arvalid axi_awaddr[11:2] axi_awvalid axi_bready axi_rready axi_wdata[19:0] axi_wstrb[2:0] axi_wvalid
   MODEL ARCS FAIL (12 findings)

A model cut short and two missing corners gave ``FAIL
ptt_top_func_SS.lib: unbalanced braces`` and ``FAIL ptt_top_func_TT.lib:
missing``, and the check failed.

``make views``
--------------

``make views`` with ``VIEWS_THREADS=2`` and the ``VIEWS_*`` settings
pointing at the copies above took 9 min 10 s of wall time into
``build/handoff_axi``: the two levels' extraction and abstract, six model
sessions of 70 to 80 s, the two SDC sessions (48 s and 36 s in the scratch
sequence), the tile GDS check (PASS, 16 instances, 8 mirrored) and
``make check-model-arcs`` (PASS). Its models and SDC files equal those of
the scratch sessions byte for byte, and its ``func`` SDC equals the one
the old script wrote.

Not run
-------

The views were not built from the database of run top-eco-rebuild or from
a later build of the top, so the figures of the notes' other sections
still come from run handoff-views. The models were read by OpenSTA only.
Sign-off does not read them. That the SRAM's cell derate is set aside with
the others follows from how the model writer handles derates and was not
measured. Chip-level hold on the early clock-to-output delay was measured
on the AXI outputs at FF only. The scan chain list copied into the
hand-off folder came from a later build than the routed database, and was
not used.
