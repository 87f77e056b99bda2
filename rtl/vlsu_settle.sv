// Outcome of an op from its fixed fields and the faults of its lines.
module vlsu_settle (
  input  logic [10:1] outcome,        // first-fault fields, port, illegal
  input  logic [3:0]  fault,          // per micro-op, port * 2 + upper
  output logic [1:0]  status,         // 0 ok, 1 fault, 2 illegal
  output logic [5:0]  clear_point     // 32 when nothing is cleared
);

  logic       illegal;
  logic       first_fault;
  logic       near_port;
  logic       line1_holds_first;
  logic [5:0] line1_clear;
  logic       line0_fault;
  logic       line1_fault;
  logic       faulted;

  // Outcome layout: line 1 clear point, line 1 holds the first element,
  // near port, first fault, illegal, and store in bit 0.

  assign illegal = outcome[1];
  assign first_fault = outcome[2];
  assign near_port = outcome[3];
  assign line1_holds_first = outcome[4];
  assign line1_clear = outcome[10:5];

  // Line 0 sits on the near port, line 1 on the far one.

  assign line0_fault = near_port ? fault[2] : fault[0];
  assign line1_fault = near_port ? fault[0] : fault[2];

  // The lowest faulting line decides a first-fault load.

  always_comb begin
    if (first_fault) begin
      faulted = line0_fault || (line1_fault && line1_holds_first);
    end
    else begin
      faulted = fault != 4'd0;
    end
  end

  always_comb begin
    if (illegal) begin
      status = 2'd2;
    end
    else if (faulted) begin
      status = 2'd1;
    end
    else begin
      status = 2'd0;
    end
  end

  assign clear_point = first_fault && line1_fault && !faulted ? line1_clear : 6'd32;

endmodule
