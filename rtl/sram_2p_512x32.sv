// Wrapper of the two-port 512x32 buffer SRAM with its BIST compare.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  // PORT A WRITES
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,

  // PORT B READS
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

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
  logic [8:0]  bist_addr_q;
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
      bist_wr_q    <= bist_active & ~bist_sel_1p & bist_wr;
      bist_rd_q    <= bist_active & ~bist_sel_1p & bist_rd;
      bist_addr_q  <= bist_addr;
      bist_data_q  <= bist_data;
    end
  end

  // MACRO
  logic [31:0] dout;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (wr_en),
    .A_WEN       (wr_en),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (bist_wr_q),
    .A_BIST_WEN  (bist_wr_q),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({32{bist_data_q}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (rd_en),
    .B_WEN       (1'b0),
    .B_REN       (rd_en),
    .B_ADDR      (rd_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (bist_rd_q),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_rd_q),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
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
      read_pending  <= rd_en | bist_rd_q;
      bist_check    <= bist_rd_q;
      bist_expect_q <= bist_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else if (read_pending) begin
      rd_data <= dout;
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
    end else if (compare_valid && (rd_data != {32{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
