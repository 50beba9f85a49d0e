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
  output logic [DATA_VLS-1:0][12:0]     charge,         // in step with charge_total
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

  // SPLIT SUMS
  // Wide sums are split in groups of four bits, each formed for both carries, and
  // the carries only select. Synthesis otherwise builds ripple adders that miss
  // the cycle once placed.
  function automatic logic [15:0] split_sum(
    input logic [15:0] a,
    input logic [15:0] b,
    input logic        carry_in
  );
    logic [15:0] sum;
    logic        carry;
    logic [4:0]  plain;
    logic [4:0]  carried;
    carry = carry_in;
    for (int g = 0; g < 4; g++) begin
      plain = {1'b0, a[4*g +: 4]} + {1'b0, b[4*g +: 4]};
      carried = {1'b0, a[4*g +: 4]} + {1'b0, b[4*g +: 4]} + 5'd1;
      sum[4*g +: 4] = ({4{carry}} & carried[3:0]) | ({4{!carry}} & plain[3:0]);
      carry = (carry & carried[4]) | (!carry & plain[4]);
    end
    return sum;
  endfunction

  function automatic logic [ROOM_W-1:0] room_sum(
    input logic [ROOM_W-1:0] a,
    input logic [ROOM_W-1:0] b,
    input logic              carry
  );
    return ROOM_W'(split_sum(16'(a), 16'(b), carry));
  endfunction

  function automatic logic [15:0] charge_sum(input logic [15:0] a, input logic [15:0] b);
    return split_sum(a, b, 1'b0);
  endfunction

  // EVENT STAGE
  // End and flow-control events are registered once before they reach ABR and the
  // room, so both move in the same cycle. Freed blocks skip this stage to keep the
  // credit latency. A quota change reaches the room a cycle after the event stage
  // sees it, which keeps the allocation to a two-input sum.
  logic [DATA_VLS-1:0][11:0]       quota_seen;
  logic [DATA_VLS-1:0][ROOM_W-1:0] quota_step;
  logic [DATA_VLS-1:0][ROOM_W-1:0] adjust;
  logic [DATA_VLS-1:0][ROOM_W-1:0] adjust_plus;
  logic [DATA_VLS-1:0][6:0]        blocks_add;
  logic [DATA_VLS-1:0][6:0]        alloc_add;
  logic [DATA_VLS-1:0]             load;
  logic [11:0]                     fctbs_q;

  // The differences are sums of the complement, so they take the split adder. The
  // end VL selects the operand, and one less allocation gives the sum plus one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota_seen <= '0;
      quota_step <= '0;
      adjust <= '0;
      adjust_plus <= '0;
      blocks_add <= '0;
      alloc_add <= '0;
      load <= '0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        logic ended;
        ended = end_valid && end_vl == VL_W'(v);
        quota_seen[v] <= quota[v];
        quota_step[v] <= room_sum(ROOM_W'(quota[v]), ~ROOM_W'(quota_seen[v]), 1'b1);
        adjust[v] <= room_sum(quota_step[v], ended ? ~ROOM_W'(end_alloc) : '1, 1'b1);
        adjust_plus[v] <= room_sum(quota_step[v], ended ? ~(ROOM_W'(end_alloc) - ROOM_W'(1)) : '0, 1'b1);
        blocks_add[v] <= ended ? end_blocks : 7'd0;
        alloc_add[v] <= ended ? end_alloc : 7'd0;
        load[v] <= fc_valid && fc_vl == VL_W'(v) && !link_restart;
      end
    end
    fctbs_q <= fc_fctbs;
  end

  // ABR, IN USE AND ROOM
  // A freed block arrives late from the partition edge, so every sum is prepared
  // with and without it, and the freed VL only selects. The selects are written
  // as AND-OR so that synthesis does not move the adders behind them.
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
        logic [ROOM_W-1:0] kept;
        logic [ROOM_W-1:0] kept_plus;
        logic [ROOM_W-1:0] kept_plus_two;
        logic [11:0]       used;
        logic [11:0]       used_less;
        kept = room_sum(room[v], adjust[v], 1'b0);
        kept_plus = room_sum(room[v], adjust_plus[v], 1'b0);
        kept_plus_two = room_sum(room[v], adjust_plus[v], 1'b1);
        used = in_use[v] + 12'(alloc_add[v]);
        used_less = in_use[v] + 12'(alloc_add[v]) + 12'hFFF;
        room[v] <= ({ROOM_W{freed[v]}} & kept_plus) | ({ROOM_W{!freed[v]}} & kept);
        room_now[v] <= ({12{freed[v]}} & clamp_room(kept_plus)) | ({12{!freed[v]}} & clamp_room(kept));
        room_freed[v] <= ({12{freed[v]}} & clamp_room(kept_plus_two))
                         | ({12{!freed[v]}} & clamp_room(kept_plus));
        in_use[v] <= ({12{freed[v]}} & used_less) | ({12{!freed[v]}} & used);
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
      logic [11:0] limit_now;
      logic [11:0] limit_freed;
      limit_now = 12'(room_sum(ROOM_W'(abr[v]), ROOM_W'(room_now[v]), 1'b0));
      limit_freed = 12'(room_sum(ROOM_W'(abr[v]), ROOM_W'(room_freed[v]), 1'b0));
      fccl[v] <= ({12{freed[v]}} & limit_freed) | ({12{!freed[v]}} & limit_now);
    end
  end

  // PENDING UPDATES
  // In the cycle of a VL's update its FCCL is measured against the value being sent,
  // which last_fccl holds only from the next cycle, so that a block freed right after
  // the last one gets its own update at once. Both differences are formed ahead and
  // send only picks one, to keep the rotation off the subtracter.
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
        logic [11:0] ahead_sending;
        ahead = fccl[v] - last_fccl[v];
        ahead_sending = fccl[v] - fccl_held[v];
        pending[v] <= valid[v] && valid_seen[v] && !link_restart
                      && (send[v] ? (ahead_sending != 12'd0 && !ahead_sending[11])
                                  : (!sent[v] || (ahead != 12'd0 && !ahead[11])));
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
  // its blocks in use, so its commitment is in use alone. In use is taken a cycle
  // late to meet the ABR that promised was formed from. Both grow at the end beat,
  // and a sum of the two from different cycles counts the packet twice.
  logic [DATA_VLS-1:0][11:0] promised;
  logic [DATA_VLS-1:0][11:0] in_use_seen;     // in step with promised
  logic [DATA_VLS-1:0][12:0] vl_charge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      promised <= '0;
      in_use_seen <= '0;
      commitment <= '0;
      vl_charge <= '0;
    end else begin
      for (int v = 0; v < DATA_VLS; v++) begin
        promised[v] <= (valid[v] && sent[v]) ? last_fccl[v] - abr[v] : 12'd0;
        in_use_seen[v] <= in_use[v];
        commitment[v] <= 13'(in_use_seen[v]) + 13'(promised[v]);
        vl_charge[v] <= (13'(quota[v]) > commitment[v]) ? 13'(quota[v]) : commitment[v];
      end
    end
  end

  // CHARGE SUM
  // Each VL's charge is delayed beside the sum, to let the refusal check take a VL's
  // own charge out of a total of the same cycle. The copies have no reset because
  // vl_charge is held at zero during a reset for longer than the pipeline.
  logic [3:0][13:0] pair_sum;
  logic [1:0][14:0] quad_sum;
  logic [DATA_VLS-1:0][12:0] pair_charge;     // in step with pair_sum
  logic [DATA_VLS-1:0][12:0] quad_charge;     // in step with quad_sum

  always_ff @(posedge clk) begin
    pair_charge <= vl_charge;
    quad_charge <= pair_charge;
    charge <= quad_charge;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_sum <= '0;
      quad_sum <= '0;
      charge_total <= '0;
      quota_charge <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_sum[p] <= 14'(charge_sum(((2*p) < DATA_VLS ? 16'(vl_charge[(2*p) % DATA_VLS]) : 16'd0),
                                      ((2*p+1) < DATA_VLS ? 16'(vl_charge[(2*p+1) % DATA_VLS]) : 16'd0)));
      end
      quad_sum[0] <= 15'(charge_sum(16'(pair_sum[0]), 16'(pair_sum[1])));
      quad_sum[1] <= 15'(charge_sum(16'(pair_sum[2]), 16'(pair_sum[3])));
      charge_total <= charge_sum(16'(quad_sum[0]), 16'(quad_sum[1]));
      quota_charge <= (charge_total > 16'h0FFF) ? 12'hFFF : charge_total[11:0];
    end
  end

endmodule
