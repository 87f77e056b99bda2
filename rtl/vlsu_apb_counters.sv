// Event counters in the core clock domain and the holding register that APB reads.
module vlsu_apb_counters (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        event_op_done,
  input  logic [1:0]  event_uop_sent,
  input  logic [1:0]  event_lb_fill,
  input  logic [1:0]  event_fault,
  input  logic        request,      // pclk toggle
  input  logic [1:0]  select,       // pclk, held while a request is open
  output logic        acknowledge,  // toggle back to pclk
  output logic [31:0] count
);

  logic        op_done;
  logic [1:0]  uop_sent;
  logic [1:0]  lb_fill;
  logic [1:0]  fault;
  logic [1:0]  uop_sent_total;
  logic [1:0]  lb_fill_total;
  logic [1:0]  fault_total;
  logic [31:0] ops_done;
  logic [31:0] uops_sent;
  logic [31:0] lb_fills;
  logic [31:0] faults;
  logic        request_clk;
  logic        load;

  // EVENT CAPTURE

  always_ff @(posedge clk) begin
    if (core_rst) begin
      op_done <= 1'b0;
      uop_sent <= '0;
      lb_fill <= '0;
      fault <= '0;
    end
    else begin
      op_done <= event_op_done;
      uop_sent <= event_uop_sent;
      lb_fill <= event_lb_fill;
      fault <= event_fault;
    end
  end

  assign uop_sent_total = {1'b0, uop_sent[0]} + {1'b0, uop_sent[1]};

  assign lb_fill_total = {1'b0, lb_fill[0]} + {1'b0, lb_fill[1]};

  assign fault_total = {1'b0, fault[0]} + {1'b0, fault[1]};

  // COUNTERS

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ops_done <= '0;
      uops_sent <= '0;
      lb_fills <= '0;
      faults <= '0;
    end
    else begin
      ops_done <= ops_done + {31'd0, op_done};
      uops_sent <= uops_sent + {30'd0, uop_sent_total};
      lb_fills <= lb_fills + {30'd0, lb_fill_total};
      faults <= faults + {30'd0, fault_total};
    end
  end

  // READ REQUEST

  vlsu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_clk)
  );

  // The acknowledge follows the request in reset too, so a core reset never leaves a read open.
  always_ff @(posedge clk) begin
    acknowledge <= request_clk;
  end

  assign load = request_clk != acknowledge;

  // HOLDING REGISTER

  always_ff @(posedge clk) begin
    if (load) begin
      case (select)
        2'd0: count <= ops_done;
        2'd1: count <= uops_sent;
        2'd2: count <= lb_fills;
        default: count <= faults;
      endcase
    end
  end

endmodule
