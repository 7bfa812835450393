// ===========================================================================
// rpf_region_tracker.sv : region slots, miss port and line requests
// ===========================================================================

module rpf_region_tracker
  import rpf_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,
  input  logic                          miss_en,
  input  logic                          sweep_busy,

  // BTB miss. PC[5:0] only places the branch within its line, which the
  // request does not need, so those bits are left unread.
  input  logic                          miss_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PC_WIDTH-1:0]           miss_pc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          miss_ready,

  // L2 request
  output logic                          l2_req_valid,
  output logic [47:6]                   l2_req_addr,
  output logic [4:0]                    l2_req_tag,
  input  logic                          l2_req_ready,

  // Fill check
  input  logic                          fill_check_valid,
  input  logic [4:0]                    fill_check_tag,
  output logic                          fill_known,
  output logic [REGION_WIDTH-1:0]       fill_region,
  output logic                          fill_missed_line,

  // Region cap and line completion
  input  logic [SLOT_WIDTH-1:0]         cap_slot,
  output logic [4:0]                    cap_left,
  input  logic                          line_done_valid,
  input  logic [SLOT_WIDTH-1:0]         line_done_slot,
  input  logic                          line_done_missed,
  input  logic [4:0]                    line_done_kept,

  // Installer
  input  logic [3:0]                    rec_done_valid,
  input  logic [3:0][SLOT_WIDTH-1:0]    rec_done_slot,
  input  logic [3:0][SLOT_WIDTH-1:0]    region_slot,
  output logic [3:0][REGION_WIDTH-1:0]  region_base,

  output logic [SLOT_COUNT-1:0]         slots_in_use,

  // Events
  output logic                          ev_miss,
  output logic                          ev_miss_tracked,
  output logic                          ev_miss_off,
  output logic                          ev_request,
  output logic                          ev_line,
  output logic                          ev_fill_drop
);

  localparam int LINE_COUNT = 4;

  // -------------------------------------------------------------------------
  // Miss port register
  // -------------------------------------------------------------------------

  logic                    miss_take;
  logic                    miss_held;
  logic [REGION_WIDTH-1:0] miss_region;
  logic [1:0]              miss_line;
  logic                    miss_clk;

  assign miss_take = miss_valid & miss_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      miss_held <= 1'b0;
    end else begin
      miss_held <= miss_take;
    end
  end

  rpf_clock_gate u_miss_gate (
    .clk         (clk),
    .enable      (miss_take | core_reset),
    .test_enable (scan_en),
    .gated_clk   (miss_clk)
  );

  always_ff @(posedge miss_clk) begin
    miss_region <= miss_pc[47:8];
    miss_line   <= miss_pc[7:6];
  end

  // -------------------------------------------------------------------------
  // Region compare and slot allocation
  // -------------------------------------------------------------------------

  logic [SLOT_COUNT-1:0]                   in_use;
  logic [SLOT_COUNT-1:0][REGION_WIDTH-1:0] slot_region;
  logic [SLOT_COUNT-1:0][1:0]              slot_missed_line;
  logic [SLOT_COUNT-1:0]                   slot_match;
  logic                                    region_tracked;
  logic                                    allocate;
  logic [SLOT_COUNT-1:0]                   free_slots;
  logic [SLOT_COUNT-1:0]                   allocate_slot;
  logic [SLOT_WIDTH-1:0]                   allocate_index;

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      slot_match[s] = in_use[s] & (slot_region[s] == miss_region);
    end
  end

  assign region_tracked = |slot_match;
  assign allocate       = miss_held & miss_en & ~region_tracked;
  assign free_slots     = ~in_use;

  // Lowest free slot
  assign allocate_slot = {SLOT_COUNT{allocate}} & free_slots & ~(free_slots - 1'b1);

  always_comb begin
    allocate_index = '0;
    for (int s = SLOT_COUNT - 1; s >= 0; s--) begin
      if (free_slots[s]) begin
        allocate_index = SLOT_WIDTH'(s);
      end
    end
  end

  assign ev_miss         = miss_held;
  assign ev_miss_off     = miss_held & ~miss_en;
  assign ev_miss_tracked = miss_held & miss_en & region_tracked;

  // Slot region registers
  for (genvar s = 0; s < SLOT_COUNT; s++) begin : g_slot_region
    logic                    region_clk;
    logic [REGION_WIDTH-1:0] region;
    logic [1:0]              missed_line;

    rpf_clock_gate u_region_gate (
      .clk         (clk),
      .enable      (allocate_slot[s] | core_reset),
      .test_enable (scan_en),
      .gated_clk   (region_clk)
    );

    always_ff @(posedge region_clk) begin
      region      <= miss_region;
      missed_line <= miss_line;
    end

    assign slot_region[s]      = region;
    assign slot_missed_line[s] = missed_line;
  end

  // -------------------------------------------------------------------------
  // Line progress per slot
  // -------------------------------------------------------------------------

  logic [SLOT_COUNT-1:0][4:0] slot_cap_left;
  logic [SLOT_COUNT-1:0][5:0] slot_in_flight;
  logic [SLOT_COUNT-1:0][2:0] slot_lines;
  logic [SLOT_COUNT-1:0]      release_slot;

  // Cap left, updated at once for the next line of the slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      if (allocate_slot[s]) begin
        slot_cap_left[s] <= 5'd16;
      end else if (line_done_valid && !line_done_missed && (line_done_slot == SLOT_WIDTH'(s))) begin
        slot_cap_left[s] <= slot_cap_left[s] - line_done_kept;
      end
    end
  end

  // Line counts and records in flight are taken one edge late, which is
  // safe because a record reaches a bank queue at least two edges after it
  // enters the record queue.
  logic                  done_held;
  logic [SLOT_WIDTH-1:0] done_slot;
  logic [4:0]            done_kept;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_held <= 1'b0;
    end else begin
      done_held <= line_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= line_done_slot;
    done_kept <= line_done_kept;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      logic       line_here;
      logic [5:0] added;
      logic [5:0] removed;

      line_here = done_held && (done_slot == SLOT_WIDTH'(s));
      added     = line_here ? {1'b0, done_kept} : 6'd0;
      removed   = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (rec_done_valid[lane] && (rec_done_slot[lane] == SLOT_WIDTH'(s))) begin
          removed = removed + 6'd1;
        end
      end

      if (allocate_slot[s]) begin
        slot_in_flight[s] <= '0;
        slot_lines[s]     <= '0;
      end else begin
        slot_in_flight[s] <= slot_in_flight[s] + added - removed;
        if (line_here) begin
          slot_lines[s] <= slot_lines[s] + 3'd1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOT_COUNT; s++) begin
      release_slot[s] = in_use[s] & (slot_lines[s] == 3'(LINE_COUNT)) & (slot_in_flight[s] == 6'd0);
    end
  end

  assign cap_left = slot_cap_left[cap_slot];

  // -------------------------------------------------------------------------
  // Slots in use and miss ready
  // -------------------------------------------------------------------------

  logic [SLOT_COUNT-1:0] in_use_next;
  logic [3:0]            free_next;
  logic                  ready_next;

  assign in_use_next = (in_use & ~release_slot) | allocate_slot;

  always_comb begin
    free_next = '0;
    for (int s = 0; s < SLOT_COUNT; s++) begin
      free_next = free_next + {3'd0, ~in_use_next[s]};
    end
  end

  logic miss_ready_reg;

  // A miss taken now allocates at the next edge, so it holds one of the
  // slots counted here.
  assign ready_next = ~sweep_busy & ((free_next >= 4'd2) | ((free_next == 4'd1) & ~miss_take));

  always_ff @(posedge clk) begin
    if (core_reset) begin
      in_use         <= '0;
      miss_ready_reg <= 1'b0;
    end else begin
      in_use         <= in_use_next;
      miss_ready_reg <= ready_next;
    end
  end

  // Ready falls in the first cycle of a core reset, when the register still
  // holds its value from before it, so that no miss is taken at the edge at
  // which the reset acts.
  assign miss_ready = miss_ready_reg & ~core_reset;

  assign slots_in_use = in_use;

  // -------------------------------------------------------------------------
  // Request order
  // -------------------------------------------------------------------------

  // Slots wait here in the order of their misses until their first request
  logic [SLOT_COUNT-1:0][SLOT_WIDTH-1:0] order_slot;
  logic [SLOT_WIDTH-1:0]                 order_head;
  logic [SLOT_WIDTH-1:0]                 order_tail;
  logic [SLOT_WIDTH:0]                   order_count;
  logic                                  order_pop;

  always_ff @(posedge clk) begin
    if (allocate) begin
      order_slot[order_tail] <= allocate_index;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      order_head  <= '0;
      order_tail  <= '0;
      order_count <= '0;
    end else begin
      if (allocate) begin
        order_tail <= order_tail + 1'b1;
      end
      if (order_pop) begin
        order_head <= order_head + 1'b1;
      end
      order_count <= order_count + {3'd0, allocate} - {3'd0, order_pop};
    end
  end

  // -------------------------------------------------------------------------
  // Request channel
  // -------------------------------------------------------------------------

  logic                  request_step_last;
  logic [1:0]            request_step;
  logic                  request_advance;
  logic                  request_continue;
  logic                  request_start;
  logic [SLOT_WIDTH-1:0] start_slot;
  logic                  next_valid;
  logic [47:6]           next_addr;
  logic [4:0]            next_tag;
  logic [1:0]            next_step;
  logic                  request_clk;
  logic                  req_valid_reg;

  // Valid falls in the first cycle of a core reset, so that the L2 takes no
  // request at the edge at which the reset acts. The handshake terms below
  // use the gated valid.
  assign l2_req_valid = req_valid_reg & ~core_reset;

  assign request_step_last = request_step == 2'd3;
  assign request_continue  = l2_req_valid & ~request_step_last;
  assign request_start     = ~request_continue & (order_count != '0);
  assign start_slot        = order_slot[order_head];

  // Next request, the missed line first and then upward modulo four
  always_comb begin
    if (request_continue) begin
      next_valid = 1'b1;
      next_addr  = {l2_req_addr[47:8], l2_req_addr[7:6] + 2'd1};
      next_tag   = {l2_req_tag[4:2], l2_req_tag[1:0] + 2'd1};
      next_step  = request_step + 2'd1;
    end else begin
      next_valid = request_start;
      next_addr  = {slot_region[start_slot], slot_missed_line[start_slot]};
      next_tag   = {start_slot, slot_missed_line[start_slot]};
      next_step  = 2'd0;
    end
  end

  // l2_req_ready reaches only the load enables and the pop, to keep the
  // port path short. Address and tag load only with a request, so they
  // never take the contents of an unused slot.
  assign request_advance = ~l2_req_valid | l2_req_ready;
  assign order_pop       = request_advance & request_start;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_valid_reg <= 1'b0;
    end else if (request_advance) begin
      req_valid_reg <= next_valid;
    end
  end

  rpf_clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((request_advance & next_valid) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (core_reset) begin
      l2_req_addr  <= '0;
      l2_req_tag   <= '0;
      request_step <= '0;
    end else begin
      l2_req_addr  <= next_addr;
      l2_req_tag   <= next_tag;
      request_step <= next_step;
    end
  end

  assign ev_request = l2_req_valid & l2_req_ready;

  // -------------------------------------------------------------------------
  // Outstanding lines and fill check
  // -------------------------------------------------------------------------

  logic [SLOT_COUNT-1:0][LINE_COUNT-1:0] outstanding;
  logic [SLOT_WIDTH-1:0]                 fill_slot;
  logic [1:0]                            fill_line;

  assign fill_slot        = fill_check_tag[4:2];
  assign fill_line        = fill_check_tag[1:0];
  assign fill_known       = fill_check_valid & outstanding[fill_slot][fill_line];
  assign fill_region      = slot_region[fill_slot];
  assign fill_missed_line = slot_missed_line[fill_slot] == fill_line;

  // A fill is checked at the earliest one cycle after its request was
  // taken, so a set and a clear never meet on one bit.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      outstanding <= '0;
    end else begin
      if (ev_request) begin
        outstanding[l2_req_tag[4:2]][l2_req_tag[1:0]] <= 1'b1;
      end
      if (fill_known) begin
        outstanding[fill_slot][fill_line] <= 1'b0;
      end
    end
  end

  assign ev_line      = fill_known;
  assign ev_fill_drop = fill_check_valid & ~fill_known;

  // -------------------------------------------------------------------------
  // Regions for the installer
  // -------------------------------------------------------------------------

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      region_base[lane] = slot_region[region_slot[lane]];
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  // miss_ready promises a free slot to every miss that it takes
  assert property (@(posedge clk) disable iff (core_reset) allocate |-> |free_slots);

  // Lines complete only in slots in use
  assert property (@(posedge clk) disable iff (core_reset)
                   line_done_valid |-> in_use[line_done_slot]);

endmodule
