// One port's link side with a behavioural core model, for the loopback bench.
module port_slice #(
  parameter int DEPTH = 4
) (
  input  logic clk_core,
  input  logic clk_link,
  input  logic rst_pad_n,      // chip reset pad
  input  logic core_rst_n,     // synchronized chip reset, core domain
  input  logic enable,         // link enable bit
  input  logic line_in,
  output logic line_out
);

  import lamoni_pkg::*;

  // PORT RESET AND ITS LINK SIDE
  logic flush;
  logic port_core_rst_n;
  logic link_rst_req;
  logic link_rst_ack;
  logic link_rst_n;
  logic flush_done;

  port_reset u_reset (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .test_mode    (1'b0),
    .enable       (enable),
    .flush_done   (flush_done),
    .core_rst_n   (port_core_rst_n),
    .flush        (flush),
    .link_rst_req (link_rst_req),
    .link_rst_ack (link_rst_ack)
  );

  reset_sync u_link_reset (
    .clk       (clk_link),
    .rst_n     (rst_pad_n && !link_rst_req),
    .test_mode (1'b0),
    .rst_out_n (link_rst_n)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (!link_rst_n),
    .q     (link_rst_ack)
  );

  // CORE CLOCK GATES
  logic in_clk;
  logic out_clk;
  logic in_en;
  logic out_en;

  clock_gate u_in_gate (
    .clk     (clk_core),
    .en      (in_en),
    .test_en (1'b0),
    .gclk    (in_clk)
  );

  clock_gate u_out_gate (
    .clk     (clk_core),
    .en      (out_en),
    .test_en (1'b0),
    .gclk    (out_clk)
  );

  // LINK SIDE
  logic       rx_valid;
  logic [8:0] rx_tok;
  logic       rx_pop;
  logic       rx_awake;
  logic       link_run;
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

  link_rx #(.DEPTH(DEPTH)) u_rx (
    .clk        (clk_link),
    .rst_n      (link_rst_n),
    .test_en    (1'b0),
    .link_in    (line_in),
    .core_clk   (in_clk),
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

  link_tx u_tx (
    .clk         (clk_link),
    .rst_n       (link_rst_n),
    .test_en     (1'b0),
    .link_out    (line_out),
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

  logic       xo_valid;
  logic [8:0] xo_tok;
  logic       out_ready;
  logic       fct_req;
  logic       link_up;
  logic       discard_event;
  logic       out_busy;

  out_ctrl #(.DEPTH(DEPTH)) u_out (
    .clk           (out_clk),
    .rst_n         (core_rst_n),
    .fct_clk       (in_clk),
    .fifo_rst_n    (port_core_rst_n),
    .xo_valid      (xo_valid),
    .xo_tok        (xo_tok),
    .out_ready     (out_ready),
    .fct_req       (fct_req),
    .fct_gray      (fct_gray),
    .link_up       (link_up),
    .flush         (flush),
    .discard_event (discard_event),
    .out_busy      (out_busy),
    .tx_wake       (tx_wake),
    .tx_rd_clk     (tx_rd_clk),
    .tx_rd_rst_n   (link_rst_n),
    .tx_rd_en      (tx_rd_en),
    .tx_rd_valid   (tx_rd_valid),
    .tx_rd_tok     (tx_rd_tok)
  );

  logic awake_sync;

  sync_2ff #(.WIDTH(1)) u_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (link_run),
    .q     (link_up)
  );

  sync_2ff #(.WIDTH(1)) u_awake_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (rx_awake),
    .q     (awake_sync)
  );

  // RECEIVE CORE MODEL
  int   buf_size     = 48;     // queue space in tokens
  bit   consume_en   = 1;
  int   consume_gap  = 0;      // core cycles between drained tokens
  int   stored       = 0;
  int   granted      = 0;
  bit   core_up      = 0;
  int   core_errors  = 0;
  int   gap_count    = 0;
  int   fct_spacing  = 0;
  logic [8:0] rx_log[$];
  longint     rx_time[$];

  // pops each token zero to two cycles after rx_valid, as the core may
  int   pop_wait     = 0;
  int   pop_delay    = 0;
  int   pend_uses    = 0;

  assign rx_pop     = rx_valid && (pop_wait >= pop_delay);

  always @(posedge in_clk) begin
    if (rx_pop) begin
      pop_wait  <= 0;
      pop_delay <= $urandom_range(2);
    end else if (rx_valid) begin
      pop_wait <= pop_wait + 1;
    end
  end
  assign flush_done = flush;
  assign in_en      = awake_sync || rx_valid || (stored > 0) || fct_req
                      || (core_up && (buf_size - stored - granted >= 8) && (granted + 8 <= 56));

  always @(posedge in_clk or negedge port_core_rst_n) begin
    if (!port_core_rst_n) begin
      fct_req     <= 1'b0;
      stored      <= 0;
      granted     <= 0;
      core_up     <= 0;
      fct_spacing <= 0;
    end else begin
      fct_req <= 1'b0;
      if (fct_spacing != 0) begin
        fct_spacing <= fct_spacing - 1;
      end
      if (rx_pop) begin
        rx_log.push_back(rx_tok);
        rx_time.push_back($time);
        case (rx_tok)
          TOK_LINK_UP: begin
            if (core_up) begin
              core_errors++;
              $display("%0t %m: TOK_LINK_UP while up", $time);
            end
            core_up <= 1;
          end
          TOK_LINK_DOWN: begin
            if (!core_up) begin
              core_errors++;
              $display("%0t %m: TOK_LINK_DOWN while down", $time);
            end
            core_up <= 0;
            granted <= 0;
          end
          TOK_EEP: begin
            if (granted > 0) begin
              granted <= granted - 1;
            end
            stored <= stored + 1;
          end
          default: begin
            if (!core_up || granted == 0) begin
              core_errors++;
              $display("%0t %m: token %h without a reserved place", $time, rx_tok);
            end
            granted <= granted - 1;
            stored  <= stored + 1;
          end
        endcase
      end else if (core_up && fct_spacing == 0 && (buf_size - stored - granted >= 8)
                   && (granted + 8 <= 56)) begin
        fct_req     <= 1'b1;
        granted     <= granted + 8;
        fct_spacing <= 3;
      end
      if (consume_en && stored > 0 && !rx_pop) begin
        if (gap_count >= consume_gap) begin
          stored    <= stored - 1;
          gap_count <= 0;
        end else begin
          gap_count <= gap_count + 1;
        end
      end
    end
  end

  // TRANSMIT CORE MODEL
  // A packet source that, like buf_ctrl and the crossbar register, presents a
  // token in a cycle of out_ready and shows it at xo_valid one cycle later.
  logic [8:0] tx_queue[$];
  bit         source_en  = 1;
  int         armed      = 0;
  logic [8:0] written_log[$];
  int         discards   = 0;

  assign out_en = out_busy || xo_valid || (tx_queue.size() > 0);

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      xo_valid <= 1'b0;
      xo_tok   <= '0;
      armed    <= 0;
    end else begin
      xo_valid <= 1'b0;
      if (tx_queue.size() > 0 && source_en) begin
        if (armed < 2) begin
          armed <= armed + 1;
        end else if (out_ready) begin
          xo_valid <= 1'b1;
          xo_tok   <= tx_queue.pop_front();
        end
      end else begin
        armed <= 0;
      end
    end
  end

  always @(posedge out_clk) begin
    if (u_out.wr_en) begin
      written_log.push_back(xo_tok);
    end
    if (discard_event) begin
      discards++;
    end
  end

  // LINK MONITORS
  // HIGH holds the line high at least 64 bit times before the first NULL.
  int  high_run         = 0;
  bit  first_null       = 0;
  int  started_timeouts = 0;
  int  early_wakes      = 0;
  int  late_wakes       = 0;
  bit  woke             = 0;
  int  monitor_errors   = 0;

  bit trace = 0;
  initial trace = $test$plusargs("TRACE");
  int bit_time = 0;

  always @(posedge clk_link) begin
    bit_time++;
    if (trace && u_rx.state_next != u_rx.state_q) begin
      $display("%0t %m: bit %0d state %0d to %0d", $time, bit_time, u_rx.state_q, u_rx.state_next);
    end
    if (u_rx.accept && !u_rx.write_new) begin
      pend_uses++;
    end
    if (u_rx.state_q == 2'd2 && u_rx.state_next == 2'd1) begin
      started_timeouts++;
    end
    if (u_rx.state_q == 2'd1 && u_rx.state_next == 2'd2) begin
      first_null = 1;
    end
    // the first NULL starts with a 0 bit
    if (first_null && !line_out) begin
      first_null = 0;
      if (high_run < 64) begin
        monitor_errors++;
        $display("%0t %m: FAIL: NULL after only %0d high bits", $time, high_run);
      end
    end
    high_run = line_out ? high_run + 1 : 0;
    // rx_awake must rise with the wake bit, before the token after it ends
    if (u_rx.quiet_q && u_rx.in_q && u_rx.state_q == 2'd3) begin
      woke = 1;
    end
    if (woke && u_rx.tok_done) begin
      woke = 0;
      if (rx_awake) begin
        early_wakes++;
      end else begin
        late_wakes++;
      end
    end
  end

endmodule
