// Link receiver of one port with its pad sampler, link state machine and receive FIFO.
// The link state machine of the port lives here, and link_tx follows link_state.
module link_rx #(
  parameter int DEPTH = lamoni_pkg::FIFO_DEPTH
) (
  input  logic       clk,          // link clock, ungated
  input  logic       rst_n,        // link-side reset of the port
  input  logic       test_en,      // scan_en, test enable of the clock gate
  input  logic       link_in,      // data pad; its sampling flop starts scan chain k

  // RECEIVE FIFO, CORE SIDE
  input  logic       core_clk,     // input-side core clock of the port
  input  logic       core_rst_n,   // core-side reset of the port
  output logic       rx_valid,
  output logic [8:0] rx_tok,
  input  logic       rx_pop,

  // STATUS
  output logic       rx_awake,     // registered, not quiet and not disabled
  output logic       link_run,     // registered RUN, synchronized into the core as link_up

  // TO AND FROM LINK_TX OF THE SAME PORT
  output logic [1:0] link_state,   // 0 DISABLED, 1 HIGH, 2 STARTED, 3 RUN
  output logic       fct_rcvd,     // pulse: an FCT arrived, eight more credits
  input  logic       fct_sent,     // pulse: link_tx started an FCT
  input  logic [5:0] tx_credit     // credits held by link_tx, for the 56 limit
);

  import lamoni_pkg::*;

  localparam logic [1:0] ST_DISABLED = 2'd0;
  localparam logic [1:0] ST_HIGH     = 2'd1;
  localparam logic [1:0] ST_STARTED  = 2'd2;
  localparam logic [1:0] ST_RUN      = 2'd3;

  localparam int HIGH_BITS    = 64;    // line held high at least this long
  localparam int STARTED_BITS = 256;   // STARTED without a NULL goes back to HIGH
  localparam int ERROR_ONES   = 16;    // ones that end RUN; a legal stream has at most 11

  // NULL as the last eight bits, newest bit on the left
  localparam logic [7:0] NULL_BITS = 8'b0010_1110;

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // PAD FLOP AND WAKE SAMPLER
  // The pad flop is ungated. It is the wake sampler of a quiet link, and a 1 on
  // a quiet line opens the gate for the next edge, at which the gated logic sees
  // that same wake bit.
  logic in_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_q <= 1'b0;
    end else begin
      in_q <= link_in;
    end
  end

  logic quiet_q;
  logic pend_any;
  logic fct_rcvd_q;
  logic gate_en;
  logic gclk;

  assign gate_en = !quiet_q || in_q || pend_any || fct_rcvd_q || fct_sent;

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // RECEIVE FIFO
  logic               wr_en;
  logic [8:0]         wr_tok;
  logic [COUNT_W-1:0] wr_free;
  logic               fifo_room;
  logic               fifo_empty;

  cdc_fifo #(.WIDTH(9), .DEPTH(DEPTH)) u_fifo (
    .wr_clk   (gclk),
    .wr_rst_n (rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_tok),
    .wr_free  (wr_free),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_en    (rx_pop),
    .rd_valid (rx_valid),
    .rd_data  (rx_tok)
  );

  assign fifo_room  = (wr_free != '0);
  assign fifo_empty = (wr_free == COUNT_W'(DEPTH));

  // LINE COUNTERS
  logic [4:0] ones_q;
  logic [4:0] ones_next;
  logic [6:0] bits_q;
  logic       null_seen;

  assign ones_next = !in_q ? 5'd0 : (ones_q == 5'(ERROR_ONES)) ? ones_q : ones_q + 5'd1;
  assign null_seen = ({in_q, bits_q} == NULL_BITS);

  // TOKEN ALIGNMENT
  logic [3:0] pos_q;
  logic       flag_q;
  logic       parity_q;
  logic       esc_q;
  logic       aligned;
  logic       tok_done;
  logic       parity_ok;
  logic [1:0] code;
  logic [7:0] byte_in;

  logic [1:0] state_q;

  assign aligned   = (state_q == ST_RUN) && !quiet_q;
  assign tok_done  = aligned && (pos_q != 4'd0) && ((pos_q == 4'd9) || (flag_q && pos_q == 4'd3));
  assign parity_ok = parity_q ^ in_q;
  assign code      = {in_q, bits_q[6]};
  assign byte_in   = {in_q, bits_q};

  // DECODE
  logic is_data;
  logic is_ctrl;
  logic got_fct;
  logic got_eop;
  logic got_eom;
  logic got_esc;
  logic got_eep;
  logic got_quiet;
  logic bad_code;
  logic credited;

  logic [5:0] rx_out_q;
  logic       in_packet_q;

  assign is_data   = tok_done && !flag_q;
  assign is_ctrl   = tok_done && flag_q;
  assign got_fct   = is_ctrl && !esc_q && (code == CODE_FCT);
  assign got_eop   = is_ctrl && !esc_q && (code == CODE_EOP);
  assign got_eom   = is_ctrl && !esc_q && (code == CODE_EOM);
  assign got_esc   = is_ctrl && !esc_q && (code == CODE_ESC);
  assign got_eep   = is_ctrl && esc_q && (code == CODE_EOP);
  assign got_quiet = is_ctrl && esc_q && (code == CODE_EOM);

  // ESC ESC is the error pattern; a data token after ESC has no meaning either
  assign bad_code  = (is_ctrl && esc_q && (code == CODE_ESC)) || (is_data && esc_q);
  assign credited  = is_data || got_eop || got_eom || got_eep;

  // ERRORS IN RUN
  logic err_parity;
  logic err_credit;
  logic err_fct;
  logic err_ones;
  logic link_error;

  assign err_parity = tok_done && !parity_ok;
  assign err_credit = credited && (rx_out_q == 6'd0);
  assign err_fct    = got_fct && (tx_credit > 6'd48);
  assign err_ones   = (state_q == ST_RUN) && (ones_next == 5'(ERROR_ONES));
  assign link_error = (state_q == ST_RUN)
                      && (err_parity || bad_code || err_credit || err_fct || err_ones);

  logic       accept;
  logic [8:0] accept_tok;
  logic       pend_valid_q;
  logic [8:0] pend_tok_q;
  logic       need_eep_q;
  logic       need_down_q;
  logic       need_up_q;

  assign accept = credited && !link_error;

  always_comb begin
    if (is_data) begin
      accept_tok = {1'b0, byte_in};
    end else if (got_eop) begin
      accept_tok = TOK_EOP;
    end else if (got_eom) begin
      accept_tok = TOK_EOM;
    end else begin
      accept_tok = TOK_EEP;
    end
  end

  // LINK STATE MACHINE
  logic [8:0] state_time_q;
  logic       ones_seen_q;
  logic [1:0] state_next;
  logic       high_done;
  logic       enter_run;

  // HIGH also waits until every marker has been written and the core has taken
  // all of the receive FIFO, TOK_LINK_DOWN included, and then four more bit
  // times, so that no FCT request of the old run can reach link_tx after the
  // restart.
  logic [2:0] drained_q;

  assign high_done = (state_time_q >= 9'(HIGH_BITS)) && ones_seen_q && (drained_q == 3'd4);
  assign enter_run = (state_q == ST_STARTED) && null_seen;

  always_comb begin
    state_next = state_q;
    case (state_q)
      ST_DISABLED: state_next = ST_HIGH;
      ST_HIGH:     if (high_done) state_next = ST_STARTED;
      ST_STARTED: begin
        if (enter_run) begin
          state_next = ST_RUN;
        end else if (state_time_q == 9'(STARTED_BITS - 1)) begin
          state_next = ST_HIGH;
        end
      end
      default:     if (link_error) state_next = ST_HIGH;
    endcase
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= ST_DISABLED;
      link_run     <= 1'b0;
      state_time_q <= '0;
      ones_seen_q  <= 1'b0;
      drained_q    <= '0;
      ones_q       <= '0;
      bits_q       <= '0;
    end else begin
      state_q  <= state_next;
      link_run <= (state_next == ST_RUN);
      // each state counts the ones it has received itself
      if (state_next != state_q) begin
        ones_q <= '0;
      end else begin
        ones_q <= ones_next;
      end
      // the NULL search takes only bits received in STARTED
      if (state_next == ST_STARTED && state_q != ST_STARTED) begin
        bits_q <= '1;
      end else begin
        bits_q <= {in_q, bits_q[6:1]};
      end
      if (state_next != state_q) begin
        state_time_q <= '0;
      end else if (state_time_q != 9'(STARTED_BITS)) begin
        state_time_q <= state_time_q + 9'd1;
      end
      if (state_q != ST_HIGH || pend_any || !fifo_empty) begin
        drained_q <= '0;
      end else if (drained_q != 3'd4) begin
        drained_q <= drained_q + 3'd1;
      end
      if (state_next != ST_HIGH) begin
        ones_seen_q <= 1'b0;
      end else if (ones_next == 5'(ERROR_ONES)) begin
        ones_seen_q <= 1'b1;
      end
    end
  end

  assign link_state = state_q;

  // ALIGNMENT, QUIET AND WAKE
  logic run_stays;
  logic quiet_next;

  assign run_stays = (state_q == ST_RUN) && (state_next == ST_RUN);

  always_comb begin
    if (!run_stays) begin
      quiet_next = 1'b0;
    end else if (quiet_q) begin
      quiet_next = !in_q;
    end else if (tok_done) begin
      quiet_next = got_quiet;
    end else begin
      quiet_next = 1'b0;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pos_q    <= '0;
      flag_q   <= 1'b0;
      parity_q <= 1'b0;
      esc_q    <= 1'b0;
      quiet_q  <= 1'b0;
      rx_awake <= 1'b0;
    end else begin
      quiet_q  <= quiet_next;
      rx_awake <= !quiet_next;
      // token alignment restarts on the bit after the wake bit
      if (!run_stays || quiet_q || tok_done) begin
        pos_q <= '0;
      end else begin
        pos_q <= pos_q + 4'd1;
      end
      if (!run_stays) begin
        esc_q <= 1'b0;
      end else if (tok_done) begin
        esc_q <= got_esc;
      end
      if (pos_q == 4'd0) begin
        parity_q <= in_q;
      end else begin
        parity_q <= parity_q ^ in_q;
      end
      if (pos_q == 4'd1) begin
        flag_q <= in_q;
      end
    end
  end

  // CREDIT GRANTED TO THE FAR END
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      rx_out_q   <= '0;
      fct_rcvd_q <= 1'b0;
    end else begin
      fct_rcvd_q <= got_fct && !link_error;
      if (state_next != ST_RUN || state_q != ST_RUN) begin
        rx_out_q <= '0;
      end else begin
        rx_out_q <= rx_out_q + (fct_sent ? 6'd8 : 6'd0) - (accept ? 6'd1 : 6'd0);
      end
    end
  end

  assign fct_rcvd = fct_rcvd_q;

  // FIFO WRITES
  // A token that finds the FIFO full, or others ahead of it, waits in pend_tok.
  // Markers wait for space too. TOK_LINK_UP goes first, since it is raised at
  // RUN entry with nothing else pending, then the waiting token, EEP and
  // TOK_LINK_DOWN.
  logic write_up;
  logic write_pend;
  logic write_eep;
  logic write_down;
  logic write_new;

  assign pend_any   = pend_valid_q || need_eep_q || need_down_q || need_up_q;
  assign write_up   = fifo_room && need_up_q;
  assign write_pend = fifo_room && !need_up_q && pend_valid_q;
  assign write_eep  = fifo_room && !need_up_q && !pend_valid_q && need_eep_q;
  assign write_down = fifo_room && !need_up_q && !pend_valid_q && !need_eep_q && need_down_q;
  assign write_new  = fifo_room && !pend_any && accept;
  assign wr_en      = fifo_room && (pend_any || accept);

  always_comb begin
    if (need_up_q) begin
      wr_tok = TOK_LINK_UP;
    end else if (pend_valid_q) begin
      wr_tok = pend_tok_q;
    end else if (need_eep_q) begin
      wr_tok = TOK_EEP;
    end else if (need_down_q) begin
      wr_tok = TOK_LINK_DOWN;
    end else begin
      wr_tok = accept_tok;
    end
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid_q <= 1'b0;
      pend_tok_q   <= '0;
      need_eep_q   <= 1'b0;
      need_down_q  <= 1'b0;
      need_up_q    <= 1'b0;
      in_packet_q  <= 1'b0;
    end else begin
      if (write_pend) begin
        pend_valid_q <= 1'b0;
      end
      if (accept && !write_new) begin
        pend_valid_q <= 1'b1;
        pend_tok_q   <= accept_tok;
      end
      if (write_eep) begin
        need_eep_q <= 1'b0;
      end
      if (write_down) begin
        need_down_q <= 1'b0;
      end
      if (write_up) begin
        need_up_q <= 1'b0;
      end
      if (link_error) begin
        need_eep_q  <= in_packet_q;
        need_down_q <= 1'b1;
        in_packet_q <= 1'b0;
      end else if (accept) begin
        in_packet_q <= is_data;
      end
      if (enter_run) begin
        need_up_q <= 1'b1;
      end
    end
  end

endmodule
