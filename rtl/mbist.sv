// March C- sequencer of the ten SRAMs over the shared BIST bus.
module mbist (
  input  logic       clk,
  input  logic       rst_n,

  // CONTROL FROM REGFILE
  input  logic       start,
  output logic       busy,
  output logic       done,
  output logic [9:0] fail,

  // BIST BUS
  output logic       bist_active,
  output logic       bist_clear,
  output logic       bist_sel_1p,
  output logic       bist_wr,
  output logic       bist_rd,
  output logic [8:0] bist_addr,
  output logic       bist_data,

  // STICKY FAIL BITS OF THE SRAM WRAPPERS
  input  logic [9:0] sram_fail                   // 0 to 7 buffer groups, 8 and 9 engines
);

  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. The two-port SRAMs run first, then the single-port ones.

  // Cycles after the last operation until its compare has reached the sticky
  // bit in the wrapper: this bus register, the wrapper's register, the read,
  // the read data flop and the compare, with margin.
  localparam logic [3:0] DRAIN_CYCLES = 4'd15;

  // SEQUENCE STATE
  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic       phase_1p;                          // 0 two-port, 1 single-port
  logic [2:0] element;
  logic [8:0] addr;
  logic       second;                            // write half of a read-write pair
  logic [3:0] drain;

  // OPERATION OF THIS CYCLE
  logic       pair;
  logic       down;
  logic       op_rd;
  logic       op_wr;
  logic       op_data;
  logic       addr_done;
  logic [8:0] addr_last;
  logic       at_end;

  assign pair      = (element != 3'd0) & (element != 3'd5);
  assign down      = (element == 3'd3) | (element == 3'd4);
  assign op_rd     = (element != 3'd0) & ~second;
  assign op_wr     = (element == 3'd0) | (pair & second);
  assign op_data   = op_rd ? ((element == 3'd2) | (element == 3'd4))
                           : ((element == 3'd1) | (element == 3'd3));
  assign addr_done = ~pair | second;
  assign addr_last = phase_1p ? 9'd63 : 9'd511;
  assign at_end    = down ? (addr == 9'd0) : (addr == addr_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= IDLE;
      phase_1p <= 1'b0;
      element  <= '0;
      addr     <= '0;
      second   <= 1'b0;
      drain    <= '0;
      done     <= 1'b0;
    end
    else begin
      case (state)
        IDLE: begin
          if (start) begin
            state    <= CLEAR;
            phase_1p <= 1'b0;
            element  <= '0;
            addr     <= '0;
            second   <= 1'b0;
            done     <= 1'b0;
          end
        end
        CLEAR: begin
          state <= RUN;
        end
        RUN: begin
          second <= pair & ~second;
          if (addr_done) begin
            if (!at_end) begin
              addr <= down ? (addr - 9'd1) : (addr + 9'd1);
            end
            else if (element != 3'd5) begin
              element <= element + 3'd1;
              addr    <= (element == 3'd2) || (element == 3'd3) ? addr_last : 9'd0;
            end
            else if (!phase_1p) begin
              phase_1p <= 1'b1;
              element  <= '0;
              addr     <= '0;
            end
            else begin
              state <= DRAIN;
              drain <= DRAIN_CYCLES;
            end
          end
        end
        DRAIN: begin
          if (drain == 4'd0) begin
            state <= IDLE;
            done  <= 1'b1;
          end
          else begin
            drain <= drain - 4'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BUS REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_clear  <= 1'b0;
      bist_sel_1p <= 1'b0;
      bist_wr     <= 1'b0;
      bist_rd     <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
    end
    else begin
      bist_active <= (state != IDLE) | start;
      bist_clear  <= (state == IDLE) & start;
      bist_sel_1p <= phase_1p;
      bist_wr     <= (state == RUN) & op_wr;
      bist_rd     <= (state == RUN) & op_rd;
      bist_addr   <= addr;
      bist_data   <= op_data;
    end
  end

  // STATUS
  // The fail bits are taken once, at the end of the run, so that a read
  // during a run never shows the sticky bits of the run before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end
    else if ((state == IDLE) && start) begin
      fail <= '0;
    end
    else if ((state == DRAIN) && (drain == 4'd0)) begin
      fail <= sram_fail;
    end
  end

  assign busy = (state != IDLE);

endmodule
