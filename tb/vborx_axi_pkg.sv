// AXI4-Lite transfer record of the testbench's master
`timescale 1ns/1ps
package vborx_axi_pkg;

  class axi_request;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
    longint aw_from;
    longint w_from;
    longint posted;
    longint aw_cycle;
    longint w_cycle;
    longint ar_cycle;
    longint response_cycle;
    logic [1:0] response;
    bit aw_done;
    bit w_done;
    bit done;
    bit aborted;

    function new();
      aw_done = 1'b0;
      w_done = 1'b0;
      done = 1'b0;
      aborted = 1'b0;
      aw_cycle = -1;
      w_cycle = -1;
      ar_cycle = -1;
      response_cycle = -1;
    endfunction
  endclass

endpackage
