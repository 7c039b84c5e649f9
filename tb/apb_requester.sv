// APB4 requester for the testbench
`timescale 1ns/1ps

module apb_requester (
  input  logic        pclk,
  input  logic        presetn,
  output logic [15:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int unsigned wait_limit = 2000;
  bit trace = 0;

  initial
    trace = $test$plusargs("apb_trace");

  // outcome of the last transfer
  logic [31:0] read_data;
  logic        error;
  int          wait_states;
  bit          abandoned;
  bit          timed_out;
  bit          in_setup;
  bit          in_access;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
    pstrb = '0;
  end

  // Inputs change at the falling edge of pclk and outputs are read 1 ns
  // later, so neither side of the rising edge races with the design.
  task automatic transfer(input logic write, input logic [15:0] address,
                          input logic [31:0] data, input logic [3:0] strobe);
    read_data = '0;
    error = 1'b0;
    wait_states = 0;
    abandoned = 0;
    timed_out = 0;

    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? data : 32'h0;
    pstrb = write ? strobe : 4'h0;
    psel = 1'b1;
    penable = 1'b0;
    in_setup = 1;

    @(negedge pclk);
    penable = 1'b1;
    in_setup = 0;
    in_access = 1;

    forever begin
      #1;
      if (!presetn) begin
        abandoned = 1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        @(posedge pclk);
        #1;
        break;
      end
      @(negedge pclk);
      wait_states++;
      if (wait_states > wait_limit) begin
        timed_out = 1;
        break;
      end
    end

    psel = 1'b0;
    penable = 1'b0;
    in_access = 0;
    if (trace)
      $display("%0t apb %s 0x%04h data 0x%08h strobe %h: read 0x%08h error %0d waits %0d%s", $realtime,
               write ? "write" : "read ", address, data, strobe, read_data, error, wait_states,
               abandoned ? " abandoned" : "");
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

endmodule
