// Testbench of spi_port and regfile: SPI frames, registers, tables, counters and resets.
module spi_tb;
  import lamoni_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  core_half = 4.1665;

  always #(core_half) clk = ~clk;

  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  // DUT
  logic        spi_hold;
  logic [1:0]  req_count;
  logic        req_write;
  logic [14:0] req_addr;
  logic [31:0] req_wdata;
  logic [1:0]  ack_count;
  logic [31:0] ack_rdata;

  logic [NPORTS-1:0] link_enable;
  logic [NPORTS-1:0] terminal;
  logic [NPORTS-1:0] random_en;
  logic              hdr_two_byte;
  logic [15:0]       random_lo;
  logic [15:0]       random_hi;
  logic              cfg_changed;

  logic [NENGINES-1:0]              tbl_req;
  logic                             tbl_we;
  logic [5:0]                       tbl_addr;
  logic [ENTRY_W-1:0]               tbl_wdata;
  logic [NENGINES-1:0]              tbl_ack;
  logic [NENGINES-1:0][ENTRY_W-1:0] tbl_rdata;

  logic [NPORTS-1:0] link_up = '0;
  logic [NPORTS-1:0] ev_link_error = '0;
  logic [NPORTS-1:0] ev_drop = '0;
  logic [NPORTS-1:0] discard_event = '0;

  logic       bist_start;
  logic       bist_busy = 1'b0;
  logic       bist_done = 1'b0;
  logic [9:0] bist_fail = '0;

  spi_port u_spi_port (
    .spi_clk    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .spi_hold   (spi_hold),
    .req_count  (req_count),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_count  (ack_count),
    .ack_rdata  (ack_rdata)
  );

  regfile u_regfile (
    .clk           (clk),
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
    .link_up       (link_up),
    .ev_link_error (ev_link_error),
    .ev_drop       (ev_drop),
    .discard_event (discard_event),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  int errors = 0;

  task automatic check(bit ok, string what);
    if (!ok) begin
      $display("ERROR at %0t: %s", $time, what);
      errors++;
    end
  endtask

  // TABLE ENGINES
  // Each engine answers after a random wait, as if it had to finish a search.
  logic [ENTRY_W-1:0] table_mem [NENGINES][64];
  int                 table_wait [NENGINES];
  int                 table_writes = 0;
  int                 max_wait = 40;
  int                 min_wait = 1;

  for (genvar e = 0; e < NENGINES; e++) begin : g_engine
    logic req_last;
    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        tbl_ack[e]    <= 1'b0;
        tbl_rdata[e]  <= '0;
        table_wait[e] <= 0;
        req_last      <= 1'b0;
      end
      else begin
        tbl_ack[e] <= 1'b0;
        req_last   <= tbl_req[e] & ~tbl_ack[e];
        if (req_last && !tbl_req[e] && !tbl_ack[e]) begin
          $display("ERROR at %0t: tbl_req %0d dropped before its ack", $time, e);
          errors++;
        end
        if (tbl_req[e] && !tbl_ack[e]) begin
          if (table_wait[e] == 0) begin
            table_wait[e] <= $urandom_range(max_wait, min_wait);
          end
          else if (table_wait[e] == 1) begin
            tbl_ack[e]    <= 1'b1;
            table_wait[e] <= 0;
            if (tbl_we) begin
              table_mem[e][tbl_addr] <= tbl_wdata;
              table_writes++;
            end
            else begin
              tbl_rdata[e] <= table_mem[e][tbl_addr];
            end
          end
          else begin
            table_wait[e] <= table_wait[e] - 1;
          end
        end
        if (tbl_ack[e] && tbl_req[e]) begin
          // The request must fall right after the ack.
        end
      end
    end
  end

  // The cycle after an ack, a held request would start a second access.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NENGINES; e++) begin
      if (core_rst_n && tbl_ack[e]) begin
        #1;
        check(!tbl_req[e], "tbl_req still high after tbl_ack");
      end
    end
  end

  // BIST STAND-IN
  int bist_starts = 0;
  int bist_cycles = 50;
  logic [9:0] bist_inject = '0;

  always_ff @(posedge clk) begin
    if (bist_start) begin
      bist_starts++;
      bist_busy <= 1'b1;
      bist_done <= 1'b0;
      bist_fail <= '0;
      fork
        begin
          repeat (bist_cycles) @(posedge clk);
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_fail <= bist_inject;
        end
      join_none
    end
  end

  // CFG_CHANGED COUNT
  int cfg_pulses = 0;
  logic cfg_last = 1'b0;

  always_ff @(posedge clk) begin
    cfg_last <= cfg_changed;
    if (cfg_changed) begin
      cfg_pulses++;
      check(!cfg_last, "cfg_changed longer than one cycle");
    end
  end

  // MISO CHANGES ONLY AT FALLING EDGES
  realtime last_fall = 0;
  realtime last_cs_rise = 0;

  always @(negedge spi_sck) last_fall = $realtime;
  always @(posedge spi_cs_n) last_cs_rise = $realtime;
  always @(spi_miso) begin
    if ($realtime != last_fall && $realtime != last_cs_rise && $realtime > 0) begin
      $display("ERROR at %0t: spi_miso changed away from a falling edge", $time);
      errors++;
    end
  end

  // SPI MASTER
  real sck_half = 50.0;
  real cs_gap = 200.0;                      // shortest spi_cs_n high time
  bit  miso_outside_ok;

  task automatic spi_bit(logic mosi_value, output logic miso_value);
    spi_mosi = mosi_value;
    #(sck_half);
    spi_sck = 1'b1;
    miso_value = spi_miso;
    #(sck_half);
    spi_sck = 1'b0;
  endtask

  task automatic spi_frame(logic [55:0] bits, int count, output logic [55:0] miso_bits);
    logic m;
    miso_bits = '0;
    spi_cs_n = 1'b0;
    #(sck_half);
    for (int b = 0; b < count; b++) begin
      spi_bit(bits[55 - b], m);
      miso_bits[55 - b] = m;
    end
    #(sck_half);
    spi_cs_n = 1'b1;
    #(cs_gap);
  endtask

  // A write whose spi_cs_n rises 8 ns after the last rising edge.
  task automatic spi_write_short(logic [14:0] addr, logic [31:0] data);
    logic [47:0] bits;
    logic        m;
    bits = {1'b1, addr, data};
    spi_cs_n = 1'b0;
    #(sck_half);
    for (int b = 0; b < 47; b++) begin
      spi_bit(bits[47 - b], m);
    end
    spi_mosi = bits[0];
    #(sck_half);
    spi_sck = 1'b1;
    #8;
    spi_cs_n = 1'b1;
    spi_sck = 1'b0;
    #(cs_gap);
  endtask

  task automatic spi_write(logic [14:0] addr, logic [31:0] data);
    logic [55:0] m;
    spi_frame({1'b1, addr, data, 8'd0}, 48, m);
    check(m == '0, "spi_miso not 0 during a write");
  endtask

  task automatic spi_read(logic [14:0] addr, output logic [31:0] data);
    logic [55:0] m;
    spi_frame({1'b0, addr, 8'd0, 32'd0}, 56, m);
    data = m[31:0];
    check(m[55:32] == '0, "spi_miso not 0 before the data bits");
  endtask

  task automatic expect_read(logic [14:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    spi_read(addr, data);
    if (data !== value) begin
      $display("ERROR at %0t: %s: read %h from %h, expected %h", $time, what, data, addr, value);
      errors++;
    end
  endtask

  // kind 0 link errors, 1 drops, 2 discards
  task automatic pulse_events(int kind, logic [NPORTS-1:0] which);
    @(posedge clk);
    #1;
    case (kind)
      0: ev_link_error = which;
      1: ev_drop = which;
      default: discard_event = which;
    endcase
    @(posedge clk);
    #1;
    ev_link_error = '0;
    ev_drop = '0;
    discard_event = '0;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    logic [55:0] m;
    int          pulses;
    int          writes;

    fork
      begin
        #40ms;
        $display("ERROR: watchdog");
        $display("TEST FAIL spi_tb");
        $finish;
      end
    join_none

    // Reset, then the first access one SPI period after its release.
    #100;
    rst_n = 1'b1;
    #200;
    expect_read(15'h000, 32'h4C505253, "ID as the first access after reset");
    expect_read(15'h001, 32'h0, "LINK_ENABLE reset value");

    // Configuration registers.
    pulses = cfg_pulses;
    spi_write(15'h004, 32'hFFFF_FFFF);
    check(hdr_two_byte == 1'b1, "hdr_two_byte output");
    spi_write(15'h001, 32'hA5A5_0F0F);
    check(link_enable == 32'hA5A5_0F0F, "link_enable output");
    spi_write(15'h002, 32'h1234_5678);
    check(terminal == 32'h1234_5678, "terminal output");
    spi_write(15'h003, 32'h8000_0001);
    check(random_en == 32'h8000_0001, "random_en output");
    spi_write(15'h004, 32'h0);
    check(hdr_two_byte == 1'b1, "CONFIG written while links are enabled");
    spi_write(15'h005, 32'h00F0_0010);
    check(random_lo == 16'h0010 && random_hi == 16'h00F0, "random range outputs");
    check(cfg_pulses - pulses == 3, "cfg_changed after LINK_ENABLE, RANDOM and RANDOM_RANGE only");
    expect_read(15'h001, 32'hA5A5_0F0F, "LINK_ENABLE");
    expect_read(15'h002, 32'h1234_5678, "TERMINAL");
    expect_read(15'h003, 32'h8000_0001, "RANDOM");
    expect_read(15'h004, 32'h0000_0001, "CONFIG");
    expect_read(15'h005, 32'h00F0_0010, "RANDOM_RANGE");

    // Unlisted addresses.
    spi_write(15'h007, 32'hFFFF_FFFF);
    spi_write(15'h7FFF, 32'hFFFF_FFFF);
    expect_read(15'h007, 32'h0, "unlisted 0x007");
    expect_read(15'h00D, 32'h0, "unlisted 0x00D");
    expect_read(15'h040, 32'h0, "unlisted 0x040");
    expect_read(15'h180, 32'h0, "unlisted 0x180");
    expect_read(15'h7FFF, 32'h0, "unlisted 0x7FFF");
    expect_read(15'h001, 32'hA5A5_0F0F, "LINK_ENABLE after unlisted writes");

    // Cut frames: a write has no effect, and a read harms nothing.
    spi_frame({1'b1, 15'h001, 32'h0000_0000, 8'd0}, 47, m);
    expect_read(15'h001, 32'hA5A5_0F0F, "LINK_ENABLE after a 47-bit write");
    spi_frame({1'b0, 15'h000, 8'd0, 32'd0}, 20, m);
    expect_read(15'h000, 32'h4C505253, "ID after a cut read");

    // Tables of both engines, with the engines slow to answer.
    pulses = cfg_pulses;
    for (int j = 0; j < 64; j += 7) begin
      spi_write(15'h100 + 15'(j), 32'(22'h3F_0000 ^ 22'(j * 977)));
      spi_write(15'h140 + 15'(j), 32'(22'h15_5555 ^ 22'(j * 131)));
    end
    #1000;
    check(cfg_pulses - pulses == 20, "cfg_changed after each table write");
    for (int j = 0; j < 64; j += 7) begin
      expect_read(15'h100 + 15'(j), 32'(22'h3F_0000 ^ 22'(j * 977)), "table 0 entry");
      expect_read(15'h140 + 15'(j), 32'(22'h15_5555 ^ 22'(j * 131)), "table 1 entry");
    end
    check(table_mem[0][63] == 22'(22'h3F_0000 ^ 22'(63 * 977)), "table 0 entry 63 in the engine");
    check(table_mem[1][0] == 22'h15_5555, "table 1 entry 0 in the engine");

    // BIST start refused while a link is enabled.
    spi_write(15'h009, 32'h1);
    check(bist_starts == 0, "BIST started with links enabled");
    expect_read(15'h009, 32'h0000_0008, "BIST refused");
    spi_write(15'h001, 32'h0);
    bist_inject = 10'h000;
    spi_write(15'h009, 32'h1);
    check(bist_starts == 1, "BIST not started with links clear");
    expect_read(15'h009, 32'h0000_0006, "BIST done and pass");
    bist_inject = 10'h204;
    spi_write(15'h009, 32'h1);
    check(bist_starts == 2, "second BIST start");
    expect_read(15'h009, {18'd0, 10'h204, 4'b0010}, "BIST done with fails");
    spi_write(15'h009, 32'h0);
    check(bist_starts == 2, "BIST started by a write of 0");

    // While BIST is busy: starts, link enables and table accesses.
    bist_cycles = 6000;
    bist_inject = 10'h000;
    spi_write(15'h009, 32'h1);
    check(bist_starts == 3, "third BIST start");
    expect_read(15'h009, 32'h0000_0001, "BIST busy");
    spi_write(15'h009, 32'h1);
    check(bist_starts == 3, "BIST start while busy not ignored");
    spi_write(15'h001, 32'h0000_0003);
    check(link_enable == 32'h0, "LINK_ENABLE written while BIST is busy");
    writes = table_writes;
    spi_write(15'h105, 32'h0012_3456);
    check(table_writes == writes, "table written while BIST is busy");
    expect_read(15'h107, 32'h0, "table read while BIST is busy");
    wait (bist_done);
    expect_read(15'h009, 32'h0000_0006, "BIST done after the busy window");
    expect_read(15'h107, 32'(22'h3F_0000 ^ 22'(7 * 977)), "table 0 entry 7 after BIST");

    // Counters and port status.
    pulse_events(0, 32'hFFFF_FFFF);
    pulse_events(1, 32'h0000_0101);
    pulse_events(2, 32'h8000_0000);
    link_up = 32'h0000_0010;
    repeat (40) @(posedge clk);
    expect_read(15'h00A, 32'd32, "ERRORS after 32 simultaneous events");
    expect_read(15'h00B, 32'd2, "DROPS");
    expect_read(15'h00C, 32'd1, "DISCARDS");
    expect_read(15'h008, 32'h0000_0010, "LINK_STATUS");
    expect_read(15'h020, 32'h6, "PORT_STATUS 0");
    expect_read(15'h024, 32'h3, "PORT_STATUS 4");
    expect_read(15'h028, 32'h6, "PORT_STATUS 8");
    expect_read(15'h03F, 32'hA, "PORT_STATUS 31");
    spi_write(15'h03F, 32'h8);
    expect_read(15'h03F, 32'h2, "PORT_STATUS 31 after clearing bit 3");
    spi_write(15'h024, 32'hF);
    expect_read(15'h024, 32'h1, "PORT_STATUS 4 keeps link up while the link is up");
    link_up = '0;
    spi_write(15'h024, 32'h1);
    expect_read(15'h024, 32'h0, "PORT_STATUS 4 cleared");
    // An event held high, as from a gated unit, counts once.
    @(posedge clk);
    #1 ev_drop[5] = 1'b1;
    repeat (20) @(posedge clk);
    #1 ev_drop[5] = 1'b0;
    expect_read(15'h00B, 32'd3, "DROPS after an event held high");
    spi_write(15'h00A, 32'h0);
    expect_read(15'h00A, 32'd0, "ERRORS cleared by a write");
    expect_read(15'h00B, 32'd3, "DROPS kept");

    // Every event counts, all 32 ports every second cycle.
    spi_write(15'h00A, 32'h0);
    for (int n = 0; n < 100; n++) begin
      pulse_events(0, 32'hFFFF_FFFF);
    end
    repeat (64) @(posedge clk);
    expect_read(15'h00A, 32'd3200, "ERRORS after 3200 events in 200 cycles");

    // Saturation at 0xFFFF.
    for (int n = 0; n < 2060; n++) begin
      pulse_events(2, 32'hFFFF_FFFF);
    end
    expect_read(15'h00C, 32'h0000_FFFF, "DISCARDS saturated");
    spi_write(15'h00C, 32'h0);
    expect_read(15'h00C, 32'h0, "DISCARDS cleared");

    // Chip reset in the middle of a frame: the frame is lost, the next works.
    spi_write(15'h002, 32'hCAFE_0001);
    spi_cs_n = 1'b0;
    #(sck_half);
    for (int b = 0; b < 20; b++) begin
      spi_bit(1'b1, m[0]);
    end
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    for (int b = 20; b < 48; b++) begin
      spi_bit(1'b1, m[0]);
    end
    #(sck_half);
    spi_cs_n = 1'b1;
    #(cs_gap);
    check(terminal == 32'h0, "terminal reset by the chip reset");
    expect_read(15'h7FFF, 32'h0, "frame after a reset in mid-frame");
    expect_read(15'h002, 32'h0, "TERMINAL after a reset in mid-frame");
    expect_read(15'h000, 32'h4C505253, "ID after a reset in mid-frame");

    // A table write that the engine holds for longer than the next frame
    // needs: the read behind it still returns its own data.
    // The read is issued about 216 core cycles after the write and must be
    // answered within 96 more.
    min_wait = 255;
    max_wait = 265;
    spi_write(15'h002, 32'h0000_5A5A);
    expect_read(15'h000, 32'h4C505253, "ID to set the answer register");
    writes = table_writes;
    spi_write(15'h13E, 32'h0011_2233);
    expect_read(15'h002, 32'h0000_5A5A, "TERMINAL read behind a slow table write");
    #5000;
    min_wait = 1;
    max_wait = 40;
    check(table_writes == writes + 1, "slow table write done");
    expect_read(15'h13E, 32'h0011_2233, "table 0 entry 62 after a slow write");

    // A write whose select rises right after the last bit still takes effect.
    spi_write_short(15'h002, 32'h0BAD_F00D);
    expect_read(15'h002, 32'h0BAD_F00D, "TERMINAL after a write with a short select hold");

    // Back-to-back frames with a short gap, at other clock phases.
    core_half = 4.0;
    sck_half  = 47.0;
    for (int n = 0; n < 8; n++) begin
      spi_write(15'h002, 32'(n * 32'h1111_1111));
      expect_read(15'h002, 32'(n * 32'h1111_1111), "TERMINAL back to back");
    end

    if (errors == 0) begin
      $display("TEST PASS spi_tb");
    end
    else begin
      $display("TEST FAIL spi_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
