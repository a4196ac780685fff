Shift reset bound, power and drop on the routed top
==================================================

Two `signoff run --only` runs on the routed top of run top-route-second
(final database and GDS of the flow of commit 34bf816, RTL of 6aa82d6),
each with its own output folder.

Run top-slack-sdc: the reset path to the outputs in shift
---------------------------------------------------------

The slack check of run top-route-second failed output setup in shift mode
by 1.35 ns at 40 outputs, from ``rst_n`` to ``res_valid[*]``. The path
opens in ``ptt_result_out``: ``res_valid`` and ``res_end`` are masked by
the east reset stage (``reset_hold``), so that they fall as soon as
``rst_n`` does, and in shift mode ``test_mode`` takes the reset stages'
synchronizers out of the path. The shift constraints bound every path
from a reset at 4 ns from the port and give the quiet outputs 4 ns
outside, which left the path nothing. The path from a reset to a quiet
output now keeps the whole shift period, 6 ns inside, as in func it keeps
the whole core period (``flow/sdc/ptt_top_shift.sdc``, review finding
S12). No flow step reads the shift constraints, so the layout is
unchanged.

``signoff run signoff/ptt_top.toml --only slack -j 4 --out
build/signoff/ptt_top_slack_sdc``:

.. code-block:: text

   OPEN  slack        34 of 42 items passed, 515 s
           fail setup/func/SS: -0.068591 ns (at least 0), ... 172 of 39143 endpoints miss
           fail output_setup/func/SS: -0.007634 ns (at least 0), ... 1 of 257 endpoints miss
           fail hold/func/SS: -0.086517 ns ... 1992 of 39141 endpoints miss
           fail hold/func/TT: -0.092333 ns ... 2751 of 39141 endpoints miss
           fail hold/func/FF: -0.098056 ns ... 3769 of 39141 endpoints miss
           fail hold/shift/SS: -0.086517 ns ... 2006 of 39138 endpoints miss
           fail hold/shift/TT: -0.092333 ns ... 2780 of 39138 endpoints miss
           fail hold/shift/FF: -0.098056 ns ... 3817 of 39138 endpoints miss

Output setup in shift is no longer among the failures (31 of 42 items
passed in run top-route-second). The project's flat timing in shift mode
on the same data (``make flat-timing-shift-slow
TOP_SIGNOFF=build/signoff/ptt_top_layout``, and ``-fast``) went from
-1350.8 ps to +2803.6 ps of setup at the slow corner and from -746.6 ps
to +3310.7 ps at the fast one; its hold figures are unchanged (-86.5 ps
at 1,909 endpoints, SS; -98.1 ps at 3,805, FF).

The hold misses of the func run at the fast corner, by kind of endpoint
and start point (a short Python count over sign-off's ``sta.tsv``, not
kept):

.. code-block:: text

   scan input fed by a register     2,683
   data input fed by a register       532
   data input fed by a port           506   (cluster and track ingress)
   scan input fed by a port             6
   SRAM inputs                         42
   by slack: -100 to -70 ps 23, -70 to -50 ps 219, -50 to -20 ps 1,023,
             -20 to 0 ps 2,504

Run top-power-ir: power and static drop
---------------------------------------

``signoff run signoff/ptt_top.toml --only power,ir -j 3 --out
build/signoff/ptt_top_power_ir``:

.. code-block:: text

   PASS  power        3 of 3 items passed, 545 s
           note: each ptt_tile counts with the 9.888 mW of its own run
   FAIL  ir           0 of 2 items passed, 1511 s
           fail drop/VSS: 2.0014 % (at most 2), 14 mV at g_tile[5].u_tile (503.496, 310.088)
           fail drop/VDD: 2.0756 % (at most 2), 14.5 mV at g_tile[5].u_tile (503.688, 310.102)
   figures: power_mw=288.49

The drop is solved with the M9 straps as ideal sources. From the solver's
voltage list (``ir/VDD.voltage.csv``, read with a short Python script,
not kept), the worst nodes are the tiles' supply nodes on their edge away
from the spine (upper row at y = 310.1 um, lower row at y = 50 um), 13 to
14.5 mV; the worst standard cells sit at 11.7 mV (clock buffers in the
channel at x = 102 um, y = 238.4 um). The average is 2.3 mV. The top's
grid (M5 every 5.4 um, M6 every 10.8 um, M7 to M9 every 21.6 um) has not
been changed yet; the miss stands in ``signoff/pending`` (review finding
S13).

Run top-ir-grid: a denser grid, tried on the placed top
-------------------------------------------------------

OpenROAD's own drop analysis (``analyze_power_grid -net VDD -source_type
STRAPS``) on the placed top of run top-route-second (``3_place.odb``), with
sign-off's sheet and via resistances set on every layer, instance power
from the slow-corner libraries at default activity, and each tile at its
own 9.888 mW (a ``/tmp`` script, not kept). With the grid of the flow it
gave the same worst drop as sign-off on the routed top; rebuilding the
grid with M6 every 5.4 um and M7 every 10.8 um (``pdngen -ripup``, then
``flow/top/pdn.tcl`` with those two pitches) halved it:

.. code-block:: text

   grid                                worst drop        average   power
   M6 10.8 um, M7 21.6 um (the flow)   14.5 mV, 2.08%    2.38 mV   0.277 W
   M6 5.4 um, M7 10.8 um               7.08 mV, 1.01%    0.86 mV   0.277 W

``flow/top/pdn.tcl`` now builds the denser grid. PDN-0195 (vias removed
between M5 and M6) appears 184 times with it, at y = 137.964 um, the top
edge of the lower tile row; the 64 PDN-0110 warnings (no via between M5
and M6) are the same as before. The top has not yet been taken through
routing with it, so the miss of run top-power-ir stays in
``signoff/pending``.
