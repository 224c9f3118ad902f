// Buffer SRAM of four inputs with its port scheduling.
module buf_group (
  input  logic             clk,
  input  logic             rst_n,

  // WRITE PORT A
  input  logic [3:0]       wr_req,
  input  logic [3:0][6:0]  wr_addr,
  input  logic [3:0][31:0] wr_data,
  input  logic [3:0][31:0] wr_mask,
  output logic [3:0]       wr_take,

  // READ PORT B
  input  logic [3:0]       rd_req,
  input  logic [3:0][6:0]  rd_addr,
  output logic [3:0]       rd_take,
  output logic [3:0]       rd_valid,
  output logic [31:0]      rd_data,          // shared by the four inputs

  // BIST
  input  logic             bist_active,
  input  logic             bist_clear,
  input  logic             bist_sel_1p,
  input  logic             bist_wr,
  input  logic             bist_rd,
  input  logic [8:0]       bist_addr,
  input  logic             bist_data,
  output logic             bist_fail
);

  // ROUND-ROBIN PICK OF FOUR
  function automatic logic [3:0] pick(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] chosen;
    logic [1:0] index;
    chosen = 4'd0;
    for (int step = 4; step >= 1; step--) begin
      index = last + 2'(step);
      if (request[index]) begin
        chosen = 4'd0;
        chosen[index] = 1'b1;
      end
    end
    pick = chosen;
  endfunction

  function automatic logic [1:0] encode(input logic [3:0] onehot);
    encode = {onehot[3] | onehot[2], onehot[3] | onehot[1]};
  endfunction

  logic [1:0] wr_last;
  logic [1:0] rd_last;
  logic [1:0] wr_index;
  logic [1:0] rd_index;

  assign wr_take  = pick(wr_req, wr_last);
  assign rd_take  = pick(rd_req, rd_last);
  assign wr_index = encode(wr_take);
  assign rd_index = encode(rd_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_last <= 2'd3;
      rd_last <= 2'd3;
    end else begin
      if (wr_req != 4'd0) begin
        wr_last <= wr_index;
      end
      if (rd_req != 4'd0) begin
        rd_last <= rd_index;
      end
    end
  end

  // SRAM PIN REGISTERS
  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic [31:0] wr_mask_q;
  logic        rd_en_q;
  logic [8:0]  rd_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
    end else begin
      wr_en_q <= wr_req != 4'd0;
      rd_en_q <= rd_req != 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_q <= '0;
      wr_data_q <= '0;
      wr_mask_q <= '0;
    end else if (wr_req != 4'd0) begin
      wr_addr_q <= {wr_index, wr_addr[wr_index]};
      wr_data_q <= wr_data[wr_index];
      wr_mask_q <= wr_mask[wr_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr_q <= '0;
    end else if (rd_req != 4'd0) begin
      rd_addr_q <= {rd_index, rd_addr[rd_index]};
    end
  end

  // READ RETURN
  // Data reaches the wrapper's pin flop two cycles after the pin registers.
  logic [3:0] rd_stage1;
  logic [3:0] rd_stage2;
  logic [3:0] rd_stage3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_stage1 <= '0;
      rd_stage2 <= '0;
      rd_stage3 <= '0;
    end else begin
      rd_stage1 <= rd_take;
      rd_stage2 <= rd_stage1;
      rd_stage3 <= rd_stage2;
    end
  end

  assign rd_valid = rd_stage3;

  // SRAM
  sram_2p_512x32 u_sram (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_en       (wr_en_q),
    .wr_addr     (wr_addr_q),
    .wr_data     (wr_data_q),
    .wr_mask     (wr_mask_q),
    .rd_en       (rd_en_q),
    .rd_addr     (rd_addr_q),
    .rd_data     (rd_data),
    .bist_active (bist_active),
    .bist_clear  (bist_clear),
    .bist_sel_1p (bist_sel_1p),
    .bist_wr     (bist_wr),
    .bist_rd     (bist_rd),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail)
  );

endmodule
