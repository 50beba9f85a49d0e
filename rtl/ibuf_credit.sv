// Per-VL link credit state, credit updates and quota charges.
module ibuf_credit
  import ibuf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // PACKET PIPELINE
  input  logic                          end_valid,
  input  logic [VL_W-1:0]               end_vl,
  input  logic [6:0]                    end_blocks,
  input  logic [6:0]                    end_alloc,
  input  logic                          fc_valid,
  input  logic [VL_W-1:0]               fc_vl,
  input  logic [11:0]                   fc_fctbs,
  input  logic                          link_restart,

  // FREED BLOCKS
  input  logic                          fr_valid,
  input  logic [VL_W-1:0]               fr_vl,

  // CREDIT UPDATES
  output logic                          link_credit_valid,
  output logic [3:0]                    link_credit_vl,
  output logic [11:0]                   link_credit_limit,

  // REGISTER BLOCK
  input  logic [DATA_VLS-1:0][11:0]     quota,
  output logic [DATA_VLS-1:0]           credit_valid,
  output logic [DATA_VLS-1:0][11:0]     abr,
  output logic [DATA_VLS-1:0][11:0]     last_fccl,
  output logic [DATA_VLS-1:0][11:0]     in_use,
  output logic [DATA_VLS-1:0][12:0]     commitment,
  output logic [DATA_VLS-1:0][12:0]     charge,
  output logic [15:0]                   charge_total,
  output logic [11:0]                   quota_charge
);

  localparam int ROOM_W = 14;             // signed, -2048 to 4095

  function automatic logic [11:0] clamp_room(input logic [ROOM_W-1:0] room);
    if (room[ROOM_W-1]) begin
      return 12'd0;
    end else if (room > ROOM_W'(2048)) begin
      return 12'd2048;
    end else begin
      return room[11:0];
    end
  endfunction

  // EVENT STAGE
  // End and flow-control events are registered once before they reach ABR and the
  // room, so both move in the same cycle. Freed blocks skip this stage to keep the
  // credit latency.
  logic [DATA_VLS-1:0][11:0]       quota_seen;
  logic [DATA_VLS-1:0][ROOM_W-1:0] adjust;
  logic [DATA_VLS-1:0][ROOM_W-1:0] adjust_plus;
  logic [DATA_VLS-1:0][6:0]        blocks_add;
  logic [DATA_VLS-1:0][6:0]        alloc_add;
  logic [DATA_VLS-1:0]             load;
  logic [11:0]                     fctbs_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_seen <= '0;
      adjust <= '0;
      adjust_plus <= '0;
      blocks_add <= '0;
      alloc_add <= '0;
      load <= '0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        logic [ROOM_W-1:0] alloc_term;
        logic [ROOM_W-1:0] delta;
        alloc_term = (end_valid && end_vl == VL_W'(v)) ? ROOM_W'(end_alloc) : '0;
        delta = ROOM_W'(quota[v]) - ROOM_W'(quota_seen[v]);
        quota_seen[v] <= quota[v];
        adjust[v] <= delta - alloc_term;
        adjust_plus[v] <= delta - alloc_term + ROOM_W'(1);
        blocks_add[v] <= (end_valid && end_vl == VL_W'(v)) ? end_blocks : 7'd0;
        alloc_add[v] <= (end_valid && end_vl == VL_W'(v)) ? end_alloc : 7'd0;
        load[v] <= fc_valid && fc_vl == VL_W'(v) && !link_restart;
      end
    end
    fctbs_q <= fc_fctbs;
  end

  // ABR, IN USE AND ROOM
  logic [DATA_VLS-1:0][ROOM_W-1:0] room;        // quota less in use
  logic [DATA_VLS-1:0][11:0]       room_now;    // clamp of room
  logic [DATA_VLS-1:0][11:0]       room_freed;  // clamp of room plus one
  logic [DATA_VLS-1:0]             valid;
  logic [DATA_VLS-1:0]             valid_seen;  // valid one cycle ago, when FCCL has the new ABR
  logic [DATA_VLS-1:0]             freed;

  always_comb begin
    for (int v = 0; v < DATA_VLS; v++) begin
      freed[v] = fr_valid && fr_vl == VL_W'(v);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= '0;
      room_now <= '0;
      room_freed <= '0;
      in_use <= '0;
      abr <= '0;
      valid <= '0;
      valid_seen <= '0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        logic [ROOM_W-1:0] next_room;
        logic [ROOM_W-1:0] next_room_plus;
        next_room = room[v] + adjust[v] + ROOM_W'(freed[v]);
        next_room_plus = room[v] + adjust_plus[v] + ROOM_W'(freed[v]);
        room[v] <= next_room;
        room_now[v] <= clamp_room(next_room);
        room_freed[v] <= clamp_room(next_room_plus);
        in_use[v] <= in_use[v] + 12'(alloc_add[v]) - 12'(freed[v]);
        if (link_restart) begin
          abr[v] <= '0;
          valid[v] <= 1'b0;
        end else if (load[v]) begin
          abr[v] <= fctbs_q;
          valid[v] <= 1'b1;
        end else begin
          abr[v] <= abr[v] + 12'(blocks_add[v]);
        end
        valid_seen[v] <= valid[v] && !link_restart;
      end
    end
  end

  // FCCL
  logic [DATA_VLS-1:0][11:0] fccl;

  always_ff @(posedge clk) begin
    for (int v = 0; v < DATA_VLS; v++) begin
      fccl[v] <= abr[v] + (freed[v] ? room_freed[v] : room_now[v]);
    end
  end

  // PENDING UPDATES
  logic [DATA_VLS-1:0]       pending;
  logic [DATA_VLS-1:0][11:0] fccl_held;
  logic [DATA_VLS-1:0]       sent;
  logic [DATA_VLS-1:0]       send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        logic [11:0] ahead;
        ahead = fccl[v] - last_fccl[v];
        pending[v] <= valid[v] && valid_seen[v] && !link_restart && !send[v]
                      && (!sent[v] || (ahead != 12'd0 && !ahead[11]));
      end
    end
    fccl_held <= fccl;
  end

  // UPDATE ROTATION
  logic [VL_W-1:0] turn;                  // VL after the last one sent
  logic            send_any;
  logic [VL_W-1:0] send_vl;

  always_comb begin
    send = '0;
    send_any = 1'b0;
    send_vl = '0;
    for (int k = 0; k < DATA_VLS; k++) begin
      logic [VL_W:0] index;
      index = (VL_W+1)'(turn) + (VL_W+1)'(k);
      if (index >= (VL_W+1)'(DATA_VLS)) begin
        index = index - (VL_W+1)'(DATA_VLS);
      end
      if (!send_any && pending[index[VL_W-1:0]]) begin
        send_any = 1'b1;
        send_vl = index[VL_W-1:0];
      end
    end
    if (send_any) begin
      send[send_vl] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
      sent <= '0;
      last_fccl <= '0;
      link_credit_valid <= 1'b0;
      link_credit_vl <= '0;
      link_credit_limit <= '0;
    end else begin
      link_credit_valid <= send_any && !link_restart;
      if (send_any) begin
        link_credit_vl <= 4'(send_vl);
        link_credit_limit <= fccl_held[send_vl];
        turn <= (send_vl == VL_W'(DATA_VLS - 1)) ? '0 : send_vl + VL_W'(1);
      end
      for (int v = 0; v < DATA_VLS; v++) begin
        if (link_restart) begin
          sent[v] <= 1'b0;
          last_fccl[v] <= '0;
        end else if (send[v]) begin
          sent[v] <= 1'b1;
          last_fccl[v] <= fccl_held[v];
        end
      end
    end
  end

  assign credit_valid = valid;

  // CHARGES
  // A VL that is invalid, or has not sent an update yet, has promised nothing beyond
  // its blocks in use, so its commitment is in use alone.
  logic [DATA_VLS-1:0][11:0] promised;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promised <= '0;
      commitment <= '0;
      charge <= '0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        promised[v] <= (valid[v] && sent[v]) ? last_fccl[v] - abr[v] : 12'd0;
        commitment[v] <= 13'(in_use[v]) + 13'(promised[v]);
        charge[v] <= (13'(quota[v]) > commitment[v]) ? 13'(quota[v]) : commitment[v];
      end
    end
  end

  // CHARGE SUM
  logic [3:0][13:0] pair_sum;
  logic [1:0][14:0] quad_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_sum <= '0;
      quad_sum <= '0;
      charge_total <= '0;
      quota_charge <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_sum[p] <= ((2*p) < DATA_VLS ? 14'(charge[(2*p) % DATA_VLS]) : 14'd0)
                       + ((2*p+1) < DATA_VLS ? 14'(charge[(2*p+1) % DATA_VLS]) : 14'd0);
      end
      quad_sum[0] <= 15'(pair_sum[0]) + 15'(pair_sum[1]);
      quad_sum[1] <= 15'(pair_sum[2]) + 15'(pair_sum[3]);
      charge_total <= 16'(quad_sum[0]) + 16'(quad_sum[1]);
      quota_charge <= (charge_total > 16'h0FFF) ? 12'hFFF : charge_total[11:0];
    end
  end

endmodule
