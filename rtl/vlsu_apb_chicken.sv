// Chicken-bit register and its transfer as one word into the core clock domain.
module vlsu_apb_chicken (
  input  logic       pclk,
  input  logic       apb_rst,
  input  logic       core_rst_pclk,  // core reset seen in pclk
  input  logic       write,
  input  logic [1:0] write_data,
  output logic [1:0] word,
  input  logic       clk,
  input  logic       core_rst,
  output logic [1:0] chicken
);

  logic       pending;
  logic       request;
  logic [1:0] send_word;
  logic       busy;
  logic       start;
  logic       request_clk;
  logic       acknowledge;
  logic       acknowledge_pclk;
  logic       load;
  logic       stale;             // copy cleared by a core reset and not loaded since
  logic       stale_pclk;

  // REGISTER

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      word <= '0;
    end
    else if (write) begin
      word <= write_data;
    end
  end

  // REQUEST

  assign busy = request != acknowledge_pclk;

  // The word is sent again while the core side reports its copy stale. This also covers a core reset
  // too short for pclk to see; a reset that pclk does see is waited out, so that the request loads.
  assign start = !apb_rst && !busy && (pending || write || (stale_pclk && !core_rst_pclk));

  // Held set through an APB reset, so the zero is sent when the reset ends.
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      pending <= 1'b1;
    end
    else if (start) begin
      pending <= 1'b0;
    end
    else if (write) begin
      pending <= 1'b1;
    end
  end

  // The request and its word are held, not cleared, in an APB reset alone: a transfer in flight then
  // completes once with the word it started with, and no edge reaches the core side. They are
  // cleared only while both resets are seen, so that power-up gives them a value.
  always_ff @(posedge pclk) begin
    if (apb_rst && core_rst_pclk) begin
      request <= 1'b0;
      send_word <= '0;
    end
    else if (start) begin
      request <= !request;
      send_word <= write ? write_data : word;
    end
  end

  // CORE SIDE

  vlsu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_clk)
  );

  // The acknowledge follows the request in reset too, so a core reset never leaves a request open.
  // A request taken in reset loads nothing and leaves the copy stale.
  always_ff @(posedge clk) begin
    acknowledge <= request_clk;
  end

  assign load = request_clk != acknowledge;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      chicken <= '0;
    end
    else if (load) begin
      chicken <= send_word;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      stale <= 1'b1;
    end
    else if (load) begin
      stale <= 1'b0;
    end
  end

  // ACKNOWLEDGE

  vlsu_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .d  (acknowledge),
    .q  (acknowledge_pclk)
  );

  vlsu_sync #(
    .WIDTH(1)
  ) u_stale_sync (
    .clk(pclk),
    .d  (stale),
    .q  (stale_pclk)
  );

endmodule
