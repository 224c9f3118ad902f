// Pad ring of the Lamoni-PRS chip around its core.
module lamoni_chip (
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output wire         spi_miso,
  input  logic [31:0] link_rx,
  output wire  [31:0] link_tx
);

  // The pad pins of the kit cells are inout. The inputs reach them through
  // nets of their own, so that no simulator sees a top input driven.

  // PAD NETS
  wire        clk_core_pad;
  wire        clk_link_pad;
  wire        rst_n_pad;
  wire        test_mode_pad;
  wire        scan_en_pad;
  wire        spi_sck_pad;
  wire        spi_cs_n_pad;
  wire        spi_mosi_pad;
  wire [31:0] link_rx_pad;

  assign clk_core_pad = clk_core;
  assign clk_link_pad = clk_link;
  assign rst_n_pad = rst_n;
  assign test_mode_pad = test_mode;
  assign scan_en_pad = scan_en;
  assign spi_sck_pad = spi_sck;
  assign spi_cs_n_pad = spi_cs_n;
  assign spi_mosi_pad = spi_mosi;
  assign link_rx_pad = link_rx;

  // CORE SIDE
  logic        clk_core_in;
  logic        clk_link_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        spi_sck_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic [31:0] link_rx_in;
  logic [31:0] link_tx_out;

  // Every output takes the 30 mA driver. Its Liberty limit at the slow corner
  // is 2.6 pF, against 10 pF on the links and 5 pF on spi_miso, and the
  // 16 mA driver has only 2.1 pF.

  // CLOCK, RESET, TEST AND SPI PADS
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core_pad), .p2c(clk_core_in));
  sg13g2_IOPadIn u_pad_clk_link (.pad(clk_link_pad), .p2c(clk_link_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n_pad), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode_pad), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en_pad), .p2c(scan_en_in));
  sg13g2_IOPadIn u_pad_spi_sck (.pad(spi_sck_pad), .p2c(spi_sck_in));
  sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n_pad), .p2c(spi_cs_n_in));
  sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi_pad), .p2c(spi_mosi_in));
  sg13g2_IOPadOut30mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_out));

  // LINK INPUT PADS
  sg13g2_IOPadIn u_pad_link_rx_0 (.pad(link_rx_pad[0]), .p2c(link_rx_in[0]));
  sg13g2_IOPadIn u_pad_link_rx_1 (.pad(link_rx_pad[1]), .p2c(link_rx_in[1]));
  sg13g2_IOPadIn u_pad_link_rx_2 (.pad(link_rx_pad[2]), .p2c(link_rx_in[2]));
  sg13g2_IOPadIn u_pad_link_rx_3 (.pad(link_rx_pad[3]), .p2c(link_rx_in[3]));
  sg13g2_IOPadIn u_pad_link_rx_4 (.pad(link_rx_pad[4]), .p2c(link_rx_in[4]));
  sg13g2_IOPadIn u_pad_link_rx_5 (.pad(link_rx_pad[5]), .p2c(link_rx_in[5]));
  sg13g2_IOPadIn u_pad_link_rx_6 (.pad(link_rx_pad[6]), .p2c(link_rx_in[6]));
  sg13g2_IOPadIn u_pad_link_rx_7 (.pad(link_rx_pad[7]), .p2c(link_rx_in[7]));
  sg13g2_IOPadIn u_pad_link_rx_8 (.pad(link_rx_pad[8]), .p2c(link_rx_in[8]));
  sg13g2_IOPadIn u_pad_link_rx_9 (.pad(link_rx_pad[9]), .p2c(link_rx_in[9]));
  sg13g2_IOPadIn u_pad_link_rx_10 (.pad(link_rx_pad[10]), .p2c(link_rx_in[10]));
  sg13g2_IOPadIn u_pad_link_rx_11 (.pad(link_rx_pad[11]), .p2c(link_rx_in[11]));
  sg13g2_IOPadIn u_pad_link_rx_12 (.pad(link_rx_pad[12]), .p2c(link_rx_in[12]));
  sg13g2_IOPadIn u_pad_link_rx_13 (.pad(link_rx_pad[13]), .p2c(link_rx_in[13]));
  sg13g2_IOPadIn u_pad_link_rx_14 (.pad(link_rx_pad[14]), .p2c(link_rx_in[14]));
  sg13g2_IOPadIn u_pad_link_rx_15 (.pad(link_rx_pad[15]), .p2c(link_rx_in[15]));
  sg13g2_IOPadIn u_pad_link_rx_16 (.pad(link_rx_pad[16]), .p2c(link_rx_in[16]));
  sg13g2_IOPadIn u_pad_link_rx_17 (.pad(link_rx_pad[17]), .p2c(link_rx_in[17]));
  sg13g2_IOPadIn u_pad_link_rx_18 (.pad(link_rx_pad[18]), .p2c(link_rx_in[18]));
  sg13g2_IOPadIn u_pad_link_rx_19 (.pad(link_rx_pad[19]), .p2c(link_rx_in[19]));
  sg13g2_IOPadIn u_pad_link_rx_20 (.pad(link_rx_pad[20]), .p2c(link_rx_in[20]));
  sg13g2_IOPadIn u_pad_link_rx_21 (.pad(link_rx_pad[21]), .p2c(link_rx_in[21]));
  sg13g2_IOPadIn u_pad_link_rx_22 (.pad(link_rx_pad[22]), .p2c(link_rx_in[22]));
  sg13g2_IOPadIn u_pad_link_rx_23 (.pad(link_rx_pad[23]), .p2c(link_rx_in[23]));
  sg13g2_IOPadIn u_pad_link_rx_24 (.pad(link_rx_pad[24]), .p2c(link_rx_in[24]));
  sg13g2_IOPadIn u_pad_link_rx_25 (.pad(link_rx_pad[25]), .p2c(link_rx_in[25]));
  sg13g2_IOPadIn u_pad_link_rx_26 (.pad(link_rx_pad[26]), .p2c(link_rx_in[26]));
  sg13g2_IOPadIn u_pad_link_rx_27 (.pad(link_rx_pad[27]), .p2c(link_rx_in[27]));
  sg13g2_IOPadIn u_pad_link_rx_28 (.pad(link_rx_pad[28]), .p2c(link_rx_in[28]));
  sg13g2_IOPadIn u_pad_link_rx_29 (.pad(link_rx_pad[29]), .p2c(link_rx_in[29]));
  sg13g2_IOPadIn u_pad_link_rx_30 (.pad(link_rx_pad[30]), .p2c(link_rx_in[30]));
  sg13g2_IOPadIn u_pad_link_rx_31 (.pad(link_rx_pad[31]), .p2c(link_rx_in[31]));

  // LINK OUTPUT PADS
  sg13g2_IOPadOut30mA u_pad_link_tx_0 (.pad(link_tx[0]), .c2p(link_tx_out[0]));
  sg13g2_IOPadOut30mA u_pad_link_tx_1 (.pad(link_tx[1]), .c2p(link_tx_out[1]));
  sg13g2_IOPadOut30mA u_pad_link_tx_2 (.pad(link_tx[2]), .c2p(link_tx_out[2]));
  sg13g2_IOPadOut30mA u_pad_link_tx_3 (.pad(link_tx[3]), .c2p(link_tx_out[3]));
  sg13g2_IOPadOut30mA u_pad_link_tx_4 (.pad(link_tx[4]), .c2p(link_tx_out[4]));
  sg13g2_IOPadOut30mA u_pad_link_tx_5 (.pad(link_tx[5]), .c2p(link_tx_out[5]));
  sg13g2_IOPadOut30mA u_pad_link_tx_6 (.pad(link_tx[6]), .c2p(link_tx_out[6]));
  sg13g2_IOPadOut30mA u_pad_link_tx_7 (.pad(link_tx[7]), .c2p(link_tx_out[7]));
  sg13g2_IOPadOut30mA u_pad_link_tx_8 (.pad(link_tx[8]), .c2p(link_tx_out[8]));
  sg13g2_IOPadOut30mA u_pad_link_tx_9 (.pad(link_tx[9]), .c2p(link_tx_out[9]));
  sg13g2_IOPadOut30mA u_pad_link_tx_10 (.pad(link_tx[10]), .c2p(link_tx_out[10]));
  sg13g2_IOPadOut30mA u_pad_link_tx_11 (.pad(link_tx[11]), .c2p(link_tx_out[11]));
  sg13g2_IOPadOut30mA u_pad_link_tx_12 (.pad(link_tx[12]), .c2p(link_tx_out[12]));
  sg13g2_IOPadOut30mA u_pad_link_tx_13 (.pad(link_tx[13]), .c2p(link_tx_out[13]));
  sg13g2_IOPadOut30mA u_pad_link_tx_14 (.pad(link_tx[14]), .c2p(link_tx_out[14]));
  sg13g2_IOPadOut30mA u_pad_link_tx_15 (.pad(link_tx[15]), .c2p(link_tx_out[15]));
  sg13g2_IOPadOut30mA u_pad_link_tx_16 (.pad(link_tx[16]), .c2p(link_tx_out[16]));
  sg13g2_IOPadOut30mA u_pad_link_tx_17 (.pad(link_tx[17]), .c2p(link_tx_out[17]));
  sg13g2_IOPadOut30mA u_pad_link_tx_18 (.pad(link_tx[18]), .c2p(link_tx_out[18]));
  sg13g2_IOPadOut30mA u_pad_link_tx_19 (.pad(link_tx[19]), .c2p(link_tx_out[19]));
  sg13g2_IOPadOut30mA u_pad_link_tx_20 (.pad(link_tx[20]), .c2p(link_tx_out[20]));
  sg13g2_IOPadOut30mA u_pad_link_tx_21 (.pad(link_tx[21]), .c2p(link_tx_out[21]));
  sg13g2_IOPadOut30mA u_pad_link_tx_22 (.pad(link_tx[22]), .c2p(link_tx_out[22]));
  sg13g2_IOPadOut30mA u_pad_link_tx_23 (.pad(link_tx[23]), .c2p(link_tx_out[23]));
  sg13g2_IOPadOut30mA u_pad_link_tx_24 (.pad(link_tx[24]), .c2p(link_tx_out[24]));
  sg13g2_IOPadOut30mA u_pad_link_tx_25 (.pad(link_tx[25]), .c2p(link_tx_out[25]));
  sg13g2_IOPadOut30mA u_pad_link_tx_26 (.pad(link_tx[26]), .c2p(link_tx_out[26]));
  sg13g2_IOPadOut30mA u_pad_link_tx_27 (.pad(link_tx[27]), .c2p(link_tx_out[27]));
  sg13g2_IOPadOut30mA u_pad_link_tx_28 (.pad(link_tx[28]), .c2p(link_tx_out[28]));
  sg13g2_IOPadOut30mA u_pad_link_tx_29 (.pad(link_tx[29]), .c2p(link_tx_out[29]));
  sg13g2_IOPadOut30mA u_pad_link_tx_30 (.pad(link_tx[30]), .c2p(link_tx_out[30]));
  sg13g2_IOPadOut30mA u_pad_link_tx_31 (.pad(link_tx[31]), .c2p(link_tx_out[31]));

  // SUPPLY PADS
  // Numbered in ring order: south, east, north, west.
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // CORE
  lamoni_core u_core (
    .clk_core  (clk_core_in),
    .clk_link  (clk_link_in),
    .rst_n     (rst_n_in),
    .test_mode (test_mode_in),
    .scan_en   (scan_en_in),
    .spi_sck   (spi_sck_in),
    .spi_cs_n  (spi_cs_n_in),
    .spi_mosi  (spi_mosi_in),
    .spi_miso  (spi_miso_out),
    .link_rx   (link_rx_in),
    .link_tx   (link_tx_out)
  );

endmodule
