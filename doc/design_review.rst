.. ===========================================================================
.. design_review.rst : review findings of the plan and their cover
.. ===========================================================================

==========================
Tulle-PTT Design Review
==========================

1. Findings
===========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second round of cases was worked
through the plan later. The table below gives each failing case, its
severity, the fix and the test or run that covers it. The bench runs are
named by their plusargs, as in ``design.json``.

.. table:: Findings and their cover

   ====  ========  ============================================  =============================================  ==============================
   No.   Severity  Failing case                                  Fix                                            Cover
   ====  ========  ============================================  =============================================  ==============================
   R1    serious   one result stream per tile into two merge     two result ports a tile (main and left), each  bench ``test=sectors``
                   nodes deadlocks with one matching track in    with its own valid, ready and end
                   the centre of every sector
   R2    serious   a shared result waits at its node for the     emission starts in all tiles on one cycle,     bench ``test=sectors``; latency
                   neighbour tile, 17 cycles against a limit     after a registered AND of their done flags     asserted in every run of the
                   of 5                                                                                         second bench, see section 2
   R3    serious   two row sets cannot hold one event per 56     result buffer frees the row set when           bench ``test=workload``,
                   cycles with unbalanced lanes and write        matching ends                                  ``FIGURE cycles_per_event``
                   bursts
   R4    serious   one lost cluster group stops the block        every group advances the count; a slot         bench ``test=hold``
                                                                 without the event's group reads as empty
   R5    serious   a core reset alone leaves the inputs out of   cluster words discarded in reset, sources      bench ``test=reset_core``,
                   step                                          restart at an event boundary, event numbers    ``test=reset_both``
                                                                 on both inputs
   R6    moderate  projected z wraps from +300 to -212           z saturated, track broadcast invalid and       bench ``test=overflow``
                                                                 counted
   R7    moderate  margin below the widened phi window misses    margin register holds at least 22, the         bench ``test=sectors``
                   a match across a boundary                     widest widened window
   R8    moderate  a margin write in flight duplicates results   each row stores its mark at capture; the       bench ``test=margin``
                                                                 margin is held for each event
   R9    moderate  more than 128 tracks reuse indices            first 128 kept, the rest dropped and counted   bench ``test=overflow``
   R10   moderate  a group of 15 words writes into the next      first 14 words kept, the rest dropped and      bench ``test=overflow``
                   slot                                          counted
   R11   minor     the top's estimate differs from the           plan states 23,500; first synthesis settles    first synthesis, runs/
                   requirements' figure                          it
   S1    serious   three events sent back to back: the third     two credits at the track ingress, returned     bench ``test=hold``
                   reaches the tiles while both row sets are     when an event's emission starts
                   busy and is lost
   S2    serious   after a core reset tracks and clusters        matching waits for a group at or after the     bench ``test=reset_core``
                   restart at different events and stay paired   event; a slot is used only when its stored
                   with the wrong crossings                      event number equals the track event; all
                                                                 cluster lanes restart at one event
   S3    moderate  the track index depends on valid gaps at      index by step (word position), then lane       bench ``test=sectors``
                   the ports
   S4    serious   an asynchronously asserted reset reaches      two plain registers behind each reset          bench ``test=regs``; the
                   synchronous resets at different times and     synchronizer drive synchronous resets and      crossing check
                   can write configuration address 0             gate control                                   (a run of the whole sign-off)
   S5    serious   a core reset stops ``axi_clk``, so AXI        ``axi_clk`` runs through a core reset; ready   bench ``test=regs``, ``test=reset_both``,
                   outputs stay at their power-up values and     outputs low, accepted accesses answered        four-state run
                   an accepted write is never answered           SLVERR; AXI outputs masked from the reset
   S6    serious   the top's ``scan_en`` reaches 16,304 pins     buffer tree built before global routing        run top-route-first
                   straight from its port: the flow's            (``flow/top/global_route_pre.tcl``), with the  (FLW-0972); scan shift on
                   constraints hold it at 0, so no repair        case analysis lifted for one repair            the global-route netlist
                   buffered it
   S7    serious   the top's clock tree hangs the west-edge      the branch trim moves a late leaf to an        run top-cts-real
                   track input registers from a tap 428 um       earlier tap within reach, with delay
                   away, 214 ps late; every track bit misses     buffers for the difference
                   hold
   S8    serious   the reset ports' wire bound counted from the  the resets' input delay counts from the clock  run top-cts-real (setup met
                   mean register arrival, which the tree puts    edge at the port                               after the tree); the top's
                   at 850 ps: the bound of one cycle missed by                                                  slack check has not run
                   803 ps
   S9    serious   skew across the hierarchy 209.5 ps (FF) and   the gates of at most 16 registers now hang on  run top-cts-gates (tree stage
                   hold -134 ps on the top's global-route        the register tree's leaf nets and drive their  and global route; not yet
                   netlist with the router's estimate            registers without a tree of their own          routed: open)
                                                                 (flow/top/cts_pre.tcl, cts_repair.tcl); gates
                                                                 of larger nets stay on the macro tree
   S10   serious   the top's detailed routing takes about two    small gated nets get no tree; the west end     top-route-west: 3,838 markers
                   hours a pass and left 43,254 markers after    zone is held at 60% of the target density for  after two passes; the table
                   its first: the west end zone packs 208        global placement                               copies: bench, coverage and
                   BUFx12 and 96 clock gates of the curvature    (flow/top/global_place_pre.tcl); at the        mutants pass (a8491a8); run
                   table into 200 um2, since every gated net     cause, the curvature table holds one copy for  top-route-freeze: the router
                   gets a three-buffer tree of its own; later,   each reader, so that every entry has one       ends with no marker after
                   the table's read multiplexer itself (each of  reader (RTL of a8491a8, spec section 5.2)      eight passes (25 minutes on 12
                   the 1,280 entry bits read by five 64-way                                                     threads at the freeze); run
                   multiplexers in one corner) crowds M2 to M4                                                  top-signoff-freeze: sign-off's
                                                                                                                routing check and LVS pass,
                                                                                                                and the deck finds 1 marker
                                                                                                                (702 on the old build)
   S11   serious   the worst flat hold misses are scan inputs    the top's tree is built to a plan (spec        run top-tree-plan (tree); run
                   whose chain neighbour hangs on another        section 4.2, flow/top/clock_tree.tcl) with     top-scan-order: hold cells
                   branch of the tree; after the hold ECO, port  hold also repaired on the global routes; each  after the tree 7,253 to 1,288,
                   paths remain: track inputs miss hold at FF,   region's section is matched again on the       of them on scan inputs 6,138
                   cluster inputs setup at SS, since the tree's  routed wires (flow/top/clock_tune.tcl); the    to 272; run top-signoff-25:
                   insertion of about 840 ps at SS carries the   scan chains are ordered by clock leaf after    track inputs setup -1.3 ps at
                   5% derates                                    the tree (flow/top/scan_order.tcl); the        SS, hold -13.4 ps at FF
                                                                 routed ECO swaps setup-critical cells to       (-14.4 ps in shift): open
                                                                 faster thresholds and gives the track inputs
                                                                 their delay cells with a 10 ps setup guard
   S12   serious   in shift mode the path from rst_n to          the path from a reset to a quiet output keeps  run top-slack-sdc (output
                   res_valid and res_end, through the east       the whole shift period (10 ns), as in func it  setup in shift passes)
                   reset stage's mask, got the reset bound of 4  keeps the whole core period
                   ns less the outputs' 4 ns outside, nothing:
                   -1.35 ns at 40 outputs
   S13   serious   static drop on the routed top 2.076% (VDD)    M6 straps every 5.4 um and M7 every 10.8 um    run top-ir-grid; sign-off ir
                   and 2.001% (VSS) against the top's 2%, worst  (flow/top/pdn.tcl): 1.01% on the placed top    passes on the routed top of
                   at the tiles' supply nodes                    in OpenROAD's analysis, against 2.08% with     run top-route-third (1.47%
                                                                 the old grid                                   VDD, 1.17% VSS)
   S14   serious   the tree builder's latency balancer finds no  axi_clk is deleted for the tree build alone    run top-tree-axi; run
                   clk path to the axi_clk registers, since the  and read again with the SDC before repair;     top-tree-plan: AXI registers
                   SDC defines axi_clk at the AXI clock gate's   the tree is now the project's own              676 to 707 ps at SS on the old
                   output, and delays the gate by ten buffers:   (flow/top/clock_tree.tcl), which keeps the     placement (trial g), within
                   the axi_clk domain arrived 155 ps after the   AXI gate whole, moves it to its registers and  the other registers' spread
                   median register                               levels it like the other gates
   S15   serious   every result of an event goes to one lane     the east concentrator shares the four result   bench ``test=node_group``,
                   group: 72 results of tiles 0, 1, 2, 8, 9 and  lanes among the eight half lanes, up to four   ``FIGURE cycles_per_event``
                   10 through nodes 0, 1, 8 and 9 take 74        beats a cycle in round-robin order, so the     42 (run result-lanes); result
                   cycles an event against 56, because lane k    longest stream is one half lane's 36 results:  latency in every run of the
                   takes nodes 2k, 2k+1, 2k+8 and 2k+9 alone     42 cycles an event                             second bench
                   and carries one result a cycle
   S16   serious   review of the top's new tree before its       taken before the build: a buffer at the pin's  run top-tree-plan (trials g to
                   build (one reviewer, on trial e of run        channel and a repeater on long trunk           i, and the build on the new
                   top-tree-plan): the trunk's wire RC sets      segments; no padding to the latest region;     RTL); bank hold and clock slew
                   most of the insertion; padding every region   gates cloned per cluster; a driver next to     on the routed top: open
                   to the latest is a delay chain in another     each tile pin; banks two levels early; the
                   name; gates across regions and capped gates   spec states the port budgets' dependence on
                   leave registers up to 118 ps off; one level   the whole insertion. Not taken: the trunk on
                   early does not give the banks 50 ps of hold   M6 and M7, a bank offset in ps and balancing
                   at FF; 141 clock pins over 60 ps at TT; the   at both corners
                   port budgets get no reconvergence credit
   S17   serious   review of the curvature table's copies (one   the write decision is one clk register, set    review of a8491a8 (formal
                   reviewer, commit a8491a8): an AXI reset that  at the end of the write's first clk cycle;     models and 1,036 injected
                   lands in a write's last clk cycle masks the   each copy registers strobe, entry and data     faults); bench
                   strobe without a register in between, so it   together and writes one clk cycle later, so    ``test=table_edges`` and the
                   can reach some copies' clock gates in time    all five copies take the same decision at the  table probe in every run of
                   and others not, and the copies then differ    same edge and the three line up by             the second bench catch 60 of
                   while the readback shows copy 4 only; in      construction in every mode (spec section 5.2,  60 injected single-lane faults
                   capture mode each copy writes the previous    commit 38c9fc4); cut-off at clk edge 1 after   (52 before, run table-lanes);
                   cycle's entry; the bench misses faults in     the later of AW and W (interface datasheet,    an AXI reset at the cut-off
                   one lane's copy (146 of 1,024 injected        section 6); the spec's words on the copies     edge is not in the bench: open
                   faults survive, most at window edges); the    limited to mode func; a probe compares each
                   readback never reads a lane's copy            lane's read data with the bench's image of
                                                                 the table, and a run sends tracks at both
                                                                 window edges of every entry on every lane
   ====  ========  ============================================  =============================================  ==============================

2. Open points
==============

The fixed latencies are not visible at the block's ports, and the
design's own bench must not reach inside the design, because it also runs
on the netlists. A second bench repeats every run with the option
``+probes`` and binds probes into the RTL. Each bank read, taken at the
SRAM's enable pins, must reach the tile's comparator register with its
word within 4 cycles. Each result beat that meets no other must reach
``res_data`` within 5 cycles of the first cycle that its tile port shows
it. A beat meets no other when it enters its half lane alone or with the
beat that its node merges with it, no earlier beat of the half lane has
been held up, no more than four half lanes hold beats, and the previous
event's ``res_end`` leaves by the cycle before the beat would reach the
output. The lone streams at the end of ``test=sectors`` give such beats
in six of the eight half lanes, among them the left port of tile 4 beside
a 14-word slot in sector 3, the case of finding R2, and the runs together
give them in all eight.
The second bench also times the WEIGHT write inside a group read from the
tiles' bank ports, where the design's own bench uses a fixed delay. In
every cycle it also holds each lane's curvature table read data against
an image of the table that it keeps from the AXI writes. It
counts for coverage and mutants, but not in the bench check or at a
release.
