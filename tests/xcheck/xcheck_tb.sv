`timescale 1ns/1ps

module xcheck_tb;

  // PINS
  logic        clk_core = 1'b0;
  logic        clk_link = 1'b0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic [31:0] link_rx;
  wire         spi_miso;
  wire  [31:0] link_tx;

  lamoni_chip dut (
    .clk_core  (clk_core),
    .clk_link  (clk_link),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .link_rx   (link_rx),
    .link_tx   (link_tx)
  );

  always #4.1665 clk_core = ~clk_core;
  always #12.5 clk_link = ~clk_link;

  // LINES
  // Ports 0 to 15 are looped back, so they start and go quiet; ports 16 to 31
  // see a far end held high, so they cycle between HIGH and STARTED.
  logic [15:0] loop_q = '1;

  always @(posedge clk_link) loop_q <= #5 link_tx[15:0];
  assign link_rx = {16'hFFFF, loop_q};

  // CHECK
  bit checking = 1'b0;
  int unknown_count = 0;
  int reported = 0;

  always @(posedge clk_core or posedge clk_link) begin
    if (checking && ($isunknown(link_tx) || $isunknown(spi_miso))) begin
      unknown_count++;
      if (reported < 10) begin
        reported++;
        $display("[%0.1f ns] unknown output: link_tx %b spi_miso %b", $realtime, link_tx, spi_miso);
      end
    end
  end

  // SPI MASTER, MODE 0 AT 10 MHZ
  task automatic spi_frame(input bit [63:0] bits, input int count, output bit [31:0] read_data);
    read_data = '0;
    spi_cs_n = 1'b0;
    #50;
    for (int i = 0; i < count; i++) begin
      spi_mosi = bits[63 - i];
      #50;
      spi_sck = 1'b1;
      if (i >= 24) read_data = {read_data[30:0], spi_miso};
      #50;
      spi_sck = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #300;
  endtask

  task automatic spi_write(input bit [14:0] address, input bit [31:0] data);
    bit [31:0] unused;
    spi_frame({1'b1, address, data, 16'h0}, 48, unused);
  endtask

  task automatic spi_read(input bit [14:0] address, output bit [31:0] data);
    spi_frame({1'b0, address, 8'h00, 32'h0, 8'h0}, 56, data);
  endtask

  // RUN
  bit [31:0] value;
  int errors = 0;

  initial begin
    // clocks run with every register unknown before the reset
    #190;
    $display("before reset: link_tx %b spi_miso %b", link_tx, spi_miso);
    #10;
    rst_n = 1'b0;
    #10;
    checking = 1'b1;
    #90;
    rst_n = 1'b1;
    #400;

    spi_read(15'h000, value);
    if (value !== 32'h4C505253) begin
      $display("ID read %h", value);
      errors++;
    end
    spi_write(15'h001, 32'hFFFF_FFFF);
    #20000;
    spi_read(15'h008, value);
    $display("LINK_STATUS %h after 20 us", value);
    if (value[15:0] !== 16'hFFFF) errors++;
    spi_write(15'h001, 32'h0000_0000);
    #2000;

    if (unknown_count != 0 || errors != 0) begin
      $error("XCHECK FAIL: %0d samples with an unknown output, %0d read errors", unknown_count, errors);
    end else begin
      $display("XCHECK PASS: link_tx and spi_miso known from 10 ns into the reset to %0.0f ns", $realtime);
    end
    $finish;
  end

endmodule
