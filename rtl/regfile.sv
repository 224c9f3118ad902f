// Register file behind the SPI port, with status counters and table access.
module regfile
  import lamoni_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,        // core reset

  // SPI SLAVE RESET FLAG
  input  logic                          spi_cs_n,     // from the pad, asynchronous
  output logic                          spi_hold,

  // REQUEST FROM SPI_PORT (HELD IN THE SPI DOMAIN)
  input  logic [1:0]                    req_count,    // Gray count of requests
  input  logic                          req_write,
  input  logic [14:0]                   req_addr,
  input  logic [31:0]                   req_wdata,
  output logic [1:0]                    ack_count,    // Gray count answered
  output logic [31:0]                   ack_rdata,

  // CONFIGURATION
  output logic [NPORTS-1:0]             link_enable,
  output logic [NPORTS-1:0]             terminal,
  output logic [NPORTS-1:0]             random_en,
  output logic                          hdr_two_byte,
  output logic [15:0]                   random_lo,
  output logic [15:0]                   random_hi,
  output logic                          cfg_changed,

  // TABLE ACCESS
  output logic [NENGINES-1:0]           tbl_req,
  output logic                          tbl_we,
  output logic [5:0]                    tbl_addr,
  output logic [ENTRY_W-1:0]            tbl_wdata,
  input  logic [NENGINES-1:0]           tbl_ack,
  input  logic [NENGINES-1:0][ENTRY_W-1:0] tbl_rdata,

  // STATUS EVENTS
  input  logic [NPORTS-1:0]             link_up,
  input  logic [NPORTS-1:0]             ev_link_error,
  input  logic [NPORTS-1:0]             ev_drop,
  input  logic [NPORTS-1:0]             discard_event,

  // BIST
  output logic                          bist_start,
  input  logic                          bist_busy,
  input  logic                          bist_done,
  input  logic [9:0]                    bist_fail
);

  // ADDRESSES
  localparam logic [14:0] ADDR_ID           = 15'h000;
  localparam logic [14:0] ADDR_LINK_ENABLE  = 15'h001;
  localparam logic [14:0] ADDR_TERMINAL     = 15'h002;
  localparam logic [14:0] ADDR_RANDOM       = 15'h003;
  localparam logic [14:0] ADDR_CONFIG       = 15'h004;
  localparam logic [14:0] ADDR_RANDOM_RANGE = 15'h005;
  localparam logic [14:0] ADDR_CHIP_ID      = 15'h006;
  localparam logic [14:0] ADDR_LINK_STATUS  = 15'h008;
  localparam logic [14:0] ADDR_BIST         = 15'h009;
  localparam logic [14:0] ADDR_ERRORS       = 15'h00A;
  localparam logic [14:0] ADDR_DROPS        = 15'h00B;
  localparam logic [14:0] ADDR_DISCARDS     = 15'h00C;
  localparam logic [31:0] ID_VALUE          = 32'h4C505253;

  // SPI HOLD
  // spi_hold is set with the core reset and cleared only while spi_cs_n is
  // high, so the SPI slave always leaves reset at the fall of spi_cs_n.
  logic cs_high;

  sync_2ff #(.WIDTH(1)) u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_hold <= 1'b1;
    end
    else if (cs_high) begin
      spi_hold <= 1'b0;
    end
  end

  // REQUEST CROSSING
  // The held request belongs to the latest count. Should the SPI slave
  // issue two requests while one waits here, the first of them is lost.
  logic [1:0] req_sync;

  sync_2ff #(.WIDTH(2)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_count),
    .q     (req_sync)
  );

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    IDLE,
    EXEC,
    TABLE
  } state_t;

  state_t      state;
  logic [1:0]  seen;
  logic        cmd_write;
  logic [14:0] cmd_addr;
  logic [31:0] cmd_wdata;

  logic                cmd_table;
  logic [NENGINES-1:0] cmd_engine;
  logic                table_ack;
  logic [ENTRY_W-1:0]  table_rdata;

  assign cmd_table     = (cmd_addr[14:7] == 8'h02);
  assign cmd_engine[0] = cmd_table & ~cmd_addr[6];
  assign cmd_engine[1] = cmd_table & cmd_addr[6];
  assign table_ack     = |(tbl_ack & tbl_req);
  assign table_rdata   = tbl_ack[1] ? tbl_rdata[1] : tbl_rdata[0];

  logic [31:0] read_value;
  logic        reg_write;

  assign reg_write = (state == EXEC) & cmd_write & ~cmd_table;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      seen       <= '0;
      cmd_write  <= 1'b0;
      cmd_addr   <= '0;
      cmd_wdata  <= '0;
      tbl_req    <= '0;
      ack_count  <= '0;
      ack_rdata  <= '0;
    end
    else begin
      case (state)
        IDLE: begin
          if (req_sync != seen) begin
            seen      <= req_sync;
            cmd_write <= req_write;
            cmd_addr  <= req_addr;
            cmd_wdata <= req_wdata;
            state     <= EXEC;
          end
        end
        EXEC: begin
          // While BIST owns the SRAMs a table read returns 0 and a table
          // write is dropped, both at once.
          if (cmd_table && bist_busy) begin
            if (!cmd_write) begin
              ack_rdata <= '0;
            end
            ack_count  <= seen;
            state      <= IDLE;
          end
          else if (cmd_table) begin
            tbl_req <= cmd_engine;
            state   <= TABLE;
          end
          else begin
            if (!cmd_write) begin
              ack_rdata <= read_value;
            end
            ack_count  <= seen;
            state      <= IDLE;
          end
        end
        TABLE: begin
          if (table_ack) begin
            tbl_req <= '0;
            if (!cmd_write) begin
              ack_rdata <= {{(32 - ENTRY_W){1'b0}}, table_rdata};
            end
            ack_count  <= seen;
            state      <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign tbl_we    = cmd_write;
  assign tbl_addr  = cmd_addr[5:0];
  assign tbl_wdata = cmd_wdata[ENTRY_W-1:0];

  // CONFIGURATION REGISTERS
  logic bist_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable  <= '0;
      terminal     <= '0;
      random_en    <= '0;
      hdr_two_byte <= 1'b0;
      random_lo    <= '0;
      random_hi    <= '0;
      cfg_changed  <= 1'b0;
      bist_start   <= 1'b0;
      bist_refused <= 1'b0;
    end
    else begin
      cfg_changed <= 1'b0;
      bist_start  <= 1'b0;
      if (reg_write) begin
        case (cmd_addr)
          ADDR_LINK_ENABLE: begin
            if (!bist_busy) begin
              link_enable <= cmd_wdata;
              cfg_changed <= 1'b1;
            end
          end
          ADDR_TERMINAL: begin
            terminal <= cmd_wdata;
          end
          ADDR_RANDOM: begin
            random_en   <= cmd_wdata;
            cfg_changed <= 1'b1;
          end
          ADDR_CONFIG: begin
            if (link_enable == '0) begin
              hdr_two_byte <= cmd_wdata[0];
            end
          end
          ADDR_RANDOM_RANGE: begin
            random_lo   <= cmd_wdata[15:0];
            random_hi   <= cmd_wdata[31:16];
            cfg_changed <= 1'b1;
          end
          ADDR_BIST: begin
            // A start while a run is in progress is ignored.
            if (cmd_wdata[0] && !bist_busy) begin
              if (link_enable == '0) begin
                bist_start   <= 1'b1;
                bist_refused <= 1'b0;
              end
              else begin
                bist_refused <= 1'b1;
              end
            end
          end
          default: begin
          end
        endcase
      end
      if ((state == TABLE) && table_ack && cmd_write) begin
        cfg_changed <= 1'b1;
      end
    end
  end

  // COUNTERS
  // Every cycle that an event line is high is one event. Each source clears its event register at
  // the next edge, since its clock gate stays open while the register is set, and sends a second
  // event of one cycle in the cycle after.
  logic [15:0] errors;
  logic [15:0] drops;
  logic [15:0] discards;

  event_counter u_errors (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (ev_link_error),
    .clear      (reg_write && (cmd_addr == ADDR_ERRORS)),
    .count      (errors)
  );

  event_counter u_drops (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (ev_drop),
    .clear      (reg_write && (cmd_addr == ADDR_DROPS)),
    .count      (drops)
  );

  event_counter u_discards (
    .clk        (clk),
    .rst_n      (rst_n),
    .events     (discard_event),
    .clear      (reg_write && (cmd_addr == ADDR_DISCARDS)),
    .count      (discards)
  );

  // PORT STATUS
  // Every bit is sticky and cleared by writing 1. Link up is set from the
  // level, so it reads 1 again at once while the link stays up.
  logic [NPORTS-1:0][3:0] port_status;
  logic                   status_write;

  assign status_write = reg_write & (cmd_addr[14:5] == 10'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_status <= '0;
    end
    else begin
      for (int k = 0; k < NPORTS; k++) begin
        logic [3:0] clear;
        logic [3:0] set;
        clear = (status_write && (cmd_addr[4:0] == PORT_W'(k))) ? cmd_wdata[3:0] : 4'd0;
        set   = {discard_event[k], ev_drop[k], ev_link_error[k], link_up[k]};
        port_status[k] <= (port_status[k] & ~clear) | set;
      end
    end
  end

  // METAL REVISION
  logic [3:0] metal_bits;

  metal_revision #(.REVISION(METAL_REVISION)) u_metal_revision (
    .revision (metal_bits)
  );

  // READ MULTIPLEXER
  logic bist_pass;

  assign bist_pass = bist_done & (bist_fail == 10'd0);

  always_comb begin
    read_value = '0;
    case (cmd_addr)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_LINK_ENABLE:  read_value = link_enable;
      ADDR_TERMINAL:     read_value = terminal;
      ADDR_RANDOM:       read_value = random_en;
      ADDR_CONFIG:       read_value = {31'd0, hdr_two_byte};
      ADDR_RANDOM_RANGE: read_value = {random_hi, random_lo};
      ADDR_CHIP_ID:      read_value = {PART_NUMBER, BASE_REVISION, 4'd0, metal_bits};
      ADDR_LINK_STATUS:  read_value = link_up;
      ADDR_BIST:         read_value = {18'd0, bist_fail, bist_refused, bist_pass, bist_done, bist_busy};
      ADDR_ERRORS:       read_value = {16'd0, errors};
      ADDR_DROPS:        read_value = {16'd0, drops};
      ADDR_DISCARDS:     read_value = {16'd0, discards};
      default: begin
        if (cmd_addr[14:5] == 10'd1) begin
          read_value = {28'd0, port_status[cmd_addr[4:0]]};
        end
      end
    endcase
  end

endmodule
