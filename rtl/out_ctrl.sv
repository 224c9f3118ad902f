// Output control of one port, holding the transmit FIFO that link_tx reads.
module out_ctrl #(
  parameter int DEPTH = lamoni_pkg::FIFO_DEPTH
) (
  input  logic       clk,            // output-side core clock of the port
  input  logic       rst_n,          // core chip reset, so a discard survives a port reset
  input  logic       fct_clk,        // input-side core clock of the port, which issues fct_req
  input  logic       fifo_rst_n,     // core_rst_n of the port: FIFO write side and FCT count

  // FROM THE CROSSBAR
  input  logic       xo_valid,
  input  logic [8:0] xo_tok,
  output logic       out_ready,

  // FCT REQUESTS
  input  logic       fct_req,
  output logic [2:0] fct_gray,

  // PORT STATE
  input  logic       link_up,
  input  logic       flush,
  output logic       discard_event,
  output logic       out_busy,       // keeps the output-side core clock running
  output logic       tx_wake,        // registered, transmit FIFO not empty, to link_tx

  // TRANSMIT FIFO READ SIDE, TO LINK_TX
  input  logic       tx_rd_clk,      // gated link clock from link_tx
  input  logic       tx_rd_rst_n,    // link-side reset of the port
  input  logic       tx_rd_en,
  output logic       tx_rd_valid,
  output logic [8:0] tx_rd_tok
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // TRANSMIT FIFO
  logic               wr_en;
  logic [COUNT_W-1:0] wr_free;
  logic               fifo_empty;

  cdc_fifo #(.WIDTH(9), .DEPTH(DEPTH)) u_fifo (
    .wr_clk   (clk),
    .wr_rst_n (fifo_rst_n),
    .wr_en    (wr_en),
    .wr_data  (xo_tok),
    .wr_free  (wr_free),
    .rd_clk   (tx_rd_clk),
    .rd_rst_n (tx_rd_rst_n),
    .rd_en    (tx_rd_en),
    .rd_valid (tx_rd_valid),
    .rd_data  (tx_rd_tok)
  );

  assign fifo_empty = (wr_free == COUNT_W'(DEPTH));

  // DISCARD
  logic is_end;
  logic cut;
  logic drop_q;
  logic drop_next;
  logic in_packet_q;
  logic discard_now;
  logic discard_event_q;
  logic ready_q;
  logic tx_wake_q;

  assign is_end      = xo_tok[8];
  assign cut         = flush || !link_up;
  assign discard_now = xo_valid && (drop_q || cut);
  assign wr_en       = xo_valid && !discard_now;

  always_comb begin
    if (discard_now) begin
      drop_next = !is_end;
    end else begin
      drop_next = drop_q || (cut && in_packet_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_q          <= 1'b0;
      in_packet_q     <= 1'b0;
      discard_event_q <= 1'b0;
    end else begin
      drop_q          <= drop_next;
      discard_event_q <= !drop_q && (drop_next || discard_now);
      if (wr_en) begin
        in_packet_q <= !is_end;
      end else if (cut) begin
        in_packet_q <= 1'b0;
      end
    end
  end

  assign discard_event = discard_event_q;

  // READY
  // A token granted in the cycle of out_ready is written two cycles later, so
  // out_ready asks for room for itself, the token in the crossbar register and
  // a token granted in the previous cycle.
  logic room_ok;
  logic ready_next;

  always_comb begin
    case ({wr_en, ready_q})
      2'b00:   room_ok = (wr_free >= COUNT_W'(1));
      2'b11:   room_ok = (wr_free >= COUNT_W'(3));
      default: room_ok = (wr_free >= COUNT_W'(2));
    endcase
  end

  assign ready_next = flush || drop_next || (link_up && room_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q   <= 1'b0;
      tx_wake_q <= 1'b0;
    end else begin
      ready_q   <= ready_next;
      tx_wake_q <= !fifo_empty || wr_en;
    end
  end

  assign out_ready = ready_q;
  assign tx_wake   = tx_wake_q;
  assign out_busy  = xo_valid || drop_q || in_packet_q || !fifo_empty || tx_wake_q
                     || discard_event_q || (ready_q != ready_next);

  // FCT REQUEST COUNT
  logic [2:0] fct_count_q;
  logic [2:0] fct_count_next;
  logic [2:0] fct_gray_q;

  assign fct_count_next = fct_count_q + 3'd1;

  always_ff @(posedge fct_clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      fct_count_q <= '0;
      fct_gray_q  <= '0;
    end else if (fct_req) begin
      fct_count_q <= fct_count_next;
      fct_gray_q  <= fct_count_next ^ (fct_count_next >> 1);
    end
  end

  assign fct_gray = fct_gray_q;

endmodule
