// Op slot table: fixed op fields and the progress of each micro-op.
module vlsu_slots (
  input  logic                  clk,
  input  logic                  rst,

  // allocation at the crack register
  input  logic                  alloc_valid,
  input  logic [4:0]            alloc_slot,
  input  logic [10:0]           alloc_outcome,  // see vlsu_settle
  input  logic [5:0]            alloc_offset,   // line offset of the start
  input  logic [1:0]            alloc_count,
  input  logic [7:0]            alloc_rob_id,

  // micro-ops handed to the request ports, and the end of issue
  input  logic [1:0]            issue_valid,
  input  logic [4:0]            issue_slot [2],
  input  logic [1:0]            issue_upper,
  input  logic                  done_valid,
  input  logic [4:0]            done_slot,

  // responses, per return port
  input  logic [1:0]            return_valid,
  input  logic [4:0]            return_slot [2],
  input  logic [1:0]            return_upper,
  input  logic [1:0]            return_fault,
  input  logic [1:0]            return_to_bank,

  // head-op reads, per bank
  input  logic [1:0]            read_valid,
  input  logic [4:0]            read_slot,
  input  logic [1:0]            read_upper,

  // a failed load leaves the head, and its bank lines are dropped
  input  logic                  drop_valid,
  input  logic [4:0]            drop_slot,

  // lookups
  input  logic [4:0]            head_slot,
  output logic [10:0]           head_outcome,
  output logic [6:0]            head_offset,
  output logic                  head_ready,       // issue done, every line back, none in a bank
  output logic [3:0]            head_in_bank,
  output logic [3:0]            head_fault,
  output logic                  head_failed,
  input  logic [4:0]            next_slot,
  output logic [6:0]            next_offset,
  output logic [3:0]            next_in_bank,
  input  logic [4:0]            retire_slot,
  output logic [10:0]           retire_outcome,
  output logic [1:0]            retire_count,
  output logic [7:0]            retire_rob_id,
  output logic [3:0]            retire_fault,
  output logic                  retire_answered,  // issue done, every response back
  input  logic [4:0]            lookup_slot [2],
  output logic [1:0]            lookup_store,
  output logic [1:0]            lookup_failed,
  output logic                  any_in_bank,
  output logic [31:0]           loads         // the op in the slot writes registers
);

  // Micro-op bits are indexed by port * 2 + upper.

  logic [10:0]           outcome [32];
  logic [5:0]            offset [32];
  logic [1:0]            count [32];
  logic [7:0]            rob_id [32];
  logic [3:0]            issued [32];
  logic [3:0]            returned [32];
  logic [3:0]            in_bank [32];
  logic [3:0]            fault [32];
  logic [31:0]           done;
  logic [31:0]           failed;         // a fault already decides the op
  logic [31:0]           slot_in_bank;
  logic [31:0]           answered;       // issue done, every response back
  logic [31:0]           ready;          // and no line waits in a bank

  // FIXED FIELDS

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      outcome[alloc_slot] <= alloc_outcome;
      offset[alloc_slot] <= alloc_offset;
      count[alloc_slot] <= alloc_count;
      rob_id[alloc_slot] <= alloc_rob_id;
    end
  end

  // PROGRESS

  for (genvar slot = 0; slot < 32; slot++) begin : g_slot
    logic       allocate;
    logic [3:0] issue_set;
    logic [3:0] return_set;
    logic [3:0] bank_set;
    logic [3:0] fault_set;
    logic [3:0] read_clear;
    logic [3:0] deciding;
    logic       drop;

    assign allocate = alloc_valid && alloc_slot == 5'(slot);

    for (genvar port = 0; port < 2; port++) begin : g_port
      for (genvar upper = 0; upper < 2; upper++) begin : g_upper
        localparam int BIT = port * 2 + upper;

        assign issue_set[BIT] = issue_valid[port] && issue_slot[port] == 5'(slot) && issue_upper[port] == upper[0];
        assign return_set[BIT] = return_valid[port] && return_slot[port] == 5'(slot) && return_upper[port] == upper[0];
        assign bank_set[BIT] = return_set[BIT] && return_to_bank[port];
        assign fault_set[BIT] = return_set[BIT] && return_fault[port];
        assign read_clear[BIT] = read_valid[port] && read_slot == 5'(slot) && read_upper[port] == upper[0];

        // Any fault decides a plain load. A first-fault load is decided by
        // a fault on line 0, or on line 1 when it holds the first element.

        assign deciding[BIT] = fault_set[BIT] && (!outcome[slot][2] || (port[0] == outcome[slot][3] && upper == 0) || outcome[slot][4]);
      end
    end

    assign drop = drop_valid && drop_slot == 5'(slot);

    always_ff @(posedge clk) begin
      if (rst || allocate) begin
        failed[slot] <= 1'b0;
      end
      else begin
        failed[slot] <= failed[slot] || deciding != 4'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || allocate) begin
        issued[slot] <= 4'd0;
        returned[slot] <= 4'd0;
        in_bank[slot] <= 4'd0;
        fault[slot] <= 4'd0;
        done[slot] <= 1'b0;
      end
      else begin
        issued[slot] <= issued[slot] | issue_set;
        returned[slot] <= returned[slot] | return_set;
        in_bank[slot] <= drop ? 4'd0 : (in_bank[slot] | bank_set) & ~read_clear;
        fault[slot] <= fault[slot] | fault_set;
        done[slot] <= done[slot] || (done_valid && done_slot == 5'(slot));
      end
    end

    assign slot_in_bank[slot] = in_bank[slot] != 4'd0;

    // Settled per slot, so that each lookup is one bit.

    assign answered[slot] = done[slot] && issued[slot] == returned[slot];
    assign ready[slot] = answered[slot] && !slot_in_bank[slot];

    // Every response answers one issued micro-op, once.

    logic [3:0] unissued;
    logic [3:0] twice;

    assign unissued = return_set & ~issued[slot];
    assign twice = return_set & returned[slot];

    assign loads[slot] = outcome[slot][1:0] == 2'b00;
  end

  // LOOKUPS

  assign head_outcome = outcome[head_slot];
  assign head_offset = {outcome[head_slot][3], offset[head_slot]};
  assign head_ready = ready[head_slot];
  assign head_in_bank = in_bank[head_slot];
  assign head_fault = fault[head_slot];
  assign head_failed = failed[head_slot];
  assign next_offset = {outcome[next_slot][3], offset[next_slot]};
  assign next_in_bank = in_bank[next_slot];
  assign retire_outcome = outcome[retire_slot];
  assign retire_count = count[retire_slot];
  assign retire_rob_id = rob_id[retire_slot];
  assign retire_fault = fault[retire_slot];
  assign retire_answered = answered[retire_slot];
  assign lookup_store[0] = outcome[lookup_slot[0]][0];
  assign lookup_store[1] = outcome[lookup_slot[1]][0];
  assign lookup_failed[0] = failed[lookup_slot[0]];
  assign lookup_failed[1] = failed[lookup_slot[1]];
  assign any_in_bank = slot_in_bank != 32'd0;

  // CHECKS

`ifndef SYNTHESIS
  // The reset synchroniser powers up at random and can read released on the
  // first edges, before any reset has reached the state, so the checks wait
  // until the reset has been applied once.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar slot = 0; slot < 32; slot++) begin : g_check
    return_unissued : assert property (@(posedge clk) disable iff (rst || !reset_seen) g_slot[slot].unissued == 4'd0);
    return_twice : assert property (@(posedge clk) disable iff (rst || !reset_seen) g_slot[slot].twice == 4'd0);
  end
`endif

endmodule
