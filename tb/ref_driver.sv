// Exciter port driver
`timescale 1ns/1ps

module ref_driver #(
  parameter int DEPTH = 1 << 19
) (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic        first,
  output logic [31:0] data
);

  // Stream memory: gap, ref_first and the cell
  logic [51:0] cells [DEPTH];
  int      count = 0;
  int      index = 0;
  int      firsts = 0;
  int      plays = 0;
  realtime first_time = 0;
  longint  valid_cycles = 0;
  longint  accepted = 0;
  bit      counting = 0;
  bit      busy = 0;
  bit      stop = 0;
  bit      hold = 0;
  int      last_waits = 0;

  initial begin
    valid = 1'b0;
    first = 1'b0;
    data = 32'h0000_0000;
  end

  // Load a case file
  task automatic load(input string path, input int lines);
    for (int n = 0; n < DEPTH; n++)
      cells[n] = '1;
    $readmemh(path, cells, 0, lines - 1);
    count = lines;
  endtask

  // Idle one cycle with ref_valid low and the other lanes random
  task automatic idle_cycle();
    valid = 1'b0;
    first = 1'($urandom);
    data = $urandom;
    @(posedge clk);
    #1;
  endtask

  // Offer one cell until it is taken
  task automatic offer(input logic mark, input logic [31:0] value);
    bit taken;
    valid = 1'b1;
    first = mark;
    data = value;
    taken = 0;
    last_waits = 0;
    while (!taken) begin
      @(negedge clk);
      if (counting)
        valid_cycles++;
      taken = ready;
      if (!taken)
        last_waits++;
      @(posedge clk);
      #1;
    end
    if (counting)
      accepted++;
    if (mark) begin
      firsts++;
      first_time = $realtime;
    end
  endtask

  // Offer one cell on its own, from the next edge
  task automatic send(input logic mark, input logic [31:0] value);
    @(posedge clk);
    #1;
    offer(mark, value);
    valid = 1'b0;
  endtask

  // Play stream entries first to last - 1 with their gaps
  task automatic play(input int first_entry, input int last_entry);
    busy = 1;
    plays++;
    @(posedge clk);
    #1;
    for (index = first_entry; index < last_entry && !stop; index++) begin
      repeat (int'(cells[index][51:36])) idle_cycle();
      while (hold) idle_cycle();
      offer(cells[index][32], cells[index][31:0]);
    end
    valid = 1'b0;
    busy = 0;
  endtask

endmodule
