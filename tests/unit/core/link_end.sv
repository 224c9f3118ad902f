// Far end of one link for the chip testbench: link states, credit and tokens, bit by bit.
module link_end (
  input  logic clk_link,
  input  logic enable,
  input  logic line_in,                           // from the chip's link_tx
  output logic line_out                           // to the chip's link_rx
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {S_DISABLED, S_HIGH, S_STARTED, S_RUN} state_t;

  state_t state = S_DISABLED;
  int     errors = 0;
  int     port = -1;
  bit     tolerate = 1'b0;                        // line faults expected: restart without an error
  bit     bad_parity = 1'b0;                      // send the next data token with wrong parity
  int     restarts = 0;

  // Tokens to send and tokens received, 9-bit core form.
  logic [8:0] send_queue [$];
  logic [8:0] received [$];

  // CREDIT
  int credit = 0;                                 // tokens the chip lets us send
  int granted = 0;                                // credit we granted the chip
  int taken = 0;                                  // credited tokens received

  // RECEIVER
  logic [7:0] window = '0;
  int         ones = 0;
  int         high_bits = 0;
  bit         ones_seen = 1'b0;
  int         started_bits = 0;
  bit         aligned = 1'b0;
  bit         quiet = 1'b0;
  logic [9:0] rx_bits;
  int         rx_count = 0;
  int         rx_need = 0;
  bit         rx_escape = 1'b0;

  // TRANSMITTER
  logic [9:0] tx_bits;
  int         tx_left = 0;
  int         tx_pos = 0;
  bit         extra_null = 1'b0;                  // one more NULL after entering RUN

  initial line_out = 1'b1;

  function automatic logic [9:0] control_bits(logic [1:0] code);
    // parity, flag, c0, c1, sent from bit 0 up
    control_bits = {6'd0, code[1], code[0], 1'b1, code[0] ^ code[1]};
  endfunction

  function automatic logic [9:0] data_bits(logic [7:0] value);
    data_bits = {value, 1'b0, ~^value};
  endfunction

  task automatic link_error(string what);
    if (!tolerate) begin
      $display("ERROR: far end of port %0d: %s", port, what);
      errors++;
    end
  endtask

  task automatic got_token(logic [8:0] value);
    received.push_back(value);
    taken++;
    if (taken > granted) begin
      link_error("credited token without credit");
    end
  endtask

  // Decodes one whole token held in rx_bits[rx_need-1:0].
  task automatic decode();
    logic flag;
    flag = rx_bits[1];
    if (rx_need == 10 && ^rx_bits[9:0] == 1'b0) begin
      link_error("data parity");
    end
    if (rx_need == 4 && ^rx_bits[3:0] == 1'b0) begin
      link_error("control parity");
    end
    if (!flag) begin
      if (rx_escape) begin
        link_error("ESC before data");
        rx_escape = 1'b0;
      end
      got_token({1'b0, rx_bits[9:2]});
    end
    else begin
      logic [1:0] code;
      code = {rx_bits[3], rx_bits[2]};
      if (rx_escape) begin
        rx_escape = 1'b0;
        case (code)
          2'd0: ;                                  // NULL
          2'd1: got_token(9'h102);                 // EEP
          2'd2: quiet = 1'b1;                      // QUIET
          default: link_error("ESC ESC");
        endcase
      end
      else begin
        case (code)
          2'd0: begin
            credit += 8;
            if (credit > 56) begin
              link_error("credit above 56");
            end
          end
          2'd1: got_token(9'h100);
          2'd2: got_token(9'h101);
          default: rx_escape = 1'b1;
        endcase
      end
    end
  endtask

  // Both directions move on the falling edge, half a bit away from the
  // chip's rising-edge flops.
  always @(negedge clk_link) begin
    logic b;
    b = line_in;

    // RECEIVE
    ones = b ? ones + 1 : 0;
    window = {b, window[7:1]};
    case (state)
      S_DISABLED: begin
        if (enable) begin
          state = S_HIGH;
          high_bits = 0;
          ones_seen = 1'b0;
        end
      end
      S_HIGH: begin
        // As at the chip, the run of ones is counted on the line whatever
        // the state, and 16 of them are remembered while in HIGH.
        high_bits++;
        if (ones >= 16) begin
          ones_seen = 1'b1;
        end
        if (high_bits >= 64 && ones_seen) begin
          state = S_STARTED;
          started_bits = 0;
          window = '1;
          tx_left = 0;
        end
      end
      S_STARTED: begin
        // NULL on the line, first bit first: 0 1 1 1 0 1 0 0
        if (window == 8'b0010_1110) begin
          state = S_RUN;
          aligned = 1'b1;
          quiet = 1'b0;
          rx_count = 0;
          rx_escape = 1'b0;
          credit = 0;
          granted = 0;
          taken = 0;
          extra_null = 1'b1;
        end
        else if (started_bits >= 256) begin
          // no NULL found: back to HIGH, so that a far end waiting there sees ones
          state = S_HIGH;
          high_bits = 0;
          ones_seen = 1'b0;
        end
        started_bits++;
      end
      S_RUN: begin
        if (ones >= 16) begin
          link_error("16 ones in RUN");
          state = S_HIGH;
          high_bits = 0;
          ones_seen = 1'b0;
          restarts++;
        end
        else if (quiet) begin
          if (b) begin
            quiet = 1'b0;
            rx_count = 0;
          end
        end
        else begin
          rx_bits[rx_count] = b;
          rx_count++;
          if (rx_count == 2) begin
            rx_need = rx_bits[1] ? 4 : 10;
          end
          if (rx_count >= 2 && rx_count == rx_need) begin
            decode();
            rx_count = 0;
          end
        end
      end
      default: ;
    endcase
    if (!enable) begin
      state = S_DISABLED;
    end

    // TRANSMIT
    case (state)
      S_DISABLED, S_HIGH: begin
        line_out <= 1'b1;
        tx_left = 0;
      end
      default: begin
        if (tx_left == 0) begin
          if (extra_null) begin
            tx_bits = {2'd0, control_bits(2'd0)[3:0], control_bits(2'd3)[3:0]};
            tx_left = 8;
            extra_null = 1'b0;
          end
          else if (state == S_RUN && granted - taken + 8 <= 56) begin
            tx_bits = control_bits(2'd0);
            tx_left = 4;
            granted += 8;
          end
          else if (state == S_RUN && credit > 0 && send_queue.size() > 0) begin
            logic [8:0] t;
            t = send_queue.pop_front();
            credit--;
            if (!t[8]) begin
              tx_bits = data_bits(t[7:0]);
              tx_left = 10;
              if (bad_parity) begin
                tx_bits[0] = ~tx_bits[0];
                bad_parity = 1'b0;
              end
            end
            else if (t == 9'h102) begin
              // ESC EOP
              tx_bits = {2'd0, control_bits(2'd1)[3:0], control_bits(2'd3)[3:0]};
              tx_left = 8;
            end
            else begin
              tx_bits = control_bits(t[1:0] + 2'd1);
              tx_left = 4;
            end
          end
          else begin
            // NULL: ESC then FCT
            tx_bits = {2'd0, control_bits(2'd0)[3:0], control_bits(2'd3)[3:0]};
            tx_left = 8;
          end
          tx_pos = 0;
        end
        line_out <= tx_bits[tx_pos];
        tx_pos++;
        tx_left--;
      end
    endcase
  end

endmodule
