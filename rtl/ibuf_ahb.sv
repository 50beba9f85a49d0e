// AHB-Lite slave with a request and acknowledge crossing into the core domain and the top registers.
module ibuf_ahb
  import ibuf_pkg::*;
(
  // AHB-LITE ON HCLK
  input  logic                     hclk,
  input  logic                     hresetn,
  input  logic                     ahb_sel,
  input  logic [15:0]              ahb_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]               ahb_trans,      // BUSY is treated as IDLE
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     ahb_write,
  input  logic [2:0]               ahb_size,
  input  logic [31:0]              ahb_wdata,
  input  logic                     ahb_ready,
  output logic                     ahb_readyout,
  output logic [31:0]              ahb_rdata,
  output logic                     ahb_resp,

  // CORE DOMAIN
  input  logic                     clk,
  input  logic                     rst_n,          // synchronized core reset
  output logic [PORTS-1:0]         reg_valid,      // one-hot port
  output logic                     reg_write,
  output logic [9:0]               reg_addr,
  output logic [31:0]              reg_wdata,
  input  logic                     reg_ack,
  input  logic                     reg_err,
  input  logic [31:0]              reg_rdata,
  input  logic [PORTS-1:0][11:0]   quota_charge,
  output logic [PORTS-1:0][11:0]   reg_budget,
  input  logic [11:0]              free_blocks
);

  // RESET REGISTER
  // The core reset is registered again here, so the long net to the slave has one load
  // and a whole cycle. With the top's stage before it, this side leaves reset on the
  // same edge as the partitions' core logic.
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  localparam logic [31:0] ID = 32'h1BF0_0100;
  localparam logic [31:0] CONFIG = {16'(BLOCKS / 16), 8'(BANKS), 4'd0, 4'(DATA_VLS)};

  // CROSSINGS
  // The request fields are held while request is high, and the core answer is held while
  // acknowledge is high, so only the two handshake levels and the core reset need synchronizers.
  logic        request;
  logic [13:0] request_addr;    // byte address 15:2
  logic        request_write;
  logic [31:0] request_wdata;
  logic        core_busy;
  logic        core_ack;
  logic        core_err;
  logic [31:0] core_rdata;
  logic        core_request;
  logic        host_busy;
  logic        host_ack;
  logic        host_core_ready;

  ibuf_sync2 #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (core_request)
  );

  // Busy and acknowledge change one at a time, except when both fall at the end, and a mixed value
  // seen then only adds a wait state.
  ibuf_sync2 #(.WIDTH(3)) u_answer_sync (
    .clk(hclk),
    .d  ({core_busy, core_ack, rst_n_q}),
    .q  ({host_busy, host_ack, host_core_ready})
  );

  // ADDRESS PHASE DECODE
  logic       accept;
  logic [3:0] page;
  logic       refuse;

  assign accept = ahb_sel && ahb_trans[1] && ahb_ready;
  assign page = ahb_addr[15:12];

  // Every top register is read-only. A write to one completes at once with OKAY and never
  // reaches the core side.
  logic top_write;

  assign top_write = page == 4'd0 && ahb_write;

  always_comb begin
    refuse = 1'b0;
    if (ahb_size != 3'd2 || ahb_addr[1:0] != 2'd0) begin
      refuse = 1'b1;
    end
    if (page > 4'(PORTS)) begin
      refuse = 1'b1;
    end
    if (page == 4'd0 && ahb_addr[11:4] != 8'd0) begin
      refuse = 1'b1;
    end
    if (!host_core_ready) begin
      refuse = 1'b1;
    end
  end

  // HCLK STATE MACHINE
  typedef enum logic [2:0] {
    HOST_IDLE,
    HOST_START,
    HOST_WAIT,
    HOST_ERROR,
    HOST_ERROR_LAST
  } host_state_t;

  host_state_t host_state;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      host_state <= HOST_IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      ahb_rdata <= '0;
      request <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE, HOST_ERROR_LAST: begin
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b0;
          host_state <= HOST_IDLE;
          if (accept && refuse) begin
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b1;
            host_state <= HOST_ERROR;
          end else if (accept && !top_write) begin
            ahb_readyout <= 1'b0;
            host_state <= HOST_START;
          end
        end

        // Wait until the core side has closed the previous handshake, which after hresetn can
        // still be open.
        HOST_START: begin
          if (!host_core_ready) begin
            ahb_resp <= 1'b1;
            host_state <= HOST_ERROR;
          end else if (!host_busy && !host_ack) begin
            request <= 1'b1;
            host_state <= HOST_WAIT;
          end
        end

        HOST_WAIT: begin
          if (!host_core_ready) begin
            request <= 1'b0;
            ahb_resp <= 1'b1;
            host_state <= HOST_ERROR;
          end else if (host_ack) begin
            request <= 1'b0;
            ahb_rdata <= core_rdata;
            if (core_err) begin
              ahb_resp <= 1'b1;
              host_state <= HOST_ERROR;
            end else begin
              ahb_readyout <= 1'b1;
              host_state <= HOST_IDLE;
            end
          end
        end

        HOST_ERROR: begin
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b1;
          host_state <= HOST_ERROR_LAST;
        end

        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  // REQUEST FIELDS
  always_ff @(posedge hclk) begin
    if (host_state == HOST_IDLE || host_state == HOST_ERROR_LAST) begin
      request_addr <= ahb_addr[15:2];
      request_write <= ahb_write;
    end
    if (host_state == HOST_START) begin
      request_wdata <= ahb_wdata;
    end
  end

  // CORE STATE MACHINE
  // After core reset a request still high from before is ignored until it has been seen low.
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUS,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        armed;
  logic [4:0]  settle;
  logic [3:0]  request_page;
  logic [31:0] top_rdata;
  logic        take;

  assign request_page = request_addr[13:10];
  assign take = rst_n_q && core_state == CORE_IDLE && armed && core_request && settle == 5'd0;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      core_state <= CORE_IDLE;
      armed <= 1'b0;
      settle <= '0;
      core_busy <= 1'b0;
      core_ack <= 1'b0;
      reg_valid <= '0;
    end else begin
      reg_valid <= '0;
      if (!core_request) begin
        armed <= 1'b1;
      end
      if (settle != 5'd0) begin
        settle <= settle - 5'd1;
      end
      case (core_state)
        CORE_IDLE: begin
          if (take) begin
            core_busy <= 1'b1;
            if (request_page == 4'd0) begin
              core_ack <= 1'b1;
              core_state <= CORE_DONE;
            end else begin
              for (int p = 0; p < PORTS; p++) begin
                reg_valid[p] <= (32'(request_page) == p + 1);
              end
              core_state <= CORE_BUS;
            end
          end
        end

        // Quota charges take some cycles to reach every budget, so the next access waits for
        // settle to run out before it is taken.
        CORE_BUS: begin
          if (reg_ack) begin
            core_ack <= 1'b1;
            settle <= '1;
            core_state <= CORE_DONE;
          end
        end

        CORE_DONE: begin
          if (!core_request) begin
            core_busy <= 1'b0;
            core_ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  // CORE ANSWER AND BUS FIELDS
  logic [11:0] quota_total;

  always_comb begin
    case (request_addr[1:0])
      2'd0: top_rdata = ID;
      2'd1: top_rdata = CONFIG;
      2'd2: top_rdata = {20'd0, free_blocks};
      default: top_rdata = {20'd0, quota_total};
    endcase
  end

  // The answer changes only when a request is taken or answered, never in reset. The hclk
  // side can take an acknowledge that it sampled before a core reset, and must then find
  // the answer to its own request there.
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE) begin
      reg_write <= request_write;
      reg_addr <= request_addr[9:0];
      reg_wdata <= request_wdata;
    end
    if (take) begin
      core_err <= 1'b0;
      core_rdata <= top_rdata;
    end
    if (rst_n_q && core_state == CORE_BUS && reg_ack) begin
      core_err <= reg_err;
      core_rdata <= reg_rdata;
    end
  end

  // QUOTA BUDGETS
  // Budget of port p is QUOTA_LIMIT + charge p - total, clamped at zero, over four stages.
  // The charges come a long way from the register bus, so the first stage only registers
  // them, and the total is one four-input add.
  logic [PORTS-1:0][11:0] charge_in;
  logic [13:0]            total;

  always_ff @(posedge clk) begin
    charge_in <= quota_charge;
    total <= 14'(charge_in[0]) + 14'(charge_in[1]) + 14'(charge_in[2]) + 14'(charge_in[3]);
    quota_total <= total[13:12] != 2'd0 ? 12'hFFF : total[11:0];
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_budget
    logic [13:0] own;
    // A difference that is not negative is at most QUOTA_LIMIT, so bits 13:12 are never needed.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [14:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      own <= 14'(QUOTA_LIMIT) + 14'(charge_in[p]);
      difference <= 15'(own) - 15'(total);
      reg_budget[p] <= difference[14] ? 12'd0 : difference[11:0];
    end
  end

endmodule
