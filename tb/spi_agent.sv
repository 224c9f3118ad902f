`timescale 1ns/1ps

module spi_agent (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);
  import lamoni_ref::*;

  real half_ns = 50.0;       // 10 MHz
  real gap_ns = 100.0;       // select high between frames
  int  frames = 0;
  int  miso_faults = 0;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  // One frame of nbits, MSB first; stop_after < nbits raises spi_cs_n after that many bits.
  // Bits from spi_miso are taken at each rising edge.
  task automatic xfer(input bit [63:0] out_bits, input int nbits, input int stop_after,
                      input bit is_read, output bit [63:0] in_bits);
    in_bits = 0;
    cs_n = 1'b0;
    for (int i = 0; i < nbits; i++) begin
      if (i == stop_after) break;
      mosi = out_bits[nbits-1-i];
      #(half_ns);
      sck = 1'b1;
      in_bits[nbits-1-i] = miso;
      if (is_read && i < 24 && miso !== 1'b0) begin
        miso_faults++;
        fail($sformatf("spi: miso is %b at rising edge %0d of a read, before the data bits", miso, i + 1));
      end
      if (!is_read && miso !== 1'b0) begin
        miso_faults++;
        fail($sformatf("spi: miso is %b at rising edge %0d of a write", miso, i + 1));
      end
      #(half_ns);
      sck = 1'b0;
    end
    #(half_ns / 2);
    cs_n = 1'b1;
    mosi = 1'b0;
    frames++;
    #(gap_ns);
  endtask

  task automatic write(input int addr, input bit [31:0] data);
    bit [63:0] in_bits;
    xfer({16'b0, 1'b1, addr[14:0], data}, 48, 48, 0, in_bits);
  endtask

  task automatic read(input int addr, output bit [31:0] data);
    bit [63:0] in_bits;
    xfer({8'b0, 1'b0, addr[14:0], 8'b0, 32'b0}, 56, 56, 1, in_bits);
    data = in_bits[31:0];
  endtask

  // a write cut after stop_after bits
  task automatic write_cut(input int addr, input bit [31:0] data, input int stop_after);
    bit [63:0] in_bits;
    xfer({16'b0, 1'b1, addr[14:0], data}, 48, stop_after, 0, in_bits);
  endtask

  task automatic read_cut(input int addr, input int stop_after);
    bit [63:0] in_bits;
    xfer({8'b0, 1'b0, addr[14:0], 8'b0, 32'b0}, 56, stop_after, 1, in_bits);
  endtask

  task automatic check(input int addr, input bit [31:0] mask, input bit [31:0] want, input string what);
    bit [31:0] got;
    read(addr, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("spi: %s: register %03x reads %08x, expected %08x (mask %08x)", what, addr, got, want, mask));
  endtask
endmodule
