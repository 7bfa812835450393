// ===========================================================================
// reset_xcheck.sv : four-state check of control outputs after reset
// ===========================================================================

module reset_xcheck;

  localparam int SIGNALS = 15;
  localparam int TIMEOUT = 600;

  // The port registers rst_n at the first edge, the reset acts at the second
  // and the divider's gate passes the third to the control domain, so the
  // outputs are checked from the fourth edge on.
  localparam int SETTLE_EDGES = 3;

  logic         clk;
  logic         rst_n;
  logic         lkp_valid;
  logic [47:0]  lkp_pc;
  logic         lkp_resp_valid;
  logic         lkp_hit;
  logic [2:0]   lkp_type;
  logic [47:0]  lkp_target;
  logic         miss_valid;
  logic [47:0]  miss_pc;
  logic         miss_ready;
  logic         l2_req_valid;
  logic [47:6]  l2_req_addr;
  logic [4:0]   l2_req_tag;
  logic         l2_req_ready;
  logic         l2_fill_valid;
  logic [511:0] l2_fill_data;
  logic [4:0]   l2_fill_tag;
  logic         l2_fill_ready;
  logic         axi_aresetn;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         ctl_phase;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  menkib_rpf u_dut (.*);

  // -------------------------------------------------------------------------
  // Clock
  // -------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // -------------------------------------------------------------------------
  // Unknown outputs
  // -------------------------------------------------------------------------

  // Outputs are read when the edge arrives, before any register behind
  // them has updated, which is the value that the edge samples.
  string names [SIGNALS] = '{
    "lkp_resp_valid", "lkp_hit", "lkp_type", "miss_ready",
    "l2_req_valid", "l2_req_tag", "l2_fill_ready", "axi_awready",
    "axi_wready", "axi_bvalid", "axi_bresp", "axi_arready",
    "axi_rvalid", "axi_rresp", "ctl_phase"
  };

  int unsigned unknown [SIGNALS];
  int unsigned cycle;
  int unsigned edges;
  int unsigned hits;
  int unsigned first_edge [SIGNALS];
  logic        checking;
  logic [SIGNALS-1:0] flags;

  always @(posedge clk) begin
    if (checking) begin
      flags[0]  = $isunknown(lkp_resp_valid);
      flags[1]  = $isunknown(lkp_hit);
      flags[2]  = $isunknown(lkp_type);
      flags[3]  = $isunknown(miss_ready);
      flags[4]  = $isunknown(l2_req_valid);
      flags[5]  = $isunknown(l2_req_tag);
      flags[6]  = $isunknown(l2_fill_ready);
      flags[7]  = $isunknown(axi_awready);
      flags[8]  = $isunknown(axi_wready);
      flags[9]  = $isunknown(axi_bvalid);
      flags[10] = $isunknown(axi_bresp);
      flags[11] = $isunknown(axi_arready);
      flags[12] = $isunknown(axi_rvalid);
      flags[13] = $isunknown(axi_rresp);
      flags[14] = $isunknown(ctl_phase);
      for (int i = 0; i < SIGNALS; i++) begin
        if (flags[i]) begin
          if (unknown[i] == 0) begin
            first_edge[i] = cycle + 1;
          end
          unknown[i]++;
        end
      end
      edges++;
      if (lkp_resp_valid === 1'b1 && lkp_hit === 1'b1) begin
        hits++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Control clock edges
  // -------------------------------------------------------------------------

  // A clk edge is a ctl_clk edge when ctl_phase was high in the cycle that
  // it ends, as the control master sees it. The phase is read mid-cycle.
  task automatic control_edge();
    logic phase;
    do begin
      @(negedge clk);
      phase = ctl_phase;
      @(posedge clk);
    end while (phase !== 1'b1);
  endtask

  // -------------------------------------------------------------------------
  // L2
  // -------------------------------------------------------------------------

  // Every request is answered after a fixed latency with a line in which a
  // quarter of the slots hold a direct jump, so that records are made.
  localparam int L2_LATENCY = 10;

  logic [4:0]  pending_tag  [$];
  int unsigned pending_time [$];

  function automatic logic [511:0] line_data();
    logic [511:0] data;
    for (int slot = 0; slot < 16; slot++) begin
      if ($urandom_range(3) == 0) begin
        data[32*slot +: 32] = {20'($urandom), 5'd0, 7'b1101111};
      end else begin
        data[32*slot +: 32] = $urandom;
      end
    end
    return data;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (l2_req_valid === 1'b1 && l2_req_ready) begin
      pending_tag.push_back(l2_req_tag);
      pending_time.push_back(cycle + L2_LATENCY);
    end
    if (l2_fill_valid && l2_fill_ready === 1'b1) begin
      void'(pending_tag.pop_front());
      void'(pending_time.pop_front());
      l2_fill_valid <= 1'b0;
    end else if (!l2_fill_valid && pending_tag.size() > 0 && pending_time[0] <= cycle) begin
      l2_fill_valid <= 1'b1;
      l2_fill_tag   <= pending_tag[0];
      l2_fill_data  <= line_data();
    end
  end

  // -------------------------------------------------------------------------
  // Accesses
  // -------------------------------------------------------------------------

  // Lookups run every cycle over the regions that misses name
  logic [47:8] regions [4] = '{40'h00_0012_3400, 40'h00_0012_3401, 40'h7f_8000_0010, 40'h00_0000_0fff};

  always @(posedge clk) begin
    lkp_valid <= 1'b1;
    lkp_pc    <= {regions[$urandom_range(3)], 6'($urandom), 2'b00};
  end

  int unsigned failures;

  function automatic string padded(input string text, input int width, input bit right);
    string spaces;
    spaces = "";
    for (int i = text.len(); i < width; i++) begin
      spaces = {spaces, " "};
    end
    return right ? {spaces, text} : {text, spaces};
  endfunction

  task automatic report(input bit passed, input string name, input string value, input string limit);
    if (!passed) begin
      failures++;
    end
    $display("%s  %s %s  %s", passed ? "PASS" : "FAIL", padded(name, 24, 0),
      padded(value, 12, 1), limit);
  endtask

  // A miss is held until it is accepted, at most TIMEOUT cycles
  task automatic miss(input string phase, input logic [47:0] pc);
    int unsigned waited;
    miss_valid <= 1'b1;
    miss_pc    <= pc;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (miss_ready !== 1'b1 && waited < TIMEOUT);
    miss_valid <= 1'b0;
    report(miss_ready === 1'b1, {phase, "_miss"}, $sformatf("%0d cycles", waited),
      $sformatf("accepted within %0d", TIMEOUT));
  endtask

  // The read is presented at a ctl_clk edge and held until its address is
  // taken, then the data is taken at the edge that offers it.
  task automatic axi_read(input string phase, input logic [11:0] address);
    int unsigned waited;
    axi_arvalid <= 1'b1;
    axi_araddr  <= address;
    waited = 0;
    do begin
      control_edge();
      waited++;
    end while (axi_arready !== 1'b1 && waited < TIMEOUT);
    axi_arvalid <= 1'b0;
    while (axi_rvalid !== 1'b1 && waited < TIMEOUT) begin
      control_edge();
      waited++;
    end
    report(axi_rvalid === 1'b1, {phase, "_axi_read"}, $sformatf("%0d edges", waited),
      $sformatf("answered within %0d", TIMEOUT));
  endtask

  task automatic lookup_answer(input string phase);
    int unsigned waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (lkp_resp_valid !== 1'b1 && waited < TIMEOUT);
    report(lkp_resp_valid === 1'b1, {phase, "_lookup"}, $sformatf("%0d cycles", waited),
      $sformatf("answered within %0d", TIMEOUT));
  endtask

  // A miss, a lookup and an AXI read start in the first cycle after a
  // release and run side by side. The read waits for the next ctl_clk edge,
  // because the control domain leaves reset one edge after the core.
  task automatic accesses(input string phase, input logic [47:8] region);
    fork
      miss(phase, {region, 8'h40});
      lookup_answer(phase);
      begin
        control_edge();
        axi_read(phase, 12'h000);
      end
    join
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    rst_n         = 1'b0;
    axi_aresetn   = 1'b0;
    lkp_valid     = 1'b0;
    lkp_pc        = '0;
    miss_valid    = 1'b0;
    miss_pc       = '0;
    l2_req_ready  = 1'b1;
    l2_fill_valid = 1'b0;
    l2_fill_data  = '0;
    l2_fill_tag   = '0;
    axi_awvalid   = 1'b0;
    axi_awaddr    = '0;
    axi_wvalid    = 1'b0;
    axi_wdata     = '0;
    axi_wstrb     = '0;
    axi_bready    = 1'b1;
    axi_arvalid   = 1'b0;
    axi_araddr    = '0;
    axi_rready    = 1'b1;
    scan_en       = 1'b0;
    scan_in       = '0;
    checking      = 1'b0;
    edges         = 0;
    hits          = 0;
    cycle         = 0;
    failures      = 0;

    // Both resets from power-on
    repeat (SETTLE_EDGES) @(posedge clk);
    checking <= 1'b1;
    repeat (8) @(posedge clk);
    rst_n       <= 1'b1;
    axi_aresetn <= 1'b1;
    @(posedge clk);
    accesses("power_on", regions[0]);
    repeat (100) @(posedge clk);

    // Control reset alone, in traffic
    control_edge();
    axi_aresetn <= 1'b0;
    repeat (4) control_edge();
    axi_aresetn <= 1'b1;
    control_edge();
    accesses("control_reset", regions[1]);
    repeat (20) @(posedge clk);

    // Core reset alone, with lines in flight
    miss("in_traffic", {regions[2], 8'h80});
    repeat (3) @(posedge clk);
    rst_n <= 1'b0;
    repeat (6) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    accesses("core_reset", regions[3]);
    repeat (100) @(posedge clk);

    finish_run();
  end

  // -------------------------------------------------------------------------
  // Summary
  // -------------------------------------------------------------------------

  task automatic finish_run();
    report(edges > 0, "edges_checked", $sformatf("%0d", edges), "at least 1");
    report(hits > 0, "lookup_hits", $sformatf("%0d", hits), "at least 1, so hits are checked too");
    for (int i = 0; i < SIGNALS; i++) begin
      report(unknown[i] == 0, names[i], $sformatf("%0d edges", unknown[i]),
        unknown[i] == 0 ? "never unknown" : $sformatf("never unknown, first at edge %0d", first_edge[i]));
    end
    $display("reset_xcheck: %0d failed", failures);
    if (failures > 0) begin
      $error("reset_xcheck: %0d checks failed", failures);
    end
    $finish;
  endtask

  // A sequence that stalls, for example on a control clock that never
  // comes, still ends with the summary.
  initial begin
    repeat (20 * TIMEOUT) @(posedge clk);
    report(0, "sequence", $sformatf("%0d cycles", 20 * TIMEOUT), "ends in time");
    finish_run();
  end

endmodule
