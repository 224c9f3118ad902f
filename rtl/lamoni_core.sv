// Core of the Lamoni-PRS switch: 32 ports, buffers, lookup, arbitration, crossbar and register port.
module lamoni_core
  import lamoni_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_link,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              spi_sck,
  input  logic              spi_cs_n,
  input  logic              spi_mosi,
  output logic              spi_miso,
  input  logic [NPORTS-1:0] link_rx,
  output logic [NPORTS-1:0] link_tx
);

  // CLOCK MUXES
  logic clk_link_mux;
  logic clk_spi_mux;

  clock_mux u_clock_mux_link (
    .clk0    (clk_link),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_link_mux)
  );

  clock_mux u_clock_mux_spi (
    .clk0    (spi_sck),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_spi_mux)
  );

  // CHIP RESET
  logic core_rst_n;
  logic link_rst_n;

  reset_sync u_reset_sync_core (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_reset_sync_link (
    .clk       (clk_link_mux),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (link_rst_n)
  );

  // CONFIGURATION AND STATUS
  logic [NPORTS-1:0] link_enable;
  logic [NPORTS-1:0] terminal;
  logic [NPORTS-1:0] random_en;
  logic              hdr_two_byte;
  logic [15:0]       random_lo;
  logic [15:0]       random_hi;
  logic              cfg_changed;
  logic [NPORTS-1:0] status_link_up;
  logic [NPORTS-1:0] ev_link_error;
  logic [NPORTS-1:0] ev_drop;
  logic [NPORTS-1:0] discard_event;

  // TABLE ACCESS
  logic [NENGINES-1:0]              tbl_req;
  logic                             tbl_we;
  logic [5:0]                       tbl_addr;
  logic [ENTRY_W-1:0]               tbl_wdata;
  logic [NENGINES-1:0]              tbl_ack;
  logic [NENGINES-1:0][ENTRY_W-1:0] tbl_rdata;

  // BIST BUS
  logic       bist_start;
  logic       bist_busy;
  logic       bist_done;
  logic [9:0] bist_fail;
  logic [9:0] sram_fail;
  logic       bist_active;
  logic       bist_clear;
  logic       bist_sel_1p;
  logic       bist_wr;
  logic       bist_rd;
  logic [8:0] bist_addr;
  logic       bist_data;

  // ARBITRATION AND CROSSBAR
  logic [NPORTS-1:0]             req_valid;
  logic [NPORTS-1:0][PORT_W-1:0] req_port;
  logic [NPORTS-1:0]             grant;
  logic [NPORTS-1:0][PORT_W-1:0] grant_port;
  logic [NPORTS-1:0]             ready;
  logic [NPORTS-1:0]             tok_valid;
  logic [NPORTS-1:0][TOK_W-1:0]  tok;
  logic [NPORTS-1:0]             lock_valid;
  logic [NPORTS-1:0][PORT_W-1:0] lock_input;
  logic [NPORTS-1:0]             xo_valid;
  logic [NPORTS-1:0][TOK_W-1:0]  xo_tok;
  logic [NPORTS-1:0]             xo_end;
  logic [NPORTS-1:0]             out_ready;
  logic [NPORTS-1:0]             out_wanted;
  logic                          arb_busy;

  // LOOKUP REQUESTS
  logic [NPORTS-1:0]            search_req;
  logic [NPORTS-1:0]            search_draw;
  logic [NPORTS-1:0][15:0]      search_header;
  logic [NPORTS-1:0]            search_ack;
  logic [NPORTS-1:0]            search_done;
  logic [NENGINES-1:0][4:0]     result_port;
  logic [NENGINES-1:0]          result_discard;
  logic [NENGINES-1:0]          result_invalid;
  logic [NENGINES-1:0][15:0]    result_header;
  logic [NENGINES-1:0]          lookup_busy;

  // BUFFER SRAM PORTS
  logic [NPORTS-1:0]            wr_req;
  logic [NPORTS-1:0][6:0]       wr_addr;
  logic [NPORTS-1:0][31:0]      wr_data;
  logic [NPORTS-1:0][31:0]      wr_mask;
  logic [NPORTS-1:0]            wr_take;
  logic [NPORTS-1:0]            rd_req;
  logic [NPORTS-1:0][6:0]       rd_addr;
  logic [NPORTS-1:0]            rd_take;
  logic [NPORTS-1:0]            rd_valid;
  logic [NGROUPS-1:0][31:0]     group_rd_data;

  // PORT CLOCK GATES
  logic [NPORTS-1:0] awake;                       // rx_awake in the core domain
  logic [NPORTS-1:0] in_enable;
  logic [NPORTS-1:0] in_clk;
  logic [NPORTS-1:0] out_clk;

  // PORTS
  for (genvar k = 0; k < NPORTS; k++) begin : g_port
    localparam int ENGINE = k / 16;
    localparam int GROUP  = k / 4;

    // PORT RESET
    logic port_core_rst_n;
    logic port_link_rst_n;
    logic flush;
    logic flush_done;
    logic link_rst_req;
    logic link_rst_ack;
    logic link_reset_in_n;

    port_reset u_port_reset (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .test_mode    (test_mode),
      .enable       (link_enable[k]),
      .flush_done   (flush_done),
      .core_rst_n   (port_core_rst_n),
      .flush        (flush),
      .link_rst_req (link_rst_req),
      .link_rst_ack (link_rst_ack)
    );

    // The link side enters reset at once on the request and leaves it two
    // link edges after the request falls. The acknowledge is that reset seen
    // in the core domain.
    assign link_reset_in_n = test_mode ? link_rst_n : (link_rst_n & ~link_rst_req);

    reset_sync u_link_reset_sync (
      .clk       (clk_link_mux),
      .rst_n     (link_reset_in_n),
      .test_mode (test_mode),
      .rst_out_n (port_link_rst_n)
    );

    sync_2ff #(.WIDTH(1)) u_link_ack_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (~port_link_rst_n),
      .q     (link_rst_ack)
    );

    // CLOCK GATES
    logic rx_awake;
    logic rx_valid;
    logic in_busy;
    logic out_busy;

    sync_2ff #(.WIDTH(1)) u_awake_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (rx_awake),
      .q     (awake[k])
    );

    assign in_enable[k] = awake[k] | in_busy | rx_valid;

    clock_gate u_gate_in (
      .clk     (clk_core),
      .en      (in_enable[k]),
      .test_en (scan_en),
      .gclk    (in_clk[k])
    );

    clock_gate u_gate_out (
      .clk     (clk_core),
      .en      (out_wanted[k] | out_busy),
      .test_en (scan_en),
      .gclk    (out_clk[k])
    );

    // LINK SIDE
    logic [8:0] rx_tok;
    logic       rx_pop;
    logic       link_run;
    logic       link_up;
    logic [1:0] link_state;
    logic       fct_rcvd;
    logic       fct_sent;
    logic [5:0] tx_credit;
    logic [2:0] fct_gray;
    logic       tx_wake;
    logic       tx_rd_clk;
    logic       tx_rd_en;
    logic       tx_rd_valid;
    logic [8:0] tx_rd_tok;

    link_rx u_link_rx (
      .clk        (clk_link_mux),
      .rst_n      (port_link_rst_n),
      .test_en    (scan_en),
      .link_in    (link_rx[k]),
      .core_clk   (in_clk[k]),
      .core_rst_n (port_core_rst_n),
      .rx_valid   (rx_valid),
      .rx_tok     (rx_tok),
      .rx_pop     (rx_pop),
      .rx_awake   (rx_awake),
      .link_run   (link_run),
      .link_state (link_state),
      .fct_rcvd   (fct_rcvd),
      .fct_sent   (fct_sent),
      .tx_credit  (tx_credit)
    );

    link_tx u_link_tx (
      .clk         (clk_link_mux),
      .rst_n       (port_link_rst_n),
      .test_en     (scan_en),
      .link_out    (link_tx[k]),
      .link_state  (link_state),
      .fct_rcvd    (fct_rcvd),
      .fct_sent    (fct_sent),
      .tx_credit   (tx_credit),
      .fct_gray    (fct_gray),
      .tx_wake     (tx_wake),
      .tx_rd_clk   (tx_rd_clk),
      .tx_rd_en    (tx_rd_en),
      .tx_rd_valid (tx_rd_valid),
      .tx_rd_tok   (tx_rd_tok)
    );

    sync_2ff #(.WIDTH(1)) u_run_sync (
      .clk   (clk_core),
      .rst_n (core_rst_n),
      .d     (link_run),
      .q     (link_up)
    );

    // INPUT SIDE
    logic        word_valid;
    logic [31:0] word_data;
    logic [6:0]  word_addr;
    logic        push_valid;
    logic [8:0]  push_tok;
    logic        credit_used;
    logic        link_start;
    logic        link_stop;
    logic        route_valid;
    logic [6:0]  route_addr;
    logic [31:0] route_data;
    logic [31:0] route_mask;
    logic        route_take;
    logic        back_req;
    logic [6:0]  back_addr;
    logic        back_take;
    logic        back_valid;
    logic [31:0] back_data;
    logic        hold_valid;
    logic [6:0]  hold_addr;
    logic        hdr_busy;
    logic        fct_req;

    hdr_unit u_hdr_unit (
      .clk            (in_clk[k]),
      .rst_n          (port_core_rst_n),
      .rx_valid       (rx_valid),
      .rx_tok         (rx_tok),
      .rx_pop         (rx_pop),
      .link_enable    (link_enable),
      .terminal       (terminal),
      .random_en      (random_en[k]),
      .hdr_two_byte   (hdr_two_byte),
      .cfg_changed    (cfg_changed),
      .search_req     (search_req[k]),
      .search_draw    (search_draw[k]),
      .search_header  (search_header[k]),
      .search_ack     (search_ack[k]),
      .search_done    (search_done[k]),
      .result_port    (result_port[ENGINE]),
      .result_discard (result_discard[ENGINE]),
      .result_invalid (result_invalid[ENGINE]),
      .result_header  (result_header[ENGINE]),
      .word_valid     (word_valid),
      .word_data      (word_data),
      .word_addr      (word_addr),
      .push_valid     (push_valid),
      .push_tok       (push_tok),
      .credit_used    (credit_used),
      .link_start     (link_start),
      .link_stop      (link_stop),
      .route_valid    (route_valid),
      .route_addr     (route_addr),
      .route_data     (route_data),
      .route_mask     (route_mask),
      .route_take     (route_take),
      .back_req       (back_req),
      .back_addr      (back_addr),
      .back_take      (back_take),
      .back_valid     (back_valid),
      .back_data      (back_data),
      .hold_valid     (hold_valid),
      .hold_addr      (hold_addr),
      .hdr_busy       (hdr_busy),
      .ev_drop        (ev_drop[k])
    );

    buf_ctrl u_buf_ctrl (
      .clk           (in_clk[k]),
      .rst_n         (core_rst_n),
      .flush         (flush),
      .flush_done    (flush_done),
      .random_en     (random_en[k]),
      .word_valid    (word_valid),
      .word_data     (word_data),
      .word_addr     (word_addr),
      .push_valid    (push_valid),
      .push_tok      (push_tok),
      .credit_used   (credit_used),
      .link_start    (link_start),
      .link_stop     (link_stop),
      .route_valid   (route_valid),
      .route_addr    (route_addr),
      .route_data    (route_data),
      .route_mask    (route_mask),
      .route_take    (route_take),
      .back_req      (back_req),
      .back_addr     (back_addr),
      .back_take     (back_take),
      .back_valid    (back_valid),
      .back_data     (back_data),
      .hold_valid    (hold_valid),
      .hold_addr     (hold_addr),
      .hdr_busy      (hdr_busy),
      .fct_req       (fct_req),
      .link_up       (status_link_up[k]),
      .ev_link_error (ev_link_error[k]),
      .req_valid     (req_valid[k]),
      .req_port      (req_port[k]),
      .grant         (grant[k]),
      .ready         (ready[k]),
      .tok_valid     (tok_valid[k]),
      .tok           (tok[k]),
      .wr_req        (wr_req[k]),
      .wr_addr       (wr_addr[k]),
      .wr_data       (wr_data[k]),
      .wr_mask       (wr_mask[k]),
      .wr_take       (wr_take[k]),
      .rd_req        (rd_req[k]),
      .rd_addr       (rd_addr[k]),
      .rd_take       (rd_take[k]),
      .rd_valid      (rd_valid[k]),
      .rd_data       (group_rd_data[GROUP]),
      .in_busy       (in_busy)
    );

    // OUTPUT SIDE
    out_ctrl u_out_ctrl (
      .clk           (out_clk[k]),
      .rst_n         (core_rst_n),
      .fct_clk       (in_clk[k]),
      .fifo_rst_n    (port_core_rst_n),
      .xo_valid      (xo_valid[k]),
      .xo_tok        (xo_tok[k]),
      .out_ready     (out_ready[k]),
      .fct_req       (fct_req),
      .fct_gray      (fct_gray),
      .link_up       (link_up),
      .flush         (flush),
      .discard_event (discard_event[k]),
      .out_busy      (out_busy),
      .tx_wake       (tx_wake),
      .tx_rd_clk     (tx_rd_clk),
      .tx_rd_rst_n   (port_link_rst_n),
      .tx_rd_en      (tx_rd_en),
      .tx_rd_valid   (tx_rd_valid),
      .tx_rd_tok     (tx_rd_tok)
    );
  end

  // BUFFER GROUPS
  for (genvar g = 0; g < NGROUPS; g++) begin : g_group
    logic group_clk;

    clock_gate u_gate (
      .clk     (clk_core),
      .en      ((|in_enable[4*g +: 4]) | bist_active),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    buf_group u_buf_group (
      .clk         (group_clk),
      .rst_n       (core_rst_n),
      .wr_req      (wr_req[4*g +: 4]),
      .wr_addr     (wr_addr[4*g +: 4]),
      .wr_data     (wr_data[4*g +: 4]),
      .wr_mask     (wr_mask[4*g +: 4]),
      .wr_take     (wr_take[4*g +: 4]),
      .rd_req      (rd_req[4*g +: 4]),
      .rd_addr     (rd_addr[4*g +: 4]),
      .rd_take     (rd_take[4*g +: 4]),
      .rd_valid    (rd_valid[4*g +: 4]),
      .rd_data     (group_rd_data[g]),
      .bist_active (bist_active),
      .bist_clear  (bist_clear),
      .bist_sel_1p (bist_sel_1p),
      .bist_wr     (bist_wr),
      .bist_rd     (bist_rd),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fail   (sram_fail[g])
    );
  end

  // LOOKUP ENGINES
  for (genvar e = 0; e < NENGINES; e++) begin : g_engine
    logic engine_clk;

    clock_gate u_gate (
      .clk     (clk_core),
      .en      ((|awake[16*e +: 16]) | (|search_req[16*e +: 16]) | lookup_busy[e] | tbl_req[e] | bist_active | cfg_changed),
      .test_en (scan_en),
      .gclk    (engine_clk)
    );

    lookup u_lookup (
      .clk            (engine_clk),
      .rst_n          (core_rst_n),
      .search_req     (search_req[16*e +: 16]),
      .search_draw    (search_draw[16*e +: 16]),
      .search_header  (search_header[16*e +: 16]),
      .search_ack     (search_ack[16*e +: 16]),
      .search_done    (search_done[16*e +: 16]),
      .result_port    (result_port[e]),
      .result_discard (result_discard[e]),
      .result_invalid (result_invalid[e]),
      .result_header  (result_header[e]),
      .hdr_two_byte   (hdr_two_byte),
      .random_lo      (random_lo),
      .random_hi      (random_hi),
      .tbl_req        (tbl_req[e]),
      .tbl_we         (tbl_we),
      .tbl_addr       (tbl_addr),
      .tbl_wdata      (tbl_wdata),
      .tbl_ack        (tbl_ack[e]),
      .tbl_rdata      (tbl_rdata[e]),
      .bist_active    (bist_active),
      .bist_clear     (bist_clear),
      .bist_sel_1p    (bist_sel_1p),
      .bist_wr        (bist_wr),
      .bist_rd        (bist_rd),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_fail      (sram_fail[NGROUPS + e]),
      .busy           (lookup_busy[e])
    );
  end

  // ARBITERS AND CROSSBAR
  logic central_clk;

  clock_gate u_gate_central (
    .clk     (clk_core),
    .en      ((|awake) | (|req_valid) | arb_busy),
    .test_en (scan_en),
    .gclk    (central_clk)
  );

  out_arb u_out_arb (
    .clk        (central_clk),
    .rst_n      (core_rst_n),
    .req_valid  (req_valid),
    .req_port   (req_port),
    .grant      (grant),
    .grant_port (grant_port),
    .xo_end     (xo_end),
    .lock_valid (lock_valid),
    .lock_input (lock_input),
    .out_wanted (out_wanted),
    .busy       (arb_busy)
  );

  xbar u_xbar (
    .clk        (central_clk),
    .rst_n      (core_rst_n),
    .tok_valid  (tok_valid),
    .tok        (tok),
    .ready      (ready),
    .lock_valid (lock_valid),
    .lock_input (lock_input),
    .grant      (grant),
    .grant_port (grant_port),
    .out_ready  (out_ready),
    .xo_valid   (xo_valid),
    .xo_tok     (xo_tok),
    .xo_end     (xo_end)
  );

  // REGISTER PORT
  logic        spi_hold;
  logic [1:0]  req_count;
  logic        req_write;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic [1:0]  ack_count;
  logic [31:0] ack_rdata;

  spi_port u_spi_port (
    .spi_clk    (clk_spi_mux),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .spi_hold   (spi_hold),
    .req_count  (req_count),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_count  (ack_count),
    .ack_rdata  (ack_rdata)
  );

  regfile u_regfile (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .spi_cs_n      (spi_cs_n),
    .spi_hold      (spi_hold),
    .req_count     (req_count),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .ack_count     (ack_count),
    .ack_rdata     (ack_rdata),
    .link_enable   (link_enable),
    .terminal      (terminal),
    .random_en     (random_en),
    .hdr_two_byte  (hdr_two_byte),
    .random_lo     (random_lo),
    .random_hi     (random_hi),
    .cfg_changed   (cfg_changed),
    .tbl_req       (tbl_req),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (tbl_ack),
    .tbl_rdata     (tbl_rdata),
    .link_up       (status_link_up),
    .ev_link_error (ev_link_error),
    .ev_drop       (ev_drop),
    .discard_event (discard_event),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // MEMORY BIST
  logic mbist_clk;

  clock_gate u_gate_mbist (
    .clk     (clk_core),
    .en      (bist_active | bist_start),
    .test_en (scan_en),
    .gclk    (mbist_clk)
  );

  mbist u_mbist (
    .clk         (mbist_clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_sel_1p (bist_sel_1p),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .sram_fail   (sram_fail)
  );

endmodule
