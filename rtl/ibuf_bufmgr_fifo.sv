// Small input queue of the buffer manager, with every entry's block visible for compares.
module ibuf_bufmgr_fifo
  import ibuf_pkg::*;
#(
  parameter int WIDTH = 16,
  parameter int DEPTH = 4,
  parameter bit HEAD_BANK = 1'b1          // keep the head's bank, one-hot
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        push,
  input  logic [WIDTH-1:0]            push_data,
  input  logic                        pop,
  output logic                        head_valid,
  output logic [WIDTH-1:0]            head_data,
  output logic [BANKS-1:0]            head_bank,     // one-hot bank of the head's block, if kept
  output logic [DEPTH-1:0]            entry_valid,
  output logic [DEPTH-1:0][BLK_W-1:0] entry_block   // top bits of each entry
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entry [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;

  logic [POINTER_W-1:0] next_pointer;
  logic                 head_load;
  logic                 head_clock;
  logic [WIDTH-1:0]     head_next;

  assign next_pointer = read_pointer + 1'b1;

  function automatic logic [BANKS-1:0] bank_of(input logic [BLK_W-IDX_W-1:0] bank);
    return BANKS'(1) << bank;
  endfunction

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_block[k] = entry[k][WIDTH-1 -: BLK_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      entry_valid <= '0;
      head_valid <= 1'b0;
    end else begin
      // The head flag is registered, and the pop selects between its two outcomes last.
      if (pop) begin
        head_valid <= entry_valid[next_pointer] || (push && write_pointer == next_pointer);
      end else begin
        head_valid <= entry_valid[read_pointer] || (push && write_pointer == read_pointer);
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        entry_valid[read_pointer] <= 1'b0;
      end
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
        entry_valid[write_pointer] <= 1'b1;
      end
    end
  end

  // ENTRIES BEHIND CLOCK GATES
  for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    ibuf_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_W'(k)),
      .test_enable(test_enable),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign entry[k] = stored;
  end

  // REGISTERED HEAD
  // The head is a copy of the entry at read_pointer, written whenever that entry or the
  // pointer changes, so the output comes from a flop rather than the entry mux. It also
  // follows entry 0 in reset, because the entries take pushes while the pointers are held.
  assign head_load = !rst_n || pop || (push && write_pointer == read_pointer);

  always_comb begin
    if (!rst_n) begin
      if (push && write_pointer == '0) begin
        head_next = push_data;
      end else begin
        head_next = entry[0];
      end
    end else if (pop) begin
      if (push && write_pointer == next_pointer) begin
        head_next = push_data;
      end else begin
        head_next = entry[next_pointer];
      end
    end else begin
      head_next = push_data;
    end
  end

  // HEAD BANK
  // The bank of every entry is decoded before the head select, so the one-hot bank
  // leaves a flop.
  if (HEAD_BANK) begin : gen_head_bank
    logic [BANKS-1:0] entry_bank [DEPTH];
    logic [BANKS-1:0] head_bank_next;

    always_comb begin
      for (int k = 0; k < DEPTH; k++) begin
        entry_bank[k] = bank_of(entry[k][WIDTH-1 -: BLK_W - IDX_W]);
      end
      if (!rst_n) begin
        if (push && write_pointer == '0) begin
          head_bank_next = bank_of(push_data[WIDTH-1 -: BLK_W - IDX_W]);
        end else begin
          head_bank_next = entry_bank[0];
        end
      end else if (pop) begin
        if (push && write_pointer == next_pointer) begin
          head_bank_next = bank_of(push_data[WIDTH-1 -: BLK_W - IDX_W]);
        end else begin
          head_bank_next = entry_bank[next_pointer];
        end
      end else begin
        head_bank_next = bank_of(push_data[WIDTH-1 -: BLK_W - IDX_W]);
      end
    end

    always_ff @(posedge head_clock) begin
      head_bank <= head_bank_next;
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      !head_valid || head_bank == bank_of(head_data[WIDTH-1 -: BLK_W - IDX_W]));
  end else begin : gen_no_head_bank
    assign head_bank = '0;
  end

  ibuf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gclk(head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_next;
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) !(push && entry_valid[write_pointer] && !(pop && write_pointer == read_pointer)));
  assert property (@(posedge clk) disable iff (!rst_n) !pop || head_valid);
  assert property (@(posedge clk) disable iff (!rst_n) head_valid == entry_valid[read_pointer]);

endmodule
