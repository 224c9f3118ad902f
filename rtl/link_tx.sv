// Link transmitter of one port with its serializer, credit counter and pad flop.
module link_tx (
  input  logic       clk,          // link clock, ungated
  input  logic       rst_n,        // link-side reset of the port
  input  logic       test_en,      // scan_en, test enable of the clock gate
  output logic       link_out,     // data pad, driven straight from the flop that ends scan chain k

  // FROM AND TO LINK_RX OF THE SAME PORT
  input  logic [1:0] link_state,   // 0 DISABLED, 1 HIGH, 2 STARTED, 3 RUN
  input  logic       fct_rcvd,     // pulse: an FCT arrived, eight more credits
  output logic       fct_sent,     // pulse: an FCT was started
  output logic [5:0] tx_credit,    // credits held, 0 to 56

  // FROM OUT_CTRL, CORE DOMAIN
  input  logic [2:0] fct_gray,     // Gray count of FCT requests
  input  logic       tx_wake,      // registered, transmit FIFO not empty

  // TRANSMIT FIFO READ SIDE, INSIDE OUT_CTRL
  output logic       tx_rd_clk,    // gated link clock of this transmitter
  output logic       tx_rd_en,
  input  logic       tx_rd_valid,
  input  logic [8:0] tx_rd_tok
);

  import lamoni_pkg::*;

  localparam logic [1:0] ST_STARTED = 2'd2;
  localparam logic [1:0] ST_RUN     = 2'd3;

  // line units, first bit in bit 0
  localparam logic [9:0] UNIT_NULL  = 10'b00_0010_1110;
  localparam logic [9:0] UNIT_QUIET = 10'b00_1011_1110;
  localparam logic [9:0] UNIT_FCT   = 10'b00_0000_0010;

  // ALWAYS-ON SYNCHRONIZERS
  logic       wake_sync;
  logic [2:0] fct_gray_sync;
  logic [2:0] fct_req_count;
  logic [2:0] fct_sent_count_q;
  logic       fct_owed;

  sync_2ff #(.WIDTH(1)) u_wake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (tx_wake),
    .q     (wake_sync)
  );

  sync_2ff #(.WIDTH(3)) u_fct_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fct_gray),
    .q     (fct_gray_sync)
  );

  assign fct_req_count[2] = fct_gray_sync[2];
  assign fct_req_count[1] = fct_gray_sync[2] ^ fct_gray_sync[1];
  assign fct_req_count[0] = fct_gray_sync[2] ^ fct_gray_sync[1] ^ fct_gray_sync[0];
  assign fct_owed         = (fct_req_count != fct_sent_count_q);

  // CLOCK GATE
  // Quiet in RUN, the transmitter is clocked only for an owed FCT, an arriving
  // FCT, a token it has credit for, or a unit still on the line. The last bit
  // of QUIET is a 1, so the gate stays open until the line is low.
  logic       running;
  logic       quiet_q;
  logic [3:0] left_q;
  logic [5:0] credit_q;
  logic       next_valid_q;
  logic       fct_sent_q;
  logic       out_q;
  logic       has_credit;
  logic       gate_en;
  logic       gclk;

  assign running    = (link_state == ST_RUN);
  assign has_credit = (credit_q != 6'd0);
  assign gate_en    = !running || !quiet_q || (left_q != 4'd0) || out_q || fct_owed
                      || fct_rcvd || fct_sent_q || (has_credit && (wake_sync || next_valid_q));

  clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  assign tx_rd_clk = gclk;

  // NEXT TOKEN
  // The head token is held in next_tok, so the serializer can start it on the
  // bit after the previous unit without waiting for the FIFO.
  logic [8:0] next_tok_q;
  logic       boundary;
  logic       send_fct;
  logic       send_tok;
  logic       send_wake;
  logic       wake_cond;

  assign boundary   = (left_q == 4'd0);
  assign wake_cond  = fct_owed || (next_valid_q && has_credit);
  assign send_wake  = running && boundary && quiet_q && wake_cond;
  assign send_fct   = running && boundary && !quiet_q && fct_owed;
  assign send_tok   = running && boundary && !quiet_q && !fct_owed && next_valid_q && has_credit;

  // FIFO drained and discarded in every state but RUN. Draining through
  // STARTED stands in for waiting in HIGH until the FIFO is empty, since
  // out_ctrl writes nothing between its link_up falling and the next RUN.
  logic draining;

  assign draining = (link_state != ST_RUN);
  assign tx_rd_en = tx_rd_valid && (draining || (running && (!next_valid_q || send_tok)));

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_tok_q   <= '0;
    end else begin
      if (draining || send_tok) begin
        next_valid_q <= 1'b0;
      end
      if (running && tx_rd_en) begin
        next_valid_q <= 1'b1;
        next_tok_q   <= tx_rd_tok;
      end
    end
  end

  // TOKEN ENCODING
  logic [9:0] tok_unit;
  logic [3:0] tok_left;

  always_comb begin
    if (!next_tok_q[8]) begin
      tok_unit = {next_tok_q[7:0], 1'b0, ~^next_tok_q[7:0]};
      tok_left = 4'd9;
    end else if (next_tok_q[1]) begin
      // EEP is ESC EOP
      tok_unit = 10'b00_0111_1110;
      tok_left = 4'd7;
    end else if (next_tok_q[0]) begin
      tok_unit = {6'b0, CODE_EOM, 1'b1, ^CODE_EOM};
      tok_left = 4'd3;
    end else begin
      tok_unit = {6'b0, CODE_EOP, 1'b1, ^CODE_EOP};
      tok_left = 4'd3;
    end
  end

  // SERIALIZER AND PAD FLOP
  logic [9:0] shift_q;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      out_q   <= 1'b1;
      shift_q <= '0;
      left_q  <= '0;
      quiet_q <= 1'b0;
    end else if (!running && link_state != ST_STARTED) begin
      // DISABLED and HIGH hold the line high and abandon any unit
      out_q   <= 1'b1;
      left_q  <= '0;
      quiet_q <= 1'b0;
    end else if (!boundary) begin
      out_q   <= shift_q[0];
      shift_q <= {1'b0, shift_q[9:1]};
      left_q  <= left_q - 4'd1;
    end else if (!running) begin
      // STARTED sends NULLs, and RUN begins once the NULL in progress is out
      out_q   <= UNIT_NULL[0];
      shift_q <= UNIT_NULL >> 1;
      left_q  <= 4'd7;
    end else if (quiet_q) begin
      out_q   <= send_wake;
      quiet_q <= !send_wake;
    end else if (send_fct) begin
      out_q   <= UNIT_FCT[0];
      shift_q <= UNIT_FCT >> 1;
      left_q  <= 4'd3;
    end else if (send_tok) begin
      out_q   <= tok_unit[0];
      shift_q <= tok_unit >> 1;
      left_q  <= tok_left;
    end else begin
      out_q   <= UNIT_QUIET[0];
      shift_q <= UNIT_QUIET >> 1;
      left_q  <= 4'd7;
      quiet_q <= 1'b1;
    end
  end

  assign link_out = out_q;

  // CREDIT AND FCT COUNT
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      credit_q         <= '0;
      fct_sent_count_q <= '0;
      fct_sent_q       <= 1'b0;
    end else begin
      fct_sent_q <= send_fct;
      if (!running) begin
        credit_q         <= '0;
        fct_sent_count_q <= fct_req_count;
      end else begin
        credit_q <= credit_q + (fct_rcvd ? 6'd8 : 6'd0) - (send_tok ? 6'd1 : 6'd0);
        if (send_fct) begin
          fct_sent_count_q <= fct_sent_count_q + 3'd1;
        end
      end
    end
  end

  assign fct_sent  = fct_sent_q;
  assign tx_credit = credit_q;

endmodule
