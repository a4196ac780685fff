// =============================================================================
// ptt_axi_slave.sv : AXI4-Lite channel logic in axi_clk
// =============================================================================

module ptt_axi_slave (
  input  logic        axi_clk,
  input  logic        reset,
  input  logic        axi_hold,
  input  logic        core_hold,
  input  logic        core_reset,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        cfg_write,
  output logic [9:0]  cfg_write_address,
  output logic [31:0] cfg_write_data,
  output logic [3:0]  cfg_write_bytes,
  output logic [9:0]  cfg_read_address,
  input  logic [31:0] cfg_read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // ---------------------------------------------------------------------------
  // Port masks
  // ---------------------------------------------------------------------------

  // Every output comes from an axi_clk register, masked only by the AXI
  // reset. The handshakes use the masked outputs, so nothing is taken that
  // the master did not see accepted.
  logic        awready;
  logic        wready;
  logic        bvalid;
  logic [1:0]  bresp;
  logic        arready;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;
  logic aw_taken;
  logic w_taken;
  logic b_taken;
  logic ar_taken;
  logic r_taken;

  assign axi_awready = awready && !axi_hold;
  assign axi_wready  = wready && !axi_hold;
  assign axi_arready = arready && !axi_hold;
  assign axi_bvalid  = bvalid && !axi_hold;
  assign axi_rvalid  = rvalid && !axi_hold;

  // The responses are held at zero too, because after a reset with axi_clk
  // stopped they stay unknown until the channel logic is cleared.
  // The read data follows the response's error bit, so that one register
  // decides the whole answer.
  assign axi_bresp = bresp & {2{!axi_hold}};
  assign axi_rresp = rresp & {2{!axi_hold}};
  assign axi_rdata = rdata & {32{!axi_hold && !rresp[1]}};

  // Address bits [1:0] are ignored
  logic unused_address;

  assign unused_address = ^{axi_awaddr[1:0], axi_araddr[1:0]};

  assign aw_taken = axi_awvalid && axi_awready;
  assign w_taken  = axi_wvalid && axi_wready;
  assign b_taken  = axi_bvalid && axi_bready;
  assign ar_taken = axi_arvalid && axi_arready;
  assign r_taken  = axi_rvalid && axi_rready;

  // An access answered after rst_n has fallen gets SLVERR, also in the
  // cycles before the core reset has reached the registers. core_hold comes
  // from a clk register, so every axi_clk register sees it at the same edge.
  logic core_down;

  assign core_down = core_hold || core_reset;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  logic       address_full;
  logic       data_full;
  logic       write_go;
  logic       address_full_next;
  logic       data_full_next;
  logic       bvalid_next;

  // The request is held for one axi_clk cycle and done by the register file
  // at the clk edge that ends it. An AXI reset drops it at once.
  assign write_go  = address_full && data_full && !bvalid;
  assign cfg_write = write_go && !axi_hold;

  assign address_full_next = write_go ? 1'b0 : (address_full || aw_taken);
  assign data_full_next    = write_go ? 1'b0 : (data_full || w_taken);
  assign bvalid_next       = write_go || (bvalid && !b_taken);

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      address_full <= 1'b0;
      data_full    <= 1'b0;
      bvalid       <= 1'b0;
      bresp        <= OKAY;
      awready      <= 1'b0;
      wready       <= 1'b0;
    end else begin
      address_full <= address_full_next;
      data_full    <= data_full_next;
      bvalid       <= bvalid_next;
      if (write_go) begin
        bresp <= core_down ? SLVERR : OKAY;
      end
      awready <= !core_down && !address_full_next && !bvalid_next;
      wready  <= !core_down && !data_full_next && !bvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_taken) begin
      cfg_write_address <= axi_awaddr[11:2];
    end
    if (w_taken) begin
      cfg_write_data  <= axi_wdata;
      cfg_write_bytes <= axi_wstrb;
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  // The register file needs three clk cycles after the axi_clk edge that
  // registers the address, so the data is taken two axi_clk cycles after it.
  logic read_full;
  logic read_late;
  logic read_busy_next;
  logic rvalid_next;

  assign rvalid_next    = read_late || (rvalid && !r_taken);
  assign read_busy_next = ar_taken || read_full || rvalid_next;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      read_full <= 1'b0;
      read_late <= 1'b0;
      rvalid    <= 1'b0;
      rresp     <= OKAY;
      rdata     <= '0;
      arready   <= 1'b0;
    end else begin
      read_full <= ar_taken;
      read_late <= read_full;
      rvalid    <= rvalid_next;
      if (read_late) begin
        rresp <= core_down ? SLVERR : OKAY;
        rdata <= cfg_read_data;
      end
      arready <= !core_down && !read_busy_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_taken) begin
      cfg_read_address <= axi_araddr[11:2];
    end
  end

endmodule
