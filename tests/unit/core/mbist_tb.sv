// Testbench of mbist with behavioural SRAM wrappers and injected faults.
module mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1665 clk = ~clk;

  // DUT
  logic       start = 1'b0;
  logic       busy;
  logic       done;
  logic [9:0] fail;
  logic       bist_active;
  logic       bist_clear;
  logic       bist_sel_1p;
  logic       bist_wr;
  logic       bist_rd;
  logic [8:0] bist_addr;
  logic       bist_data;
  logic [9:0] sram_fail;

  mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .busy        (busy),
    .done        (done),
    .fail        (fail),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_sel_1p (bist_sel_1p),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .sram_fail   (sram_fail)
  );

  int errors = 0;

  // SRAM WRAPPER MODELS
  // Each registers the bus, runs the operation on its array, registers the
  // read data at its pins and compares one cycle later, as the wrappers do.
  // A fault is a stuck bit or two aliased addresses.
  int stuck_mem  = -1;
  int stuck_addr = 0;
  int stuck_bit  = 0;
  logic stuck_value = 1'b0;
  int alias_mem  = -1;
  int alias_a    = 0;
  int alias_b    = 0;

  logic [63:0] mem [10][512];

  for (genvar s = 0; s < 10; s++) begin : g_sram
    localparam bit ONE_PORT = (s >= 8);
    localparam int WORDS = ONE_PORT ? 64 : 512;
    localparam int BITS  = ONE_PORT ? 64 : 32;

    logic       active_q;
    logic       clear_q;
    logic       wr_q;
    logic       rd_q;
    logic [8:0] addr_q;
    logic       data_q;
    logic       read_pending;
    logic       expect_pin;
    logic [63:0] read_word;
    logic       compare_pending;
    logic       expect_cmp;
    logic [63:0] pin_word;
    logic       fail_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active_q <= 1'b0;
        clear_q  <= 1'b0;
        wr_q     <= 1'b0;
        rd_q     <= 1'b0;
        addr_q   <= '0;
        data_q   <= 1'b0;
        read_pending    <= 1'b0;
        compare_pending <= 1'b0;
        fail_q   <= 1'b0;
      end
      else begin
        // Bus register.
        active_q <= bist_active;
        clear_q  <= bist_clear;
        wr_q     <= bist_wr & (bist_sel_1p == ONE_PORT);
        rd_q     <= bist_rd & (bist_sel_1p == ONE_PORT);
        addr_q   <= bist_addr;
        data_q   <= bist_data;

        // Macro access.
        read_pending <= 1'b0;
        if (active_q && (wr_q || rd_q)) begin
          int a;
          a = int'(addr_q);
          if (a >= WORDS) begin
            $display("ERROR: SRAM %0d address %0d out of range", s, a);
            errors++;
          end
          if (alias_mem == s && a == alias_b) begin
            a = alias_a;
          end
          if (wr_q) begin
            mem[s][a] <= {64{data_q}};
          end
          else begin
            read_word    <= mem[s][a];
            if (stuck_mem == s && int'(addr_q) == stuck_addr) begin
              read_word[stuck_bit] <= stuck_value;
            end
            read_pending <= 1'b1;
            expect_pin   <= data_q;
          end
        end

        // Read data flop at the pins.
        compare_pending <= read_pending;
        pin_word        <= read_word;
        expect_cmp      <= expect_pin;

        // Compare.
        if (clear_q) begin
          fail_q <= 1'b0;
        end
        else if (compare_pending && (pin_word[BITS-1:0] != {BITS{expect_cmp}})) begin
          fail_q <= 1'b1;
        end
      end
    end

    assign sram_fail[s] = fail_q;
  end

  // BUS MONITOR
  int reads_2p;
  int writes_2p;
  int reads_1p;
  int writes_1p;
  int clears;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (bist_rd && bist_wr) begin
        $display("ERROR: read and write in one cycle");
        errors++;
      end
      if ((bist_rd || bist_wr || bist_clear) && !bist_active) begin
        $display("ERROR: BIST operation without bist_active");
        errors++;
      end
      if (bist_rd) begin
        if (bist_sel_1p) reads_1p++;
        else reads_2p++;
      end
      if (bist_wr) begin
        if (bist_sel_1p) writes_1p++;
        else writes_2p++;
      end
      if (bist_clear) begin
        clears++;
      end
      if (busy && !bist_active) begin
        $display("ERROR: busy without bist_active");
        errors++;
      end
    end
  end

  // ONE RUN
  task automatic run(logic [9:0] expect_fail, string what);
    int cycles;
    reads_2p = 0;
    writes_2p = 0;
    reads_1p = 0;
    writes_1p = 0;
    clears = 0;
    @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    cycles = 1;
    if (!busy) begin
      $display("ERROR: %s: not busy after start", what);
      errors++;
    end
    while (!done && cycles < 20000) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    $display("%s: done after %0d cycles, fail %b", what, cycles, fail);
    if (cycles != 5778) begin
      $display("ERROR: %s: run took %0d cycles, expected 5778", what, cycles);
      errors++;
    end
    if (busy) begin
      $display("ERROR: %s: busy with done", what);
      errors++;
    end
    if (fail !== expect_fail) begin
      $display("ERROR: %s: fail %b, expected %b", what, fail, expect_fail);
      errors++;
    end
    if (reads_2p != 2560 || writes_2p != 2560 || reads_1p != 320 || writes_1p != 320 || clears != 1) begin
      $display("ERROR: %s: operations %0d %0d %0d %0d, clears %0d", what, reads_2p, writes_2p, reads_1p, writes_1p, clears);
      errors++;
    end
    repeat (3) @(posedge clk);
    #1;
    if (bist_active) begin
      $display("ERROR: %s: bist_active after done", what);
      errors++;
    end
  endtask

  initial begin
    fork
      begin
        #5ms;
        $display("ERROR: watchdog");
        $display("TEST FAIL mbist_tb");
        $finish;
      end
    join_none

    // Random contents before the first run.
    for (int s = 0; s < 10; s++) begin
      for (int a = 0; a < 512; a++) begin
        mem[s][a] = {$urandom, $urandom};
      end
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    if (busy || done || bist_active || fail != 0) begin
      $display("ERROR: BIST not idle after reset");
      errors++;
    end

    run(10'h000, "clean run");
    for (int s = 0; s < 10; s++) begin
      for (int a = 0; a < ((s >= 8) ? 64 : 512); a++) begin
        if (mem[s][a] != 64'd0) begin
          $display("ERROR: SRAM %0d word %0d not cleared", s, a);
          errors++;
        end
      end
    end

    stuck_mem = 3; stuck_addr = 300; stuck_bit = 17; stuck_value = 1'b1;
    run(10'h008, "stuck-at-1 in group 3");
    stuck_mem = 9; stuck_addr = 63; stuck_bit = 63; stuck_value = 1'b0;
    run(10'h200, "stuck-at-0 in engine 1");
    stuck_mem = -1;
    alias_mem = 8; alias_a = 5; alias_b = 37;
    run(10'h100, "address alias in engine 0");
    alias_mem = 0; alias_a = 511; alias_b = 0;
    run(10'h001, "address alias in group 0");
    alias_mem = -1;
    run(10'h000, "clean run after faults");

    // Chip reset in the middle of a run, then a start in the first cycle after it.
    @(posedge clk);
    #1 start = 1'b1;
    @(posedge clk);
    #1 start = 1'b0;
    repeat (3000) @(posedge clk);
    #1 rst_n = 1'b0;
    #1;
    if (busy || done || bist_active || bist_wr || bist_rd) begin
      $display("ERROR: BIST state survives the reset");
      errors++;
    end
    @(posedge clk);
    #1 rst_n = 1'b1;
    run(10'h000, "run started in the first cycle after a reset");

    if (errors == 0) begin
      $display("TEST PASS mbist_tb");
    end
    else begin
      $display("TEST FAIL mbist_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
