// Testbench of out_arb and xbar: wormhole packets from 32 inputs to 32 outputs.
module arb_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import lamoni_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // DUT
  logic [NPORTS-1:0]             req_valid;
  logic [NPORTS-1:0][PORT_W-1:0] req_port;
  logic [NPORTS-1:0]             grant;
  logic [NPORTS-1:0][PORT_W-1:0] grant_port;
  logic [NPORTS-1:0]             xo_valid;
  logic [NPORTS-1:0][TOK_W-1:0]  xo_tok;
  logic [NPORTS-1:0]             xo_end;
  logic [NPORTS-1:0]             lock_valid;
  logic [NPORTS-1:0][PORT_W-1:0] lock_input;
  logic [NPORTS-1:0]             out_wanted;
  logic                          busy;
  logic [NPORTS-1:0]             tok_valid;
  logic [NPORTS-1:0][TOK_W-1:0]  tok;
  logic [NPORTS-1:0]             ready;
  logic [NPORTS-1:0]             out_ready;

  out_arb u_out_arb (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_port   (req_port),
    .grant      (grant),
    .grant_port (grant_port),
    .xo_end     (xo_end),
    .lock_valid (lock_valid),
    .lock_input (lock_input),
    .out_wanted (out_wanted),
    .busy       (busy)
  );

  xbar u_xbar (
    .clk        (clk),
    .rst_n      (rst_n),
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

  // SOURCES
  // Each input sends packets of data tokens {count[2:0], input[4:0]} and an
  // end token, keeping to the buf_ctrl rules. With late set, an input keeps
  // its old request one cycle after its end token.
  int   errors = 0;
  int   pkt_left [NPORTS];
  int   pkt_dest [NPORTS];
  int   pkt_len  [NPORTS];
  int   sent     [NPORTS];
  bit   sending  [NPORTS];
  bit   after_end[NPORTS];
  int   late_hold[NPORTS];
  int   fixed_dest = -1;
  bit   late = 1'b0;
  bit   directed = 1'b0;
  int   ready_pct = 100;
  logic [8:0] end_kind [NPORTS];

  // Expected packets per input, in order: dest and length.
  int   exp_dest [NPORTS][$];
  int   exp_len  [NPORTS][$];
  logic [8:0] exp_end [NPORTS][$];

  function automatic logic [8:0] data_tok(int i, int n);
    data_tok = {1'b0, 3'(n), 5'(i)};
  endfunction

  // Draws the next packet of input i and records it as expected.
  task automatic draw_packet(int i, output int dest, output int len, output logic [8:0] kind);
    int r;
    dest = (fixed_dest >= 0) ? fixed_dest : $urandom_range(NPORTS - 1);
    len  = $urandom_range(6, 1);
    r    = $urandom_range(2);
    kind = (r == 0) ? TOK_EOP : ((r == 1) ? TOK_EOM : TOK_EEP);
    exp_dest[i].push_back(dest);
    exp_len[i].push_back(len);
    exp_end[i].push_back(kind);
  endtask

  always_comb begin
    for (int i = 0; i < NPORTS; i++) begin
      tok_valid[i] = sending[i] & ~after_end[i] & grant[i] & ready[i];
      tok[i]       = (sent[i] < pkt_len[i]) ? data_tok(i, sent[i]) : end_kind[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int i = 0; i < NPORTS; i++) begin
        int         dest;
        int         len;
        logic [8:0] kind;
        bit         start;
        // A grant must only come for the request that the input holds now.
        if (!directed && grant[i] && !after_end[i] && !(sending[i] && (grant_port[i] == 5'(pkt_dest[i])))) begin
          $display("ERROR: input %0d granted output %0d without a request for it", i, grant_port[i]);
          errors++;
        end
        start = 1'b0;
        after_end[i] <= 1'b0;
        if (late_hold[i] > 0) begin
          late_hold[i] <= late_hold[i] - 1;
          if (late_hold[i] == 1) begin
            if (pkt_left[i] > 0) begin
              start = 1'b1;
            end
            else begin
              req_valid[i] <= 1'b0;
            end
          end
        end
        else if (tok_valid[i]) begin
          if (sent[i] == pkt_len[i]) begin
            after_end[i] <= 1'b1;
            sending[i]   <= 1'b0;
            pkt_left[i]  <= pkt_left[i] - 1;
            if (late) begin
              late_hold[i] <= 1;
            end
            else if (pkt_left[i] > 1) begin
              start = 1'b1;
            end
            else begin
              req_valid[i] <= 1'b0;
            end
          end
          else begin
            sent[i] <= sent[i] + 1;
          end
        end
        else if (!sending[i] && !req_valid[i] && pkt_left[i] > 0) begin
          start = 1'b1;
        end
        if (start) begin
          draw_packet(i, dest, len, kind);
          pkt_dest[i]  <= dest;
          pkt_len[i]   <= len;
          end_kind[i]  <= kind;
          sent[i]      <= 0;
          req_port[i]  <= 5'(dest);
          req_valid[i] <= 1'b1;
          sending[i]   <= 1'b1;
        end
      end
    end
  end

  // OUTPUT CHECKER
  int   rx_src  [NPORTS];
  int   rx_count[NPORTS];
  int   delivered = 0;
  int   order_src[$];
  int   stall_ready [NPORTS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < NPORTS; k++) begin
      out_ready[k] <= ($urandom_range(99) < ready_pct);
    end
    if (rst_n && !directed) begin
      for (int k = 0; k < NPORTS; k++) begin
        if (xo_valid[k]) begin
          if (!xo_tok[k][8]) begin
            int s;
            s = int'(xo_tok[k][4:0]);
            if (rx_count[k] == 0) begin
              rx_src[k] = s;
              if (k == 0) begin
                order_src.push_back(s);
              end
            end
            else if (s != rx_src[k]) begin
              $display("ERROR: output %0d mixes input %0d into a packet of input %0d", k, s, rx_src[k]);
              errors++;
            end
            if (int'(xo_tok[k][7:5]) != rx_count[k]) begin
              $display("ERROR: output %0d token %0d of input %0d out of order (%0d) at %0t", k, rx_count[k], s, xo_tok[k][7:5], $time);
              errors++;
            end
            rx_count[k]++;
          end
          else begin
            int s;
            s = rx_src[k];
            if (rx_count[k] == 0) begin
              $display("ERROR: output %0d end token without data", k);
              errors++;
            end
            else if (exp_dest[s].size() == 0) begin
              $display("ERROR: output %0d packet from input %0d not expected", k, s);
              errors++;
            end
            else begin
              if (exp_dest[s][0] != k || exp_len[s][0] != rx_count[k] || exp_end[s][0] != xo_tok[k]) begin
                $display("ERROR: output %0d got packet of %0d tokens end %h from input %0d, expected output %0d, %0d tokens, end %h",
                         k, rx_count[k], xo_tok[k], s, exp_dest[s][0], exp_len[s][0], exp_end[s][0]);
                errors++;
              end
              void'(exp_dest[s].pop_front());
              void'(exp_len[s].pop_front());
              void'(exp_end[s].pop_front());
              delivered++;
            end
            rx_count[k] = 0;
          end
        end
      end
    end
  end

  // CHECKS OF THE LOCK STATE
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < NPORTS; k++) begin
        if (xo_end[k] != (xo_valid[k] && (xo_tok[k] inside {TOK_EOP, TOK_EOM, TOK_EEP}))) begin
          $display("ERROR: output %0d end flag %b with token %h valid %b", k, xo_end[k], xo_tok[k], xo_valid[k]);
          errors++;
        end
        if (lock_valid[k] && !grant[lock_input[k]]) begin
          $display("ERROR: output %0d locked to input %0d without its grant", k, lock_input[k]);
          errors++;
        end
        if (lock_valid[k] && !out_wanted[k]) begin
          $display("ERROR: output %0d locked but its gate enable is low", k);
          errors++;
        end
      end
      for (int i = 0; i < NPORTS; i++) begin
        if (grant[i] && !(lock_valid[grant_port[i]] && lock_input[grant_port[i]] == 5'(i))) begin
          $display("ERROR: input %0d granted but output %0d is not locked to it", i, grant_port[i]);
          errors++;
        end
      end
    end
  end

  // RUN PHASES
  task automatic reset_all();
    rst_n = 1'b0;
    for (int i = 0; i < NPORTS; i++) begin
      req_valid[i] = 1'b0;
      req_port[i]  = '0;
      pkt_left[i]  = 0;
      sending[i]   = 1'b0;
      after_end[i] = 1'b0;
      late_hold[i] = 0;
      sent[i]      = 0;
      pkt_len[i]   = 0;
      pkt_dest[i]  = 0;
      end_kind[i]  = TOK_EOP;
      exp_dest[i].delete();
      exp_len[i].delete();
      exp_end[i].delete();
    end
    for (int k = 0; k < NPORTS; k++) begin
      rx_count[k] = 0;
      rx_src[k]   = 0;
    end
    order_src.delete();
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  task automatic wait_drained(int limit);
    int t;
    t = 0;
    while (t < limit) begin
      bit all_done;
      all_done = 1'b1;
      for (int i = 0; i < NPORTS; i++) begin
        if (pkt_left[i] != 0 || exp_dest[i].size() != 0) begin
          all_done = 1'b0;
        end
      end
      if (all_done) begin
        break;
      end
      @(posedge clk);
      t++;
    end
    if (t >= limit) begin
      $display("ERROR: traffic did not drain in %0d cycles", limit);
      errors++;
    end
    repeat (4) @(posedge clk);
    if (busy || (|lock_valid) || (|grant)) begin
      $display("ERROR: arbiter not idle after traffic");
      errors++;
    end
  endtask

  // Directed timing: request registered, grant registered, release.
  task automatic directed_timing();
    int t_grant;
    reset_all();
    directed  = 1'b1;
    ready_pct = 100;
    @(posedge clk);
    #1;
    // Input 3 requests output 9 by hand.
    force req_valid[3] = 1'b1;
    force req_port[3] = 5'd9;
    @(posedge clk);
    #1;
    if (grant[3]) begin
      $display("ERROR: grant one cycle after the request");
      errors++;
    end
    @(posedge clk);
    #1;
    if (!grant[3] || !lock_valid[9] || lock_input[9] != 5'd3) begin
      $display("ERROR: no grant two cycles after the request");
      errors++;
    end
    // Input 5 asks for the same output while it is locked.
    force req_valid[5] = 1'b1;
    force req_port[5] = 5'd9;
    repeat (5) @(posedge clk);
    #1;
    #1;
    if (grant[5] || !grant[3]) begin
      $display("ERROR: locked output changed hands");
      errors++;
    end
    // End token from input 3 enters the crossbar register.
    force tok_valid[3] = 1'b1;
    force tok[3] = TOK_EOP;
    @(posedge clk);
    #1;
    release tok[3];
    force tok_valid[3] = 1'b0;
    if (!xo_valid[9] || xo_tok[9] != TOK_EOP || !grant[3]) begin
      $display("ERROR: end token not in the output register");
      errors++;
    end
    @(posedge clk);
    #1;
    if (!grant[5] || grant[3] || lock_input[9] != 5'd5) begin
      $display("ERROR: output not handed to input 5 in the cycle after the end token");
      errors++;
    end
    release req_valid[3];
    release req_port[3];
    release req_valid[5];
    release req_port[5];
    release tok_valid[3];
    req_valid[3] = 1'b0;
    req_valid[5] = 1'b0;
    directed = 1'b0;
  endtask

  initial begin
    int n;

    // Watchdog.
    fork
      begin
        #50ms;
        $display("ERROR: watchdog");
        $display("TEST FAIL");
        $finish;
      end
    join_none

    directed_timing();

    // Random traffic, all outputs, full and stalled readiness.
    for (int pass = 0; pass < 4; pass++) begin
      reset_all();
      late      = pass[0];
      ready_pct = pass[1] ? 40 : 100;
      fixed_dest = -1;
      for (int i = 0; i < NPORTS; i++) begin
        pkt_left[i] = 40;
      end
      wait_drained(200000);
      $display("random pass %0d (late %0d, ready %0d%%): %0d packets", pass, late, ready_pct, delivered);
    end

    // Chip reset in mid-traffic, then a request in the first cycle after it.
    reset_all();
    late      = 1'b0;
    ready_pct = 70;
    fixed_dest = -1;
    for (int i = 0; i < NPORTS; i++) begin
      pkt_left[i] = 40;
    end
    repeat (300) @(posedge clk);
    #1;
    if (!(|lock_valid)) begin
      $display("ERROR: no output locked in mid-traffic");
      errors++;
    end
    rst_n = 1'b0;
    #1;
    if ((|lock_valid) || (|grant) || (|xo_valid) || busy) begin
      $display("ERROR: lock, grant or crossbar state survives the reset");
      errors++;
    end
    reset_all();
    directed = 1'b1;
    #1;
    force req_valid[7] = 1'b1;
    force req_port[7] = 5'd30;
    @(posedge clk);
    @(posedge clk);
    #1;
    if (!grant[7] || !lock_valid[30] || lock_input[30] != 5'd7) begin
      $display("ERROR: request in the first cycle after reset not granted two cycles later");
      errors++;
    end
    release req_valid[7];
    release req_port[7];
    directed = 1'b0;
    reset_all();

    // Every input to output 0: round-robin order.
    reset_all();
    late       = 1'b1;
    ready_pct  = 100;
    fixed_dest = 0;
    for (int i = 0; i < NPORTS; i++) begin
      pkt_left[i] = 5;
    end
    wait_drained(200000);
    n = 0;
    for (int j = 1; j < order_src.size(); j++) begin
      if (order_src[j] != ((order_src[j-1] + 1) % NPORTS)) begin
        n++;
      end
    end
    if (order_src.size() != 5 * NPORTS || n != 0) begin
      $display("ERROR: output 0 served %0d packets with %0d breaks of round-robin order", order_src.size(), n);
      errors++;
    end

    if (errors == 0) begin
      $display("TEST PASS arb_tb (%0d packets)", delivered);
    end
    else begin
      $display("TEST FAIL arb_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
