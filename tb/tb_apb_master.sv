// APB3 master tasks for the bench.
`timescale 1ns/1ps
module tb_apb_master (
  input  logic        pclk,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 64;
  localparam real DRIVE_DELAY = 1.0;     // ns after the pclk edge

  int errors = 0;
  int transfers = 0;
  int wait_states = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // REQUEST FROM THE BENCH
  logic        request = 1'b0;           // cleared when the transfer is done
  logic        request_write = 1'b0;
  logic        request_at_edge = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] response_data = '0;
  logic        response_error = 1'b0;

  // Transfers run in this one process so that callers stay small
  initial begin : server
    int waited;
    forever begin
      wait (request === 1'b1);
      if (!request_at_edge)
        @(posedge pclk);
      #(DRIVE_DELAY);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = request_write;
      paddr = request_address;
      pwdata = request_write ? request_data : 32'h0;
      @(posedge pclk);
      #(DRIVE_DELAY);
      penable = 1'b1;
      waited = 0;
      @(posedge pclk);
      while (pready !== 1'b1 && waited < WAIT_LIMIT) begin
        waited = waited + 1;
        @(posedge pclk);
      end
      wait_states = wait_states + waited;
      response_data = prdata;
      response_error = pslverr;
      #(DRIVE_DELAY);
      psel = 1'b0;
      penable = 1'b0;
      transfers = transfers + 1;
      if (pready !== 1'b1) begin
        errors = errors + 1;
        $error("APB: no apb_pready within %0d cycles at address %h", WAIT_LIMIT, request_address);
      end
      request = 1'b0;
    end
  end

  // With at_edge set the setup phase starts in the current pclk cycle, so
  // the caller must stand just after a rising edge.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic at_edge, output logic [31:0] read_data, output logic error);
    request_write = write;
    request_address = address;
    request_data = data;
    request_at_edge = at_edge;
    request = 1'b1;
    wait (request === 1'b0);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, address, data, 1'b0, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic error);
    transfer(1'b0, address, 32'h0, 1'b0, data, error);
  endtask

endmodule
