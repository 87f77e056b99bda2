// Crack register and issue: port choice, first-fault mask, pacing and backlog rules.
module vlsu_issue #(
  parameter int REGS_PER_PASS = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // intake queue head
  input  logic         intake_valid,
  input  logic [125:0] intake_op,
  output logic         intake_pop,

  // slot allocation and op payload
  output logic [5:0]   tail,            // next slot to allocate, with wrap bit
  output logic         alloc_valid,
  output logic [4:0]   alloc_slot,
  output logic [10:0]  alloc_outcome,
  output logic [5:0]   alloc_offset,
  output logic [1:0]   alloc_count,
  output logic [7:0]   alloc_rob_id,
  output logic [91:0]  payload,

  // progress to the slot table
  output logic [1:0]   issue_valid,
  output logic [4:0]   issue_slot [2],
  output logic [1:0]   issue_upper,
  output logic         done_valid,
  output logic [4:0]   done_slot,

  // request ports
  input  logic [1:0]   port_count [2],  // skid entries in use
  input  logic [1:0]   port_idle,       // nothing waits on the port
  output logic [1:0]   push,
  output logic [113:0] push_request [2],
  output logic [63:0]  ffr_keep,        // first-fault state, in line 0 byte order

  // rules
  input  logic         backlog,         // a bank line or a result waits
  input  logic [4:0]   retire_slot,     // oldest op not completed
  input  logic [1:0]   return_valid,
  input  logic [4:0]   return_slot [2],
  input  logic [1:0]   return_upper,
  input  logic [1:0]   return_fault
);

  // CRACK (D1)

  logic [47:0] op_address;
  logic [31:0] op_predicate;
  logic [2:0]  op_size;
  logic [1:0]  op_count;
  logic        op_first_fault;
  logic [1:0]  op_kind;
  logic [27:0] op_destinations;
  logic [7:0]  op_rob_id;
  logic [1:0]  op_chicken;

  assign op_address = intake_op[47:0];
  assign op_predicate = intake_op[79:48];
  assign op_size = intake_op[82:80];
  assign op_count = intake_op[84:83];
  assign op_first_fault = intake_op[85];
  assign op_kind = intake_op[87:86];
  assign op_destinations = intake_op[115:88];
  assign op_rob_id = intake_op[123:116];
  assign op_chicken = intake_op[125:124];

  logic        crack_illegal;
  logic        crack_store;
  logic        crack_load;
  logic        crack_ff;
  logic        crack_near_port;
  logic [41:0] crack_line_address;
  logic [63:0] crack_line_mask [3];
  logic [5:0]  crack_offset;
  logic        crack_line1_holds_first;
  logic [5:0]  crack_line1_clear;
  logic [63:0] crack_line0_kill;

  vlsu_crack u_crack (
    .address          (op_address),
    .predicate        (op_predicate),
    .element_size     (op_size),
    .register_count   (op_count),
    .first_fault      (op_first_fault),
    .kind             (op_kind),
    .no_first_fault   (op_chicken[0]),
    .illegal          (crack_illegal),
    .store            (crack_store),
    .load             (crack_load),
    .effective_ff     (crack_ff),
    .near_port        (crack_near_port),
    .line_address     (crack_line_address),
    .line_mask        (crack_line_mask),
    .line_offset      (crack_offset),
    .line1_holds_first(crack_line1_holds_first),
    .line1_clear      (crack_line1_clear),
    .line0_kill       (crack_line0_kill)
  );

  // CRACK REGISTER

  logic        valid;
  logic [4:0]  slot;
  logic        store;
  logic        load;
  logic        first_fault;
  logic        serial;
  logic [1:0]  register_count;
  logic        near_port;
  logic        line1_holds_first;
  logic [41:0] line_address;
  logic [63:0] line_mask [3];
  logic [63:0] line0_kill;
  logic [2:0]  pushed;
  logic        load_op;
  logic        finish;
  logic        crack_clk;

  assign load_op = intake_valid && (!valid || finish);
  assign intake_pop = load_op;

  vlsu_clock_gate u_crack_gate (
    .clk      (clk),
    .enable   (load_op),
    .scan_en  (scan_en),
    .gated_clk(crack_clk)
  );

  always_ff @(posedge crack_clk) begin
    slot <= tail[4:0];
    store <= crack_store;
    load <= crack_load;
    first_fault <= crack_ff && !crack_illegal;
    serial <= op_chicken[1];
    register_count <= op_count;
    near_port <= crack_near_port;
    line1_holds_first <= crack_line1_holds_first;
    line_address <= crack_line_address;
    for (int line = 0; line < 3; line++) begin
      line_mask[line] <= crack_line_mask[line];
    end
    line0_kill <= crack_line0_kill;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      tail <= 6'd0;
    end
    else begin
      valid <= load_op || (valid && !finish);
      tail <= tail + {5'd0, load_op};
    end
  end

  // SLOT AND PAYLOAD WRITE

  assign alloc_valid = load_op;
  assign alloc_slot = tail[4:0];
  assign alloc_outcome = {crack_line1_clear, crack_line1_holds_first, crack_near_port, crack_ff && !crack_illegal, crack_illegal, crack_store};
  assign alloc_offset = crack_offset;
  assign alloc_count = op_count;
  assign alloc_rob_id = op_rob_id;
  assign payload = {28'd0, op_count, op_size[1:0], op_destinations, op_predicate};

  // LINES TO SEND

  logic [2:0] exists;
  logic [2:0] remaining;
  logic       near_line0;
  logic       near_line2;
  logic       far_line1;
  logic       allowed;
  logic       near_space;
  logic       far_space;
  logic       near_take;
  logic       far_take;
  logic       near_wants;
  logic       far_wants;
  logic [2:0] left;
  logic [1:0] pace_wait;
  logic       paced;

  // A line with an empty mask is not requested.

  assign exists[0] = line_mask[0] != 64'd0;
  assign exists[1] = line_mask[1] != 64'd0;
  assign exists[2] = line_mask[2] != 64'd0;

  assign remaining = exists & ~pushed;
  assign near_space = port_count[near_port] <= 2'd1;
  assign far_space = port_count[!near_port] <= 2'd1;

  // Every older op must have completed before a serial op's first request.

  assign allowed = valid && !backlog && !(serial && retire_slot != slot);

  // The near port sends line 0, then line 2.

  assign near_wants = allowed && near_space && (remaining[0] || remaining[2]);
  assign far_wants = allowed && far_space && remaining[1];

  // PACING
  // The op's last micro-op waits until the previous op's registers have had
  // their write-port cycles. Earlier micro-ops of the op are not held. A
  // load with no line to send still writes its registers: it leaves the
  // crack register only when the previous op's pacing has run out, and
  // paces the next op from the cycle in which it leaves.

  assign paced = pace_wait != 2'd0;

  always_comb begin
    near_take = near_wants;
    far_take = far_wants;
    left[0] = remaining[0] && !near_take;
    left[2] = remaining[2] && !(near_take && !remaining[0]);
    left[1] = remaining[1] && !far_take;
    if (paced && left == 3'd0 && (near_take || far_take)) begin
      if (near_take && far_take && remaining[0] && !remaining[2]) begin
        far_take = 1'b0;
        left[1] = 1'b1;
      end
      else begin
        near_take = 1'b0;
        far_take = 1'b0;
        left = remaining;
      end
    end
  end

  assign near_line0 = near_take && remaining[0];
  assign near_line2 = near_take && !remaining[0];
  assign far_line1 = far_take;

  // First-fault ops wait until their requests have left, so that the
  // first-fault state only ever belongs to the op in this register.

  logic no_line;

  assign no_line = exists == 3'd0;
  assign finish = valid && left == 3'd0 && !(load && no_line && paced)
               && (!first_fault || (remaining == 3'd0 && port_idle == 2'b11));

  // An op of N registers holds the write ports for ceil(N / 2) cycles and
  // the crossbar for ceil(N / REGS_PER_PASS) passes.

  localparam int PASSES_2 = (2 + REGS_PER_PASS - 1) / REGS_PER_PASS;
  localparam int PASSES_3 = (3 + REGS_PER_PASS - 1) / REGS_PER_PASS;
  localparam int PASSES_4 = (4 + REGS_PER_PASS - 1) / REGS_PER_PASS;
  localparam int PACE_1 = 1;
  localparam int PACE_2 = PASSES_2 > 1 ? PASSES_2 : 1;
  localparam int PACE_3 = PASSES_3 > 2 ? PASSES_3 : 2;
  localparam int PACE_4 = PASSES_4 > 2 ? PASSES_4 : 2;

  logic [1:0] pace_start;

  always_comb begin
    case (register_count)
      2'd0: pace_start = 2'(PACE_1 - 1);
      2'd1: pace_start = 2'(PACE_2 - 1);
      2'd2: pace_start = 2'(PACE_3 - 1);
      default: pace_start = 2'(PACE_4 - 1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pace_wait <= 2'd0;
    end
    else if (valid && load && (((near_take || far_take) && left == 3'd0) || (no_line && finish))) begin
      pace_wait <= pace_start;
    end
    else if (paced) begin
      pace_wait <= pace_wait - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_op) begin
      pushed <= 3'd0;
    end
    else begin
      pushed <= pushed | {near_line2, far_line1, near_line0};
    end
  end

  // FIRST-FAULT STATE
  // A fault on line 1 beyond the first active element is seen in the return
  // register and clears line 0's bytes from that element on, one cycle later.

  logic [1:0] clear_hit;

  for (genvar port = 0; port < 2; port++) begin : g_clear
    assign clear_hit[port] = return_valid[port] && return_fault[port] && return_slot[port] == slot
                          && !return_upper[port] && port[0] != near_port;
  end

  always_ff @(posedge clk) begin
    if (rst || load_op) begin
      ffr_keep <= '1;
    end
    else if (valid && first_fault && !line1_holds_first && clear_hit != 2'b00) begin
      ffr_keep <= ffr_keep & ~line0_kill;
    end
  end

  // REQUESTS
  // Request layout: line address, mask, upper, slot, store, line 0 of a
  // first-fault op.

  logic [41:0]  line1_address;
  logic [41:0]  line2_address;
  logic [113:0] near_request;
  logic [113:0] far_request;

  assign line1_address = line_address + 42'd1;
  assign line2_address = line_address + 42'd2;

  always_comb begin
    if (remaining[0]) begin
      near_request = {first_fault, store, slot, 1'b0, line_mask[0] & ffr_keep, line_address};
    end
    else begin
      near_request = {1'b0, store, slot, 1'b1, line_mask[2], line2_address};
    end
  end

  assign far_request = {1'b0, store, slot, 1'b0, line_mask[1], line1_address};

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign push[port] = port[0] == near_port ? near_take : far_take;
    assign push_request[port] = port[0] == near_port ? near_request : far_request;
    assign issue_valid[port] = push[port];
    assign issue_slot[port] = slot;
    assign issue_upper[port] = port[0] == near_port && near_line2;
  end

  assign done_valid = finish;
  assign done_slot = slot;

endmodule
