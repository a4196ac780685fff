// =============================================================================
// ptt_bank_ctrl.sv : slot state, group writes and matching reads
// =============================================================================

module ptt_bank_ctrl (
  input  logic            clk,
  input  logic            reset,
  input  logic            write_valid,
  input  logic            write_last,
  input  logic [6:0]      write_event,
  input  logic [1:0]      entry_valid,
  input  logic [1:0]      entry_done,
  input  logic [1:0][6:0] entry_event,
  input  logic            push,
  input  logic            push_entry,
  output logic            sram_access,
  output logic            sram_write,
  output logic [7:0]      sram_address,
  output logic            bank_valid,
  output logic [3:0]      bank_word,
  output logic            bank_done,
  output logic            lost_pulse,
  output logic            dropped_pulse,
  output logic            slip_pulse
);

  localparam int SLOTS = 18;
  localparam int SLOT_WORDS = 14;

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0]      slot_full;
  logic [SLOTS-1:0][6:0] slot_tag;
  logic [SLOTS-1:0][3:0] slot_count;
  logic                  current_valid;
  logic [6:0]            current_event;

  // ---------------------------------------------------------------------------
  // Group writes
  // ---------------------------------------------------------------------------

  logic [SLOTS-1:0] write_mark;
  logic [7:0]       write_base;
  logic             group_open;
  logic             group_lost;
  logic [3:0]       group_words;
  logic             group_seen;
  logic [6:0]       latest_event;
  logic [6:0]       start_event;
  logic [6:0]       start_step;
  logic             pointer_stale;

  logic             group_first;
  logic             slot_blocked;
  logic             word_lost;
  logic [3:0]       words_seen;
  logic             word_fits;
  logic             write_now;
  logic             group_close;
  logic [3:0]       words_kept;
  logic [SLOTS-1:0] write_mark_next;

  assign group_first  = write_valid && !group_open;
  assign slot_blocked = |(slot_full & write_mark) && !pointer_stale;
  assign word_lost    = group_first ? slot_blocked : group_lost;
  assign words_seen   = group_first ? 4'd0 : group_words;
  assign word_fits    = words_seen < 4'(SLOT_WORDS);
  assign write_now    = write_valid && !word_lost && word_fits;
  assign group_close  = write_valid && write_last;
  assign words_kept   = word_fits ? words_seen + 4'd1 : 4'(SLOT_WORDS);
  assign start_step   = write_event - start_event;

  // Stale check at the write pointer
  // Only the slot that the next group will take is compared, one cycle
  // ahead, so a matching start reaches the write decision one cycle later.
  // A group is older than the event in matching when that event is 1 to 64
  // events after it.
  logic [6:0] pointer_tag;
  logic [6:0] pointer_age;

  assign write_mark_next = group_close ? {write_mark[SLOTS-2:0], write_mark[SLOTS-1]} : write_mark;

  always_comb begin
    pointer_tag = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pointer_tag = pointer_tag | (slot_tag[slot] & {7{write_mark_next[slot]}});
    end
  end

  assign pointer_age = current_event - pointer_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer_stale <= 1'b0;
    end else begin
      pointer_stale <= current_valid && pointer_age != 7'd0 && (!pointer_age[6] || pointer_age[5:0] == 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_open  <= 1'b0;
      group_lost  <= 1'b0;
      group_words <= '0;
    end else if (write_valid) begin
      group_open  <= !write_last;
      group_lost  <= word_lost;
      group_words <= (words_seen == 4'd15) ? 4'd15 : words_seen + 4'd1;
    end
  end

  // The start test keeps the furthest group number seen, so that a group
  // numbered before it does not take back what earlier groups showed.
  // CLU_SLIP still compares with the last group.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_mark   <= SLOTS'(1);
      write_base   <= '0;
      group_seen   <= 1'b0;
      latest_event <= '0;
      start_event  <= '0;
    end else if (group_close) begin
      write_mark   <= write_mark_next;
      write_base   <= write_mark[SLOTS-1] ? 8'd0 : write_base + 8'(SLOT_WORDS);
      group_seen   <= 1'b1;
      latest_event <= write_event;
      if (!group_seen || !start_step[6]) begin
        start_event <= write_event;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_pulse    <= 1'b0;
      dropped_pulse <= 1'b0;
      slip_pulse    <= 1'b0;
    end else begin
      lost_pulse    <= group_close && word_lost;
      dropped_pulse <= write_valid && !word_lost && !word_fits;
      slip_pulse    <= group_close && group_seen && write_event != latest_event + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Matching sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    MATCH_IDLE,
    MATCH_SEARCH,
    MATCH_LOOKUP,
    MATCH_READ,
    MATCH_EMPTY
  } match_state_t;

  match_state_t     match_state;
  logic             pointer;
  logic [1:0]       matched;
  logic [6:0]       match_event;
  logic             match_found;
  logic [SLOTS-1:0] match_mark;
  logic [7:0]       read_address;
  logic [3:0]       read_word;
  logic [3:0]       read_last;

  logic [6:0]       distance;
  logic             candidate;
  logic             lookup_hit;
  logic             read_now;
  logic             read_final;

  // The event at the sector's pointer may start once its broadcast has ended
  // and a group at or after it has closed in this sector.
  assign distance   = start_event - entry_event[pointer];
  assign candidate  = entry_valid[pointer] && entry_done[pointer] && !matched[pointer] && group_seen && !distance[6];
  assign lookup_hit = match_found && |(slot_full & match_mark);
  assign read_now   = match_state == MATCH_READ && !write_now;
  assign read_final = read_word == read_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      match_state   <= MATCH_IDLE;
      pointer       <= 1'b0;
      matched       <= '0;
      current_valid <= 1'b0;
    end else begin
      if (push) begin
        matched[push_entry] <= 1'b0;
      end
      case (match_state)
        MATCH_IDLE: begin
          if (candidate) begin
            match_state <= MATCH_SEARCH;
          end
        end
        MATCH_SEARCH: begin
          match_state <= MATCH_LOOKUP;
        end
        MATCH_LOOKUP: begin
          matched[pointer] <= 1'b1;
          pointer          <= !pointer;
          current_valid    <= 1'b1;
          if (lookup_hit) begin
            match_state <= MATCH_READ;
          end else begin
            match_state <= MATCH_EMPTY;
          end
        end
        MATCH_READ: begin
          if (read_now && read_final) begin
            match_state <= MATCH_IDLE;
          end
        end
        default: begin
          match_state <= MATCH_IDLE;
        end
      endcase
    end
  end

  // Group search
  // Every slot that holds the event's group is a hit, whatever its position,
  // because a lost group moves the write pointer without replacing the slot.
  // Of two hits the lower slot is taken.
  logic [SLOTS-1:0] slot_hit;
  logic [SLOTS-1:0] first_hit;
  logic [3:0]       match_count;
  logic [7:0]       match_base;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_search
    assign slot_hit[slot] = slot_full[slot] && slot_tag[slot] == match_event;
  end

  assign first_hit = slot_hit & (~slot_hit + SLOTS'(1));

  always_comb begin
    match_count = '0;
    match_base  = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      match_count = match_count | (slot_count[slot] & {4{match_mark[slot]}});
      match_base  = match_base | (8'(slot * SLOT_WORDS) & {8{match_mark[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (match_state == MATCH_IDLE) begin
      match_event <= entry_event[pointer];
    end
    if (match_state == MATCH_SEARCH) begin
      match_found <= |slot_hit;
      match_mark  <= first_hit;
    end
    if (match_state == MATCH_LOOKUP) begin
      current_event <= match_event;
      read_last     <= match_count - 4'd1;
    end
  end

  // Read address and word number
  always_ff @(posedge clk) begin
    if (match_state == MATCH_LOOKUP) begin
      read_address <= match_base;
      read_word    <= '0;
    end else if (read_now) begin
      read_address <= read_address + 8'd1;
      read_word    <= read_word + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot updates
  // ---------------------------------------------------------------------------

  // The read frees its slot when the last word is read. A group that starts
  // on a stale slot clears it at once, and its close sets it again.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_full[slot] <= 1'b0;
      end else if (group_close && !word_lost && write_mark[slot]) begin
        slot_full[slot] <= 1'b1;
      end else if (group_first && !slot_blocked && write_mark[slot]) begin
        slot_full[slot] <= 1'b0;
      end else if (read_now && read_final && match_mark[slot]) begin
        slot_full[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (group_close && !word_lost && write_mark[slot]) begin
        slot_tag[slot]   <= write_event;
        slot_count[slot] <= words_kept;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port and tile outputs
  // ---------------------------------------------------------------------------

  // Writes never wait. A read in the same cycle waits for the next one.
  assign sram_access  = write_now || read_now;
  assign sram_write   = write_now;
  assign sram_address = write_now ? write_base + {4'd0, words_seen} : read_address;

  // The tile signals leave one cycle after the SRAM input registers load,
  // so they arrive with rd_out.
  logic       info_valid;
  logic       info_done;
  logic [3:0] info_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      info_valid <= 1'b0;
      info_done  <= 1'b0;
      bank_valid <= 1'b0;
      bank_done  <= 1'b0;
    end else begin
      info_valid <= read_now;
      info_done  <= (read_now && read_final) || match_state == MATCH_EMPTY;
      bank_valid <= info_valid;
      bank_done  <= info_done;
    end
  end

  always_ff @(posedge clk) begin
    info_word <= read_word;
    bank_word <= info_word;
  end

endmodule
