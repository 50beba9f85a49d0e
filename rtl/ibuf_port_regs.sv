// Port register page: arbitration tables, quotas, credit status and counters.
module ibuf_port_regs
  import ibuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // REGISTER BUS
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [9:0]                    reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   reg_wdata,      // no field above bit 15
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0]                   reg_budget,
  output logic                          reg_ack,
  output logic                          reg_err,
  output logic [31:0]                   reg_rdata,

  // PACKET COUNTERS
  input  logic [7:0]                    count_inc,

  // CONTROL
  output logic [1:0][63:0][3:0]         table_vl,       // 0 high, 1 low
  output logic [1:0][63:0][7:0]         table_weight,
  output logic [1:0][63:0][DATA_VLS-1:0] table_hot,     // VL one-hot, zero if never served
  output logic [7:0]                    high_limit,
  output logic [DATA_VLS-1:0][11:0]     quota,

  // CREDIT STATUS
  input  logic [DATA_VLS-1:0]           credit_valid,
  input  logic [DATA_VLS-1:0][11:0]     abr,
  input  logic [DATA_VLS-1:0][11:0]     last_fccl,
  input  logic [DATA_VLS-1:0][11:0]     in_use,
  input  logic [DATA_VLS-1:0][12:0]     commitment,
  input  logic [DATA_VLS-1:0][12:0]     charge,
  input  logic [15:0]                   charge_total
);

  // ADDRESS GROUPS
  localparam logic [3:0] GROUP_TABLE = 4'd0;
  localparam logic [3:0] GROUP_QUOTA = 4'd1;
  localparam logic [3:0] GROUP_LIMIT = 4'd2;
  localparam logic [3:0] GROUP_CREDIT = 4'd3;
  localparam logic [3:0] GROUP_IN_USE = 4'd4;
  localparam logic [3:0] GROUP_COUNTER = 4'd5;
  localparam logic [3:0] GROUP_NONE = 4'd15;

  // COUNTERS
  // Reset is part of the gate enable, so the counters clear with their clock off.
  // Each byte steps when the bytes below it are all ones, so no carry ripples
  // across the whole word. Whether a byte is all ones is kept in a flag of its own,
  // set when the byte steps from 0xFE, to keep the wide compares off the path.
  logic [7:0][31:0] counter;

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] counter_q;
    logic [2:0]  full;       // byte all ones
    logic [3:0]  step;

    assign step[0] = 1'b1;
    assign step[1] = full[0];
    assign step[2] = full[0] & full[1];
    assign step[3] = full[0] & full[1] & full[2];

    ibuf_clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || count_inc[i]),
      .test_enable(test_enable),
      .gclk       (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter_q <= '0;
        full <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (step[b]) begin
            counter_q[8*b +: 8] <= counter_q[8*b +: 8] + 8'd1;
          end
        end
        for (int b = 0; b < 3; b++) begin
          if (step[b]) begin
            full[b] <= counter_q[8*b +: 8] == 8'hFE;
          end
        end
      end
    end

    assign counter[i] = counter_q;

    for (genvar b = 0; b < 3; b++) begin : g_check
      assert property (@(posedge clk) disable iff (!rst_n) full[b] == (counter_q[8*b +: 8] == 8'hFF));
    end
  end

  // STAGE 1: DECODE
  logic        valid1;
  logic        write1;
  logic [6:0]  addr1;
  logic [15:0] wdata1;
  logic [11:0] budget1;
  logic [3:0]  group1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= reg_valid;
    end
    write1 <= reg_write;
    addr1 <= reg_addr[6:0];
    wdata1 <= reg_wdata[15:0];
    budget1 <= reg_budget;
    if (reg_addr[9:7] == 3'd0) begin
      group1 <= GROUP_TABLE;
    end else if (reg_addr[9:3] == 7'd16 && 4'(reg_addr[2:0]) < 4'(DATA_VLS)) begin
      group1 <= GROUP_QUOTA;
    end else if (reg_addr == 10'd144) begin
      group1 <= GROUP_LIMIT;
    end else if (reg_addr[9:3] == 7'd20 && 4'(reg_addr[2:0]) < 4'(DATA_VLS)) begin
      group1 <= GROUP_CREDIT;
    end else if (reg_addr[9:3] == 7'd22 && 4'(reg_addr[2:0]) < 4'(DATA_VLS)) begin
      group1 <= GROUP_IN_USE;
    end else if (reg_addr[9:3] == 7'd24) begin
      group1 <= GROUP_COUNTER;
    end else begin
      group1 <= GROUP_NONE;
    end
  end

  // STAGE 2: FIRST READ SELECT, QUOTA CHECK OPERANDS
  logic        valid2;
  logic        write2;
  logic [6:0]  addr2;
  logic [15:0] wdata2;
  logic [11:0] budget2;
  logic [3:0]  group2;
  logic [31:0] table_word2;
  logic [31:0] vl_word2;
  logic [12:0] commitment2;
  logic [15:0] total2;
  logic [12:0] own2;                      // the VL's own charge
  logic [11:0] quota2;

  always_ff @(posedge clk) begin
    logic [2:0] vl;
    logic [3:0] entry_vl;
    logic [7:0] entry_weight;
    vl = addr1[2:0];
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
    write2 <= write1;
    addr2 <= addr1;
    wdata2 <= wdata1;
    budget2 <= budget1;
    group2 <= group1;
    entry_vl = table_vl[addr1[6]][addr1[5:0]];
    entry_weight = table_weight[addr1[6]][addr1[5:0]];
    table_word2 <= {16'd0, entry_weight, 4'd0, entry_vl};
    case (group1)
      GROUP_QUOTA: vl_word2 <= {20'd0, quota[vl]};
      GROUP_CREDIT: vl_word2 <= {credit_valid[vl], 3'd0, abr[vl], 4'd0, last_fccl[vl]};
      GROUP_IN_USE: vl_word2 <= {20'd0, in_use[vl]};
      default: vl_word2 <= counter[vl];
    endcase
    commitment2 <= commitment[vl];
    total2 <= charge_total;
    own2 <= charge[vl];
    quota2 <= quota[vl];
  end

  // STAGE 3: READ DATA, NEW CHARGE
  logic        valid3;
  logic        write3;
  logic [6:0]  addr3;
  logic [15:0] wdata3;
  logic [3:0]  group3;
  logic [31:0] rdata3;
  logic [15:0] total3;
  logic [16:0] allowed3;                  // budget plus the VL's own charge
  logic [12:0] new_charge3;
  logic        lower3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
    write3 <= write2;
    addr3 <= addr2;
    wdata3 <= wdata2;
    group3 <= group2;
    case (group2)
      GROUP_TABLE: rdata3 <= table_word2;
      GROUP_LIMIT: rdata3 <= {24'd0, high_limit};
      GROUP_NONE: rdata3 <= 32'd0;
      default: rdata3 <= vl_word2;
    endcase
    total3 <= total2;
    allowed3 <= 17'(budget2) + 17'(own2);
    new_charge3 <= (13'(wdata2[11:0]) > commitment2) ? 13'(wdata2[11:0]) : commitment2;
    lower3 <= wdata2[11:0] <= quota2;
  end

  // STAGE 4: QUOTA SPARE
  // The budget less the other charges is formed here, so the last stage has a
  // compare alone.
  logic        valid4;
  logic        write4;
  logic [6:0]  addr4;
  logic [15:0] wdata4;
  logic [3:0]  group4;
  logic [31:0] rdata4;
  logic [17:0] spare4;                    // signed
  logic [9:0]  spare_low;
  logic [8:0]  spare_high;

  // The subtraction is split in two halves, with the upper half formed for both
  // borrows, because a ripple adder of 18 bits does not fit the cycle once placed.
  always_comb begin
    logic [17:0] minus_total;
    logic [8:0]  high;
    logic [8:0]  high_carry;
    minus_total = ~18'(total3);
    spare_low = {1'b0, allowed3[8:0]} + {1'b0, minus_total[8:0]} + 10'd1;
    high = 9'(allowed3[16:9]) + minus_total[17:9];
    high_carry = 9'(allowed3[16:9]) + minus_total[17:9] + 9'd1;
    spare_high = ({9{spare_low[9]}} & high_carry) | ({9{!spare_low[9]}} & high);
  end
  logic [12:0] new_charge4;
  logic        lower4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
    write4 <= write3;
    addr4 <= addr3;
    wdata4 <= wdata3;
    group4 <= group3;
    rdata4 <= rdata3;
    spare4 <= {spare_high, spare_low[8:0]};
    new_charge4 <= new_charge3;
    lower4 <= lower3;
  end

  // STAGE 5: WRITE AND ACKNOWLEDGE
  logic refused;

  assign refused = group4 == GROUP_QUOTA && !lower4 && $signed(18'(new_charge4)) > $signed(spare4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_err <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= valid4;
      reg_err <= valid4 && (group4 == GROUP_NONE || (write4 && refused));
      reg_rdata <= (valid4 && !write4) ? rdata4 : 32'd0;
    end
  end

  // TABLE ENTRIES
  logic table_write;

  assign table_write = valid4 && write4 && group4 == GROUP_TABLE;

  for (genvar t = 0; t < 2; t++) begin : g_table
    for (genvar j = 0; j < 64; j++) begin : g_entry
      logic       entry_clk;
      logic [3:0] vl_q;
      logic [7:0] weight_q;
      logic [DATA_VLS-1:0] hot_q;

      ibuf_clock_gate u_gate (
        .clk        (clk),
        .enable     (!rst_n || (table_write && addr4 == 7'(t * 64 + j))),
        .test_enable(test_enable),
        .gclk       (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          vl_q <= (t == 1 && j < DATA_VLS) ? 4'(j) : 4'd0;
          weight_q <= (t == 1 && j < DATA_VLS) ? 8'd64 : 8'd0;
          hot_q <= (t == 1 && j < DATA_VLS) ? DATA_VLS'(1) << j : '0;
        end else begin
          vl_q <= wdata4[3:0];
          weight_q <= wdata4[15:8];
          hot_q <= (wdata4[15:8] != 8'd0 && wdata4[3:0] < 4'(DATA_VLS)) ? DATA_VLS'(1) << wdata4[3:0] : '0;
        end
      end

      assign table_vl[t][j] = vl_q;
      assign table_weight[t][j] = weight_q;
      assign table_hot[t][j] = hot_q;
    end
  end

  // LIMIT AND QUOTAS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_limit <= 8'd0;
      quota <= {DATA_VLS{12'(QUOTA_DEFAULT)}};
    end else if (valid4 && write4) begin
      if (group4 == GROUP_LIMIT) begin
        high_limit <= wdata4[7:0];
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        if (group4 == GROUP_QUOTA && !refused && addr4[2:0] == 3'(v)) begin
          quota[v] <= wdata4[11:0];
        end
      end
    end
  end

endmodule
