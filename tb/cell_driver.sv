// Cell port driver
`timescale 1ns/1ps

module cell_driver #(
  parameter int  DEPTH = 1 << 19,
  parameter real QUARTER_NS = 4.521
) (
  input  logic       clk,
  output logic [7:0] data,
  output logic       frame
);

  // Stream memory: gap, markers, I and Q
  logic [55:0] cells [DEPTH];
  int      count = 0;
  int      index = 0;
  int      sent = 0;
  int      markers = 0;
  int      plays = 0;
  int      beat = 4;
  realtime marker_time = 0;
  realtime malformed_time = 0;
  bit      busy = 0;
  bit      stop = 0;
  bit      hold = 0;
  bit      inject = 0;

  initial begin
    data = 8'h00;
    frame = 1'b0;
  end

  // Load a case file
  task automatic load(input string path, input int lines);
    for (int n = 0; n < DEPTH; n++)
      cells[n] = '1;
    $readmemh(path, cells, 0, lines - 1);
    count = lines;
  endtask

  // Drive a beat a quarter period after the opposite edge, so that the chosen edge captures it
  task automatic drive_beat(input bit rising, input logic [7:0] value, input logic mark, input int number);
    if (rising)
      @(negedge clk);
    else
      @(posedge clk);
    #(QUARTER_NS);
    data = value;
    frame = mark;
    beat = number;
  endtask

  task automatic idle_cycle();
    drive_beat(1'b1, 8'($urandom), 1'b0, 4);
    drive_beat(1'b0, 8'($urandom), 1'b0, 4);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) idle_cycle();
  endtask

  // Send one cell as four beats
  task automatic send_cell(input logic [15:0] i_value, input logic [15:0] q_value,
                           input logic symbol, input logic txid, input logic malformed);
    if (txid) begin
      markers++;
      marker_time = $realtime;
    end
    drive_beat(1'b1, i_value[15:8], 1'b1, 0);
    drive_beat(1'b0, i_value[7:0], malformed, 1);
    drive_beat(1'b1, q_value[15:8], symbol, 2);
    drive_beat(1'b0, q_value[7:0], txid, 3);
    sent++;
  endtask

  // A malformed cell that would read as a TxID marker: frame lane high on beats 0 to 3
  task automatic send_malformed();
    send_cell(16'($urandom), 16'($urandom), 1'b1, 1'b1, 1'b1);
    markers--;
    malformed_time = $realtime;
  endtask

  // Play stream entries first to last - 1 with their gaps
  task automatic play(input int first, input int last);
    busy = 1;
    plays++;
    for (index = first; index < last && !stop; index++) begin
      for (int gap = 0; gap < int'(cells[index][55:40]); gap++) begin
        if (inject && gap > 4) begin
          send_malformed();
          inject = 0;
        end
        idle_cycle();
      end
      while (hold) idle_cycle();
      send_cell(cells[index][31:16], cells[index][15:0], cells[index][32], cells[index][33], 1'b0);
    end
    idle_cycle();
    busy = 0;
  endtask

  // Send random traffic with symbol and TxID markers until stopped
  task automatic play_random(input int symbol_cells, input int txid_symbols, input int gap);
    int position = 0;
    int symbol = 0;
    busy = 1;
    while (!stop) begin
      repeat (gap) idle_cycle();
      send_cell(16'($urandom), 16'($urandom), position == 0, position == 0 && symbol == 0, 1'b0);
      position++;
      if (position == symbol_cells) begin
        position = 0;
        symbol = (symbol + 1) % txid_symbols;
      end
    end
    idle_cycle();
    busy = 0;
  endtask

endmodule
