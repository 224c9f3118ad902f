// Clock-crossing token FIFO with Gray pointers and writer-clocked storage.
module cdc_fifo #(
  parameter int WIDTH = 9,
  parameter int DEPTH = lamoni_pkg::FIFO_DEPTH,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  // WRITE SIDE
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_en,      // ignored while wr_free is 0
  input  logic [WIDTH-1:0]   wr_data,
  output logic [COUNT_W-1:0] wr_free,    // free entries seen by the writer, never too many

  // READ SIDE
  input  logic               rd_clk,
  input  logic               rd_rst_n,
  input  logic               rd_en,      // pop the head entry; ignored while rd_valid is 0
  output logic               rd_valid,
  output logic [WIDTH-1:0]   rd_data
);

  // POINTER CODE
  // A pointer counts 0 to 2*DEPTH-1 and crosses as the Gray code of index + OFFSET.
  // The 2*DEPTH codes are the middle of a reflected Gray code, whose two ends are
  // mirror images differing only in the top bit, so the wrap is a one-bit step too.
  // The code of index 0 is XORed out, so a pointer in reset matches a synchronizer
  // in reset.
  localparam int PTR_W  = $clog2(2 * DEPTH);
  localparam int ADDR_W = $clog2(DEPTH);
  localparam int LAST   = 2 * DEPTH - 1;
  localparam int OFFSET = (1 << (PTR_W - 1)) - DEPTH;
  localparam logic [PTR_W-1:0] BASE = PTR_W'(OFFSET ^ (OFFSET >> 1));

  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] index);
    logic [PTR_W-1:0] code;
    code = index + PTR_W'(OFFSET);
    return code ^ (code >> 1) ^ BASE;
  endfunction

  function automatic logic [PTR_W-1:0] to_index(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] code;
    logic [PTR_W-1:0] plain;
    plain = gray ^ BASE;
    code[PTR_W-1] = plain[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      code[i] = code[i+1] ^ plain[i];
    end
    return code - PTR_W'(OFFSET);
  endfunction

  function automatic logic [PTR_W-1:0] next_index(input logic [PTR_W-1:0] index);
    return (index == PTR_W'(LAST)) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [ADDR_W-1:0] next_addr(input logic [ADDR_W-1:0] addr);
    return (addr == ADDR_W'(DEPTH - 1)) ? '0 : addr + 1'b1;
  endfunction

  // CROSSING POINTERS
  logic [PTR_W-1:0]  wr_gray_q;
  logic [PTR_W-1:0]  rd_gray_q;

  // WRITE SIDE
  logic [WIDTH-1:0]  mem [DEPTH];
  logic [PTR_W-1:0]  wr_index;
  logic [ADDR_W-1:0] wr_addr;
  logic [PTR_W-1:0]  rd_gray_wr;
  logic [PTR_W-1:0]  rd_index_wr;
  logic [PTR_W-1:0]  used_wr;
  logic              wr_take;

  sync_2ff #(.WIDTH(PTR_W)) u_rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_q),
    .q     (rd_gray_wr)
  );

  assign rd_index_wr = to_index(rd_gray_wr);
  assign used_wr     = (wr_index >= rd_index_wr) ? wr_index - rd_index_wr
                                                 : wr_index + PTR_W'(2 * DEPTH) - rd_index_wr;
  assign wr_free     = COUNT_W'(DEPTH) - COUNT_W'(used_wr);
  assign wr_take     = wr_en && (wr_free != '0);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_index  <= '0;
      wr_addr   <= '0;
      wr_gray_q <= '0;
    end else if (wr_take) begin
      wr_index  <= next_index(wr_index);
      wr_addr   <= next_addr(wr_addr);
      wr_gray_q <= to_gray(next_index(wr_index));
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        mem[i] <= '0;
      end
    end else if (wr_take) begin
      mem[wr_addr] <= wr_data;
    end
  end

  // READ SIDE
  logic [PTR_W-1:0]  rd_index;
  logic [ADDR_W-1:0] rd_addr;
  logic [PTR_W-1:0]  wr_gray_rd;

  sync_2ff #(.WIDTH(PTR_W)) u_wr_ptr_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_q),
    .q     (wr_gray_rd)
  );

  assign rd_valid = (rd_gray_q != wr_gray_rd);
  assign rd_data  = mem[rd_addr];

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_index  <= '0;
      rd_addr   <= '0;
      rd_gray_q <= '0;
    end else if (rd_en && rd_valid) begin
      rd_index  <= next_index(rd_index);
      rd_addr   <= next_addr(rd_addr);
      rd_gray_q <= to_gray(next_index(rd_index));
    end
  end

endmodule
