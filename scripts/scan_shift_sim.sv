// ===========================================================================
// scan_shift_sim.sv : shift a pattern through every scan chain
// ===========================================================================

`ifndef SCAN_TOP
`define SCAN_TOP menkib_rpf
`endif

module scan_shift_sim;

  localparam int CHAINS  = 16;
  localparam int PATTERN = 256;
  localparam int LONGEST = 4096;

  logic               clk;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  // Only the clock and the scan ports are driven. Every clock gate is open
  // and every flop takes SI while scan_en is high, so the functional inputs
  // cannot reach the chains.
  `SCAN_TOP u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // -------------------------------------------------------------------------
  // Shift clock, 100 MHz
  // -------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // -------------------------------------------------------------------------
  // Chain lengths
  // -------------------------------------------------------------------------

  int length [CHAINS];
  int longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan shift: no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $fatal(1, "scan shift: chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------

  // Every scan flop stores QN, so a chain of odd length returns the
  // complement of what it was given.
  logic [CHAINS-1:0] sent [PATTERN + LONGEST];
  int                errors  [CHAINS];
  int                checked [CHAINS];
  int                seed;
  int                failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    scan_en = 1'b1;
    scan_in = '0;
    #1;

    for (int cycle = 0; cycle < PATTERN + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < PATTERN + length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ length[chain][0])) begin
            if (errors[chain] < 4) begin
              $display("scan shift: chain %0d bit %0d: got %b, expected %b", chain,
                       cycle - length[chain], scan_out[chain],
                       sent[cycle - length[chain]][chain] ^ length[chain][0]);
            end
            errors[chain]++;
          end
        end
      end
      sent[cycle] = CHAINS'($urandom());
      scan_in = sent[cycle];
      @(posedge clk);
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d length %5d checked %4d errors %4d", chain,
               length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != PATTERN) begin
        failed++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift: %0d chains failed", failed);
    end
    $finish;
  end

endmodule
