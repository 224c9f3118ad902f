// Route search engine of sixteen inputs with its table and random draws.
module lookup (
  input  logic              clk,
  input  logic              rst_n,

  // SEARCH REQUESTS FROM HDR_UNIT
  input  logic [15:0]       search_req,
  input  logic [15:0]       search_draw,
  input  logic [15:0][15:0] search_header,
  output logic [15:0]       search_ack,
  output logic [15:0]       search_done,
  output logic [4:0]        result_port,     // shared by the sixteen inputs
  output logic              result_discard,
  output logic              result_invalid,
  output logic [15:0]       result_header,

  // CONFIGURATION
  input  logic              hdr_two_byte,
  input  logic [15:0]       random_lo,
  input  logic [15:0]       random_hi,

  // TABLE ACCESS FROM REGFILE
  input  logic              tbl_req,
  input  logic              tbl_we,
  input  logic [5:0]        tbl_addr,
  input  logic [21:0]       tbl_wdata,
  output logic              tbl_ack,
  output logic [21:0]       tbl_rdata,

  // BIST
  input  logic              bist_active,
  input  logic              bist_clear,
  input  logic              bist_sel_1p,
  input  logic              bist_wr,
  input  logic              bist_rd,
  input  logic [8:0]        bist_addr,
  input  logic              bist_data,
  output logic              bist_fail,

  // CLOCK GATE
  output logic              busy             // a search, draw or table access is pending
);

  typedef enum logic [2:0] {
    IDLE,
    DRAW,
    LIMITS,
    READ,
    TABLE_WRITE,
    TABLE_READ,
    TABLE_END
  } state_t;

  state_t      state;
  logic [3:0]  winner;
  logic [3:0]  last;
  logic [15:0] header_q;
  logic [1:0]  quarter;
  logic [3:0]  decided;
  logic [2:0]  step;                         // read being issued, 5 once the last read is back
  logic        phase;                        // 0: read issued this cycle, 1: data cycle
  logic [1:0]  table_wait;

  // SRAM PIN REGISTERS
  logic        en_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic        addr_from_compare;
  logic [21:0] wdata_q;
  logic [63:0] rdata;
  logic [5:0]  sram_addr;

  // HELD LIMITS OF ENTRIES 15, 31, 47 AND 63
  logic [15:0] held [4];

  // ROUND-ROBIN REQUEST PICK
  logic [15:0] pick;
  logic [3:0]  pick_index;

  always_comb begin
    logic [3:0] index;
    pick       = '0;
    pick_index = '0;
    for (int offset = 16; offset >= 1; offset--) begin
      index = last + 4'(offset);
      if (search_req[index]) begin
        pick       = '0;
        pick[index] = 1'b1;
        pick_index = index;
      end
    end
  end

  // RANDOM DRAW
  logic [22:0] lfsr;
  logic        inverted_q;
  logic [15:0] lo_q;
  logic [15:0] range_q;
  logic [15:0] mask_q;
  logic [15:0] candidate;
  logic        accept;
  logic [15:0] drawn;

  function automatic logic [15:0] smear(input logic [15:0] value);
    logic [15:0] result;
    result = value;
    result = result | (result >> 1);
    result = result | (result >> 2);
    result = result | (result >> 4);
    result = result | (result >> 8);
    smear = result;
  endfunction

  // The range registers load in one stage, and the engine clock opens on every
  // configuration change, so a draw never uses a range written while it was shut.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr       <= 23'h5A_C3E1;
      inverted_q <= 1'b0;
      lo_q       <= '0;
      range_q    <= '0;
      mask_q     <= '0;
    end else begin
      lfsr       <= {lfsr[21:0], lfsr[22] ^ lfsr[17]};
      inverted_q <= random_lo > random_hi;
      lo_q       <= random_lo;
      range_q    <= random_hi - random_lo;
      mask_q     <= smear(random_hi - random_lo);
    end
  end

  assign candidate = lfsr[15:0] & mask_q;
  assign accept    = inverted_q | (candidate <= range_q);
  assign drawn     = inverted_q ? lo_q : (lo_q + candidate);

  // SEARCH STEP
  // Both possible next probes come from registers, and the compare of the
  // registered read data only selects between them at the address pins, so
  // each level of the search takes two cycles.
  logic        greater;
  logic [3:0]  low_ones;
  logic [3:0]  bit_now;
  logic [3:0]  next_low_ones;
  logic [3:0]  probe_if_less;
  logic [3:0]  probe_if_greater;
  logic [5:0]  next_if_less;
  logic [5:0]  next_if_greater;

  assign greater = header_q > rdata[15:0];

  always_comb begin
    bit_now          = 4'b1000 >> (step - 3'd1);
    low_ones         = bit_now - 4'd1;
    next_low_ones    = low_ones >> 1;
    probe_if_less    = decided | next_low_ones;
    probe_if_greater = decided | bit_now | next_low_ones;
    if (step == 3'd4) begin
      probe_if_less    = decided;
      probe_if_greater = decided | bit_now;
    end
    next_if_less    = {quarter, probe_if_less};
    next_if_greater = {quarter, probe_if_greater};
  end

  assign sram_addr = addr_from_compare ? (greater ? next_if_greater : next_if_less) : addr_q;

  // TABLE SRAM
  sram_1p_64x64 u_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .en          (en_q),
    .we          (we_q),
    .addr        (sram_addr),
    .wdata       ({42'd0, wdata_q}),
    .mask        ({64{1'b1}}),
    .rdata       (rdata),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_sel_1p (bist_sel_1p),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail)
  );

  // CONTROL
  logic [1:0] quarter_found;
  logic       above_all;

  always_comb begin
    above_all     = header_q > held[3];
    quarter_found = 2'd3;
    if (header_q <= held[2]) begin
      quarter_found = 2'd2;
    end
    if (header_q <= held[1]) begin
      quarter_found = 2'd1;
    end
    if (header_q <= held[0]) begin
      quarter_found = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      winner            <= '0;
      last              <= 4'd15;
      header_q          <= '0;
      quarter           <= '0;
      decided           <= '0;
      step              <= '0;
      phase             <= 1'b0;
      table_wait        <= '0;
      en_q              <= 1'b0;
      we_q              <= 1'b0;
      addr_q            <= '0;
      addr_from_compare <= 1'b0;
      wdata_q           <= '0;
      search_ack        <= '0;
      search_done       <= '0;
      result_port       <= '0;
      result_discard    <= 1'b0;
      result_invalid    <= 1'b0;
      result_header     <= '0;
      tbl_ack           <= 1'b0;
      tbl_rdata         <= '0;
      held[0]           <= '0;
      held[1]           <= '0;
      held[2]           <= '0;
      held[3]           <= '0;
    end else begin
      search_ack  <= '0;
      search_done <= '0;
      tbl_ack     <= 1'b0;
      en_q        <= 1'b0;
      we_q        <= 1'b0;
      addr_from_compare <= 1'b0;

      case (state)
        IDLE: begin
          if (tbl_req) begin
            en_q    <= 1'b1;
            we_q    <= tbl_we;
            addr_q  <= tbl_addr;
            wdata_q <= tbl_wdata;
            state   <= tbl_we ? TABLE_WRITE : TABLE_READ;
            table_wait <= 2'd0;
            if (tbl_we && tbl_addr[3:0] == 4'hF) begin
              held[tbl_addr[5:4]] <= tbl_wdata[15:0];
            end
          end else if (search_req != 16'd0) begin
            winner     <= pick_index;
            last       <= pick_index;
            search_ack <= pick;
            header_q   <= search_header[pick_index];
            state      <= search_draw[pick_index] ? DRAW : LIMITS;
          end
        end

        DRAW: begin
          if (accept) begin
            header_q <= hdr_two_byte ? drawn : {8'd0, drawn[7:0]};
            state    <= LIMITS;
          end
        end

        LIMITS: begin
          if (above_all) begin
            result_port    <= '0;
            result_discard <= 1'b0;
            result_invalid <= 1'b1;
            result_header  <= header_q;
            search_done    <= 16'd1 << winner;
            state          <= IDLE;
          end else begin
            quarter <= quarter_found;
            decided <= 4'd0;
            step    <= 3'd0;
            phase   <= 1'b0;
            en_q    <= 1'b1;
            addr_q  <= {quarter_found, 4'b0111};
            state   <= READ;
          end
        end

        READ: begin
          phase <= ~phase;
          if (phase == 1'b0) begin
            if (step == 3'd5) begin
              result_port    <= rdata[20:16];
              result_discard <= rdata[21];
              result_invalid <= 1'b0;
              result_header  <= header_q;
              search_done    <= 16'd1 << winner;
              state          <= IDLE;
            end
          end else if (step != 3'd4) begin
            en_q              <= 1'b1;
            addr_from_compare <= 1'b1;
          end
          if (phase == 1'b0 && step != 3'd0 && step != 3'd5) begin
            decided <= greater ? (decided | bit_now) : decided;
          end
          if (phase == 1'b1) begin
            step <= step + 3'd1;
          end
        end

        TABLE_WRITE: begin
          tbl_ack <= 1'b1;
          state   <= TABLE_END;
        end

        TABLE_READ: begin
          table_wait <= table_wait + 2'd1;
          if (table_wait == 2'd2) begin
            tbl_ack   <= 1'b1;
            tbl_rdata <= rdata[21:0];
            state     <= TABLE_END;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      if (bist_active) begin
        held[0] <= '0;
        held[1] <= '0;
        held[2] <= '0;
        held[3] <= '0;
      end
    end
  end

  assign busy = (state != IDLE) | (search_req != 16'd0) | tbl_req | tbl_ack | (search_ack != 16'd0) | (search_done != 16'd0);

endmodule
