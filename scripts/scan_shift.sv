`timescale 1ns/1ps

// Shift mode at 50 ns: random bits into every link_rx, and each cycle's inputs and outputs printed.
module scan_shift_tb;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] link_rx = '0;
  wire         spi_miso;
  wire  [31:0] link_tx;

  lamoni_chip dut (
    .clk_core  (clk_core),
    .clk_link  (1'b0),
    .rst_n     (rst_n),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (spi_miso),
    .link_rx   (link_rx),
    .link_tx   (link_tx)
  );

  always #25 clk_core = ~clk_core;

  // SHIFT
  // Line n holds the outputs after rising edge n and the inputs taken at edge n + 1.
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1200;
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      link_rx = $urandom();
      $display("SHIFT %0d %b %b", n, link_rx, link_tx);
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule
