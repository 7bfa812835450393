// ===========================================================================
// rpf_installer.sv : ring reads, bank install queues, tier writes
// ===========================================================================

module rpf_installer
  import rpf_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       core_reset,
  input  logic                                       scan_en,
  input  logic                                       install_en,
  input  logic                                       return_off,

  // Region-buffer ring
  output logic [3:0]                                 rb_ren,
  output logic [3:0][5:0]                            rb_raddr,
  input  logic [3:0][63:0]                           rb_rdata,
  input  logic [RING_PTR_WIDTH-1:0]                  ring_wr_ptr,
  output logic [RING_PTR_WIDTH-1:0]                  ring_rd_ptr,

  // Region tracker
  output logic [3:0][SLOT_WIDTH-1:0]                 region_slot,
  input  logic [3:0][REGION_WIDTH-1:0]               region_base,
  output logic [3:0]                                 rec_done_valid,
  output logic [3:0][SLOT_WIDTH-1:0]                 rec_done_slot,
  output logic                                       sweep_busy,

  // Lookup
  input  logic [BANK_COUNT-1:0]                      lookup_take,
  input  logic [SET_WIDTH-1:0]                       lookup_set,
  input  logic [TAG_WIDTH-1:0]                       lookup_tag,
  output logic                                       pending_hit,
  output logic [2:0]                                 pending_type,
  output logic [TARGET_WIDTH-1:0]                    pending_target,

  // Tier writes
  output logic [BANK_COUNT-1:0][WAY_COUNT-1:0]       tier_write,
  output logic [BANK_COUNT-1:0][WAY_COUNT-1:0][7:0]  tier_set,
  output logic [BANK_COUNT-1:0][WAY_COUNT-1:0][63:0] tier_data,

  // Events
  output logic [2:0]                                 ev_installs,
  output logic                                       ev_inst_stall,
  output logic [2:0]                                 ev_rec_off,
  output logic [2:0]                                 ev_ret_off,
  output logic                                       ev_group_enter
);

  // -------------------------------------------------------------------------
  // Queue entry layout
  // -------------------------------------------------------------------------

  // Entry position p of a bank queue holds the record that will be written
  // into way p mod 4, because the way pointer and the head advance together.
  // Sixteen entries cover the three cycles that a record waits before its
  // write plus the backlog of a bank that lookups take. At eight the queues
  // filled at four records a cycle with a lookup every cycle.
  localparam int QUEUE_DEPTH   = 16;
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH   = POINTER_WIDTH + 1;
  localparam int AGE_WIDTH     = RING_PTR_WIDTH;
  localparam int WORD_WIDTH    = 3 + TAG_WIDTH + TARGET_WIDTH;
  localparam int ENTRY_SET_LSB = WORD_WIDTH;
  localparam int ENTRY_AGE_LSB = ENTRY_SET_LSB + SET_WIDTH;
  localparam int ENTRY_WIDTH   = ENTRY_AGE_LSB + AGE_WIDTH;
  localparam int CANDIDATES    = 2 * BANK_COUNT;

  // -------------------------------------------------------------------------
  // Reset sweep
  // -------------------------------------------------------------------------

  logic [SET_WIDTH-1:0] sweep_row;
  logic                 sweep_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_busy <= 1'b1;
      sweep_row  <= '0;
    end else if (sweep_busy) begin
      sweep_busy <= (sweep_row != '1);
      sweep_row  <= sweep_row + 1'b1;
    end
  end

  assign sweep_write = sweep_busy & ~core_reset;

  // -------------------------------------------------------------------------
  // Ring reads
  // -------------------------------------------------------------------------

  logic [RING_PTR_WIDTH-1:0] read_ptr;
  logic [RING_PTR_WIDTH-1:0] ring_level;
  logic [2:0]                read_count;
  logic                      read_issue;
  logic                      group_valid;
  logic [2:0]                group_count;
  logic                      group_accept;

  assign ring_level = ring_wr_ptr - read_ptr;
  assign read_count = (ring_level > RING_PTR_WIDTH'(4)) ? 3'd4 : ring_level[2:0];
  assign read_issue = (read_count != 3'd0) & (~group_valid | group_accept) & ~sweep_busy;

  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_read
    logic [1:0] ahead;

    assign ahead            = 2'(buffer) - read_ptr[1:0];
    assign rb_ren[buffer]   = read_issue & ({1'b0, ahead} < read_count);
    assign rb_raddr[buffer] = 6'((read_ptr + RING_PTR_WIDTH'(ahead)) >> 2);
  end

  // The group read last waits at the buffer outputs, which hold their word
  // while no new read is issued. Its first record is ring_rd_ptr.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_ptr    <= '0;
      ring_rd_ptr <= '0;
      group_valid <= 1'b0;
      group_count <= '0;
    end else begin
      if (read_issue) begin
        read_ptr    <= read_ptr + RING_PTR_WIDTH'(read_count);
        group_count <= read_count;
      end
      if (group_accept) begin
        ring_rd_ptr <= ring_rd_ptr + RING_PTR_WIDTH'(group_count);
      end
      group_valid <= read_issue | (group_valid & ~group_accept);
    end
  end

  // -------------------------------------------------------------------------
  // Record completion
  // -------------------------------------------------------------------------

  // Lane j is region buffer j, so no record is rotated into place. Its
  // place in the group follows from ring_rd_ptr.
  logic [3:0]                  lane_valid;
  logic [3:0]                  lane_kill;
  logic [3:0]                  lane_kept;
  logic [3:0][1:0]             lane_order;
  logic [3:0][1:0]             lane_bank;
  logic [3:0][ENTRY_WIDTH-1:0] lane_entry;

  // Region-buffer bits 63:52 are always 0, and the tier keeps no region
  // bits above PC[31:12], so both are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][63:0]             lane_word;
  logic [3:0][REGION_WIDTH-1:0] lane_region;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [RB_SLOT_LSB+SLOT_WIDTH-1:0] word;
    logic [5:0]                        offset;
    logic [23:0]                       region;
    logic [AGE_WIDTH-1:0]              age;

    assign lane_word[lane]   = rb_rdata[lane];
    assign lane_region[lane] = region_base[lane];
    assign word              = lane_word[lane][RB_SLOT_LSB+SLOT_WIDTH-1:0];
    assign region            = lane_region[lane][23:0];
    assign offset            = word[RB_OFFSET_LSB +: 6];
    assign lane_order[lane]  = 2'(lane) - ring_rd_ptr[1:0];
    assign age               = ring_rd_ptr + AGE_WIDTH'(lane_order[lane]);

    assign region_slot[lane]   = word[RB_SLOT_LSB +: SLOT_WIDTH];
    assign rec_done_slot[lane] = word[RB_SLOT_LSB +: SLOT_WIDTH];

    // Lanes stay empty in reset, so that the queue entries load zeros
    assign lane_valid[lane] = group_valid & ~core_reset & ({1'b0, lane_order[lane]} < group_count);
    assign lane_bank[lane]  = offset[1:0] ^ offset[3:2];
    assign lane_entry[lane] = {age,
                               region[3:0],
                               offset[5:2],
                               word[RB_TYPE_LSB +: 3],
                               region[23:4],
                               word[TARGET_WIDTH-1:0]};

    // A return under RETURN_OFF is discarded here. It needs no queue room and
    // no rank, and still completes with its group. The kill comes from the
    // record's type, read with the bank bits, and is taken at the root of the
    // lane's install-side valid term, beside its register terms, so that it
    // adds no gate level ahead of the rank, room and queue load.
    assign lane_kill[lane] = return_off & (word[RB_TYPE_LSB +: 3] == TYPE_RETURN);
    assign lane_kept[lane] = group_valid & ~core_reset & ({1'b0, lane_order[lane]} < group_count)
                           & ~lane_kill[lane];
  end

  // -------------------------------------------------------------------------
  // Queue room
  // -------------------------------------------------------------------------

  logic [BANK_COUNT-1:0][COUNT_WIDTH-1:0] queue_count;
  logic [BANK_COUNT-1:0][COUNT_WIDTH-1:0] queue_room;
  logic [3:0][1:0]                        lane_rank;
  logic [BANK_COUNT-1:0][2:0]             bank_need;
  logic [BANK_COUNT-1:0]                  bank_fits;
  logic                                   group_enqueue;
  logic [2:0]                             returns_discarded;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_rank[lane] = '0;
      for (int other = 0; other < 4; other++) begin
        if (lane_kept[other]
            && (lane_order[other] < lane_order[lane])
            && (lane_bank[other] == lane_bank[lane])) begin
          lane_rank[lane] = lane_rank[lane] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      bank_need[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_kept[lane] && (lane_bank[lane] == 2'(bank))) begin
          bank_need[bank] = bank_need[bank] + 1'b1;
        end
      end
      queue_room[bank] = COUNT_WIDTH'(QUEUE_DEPTH) - queue_count[bank];
      bank_fits[bank]  = COUNT_WIDTH'(bank_need[bank]) <= queue_room[bank];
    end
  end

  // Every kept record of a group enters its queue in one cycle, or none does
  assign group_accept  = group_valid & (&bank_fits | ~install_en);
  assign group_enqueue = group_valid & &bank_fits & install_en;

  // The returns of the waiting group that RETURN_OFF discards. They count
  // into REC_OFF only in the cycle in which the group enters its queues,
  // which the counter selects last (rpf_event_counters).
  always_comb begin
    returns_discarded = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_kill[lane]) begin
        returns_discarded = returns_discarded + 1'b1;
      end
    end
  end

  assign rec_done_valid = lane_valid & {4{group_accept}};
  assign ev_inst_stall  = group_valid & ~group_accept;
  assign ev_rec_off     = (group_valid & ~install_en) ? group_count : 3'd0;
  assign ev_ret_off     = returns_discarded;
  assign ev_group_enter = group_enqueue;

  // -------------------------------------------------------------------------
  // Queue storage
  // -------------------------------------------------------------------------

  logic [BANK_COUNT-1:0][POINTER_WIDTH-1:0]                queue_head;
  logic [BANK_COUNT-1:0][POINTER_WIDTH-1:0]                queue_tail;
  logic [BANK_COUNT-1:0][QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] queue_entry;
  logic [BANK_COUNT-1:0][WAY_COUNT-1:0][ENTRY_WIDTH-1:0]   column_data;
  logic [BANK_COUNT-1:0][QUEUE_DEPTH-1:0]                  entry_load;

  // A group puts at most one record into each column of a bank. An entry
  // loads whenever a lane points at it and it is free, whether or not the
  // whole group is taken, which keeps the gate enable off the group's
  // room check. A free entry holds nothing that is read.
  always_comb begin
    column_data = '0;
    entry_load  = '0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        if (lane_kept[lane] && (lane_bank[lane] == 2'(bank))) begin
          for (int position = 0; position < QUEUE_DEPTH; position++) begin
            if (queue_tail[bank] + POINTER_WIDTH'(lane_rank[lane]) == POINTER_WIDTH'(position)) begin
              column_data[bank][position % WAY_COUNT] = column_data[bank][position % WAY_COUNT] | lane_entry[lane];
              entry_load[bank][position]              = (COUNT_WIDTH'(lane_rank[lane]) < queue_room[bank]);
            end
          end
        end
      end
    end
  end

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_queue
    for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : g_entry
      logic                   entry_clk;
      logic [ENTRY_WIDTH-1:0] stored;

      rpf_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_load[bank][position] | core_reset),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= column_data[bank][position % WAY_COUNT];
      end

      assign queue_entry[bank][position] = stored;
    end
  end

  // -------------------------------------------------------------------------
  // Write arbitration
  // -------------------------------------------------------------------------

  // A record becomes a write candidate in the third cycle after it enters
  // its queue. Every write issued in the two cycles after a lookup's R1 is
  // then of a record that was queued in that R1 cycle, so the pending match
  // needs only the queue contents of that cycle.
  logic [BANK_COUNT-1:0][COUNT_WIDTH-1:0] queue_ready;
  logic [BANK_COUNT-1:0][2:0]             queue_fresh;
  logic [BANK_COUNT-1:0][2:0]             queue_fresher;
  logic [CANDIDATES-1:0]                  candidate_valid;
  logic [CANDIDATES-1:0][AGE_WIDTH-1:0]   candidate_key;
  logic [CANDIDATES-1:0][AGE_WIDTH-1:0]   candidate_key_next;
  logic [CANDIDATES-1:0]                  grant;
  logic [CANDIDATES-1:0][2:0]             older_count;
  logic [BANK_COUNT-1:0][1:0]             bank_writes;
  logic [BANK_COUNT-1:0][2:0]             bank_enqueued;

  // Keys are ring record numbers less ring_rd_ptr, so a smaller key is an
  // older record. They are registered for the next cycle, picked by this
  // cycle's writes. A record that enters its queue meanwhile gets a stale
  // key, which is refreshed before it becomes a candidate.
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_candidate
    logic [3:0][AGE_WIDTH-1:0] ahead_key;
    logic [2:0][AGE_WIDTH-1:0] pair_key;

    for (genvar ahead = 0; ahead < 4; ahead++) begin : g_ahead
      assign ahead_key[ahead] = queue_entry[bank][queue_head[bank] + POINTER_WIDTH'(ahead)][ENTRY_AGE_LSB +: AGE_WIDTH]
                              - ring_rd_ptr;
    end

    // The second key never sorts before the first, which keeps the order
    // total and the bank in order after a wrap of the record numbers.
    for (genvar ahead = 0; ahead < 3; ahead++) begin : g_pair
      assign pair_key[ahead] = (ahead_key[ahead+1] < ahead_key[ahead]) ? ahead_key[ahead] : ahead_key[ahead+1];
    end

    assign candidate_key_next[2*bank]   = ahead_key[bank_writes[bank]];
    assign candidate_key_next[2*bank+1] = pair_key[bank_writes[bank]];

    // The queues stay empty through the sweep, so it needs no term here
    assign candidate_valid[2*bank]   = ~lookup_take[bank] & (queue_ready[bank] != '0);
    assign candidate_valid[2*bank+1] = ~lookup_take[bank] & (queue_ready[bank] > COUNT_WIDTH'(1));

    assign bank_writes[bank]   = 2'(grant[2*bank]) + 2'(grant[2*bank+1]);
    assign bank_enqueued[bank] = group_enqueue ? bank_need[bank] : 3'd0;
  end

  always_ff @(posedge clk) begin
    candidate_key <= candidate_key_next;
  end

  // Oldest records first, at most four writes in all
  always_comb begin
    for (int mine = 0; mine < CANDIDATES; mine++) begin
      older_count[mine] = '0;
      for (int other = 0; other < CANDIDATES; other++) begin
        if (other != mine && candidate_valid[other]) begin
          if ((candidate_key[other] < candidate_key[mine])
              || ((candidate_key[other] == candidate_key[mine]) && (other < mine))) begin
            older_count[mine] = older_count[mine] + 1'b1;
          end
        end
      end
      grant[mine] = candidate_valid[mine] & (older_count[mine] < 3'd4);
    end
  end

  always_comb begin
    ev_installs = '0;
    for (int index = 0; index < CANDIDATES; index++) begin
      ev_installs = ev_installs + 3'(grant[index]);
    end
  end

  // -------------------------------------------------------------------------
  // Queue pointers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      queue_ready   <= '0;
      queue_fresh   <= '0;
      queue_fresher <= '0;
    end else begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        queue_head[bank]    <= queue_head[bank] + POINTER_WIDTH'(bank_writes[bank]);
        queue_tail[bank]    <= queue_tail[bank] + POINTER_WIDTH'(bank_enqueued[bank]);
        queue_count[bank]   <= queue_count[bank] - COUNT_WIDTH'(bank_writes[bank]) + COUNT_WIDTH'(bank_enqueued[bank]);
        queue_ready[bank]   <= queue_ready[bank] - COUNT_WIDTH'(bank_writes[bank]) + COUNT_WIDTH'(queue_fresher[bank]);
        queue_fresher[bank] <= queue_fresh[bank];
        queue_fresh[bank]   <= bank_enqueued[bank];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Tier writes
  // -------------------------------------------------------------------------

  // The sweep writes the queue words, which are zero from reset until the
  // first record arrives, because no record is read before the sweep ends.
  // The sweep row is zero outside the sweep, so it is ORed into the set.
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_write
    for (genvar way = 0; way < WAY_COUNT; way++) begin : g_way
      logic [1:0]                      ahead;
      logic [POINTER_WIDTH-3:0]        row;
      logic [WORD_WIDTH+SET_WIDTH-1:0] entry;

      // Next entry for this way: the first row at or after the head
      assign ahead = 2'(way) - queue_head[bank][1:0];
      assign row   = (POINTER_WIDTH-2)'((queue_head[bank] + POINTER_WIDTH'(ahead)) >> 2);
      assign entry = queue_entry[bank][{row, 2'(way)}][WORD_WIDTH+SET_WIDTH-1:0];

      assign tier_write[bank][way] = sweep_write
                                   | (grant[2*bank]   & (ahead == 2'd0))
                                   | (grant[2*bank+1] & (ahead == 2'd1));
      assign tier_set[bank][way]   = sweep_row | entry[ENTRY_SET_LSB +: SET_WIDTH];
      assign tier_data[bank][way]  = {~sweep_busy, entry[WORD_WIDTH-1:0]};
    end
  end

  // -------------------------------------------------------------------------
  // Pending-install match
  // -------------------------------------------------------------------------

  logic [BANK_COUNT-1:0][QUEUE_DEPTH-1:0] entry_match;
  logic [BANK_COUNT-1:0][QUEUE_DEPTH-1:0] entry_late;
  logic [QUEUE_DEPTH-1:0]                 probe_match;
  logic [QUEUE_DEPTH-1:0]                 probe_late;
  logic                                   match_valid;
  logic [BANK_COUNT-1:0]                  match_take;
  logic [QUEUE_DEPTH-1:0]                 match_found;
  logic [QUEUE_DEPTH-1:0]                 match_late;
  logic [QUEUE_DEPTH-1:0]                 newest_pool;
  logic [QUEUE_DEPTH-1:0]                 newest;
  logic [QUEUE_DEPTH-1:0]                 newer_seen;
  logic [WORD_WIDTH-1:0]                  newest_word;

  // Compare in R1 against the queue snapshot itself. Every bank is
  // compared, so the lookup's bank only selects the result. Entries below
  // the head are the newest ones once the queue has wrapped.
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_match
    for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : g_entry
      logic [POINTER_WIDTH-1:0] behind_head;
      logic                     queued;
      logic                     wrapped;
      logic [SET_WIDTH-1:0]     entry_set;
      logic [TAG_WIDTH-1:0]     entry_tag;

      assign behind_head = POINTER_WIDTH'(position) - queue_head[bank];
      assign queued      = {1'b0, behind_head} < queue_count[bank];
      assign entry_set   = queue_entry[bank][position][ENTRY_SET_LSB +: SET_WIDTH];
      assign entry_tag   = queue_entry[bank][position][TARGET_WIDTH +: TAG_WIDTH];

      if (position < QUEUE_DEPTH - 1) begin : g_wrap
        assign wrapped = POINTER_WIDTH'(position) < queue_head[bank];
      end else begin : g_last
        assign wrapped = 1'b0;
      end

      assign entry_match[bank][position] = lookup_take[bank]
                                         & queued
                                         & (entry_set == lookup_set)
                                         & (entry_tag == lookup_tag);
      assign entry_late[bank][position]  = entry_match[bank][position] & wrapped;
    end
  end

  always_comb begin
    probe_match = '0;
    probe_late  = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      probe_match = probe_match | entry_match[bank];
      probe_late  = probe_late | entry_late[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= |lookup_take;
    end
  end

  always_ff @(posedge clk) begin
    match_take  <= lookup_take;
    match_found <= probe_match;
    match_late  <= probe_late;
  end

  // Newest match in R2: the highest one below the head if any, else the
  // highest. The matched entries are still in place, because a freed entry
  // is loaded again at the earliest at the edge that ends this cycle.
  assign newest_pool = (match_late != '0) ? match_late : match_found;

  assign newer_seen[QUEUE_DEPTH-1] = 1'b0;

  for (genvar position = 0; position < QUEUE_DEPTH; position++) begin : g_newest
    assign newest[position] = newest_pool[position] & ~newer_seen[position];
    if (position > 0) begin : g_seen
      assign newer_seen[position-1] = newest_pool[position] | newer_seen[position];
    end
  end

  always_comb begin
    newest_word = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      for (int position = 0; position < QUEUE_DEPTH; position++) begin
        if (match_take[bank] && newest[position]) begin
          newest_word = newest_word | queue_entry[bank][position][WORD_WIDTH-1:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending_hit <= 1'b0;
    end else begin
      pending_hit <= match_valid & (match_found != '0);
    end
  end

  always_ff @(posedge clk) begin
    pending_type   <= newest_word[WORD_WIDTH-1 -: 3];
    pending_target <= newest_word[TARGET_WIDTH-1:0];
  end

endmodule
