// =============================================================================
// ptt_probes.sv : latency, matching and reset probes bound into the design
// =============================================================================

`timescale 1ns/1ps

// The design's own bench stays portable to netlists and names nothing inside
// the design. This file is added only in the second bench, which binds the
// probes below into the RTL. A probe whose module a netlist has flattened
// away is not attached, and the checks that need it then stand down.

// =============================================================================
// Bank read, at the pins of the SRAM macro
// =============================================================================

module ptt_sram_probe (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [127:0] rd_out
);

  import ptt_probes::*;

  int          sector;
  int unsigned edges;
  bit          reading;

  initial begin
    edges = 0;
    reading = 1'b0;
    sector = sector_of($sformatf("%m"), "g_bank[");
    if (sector >= 0)
      sram_seen[sector] = 1'b1;
  end

  always @(posedge clk)
    edges++;

  // A read sampled at edge n puts its word on rd_out in cycle n + 1
  always @(negedge clk) begin
    if (sector >= 0) begin
      if (sram_quiet) begin
        quiet_checked++;
        if (ce_in || we_in)
          fail(edges, $sformatf("sector %0d: SRAM chip enable %0b and write enable %0b during the core reset",
                                sector, ce_in, we_in));
      end
      if (reading && compare_seen[sector])
        reads[sector].push_back('{stamp: edges, data: rd_out});
      reading = ce_in && !we_in;
      if (reading)
        bank_reads[sector]++;
    end
  end

endmodule

// =============================================================================
// Core reset window for the SRAM pins
// =============================================================================

module ptt_reset_probe (
  input logic clk,
  input logic rst_n
);

  import ptt_probes::*;

  int low_edges;
  int release_edge;
  bit reached;
  bit from_start;

  initial begin
    low_edges = 0;
    release_edge = QUIET_UNTIL;
    reached = 1'b0;
    from_start = 1'b1;
    sram_quiet = 1'b0;
    reset_seen = 1'b1;
  end

  // A reset held from time zero has no falling edge when rst_n starts at 0,
  // so the synchronizer is set only by the first clock edge. That reset is
  // given one edge more.
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges++;
      release_edge = -1;
      if (low_edges >= QUIET_FROM + int'(from_start))
        reached = 1'b1;
    end else begin
      low_edges = 0;
      from_start = 1'b0;
      if (release_edge < QUIET_UNTIL)
        release_edge++;
      if (release_edge >= QUIET_UNTIL)
        reached = 1'b0;
    end
    sram_quiet = reached;
  end

endmodule

// =============================================================================
// Tile comparator input register
// =============================================================================

module ptt_compare_probe (
  input logic         clk,
  input logic         tile_rst,
  input logic         compare_valid,
  input logic [127:0] compare_data
);

  import ptt_probes::*;

  int          sector;
  int unsigned edges;
  bit          armed;

  initial begin
    edges = 0;
    armed = 1'b0;
    sector = sector_of($sformatf("%m"), "g_tile[");
    if (sector >= 0)
      compare_seen[sector] = 1'b1;
  end

  always @(posedge clk)
    edges++;

  // Latency from the cycle in which the SRAM pins carry the read to the
  // cycle in which the comparator register holds its word
  always @(negedge clk) begin
    int unsigned now;
    int          latency;
    read_t       read;

    now = edges + 1;
    if (tile_rst)
      armed = 1'b1;

    // Nothing is judged before the first reset, since the state is random.
    if (sector >= 0 && sram_seen[sector]) begin
      if (tile_rst || !armed) begin
        reads[sector].delete();
      end else if (compare_valid) begin
        if (reads[sector].size() == 0) begin
          fail(now, $sformatf("sector %0d: comparator word with no bank read", sector));
        end else begin
          read = reads[sector].pop_front();
          latency = int'(now - read.stamp);
          reads_checked++;
          if (latency > read_latency_max)
            read_latency_max = latency;
          if (latency > READ_LIMIT)
            fail(now, $sformatf("sector %0d: bank read of cycle %0d reached the comparator after %0d cycles, limit %0d",
                                sector, read.stamp, latency, READ_LIMIT));
          if (compare_data != read.data)
            fail(now, $sformatf("sector %0d: comparator word %032h, bank read of cycle %0d gave %032h",
                                sector, compare_data, read.stamp, read.data));
        end
      end
      if (reads[sector].size() != 0 && int'(now - reads[sector][0].stamp) > READ_LIMIT) begin
        fail(now, $sformatf("sector %0d: bank read of cycle %0d has not reached the comparator after %0d cycles",
                            sector, reads[sector][0].stamp, READ_LIMIT));
        void'(reads[sector].pop_front());
      end
    end
  end

endmodule

// =============================================================================
// Tile result ports
// =============================================================================

module ptt_port_probe (
  input logic        clk,
  input logic        tile_rst,
  input logic [3:0]  tile_sector,
  input logic        main_valid,
  input logic [35:0] main_data,
  input logic        main_end,
  input logic        main_ready,
  input logic        left_valid,
  input logic [35:0] left_data,
  input logic        left_end,
  input logic        left_ready
);

  import ptt_probes::*;

  int          sector;
  int unsigned edges;
  int unsigned main_shown;
  int unsigned left_shown;
  bit          main_waiting;
  bit          left_waiting;
  int unsigned main_epoch;
  int unsigned left_epoch;
  bit          armed;

  initial begin
    edges = 0;
    armed = 1'b0;
    sector = -1;
    main_waiting = 1'b0;
    left_waiting = 1'b0;
    main_epoch = 0;
    left_epoch = 0;
  end

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    int unsigned now;

    now = edges + 1;
    if (sector < 0) begin
      sector = int'(tile_sector);
      port_seen[sector] = 1'b1;
    end

    if (tile_rst) begin
      armed = 1'b1;
      main_waiting = 1'b0;
      left_waiting = 1'b0;
      main_epoch = 0;
      left_epoch = 0;
    end else if (armed) begin

      // A beat is timed from the first cycle that the port shows it
      if (main_valid && !main_waiting) begin
        main_shown = now;
        main_waiting = 1'b1;
      end
      if (main_valid && main_ready) begin
        beats.push_back('{stamp: now, shown: main_shown, sector: 4'(sector), left: 1'b0,
                          last: main_end, track: main_data[6:0], epoch: main_epoch});
        main_waiting = 1'b0;
        if (main_end)
          main_epoch++;
      end

      if (left_valid && !left_waiting) begin
        left_shown = now;
        left_waiting = 1'b1;
      end
      if (left_valid && left_ready) begin
        beats.push_back('{stamp: now, shown: left_shown, sector: 4'(sector), left: 1'b1,
                          last: left_end, track: left_data[6:0], epoch: left_epoch});
        left_waiting = 1'b0;
        if (left_end)
          left_epoch++;
      end
    end
  end

endmodule

// =============================================================================
// Result port latency, from a tile port to res_data
// =============================================================================

module ptt_result_latency (
  input logic         clk,
  input logic         rst_n,
  input logic [3:0]   res_valid,
  input logic [191:0] res_data,
  input logic         res_end
);

  import ptt_probes::*;

  // Half lane k of a half carries nodes 2k and 2k+1 of that half, and the
  // east concentrator passes the beats of up to four half lanes a cycle onto
  // any result lane (Interface Datasheet, section 4.5). A beat meets no other
  // when it enters its half lane alone, or with the beat of the same track
  // that its node merges with it, while no earlier beat of the half lane has
  // been held up and no more than four half lanes hold beats. Such a beat
  // must reach res_data within RESULT_LIMIT cycles of the first cycle that
  // its port shows it.
  localparam int GROUPS     = 8;
  localparam int EAST_LANES = 4;

  typedef struct packed {
    int unsigned shown;
    int unsigned stamp;
    int unsigned epoch;
    logic [3:0]  sector;
    logic        left;
    logic [6:0]  track;
    logic        alone;
    logic        behind;
  } pending_t;

  pending_t    pending [GROUPS][$];
  bit          disturbed [GROUPS];
  int unsigned end_cycle [$];
  int unsigned edges;

  initial begin
    edges = 0;
    for (int group = 0; group < GROUPS; group++)
      disturbed[group] = 1'b0;
  end

  function automatic int group_of(logic [3:0] sector, logic left);
    int node;
    node = left ? (int'(sector) + SECTORS - 1) % SECTORS : int'(sector);
    return node / 2;
  endfunction

  function automatic bit partners(beat_t first, beat_t second);
    return first.track == second.track && first.left != second.left
           && ((first.left ? first.sector : second.sector) == 4'((first.left ? second.sector : first.sector) + 1));
  endfunction

  function automatic void disturb(int group, int from);
    disturbed[group] = 1'b1;
    for (int k = from; k < pending[group].size(); k++)
      pending[group][k].alone = 1'b0;
  endfunction

  // Take every port beat of one cycle. A beat of the next event that follows
  // the previous event's end beat is marked behind until that event's
  // res_end is seen.
  function automatic void enter(beat_t batch [$]);
    int entering [GROUPS];
    int busy;
    for (int group = 0; group < GROUPS; group++)
      entering[group] = 0;
    foreach (batch[k]) begin
      bit merged;
      if (batch[k].last)
        continue;
      merged = 1'b0;
      for (int j = 0; j < k; j++)
        if (!batch[j].last && partners(batch[j], batch[k]))
          merged = 1'b1;
      if (!merged)
        entering[group_of(batch[k].sector, batch[k].left)]++;
    end
    for (int group = 0; group < GROUPS; group++)
      if (entering[group] > 1)
        disturbed[group] = 1'b1;
    foreach (batch[k])
      if (!batch[k].last) begin
        int group;
        group = group_of(batch[k].sector, batch[k].left);
        pending[group].push_back('{shown: batch[k].shown, stamp: batch[k].stamp,
                                   epoch: batch[k].epoch, sector: batch[k].sector,
                                   left: batch[k].left, track: batch[k].track,
                                   alone: !disturbed[group],
                                   behind: batch[k].epoch > end_cycle.size()});
      end

    // more half lanes with beats than east lanes
    busy = 0;
    for (int group = 0; group < GROUPS; group++)
      busy += int'(pending[group].size() != 0);
    if (busy > EAST_LANES)
      for (int group = 0; group < GROUPS; group++)
        if (pending[group].size() != 0)
          disturb(group, 0);
  endfunction

  // The previous event's end beat is out of the way when its res_end leaves
  // by the cycle before the beat would reach res_data.
  function automatic void settle(int unsigned now);
    for (int group = 0; group < GROUPS; group++) begin
      foreach (pending[group][k]) begin
        if (pending[group][k].behind) begin
          int unsigned clear;
          clear = pending[group][k].stamp + RESULT_LIMIT - 1;
          if (pending[group][k].epoch <= end_cycle.size()) begin
            pending[group][k].behind = 1'b0;
            if (end_cycle[pending[group][k].epoch - 1] > clear)
              disturb(group, k);
          end else if (now >= clear) begin
            pending[group][k].behind = 1'b0;
            disturb(group, k);
          end
        end
      end
    end
  endfunction

  // Retire the oldest beat of a tile and track from either of the tile's
  // ports, or from one port when side is 0 (main) or 1 (left). Returns the
  // port taken, 1 for left, or -1.
  function automatic int take(logic [3:0] sector, int side, logic [6:0] track, int unsigned lane, int unsigned now);
    int found_group;
    int found_index;
    found_group = -1;
    found_index = -1;
    for (int port = 0; port < 2; port++) begin
      int group;
      if (side >= 0 && side != port)
        continue;
      group = group_of(sector, 1'(port));
      foreach (pending[group][k]) begin
        if (pending[group][k].sector == sector && pending[group][k].track == track
            && int'(pending[group][k].left) == port) begin
          if (found_group < 0 || pending[group][k].stamp < pending[found_group][found_index].stamp) begin
            found_group = group;
            found_index = k;
          end
          break;
        end
      end
    end
    if (found_group < 0)
      return -1;
    begin
      pending_t entry;
      int       latency;
      entry = pending[found_group][found_index];
      latency = int'(now - entry.shown);
      if (entry.alone) begin
        beats_checked++;
        if (latency > beat_latency_max)
          beat_latency_max = latency;
        if (latency > RESULT_LIMIT)
          fail(now, $sformatf("tile %0d %s port, track %0d, shown in cycle %0d, left on lane %0d after %0d cycles with no contention, limit %0d",
                              sector, entry.left ? "left" : "main", track, entry.shown, lane, latency, RESULT_LIMIT));
      end
      pending[found_group].delete(found_index);
      return int'(entry.left);
    end
  endfunction

  always @(posedge clk) begin
    int unsigned now;
    beat_t       batch [$];

    edges++;
    now = edges;
    if (!rst_n) begin
      beats.delete();
      end_cycle.delete();
      for (int group = 0; group < GROUPS; group++) begin
        pending[group].delete();
        disturbed[group] = 1'b0;
      end
    end else if (count(port_seen) == SECTORS) begin

      // port beats up to this cycle, one cycle at a time
      while (beats.size() != 0 && beats[0].stamp <= now) begin
        int unsigned stamp;
        stamp = beats[0].stamp;
        batch.delete();
        while (beats.size() != 0 && beats[0].stamp == stamp)
          batch.push_back(beats.pop_front());
        enter(batch);
      end

      if (res_end)
        end_cycle.push_back(now);
      settle(now);

      // results of this cycle
      for (int lane = 0; lane < 4; lane++) begin
        if (res_valid[lane]) begin
          logic [47:0] word;
          logic [3:0]  sector;
          int          side;
          word = res_data[48 * lane +: 48];
          sector = word[10:7];
          side = take(sector, -1, word[6:0], lane, now);
          if (side < 0)
            fail(now, $sformatf("lane %0d: result of tile %0d track %0d with no beat at a port of that tile",
                                lane, sector, word[6:0]));
          else if (word[47] && take(side == 1 ? sector - 4'd1 : sector + 4'd1, side == 1 ? 0 : 1, word[6:0], lane, now) < 0)
            fail(now, $sformatf("lane %0d: merged result of tile %0d track %0d with no partner beat",
                                lane, sector, word[6:0]));
        end
      end
      for (int group = 0; group < GROUPS; group++)
        if (pending[group].size() == 0)
          disturbed[group] = 1'b0;
    end
  end

endmodule

// =============================================================================
// Curvature table image, from the AXI ports
// =============================================================================

module ptt_table_image (
  input logic        clk,
  input logic        rst_n,
  input logic        aclk_phase,
  input logic        axi_aresetn,
  input logic        axi_awvalid,
  input logic        axi_awready,
  input logic [11:0] axi_awaddr,
  input logic        axi_wvalid,
  input logic        axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0]  axi_wstrb,
  input logic        axi_bvalid,
  input logic        axi_bready,
  input logic [1:0]  axi_bresp,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic [11:0] axi_araddr,
  input logic        axi_rvalid,
  input logic        axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp
);

  import ptt_probes::*;

  // A write lands in the core domain before its response, and the lane
  // registers show it one cycle later, so both values stay allowed for
  // this many cycles after the response.
  localparam int SETTLE_CYCLES = 2;

  int unsigned edges;
  int          high_edges;
  bit          aw_held;
  bit          w_held;
  bit          writing;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [19:0] old_values [$];
  int          settle_entry;
  int          settle_count;
  logic [19:0] settled_values [$];
  bit          reading;
  logic [11:0] read_address;

  initial begin
    edges = 0;
    high_edges = 0;
    aw_held = 1'b0;
    w_held = 1'b0;
    writing = 1'b0;
    reading = 1'b0;
    settle_entry = -1;
    settle_count = 0;
    table_settled = 1'b0;
  end

  function automatic bit is_table(logic [11:0] address);
    return address[11:8] == 4'h1;
  endfunction

  function automatic logic [19:0] merge(logic [19:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [19:0] value;
    value = old;
    if (strobe[0])
      value[7:0] = data[7:0];
    if (strobe[1])
      value[15:8] = data[15:8];
    if (strobe[2])
      value[19:16] = data[19:16];
    return value;
  endfunction

  function automatic void add_value(int entry, logic [19:0] value);
    if (!table_allows(entry, value))
      table_image[entry].push_back(value);
  endfunction

  always @(posedge clk) begin
    edges++;

    // core reset
    if (!rst_n) begin
      high_edges = 0;
      table_settled = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        table_image[entry].delete();
        table_image[entry].push_back(20'd0);
      end
      aw_held = 1'b0;
      w_held = 1'b0;
      writing = 1'b0;
      reading = 1'b0;
      settle_entry = -1;
    end else begin
      if (high_edges < 2)
        high_edges++;
      table_settled = high_edges >= 2;

      // end of a write's uncertain window
      if (settle_entry >= 0) begin
        settle_count--;
        if (settle_count <= 0) begin
          table_image[settle_entry] = settled_values;
          settle_entry = -1;
        end
      end

      if (aclk_phase && !axi_aresetn) begin
        // a write cut by the AXI reset may have landed or not
        aw_held = 1'b0;
        w_held = 1'b0;
        writing = 1'b0;
        reading = 1'b0;
      end else if (aclk_phase) begin

        // write accepted
        if (axi_awvalid && axi_awready) begin
          aw_held = 1'b1;
          write_address = axi_awaddr;
        end
        if (axi_wvalid && axi_wready) begin
          w_held = 1'b1;
          write_data = axi_wdata;
          write_strobe = axi_wstrb;
        end
        if (aw_held && w_held) begin
          aw_held = 1'b0;
          w_held = 1'b0;
          if (is_table(write_address)) begin
            int entry;
            if (settle_entry >= 0) begin
              table_image[settle_entry] = settled_values;
              settle_entry = -1;
            end
            entry = int'(write_address[7:2]);
            old_values = table_image[entry];
            foreach (old_values[k])
              add_value(entry, merge(old_values[k], write_data, write_strobe));
            writing = 1'b1;
          end
        end

        // write response; a refused write was cut by a core reset
        if (axi_bvalid && axi_bready && writing) begin
          writing = 1'b0;
          if (axi_bresp == 2'b00) begin
            if (settle_entry >= 0)
              table_image[settle_entry] = settled_values;
            settle_entry = int'(write_address[7:2]);
            settle_count = SETTLE_CYCLES;
            settled_values.delete();
            foreach (old_values[k])
              settled_values.push_back(merge(old_values[k], write_data, write_strobe));
          end
        end

        // a readback settles an entry that a cut write left open
        if (axi_arvalid && axi_arready) begin
          reading = is_table(axi_araddr);
          read_address = axi_araddr;
        end else if (axi_rvalid && axi_rready && reading) begin
          int entry;
          reading = 1'b0;
          entry = int'(read_address[7:2]);
          if (axi_rresp == 2'b00 && !writing && settle_entry < 0 && table_image[entry].size() > 1) begin
            if (table_allows(entry, axi_rdata[19:0])) begin
              table_image[entry].delete();
              table_image[entry].push_back(axi_rdata[19:0]);
            end else begin
              fail(edges, $sformatf("table entry %0d read back as %05h, outside the image", entry, axi_rdata[19:0]));
            end
          end
        end
      end
    end
  end

endmodule

// =============================================================================
// Curvature table read data of each lane
// =============================================================================

module ptt_table_lane_probe (
  input logic             clk,
  input logic [3:0][5:0]  read_entry,
  input logic [3:0][19:0] read_data
);

  import ptt_probes::*;

  int unsigned edges;
  bit          sampled;
  logic [5:0]  entry_before [LANES];

  initial begin
    edges = 0;
    sampled = 1'b0;
    table_lanes_seen = 1'b1;
  end

  always @(posedge clk)
    edges++;

  // The lane register takes the entry addressed in the cycle before, so
  // read_data is held against the entry sampled half a cycle earlier.
  always @(negedge clk) begin
    if (sampled && table_settled) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int entry;
        entry = int'(entry_before[lane]);
        table_lane_reads++;
        table_lane_entries[lane][entry] = 1'b1;
        if (!table_allows(entry, read_data[lane])) begin
          string others;
          others = "";
          for (int k = 1; k < table_image[entry].size(); k++)
            others = {others, $sformatf(" or %05h", table_image[entry][k])};
          fail(edges, $sformatf("lane %0d read table entry %0d as %05h, the image holds %05h%s",
                                lane, entry, read_data[lane], table_image[entry][0], others));
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++)
      entry_before[lane] = read_entry[lane];
    sampled = 1'b1;
  end

endmodule

// =============================================================================
// Attachment
// =============================================================================

// Start of the bank read latency: the SRAM's own enable pins
bind fakeram_256x128 ptt_sram_probe u_sram_probe (
  .clk    (clk),
  .ce_in  (ce_in),
  .we_in  (we_in),
  .rd_out (rd_out)
);

// SRAM pins under the core reset, at the top's own reset port
bind ptt_top ptt_reset_probe u_reset_probe (
  .clk   (clk),
  .rst_n (rst_n)
);

// End of the bank read latency: the comparator input register
bind ptt_tile_match ptt_compare_probe u_compare_probe (
  .clk           (clk),
  .tile_rst      (tile_rst),
  .compare_valid (compare_valid),
  .compare_data  (compare_data)
);

// Start of the result latency: the tile's result ports, whose names every
// netlist of the tile keeps
bind ptt_tile ptt_port_probe u_port_probe (
  .clk         (clk),
  .tile_rst    (tile_rst),
  .tile_sector (tile_sector),
  .main_valid  (main_valid),
  .main_data   (main_data),
  .main_end    (main_end),
  .main_ready  (main_ready),
  .left_valid  (left_valid),
  .left_data   (left_data),
  .left_end    (left_end),
  .left_ready  (left_ready)
);

// End of the result latency: the output port
bind ptt_top ptt_result_latency u_result_latency (
  .clk       (clk),
  .rst_n     (rst_n),
  .res_valid (res_valid),
  .res_data  (res_data),
  .res_end   (res_end)
);

// Curvature table: the image from the AXI ports, and each lane's read data at
// the table's own read ports
bind ptt_top ptt_table_image u_table_image (
  .clk         (clk),
  .rst_n       (rst_n),
  .aclk_phase  (aclk_phase),
  .axi_aresetn (axi_aresetn),
  .axi_awvalid (axi_awvalid),
  .axi_awready (axi_awready),
  .axi_awaddr  (axi_awaddr),
  .axi_wvalid  (axi_wvalid),
  .axi_wready  (axi_wready),
  .axi_wdata   (axi_wdata),
  .axi_wstrb   (axi_wstrb),
  .axi_bvalid  (axi_bvalid),
  .axi_bready  (axi_bready),
  .axi_bresp   (axi_bresp),
  .axi_arvalid (axi_arvalid),
  .axi_arready (axi_arready),
  .axi_araddr  (axi_araddr),
  .axi_rvalid  (axi_rvalid),
  .axi_rready  (axi_rready),
  .axi_rdata   (axi_rdata),
  .axi_rresp   (axi_rresp)
);

bind ptt_curv_table ptt_table_lane_probe u_lane_probe (
  .clk        (clk),
  .read_entry (read_entry),
  .read_data  (read_data)
);
