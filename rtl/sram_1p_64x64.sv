// Wrapper of the single-port 64x64 table SRAM with its BIST compare.
module sram_1p_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        en,
  input  logic        we,
  input  logic [5:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] mask,
  output logic [63:0] rdata,

  // BIST
  input  logic        bist_active,
  input  logic        bist_clear,
  input  logic        bist_sel_1p,
  input  logic        bist_wr,
  input  logic        bist_rd,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail
);

  // BIST BUS REGISTER
  logic        bist_en_q;
  logic        bist_clear_q;
  logic        bist_wr_q;
  logic        bist_rd_q;
  logic [5:0]  bist_addr_q;
  logic        bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q    <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_wr_q    <= 1'b0;
      bist_rd_q    <= 1'b0;
      bist_addr_q  <= '0;
      bist_data_q  <= 1'b0;
    end else begin
      bist_en_q    <= bist_active;
      bist_clear_q <= bist_clear;
      bist_wr_q    <= bist_active & bist_sel_1p & bist_wr;
      bist_rd_q    <= bist_active & bist_sel_1p & bist_rd;
      bist_addr_q  <= bist_addr[5:0];
      bist_data_q  <= bist_data;
    end
  end

  // MACRO
  logic [63:0] dout;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (en & we),
    .A_REN       (en & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_wr_q | bist_rd_q),
    .A_BIST_WEN  (bist_wr_q),
    .A_BIST_REN  (bist_rd_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_data_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ DATA FLOP AT THE PINS
  logic read_pending;
  logic bist_check;
  logic bist_expect_q;
  logic bist_expect;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      bist_check    <= 1'b0;
      bist_expect_q <= 1'b0;
    end else begin
      read_pending  <= (en & ~we) | bist_rd_q;
      bist_check    <= bist_rd_q;
      bist_expect_q <= bist_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_pending) begin
      rdata <= dout;
    end
  end

  // BIST COMPARE
  logic compare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      bist_expect   <= 1'b0;
    end else begin
      compare_valid <= bist_check;
      bist_expect   <= bist_expect_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (compare_valid && (rdata != {64{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
