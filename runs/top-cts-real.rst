Top clock tree on the routed tile's views
=========================================

The top placed on the routed tile's views (run top-place-real, RTL of
03bcc5b) was given its clock tree by ``flow/top/cts_pre.tcl`` and
``flow/top/cts_repair.tcl``, with two changes against the bring-up (run
top-cts-bringup):

* ``CTS_BUF_DISTANCE = 100``. The tree builder's own segment table had
  put a BUFx12 every 35 to 45 um, 13 buffers from the root to a register.
  Three trials of the tree alone on this placement (slow corner, before
  the branch trim) gave:

  .. code-block:: text

     stock:                 regs mean 945.7 ps (878 to 1121), tile pins 608 to 668, 2949 clock buffers
     clk pin moved north:   regs mean 870.7 ps (805 to 1044), tile pins 535 to 595
     pin moved, 100 um:     regs mean 774.5 ps (688 to 968),  tile pins 413 to 482, 2885 clock buffers

  The pin stays on the west edge; only the buffer distance was taken.
* The resets' input delay counts from the clock edge at the port instead
  of from the mean register arrival, since an asynchronous input has no
  relation to the tree. With the mean at 950 ps, the east reset
  synchronizer had missed its one-cycle wire bound by 803 ps.

First run
---------

The stage took 19 minutes (4 threads in the tree step).

.. code-block:: text

   [INFO FLW-0956] Branch trim: removed 58 and added 594 delay buffers, moved 117 branches,
                   offsets -22.1 to +176.1 ps, were -80.0 to +912.6 ps.
   [INFO FLW-0963] Tile registers -15.5 to +2.0 ps from the free registers at the slow corner,
                   were -125.7 to -53.2 ps, with 245.6 ps of insertion.
   [INFO RSZ-0046] Found 10117 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12798 hold buffers.
   [INFO FLW-0960] Late clock at the slow corner: registers 828.5 to 1030.3 ps, mean 853.5,
                   tile pins 596.0 to 612.4 ps, tile insertion 245.6 ps.
   [INFO FLW-0960] Late clock at the fast corner: registers 523.2 to 698.2 ps, mean 547.9,
                   tile pins 387.5 to 418.0 ps, tile insertion 148.1 ps.
   worst slack max -7.40
   worst slack min -219.22

Setup is within 8 ps of the period after repair. Hold is not: the repair
inserted 12,798 buffers and still left -219 ps.

Reading the hold paths
----------------------

A report of every failing hold endpoint on the repaired database
(placement parasitics, fast corner, one corner loaded) gives, worst first:

.. code-block:: text

   -194.2    256  trk_data[*] -> u_track_ingress.input_word[*]
   -149.2      4  scan_in[*] -> u_track_ingress.input_word[*]
    -76.5      4  trk_valid[*] -> u_track_ingress.input_valid[*]
    -69.7     34  u_track_ingress.slot_track[*] -> g_extrapolator[*].u_extrapolator.z0_1[*]
    -67.5    145  u_track_ingress.entry[*][*] -> u_track_ingress.input_word[*]
    -61.5     19  g_half[*].u_concentrator.out_data[*] -> g_half[*].u_concentrator.g_input[*].skid_data[*]
    -55.2    105  u_cluster_ingress.held_data_n[*] -> u_cluster_ingress.port_data[*]

The track input registers sit in the west-edge region. Their leaf buffer
hangs from the H-tree tap ``clkbuf_6_32`` behind three buffers that the
clock-net repair put on the 150 um wire to the edge (``max_length28016``,
``wire28015``, ``wire28014``), which clock them 214 ps after the mean at
the fast corner (698 against 484 ps). The branch trim moves a late leaf
only to a net of the free clock within 120 um that arrives early enough,
and there is none that near the edge, so the leaf stayed late. Their
input ports' hold counts from the mean arrival, so every track bit
misses, and so does every path from an on-time register into these
registers. The spread of 200 ps between branches also drives the
remaining misses of 40 to 70 ps across the core.

The cause was the late branch, not the data paths.

Second run: late leaves move to an early tap
--------------------------------------------

The branch trim now also takes a tap within reach that arrives more than
one buffer delay early, up to six, and makes up the difference with delay
buffers in front of the moved pin. A trial of the tree and trim alone
(slow and fast corners loaded) gave offsets of -19.7 to +32.7 ps against
the free registers' mean, and registers at 832 to 892 ps (slow) and 523 to
592 ps (fast). The whole stage was then run again:

.. code-block:: text

   [INFO FLW-0956] Branch trim: removed 65 and added 817 delay buffers, moved 179 branches,
                   offsets -19.3 to +33.0 ps, were -80.0 to +912.6 ps.
   [INFO RSZ-0046] Found 10191 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 12816 hold buffers.
   [INFO FLW-0960] Late clock at the slow corner: registers 829.1 to 888.7 ps, mean 854.2,
                   tile pins 596.0 to 612.4 ps, tile insertion 245.9 ps.
   [INFO FLW-0960] Late clock at the fast corner: registers 522.1 to 589.7 ps, mean 548.1,
                   tile pins 387.5 to 418.0 ps, tile insertion 148.4 ps.
   worst slack max -0.21
   worst slack min -76.57

The register spread at the slow corner fell from 202 to 60 ps, setup is
met to 0.2 ps and the hold miss left after repair fell from -219 to
-77 ps. The number of hold endpoints before repair did not fall (10,191,
total -176 ns, 17 ps an endpoint): most are short paths within a few ps
of the 10 ps repair margin, which the tile shows too (run tile-cts-hold,
3,816 hold buffers for 4,615 flops, half of them on scan inputs). The
stage took 17.5 minutes. This database was taken on to routing.
