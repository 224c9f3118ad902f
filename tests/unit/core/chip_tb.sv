// Smoke testbench of lamoni_chip: SPI, BIST and packets between three ports with far-end models.
module chip_tb;
  import lamoni_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_link = 1'b0;

  always #4.1665 clk_core = ~clk_core;
  initial begin
    #3.1;
    forever #12.5 clk_link = ~clk_link;
  end

  // CHIP
  logic        rst_n = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        spi_miso;
  logic [31:0] link_rx;
  logic [31:0] link_tx;

  lamoni_chip dut (
    .clk_core  (clk_core),
    .clk_link  (clk_link),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .link_rx   (link_rx),
    .link_tx   (link_tx)
  );

  // FAR ENDS ON PORTS 0, 5 AND 20
  localparam int NEND = 3;
  localparam int END_PORT [NEND] = '{0, 5, 20};

  logic [NEND-1:0] end_enable = '0;
  logic [NEND-1:0] end_out;

  for (genvar n = 0; n < NEND; n++) begin : g_end
    link_end u_end (
      .clk_link (clk_link),
      .enable   (end_enable[n]),
      .line_in  (link_tx[END_PORT[n]]),
      .line_out (end_out[n])
    );
    initial u_end.port = END_PORT[n];
  end

  always_comb begin
    link_rx = '1;
    for (int n = 0; n < NEND; n++) begin
      link_rx[END_PORT[n]] = end_out[n];
    end
  end

  int errors = 0;

  task automatic check(bit ok, string what);
    if (!ok) begin
      $display("ERROR at %0t: %s", $time, what);
      errors++;
    end
  endtask

  // SPI MASTER
  task automatic spi_frame(logic [55:0] bits, int count, output logic [55:0] miso_bits);
    miso_bits = '0;
    spi_cs_n = 1'b0;
    #50;
    for (int b = 0; b < count; b++) begin
      spi_mosi = bits[55 - b];
      #50;
      spi_sck = 1'b1;
      miso_bits[55 - b] = spi_miso;
      #50;
      spi_sck = 1'b0;
    end
    #50;
    spi_cs_n = 1'b1;
    #200;
  endtask

  task automatic spi_write(logic [14:0] addr, logic [31:0] data);
    logic [55:0] m;
    spi_frame({1'b1, addr, data, 8'd0}, 48, m);
  endtask

  task automatic spi_read(logic [14:0] addr, output logic [31:0] data);
    logic [55:0] m;
    spi_frame({1'b0, addr, 8'd0, 32'd0}, 56, m);
    data = m[31:0];
  endtask

  task automatic expect_read(logic [14:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    spi_read(addr, data);
    if (data !== value) begin
      $display("ERROR at %0t: %s: read %h from %h, expected %h", $time, what, data, addr, value);
      errors++;
    end
  endtask

  // PACKETS
  task automatic send(int n, logic [8:0] tokens [$]);
    foreach (tokens[i]) begin
      g_end[0].u_end.send_queue.push_back(tokens[i]);
    end
  endtask

  // Waits until far end n holds count tokens, then checks and clears them.
  task automatic expect_tokens(int n, logic [8:0] tokens [$], string what);
    int waited;
    int have;
    waited = 0;
    have = 0;
    while (waited < 40000) begin
      case (n)
        0: have = g_end[0].u_end.received.size();
        1: have = g_end[1].u_end.received.size();
        default: have = g_end[2].u_end.received.size();
      endcase
      if (have >= tokens.size()) begin
        break;
      end
      @(posedge clk_core);
      waited++;
    end
    if (have != tokens.size()) begin
      $display("ERROR at %0t: %s: port %0d received %0d tokens, expected %0d", $time, what, END_PORT[n], have, tokens.size());
      errors++;
    end
    for (int i = 0; i < have && i < tokens.size(); i++) begin
      logic [8:0] got;
      case (n)
        0: got = g_end[0].u_end.received[i];
        1: got = g_end[1].u_end.received[i];
        default: got = g_end[2].u_end.received[i];
      endcase
      if (got !== tokens[i]) begin
        $display("ERROR at %0t: %s: port %0d token %0d is %h, expected %h", $time, what, END_PORT[n], i, got, tokens[i]);
        errors++;
      end
    end
    case (n)
      0: g_end[0].u_end.received.delete();
      1: g_end[1].u_end.received.delete();
      default: g_end[2].u_end.received.delete();
    endcase
  endtask

  task automatic queue(int n, logic [8:0] tokens [$]);
    foreach (tokens[i]) begin
      case (n)
        0: g_end[0].u_end.send_queue.push_back(tokens[i]);
        1: g_end[1].u_end.send_queue.push_back(tokens[i]);
        default: g_end[2].u_end.send_queue.push_back(tokens[i]);
      endcase
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] data;
    int          polls;
    realtime     t_start;
    logic [8:0]  packet [$];
    logic [8:0]  expect_a [$];
    logic [8:0]  expect_b [$];

    fork
      begin
        #6ms;
        $display("ERROR: watchdog");
        $display("TEST FAIL chip_tb");
        $finish;
      end
    join_none

    // Chip reset at its minimum length, then the first access 200 ns later.
    #100;
    rst_n = 1'b1;
    #200;
    expect_read(15'h000, 32'h4C505253, "ID");
    check(link_tx == '1, "every link output high while disabled");
    check(spi_miso == 1'b0, "spi_miso low between frames");

    // BIST over SPI.
    spi_write(15'h009, 32'h1);
    t_start = $realtime;
    polls = 0;
    do begin
      spi_read(15'h009, data);
      polls++;
    end while (!data[1] && polls < 20);
    $display("BIST read %h after %0.1f us", data, ($realtime - t_start) / 1000.0);
    check(data[3:0] == 4'b0110 && data[13:4] == 10'd0, "BIST done and pass");

    // Tables: header h < 63 goes to port h % 32, and entry 63 takes the rest.
    for (int j = 0; j < 64; j++) begin
      logic [21:0] entry;
      entry = {1'b0, 5'(j % 32), (j == 63) ? 16'hFFFF : 16'(j)};
      spi_write(15'h100 + 15'(j), 32'(entry));
      spi_write(15'h140 + 15'(j), 32'(entry));
    end
    expect_read(15'h105, 32'h0005_0005, "table 0 entry 5");
    expect_read(15'h17F, 32'h001F_FFFF, "table 1 entry 63");

    // Links of the three ports.
    end_enable = '1;
    spi_write(15'h001, 32'h0010_0021);
    polls = 0;
    do begin
      spi_read(15'h008, data);
      polls++;
    end while (data != 32'h0010_0021 && polls < 40);
    check(data == 32'h0010_0021, "links 0, 5 and 20 in RUN");

    // Port 0 to port 5 and port 20 to port 0, header kept.
    queue(0, '{9'h005, 9'h011, 9'h022, 9'h033, 9'h100});
    queue(2, '{9'h000, 9'h0AA, 9'h101});
    expect_tokens(1, '{9'h005, 9'h011, 9'h022, 9'h033, 9'h100}, "packet 0 to 5");
    expect_tokens(0, '{9'h000, 9'h0AA, 9'h101}, "packet 20 to 0");

    // Two inputs to one output: both packets whole, in either order.
    packet = '{};
    expect_a = '{9'h005};
    expect_b = '{9'h025};
    for (int i = 0; i < 20; i++) begin
      expect_a.push_back(9'(8'h40 + i));
      expect_b.push_back(9'(8'h80 + i));
    end
    expect_a.push_back(9'h100);
    expect_b.push_back(9'h100);
    queue(0, expect_a);
    queue(2, expect_b);
    begin
      logic [8:0] got [$];
      int         waited;
      waited = 0;
      while (g_end[1].u_end.received.size() < 44 && waited < 80000) begin
        @(posedge clk_core);
        waited++;
      end
      got = g_end[1].u_end.received;
      g_end[1].u_end.received.delete();
      if (got.size() != 44) begin
        $display("ERROR: output 5 received %0d tokens of two packets", got.size());
        errors++;
      end
      else if (got[0] == 9'h005) begin
        check(got[0:21] == expect_a && got[22:43] == expect_b, "packets from 0 then 20 whole");
      end
      else begin
        check(got[0:21] == expect_b && got[22:43] == expect_a, "packets from 20 then 0 whole");
      end
    end

    // A packet to a disabled output is dropped and counted.
    queue(0, '{9'h007, 9'h001, 9'h100});
    queue(0, '{9'h014, 9'h099, 9'h100});
    expect_tokens(2, '{9'h014, 9'h099, 9'h100}, "packet 0 to 20 after a dropped one");
    expect_read(15'h00B, 32'd1, "DROPS");
    expect_read(15'h020, 32'h5, "PORT_STATUS 0: link up, drop seen");

    // Terminal output: the header is deleted.
    spi_write(15'h002, 32'h0000_0020);
    queue(2, '{9'h005, 9'h0DE, 9'h0AD, 9'h100});
    expect_tokens(1, '{9'h0DE, 9'h0AD, 9'h100}, "packet to terminal output 5");

    // Output 5 disabled in mid-packet: the rest is discarded and counted, and
    // the output works again once enabled.
    spi_write(15'h002, 32'h0);
    packet = '{9'h005};
    for (int i = 0; i < 120; i++) begin
      packet.push_back(9'(i));
    end
    packet.push_back(9'h100);
    queue(0, packet);
    wait (g_end[1].u_end.received.size() >= 20);
    g_end[1].u_end.tolerate = 1'b1;
    spi_write(15'h001, 32'h0010_0001);
    wait (g_end[0].u_end.send_queue.size() == 0);
    repeat (2000) @(posedge clk_core);
    check(g_end[1].u_end.received.size() < 122, "output 5 sent the whole packet though disabled");
    expect_read(15'h00C, 32'd1, "DISCARDS after disabling output 5 in mid-packet");
    expect_read(15'h025, 32'h9, "PORT_STATUS 5: link up seen, discard seen");
    g_end[1].u_end.received.delete();
    g_end[1].u_end.tolerate = 1'b0;
    spi_write(15'h001, 32'h0010_0021);
    polls = 0;
    do begin
      spi_read(15'h008, data);
      polls++;
    end while (data != 32'h0010_0021 && polls < 40);
    check(data == 32'h0010_0021, "link 5 in RUN again");
    queue(0, '{9'h005, 9'h0C1, 9'h0C2, 9'h101});
    expect_tokens(1, '{9'h005, 9'h0C1, 9'h0C2, 9'h101}, "packet to output 5 after its restart");

    // Input 20 disabled in mid-packet: its output ends the packet with EEP.
    packet = '{9'h000};
    for (int i = 0; i < 120; i++) begin
      packet.push_back(9'(8'h80 ^ 8'(i)));
    end
    packet.push_back(9'h100);
    queue(2, packet);
    wait (g_end[0].u_end.received.size() >= 20);
    g_end[2].u_end.tolerate = 1'b1;
    spi_write(15'h001, 32'h0000_0021);
    repeat (4000) @(posedge clk_core);
    g_end[2].u_end.send_queue.delete();
    begin
      int n;
      n = g_end[0].u_end.received.size();
      check(n < 122 && n >= 21, "output 0 got part of the packet of input 20");
      if (n > 0) begin
        check(g_end[0].u_end.received[n - 1] == 9'h102, "packet of the disabled input 20 ends with EEP");
      end
    end
    g_end[0].u_end.received.delete();
    g_end[2].u_end.tolerate = 1'b0;
    spi_write(15'h001, 32'h0010_0021);
    polls = 0;
    do begin
      spi_read(15'h008, data);
      polls++;
    end while (data != 32'h0010_0021 && polls < 40);
    check(data == 32'h0010_0021, "link 20 in RUN again");

    // A parity error on input 20 in mid-packet: counted, EEP at the output,
    // and the link restarts.
    spi_write(15'h00A, 32'h0);
    packet = '{9'h000};
    for (int i = 0; i < 60; i++) begin
      packet.push_back(9'(8'h33 ^ 8'(i)));
    end
    packet.push_back(9'h100);
    g_end[2].u_end.restarts = 0;
    queue(2, packet);
    wait (g_end[0].u_end.received.size() >= 10);
    g_end[2].u_end.tolerate = 1'b1;
    g_end[2].u_end.bad_parity = 1'b1;
    wait (g_end[2].u_end.restarts > 0);
    g_end[2].u_end.send_queue.delete();
    repeat (4000) @(posedge clk_core);
    begin
      int n;
      n = g_end[0].u_end.received.size();
      if (n > 0) begin
        check(g_end[0].u_end.received[n - 1] == 9'h102, "packet cut by a parity error ends with EEP");
      end
    end
    expect_read(15'h00A, 32'd1, "ERRORS after one parity error");
    expect_read(15'h034, 32'h3, "PORT_STATUS 20: link up, error seen");
    g_end[0].u_end.received.delete();
    g_end[2].u_end.tolerate = 1'b0;
    polls = 0;
    do begin
      spi_read(15'h008, data);
      polls++;
    end while (data != 32'h0010_0021 && polls < 40);
    check(data == 32'h0010_0021, "link 20 in RUN after the error");
    queue(2, '{9'h000, 9'h0E1, 9'h100});
    expect_tokens(0, '{9'h000, 9'h0E1, 9'h100}, "packet from input 20 after its restart");

    for (int n = 0; n < NEND; n++) begin
      int e;
      case (n)
        0: e = g_end[0].u_end.errors;
        1: e = g_end[1].u_end.errors;
        default: e = g_end[2].u_end.errors;
      endcase
      errors += e;
    end
    expect_read(15'h00A, 32'd1, "ERRORS at the end");
    expect_read(15'h00C, 32'd1, "DISCARDS at the end");

    if (errors == 0) begin
      $display("TEST PASS chip_tb");
    end
    else begin
      $display("TEST FAIL chip_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
