// Bench of cdc_fifo at one DEPTH with random traffic between two free-running clocks.
`timescale 1ps / 1ps
module tb_cdc_fifo;

  parameter int DEPTH = 4;

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int PTR_W   = $clog2(2 * DEPTH);

  int errors = 0;

  task automatic fail(input string msg);
    errors++;
    if (errors < 20) begin
      $display("%0t FAIL: %s", $time, msg);
    end
  endtask

  // CLOCKS
  int   rd_half = 12500;
  logic wr_clk  = 1'b0;
  logic rd_clk  = 1'b0;

  initial begin
    forever begin
      #4166 wr_clk = 1'b1;
      #4167 wr_clk = 1'b0;
    end
  end

  initial begin
    int period;
    if ($value$plusargs("LINK_PS=%d", period)) begin
      rd_half = period / 2;
    end
    #1777;
    forever begin
      #(rd_half) rd_clk = ~rd_clk;
    end
  end

  // DUT
  logic               wr_rst_n = 1'b0;
  logic               rd_rst_n = 1'b0;
  logic               wr_en    = 1'b0;
  logic [8:0]         wr_data  = '0;
  logic [COUNT_W-1:0] wr_free;
  logic               rd_en    = 1'b0;
  logic               rd_valid;
  logic [8:0]         rd_data;

  cdc_fifo #(.WIDTH(9), .DEPTH(DEPTH)) u_fifo (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_free  (wr_free),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_en    (rd_en),
    .rd_valid (rd_valid),
    .rd_data  (rd_data)
  );

  // SCOREBOARD
  logic [8:0] model[$];
  int written  = 0;
  int read     = 0;
  int full_hit = 0;
  int wr_pct   = 50;
  int rd_pct   = 50;
  bit running  = 0;

  always @(posedge wr_clk) begin
    if (running && wr_rst_n && wr_en && wr_free != 0) begin
      model.push_back(wr_data);
      written++;
    end
    if (running && wr_rst_n && wr_free == 0) begin
      full_hit++;
    end
    #1;
    if (running && wr_rst_n) begin
      if (int'(wr_free) > DEPTH - model.size()) begin
        fail($sformatf("wr_free %0d with %0d entries held", wr_free, model.size()));
      end
    end
    wr_en   = running && ($urandom_range(99) < wr_pct);
    wr_data = 9'($urandom);
  end

  always @(posedge rd_clk) begin
    if (running && rd_rst_n && rd_en && rd_valid) begin
      if (model.size() == 0) begin
        fail("read from an empty FIFO");
      end else begin
        if (rd_data != model[0]) begin
          fail($sformatf("read %h, expected %h", rd_data, model[0]));
        end
        void'(model.pop_front());
        read++;
      end
    end
    #1;
    rd_en = running && ($urandom_range(99) < rd_pct);
  end

  // GRAY POINTERS
  // Every step of a crossing pointer changes one bit, and a full lap visits
  // 2*DEPTH distinct codes.
  logic [PTR_W-1:0] last_wr_gray;
  logic [PTR_W-1:0] last_rd_gray;
  bit   seen_wr[2 ** PTR_W];
  bit   seen_rd[2 ** PTR_W];

  always @(posedge wr_clk) begin
    #2;
    if (wr_rst_n && u_fifo.wr_gray_q != last_wr_gray
        && $countones(u_fifo.wr_gray_q ^ last_wr_gray) != 1) begin
      fail($sformatf("write pointer stepped %b to %b", last_wr_gray, u_fifo.wr_gray_q));
    end
    last_wr_gray = u_fifo.wr_gray_q;
    seen_wr[u_fifo.wr_gray_q] = 1;
  end

  always @(posedge rd_clk) begin
    #2;
    if (rd_rst_n && u_fifo.rd_gray_q != last_rd_gray
        && $countones(u_fifo.rd_gray_q ^ last_rd_gray) != 1) begin
      fail($sformatf("read pointer stepped %b to %b", last_rd_gray, u_fifo.rd_gray_q));
    end
    last_rd_gray = u_fifo.rd_gray_q;
    seen_rd[u_fifo.rd_gray_q] = 1;
  end

  function automatic int distinct(input bit seen[2 ** PTR_W]);
    int n = 0;
    foreach (seen[i]) begin
      n += seen[i];
    end
    return n;
  endfunction

  task automatic phase(input int wr_percent, input int rd_percent, input int cycles);
    wr_pct = wr_percent;
    rd_pct = rd_percent;
    repeat (cycles) @(posedge wr_clk);
  endtask

  initial begin
    last_wr_gray = '0;
    last_rd_gray = '0;
    repeat (3) @(posedge rd_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    last_wr_gray = u_fifo.wr_gray_q;
    last_rd_gray = u_fifo.rd_gray_q;
    running = 1;
    phase(90, 10, 2000);
    phase(10, 90, 2000);
    phase(50, 50, 4000);
    phase(100, 100, 2000);
    phase(100, 30, 2000);

    // both sides reset together in mid-traffic, then traffic again
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    model.delete();
    repeat (4) @(posedge rd_clk);
    #1;
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    last_wr_gray = u_fifo.wr_gray_q;
    last_rd_gray = u_fifo.rd_gray_q;
    #1;
    if (rd_valid || wr_free != COUNT_W'(DEPTH)) begin
      fail("FIFO not empty after reset");
    end
    phase(60, 60, 4000);
    running = 0;
    repeat (20) @(posedge rd_clk);

    if (distinct(seen_wr) != 2 * DEPTH || distinct(seen_rd) != 2 * DEPTH) begin
      fail($sformatf("pointer codes used: write %0d, read %0d, expected %0d",
                     distinct(seen_wr), distinct(seen_rd), 2 * DEPTH));
    end
    if (full_hit == 0 || read < 1000) begin
      fail($sformatf("traffic too thin: %0d reads, %0d full cycles", read, full_hit));
    end
    $display("cdc_fifo DEPTH=%0d: %0d written, %0d read, %0d full cycles", DEPTH, written, read, full_hit);
    if (errors == 0) begin
      $display("PASS tb_cdc_fifo DEPTH=%0d", DEPTH);
    end else begin
      $display("FAILED tb_cdc_fifo DEPTH=%0d: %0d errors", DEPTH, errors);
    end
    $finish;
  end

endmodule
