// Result stream monitor
`timescale 1ns/1ps

module result_monitor #(
  parameter int DEPTH = 1 << 15
) (
  input  logic        clk,
  input  logic        valid,
  output logic        ready,
  input  logic        last,
  input  logic [31:0] data
);

  localparam int RECORD_WORDS = 264;

  // Received words as {res_last, res_data}
  logic [32:0] words [DEPTH];
  realtime record_time [DEPTH / RECORD_WORDS + 1];
  int  count = 0;
  int  records = 0;
  int  framing_errors = 0;
  bit  active = 0;
  int  mode = 0;
  int  stall_percent = 50;

  // Drive res_ready: 0 always high, 1 held low, 2 random stalls
  initial begin
    ready = 1'b1;
    forever begin
      @(posedge clk);
      #1;
      case (mode)
        0: ready = 1'b1;
        1: ready = 1'b0;
        default: ready = ($urandom % 100) >= stall_percent;
      endcase
    end
  end

  // Take each word on the edge after it is seen valid and ready
  always @(negedge clk) begin
    if (active && valid && ready) begin
      if (last != ((count % RECORD_WORDS) == RECORD_WORDS - 1)) begin
        framing_errors++;
        $display("BENCH FAIL result stream: res_last=%0d on word %0d of a record at %0t",
                 last, count % RECORD_WORDS, $realtime);
      end
      if (count < DEPTH) begin
        words[count] = {last, data};
        count++;
      end
      if (last) begin
        record_time[records] = $realtime;
        records++;
      end
    end
  end

  // Drop the words of a record that a reset cut short
  task automatic drop_partial();
    count = records * RECORD_WORDS;
  endtask

endmodule
