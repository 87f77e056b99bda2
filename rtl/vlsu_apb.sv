// APB slave with the chicken bits, the identification registers and the event counters.
module vlsu_apb #(
  parameter int          REGS_PER_PASS = 4,
  parameter logic [31:0] VERSION = 32'h0000_00a0
) (
  input  logic        pclk,
  input  logic        apb_rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] pwdata,  // bits 31:2 unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        clk,
  input  logic        core_rst,
  output logic [1:0]  chicken,
  input  logic        event_op_done,
  input  logic [1:0]  event_uop_sent,
  input  logic [1:0]  event_lb_fill,
  input  logic [1:0]  event_fault
);

  localparam logic [11:0] CHICKEN_ADDRESS = 12'h000;
  localparam logic [11:0] VERSION_ADDRESS = 12'h004;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h008;
  localparam logic [2:0] REGS = 3'(REGS_PER_PASS);

  logic        core_rst_pclk;
  logic        setup;
  logic        hit_chicken;
  logic        hit_version;
  logic        hit_config;
  logic        hit_counter;
  logic        register_error;
  logic [31:0] register_data;
  logic        chicken_write;
  logic [1:0]  chicken_word;
  logic        reading;         // a counter read waits for its value
  logic        requested;       // and its copy has been requested
  logic        counter_request;
  logic [1:0]  counter_select;
  logic        counter_acknowledge;
  logic        counter_acknowledge_pclk;
  logic [31:0] counter_count;
  logic        counter_read;    // setup of a counter read
  logic        counter_busy;
  logic        counter_start;
  logic        counter_arrived;
  logic        counter_failed;

  // CORE RESET IN PCLK

  vlsu_sync #(
    .WIDTH(1)
  ) u_core_reset_sync (
    .clk(pclk),
    .d  (core_rst),
    .q  (core_rst_pclk)
  );

  // ADDRESS DECODE

  // An access whose setup phase fell in reset is taken from its access phase, so an access in the first
  // cycles after presetn rises waits instead of hanging.
  assign setup = psel && (!penable || (!pready && !reading));

  assign hit_chicken = paddr == CHICKEN_ADDRESS;

  assign hit_version = paddr == VERSION_ADDRESS;

  assign hit_config = paddr == CONFIG_ADDRESS;

  assign hit_counter = paddr[11:4] == 8'h01 && paddr[1:0] == 2'b00;

  assign register_error = !(hit_chicken || (!pwrite && (hit_version || hit_config || hit_counter)));

  always_comb begin
    register_data = '0;
    if (!pwrite && hit_chicken) begin
      register_data = {30'd0, chicken_word};
    end
    if (!pwrite && hit_version) begin
      register_data = VERSION;
    end
    if (!pwrite && hit_config) begin
      register_data = {29'd0, REGS};
    end
  end

  // CHICKEN BITS

  assign chicken_write = psel && penable && pready && pwrite && hit_chicken;

  vlsu_apb_chicken u_chicken (
    .pclk         (pclk),
    .apb_rst      (apb_rst),
    .core_rst_pclk(core_rst_pclk),
    .write        (chicken_write),
    .write_data   (pwdata[1:0]),
    .word         (chicken_word),
    .clk          (clk),
    .core_rst     (core_rst),
    .chicken      (chicken)
  );

  // COUNTER READ

  assign counter_read = setup && !pwrite && hit_counter;

  assign counter_busy = counter_request != counter_acknowledge_pclk;

  // A read aborted by either reset can leave its copy in flight, so the next one waits for it.
  assign counter_start = !apb_rst && !core_rst_pclk && !counter_busy && (counter_read || (reading && !requested));

  assign counter_arrived = reading && requested && !counter_busy && !core_rst_pclk;

  assign counter_failed = reading && core_rst_pclk;

  // As for the chicken bits, an APB reset alone lets an open request finish rather than clear it.
  always_ff @(posedge pclk) begin
    if (apb_rst && core_rst_pclk) begin
      counter_request <= 1'b0;
      counter_select <= '0;
    end
    else if (counter_start) begin
      counter_request <= !counter_request;
      counter_select <= paddr[3:2];
    end
  end

  vlsu_apb_counters u_counters (
    .clk           (clk),
    .core_rst      (core_rst),
    .event_op_done (event_op_done),
    .event_uop_sent(event_uop_sent),
    .event_lb_fill (event_lb_fill),
    .event_fault   (event_fault),
    .request       (counter_request),
    .select        (counter_select),
    .acknowledge   (counter_acknowledge),
    .count         (counter_count)
  );

  vlsu_sync #(
    .WIDTH(1)
  ) u_counter_acknowledge_sync (
    .clk(pclk),
    .d  (counter_acknowledge),
    .q  (counter_acknowledge_pclk)
  );

  // RESPONSE

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      reading <= 1'b0;
      requested <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
    else if (counter_read && !core_rst_pclk) begin
      reading <= 1'b1;
      requested <= counter_start;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
    else if (setup) begin
      pready <= 1'b1;
      pslverr <= register_error || hit_counter;
    end
    else if (counter_failed) begin
      reading <= 1'b0;
      requested <= 1'b0;
      pready <= 1'b1;
      pslverr <= 1'b1;
    end
    else if (counter_arrived) begin
      reading <= 1'b0;
      requested <= 1'b0;
      pready <= 1'b1;
      pslverr <= 1'b0;
    end
    else begin
      requested <= requested || counter_start;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end
  end

  // The holding register is taken only after its acknowledge has passed the synchroniser.
  always_ff @(posedge pclk) begin
    if (setup) begin
      prdata <= register_data;
    end
    else if (counter_arrived) begin
      prdata <= counter_count;
    end
  end

endmodule
