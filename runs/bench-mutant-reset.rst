Bank write enable under the core reset
======================================

The top's mutation run at 74397f0 (``--only lock,design,bench,coverage,mutants``)
left one survivor of 30:

.. code-block:: text

   8,all,survived,,"rtl/top/ptt_bank.sv:24: bit 0 of a constant inverted in
   'if (reset) begin', in the logic of g_bank[1].u_bank.write_q"
   note: survivors were not tried for differences that no output uses: the design is too large

The mutant sets the reset value of the bank's write enable register to 1,
so that sector 1's SRAM sees ``we_in`` high for as long as the core reset
holds its bank registers.

Why the ports cannot show it
----------------------------

``access_q`` (the macro's ``ce_in``) and ``write_q`` (its ``we_in``) are
cleared by the same reset copy at the same edges, and are loaded together
at every other edge. The mutant's ``write_q`` therefore differs from the
design's only in cycles in which ``access_q`` is low. While ``ce_in`` is
low the macro writes no word and holds ``rd_out``.
``write_q`` drives ``we_in`` and nothing else. Memory contents and read
data then match the design's in every cycle for every input sequence, on
the RTL and on any netlist that keeps the two registers, so no stimulus
at the ports can expose the mutant. The design's own bench passed all
twelve runs with the mutant planted by hand in all sixteen banks, in a
copy of ``rtl/`` under ``build/``.

What can be seen is a macro input that is active during a reset. Users of
the real macro expect none, so the specification now states the
behaviour at the macro pins (Specification, section 5.1). Chip enable and
write enable are low at every macro from the fourth ``clk`` edge that
samples ``rst_n`` low until edge 5 of the release. The bound at the start
follows from the RTL, in which a cluster word taken at the second edge of
a reset still reaches its bank's registers at the third, because the
sector's reset copy arrives only then.

Test added
----------

The second bench gains a reset probe bound into ``ptt_top``, which counts
the ``clk`` edges that sample ``rst_n`` low and the release edges after
them. The SRAM probe at the pins of every ``fakeram_256x128`` then fails
the run in each cycle of that window in which ``ce_in`` or ``we_in`` is
high. A reset held from time zero gets one edge more, because with
``rst_n`` starting at 0 there is no falling edge and the synchronizer is
set only by the first clock edge. The bench fails when the reset probe is
not attached or no SRAM cycle was judged. Both probes bind into modules
that the flattened top of the mutation run keeps (the top itself and the
macro), so the check counts there. Every run judges at least its initial
reset.

Each line below is from a Verilator build under ``build/`` of a copy of
the RTL or the bench (nothing committed), with ``+probes`` unless the
design's own bench is named.

.. table:: Bad inputs

   ==========================================  ===================  =========================================================================
   Change                                      Verdict              First line
   ==========================================  ===================  =========================================================================
   mutant 8 planted in all banks               12 of 12 runs fail   cycle 5: sector 0: SRAM chip enable 0 and write enable 1 during the core
                                                                    reset
   the same, design's own bench                12 of 12 runs pass   BENCH PASS
   window held one edge longer at the release  ``reset_core`` and   cycle 575: sector 0: SRAM chip enable 1 and write enable 1 during the
                                               ``reset_both`` fail  core reset
   window opened at the third low edge         12 of 12 runs pass   (no run sends a cluster word at the second edge of a reset)
   no extra edge for the reset from time zero  ``test=sectors``     cycle 4: sector 11: SRAM chip enable 1 and write enable 1 during the core
   (start values 0)                            fails                reset
   reset probe not bound                       ``test=sectors``     cycle 11717: reset probe not attached at ptt_top
                                               fails
   ==========================================  ===================  =========================================================================

On the real RTL all twelve runs pass, and the probe prints for example
``reset: 544 SRAM cycles under the core reset held to chip enable and
write enable low`` (``test=sectors``) and 1,440 in ``test=reset_both``.
The start values were all ones, as in sign-off's mutation runs. With
zeros, and with random values from seeds 1 to 4, ``test=sectors`` also
passes.

Sign-off
--------

``signoff run signoff/ptt_top.toml --only lock,design,bench,coverage,mutants -j 2
--out build/signoff/top_fn_mut`` (signoff 1.6d) on this work, against
the run at 74397f0 with the same RTL:

.. table:: Function checks of the top

   ======  ========  ==================  ======================  ==================
   Run     Bench     Lines               Branches                Mutants
   ======  ========  ==================  ======================  ==================
   before  15 of 15  100% (929 of 929)   99.76% (422 of 423)     29 of 30, 20 of 20
   after   15 of 15  100% (929 of 929)   99.76% (422 of 423)     30 of 30, 20 of 20
   ======  ========  ==================  ======================  ==================

The draw is the same, and mutant 8 is now caught in sector 1 by the
second bench:

.. code-block:: text

   8,all,caught,"ptt_tb.test=table_edges,probes","rtl/top/ptt_bank.sv:24: ...
   BENCH FAIL: cycle 5: sector 1: SRAM chip enable 0 and write enable 1 during the core reset
   PASS  mutants      2 of 2 items passed, 913 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release

Lock, design, bench and coverage pass as before, with
``bench_cycles_per_event=51``, and the one uncovered branch is still
``ptt_reset_sync.sv`` line 29. On the flattened top of the mutation run,
without a mutant, the probe judged 544 SRAM cycles in ``test=sectors``
and 1,440 in ``test=reset_both``.

Not checked
-----------

The design's own bench cannot catch the mutant, and only that bench binds
at a release, so the release figure stays 29 of 30. Gate-level simulation
was not run with the second bench, which sign-off does not use there. The
window's start at the fourth low edge was not seen to be tight, since no
run asserts the core reset with a cluster word two edges before the
sector's reset copy arrives. The mutant planted by hand was in all
sixteen banks, while sign-off's run took the drawn one in sector 1 alone.

Two comments were edited after the sign-off run, the probe file's banner
and the configuration's note on the second bench. Only lock, design and
bench were run again on the final files (``--out build/signoff/top_bench_mut``,
15 of 15), with a Verilator lint of the second bench.
