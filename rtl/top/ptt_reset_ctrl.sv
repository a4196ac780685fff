// =============================================================================
// ptt_reset_ctrl.sv : reset synchronizers and reset distribution
// =============================================================================

module ptt_reset_ctrl #(
  parameter int COPIES = 1
) (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_aresetn,
  input  logic test_mode,
  output logic core_hold,
  output logic [COPIES-1:0] core_reset_unit,
  output logic west_hold,
  output logic east_hold,
  output logic axi_hold,
  output logic axi_reset_unit,
  output logic both_reset
);

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  logic core_sync;
  logic core_plain_first;
  logic core_plain_last;

  ptt_reset_sync u_core_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .in_reset  (core_sync)
  );

  // Only the plain stages drive synchronous resets, so that every register
  // sees an asynchronous assertion on the same edge.
  always_ff @(posedge clk) begin
    core_plain_first <= core_sync;
    core_plain_last  <= core_plain_first;
  end

  // The AXI side takes the first plain stage, a clk register, because it
  // uses the reset as data in several axi_clk registers.
  assign core_hold = core_plain_first;

  // One copy of the last stage for each tile, sector and unit, placed near
  // its loads. The keep attribute stops synthesis from merging the copies.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      core_reset_unit[copy] <= core_plain_last;
    end
  end

  // Synchronizers of their own for the track readies at the west end and the
  // result outputs at the east end, so that the masks do not cross the die.
  ptt_reset_sync u_west_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .in_reset  (west_hold)
  );

  ptt_reset_sync u_east_sync (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .in_reset  (east_hold)
  );

  // ---------------------------------------------------------------------------
  // AXI domain
  // ---------------------------------------------------------------------------

  logic axi_sync;
  logic axi_plain_first;
  logic axi_plain_last;
  logic axi_copy;

  ptt_reset_sync u_axi_sync (
    .clk       (axi_clk),
    .reset_n   (axi_aresetn),
    .test_mode (test_mode),
    .in_reset  (axi_sync)
  );

  always_ff @(posedge axi_clk) begin
    axi_plain_first <= axi_sync;
    axi_plain_last  <= axi_plain_first;
    axi_copy        <= axi_plain_last;
  end

  // The hold covers the plain stages too. After a reset with axi_clk stopped
  // the AXI registers are unknown until the copy has cleared them.
  assign axi_hold       = axi_sync | axi_plain_last;
  assign axi_reset_unit = axi_copy;

  // ---------------------------------------------------------------------------
  // AXI reset seen from the core clock
  // ---------------------------------------------------------------------------

  // axi_clk is stopped while both resets are asserted, so the release of the
  // AXI reset is also synchronized to clk to restart it.
  logic axi_view_sync;
  logic axi_view_first;
  logic axi_view_last;

  ptt_reset_sync u_axi_view_sync (
    .clk       (clk),
    .reset_n   (axi_aresetn),
    .test_mode (test_mode),
    .in_reset  (axi_view_sync)
  );

  always_ff @(posedge clk) begin
    axi_view_first <= axi_view_sync;
    axi_view_last  <= axi_view_first;
  end

  assign both_reset = core_plain_last & axi_view_last;

endmodule
