// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 6;
  localparam int PERIOD = 40;
  localparam int MARGIN = 64;
  localparam int DEPTH = 16384;

  reg        scan_clk = 1'b0;
  reg  [5:0] scan_in = 6'd0;
  wire [5:0] scan_out;

  integer expected [CHAINS];
  integer measured [CHAINS];
  integer mismatches [CHAINS];
  integer ones_seen [CHAINS];
  integer unknown [CHAINS];
  reg     sent [CHAINS][DEPTH];
  reg [31:0] lfsr [CHAINS];
  integer length;
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer failures;
`ifdef SCAN_ORDER
  `include "scan_order.svh"
  integer flop;
  integer misplaced;
`endif

  // Hold every input but the scan controls at rest, with resets released
  spinette_mer dut (
    .fwd_clk     (scan_clk),
    .fwd_rst_n   (1'b1),
    .cell_data   (8'd0),
    .cell_frame  (1'b0),
    .core_clk    (scan_clk),
    .core_rst_n  (1'b1),
    .ref_valid   (1'b0),
    .ref_ready   (),
    .ref_first   (1'b0),
    .ref_data    (32'd0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_last    (),
    .res_data    (),
    .apb_clk     (scan_clk),
    .apb_rst_n   (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Scan clock on all three clock ports
  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // Drive one bit per chain after the falling edge, then sample scan_out 1 ns before
  // the rising edge that takes it in. A chain of n flops then returns bit k at sample k + n.
  task automatic shift(input reg [5:0] bits, output reg [5:0] seen);
    @(negedge scan_clk);
    scan_in = bits;
    #(PERIOD / 2 - 1);
    seen = scan_out;
  endtask

  reg [5:0] bits;
  reg [5:0] seen;

  initial begin
    longest = 0;
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
        $display("scan_shift: no length for chain %0d", chain);
        $display("scan_shift: FAIL");
        $finish;
      end
      expected[chain] = length;
      if (expected[chain] < 1 || expected[chain] + MARGIN >= DEPTH) begin
        $display("scan_shift: chain %0d length %0d is out of range", chain, expected[chain]);
        $display("scan_shift: FAIL");
        $finish;
      end
      if (expected[chain] > longest) begin
        longest = expected[chain];
      end
      measured[chain] = -1;
      mismatches[chain] = 0;
      ones_seen[chain] = 0;
      unknown[chain] = 0;
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    cycles = longest + MARGIN;
`ifdef SCAN_ORDER
    order_list();
    for (flop = 0; flop < ORDER_FLOPS; flop = flop + 1) begin
      order_time[flop] = -1;
    end
`endif

    // Fill every chain with zeros
    $display("scan_shift: flushing %0d cycles", cycles);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      shift(6'd0, seen);
    end

    // Walk a single one through and time its exit
    $display("scan_shift: walking one");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      bits = cycle == 0 ? 6'h3f : 6'd0;
      shift(bits, seen);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (seen[chain] === 1'b1) begin
          ones_seen[chain] = ones_seen[chain] + 1;
          if (measured[chain] < 0) begin
            measured[chain] = cycle;
          end
        end else if (seen[chain] !== 1'b0) begin
          unknown[chain] = unknown[chain] + 1;
        end
      end
`ifdef SCAN_ORDER
      order_sample(cycle);
`endif
    end

    // Shift a pseudo-random sequence and compare it one chain length later
    $display("scan_shift: pseudo-random sequence");
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        bits[chain] = lfsr[chain][0];
        sent[chain][cycle] = bits[chain];
      end
      shift(bits, seen);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= expected[chain]) begin
          if (seen[chain] !== sent[chain][cycle - expected[chain]]) begin
            mismatches[chain] = mismatches[chain] + 1;
          end
        end else if (seen[chain] !== 1'b0) begin
          mismatches[chain] = mismatches[chain] + 1;
        end
      end
    end

    // Report each chain against the chain file
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (measured[chain] == expected[chain] && ones_seen[chain] == 1 && unknown[chain] == 0
          && mismatches[chain] == 0) begin
        $display("scan_shift: chain %0d length %0d, measured %0d, %0d mismatches, ok",
                 chain, expected[chain], measured[chain], mismatches[chain]);
      end else begin
        $display("scan_shift: chain %0d length %0d, measured %0d, %0d ones, %0d unknown, %0d mismatches, MISS",
                 chain, expected[chain], measured[chain], ones_seen[chain], unknown[chain], mismatches[chain]);
        failures = failures + 1;
      end
    end
`ifdef SCAN_ORDER

    // Check that each listed flop held the walking one in the cycle of its own stage
    misplaced = 0;
    for (flop = 0; flop < ORDER_FLOPS; flop = flop + 1) begin
      if (order_time[flop] != order_stage[flop] + 1) begin
        if (misplaced < 10) begin
          $display("scan_shift: chain %0d stage %0d %0s held the one in cycle %0d, expected %0d, MISS",
                   order_chain[flop], order_stage[flop], order_name[flop], order_time[flop], order_stage[flop] + 1);
        end
        misplaced = misplaced + 1;
      end
    end
    $display("scan_shift: %0d flops of the scan order checked, %0d out of place", ORDER_FLOPS, misplaced);
    if (misplaced > 0) begin
      failures = failures + 1;
    end
`endif
    if (failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL");
    end
    $finish;
  end

endmodule
