// APB3 master
`timescale 1ns/1ps

module apb_master #(
  parameter int LIMIT = 400
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // Last access
  logic [31:0] last_rdata;
  logic        last_error;
  logic        last_abandoned;
  logic        last_hung;
  int          last_cycles;
  realtime     last_start;
  bit          busy = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'h000;
    pwdata = 32'h0000_0000;
  end

  // Requests from the bench, served by one process
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit          request = 0;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request = 1;
    wait (request == 0);
  endtask

  // Run one access; cycles counts the access-phase cycles up to pready
  initial begin
    int cycles;
    forever begin
      wait (request == 1);
      busy = 1;
      last_abandoned = 1'b0;
      last_hung = 1'b0;
      last_error = 1'b0;
      last_rdata = 32'h0000_0000;

      // Setup phase
      @(posedge clk);
      #1;
      last_start = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : $urandom;

      // Access phase
      @(posedge clk or negedge rst_n);
      if (rst_n) begin
        #1;
        penable = 1'b1;
      end
      cycles = 1;
      forever begin
        if (!rst_n) begin
          last_abandoned = 1'b1;
          break;
        end
        @(negedge clk or negedge rst_n);
        if (!rst_n) begin
          last_abandoned = 1'b1;
          break;
        end
        if (pready) begin
          last_rdata = prdata;
          last_error = pslverr;
          break;
        end
        cycles++;
        if (cycles > LIMIT) begin
          last_hung = 1'b1;
          break;
        end
      end

      // Close the transfer on the edge that takes pready
      if (!last_abandoned && !last_hung) begin
        @(posedge clk);
        #1;
      end
      psel = 1'b0;
      penable = 1'b0;
      pwdata = $urandom;
      last_cycles = cycles;
      busy = 0;
      request = 0;
    end
  end

endmodule
