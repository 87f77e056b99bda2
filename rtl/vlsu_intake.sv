// Dispatch capture into a two-entry intake queue, and the dispatch ready.
module vlsu_intake #(
  parameter int WIDTH = 126
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             dispatch_valid,
  output logic             dispatch_ready,
  input  logic [WIDTH-1:0] dispatch_op,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_op,
  input  logic             pop,            // the head op takes a slot
  input  logic             retire          // an op leaves its slot
);

  logic [1:0]       entry_clk;
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [1:0]       queued;
  logic [1:0]       queued_next;
  logic [5:0]       slots_used;
  logic [5:0]       slots_used_next;
  logic             take;
  logic             ready_register;

  assign dispatch_ready = ready_register && !rst;
  assign take = dispatch_valid && dispatch_ready;
  assign queued = write_pointer - read_pointer;
  assign head_valid = queued != 2'd0;
  assign head_op = read_pointer[0] ? g_entry[1].value : g_entry[0].value;

  // QUEUE

  for (genvar index = 0; index < 2; index++) begin : g_entry
    vlsu_clock_gate u_gate (
      .clk      (clk),
      .enable   (take && write_pointer[0] == index[0]),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[index]) begin
      value <= dispatch_op;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end
    else begin
      write_pointer <= write_pointer + {1'b0, take};
      read_pointer <= read_pointer + {1'b0, pop};
    end
  end

  // READY
  // Ready is registered, so it is raised only when an op taken next cycle
  // fits whatever the rest of the block does: a queue entry and a slot.

  assign queued_next = queued + {1'b0, take} - {1'b0, pop};
  assign slots_used_next = slots_used + {5'd0, pop} - {5'd0, retire};

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_used <= 6'd0;
      ready_register <= 1'b0;
    end
    else begin
      slots_used <= slots_used_next;
      ready_register <= queued_next <= 2'd1 && slots_used_next + {4'd0, queued_next} <= 6'd31;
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

  pop_empty : assert property (@(posedge clk) disable iff (rst || !reset_seen) !(pop && !head_valid));
  slots_overflow : assert property (@(posedge clk) disable iff (rst || !reset_seen) slots_used <= 6'd32);
`endif

endmodule
