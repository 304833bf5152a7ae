// FIFO-to-accumulator latency
`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD = 12.056;
  localparam real FWD_PERIOD = 18.084;
  localparam real APB_PERIOD = 40.0;
  localparam int  MARKED = 40;
  localparam int  CELLS = 120;

  // The marked cell differs from its exciter cell by (1000, -700); every other cell equals it
  localparam logic [47:0] MARKED_POWER = 48'd1490000;

  logic        core_clk = 1'b0;
  logic        fwd_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fwd_rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [7:0]  cell_data = 8'h00;
  logic        cell_frame = 1'b0;
  logic        ref_valid = 1'b0;
  logic        ref_first = 1'b0;
  logic [31:0] ref_data = 32'h0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'h000;
  logic [31:0] apb_pwdata = 32'h0;

  logic        ref_ready;
  logic        res_valid;
  logic        res_last;
  logic [31:0] res_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [5:0]  scan_out;

  spinette_mer dut (
    .fwd_clk     (fwd_clk),
    .fwd_rst_n   (fwd_rst_n),
    .cell_data   (cell_data),
    .cell_frame  (cell_frame),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_first   (ref_first),
    .ref_data    (ref_data),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_last    (res_last),
    .res_data    (res_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (6'd0),
    .scan_out    (scan_out)
  );

  initial begin
    #1.3;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #4.7;
    forever #(FWD_PERIOD / 2.0) fwd_clk = ~fwd_clk;
  end

  initial begin
    #9.1;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // Exciter cell k and received cell k
  function automatic logic [31:0] exciter_cell(input int k);
    return {16'(k), 16'(-k)};
  endfunction

  function automatic logic [31:0] received_cell(input int k);
    return k == MARKED ? {16'(k + 1000), 16'(-k - 700)} : exciter_cell(k);
  endfunction

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do
      @(posedge apb_clk);
    while (apb_pready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (apb_pslverr !== 1'b0)
      $display("latency: write 0x%03h refused", address);
  endtask

  task automatic send_exciter();
    int k;
    k = 0;
    while (k < CELLS + 16) begin
      @(posedge core_clk);
      if (ref_valid && ref_ready === 1'b1)
        k++;
      #1;
      ref_valid = k < CELLS + 16;
      ref_first = k == 0;
      ref_data = exciter_cell(k);
    end
    ref_valid = 1'b0;
  endtask

  task automatic beat(input logic rising, input logic [7:0] value, input logic mark);
    if (rising)
      @(negedge fwd_clk);
    else
      @(posedge fwd_clk);
    #(FWD_PERIOD / 4.0);
    cell_data = value;
    cell_frame = mark;
  endtask

  task automatic send_cells();
    logic [31:0] value;
    for (int k = 0; k < CELLS; k++) begin
      value = received_cell(k);
      beat(1'b1, value[31:24], 1'b1);
      beat(1'b0, value[23:16], 1'b0);
      beat(1'b1, value[15:8], k == 0);
      beat(1'b0, value[7:0], k == 0);
    end
    beat(1'b1, 8'h00, 1'b0);
  endtask

  // Follow the marked cell from its pop to the group accumulator
  int cycle = 0;
  int pop_cycle = -1;
  int sum_cycle = -1;

  always @(posedge core_clk) begin
    cycle++;
    if (dut.u_aligner.pop === 1'b1 && dut.u_cell_port.head_word[31:0] === received_cell(MARKED)
        && pop_cycle < 0) begin
      pop_cycle = cycle;
      $display("latency: marked cell popped in core_clk cycle %0d", pop_cycle);
    end
    if (pop_cycle >= 0 && sum_cycle < 0 && dut.u_mer_accum.error_group === MARKED_POWER) begin
      sum_cycle = cycle;
      $display("latency: its error power in the group accumulator in cycle %0d", sum_cycle);
    end
  end

  initial begin
    #20;
    core_rst_n = 1'b0;
    fwd_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #200;
    core_rst_n = 1'b1;
    fwd_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #300;
    apb_write(12'h018, 32'h0);
    apb_write(12'h004, 32'h1);
    $display("latency: armed, block at offset 0, cell %0d marked", MARKED);
    fork
      send_exciter();
      begin
        #500;
        send_cells();
      end
    join
    repeat (200) @(posedge core_clk);
    if (pop_cycle < 0)
      $display("LATENCY FAIL the marked cell was never popped");
    else if (sum_cycle < 0)
      $display("LATENCY FAIL the marked cell's power never reached the group accumulator");
    else
      $display("latency_cycles %0d", sum_cycle - pop_cycle);
    $finish;
  end

endmodule
