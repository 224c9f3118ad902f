// SPI slave of the register port, in mode 0, on the SPI clock.
module spi_port (
  input  logic        spi_clk,                   // spi_sck, or clk_core in test mode
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // RESETS
  input  logic        rst_n,                     // chip reset, used in test mode
  input  logic        test_mode,
  input  logic        spi_hold,                  // core flag, changes only while spi_cs_n is high

  // REQUEST TO REGFILE
  output logic [1:0]  req_count,                 // Gray count of requests
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,

  // ANSWER FROM REGFILE
  input  logic [1:0]  ack_count,                 // Gray count of requests answered
  input  logic [31:0] ack_rdata
);

  // RESETS
  // The frame logic is reset while spi_cs_n is high. The request count, the
  // held request and the answer synchronizer are reset only with spi_hold,
  // because a count cleared between frames would look like a new request.
  logic frame_rst_n;
  logic session_rst_n;

  logic frame_rst_func_n;
  logic session_rst_func_n;

  assign frame_rst_func_n   = ~(spi_cs_n | spi_hold);
  assign session_rst_func_n = ~spi_hold;

  // The test-mode choices are kit muxes that synthesis keeps, so that the pad
  // reset has no path to the slave in functional mode.
  clock_mux u_frame_reset_mux (
    .clk0    (frame_rst_func_n),
    .clk1    (rst_n),
    .sel     (test_mode),
    .clk_out (frame_rst_n)
  );

  clock_mux u_session_reset_mux (
    .clk0    (session_rst_func_n),
    .clk1    (rst_n),
    .sel     (test_mode),
    .clk_out (session_rst_n)
  );

  // BIT COUNT AND SHIFT IN
  logic [5:0]  bit_count;                         // rising edges in this frame
  logic [45:0] shift_in;
  logic        is_write;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in  <= '0;
      is_write  <= 1'b0;
    end
    else begin
      if (bit_count != 6'd63) begin
        bit_count <= bit_count + 6'd1;
      end
      shift_in <= {shift_in[44:0], spi_mosi};
      if (bit_count == 6'd15) begin
        is_write <= shift_in[14];
      end
    end
  end

  // HELD REQUEST
  // A read is issued after bit 16 and a write after bit 48. The request
  // crosses as a two-bit Gray count rather than a toggle, so that a read
  // issued while a table write is still waiting in the core is answered
  // only after both.
  logic       read_issue;
  logic       write_issue;
  logic [1:0] count_next;

  assign read_issue  = (bit_count == 6'd15) & ~shift_in[14];
  assign write_issue = (bit_count == 6'd47) & is_write;
  assign count_next  = {req_count[0], ~req_count[1]};

  always_ff @(posedge spi_clk or negedge session_rst_n) begin
    if (!session_rst_n) begin
      req_count  <= '0;
      req_write  <= 1'b0;
      req_addr   <= '0;
      req_wdata  <= '0;
    end
    else if (read_issue) begin
      req_count  <= count_next;
      req_write  <= 1'b0;
      req_addr   <= {shift_in[13:0], spi_mosi};
    end
    else if (write_issue) begin
      req_count  <= count_next;
      req_write  <= 1'b1;
      req_addr   <= shift_in[45:31];
      req_wdata  <= {shift_in[30:0], spi_mosi};
    end
  end

  // ANSWER SYNCHRONIZER
  logic [1:0] ack_sync;

  sync_2ff #(.WIDTH(2)) u_ack_sync (
    .clk   (spi_clk),
    .rst_n (session_rst_n),
    .d     (ack_count),
    .q     (ack_sync)
  );

  // READ DATA
  // The answer is loaded once during the eight dummy bits and shifted out
  // from the falling edge after rising edge 24.
  logic        reading;
  logic        loaded;
  logic [31:0] out_shift;
  logic        answered;

  assign answered = (ack_sync == req_count);

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      reading   <= 1'b0;
      loaded    <= 1'b0;
      out_shift <= '0;
    end
    else begin
      if (read_issue) begin
        reading <= 1'b1;
      end
      if (reading & ~loaded & answered & (bit_count >= 6'd16) & (bit_count <= 6'd23)) begin
        loaded    <= 1'b1;
        out_shift <= ack_rdata;
      end
      else if (bit_count >= 6'd24) begin
        out_shift <= {out_shift[30:0], 1'b0};
      end
    end
  end

  // MISO ON THE FALLING EDGE
  logic miso_q;

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
    end
    else begin
      miso_q <= reading & (bit_count >= 6'd24) & (bit_count <= 6'd55) & out_shift[31];
    end
  end

  assign spi_miso = miso_q;

endmodule
