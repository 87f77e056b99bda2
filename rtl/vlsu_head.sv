// Head op control: window merge or bank write of each return, head-op reads, outcome.
module vlsu_head (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  tail,
  input  logic [31:0] loads,

  // slot table lookups
  output logic [4:0]  head_slot,
  input  logic [10:0] head_outcome,
  input  logic [6:0]  head_offset,
  input  logic        head_ready,       // issue done, every line back, none in a bank
  input  logic [3:0]  head_in_bank,
  input  logic [3:0]  head_fault,
  input  logic        head_failed,
  output logic        drop,             // a failed head load leaves
  output logic [4:0]  next_slot,
  input  logic [6:0]  next_offset,
  input  logic [3:0]  next_in_bank,
  output logic [5:0]  head,             // with wrap bit

  // return registers
  input  logic [1:0]  return_valid,
  input  logic [4:0]  return_slot [2],
  input  logic [1:0]  return_upper,
  input  logic [1:0]  return_fault,
  input  logic [1:0]  return_store,
  input  logic [1:0]  return_failed,
  output logic [1:0]  return_to_bank,

  // line buffer and window
  output logic [1:0]  bypass,
  output logic [1:0]  bank_enable,
  output logic [1:0]  bank_write,
  output logic [5:0]  bank_row [2],
  output logic [1:0]  read_valid,       // head-op read issued
  output logic [1:0]  read_upper,
  output logic [1:0]  read_data_valid,  // its data is out of the bank
  output logic [1:0]  fresh,            // window half starts a new op
  output logic [4:0]  target_slot,
  output logic [6:0]  window_offset,

  // rotate stage
  input  logic        rotate_accept,
  output logic        rotate_load,
  output logic [5:0]  clear_point
);

  // Only loads pass through the window. The head pointer skips stores and
  // illegal ops, which wait for their responses at completion instead, so
  // the head is always the oldest load not yet aligned, or the tail.

  logic [5:0] next;             // the load after the head, with wrap bit
  logic [5:0] head_found;
  logic [5:0] after_head;
  logic [5:0] after_next;
  logic       head_valid;
  logic       complete;
  logic       advance;
  logic [1:0] status;
  logic       writes;
  logic [4:0] target;
  logic [4:0] window_slot;      // last cycle's target
  logic [3:0] target_in_bank;
  logic [1:0] half_used;
  logic [1:0] half_write;
  logic       new_target;

  assign head_slot = head[4:0];
  assign next_slot = next[4:0];
  // A store allocated at the tail pointer is skipped one cycle later.

  assign head_valid = head != tail && head_outcome[1:0] == 2'b00;

  vlsu_find_load u_find_head (
    .from (head),
    .tail (tail),
    .loads(loads),
    .found(head_found)
  );

  vlsu_find_load #(
    .AFTER(1'b1)
  ) u_find_after_head (
    .from (head),
    .tail (tail),
    .loads(loads),
    .found(after_head)
  );

  vlsu_find_load #(
    .AFTER(1'b1)
  ) u_find_after_next (
    .from (next),
    .tail (tail),
    .loads(loads),
    .found(after_next)
  );

  // OUTCOME OF THE HEAD OP
  // Every issued line has returned and sits in the window, and the payload
  // and offset read last cycle were the head's.

  vlsu_settle u_settle (
    .outcome    (head_outcome[10:1]),
    .fault      (head_fault),
    .status     (status),
    .clear_point(clear_point)
  );

  // The faults that decide a load are the ones that settle its status, so
  // the head writes registers exactly when it has not failed.

  assign writes = !head_failed;

  // A load that a fault has decided leaves at once: its lines are dropped
  // and it waits for its other responses at completion.

  assign complete = head_valid && read_data_valid == 2'b00 && (head_failed || (window_slot == head_slot && head_ready));
  assign drop = advance && head_failed;
  assign advance = complete && (!writes || rotate_accept);
  assign rotate_load = advance && writes;

  // A new load can be found at the tail one cycle after it is allocated,
  // and the next pointer catches up in the cycle after an advance.

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 6'd0;
      next <= 6'd0;
    end
    else if (advance) begin
      head <= after_head;
      next <= after_next;
    end
    else begin
      head <= head_found;
      next <= after_head;
    end
  end

  // MERGE TARGET
  // While the head op leaves, the next load's lines already merge.

  assign target = advance ? next_slot : head_slot;
  assign target_slot = target;
  assign target_in_bank = advance ? next_in_bank : head_in_bank;

  always_ff @(posedge clk) begin
    window_offset <= advance ? next_offset : head_offset;
    window_slot <= target;
  end

  // RETURNS
  // A load line of the target op goes into the window; any other load line
  // is written to its bank. Faults and store responses carry no data.

  for (genvar port = 0; port < 2; port++) begin : g_port
    logic data_line;
    logic for_head;
    logic for_next;

    // Both slot compares start from registers; advance only selects.

    assign data_line = return_valid[port] && !return_fault[port] && !return_store[port] && !return_failed[port];
    assign for_head = return_slot[port] == head_slot;
    assign for_next = return_slot[port] == next_slot;
    assign bypass[port] = data_line && (advance ? for_next : for_head);
    assign bank_write[port] = data_line && !bypass[port];
    assign return_to_bank[port] = bank_write[port];

    // A head-op read waits while its bank takes a return.

    assign read_valid[port] = !bank_write[port] && (target_in_bank[port * 2] || target_in_bank[port * 2 + 1]);
    assign read_upper[port] = !target_in_bank[port * 2];
    assign bank_enable[port] = bank_write[port] || read_valid[port];
    assign bank_row[port] = bank_write[port] ? {return_slot[port], return_upper[port]} : {target, read_upper[port]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_valid <= 2'b00;
    end
    else begin
      read_data_valid <= read_valid;
    end
  end

  // WINDOW HALVES
  // The first write of an op into a half replaces the old contents. When
  // the slots wrap, the next load can take the leaving load's slot, so the
  // target keeps its slot number and an advance starts both halves afresh.

  assign new_target = advance || target != window_slot;
  assign half_write = bypass | read_data_valid;
  assign fresh = new_target ? 2'b11 : ~half_used;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_used <= 2'b00;
    end
    else if (new_target) begin
      half_used <= half_write;
    end
    else begin
      half_used <= half_used | half_write;
    end
  end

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

  read_in_flight : assert property (@(posedge clk) disable iff (rst || !reset_seen) read_data_valid == 2'b00 || !advance);
  writes_settled : assert property (@(posedge clk) disable iff (rst || !reset_seen) !head_valid || writes == (status == 2'd0));
`endif

endmodule
