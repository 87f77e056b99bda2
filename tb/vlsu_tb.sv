`timescale 1ns/1ps

module vlsu_tb;

  import vlsu_model_pkg::*;

  localparam int RING = 4096;
  localparam int NONE = 1 << 20;

  // Generator modes
  localparam int GEN_LOAD1 = 0;
  localparam int GEN_LOAD4 = 1;
  localparam int GEN_TWO_LINE = 2;
  localparam int GEN_MIX = 3;
  localparam int GEN_STORE = 4;
  localparam int GEN_FIRST_FAULT = 5;
  localparam int GEN_RANDOM = 6;
  localparam int GEN_LATE = 7;
  localparam int GEN_EMPTY = 8;

  // APB addresses
  localparam logic [11:0] CHICKEN = 12'h000;
  localparam logic [11:0] VERSION = 12'h004;
  localparam logic [11:0] CONFIG = 12'h008;
  localparam logic [11:0] OPS_DONE = 12'h010;
  localparam logic [11:0] UOPS_SENT = 12'h014;
  localparam logic [11:0] LB_FILLS = 12'h018;
  localparam logic [11:0] FAULTS = 12'h01C;

  // CLOCKS AND RESETS

  real period_ns;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Offset so that no pclk edge meets a clk edge at the default period
  initial begin
    #0.301;
    forever #5.0 pclk = ~pclk;
  end

  // DUT

  logic         disp_valid = 0;
  logic         disp_ready;
  logic [1:0]   disp_kind = 0;
  logic [47:0]  disp_addr = 0;
  logic [31:0]  disp_pred = 0;
  logic [2:0]   disp_esize = 0;
  logic [1:0]   disp_nreg = 0;
  logic         disp_ff = 0;
  logic [27:0]  disp_pdst = 0;
  logic [7:0]   disp_rob_id = 0;
  logic         rob_valid;
  logic [7:0]   rob_id;
  logic [1:0]   rob_status;
  logic [31:0]  rob_ffr;
  logic [1:0]         req_valid;
  logic [1:0]         req_ready = 0;
  logic [1:0][41:0]   req_line;
  logic [1:0][63:0]   req_mask;
  logic [1:0]         req_store;
  logic [1:0][7:0]    req_tag;
  logic [1:0]         ret_valid = 0;
  logic [1:0][7:0]    ret_tag = 0;
  logic [1:0]         ret_fault = 0;
  logic [1:0][511:0]  ret_data = 0;
  logic [1:0]         vrf_valid;
  logic [1:0]         vrf_ready = 0;
  logic [1:0][6:0]    vrf_pdst;
  logic [1:0][255:0]  vrf_data;
  logic         psel = 0;
  logic         penable = 0;
  logic         pwrite = 0;
  logic [11:0]  paddr = 0;
  logic [31:0]  pwdata = 0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [8:0]   scan_in = 0;
  logic [8:0]   scan_out;

  vlsu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_kind      (disp_kind),
    .disp_addr      (disp_addr),
    .disp_pred      (disp_pred),
    .disp_esize     (disp_esize),
    .disp_nreg      (disp_nreg),
    .disp_ff        (disp_ff),
    .disp_pdst      (disp_pdst),
    .disp_rob_id    (disp_rob_id),
    .rob_valid      (rob_valid),
    .rob_id         (rob_id),
    .rob_status     (rob_status),
    .rob_ffr        (rob_ffr),
    .l1d_req0_valid (req_valid[0]),
    .l1d_req0_ready (req_ready[0]),
    .l1d_req0_line  (req_line[0]),
    .l1d_req0_mask  (req_mask[0]),
    .l1d_req0_store (req_store[0]),
    .l1d_req0_tag   (req_tag[0]),
    .l1d_req1_valid (req_valid[1]),
    .l1d_req1_ready (req_ready[1]),
    .l1d_req1_line  (req_line[1]),
    .l1d_req1_mask  (req_mask[1]),
    .l1d_req1_store (req_store[1]),
    .l1d_req1_tag   (req_tag[1]),
    .l1d_ret0_valid (ret_valid[0]),
    .l1d_ret0_tag   (ret_tag[0]),
    .l1d_ret0_fault (ret_fault[0]),
    .l1d_ret0_data  (ret_data[0]),
    .l1d_ret1_valid (ret_valid[1]),
    .l1d_ret1_tag   (ret_tag[1]),
    .l1d_ret1_fault (ret_fault[1]),
    .l1d_ret1_data  (ret_data[1]),
    .vrf_wr0_valid  (vrf_valid[0]),
    .vrf_wr0_ready  (vrf_ready[0]),
    .vrf_wr0_pdst   (vrf_pdst[0]),
    .vrf_wr0_data   (vrf_data[0]),
    .vrf_wr1_valid  (vrf_valid[1]),
    .vrf_wr1_ready  (vrf_ready[1]),
    .vrf_wr1_pdst   (vrf_pdst[1]),
    .vrf_wr1_data   (vrf_data[1]),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN

  string test_name;
  string test_part;
  int unsigned seed = 1;

  // FAILURE

  int cyc = 0;
  bit finished = 0;

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL test %s cycle %0d time %0t: %s", test_part, cyc, $realtime, reason);
      $finish;
    end
  endfunction

  // TRAFFIC SETTINGS

  int fixed_latency = 4;        // 0 for a random latency
  int latency_min = 1;
  int latency_max = 8;
  bit out_of_order = 0;
  int fault_pct = 0;
  int req_ready_pct [2] = '{100, 100};
  int vrf_ready_pct [2] = '{100, 100};
  bit req_stall [2] = '{0, 0};
  bit garbage_returns = 0;
  bit fifo_returns = 0;         // the L1D answers each port in request order
  int req_budget [2] = '{-1, -1};       // transfers left before ready falls, -1 for no limit
  int req_release_cyc [2] = '{0, 0};    // ready stays low before this cycle
  int vrf_release_cyc [2] = '{0, 0};
  int fault_hook_id = -1;               // a clear of this op sets the request release cycles
  int fault_hook_delay [2] = '{-1, -1};
  int vrf_hook_id = -1;                 // the first response of this op sets the VRF release cycles
  int vrf_hook_length [2] = '{0, 0};
  int gen_mode = GEN_LOAD1;
  int gen_left = 0;
  int gap_pct = 0;
  int regs_per_pass = 4;

  typedef struct packed {
    op_t op;
    logic [2:0][15:0] latency;  // per image line, 0 for the run's latency
    logic [2:0][1:0] fault;     // per image line: 0 random, 2 never, 3 always
  } directed_t;

  directed_t directed_q [$];

  // CHICKEN BITS

  logic [1:0] chicken_reg = 0;    // the APB register
  logic [1:0] chicken_copy = 0;   // the core copy once settled
  bit chicken_quiet = 0;          // a change is coming
  bit chicken_hold = 0;           // a change has started and not ended
  realtime chicken_until = 0;     // a change may reach the copy until then

  function automatic bit chicken_open();
    return chicken_hold || $realtime < chicken_until;
  endfunction

  // Legality differs with NO_FF on and off
  function automatic bit no_ff_sensitive(op_t op);
    return op.ff && op.kind < 2 && op.esize < 4 && (op.kind == KIND_STORE || op.nreg != 0);
  endfunction

  // OP RECORDS

  op_t      o_op [RING];
  bit       o_no_ff [RING];
  bit       o_serial [RING];
  bit       o_open [RING];          // chicken copy not known at intake
  int       o_accept [RING];
  request_t o_req [RING][3];
  int       o_nreq [RING];
  int       o_xfer_cyc [RING][3];
  int       o_resp_cyc [RING][3];
  int       o_nxfer [RING];
  int       o_nresp [RING];
  logic [2:0] o_faulted [RING];
  int       o_first_resp [RING];
  int       o_last_resp [RING];
  int       o_first_req [RING];
  int       o_clear_cyc [RING][4];
  int       o_clear_point [RING][4];
  int       o_nclear [RING];
  bit       o_settled [RING];
  int       o_status [RING];
  int       o_clear [RING];
  logic [255:0] o_data [RING][4];
  logic [3:0] o_written [RING];
  int       o_last_write [RING];
  bit       o_vrf_ready [RING];     // VRF ports ready from first response to last write
  bit       o_done [RING];
  int       o_done_cyc [RING];
  bit       o_uncontended [RING];
  int       o_slot [RING];          // from its tags
  int       o_wait_first [RING];    // first cycle a request of the op was offered and not taken
  logic [2:0][15:0] o_force_latency [RING];
  logic [2:0][1:0] o_force_fault [RING];

  int next_id = 0;
  int epoch_id = 0;                 // first op after the last core reset
  int req_q [2][$];                 // expected requests per port: id * 4 + request
  int vrf_q [2][$];                 // loads that may write on each port
  int rob_q [$];

  // Outstanding tags per port
  bit          tag_busy [2][256];
  int          tag_id [2][256];
  int          tag_request [2][256];
  logic [63:0] tag_mask [2][256];
  logic [41:0] tag_line [2][256];
  int          slot_owner [32];

  // L1D pending responses per port
  int pend_tag [2][$];
  int pend_due [2][$];
  bit pend_fault [2][$];

  // Counts since the last core reset, as the counters see them
  int count_done = 0;
  int count_uops = 0;
  int count_faults = 0;
  int count_responses = 0;

  // Physical registers held by loads in flight
  bit pdst_busy [128];
  int pdst_free = 128;

  // Figures
  int worst_latency = -1;
  int uncontended_count = 0;
  int max_in_flight = 0;
  int progress_cyc = 0;
  int last_request_cyc = 0;
  int vrf_low_cyc = -1;
  int serial_overlaps = 0;

  function automatic int ring(int id);
    return id & (RING - 1);
  endfunction

  // GENERATOR

  // Class methods keep the generators out of line
  class random_source;
    logic [63:0] state;

    function new(int unsigned seed_value);
      state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed_value) * 64'h9E37_79B9_7F4A_7C15);
    endfunction

    function logic [31:0] word();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(word() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(word() % 100) < percent;
    endfunction

    function logic [31:0] pred(int esize);
      logic [31:0] value;
      int count;
      int pick;
      int cut;
      count = 32 >> esize;
      pick = range(0, 99);
      if (pick < 30)
        value = '1;
      else if (pick < 60)
        value = word();
      else if (pick < 66)
        value = '0;
      else if (pick < 78) begin
        value = '0;
        value[range(0, count - 1) << esize] = 1'b1;
      end else if (pick < 89) begin
        cut = range(1, count);
        value = '0;
        for (int i = 0; i < cut; i++)
          value[i << esize] = 1'b1;
      end else begin
        cut = range(0, count - 1);
        value = '0;
        for (int i = cut; i < count; i++)
          value[i << esize] = 1'b1;
      end
      // Bits between element starts are not used: fill them at random
      for (int j = 0; j < 32; j++)
        if ((j & ((1 << esize) - 1)) != 0)
          value[j] = word() % 2 == 1;
      return value;
    endfunction

    function logic [47:0] addr(int esize, bit shared_lines);
      logic [47:0] value;
      int pick;
      pick = range(0, 99);
      if (shared_lines || pick < 30)
        value = 48'h0000_5A5A_0000 + 48'(range(0, 7) * 64);
      else if (pick < 85)
        value = 48'h0000_7F12_0000 + 48'(range(0, 4095) * 64);
      else if (pick < 93)
        value = 48'hFFFF_FFFF_FF00 + 48'(range(0, 3) * 64);
      else
        value = {word(), word()};
      value[5:0] = 6'(range(0, 63));
      if (chance(40))
        value = value & ~48'((1 << esize) - 1);
      return value;
    endfunction

    function op_t make(int mode, bit avoid_sensitive);
      op_t value;
      value = '0;
      value.kind = 2'(KIND_LOAD);
      value.esize = 3'(range(0, 3));
      value.nreg = 0;
      value.ff = 0;
      case (mode)
        GEN_LOAD1: begin
          value.pred = chance(85) ? '1 : pred(value.esize);
          value.pred[0] = 1'b1;
          value.addr = 48'h0000_7F12_0000 + 48'(range(0, 2047) * 32 + range(0, 31));
        end
        GEN_LOAD4: begin
          value.nreg = 3;
          value.pred = chance(85) ? '1 : pred(value.esize);
          value.pred[0] = 1'b1;
          value.addr = 48'h0000_7F12_0000 + 48'(range(0, 2047) * 32 + range(0, 31));
        end
        GEN_TWO_LINE: begin
          value.pred = '1;
          value.addr = 48'h0000_6600_0000 + 48'(range(0, 4095) * 64 + range(33, 63));
        end
        GEN_MIX: begin
          value.nreg = 2'(range(0, 3));
          value.pred = pred(value.esize);
          value.addr = addr(value.esize, 0);
          value.ff = value.nreg == 0 && chance(15);
        end
        GEN_STORE: begin
          value.kind = chance(55) ? 2'(KIND_STORE) : 2'(KIND_LOAD);
          value.nreg = 2'(range(0, 3));
          value.pred = pred(value.esize);
          value.addr = addr(value.esize, chance(50));
        end
        GEN_FIRST_FAULT: begin
          value.nreg = chance(75) ? 2'd0 : 2'(range(0, 3));
          value.ff = chance(80);
          value.kind = chance(90) ? 2'(KIND_LOAD) : 2'(KIND_STORE);
          value.pred = pred(value.esize);
          value.addr = addr(value.esize, 0);
        end
        GEN_LATE: begin
          // Mostly two-line four-register loads, so that lines queue behind a late one
          value.nreg = 3;
          value.pred = chance(80) ? '1 : pred(value.esize);
          value.addr = 48'h0000_6800_0000 + 48'(range(0, 4095) * 64);
          if (chance(30)) begin
            value.nreg = 2'(range(0, 3));
            value.addr = addr(value.esize, 0);
            value.kind = chance(30) ? 2'(KIND_STORE) : 2'(KIND_LOAD);
          end
        end
        GEN_EMPTY: begin
          value.nreg = 2'(range(0, 3));
          value.kind = chance(25) ? 2'(KIND_STORE) : 2'(KIND_LOAD);
          value.addr = addr(value.esize, 0);
          value.pred = pred(value.esize);
          value.ff = value.kind == KIND_LOAD && value.nreg == 0 && chance(30);
          if (chance(45)) begin
            // No active element; the bits between element starts are not used
            value.pred = word();
            for (int i = 0; i < 32; i += 1 << value.esize)
              value.pred[i] = 1'b0;
          end else if (chance(40)) begin
            // The line at either end of the image holds no active byte
            value.addr[5:0] = 6'(range(33, 63));
            value.pred = '0;
            for (int i = 0; i < 32; i += 1 << value.esize)
              value.pred[i] = 1'b1;
            if (value.nreg == 0)
              value.pred = chance(50) ? value.pred & (32'(64'(1) << (64 - int'(value.addr[5:0]))) - 32'd1)
                                      : value.pred & ~(32'(64'(1) << (64 - int'(value.addr[5:0]))) - 32'd1);
          end
        end
        default: begin
          value.kind = chance(4) ? 2'(range(2, 3)) : chance(25) ? 2'(KIND_STORE) : 2'(KIND_LOAD);
          value.esize = chance(4) ? 3'(range(4, 7)) : 3'(range(0, 3));
          value.nreg = 2'(range(0, 3));
          value.ff = chance(15);
          value.pred = pred(value.esize > 3 ? 0 : int'(value.esize));
          value.addr = addr(value.esize > 3 ? 0 : int'(value.esize), chance(20));
        end
      endcase
      value.pdst = {word()[27:0]};
      value.rob_id = 0;
      if (avoid_sensitive && value.ff && value.kind < 2 && value.esize < 4 && (value.kind == KIND_STORE || value.nreg != 0))
        value.ff = 0;
      return value;
    endfunction

  endclass

  random_source rng = new(1);

  function automatic logic [31:0] random_word();
    return rng.word();
  endfunction

  function automatic int random_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  function automatic logic [31:0] random_pred(int esize);
    return rng.pred(esize);
  endfunction

  function automatic logic [47:0] random_addr(int esize, bit shared_lines);
    return rng.addr(esize, shared_lines);
  endfunction

  function automatic op_t random_op(int mode);
    return rng.make(mode, chicken_quiet || chicken_open());
  endfunction

  // DISPATCH DRIVER STATE

  bit offering = 0;
  bit have_next = 0;
  directed_t next_op;
  directed_t offer;
  logic [7:0] rob_counter = 0;

  function automatic bit allocate_pdst(inout op_t op);
    int r;
    int start;
    int index;
    if (op.kind != KIND_LOAD)
      return 1;
    if (pdst_free < registers(op))
      return 0;
    for (r = 0; r < registers(op); r++) begin
      start = random_range(0, 127);
      for (int i = 0; i < 128; i++) begin
        index = (start + i) & 127;
        if (!pdst_busy[index]) begin
          pdst_busy[index] = 1;
          pdst_free--;
          op.pdst[7 * r +: 7] = 7'(index);
          break;
        end
      end
    end
    return 1;
  endfunction

  function automatic void release_pdst(op_t op);
    if (op.kind != KIND_LOAD)
      return;
    for (int r = 0; r < registers(op); r++) begin
      if (pdst_busy[op.pdst[7 * r +: 7]]) begin
        pdst_busy[op.pdst[7 * r +: 7]] = 0;
        pdst_free++;
      end
    end
  endfunction

  // SCOREBOARD

  function automatic void settle_op(int id);
    int i;
    int status;
    int clear;
    i = ring(id);
    settle(o_op[i], o_no_ff[i], o_faulted[i], status, clear);
    o_status[i] = status;
    o_clear[i] = clear;
    o_settled[i] = 1;
    if (is_load(o_op[i]) && status == STATUS_OK)
      for (int r = 0; r < registers(o_op[i]); r++)
        o_data[i][r] = register_data(o_op[i], r, clear, seed);
  endfunction

  function automatic void accept_op();
    int id;
    int i;
    request_t request [3];
    id = next_id++;
    i = ring(id);
    o_op[i] = offer.op;
    o_open[i] = chicken_open();
    o_no_ff[i] = chicken_copy[0];
    o_serial[i] = chicken_copy[1];
    o_accept[i] = cyc;
    o_nreq[i] = crack(offer.op, o_no_ff[i], request);
    for (int x = 0; x < 3; x++) begin
      o_req[i][x] = request[x];
      o_xfer_cyc[i][x] = -1;
      o_resp_cyc[i][x] = -1;
    end
    o_nxfer[i] = 0;
    o_nresp[i] = 0;
    o_faulted[i] = 0;
    o_first_resp[i] = -1;
    o_last_resp[i] = -1;
    o_first_req[i] = -1;
    o_slot[i] = -1;
    o_wait_first[i] = -1;
    o_nclear[i] = 0;
    o_settled[i] = 0;
    o_written[i] = 0;
    o_last_write[i] = -1;
    o_vrf_ready[i] = 0;
    o_done[i] = 0;
    o_done_cyc[i] = -1;
    o_uncontended[i] = 0;
    o_force_latency[i] = offer.latency;
    o_force_fault[i] = offer.fault;
    if (o_open[i] && no_ff_sensitive(offer.op))
      fail("bench: an op whose legality depends on NO_FF was accepted while the chicken copy may change");
    for (int x = 0; x < o_nreq[i]; x++)
      req_q[request[x].port].push_back(id * 4 + x);
    if (is_load(offer.op) && !illegal(offer.op, o_no_ff[i])) begin
      vrf_q[0].push_back(id);
      if (registers(offer.op) > 1)
        vrf_q[1].push_back(id);
    end
    rob_q.push_back(id);
    if (o_nreq[i] == 0)
      settle_op(id);
  endfunction

  // Lowest clear point of op i that applies to a transfer in this cycle
  function automatic void clear_points(int i, output int settled_point, output int any_point);
    settled_point = NONE;
    any_point = NONE;
    for (int e = 0; e < o_nclear[i]; e++) begin
      if (o_clear_cyc[i][e] <= cyc - 2 && o_clear_point[i][e] < settled_point)
        settled_point = o_clear_point[i][e];
      if (o_clear_cyc[i][e] <= cyc && o_clear_point[i][e] < any_point)
        any_point = o_clear_point[i][e];
    end
  endfunction

  function automatic void l1d_schedule(int port, int tag, int id, int k);
    int i;
    int latency;
    bit fault;
    i = ring(id);
    latency = o_force_latency[i][k] != 0 ? int'(o_force_latency[i][k]) :
              fixed_latency != 0 ? fixed_latency : random_range(latency_min, latency_max);
    if (o_force_fault[i][k] == 2'd3)
      fault = 1;
    else if (o_force_fault[i][k] == 2'd2)
      fault = 0;
    else
      fault = chance(fault_pct);
    // The outcome of a first-fault load must not rest on the chicken copy
    if (o_open[i] && o_op[i].ff)
      fault = 0;
    pend_tag[port].push_back(tag);
    pend_due[port].push_back(cyc + latency);
    pend_fault[port].push_back(fault);
  endfunction

  function automatic void on_request(int port);
    int code;
    int id;
    int i;
    int x;
    int k;
    int slot;
    int settled_point;
    int any_point;
    int offset;
    request_t request;
    logic [63:0] mask;
    logic [7:0] tag;
    mask = req_mask[port];
    tag = req_tag[port];
    if (req_line[port][0] != 1'(port))
      fail($sformatf("request on port %0d for line %h of the other parity", port, req_line[port]));
    if (tag[7:6] != 0)
      fail($sformatf("port %0d tag %h has upper bits set", port, tag));
    if (req_q[port].size() == 0)
      fail($sformatf("unexpected request on port %0d: line %h mask %h tag %h", port, req_line[port], mask, tag));
    code = req_q[port].pop_front();
    id = code >> 2;
    x = code & 3;
    i = ring(id);
    request = o_req[i][x];
    k = int'(request.index);
    if (req_line[port] != request.line)
      fail($sformatf("port %0d sent line %h, op %0d (rob %0d) expects line %h next", port, req_line[port], id, o_op[i].rob_id, request.line));
    if (req_store[port] != (o_op[i].kind == KIND_STORE))
      fail($sformatf("port %0d line %h store flag %0d is wrong", port, req_line[port], req_store[port]));
    if (!request.upper_free && tag[0] != request.upper)
      fail($sformatf("port %0d line %h tag %h: j should be %0d", port, req_line[port], tag, request.upper));

    // Slot
    slot = int'(tag[5:1]);
    if (o_first_req[i] < 0) begin
      if (slot_owner[slot] >= 0)
        fail($sformatf("op %0d uses slot %0d of op %0d, which has not completed", id, slot, slot_owner[slot]));
      slot_owner[slot] = id;
      o_first_req[i] = cyc;
      o_slot[i] = slot;
      if (o_serial[i] && !o_open[i] && id > epoch_id && !(o_done[ring(id - 1)] && o_done_cyc[ring(id - 1)] < cyc))
        fail($sformatf("SERIAL: op %0d sent a request before op %0d completed", id, id - 1));
      if (id > epoch_id && !(o_done[ring(id - 1)] && o_done_cyc[ring(id - 1)] < cyc))
        serial_overlaps++;
    end else if (slot_owner[slot] != id)
      fail($sformatf("op %0d sent tag %h, its slot was %0d", id, tag, o_first_req[i]));
    if (tag_busy[port][tag])
      fail($sformatf("port %0d reused tag %h before its response", port, tag));

    // Mask, with the first-fault loop
    if ((mask & ~request.mask) != 0)
      fail($sformatf("port %0d line %h mask %h has bytes outside %h", port, req_line[port], mask, request.mask));
    clear_points(i, settled_point, any_point);
    for (int b = 0; b < 64; b++) begin
      if (request.mask[b]) begin
        offset = byte_offset(o_op[i], k, b);
        if (offset < any_point && !mask[b])
          fail($sformatf("port %0d line %h mask %h lacks byte %0d (image offset %0d), expected %h", port, req_line[port], mask, b, offset, request.mask));
        if (offset >= settled_point && mask[b])
          fail($sformatf("first-fault loop: port %0d line %h mask %h carries byte %0d (offset %0d), cleared from %0d two cycles before", port, req_line[port], mask, b, offset, settled_point));
      end
    end

    tag_busy[port][tag] = 1;
    tag_id[port][tag] = id;
    tag_request[port][tag] = x;
    tag_mask[port][tag] = mask;
    tag_line[port][tag] = req_line[port];
    o_xfer_cyc[i][x] = cyc;
    o_nxfer[i]++;
    if (req_budget[port] > 0)
      req_budget[port]--;
    count_uops++;
    last_request_cyc = cyc;
    l1d_schedule(port, int'(tag), id, k);
  endfunction

  // Reach counters, seen at the ports only. A late return: a line of the oldest
  // op still waiting for lines arrives while at least two older loads have
  // registers to write, and a line of another op follows on that port in the
  // next cycle.
  int late_mark [2] = '{-10, -10};
  int late_mark_id [2];
  int late_hits = 0;
  int clear_other_hits = 0;         // a clear while another op's request waits on a port
  int clear_own_hits = 0;           // a clear while the op's own request waits with bytes it removes

  function automatic void note_late_return(int port, int id);
    int y;
    int busy;
    bit head;
    if (late_mark[port] == cyc - 1 && late_mark_id[port] != id)
      late_hits++;
    late_mark[port] = -10;
    head = 1;
    busy = 0;
    foreach (rob_q[n]) begin
      y = rob_q[n];
      if (y < id) begin
        if (o_nresp[ring(y)] != o_nreq[ring(y)] || o_nxfer[ring(y)] != o_nreq[ring(y)])
          head = 0;
        if (is_load(o_op[ring(y)]) && o_nreq[ring(y)] > 0 && o_written[ring(y)] != 4'((1 << registers(o_op[ring(y)])) - 1))
          busy++;
      end
    end
    if (head && busy >= 2 && is_load(o_op[ring(id)])) begin
      late_mark[port] = cyc;
      late_mark_id[port] = id;
    end
  endfunction

  function automatic void note_clear(int id, int point);
    int code;
    int x;
    for (int p = 0; p < 2; p++)
      if (req_valid[p] && !req_ready[p] && req_q[p].size() > 0) begin
        code = req_q[p][0];
        x = code & 3;
        if ((code >> 2) != id)
          clear_other_hits++;
        else
          for (int b = 0; b < 64; b++)
            if (req_mask[p][b] && byte_offset(o_op[ring(id)], int'(o_req[ring(id)][x].index), b) >= point) begin
              clear_own_hits++;
              break;
            end
      end
  endfunction

  function automatic void on_return(int port);
    int tag;
    int id;
    int i;
    int k;
    int point;
    tag = int'(ret_tag[port]);
    if (!tag_busy[port][tag])
      fail("bench: response for a free tag");
    id = tag_id[port][tag];
    i = ring(id);
    k = int'(o_req[i][tag_request[port][tag]].index);
    tag_busy[port][tag] = 0;
    o_resp_cyc[i][tag_request[port][tag]] = cyc;
    o_nresp[i]++;
    count_responses++;
    if (o_first_resp[i] < 0) begin
      o_first_resp[i] = cyc;
      if (id == vrf_hook_id)
        for (int p = 0; p < 2; p++)
          vrf_release_cyc[p] = cyc + vrf_hook_length[p];
    end
    o_last_resp[i] = cyc;
    note_late_return(port, id);
    if (ret_fault[port]) begin
      o_faulted[i][k] = 1;
      count_faults++;
      if (first_fault(o_op[i], o_no_ff[i])) begin
        point = fault_clear(o_op[i], k);
        if (point >= 0) begin
          o_clear_cyc[i][o_nclear[i]] = cyc;
          o_clear_point[i][o_nclear[i]] = point;
          o_nclear[i]++;
          note_clear(id, point);
          if (id == fault_hook_id)
            for (int p = 0; p < 2; p++)
              if (fault_hook_delay[p] >= 0) begin
                req_budget[p] = -1;
                req_release_cyc[p] = cyc + fault_hook_delay[p];
              end
        end
      end
    end
    if (o_nresp[i] == o_nreq[i] && o_nxfer[i] == o_nreq[i])
      settle_op(id);
  endfunction

  function automatic void on_write(int port);
    int id;
    int i;
    int r;
    // Registers are freed at completion and given to new loads at once
    if (!pdst_busy[vrf_pdst[port]])
      fail($sformatf("VRF port %0d wrote pdst %0d, which no load in flight holds (freed when its load completed)", port, vrf_pdst[port]));
    forever begin
      if (vrf_q[port].size() == 0)
        fail($sformatf("unexpected VRF write on port %0d: pdst %0d", port, vrf_pdst[port]));
      id = vrf_q[port][0];
      i = ring(id);
      if (!o_settled[i]) begin
        if (fault_decided(o_op[i], o_no_ff[i], o_faulted[i])) begin
          void'(vrf_q[port].pop_front());
          continue;
        end
        fail($sformatf("VRF write on port %0d (pdst %0d) before the last response of op %0d (rob %0d)", port, vrf_pdst[port], id, o_op[i].rob_id));
      end
      if (o_status[i] != STATUS_OK) begin
        void'(vrf_q[port].pop_front());
        continue;
      end
      break;
    end
    r = port;
    while (r < registers(o_op[i]) && o_written[i][r])
      r += 2;
    if (vrf_pdst[port] != register_pdst(o_op[i], r))
      fail($sformatf("VRF port %0d wrote pdst %0d, op %0d (rob %0d) register %0d goes to %0d", port, vrf_pdst[port], id, o_op[i].rob_id, r, register_pdst(o_op[i], r)));
    if (vrf_data[port] != o_data[i][r])
      fail($sformatf("VRF port %0d pdst %0d data %h, expected %h (op %0d addr %h pred %h esize %0d N %0d ff %0d register %0d clear %0d)",
                     port, vrf_pdst[port], vrf_data[port], o_data[i][r], id, o_op[i].addr, o_op[i].pred, o_op[i].esize, registers(o_op[i]), o_op[i].ff, r, o_clear[i]));
    o_written[i][r] = 1;
    o_last_write[i] = cyc;
    if (r + 2 >= registers(o_op[i]))
      void'(vrf_q[port].pop_front());
    if (o_written[i] == 4'((1 << registers(o_op[i])) - 1))
      o_vrf_ready[i] = o_first_resp[i] >= 0 && vrf_low_cyc < o_first_resp[i];
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  // An op is uncontended when its lines arrive after those of every older op
  // in flight, each of which was uncontended and clear of the write ports in time
  function automatic void judge_latency(int id);
    int i;
    int y;
    int j;
    int registers_y;
    int spacing;
    bit clear;
    i = ring(id);
    clear = o_nreq[i] > 0 && (o_vrf_ready[i] || !is_load(o_op[i]) || o_status[i] != STATUS_OK);
    for (y = id - 1; clear && y >= epoch_id && y > id - 40; y--) begin
      j = ring(y);
      if (o_done_cyc[j] < o_first_resp[i])
        break;
      registers_y = is_load(o_op[j]) && o_status[j] == STATUS_OK ? registers(o_op[j]) : 0;
      spacing = ceil_div(registers_y, 2);
      if (ceil_div(registers_y, regs_per_pass) > spacing)
        spacing = ceil_div(registers_y, regs_per_pass);
      if (o_nreq[j] == 0 || o_last_resp[j] >= o_first_resp[i] || o_last_resp[j] + spacing > o_last_resp[i])
        clear = 0;
      if (!o_uncontended[j])
        clear = 0;
    end
    o_uncontended[i] = clear;
    if (!is_load(o_op[i]) || o_status[i] != STATUS_OK)
      return;
    if (clear && o_last_write[i] - o_last_resp[i] > 7)
      for (y = id; y >= epoch_id && y > id - 6; y--)
        $display("op %0d: kind %0d N %0d nreq %0d accept %0d first request %0d responses %0d to %0d writes end %0d done %0d uncontended %0d",
                 y, o_op[ring(y)].kind, registers(o_op[ring(y)]), o_nreq[ring(y)], o_accept[ring(y)], o_first_req[ring(y)],
                 o_first_resp[ring(y)], o_last_resp[ring(y)], o_last_write[ring(y)], o_done_cyc[ring(y)], o_uncontended[ring(y)]);
    if (clear) begin
      uncontended_count++;
      if (o_last_write[i] - o_last_resp[i] > worst_latency)
        worst_latency = o_last_write[i] - o_last_resp[i];
      if (o_last_write[i] - o_last_resp[i] > 7)
        fail($sformatf("op %0d (rob %0d) is uncontended and wrote %0d cycles after its last response, the limit is 7",
                       id, o_op[i].rob_id, o_last_write[i] - o_last_resp[i]));
    end
  endfunction

  function automatic void on_complete();
    int id;
    int i;
    logic [31:0] expected_ffr;
    if (rob_q.size() == 0)
      fail($sformatf("completion of rob %0d with no op in flight", rob_id));
    id = rob_q.pop_front();
    i = ring(id);
    if (rob_id != o_op[i].rob_id)
      fail($sformatf("completion of rob %0d, the oldest op is rob %0d", rob_id, o_op[i].rob_id));
    if (!o_settled[i])
      fail($sformatf("op %0d (rob %0d) completed with %0d of %0d requests sent and %0d responses", id, rob_id, o_nxfer[i], o_nreq[i], o_nresp[i]));
    if (rob_status != 2'(o_status[i]))
      fail($sformatf("op %0d (rob %0d kind %0d esize %0d N %0d ff %0d addr %h pred %h no_ff %0d faulted %b) completed with status %0d, expected %0d",
                     id, rob_id, o_op[i].kind, o_op[i].esize, registers(o_op[i]), o_op[i].ff, o_op[i].addr, o_op[i].pred, o_no_ff[i], o_faulted[i], rob_status, o_status[i]));
    expected_ffr = ffr(o_status[i], o_clear[i]);
    if (rob_ffr != expected_ffr)
      fail($sformatf("op %0d (rob %0d) completed with ffr %h, expected %h", id, rob_id, rob_ffr, expected_ffr));
    if (o_status[i] == STATUS_OK && is_load(o_op[i])) begin
      // A load completes in the cycle of its last VRF write transfer or later
      if (o_written[i] != 4'((1 << registers(o_op[i])) - 1) || o_last_write[i] > cyc)
        fail($sformatf("op %0d (rob %0d) completed ok before its last VRF write transfer (written %b of %0d registers, last write cycle %0d)",
                       id, rob_id, o_written[i], registers(o_op[i]), o_last_write[i]));
    end else if (o_nreq[i] > 0 && o_last_resp[i] >= cyc)
      fail($sformatf("op %0d (rob %0d) completed in the cycle of its last response", id, rob_id));
    for (int p = 0; p < 2; p++)
      if (vrf_q[p].size() > 0 && vrf_q[p][0] == id) begin
        if (o_status[i] == STATUS_OK)
          fail("bench: completed load still waits for writes");
        void'(vrf_q[p].pop_front());
      end
    o_done[i] = 1;
    o_done_cyc[i] = cyc;
    release_pdst(o_op[i]);
    for (int s = 0; s < 32; s++)
      if (slot_owner[s] == id)
        slot_owner[s] = -1;
    count_done++;
    judge_latency(id);
  endfunction

  // PORT CHECKS

  bit          req_wait [2] = '{0, 0};
  logic [41:0] req_last_line [2];
  logic [63:0] req_last_mask [2];
  logic        req_last_store [2];
  logic [7:0]  req_last_tag [2];
  bit          vrf_wait [2] = '{0, 0};
  logic [6:0]  vrf_last_pdst [2];
  logic [255:0] vrf_last_data [2];

  // A waiting request carries only its own op's bytes, and loses only those
  // that a clear of its own op removed; checked in every cycle it is offered
  function automatic void check_offered_mask(int port);
    int code;
    int id;
    int i;
    int x;
    int settled_point;
    int any_point;
    request_t request;
    if (!req_valid[port] || req_q[port].size() == 0)
      return;
    code = req_q[port][0];
    id = code >> 2;
    x = code & 3;
    i = ring(id);
    request = o_req[i][x];
    if (req_line[port] != request.line)
      return;
    if (!req_ready[port] && o_wait_first[i] < 0)
      o_wait_first[i] = cyc;
    if ((req_mask[port] & ~request.mask) != 0)
      fail($sformatf("l1d_req%0d_mask %h of op %0d (rob %0d) offers bytes outside its line mask %h", port, req_mask[port], id, o_op[i].rob_id, request.mask));
    clear_points(i, settled_point, any_point);
    for (int b = 0; b < 64; b++)
      if (request.mask[b] && !req_mask[port][b] && byte_offset(o_op[i], int'(request.index), b) < any_point)
        fail($sformatf("l1d_req%0d_mask %h of op %0d (rob %0d) lost byte %0d (image offset %0d), which no clear of that op removed; expected %h",
                       port, req_mask[port], id, o_op[i].rob_id, b, byte_offset(o_op[i], int'(request.index), b), request.mask));
  endfunction

  function automatic void check_request_port(int port);
    check_offered_mask(port);
    if (req_wait[port]) begin
      if (!req_valid[port])
        fail($sformatf("l1d_req%0d_valid fell before the transfer", port));
      if (req_line[port] != req_last_line[port] || req_store[port] != req_last_store[port] || req_tag[port] != req_last_tag[port])
        fail($sformatf("l1d_req%0d payload changed while waiting", port));
      if ((req_mask[port] & ~req_last_mask[port]) != 0)
        fail($sformatf("l1d_req%0d_mask gained bytes while waiting: %h after %h", port, req_mask[port], req_last_mask[port]));
    end
    if (req_valid[port] && req_ready[port]) begin
      on_request(port);
      progress_cyc = cyc;
    end
    req_wait[port] = req_valid[port] && !req_ready[port];
    req_last_line[port] = req_line[port];
    req_last_mask[port] = req_mask[port];
    req_last_store[port] = req_store[port];
    req_last_tag[port] = req_tag[port];
  endfunction

  function automatic void check_vrf_port(int port);
    if (vrf_wait[port]) begin
      if (!vrf_valid[port])
        fail($sformatf("vrf_wr%0d_valid fell before the transfer", port));
      if (vrf_pdst[port] != vrf_last_pdst[port] || vrf_data[port] != vrf_last_data[port])
        fail($sformatf("vrf_wr%0d payload changed while waiting", port));
    end
    if (vrf_valid[port] && vrf_ready[port]) begin
      on_write(port);
      progress_cyc = cyc;
    end
    vrf_wait[port] = vrf_valid[port] && !vrf_ready[port];
    vrf_last_pdst[port] = vrf_pdst[port];
    vrf_last_data[port] = vrf_data[port];
  endfunction

  function automatic void check_idle(string when);
    if (disp_ready || rob_valid || req_valid != 0 || vrf_valid != 0)
      fail($sformatf("%s: disp_ready %0d rob_valid %0d l1d_req_valid %b vrf_wr_valid %b", when, disp_ready, rob_valid, req_valid, vrf_valid));
  endfunction

  // Everything in flight is lost in a core reset
  function automatic void flush();
    for (int p = 0; p < 2; p++) begin
      req_q[p].delete();
      vrf_q[p].delete();
      pend_tag[p].delete();
      pend_due[p].delete();
      pend_fault[p].delete();
      req_wait[p] = 0;
      vrf_wait[p] = 0;
      for (int t = 0; t < 256; t++)
        tag_busy[p][t] = 0;
    end
    rob_q.delete();
    for (int s = 0; s < 32; s++)
      slot_owner[s] = -1;
    for (int r = 0; r < 128; r++)
      pdst_busy[r] = 0;
    pdst_free = 128;
    epoch_id = next_id;
    offering = 0;
    have_next = 0;
    count_done = 0;
    count_uops = 0;
    count_faults = 0;
    count_responses = 0;
    chicken_copy = 0;
  endfunction

  // INPUT DRIVERS
  // The functions below fill drive at the clock edge, and the driver process
  // applies it a quarter period later, so that no input changes on the edge
  // that samples it.

  typedef struct packed {
    logic               disp_valid;
    logic [1:0]         disp_kind;
    logic [47:0]        disp_addr;
    logic [31:0]        disp_pred;
    logic [2:0]         disp_esize;
    logic [1:0]         disp_nreg;
    logic               disp_ff;
    logic [27:0]        disp_pdst;
    logic [7:0]         disp_rob_id;
    logic [1:0]         req_ready;
    logic [1:0]         ret_valid;
    logic [1:0][7:0]    ret_tag;
    logic [1:0]         ret_fault;
    logic [1:0][511:0]  ret_data;
    logic [1:0]         vrf_ready;
    logic [8:0]         scan_in;
  } core_inputs_t;

  core_inputs_t drive = '0;

  always @(posedge clk) begin : driver
    #(period_ns / 4.0);
    disp_valid = drive.disp_valid;
    disp_kind = drive.disp_kind;
    disp_addr = drive.disp_addr;
    disp_pred = drive.disp_pred;
    disp_esize = drive.disp_esize;
    disp_nreg = drive.disp_nreg;
    disp_ff = drive.disp_ff;
    disp_pdst = drive.disp_pdst;
    disp_rob_id = drive.disp_rob_id;
    req_ready = drive.req_ready;
    ret_valid = drive.ret_valid;
    ret_tag = drive.ret_tag;
    ret_fault = drive.ret_fault;
    ret_data = drive.ret_data;
    vrf_ready = drive.vrf_ready;
    scan_in = drive.scan_in;
  end

  function automatic logic [511:0] line_data(int port, int tag, bit fault);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32 * w +: 32] = random_word();
    if (!fault)
      for (int b = 0; b < 64; b++)
        if (tag_mask[port][tag][b])
          data[8 * b +: 8] = memory_byte(seed, {tag_line[port][tag], 6'(b)});
    return data;
  endfunction

  function automatic void drive_returns();
    int pick;
    for (int p = 0; p < 2; p++) begin
      pick = -1;
      // In request order, each response no earlier than its due cycle
      if (fifo_returns) begin
        if (pend_due[p].size() > 0 && pend_due[p][0] <= cyc + 1)
          pick = 0;
      end else begin
        for (int e = 0; e < pend_due[p].size(); e++) begin
          if (pend_due[p][e] <= cyc + 1) begin
            if (pick < 0 || (!out_of_order && pend_due[p][e] < pend_due[p][pick]))
              pick = e;
            else if (out_of_order && chance(40))
              pick = e;
          end
        end
      end
      if (pick >= 0) begin
        drive.ret_valid[p] = 1;
        drive.ret_tag[p] = 8'(pend_tag[p][pick]);
        drive.ret_fault[p] = pend_fault[p][pick];
        drive.ret_data[p] = line_data(p, pend_tag[p][pick], pend_fault[p][pick]);
        pend_tag[p].delete(pick);
        pend_due[p].delete(pick);
        pend_fault[p].delete(pick);
      end else begin
        drive.ret_valid[p] = 0;
        drive.ret_tag[p] = 8'(random_word());
        drive.ret_fault[p] = random_word() % 2 == 1;
        drive.ret_data[p] = {16{random_word()}};
      end
    end
  endfunction

  function automatic void drive_junk_dispatch();
    drive.disp_valid = 0;
    drive.disp_kind = 2'(random_word());
    drive.disp_addr = {random_word(), random_word()};
    drive.disp_pred = random_word();
    drive.disp_esize = 3'(random_word());
    drive.disp_nreg = 2'(random_word());
    drive.disp_ff = random_word() % 2 == 1;
    drive.disp_pdst = 28'(random_word());
    drive.disp_rob_id = 8'(random_word());
  endfunction

  function automatic void drive_dispatch();
    if (!offering) begin
      if (!have_next) begin
        if (directed_q.size() > 0) begin
          next_op = directed_q.pop_front();
          have_next = 1;
        end else if (gen_left > 0 && !chance(gap_pct)) begin
          next_op = '0;
          next_op.op = random_op(gen_mode);
          gen_left--;
          have_next = 1;
        end
      end
      if (have_next && allocate_pdst(next_op.op)) begin
        offer = next_op;
        offer.op.rob_id = rob_counter++;
        have_next = 0;
        offering = 1;
      end
    end
    if (offering) begin
      drive.disp_valid = 1;
      drive.disp_kind = offer.op.kind;
      drive.disp_addr = offer.op.addr;
      drive.disp_pred = offer.op.pred;
      drive.disp_esize = offer.op.esize;
      drive.disp_nreg = offer.op.nreg;
      drive.disp_ff = offer.op.ff;
      drive.disp_pdst = offer.op.pdst;
      drive.disp_rob_id = offer.op.rob_id;
    end else
      drive_junk_dispatch();
  endfunction

  function automatic void drive_readies();
    for (int p = 0; p < 2; p++) begin
      drive.req_ready[p] = !req_stall[p] && req_budget[p] != 0 && cyc + 1 >= req_release_cyc[p] && chance(req_ready_pct[p]);
      drive.vrf_ready[p] = cyc + 1 >= vrf_release_cyc[p] && chance(vrf_ready_pct[p]);
    end
    drive.scan_in = 9'(random_word());
  endfunction

  // CLOCK EDGE

  int reset_low_edges = 0;
  int reset_high_edges = 0;
  bit ready_seen = 0;

  always @(posedge clk) begin : monitor
    cyc = cyc + 1;
    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      ready_seen = 0;
      if (reset_low_edges == 1)
        flush();
      if (reset_low_edges >= 3)
        check_idle($sformatf("core reset edge %0d", reset_low_edges));
      drive_junk_dispatch();
      drive_readies();
      for (int p = 0; p < 2; p++) begin
        drive.ret_valid[p] = garbage_returns && reset_low_edges >= 2 && chance(50);
        drive.ret_tag[p] = 8'(random_word() % 64);
        drive.ret_fault[p] = random_word() % 2 == 1;
        drive.ret_data[p] = {16{random_word()}};
      end
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
      if (reset_high_edges <= 2)
        check_idle("before core reset has ended inside the block");
      if (disp_ready)
        ready_seen = 1;
      if (reset_high_edges == 5 && !ready_seen)
        fail("disp_ready did not rise within 4 cycles of the core reset ending");

      // Order matters: intake, returns, requests, writes, completion
      if (disp_valid && disp_ready) begin
        if (!offering)
          fail("bench: transfer without an offer");
        accept_op();
        offering = 0;
        progress_cyc = cyc;
      end
      for (int p = 0; p < 2; p++)
        if (ret_valid[p]) begin
          on_return(p);
          progress_cyc = cyc;
        end
      for (int p = 0; p < 2; p++)
        check_request_port(p);
      if (!vrf_ready[0] || !vrf_ready[1])
        vrf_low_cyc = cyc;
      for (int p = 0; p < 2; p++)
        check_vrf_port(p);
      if (rob_valid) begin
        on_complete();
        progress_cyc = cyc;
      end

      // An op may be taken in the cycle in which the oldest completes
      if (rob_q.size() > 32)
        fail($sformatf("%0d ops accepted and not completed, the limit is 32", rob_q.size()));
      if (rob_q.size() > max_in_flight)
        max_in_flight = rob_q.size();

      if (cyc - progress_cyc > 3000 && (rob_q.size() > 0 || offering)) begin
        $display("hang: oldest op %0d rob %0d kind %0d N %0d ff %0d: %0d of %0d requests sent, %0d responses, settled %0d written %b",
                 rob_q[0], o_op[ring(rob_q[0])].rob_id, o_op[ring(rob_q[0])].kind, registers(o_op[ring(rob_q[0])]), o_op[ring(rob_q[0])].ff,
                 o_nxfer[ring(rob_q[0])], o_nreq[ring(rob_q[0])], o_nresp[ring(rob_q[0])], o_settled[ring(rob_q[0])], o_written[ring(rob_q[0])]);
        $display("hang: requests expected %0d %0d, responses pending %0d %0d, l1d_req_valid %b ready %b, vrf_wr_valid %b ready %b, disp_ready %0d",
                 req_q[0].size(), req_q[1].size(), pend_tag[0].size(), pend_tag[1].size(), req_valid, req_ready, vrf_valid, vrf_ready, disp_ready);
        fail($sformatf("watchdog: no transfer for 3000 cycles with %0d ops in flight", rob_q.size()));
      end

      drive_returns();
      drive_readies();
      drive_dispatch();
    end
  end

  // Absolute limit
  initial begin
    #400us;
    fail("watchdog: time limit");
  end

  // SEQUENCE HELPERS

  function automatic bit l1d_idle();
    return pend_tag[0].size() == 0 && pend_tag[1].size() == 0;
  endfunction

  task automatic drain();
    do
      @(posedge clk);
    while (!(gen_left == 0 && directed_q.size() == 0 && !have_next && !offering && rob_q.size() == 0 && l1d_idle()));
    repeat (4) @(posedge clk);
    for (int p = 0; p < 2; p++)
      if (req_q[p].size() != 0)
        fail($sformatf("%0d requests on port %0d never sent", req_q[p].size(), p));
  endtask

  task automatic run_ops(int mode, int count, int gap);
    gen_mode = mode;
    gap_pct = gap;
    gen_left = count;
    while (gen_left != 0)
      @(posedge clk);
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic directed_t make_op(int kind, logic [47:0] addr, logic [31:0] pred, int esize, int nreg, bit ff);
    directed_t d;
    d = '0;
    d.op.kind = 2'(kind);
    d.op.addr = addr;
    d.op.pred = pred;
    d.op.esize = 3'(esize);
    d.op.nreg = 2'(nreg);
    d.op.ff = ff;
    d.op.pdst = 28'(random_word());
    return d;
  endfunction

  // APB MASTER

  // One process makes every access, so that its code and checks exist once
  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXPECT = 1;
  localparam int CHECK_COUNTER = 2;

  bit          apb_go = 0;
  bit          apb_write;
  logic [11:0] apb_address;
  logic [31:0] apb_data;
  int          apb_check;
  bit          apb_expect_error;
  logic [31:0] apb_expect_data;
  int          apb_max_waits;
  logic [31:0] apb_read_data;
  bit          apb_error;
  int          apb_waits;
  bit          apb_dropped;

  function automatic int counter_value(logic [11:0] address);
    case (address)
      OPS_DONE: return count_done;
      UOPS_SENT: return count_uops;
      FAULTS: return count_faults;
      default: return count_responses;
    endcase
  endfunction

  function automatic void apb_judge(int low, int high);
    string kind;
    int counter_waits;
    counter_waits = int'($ceil((40.0 + 4.0 * period_ns) / 10.0)) - 1;
    kind = apb_write ? "write" : "read";
    if (apb_check == CHECK_EXPECT) begin
      if (apb_dropped)
        fail($sformatf("APB %s of %h was dropped", kind, apb_address));
      if (apb_error != apb_expect_error)
        fail($sformatf("APB %s of %h: pslverr %0d, expected %0d", kind, apb_address, apb_error, apb_expect_error));
      if (!apb_write && apb_read_data != apb_expect_data)
        fail($sformatf("APB read of %h returned %h, expected %h", apb_address, apb_read_data, apb_expect_data));
      if (apb_waits > apb_max_waits)
        fail($sformatf("APB %s of %h took %0d wait states, at most %0d allowed", kind, apb_address, apb_waits, apb_max_waits));
    end else if (apb_check == CHECK_COUNTER) begin
      if (apb_dropped || apb_error)
        fail($sformatf("counter read of %h: dropped %0d pslverr %0d", apb_address, apb_dropped, apb_error));
      if (apb_waits > counter_waits)
        fail($sformatf("counter read of %h took %0d wait states, the copy takes at most 4 pclk and 4 clk cycles", apb_address, apb_waits));
      if (apb_address == LB_FILLS) begin
        if (int'(apb_read_data) < 0 || int'(apb_read_data) > high)
          fail($sformatf("LB_FILLS %0d exceeds the %0d responses taken", apb_read_data, high));
      end else if (int'(apb_read_data) < low || int'(apb_read_data) > high)
        fail($sformatf("counter %h read %0d, the count was %0d to %0d during the access", apb_address, apb_read_data, low, high));
    end
  endfunction

  initial begin : apb_master
    int low;
    int high;
    // Inputs change at the falling edge, away from the edge that samples them.
    forever begin
      @(negedge pclk);
      if (apb_go) begin
        apb_dropped = 0;
        apb_waits = 0;
        apb_read_data = 0;
        apb_error = 0;
        low = counter_value(apb_address);
        psel <= 1;
        penable <= 0;
        pwrite <= apb_write;
        paddr <= apb_address;
        pwdata <= apb_data;
        @(negedge pclk);
        penable <= 1;
        forever begin
          @(posedge pclk);
          if (!presetn) begin
            apb_dropped = 1;
            break;
          end
          if (pready) begin
            apb_read_data = prdata;
            apb_error = pslverr;
            break;
          end
          apb_waits++;
          if (apb_waits > 40)
            fail($sformatf("APB access to %h never ended", apb_address));
        end
        high = counter_value(apb_address);
        @(negedge pclk);
        psel <= 0;
        penable <= 0;
        pwrite <= random_word() % 2 == 1;
        paddr <= 12'(random_word());
        pwdata <= random_word();
        apb_judge(low, high);
        apb_go = 0;
      end
    end
  end

  // Starts in the first pclk cycle after the call
  task automatic apb_call(bit write, logic [11:0] address, logic [31:0] data, int check);
    apb_write = write;
    apb_address = address;
    apb_data = data;
    apb_check = check;
    apb_go = 1;
    while (apb_go)
      @(posedge pclk);
  endtask

  // An access that must end with the given error and, for a read, data
  task automatic apb_expect(bit write, logic [11:0] address, logic [31:0] data, bit expect_error,
                            logic [31:0] expect_data, int max_waits);
    apb_expect_error = expect_error;
    apb_expect_data = expect_data;
    apb_max_waits = max_waits;
    apb_call(write, address, data, CHECK_EXPECT);
  endtask

  // A counter read returns the count at one clk edge inside the access
  task automatic check_counters();
    logic [11:0] address;
    for (int n = 0; n < 4; n++) begin
      address = n == 0 ? OPS_DONE : n == 1 ? UOPS_SENT : n == 2 ? FAULTS : LB_FILLS;
      apb_call(0, address, 0, CHECK_COUNTER);
    end
  endtask

  // A CHICKEN write: ops that meet the change may see either word
  task automatic write_chicken(logic [31:0] value);
    chicken_quiet = 1;
    while (sensitive_offer())
      @(posedge clk);
    chicken_hold = 1;
    apb_expect(1, CHICKEN, value, 0, 0, 0);
    chicken_reg = value[1:0];
    chicken_copy = value[1:0];
    chicken_until = $realtime + 45.0 + 8.0 * period_ns;
    chicken_hold = 0;
    chicken_quiet = 0;
    apb_expect(0, CHICKEN, 0, 0, {30'h0, value[1:0]}, 0);
  endtask

  function automatic bit sensitive_offer();
    return (offering && no_ff_sensitive(offer.op)) || (have_next && no_ff_sensitive(next_op.op));
  endfunction

  task automatic wait_chicken();
    while (chicken_open())
      @(posedge clk);
  endtask

  task automatic core_reset_start();
    @(negedge clk);
    rst_n = 0;
  endtask

  task automatic core_reset_end();
    chicken_quiet = 1;
    @(negedge clk);
    rst_n = 1;
    chicken_copy = chicken_reg;
    chicken_until = $realtime + 85.0 + 8.0 * period_ns;
    chicken_quiet = 0;
  endtask

  // FIGURES

  int measure_first;
  int measure_last;

  function automatic real cycles_per_op(int first, int last);
    return real'(o_done_cyc[ring(last)] - o_done_cyc[ring(first)]) / real'(last - first);
  endfunction

  // TESTS

  task automatic test_workload();
    int start;
    real load1;
    real load4;
    realtime stream_start;
    realtime stream_end;
    fixed_latency = 4;
    out_of_order = 0;
    fault_pct = 0;

    // Single-register loads
    stream_start = $realtime;
    start = next_id;
    run_ops(GEN_LOAD1, 1600, 0);
    drain();
    load1 = cycles_per_op(start + 200, start + 1400);

    // Four-register loads
    start = next_id;
    run_ops(GEN_LOAD4, 900, 0);
    drain();
    load4 = cycles_per_op(start + 100, start + 800);
    stream_end = $realtime;

    if (uncontended_count == 0)
      fail("no uncontended op in the workload, so return_to_write_cycles is not measured");
    $display("FIGURE ld1_cycles_per_op %0.3f", load1);
    $display("FIGURE ld4_cycles_per_op %0.3f", load4);
    $display("FIGURE regs_per_pass %0d", regs_per_pass);
    $display("FIGURE return_to_write_cycles %0d", worst_latency);
    $display("FIGURE workload_start_ns %0d", int'(stream_start / 1.0ns));
    $display("FIGURE workload_end_ns %0d", int'(stream_end / 1.0ns));
    $display("workload: %0d uncontended ops of %0d, at most %0d in flight", uncontended_count, next_id, max_in_flight);
  endtask

  task automatic test_align();
    directed_t d;
    logic [41:0] bases [4];
    fixed_latency = 5;
    out_of_order = 0;
    bases[0] = 42'h00_0123_4560;
    bases[1] = 42'h00_0ABC_DEF1;
    bases[2] = 42'h3FF_FFFF_FFFF;
    bases[3] = 42'h15_5555_5554;

    // Every offset, element size and structure count, single and four-register loads mixed
    for (int offset = 0; offset < 128; offset++)
      for (int esize = 0; esize < 4; esize++)
        for (int nreg = 0; nreg < 4; nreg++) begin
          d = make_op(KIND_LOAD, {bases[random_range(0, 3)], 6'h0} + 48'(offset), random_pred(esize), esize, nreg, 0);
          if (chance(40))
            d.op.pred = '1;
          directed_q.push_back(d);
          if (directed_q.size() > 64)
            while (directed_q.size() >= 32)
              @(posedge clk);
        end
    drain();

    // Wrap at the top of the address space
    for (int offset = 0; offset < 64; offset += 3)
      for (int nreg = 0; nreg < 4; nreg++)
        directed_q.push_back(make_op(KIND_LOAD, 48'hFFFF_FFFF_FFC0 + 48'(offset), random_pred(offset % 4), offset % 4, nreg, 0));
    drain();

    // Illegal encodings, mixed with legal ops
    for (int n = 0; n < 200; n++) begin
      int pick;
      pick = random_range(0, 7);
      case (pick)
        0: d = make_op(2, random_addr(0, 0), random_pred(0), random_range(0, 3), random_range(0, 3), 0);
        1: d = make_op(3, random_addr(0, 0), random_pred(0), random_range(0, 7), random_range(0, 3), chance(50));
        2: d = make_op(random_range(0, 1), random_addr(0, 0), random_pred(0), random_range(4, 7), random_range(0, 3), chance(30));
        3: d = make_op(KIND_LOAD, random_addr(0, 0), random_pred(0), random_range(0, 3), random_range(1, 3), 1);
        4: d = make_op(KIND_STORE, random_addr(0, 0), random_pred(0), random_range(0, 3), random_range(0, 3), 1);
        5: d = make_op(KIND_LOAD, random_addr(0, 0), random_pred(0), random_range(0, 3), 0, 1);
        default: d = make_op(random_range(0, 1), random_addr(0, 0), random_pred(0), random_range(0, 3), random_range(0, 3), 0);
      endcase
      d.op.pred = random_pred(d.op.esize > 3 ? 0 : int'(d.op.esize));
      directed_q.push_back(d);
      if (directed_q.size() > 64)
        while (directed_q.size() >= 32)
          @(posedge clk);
    end
    drain();

    // Random traffic of every shape with ready ports
    run_ops(GEN_MIX, 400, 10);
    drain();
  endtask

  task automatic test_store();
    directed_t d;
    fixed_latency = 0;
    latency_min = 1;
    latency_max = 14;
    out_of_order = 1;
    req_ready_pct = '{70, 80};
    fault_pct = 8;
    run_ops(GEN_STORE, 900, 5);
    drain();

    // Stores with no active byte, with three lines and with a fault on one line
    directed_q.push_back(make_op(KIND_STORE, 48'h0000_1000_0010, 32'h0, 0, 3, 0));
    d = make_op(KIND_STORE, 48'h0000_1000_0030, 32'hFFFF_FFFF, 0, 3, 0);
    d.fault = {2'd2, 2'd3, 2'd2};
    directed_q.push_back(d);
    d = make_op(KIND_STORE, 48'h0000_1000_0070, 32'hFFFF_FFFF, 1, 2, 0);
    d.fault = {2'd3, 2'd2, 2'd2};
    directed_q.push_back(d);
    d = make_op(KIND_LOAD, 48'h0000_1000_0030, 32'hFFFF_FFFF, 0, 3, 0);
    d.fault = {2'd2, 2'd2, 2'd2};
    directed_q.push_back(d);
    drain();

    // A store then a load on one line, and on one address, streamed
    fault_pct = 0;
    req_ready_pct = '{100, 100};
    for (int n = 0; n < 100; n++) begin
      directed_q.push_back(make_op(KIND_STORE, 48'h0000_2000_0000 + 48'(random_range(0, 255)), random_pred(0), 0, random_range(0, 3), 0));
      directed_q.push_back(make_op(KIND_LOAD, 48'h0000_2000_0000 + 48'(random_range(0, 255)), random_pred(0), 0, random_range(0, 3), 0));
    end
    drain();
  endtask

  // First-fault cases, with NO_FF off or on
  task automatic first_fault_cases(bit no_ff);
    directed_t d;
    int id;
    int port;
    fixed_latency = 6;
    out_of_order = 1;
    fault_pct = 0;

    // DR-5: the upper line faults, with the first active element there or not
    d = make_op(KIND_LOAD, 48'h0000_3000_0030, 32'hFFFF_0000, 0, 0, 1);
    d.fault = {2'd2, 2'd3, 2'd2};
    directed_q.push_back(d);
    d = make_op(KIND_LOAD, 48'h0000_3000_0070, 32'hFFFF_FFFF, 0, 0, 1);
    d.fault = {2'd2, 2'd3, 2'd2};
    directed_q.push_back(d);

    // DR-4: both lines fault, upper first and then lower first
    d = make_op(KIND_LOAD, 48'h0000_3000_00B0, 32'hFFFF_FFFF, 0, 0, 1);
    d.fault = {2'd2, 2'd3, 2'd3};
    d.latency = {16'd0, 16'd2, 16'd12};
    directed_q.push_back(d);
    d = make_op(KIND_LOAD, 48'h0000_3000_0130, 32'hFFFF_FFFF, 0, 0, 1);
    d.fault = {2'd2, 2'd3, 2'd3};
    d.latency = {16'd0, 16'd12, 16'd2};
    directed_q.push_back(d);

    // A fault beyond the first active element, both return orders, every element size
    for (int esize = 0; esize < 4; esize++)
      for (int order = 0; order < 2; order++) begin
        d = make_op(KIND_LOAD, 48'h0000_3000_1000 + 48'(esize * 256 + order * 128 + 44), 32'hFFFF_FFFF, esize, 0, 1);
        d.fault = {2'd2, 2'd3, 2'd2};
        d.latency = order == 0 ? {16'd0, 16'd2, 16'd10} : {16'd0, 16'd10, 16'd2};
        directed_q.push_back(d);
        // Lower line faults on the first active element
        d = make_op(KIND_LOAD, 48'h0000_3000_2000 + 48'(esize * 256 + order * 128 + 20), 32'hFFFF_FFFF, esize, 0, 1);
        d.fault = {2'd2, 2'd2, 2'd3};
        d.latency = order == 0 ? {16'd0, 16'd2, 16'd10} : {16'd0, 16'd10, 16'd2};
        directed_q.push_back(d);
        // The first active element straddles the two lines
        d = make_op(KIND_LOAD, 48'h0000_3000_3000 + 48'(esize * 256 + order * 128 + 63), 32'hFFFF_FFFF, esize, 0, 1);
        d.fault = {2'd2, 2'd3, 2'd2};
        d.latency = order == 0 ? {16'd0, 16'd2, 16'd10} : {16'd0, 16'd10, 16'd2};
        directed_q.push_back(d);
      end
    drain();

    // DR-11: the lower line's port stalls, the upper line faults beyond the first element
    for (int esize = 1; esize < 4; esize++) begin
      d = make_op(KIND_LOAD, 48'h0000_3000_4000 + 48'(esize * 256 + 45), 32'hFFFF_FFFF, esize, 0, 1);
      d.fault = {2'd2, 2'd3, 2'd2};
      d.latency = {16'd0, 16'd1, 16'd1};
      port = int'(d.op.addr[6]);
      req_stall[port] = 1;
      id = next_id;
      directed_q.push_back(d);
      while (!(next_id > id && o_nresp[ring(id)] > 0))
        @(posedge clk);
      clocks(6);
      req_stall[port] = 0;
      drain();
      if (o_xfer_cyc[ring(id)][0] < o_resp_cyc[ring(id)][1] + 2)
        fail($sformatf("DR-11 case not reached: op %0d lower line (port %0d) sent in cycle %0d, upper line fault returned in cycle %0d", id, port, o_xfer_cyc[ring(id)][0], o_resp_cyc[ring(id)][1]));
      if (!no_ff && (o_clear[ring(id)] == NO_CLEAR || o_req[ring(id)][0].mask[63:60] != 4'hF))
        fail("bench: DR-11 case clears no requested byte of the lower line");
    end

    // Random first-fault traffic
    fixed_latency = 0;
    latency_min = 1;
    latency_max = 16;
    fault_pct = 15;
    req_ready_pct = '{75, 75};
    run_ops(GEN_FIRST_FAULT, 500, 5);
    drain();
    req_ready_pct = '{100, 100};
  endtask

  task automatic test_first_fault();
    directed_t d;
    first_fault_cases(0);
    write_chicken(32'h1);
    wait_chicken();
    first_fault_cases(1);
    write_chicken(32'h0);
    wait_chicken();

    // A plain load is decided by a fault on any of its lines: three-line
    // four-register loads, 32 in a row (one in every slot) for each case of
    // line 1 or line 2 faulting alone, with line 0 on either port
    // (address bit 6)
    fixed_latency = 3;
    out_of_order = 0;
    fault_pct = 0;
    for (int n = 0; n < 128; n++) begin
      d = make_op(KIND_LOAD, 48'h0000_5D00_0030 + 48'(n * 4096) + 48'((n / 32) % 2 * 64), 32'hFFFF_FFFF, 0, 3, 0);
      d.fault = n < 64 ? {2'd2, 2'd3, 2'd2} : {2'd3, 2'd2, 2'd2};
      directed_q.push_back(d);
    end
    drain();
  endtask

  task automatic test_random();
    fixed_latency = 0;
    out_of_order = 1;

    // Everything at once
    latency_min = 1;
    latency_max = 24;
    fault_pct = 5;
    req_ready_pct[0] = random_range(40, 90);
    req_ready_pct[1] = random_range(40, 90);
    vrf_ready_pct[0] = random_range(40, 90);
    vrf_ready_pct[1] = random_range(40, 90);
    run_ops(GEN_RANDOM, 900, 5);
    drain();

    // Four-register streams against a slow VRF
    fixed_latency = 4;
    out_of_order = 0;
    fault_pct = 0;
    req_ready_pct = '{100, 100};
    vrf_ready_pct[0] = random_range(25, 60);
    vrf_ready_pct[1] = random_range(25, 60);
    run_ops(GEN_LOAD4, 250, 0);
    drain();

    // Long random latency, many ops in flight, slow request ports
    fixed_latency = 0;
    out_of_order = 1;
    latency_min = 1;
    latency_max = 70;
    fault_pct = 3;
    req_ready_pct[0] = random_range(20, 60);
    req_ready_pct[1] = random_range(20, 60);
    vrf_ready_pct[0] = random_range(60, 100);
    vrf_ready_pct[1] = random_range(60, 100);
    run_ops(GEN_MIX, 600, 0);
    drain();
    req_ready_pct = '{100, 100};
    vrf_ready_pct = '{100, 100};
  endtask

  task automatic test_miss();
    directed_t d;
    int head;
    int miss_cyc;
    int run_start;
    int found;
    fixed_latency = 4;
    out_of_order = 0;

    // The head op misses both lines, and two-line loads stream behind it
    head = next_id;
    d = make_op(KIND_LOAD, 48'h0000_6600_0028, 32'hFFFF_FFFF, 0, 0, 0);
    d.latency = {16'd0, 16'd300, 16'd300};
    directed_q.push_back(d);
    run_ops(GEN_TWO_LINE, 700, 0);
    drain();
    miss_cyc = o_last_resp[ring(head)];
    $display("FIGURE miss_ops_in_flight %0d", max_in_flight);

    // First completion after the miss from which 64 ops complete one per cycle
    found = -1;
    for (int id = head + 1; id + 64 < next_id && found < 0; id++) begin
      if (o_done_cyc[ring(id)] >= miss_cyc) begin
        run_start = id;
        for (int n = 1; n <= 64; n++)
          if (o_done_cyc[ring(id + n)] != o_done_cyc[ring(id)] + n)
            run_start = -1;
        if (run_start >= 0)
          found = o_done_cyc[ring(id)] - miss_cyc;
      end
    end
    if (found < 0)
      fail("the load rate never came back to one per cycle after the miss");
    $display("FIGURE miss_recovery_cycles %0d", found);

    // Lines of younger ops that return during the miss wait in the line buffer
    apb_call(0, LB_FILLS, 0, CHECK_COUNTER);
    if (apb_read_data == 0)
      fail("LB_FILLS is zero after lines of younger ops returned during a miss");

    // A miss on one line of a four-register load, with four-register loads behind it
    head = next_id;
    d = make_op(KIND_LOAD, 48'h0000_6700_0010, 32'hFFFF_FFFF, 2, 3, 0);
    d.latency = {16'd200, 16'd0, 16'd0};
    directed_q.push_back(d);
    run_ops(GEN_LOAD4, 200, 0);
    drain();

    // Long in-order latency fills every slot
    max_in_flight = 0;
    fixed_latency = 60;
    run_ops(GEN_LOAD1, 300, 0);
    drain();
    $display("FIGURE long_latency_ops_in_flight %0d", max_in_flight);
    fixed_latency = 4;
  endtask

  task automatic test_reset();
    int uops_before;
    directed_t d;

    // CORE RESET IN MID-TRAFFIC
    write_chicken(32'h2);
    wait_chicken();
    fixed_latency = 0;
    out_of_order = 1;
    latency_min = 1;
    latency_max = 20;
    fault_pct = 5;
    req_ready_pct = '{80, 80};
    vrf_ready_pct = '{80, 80};
    gen_mode = GEN_RANDOM;
    gap_pct = 5;
    gen_left = 2000;
    clocks(300);

    // A counter read that waits while the core reset starts
    uops_before = count_uops;
    fork
      begin
        apb_call(0, UOPS_SENT, 0, CHECK_NONE);
        if (apb_dropped || (!apb_error && int'(apb_read_data) > uops_before + 64))
          fail($sformatf("counter read across a core reset: dropped %0d pslverr %0d value %0d", apb_dropped, apb_error, apb_read_data));
      end
      begin
        while (!(psel && penable))
          @(posedge clk);
        clocks(2);
        core_reset_start();
      end
    join
    garbage_returns = 1;
    #120.0;

    // DR-12: a counter read during the core reset ends at once with an error
    apb_call(0, OPS_DONE, 0, CHECK_NONE);
    if (!apb_error || apb_waits != 0)
      fail($sformatf("counter read during core reset: pslverr %0d after %0d wait states", apb_error, apb_waits));
    apb_call(0, FAULTS, 0, CHECK_NONE);
    if (!apb_error || apb_waits != 0)
      fail($sformatf("counter read during core reset: pslverr %0d after %0d wait states", apb_error, apb_waits));
    apb_expect(0, CHICKEN, 0, 0, 32'h2, 0);
    apb_expect(0, VERSION, 0, 0, 32'hA0, 0);
    apb_expect(0, CONFIG, 0, 0, 32'(regs_per_pass), 0);
    apb_expect(1, CHICKEN, 32'h2, 0, 0, 0);
    garbage_returns = 0;
    clocks(20);

    // An op offered in the first cycle after the reset ends
    d = make_op(KIND_LOAD, 48'h0000_4400_0021, 32'hFFFF_FFFF, 0, 3, 0);
    directed_q.push_front(d);
    core_reset_end();
    clocks(600);
    gen_left = 0;
    drain();
    wait_chicken();
    #200.0;
    check_counters();

    // Traffic with SERIAL copied back after the reset
    run_ops(GEN_MIX, 150, 0);
    drain();

    // APB RESET IN MID-TRAFFIC WITH A CHICKEN WRITE
    write_chicken(32'h0);
    wait_chicken();
    fault_pct = 12;
    gen_mode = GEN_FIRST_FAULT;
    gen_left = 2000;
    clocks(200);
    write_chicken(32'h1);
    clocks(100);

    // The reset drops a counter read in progress, and the core keeps its copy
    fork
      begin
        apb_call(0, UOPS_SENT, 0, CHECK_NONE);
        if (!apb_dropped)
          fail("counter read was not dropped by the APB reset");
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        @(negedge pclk);
        presetn = 0;
        chicken_reg = 0;
      end
    join
    repeat (12) @(posedge pclk);

    // An access in the first cycle after the APB reset ends
    chicken_quiet = 1;
    while (sensitive_offer())
      @(posedge clk);
    @(negedge pclk);
    presetn = 1;
    chicken_hold = 1;
    chicken_copy = 0;
    apb_expect(1, CHICKEN, 32'h3, 0, 0, 8);
    chicken_reg = 2'h3;
    chicken_copy = 2'h3;
    chicken_until = $realtime + 125.0 + 8.0 * period_ns;
    chicken_hold = 0;
    chicken_quiet = 0;
    apb_expect(0, CHICKEN, 0, 0, 32'h3, 0);
    clocks(300);
    gen_left = 0;
    drain();
    wait_chicken();
    check_counters();

    // An APB reset clears CHICKEN, and the zero reaches the copy
    gen_mode = GEN_FIRST_FAULT;
    gen_left = 2000;
    clocks(100);
    chicken_quiet = 1;
    while (sensitive_offer())
      @(posedge clk);
    @(negedge pclk);
    presetn = 0;
    chicken_reg = 0;
    repeat (5) @(negedge pclk);
    presetn = 1;
    chicken_copy = 0;
    chicken_until = $realtime + 125.0 + 8.0 * period_ns;
    chicken_quiet = 0;
    repeat (4) @(posedge pclk);
    apb_expect(0, CHICKEN, 0, 0, 32'h0, 0);
    clocks(400);
    gen_left = 0;
    drain();

    // Core resets in the middle of other traffic
    for (int n = 0; n < 4; n++) begin
      fixed_latency = 0;
      latency_min = 1;
      latency_max = 30;
      out_of_order = 1;
      fault_pct = 6;
      vrf_ready_pct[0] = n == 0 ? 30 : 85;
      vrf_ready_pct[1] = n == 0 ? 30 : 85;
      gen_mode = n == 0 ? GEN_LOAD4 : n == 1 ? GEN_FIRST_FAULT : n == 2 ? GEN_STORE : GEN_RANDOM;
      gen_left = 2000;
      clocks(random_range(40, 300));
      core_reset_start();
      clocks(random_range(3, 20));
      core_reset_end();
      clocks(200);
      gen_left = 0;
      drain();
      wait_chicken();
      check_counters();
    end
    vrf_ready_pct = '{100, 100};
    fault_pct = 0;
  endtask

  task automatic test_apb();
    int overlaps;

    // Registers, read-only writes and unmapped addresses
    apb_expect(0, CHICKEN, 0, 0, 32'h0, 0);
    apb_expect(0, VERSION, 0, 0, 32'h0000_00A0, 0);
    apb_expect(0, CONFIG, 0, 0, 32'(regs_per_pass), 0);
    write_chicken(32'hFFFF_FFFF);
    write_chicken(32'hFFFF_FFFE);
    write_chicken(32'h0000_0001);
    write_chicken(32'h0);
    apb_expect(1, VERSION, 32'hFFFF_FFFF, 1, 0, 0);
    apb_expect(1, CONFIG, 32'hFFFF_FFFF, 1, 0, 0);
    apb_expect(0, VERSION, 0, 0, 32'h0000_00A0, 0);
    apb_expect(0, CONFIG, 0, 0, 32'(regs_per_pass), 0);
    foreach (unmapped[n]) begin
      apb_expect(0, unmapped[n], 0, 1, 32'h0, 8);
      apb_expect(1, unmapped[n], 32'hFFFF_FFFF, 1, 0, 8);
      apb_expect(0, CHICKEN, 0, 0, 32'h0, 0);
    end

    // Counters: writes fail and change nothing
    run_ops(GEN_STORE, 100, 0);
    drain();
    check_counters();
    apb_expect(1, OPS_DONE, 32'h0, 1, 0, 8);
    apb_expect(1, UOPS_SENT, 32'h0, 1, 0, 8);
    apb_expect(1, LB_FILLS, 32'h0, 1, 0, 8);
    apb_expect(1, FAULTS, 32'h0, 1, 0, 8);
    check_counters();

    // Counters during traffic with faults
    fixed_latency = 0;
    out_of_order = 1;
    latency_min = 1;
    latency_max = 30;
    fault_pct = 10;
    gen_mode = GEN_RANDOM;
    gap_pct = 0;
    gen_left = 700;
    for (int n = 0; n < 12; n++)
      check_counters();
    while (gen_left != 0)
      @(posedge clk);
    drain();
    check_counters();

    // SERIAL: no request of an op before the older op completed
    fault_pct = 0;
    fixed_latency = 4;
    out_of_order = 0;
    serial_overlaps = 0;
    run_ops(GEN_MIX, 200, 0);
    drain();
    overlaps = serial_overlaps;
    write_chicken(32'h2);
    wait_chicken();
    serial_overlaps = 0;
    run_ops(GEN_MIX, 200, 0);
    drain();
    if (serial_overlaps != 0)
      fail("bench: SERIAL overlap not caught");
    if (overlaps == 0)
      fail("ops never overlapped without SERIAL, so SERIAL shows nothing");

    // SERIAL during changing ready and latency
    fixed_latency = 0;
    latency_min = 1;
    latency_max = 12;
    out_of_order = 1;
    req_ready_pct = '{60, 60};
    run_ops(GEN_RANDOM, 150, 0);
    drain();
    req_ready_pct = '{100, 100};

    // NO_FF: first-fault loads act as plain loads, and flagged stores and structures are legal
    write_chicken(32'h1);
    wait_chicken();
    fault_pct = 15;
    run_ops(GEN_FIRST_FAULT, 300, 0);
    drain();
    write_chicken(32'h3);
    wait_chicken();
    run_ops(GEN_FIRST_FAULT, 100, 0);
    drain();
    write_chicken(32'h0);
    wait_chicken();
    run_ops(GEN_FIRST_FAULT, 200, 0);
    drain();
    fault_pct = 0;
    check_counters();
  endtask

  // Slot of the next accepted op, when the block takes its slots in turn from 0 after a core reset
  function automatic int turn_slot();
    return (next_id - epoch_id) & 31;
  endfunction

  // Illegal ops take a slot each and send nothing, so that the next op takes slot s
  task automatic fill_to_slot(int s);
    int count;
    count = (s - turn_slot()) & 31;
    for (int n = 0; n < count; n++)
      directed_q.push_back(make_op(3, 48'h0000_0BAD_0000, 32'hFFFF_FFFF, 0, 0, 0));
    drain();
  endtask

  // A VRF port that takes nothing: registers wait in the result buffer and
  // requests stop while accepted ops still have requests to send
  task automatic result_buffer_cases();
    for (int port = 0; port < 2; port++) begin
      drain();
      fixed_latency = 4;
      out_of_order = 0;
      fault_pct = 0;
      vrf_ready_pct[port] = 0;
      gen_mode = port == 0 ? GEN_LOAD1 : GEN_LOAD4;
      gap_pct = 0;
      gen_left = 100000;
      clocks(600);
      if (cyc - last_request_cyc < 300)
        fail($sformatf("VRF port %0d took nothing for 600 cycles and requests did not stop (last in cycle %0d)", port, last_request_cyc));
      if (req_q[0].size() + req_q[1].size() == 0)
        fail($sformatf("VRF port %0d took nothing and requests stopped only when every accepted op had sent them (%0d ops in flight)", port, rob_q.size()));
      $display("result buffer: VRF port %0d stalled, requests stopped with %0d ops in flight and %0d requests not sent",
               port, rob_q.size(), req_q[0].size() + req_q[1].size());
      gen_left = 0;
      vrf_ready_pct[port] = 100;
      drain();
    end
  endtask

  // A failed load leaves the head while one of its lines waits in the line
  // buffer and that bank takes returns, in every slot and with either line
  // faulting; loads behind it must still be sent
  task automatic drop_cases();
    directed_t d;
    int head;
    int failed;
    int port;
    int reached;
    bit after [2];
    logic [47:0] base;
    fixed_latency = 4;
    out_of_order = 0;
    fault_pct = 0;
    reached = 0;
    for (int s = 0; s < 32; s++)
      for (int good = 0; good < 2; good++) begin
        fill_to_slot((s - 1) & 31);
        base = 48'h0000_5100_0000 + 48'((s * 2 + good) * 1024);
        port = good;
        head = next_id;
        failed = next_id + 1;

        // The head load misses on the other port
        d = make_op(KIND_LOAD, base + 48'h208 + 48'((1 - port) * 64), 32'hFFFF_FFFF, 0, 0, 0);
        d.latency = {16'd0, 16'd0, 16'd60};
        d.fault = {2'd2, 2'd2, 2'd2};
        directed_q.push_back(d);

        // A plain two-line load: the good line returns into the line buffer, then the other faults
        d = make_op(KIND_LOAD, base + 48'h030, 32'hFFFF_FFFF, 0, 0, 0);
        d.latency = '0;
        d.fault = '0;
        d.latency[good] = 16'd20;
        d.latency[1 - good] = 16'd26;
        d.fault[good] = 2'd2;
        d.fault[1 - good] = 2'd3;
        directed_q.push_back(d);

        // Loads whose lines return on the good line's port around the end of the miss
        for (int n = 0; n < 8; n++) begin
          d = make_op(KIND_LOAD, base + 48'h100 + 48'((n % 2) * 128 + port * 64 + random_range(0, 31)), 32'hFFFF_FFFF, 0, 0, 0);
          d.latency = {16'd0, 16'd0, 16'd56};
          d.fault = {2'd2, 2'd2, 2'd2};
          directed_q.push_back(d);
        end

        // Loads that are sent after the failed load has left
        for (int n = 0; n < 2; n++)
          directed_q.push_back(make_op(KIND_LOAD, base + 48'h300 + 48'(random_range(0, 255)), 32'hFFFF_FFFF, random_range(0, 3), random_range(0, 3), 0));
        drain();

        if (o_status[ring(failed)] != STATUS_FAULT)
          fail($sformatf("bench: drop case op %0d did not fault", failed));
        after[0] = 0;
        after[1] = 0;
        for (int y = failed + 1; y < failed + 9; y++)
          for (int n = 0; n < 2; n++)
            if (o_resp_cyc[ring(y)][0] == o_resp_cyc[ring(head)][0] + n + 1)
              after[n] = 1;
        if (o_slot[ring(failed)] == s && o_resp_cyc[ring(failed)][good] < o_resp_cyc[ring(failed)][1 - good]
            && o_resp_cyc[ring(failed)][1 - good] < o_resp_cyc[ring(head)][0] && after[0] && after[1])
          reached++;
      end
    $display("drop cases: %0d of 64 reached", reached);
    if (reached < 32)
      fail($sformatf("bench: only %0d of 64 drop cases reached their slot and timing", reached));
  endtask

  // The load search across the slot wrap: two loads leave the head in
  // consecutive cycles, with 22 ops that write no register behind them, then
  // two loads on one port, the second of which returns as the first leaves
  task automatic wrap_cases();
    directed_t d;
    int first;
    int last;
    int reached;
    int b_slots [3] = '{9, 20, 30};
    logic [47:0] base;
    fixed_latency = 4;
    out_of_order = 0;
    fault_pct = 0;
    reached = 0;
    for (int k = 0; k < 3; k++)
      for (int late = 13; late <= 21; late++) begin
        fill_to_slot((b_slots[k] - 1) & 31);
        base = 48'h0000_5300_0000 + 48'((k * 16 + late) * 1024);
        first = next_id;
        last = next_id + 25;
        d = make_op(KIND_LOAD, base + 48'h008, 32'hFFFF_FFFF, 0, 0, 0);
        d.latency = {16'd0, 16'd0, 16'd40};
        directed_q.push_back(d);
        d = make_op(KIND_LOAD, base + 48'h048, 32'hFFFF_FFFF, 0, 0, 0);
        d.latency = {16'd0, 16'd0, 16'd40};
        directed_q.push_back(d);
        for (int n = 0; n < 22; n++)
          directed_q.push_back(n % 2 == 0 ? make_op(KIND_STORE, base + 48'h100, 32'h0, 0, 3, 0)
                                          : make_op(3, base + 48'h100, 32'hFFFF_FFFF, 0, 0, 0));
        d = make_op(KIND_LOAD, base + 48'h208, 32'hFFFF_FFFF, 0, 0, 0);
        d.latency = {16'd0, 16'd0, 16'd70};
        directed_q.push_back(d);
        d = make_op(KIND_LOAD, base + 48'h288, 32'hFFFF_FFFF, 0, 0, 0);
        d.latency = {16'd0, 16'd0, 16'(late)};
        directed_q.push_back(d);
        drain();
        if (o_slot[ring(first + 1)] == b_slots[k] && o_resp_cyc[ring(last)][0] == o_resp_cyc[ring(first)][0] + 2)
          reached++;
      end
    $display("wrap cases: %0d of 3 slots reached with the last load returning two cycles after the first", reached);
    if (reached < 3)
      fail($sformatf("bench: only %0d of 3 wrap cases reached their slot and timing", reached));
  endtask

  // Slot reuse with an empty window: a load in slot 0 leaves while slots 1
  // to 31 hold illegal ops, so the head moves to the tail in slot 0, and the
  // next load in slot 0 merges a line into the window half that the old load
  // used. The old load leaves with its register written, or on a fault of
  // its second line after its first line merged. The new load's register is
  // judged by the scoreboard against the reference model.
  task automatic reuse_cases();
    directed_t d;
    int old_id;
    int new_id;
    int reached;
    bit differs;
    logic [5:0] offset;
    logic [7:0] old_byte;
    logic [7:0] new_byte;
    logic [47:0] old_addr [2] = '{48'h0000_0000_1000, 48'h0000_0000_3030};
    logic [47:0] new_addr [2] = '{48'h0000_0000_2000, 48'h0000_0000_4020};
    fixed_latency = 4;
    out_of_order = 0;
    fault_pct = 0;
    reached = 0;
    for (int faulted = 0; faulted < 2; faulted++) begin
      fill_to_slot(0);
      old_id = next_id;
      new_id = next_id + 32;

      // The old load's lines return once every illegal op is in
      d = make_op(KIND_LOAD, old_addr[faulted], 32'hFFFF_FFFF, 0, 0, 0);
      d.latency = {16'd0, 16'd90, 16'd80};
      d.fault = {2'd2, faulted ? 2'd3 : 2'd2, 2'd2};
      directed_q.push_back(d);
      for (int n = 0; n < 31; n++)
        directed_q.push_back(make_op(3, 48'h0000_0BAD_0000, 32'hFFFF_FFFF, 0, 0, 0));
      d = make_op(KIND_LOAD, new_addr[faulted], 32'hFFFF_FFFF, 0, 0, 0);
      d.fault = {2'd2, 2'd2, 2'd2};
      directed_q.push_back(d);
      drain();

      // An old byte in the new load's half that an OR would show
      differs = 0;
      for (int b = 0; b < 32; b++) begin
        offset = new_addr[faulted][5:0] + 6'(b);
        old_byte = memory_byte(seed, {old_addr[faulted][47:6], offset});
        new_byte = memory_byte(seed, new_addr[faulted] + 48'(b));
        if (offset >= old_addr[faulted][5:0] && (old_byte | new_byte) != new_byte)
          differs = 1;
      end
      if (!differs)
        fail("bench: slot reuse case has no old byte that would change the new load's data");
      if (o_status[ring(old_id)] != (faulted ? STATUS_FAULT : STATUS_OK) || o_status[ring(new_id)] != STATUS_OK)
        fail($sformatf("bench: slot reuse case %0d ended with status %0d and %0d", faulted, o_status[ring(old_id)], o_status[ring(new_id)]));
      if (o_slot[ring(old_id)] == 0 && o_slot[ring(new_id)] == 0 && o_accept[ring(new_id - 1)] < o_last_resp[ring(old_id)])
        reached++;
    end
    $display("slot reuse: %0d of 2 cases left slot 0 with 31 illegal ops behind and reused it", reached);
    if (reached < 2)
      fail($sformatf("bench: only %0d of 2 slot reuse cases reached their slot and timing", reached));
  endtask

  task automatic test_slots();
    result_buffer_cases();
    drop_cases();
    wrap_cases();
    reuse_cases();
    run_ops(GEN_MIX, 200, 0);
    drain();
  endtask

  // CORNER CASES

  // A late line of the head op: two-line four-register loads back to back,
  // the first one's lines return late and the L1D keeps order, so the lines
  // of the others follow one per cycle while older registers wait for the
  // write ports; nothing may be lost
  task automatic late_return_case(int late, int vrf, int count);
    directed_t d;
    int first;
    first = next_id;
    for (int n = 0; n < count; n++) begin
      d = make_op(KIND_LOAD, 48'h0000_6900_0000 + 48'(((late * 8 + vrf) * 8 + n) * 128), 32'hFFFF_FFFF, random_range(0, 3), 3, 0);
      if (n == 0)
        d.latency = {16'd0, 16'(4 + late), 16'(4 + late)};
      directed_q.push_back(d);
    end

    // VRF ports low from the first op's first response, both or port 0 alone
    vrf_hook_id = vrf == 0 ? -1 : first;
    vrf_hook_length[0] = vrf == 0 ? 0 : 4 + vrf;
    vrf_hook_length[1] = vrf >= 4 ? 0 : vrf_hook_length[0];
    drain();
    vrf_hook_id = -1;
  endtask

  task automatic test_late_returns();
    int hits;
    fixed_latency = 4;
    out_of_order = 0;
    fault_pct = 0;
    fifo_returns = 1;

    // +random_only leaves the directed cases out, to see what the random part finds alone
    if (!$test$plusargs("random_only")) begin
      for (int late = 1; late <= 8; late++)
        for (int vrf = 0; vrf < 6; vrf++)
          for (int count = 5; count <= 7; count += 2)
            late_return_case(late, vrf, count);
      $display("late returns: %0d directed", late_hits);
      if (late_hits == 0)
        fail("bench: no directed late return reached the head op with two older loads writing");
    end

    // The same from random in-order latency and VRF ready
    hits = late_hits;
    fixed_latency = 0;
    latency_min = 1;
    latency_max = 12;
    vrf_ready_pct[0] = random_range(50, 90);
    vrf_ready_pct[1] = random_range(50, 90);
    run_ops(GEN_LATE, 800, 0);
    drain();
    $display("late returns: %0d from random latency and VRF ready", late_hits - hits);
    if (late_hits == hits)
      fail("bench: random latency and VRF ready never reached a late return of the head op");
    fifo_returns = 0;
    vrf_ready_pct = '{100, 100};
  endtask

  // A load whose lines have returned waits for a VRF port: it completes in
  // the cycle of its last write transfer or later, and its registers are
  // not freed before
  task automatic test_vrf_hold();
    directed_t d;
    int id;
    int length;
    int reached;
    fixed_latency = 4;
    out_of_order = 0;
    fault_pct = 0;
    reached = 0;
    for (int nreg = 0; nreg < 4; nreg++)
      for (int mode = 0; mode < 3; mode++)
        for (int hold = 0; hold < 3; hold++) begin
          length = hold == 0 ? 8 : hold == 1 ? 20 : 60;
          id = next_id;
          d = make_op(KIND_LOAD, 48'h0000_4A00_0000 + 48'(((nreg * 4 + mode) * 4 + hold) * 256 + random_range(0, 63)), 32'hFFFF_FFFF, random_range(0, 3), nreg, 0);
          directed_q.push_back(d);

          // A load behind it, and a load that faults while the ports are held
          d = make_op(KIND_LOAD, 48'h0000_4B00_0000 + 48'(((nreg * 4 + mode) * 4 + hold) * 256), random_pred(0), 0, random_range(0, 3), 0);
          directed_q.push_back(d);
          d = make_op(KIND_LOAD, 48'h0000_4B00_0080 + 48'(((nreg * 4 + mode) * 4 + hold) * 256), 32'hFFFF_FFFF, 1, 1, 0);
          d.fault = {2'd3, 2'd3, 2'd3};
          directed_q.push_back(d);

          // Both ports, port 0 or port 1 low from the first response
          vrf_hook_id = id;
          vrf_hook_length[0] = mode != 2 ? length : 0;
          vrf_hook_length[1] = mode != 1 ? length : 0;
          drain();
          vrf_hook_id = -1;
          if (o_last_write[ring(id)] >= o_last_resp[ring(id)] + 8)
            reached++;
        end
    $display("VRF hold: %0d of 36 loads waited for a port after their last response", reached);
    if (reached < 30)
      fail($sformatf("bench: only %0d of 36 loads waited for a VRF port", reached));

    // Random traffic against slow VRF ports
    fixed_latency = 0;
    out_of_order = 1;
    latency_min = 1;
    latency_max = 20;
    fault_pct = 5;
    vrf_ready_pct[0] = random_range(15, 35);
    vrf_ready_pct[1] = random_range(15, 35);
    run_ops(GEN_MIX, 300, 0);
    drain();
    vrf_ready_pct = '{100, 100};
    fault_pct = 0;
  endtask

  // Both resets at once, as at power-up
  task automatic both_resets();
    drain();
    chicken_quiet = 1;
    core_reset_start();
    @(negedge pclk);
    presetn = 0;
    chicken_reg = 0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    clocks(4);
    core_reset_end();
    wait_chicken();
  endtask

  // Ops that show the copy: a first-fault store and a first-fault
  // two-register load are legal only with NO_FF, and SERIAL holds the
  // request of a load until a slow older load has completed
  task automatic chicken_ops(string when);
    directed_t d;
    int first;
    bit overlapped;
    fixed_latency = 4;
    out_of_order = 0;
    fault_pct = 0;
    first = next_id;
    directed_q.push_back(make_op(KIND_STORE, 48'h0000_4C00_0010, 32'hFFFF_FFFF, 0, 0, 1));
    directed_q.push_back(make_op(KIND_LOAD, 48'h0000_4C00_0110, 32'hFFFF_FFFF, 2, 1, 1));
    d = make_op(KIND_LOAD, 48'h0000_4C00_0200, 32'hFFFF_FFFF, 0, 0, 0);
    d.latency = {16'd0, 16'd0, 16'd40};
    directed_q.push_back(d);
    directed_q.push_back(make_op(KIND_LOAD, 48'h0000_4C00_0300, 32'hFFFF_FFFF, 0, 0, 0));
    drain();
    for (int y = first; y < first + 4; y++)
      if (o_no_ff[ring(y)] != chicken_copy[0] || o_serial[ring(y)] != chicken_copy[1] || o_open[ring(y)])
        fail("bench: a chicken probe op was accepted while the copy could change");
    overlapped = o_first_req[ring(first + 3)] <= o_done_cyc[ring(first + 2)];
    if (!chicken_copy[1] && !overlapped)
      fail($sformatf("%s: a load waited for the older load to complete, as under SERIAL, but the copy should be %0d", when, chicken_copy));
    if (chicken_copy[1] && overlapped)
      fail($sformatf("%s: SERIAL is set in the copy and a load sent its request before the older load completed", when));
  endtask

  task automatic chicken_probe(string when);
    apb_expect(0, CHICKEN, 0, 0, {30'h0, chicken_reg}, 0);
    chicken_ops(when);
  endtask

  // Each reset alone after an odd and an even number of CHICKEN writes
  task automatic test_chicken_reset();
    logic [1:0] value;
    string reset_name [2] = '{"core", "APB"};
    for (int kind = 0; kind < 2; kind++)
      for (int writes = 1; writes <= 4; writes++) begin
        value = 2'((writes + kind) % 3 + 1);
        $display("chicken reset: %s reset alone after %0d writes, the last of %0d, from cycle %0d", reset_name[kind], writes, value, cyc);
        both_resets();
        for (int n = 1; n <= writes; n++)
          write_chicken(n == writes ? 32'(value) : 32'(value ^ 2'(n)));
        wait_chicken();
        chicken_probe($sformatf("%0d writes of %0d", writes, value));
        if (kind == 0) begin
          // Core reset alone: the register stays and is sent to the copy again
          core_reset_start();
          clocks(random_range(3, 20));
          apb_expect(0, CHICKEN, 0, 0, {30'h0, chicken_reg}, 0);
          core_reset_end();
          wait_chicken();
          chicken_probe($sformatf("core reset after %0d writes of %0d", writes, value));
        end else begin
          // APB reset alone: the core keeps its copy during the reset, then takes the zero
          @(negedge pclk);
          presetn = 0;
          chicken_reg = 0;
          repeat (6) @(posedge pclk);
          chicken_ops($sformatf("during an APB reset after %0d writes of %0d", writes, value));
          chicken_quiet = 1;
          @(negedge pclk);
          presetn = 1;
          chicken_hold = 1;
          chicken_copy = 0;
          chicken_until = $realtime + 125.0 + 8.0 * period_ns;
          chicken_hold = 0;
          chicken_quiet = 0;
          wait_chicken();
          chicken_probe($sformatf("APB reset after %0d writes of %0d", writes, value));
        end
      end
  endtask

  // A first-fault load (esize, line offset) whose lower line waits on its
  // port while the upper line faults beyond the first active element. Kind
  // of the op behind it: 0 a load on the upper port, 1 a first-fault load
  // there, 2 a store there, 3 a load on both ports. With older set, a load
  // before it waits on the lower port, so the lower line waits behind it.
  // Ready rises delay cycles after the fault on each port.
  int ff_case_count = 0;

  task automatic ff_clear_case(int esize, int offset, int other, int delay_low, int delay_high, bit older, output bit waited, output bit cut);
    directed_t d;
    int a;
    int b;
    int low;
    int high;
    int t;
    int point;
    logic [47:0] base;
    low = ff_case_count % 2;
    high = 1 - low;
    base = 48'h0000_4E00_0000 + 48'(ff_case_count * 1024 + low * 64);
    ff_case_count++;
    fixed_latency = 3;
    out_of_order = 0;
    fault_pct = 0;
    req_budget[low] = 0;
    req_budget[high] = 1;
    if (older) begin
      // Bytes 32 to 63 of its line, where the clear of the next op lies
      d = make_op(KIND_LOAD, base + 48'h220, 32'hFFFF_FFFF, 0, 0, 0);
      directed_q.push_back(d);
    end
    a = next_id + directed_q.size();
    b = a + 1;
    d = make_op(KIND_LOAD, base + 48'(offset), 32'hFFFF_FFFF, esize, 0, 1);
    d.fault = {2'd2, 2'd3, 2'd2};
    d.latency = {16'd0, 16'd1, 16'd2};
    directed_q.push_back(d);
    case (other)
      0: d = make_op(KIND_LOAD, base + 48'h140, 32'hFFFF_FFFF, esize, 0, 0);
      1: d = make_op(KIND_LOAD, base + 48'h140, 32'hFFFF_FFFF, esize, 0, 1);
      2: d = make_op(KIND_STORE, base + 48'h140, 32'hFFFF_FFFF, esize, 0, 0);
      default: d = make_op(KIND_LOAD, base + 48'h120, 32'hFFFF_FFFF, esize, 1, 0);
    endcase
    d.fault = {2'd2, 2'd2, 2'd2};
    directed_q.push_back(d);
    fault_hook_id = a;
    fault_hook_delay[low] = delay_low;
    fault_hook_delay[high] = delay_high;

    // Without the clear (a rule that holds the upper line back), open the ports after a while
    t = cyc;
    while (cyc < t + 60 && !(next_id > a && o_nclear[ring(a)] > 0))
      @(posedge clk);
    if (!(next_id > a && o_nclear[ring(a)] > 0)) begin
      req_budget = '{-1, -1};
      req_release_cyc = '{0, 0};
    end
    drain();
    fault_hook_id = -1;
    fault_hook_delay = '{-1, -1};
    req_budget = '{-1, -1};
    req_release_cyc = '{0, 0};

    // Reached: another op's request waited at the fault, the lower line left two cycles after it or later and lost bytes
    waited = 0;
    cut = 0;
    if (o_nclear[ring(a)] > 0) begin
      t = o_clear_cyc[ring(a)][0];
      point = o_clear_point[ring(a)][0];
      waited = o_wait_first[ring(b)] >= 0 && o_wait_first[ring(b)] <= t && o_xfer_cyc[ring(b)][o_nreq[ring(b)] - 1] > t;
      if (older)
        waited |= o_wait_first[ring(a - 1)] >= 0 && o_wait_first[ring(a - 1)] <= t && o_xfer_cyc[ring(a - 1)][0] > t;
      if (o_xfer_cyc[ring(a)][0] >= t + 2)
        for (int x = 0; x < 64; x++)
          if (o_req[ring(a)][0].mask[x] && byte_offset(o_op[ring(a)], 0, x) >= point)
            cut = 1;
    end
  endtask

  task automatic test_ff_clear();
    bit waited;
    bit cut;
    int waits;
    int cuts;
    int cases;
    int offset;
    waits = 0;
    cuts = 0;
    cases = 0;
    for (int esize = 1; esize < 4; esize++)
      for (int other = 0; other < 4; other++)
        for (int delay = 0; delay < 5; delay++)
          for (int older = 0; older < 2; older++) begin
            // The case's geometry for 8-byte elements, else an element that crosses the line
            offset = esize == 3 ? (delay % 2 == 0 ? 36 : 44) : 64 - 4 * (1 << esize) - (1 << (esize - 1)) * (1 - delay % 2);
            ff_clear_case(esize, offset, other, delay, 4 - delay, older != 0, waited, cut);
            cases++;
            if (waited)
              waits++;
            if (cut)
              cuts++;
          end
    $display("first-fault clears: %0d cases, %0d with the other op's request waiting at the fault, %0d with the lower line cut after it waited",
             cases, waits, cuts);
    $display("first-fault clears: %0d while another op's request waited, %0d while the op's own request waited", clear_other_hits, clear_own_hits);
    if (waits < cases / 4 || cuts < cases / 4)
      fail("bench: too few first-fault clear cases reached the waiting requests");

    // Random first-fault traffic on slow request ports
    fixed_latency = 0;
    latency_min = 1;
    latency_max = 12;
    out_of_order = 1;
    fault_pct = 20;
    req_ready_pct = '{35, 35};
    run_ops(GEN_FIRST_FAULT, 500, 0);
    drain();
    req_ready_pct = '{100, 100};
    fault_pct = 0;
  endtask

  // Lines and ops with no active byte
  task automatic test_empty();
    directed_t d;
    int id;
    int empty_lines;
    int empty_ops;
    fixed_latency = 5;
    out_of_order = 0;
    fault_pct = 0;

    // A loop tail from byte 48 of a page's last line: the line in the next
    // page has an empty mask and would fault; then the first line empty
    for (int esize = 0; esize < 4; esize++)
      for (int ff = 0; ff < 2; ff++) begin
        d = make_op(KIND_LOAD, 48'h0000_5800_0FF0 + 48'((esize * 2 + ff) * 4096), 32'h0000_FFFF, esize, 0, ff[0]);
        d.fault = {2'd2, 2'd3, 2'd2};
        directed_q.push_back(d);
        d = make_op(KIND_LOAD, 48'h0000_5900_0FF0 + 48'((esize * 2 + ff) * 4096), 32'hFFFF_0000, esize, 0, ff[0]);
        d.fault = {2'd2, 2'd2, 2'd3};
        directed_q.push_back(d);
        d = make_op(KIND_STORE, 48'h0000_5A00_0FF0 + 48'((esize * 2 + ff) * 4096), ff ? 32'hFFFF_0000 : 32'h0000_FFFF, esize, 0, 0);
        d.fault = ff ? {2'd2, 2'd2, 2'd3} : {2'd2, 2'd3, 2'd2};
        directed_q.push_back(d);
      end

    // Three-line images with the first, the last or both end lines empty
    for (int kind = 0; kind < 2; kind++) begin
      d = make_op(kind, 48'h0000_5B00_0030, 32'h000F_FFFF, 0, 3, 0);
      d.fault = {2'd3, 2'd2, 2'd2};
      directed_q.push_back(d);
      d = make_op(kind, 48'h0000_5B00_0130, 32'hFFFF_FFF0, 0, 3, 0);
      d.fault = {2'd2, 2'd2, 2'd3};
      directed_q.push_back(d);
      d = make_op(kind, 48'h0000_5B00_0230, 32'h000F_FFF0, 0, 3, 0);
      d.fault = {2'd3, 2'd2, 2'd3};
      directed_q.push_back(d);
    end
    drain();

    // No active byte, behind a slow load, back to back and between loads
    for (int pass = 0; pass < 2; pass++) begin
      d = make_op(KIND_LOAD, 48'h0000_5C00_0000 + 48'(pass * 4096), 32'hFFFF_FFFF, 0, 3, 0);
      d.latency = {16'd40, 16'd40, 16'd40};
      directed_q.push_back(d);
      for (int nreg = 0; nreg < 4; nreg++)
        for (int esize = 0; esize < 4; esize++) begin
          d = make_op(KIND_LOAD, random_addr(esize, 0), random_word(), esize, nreg, nreg == 0 && esize % 2 == pass);
          for (int i = 0; i < 32; i += 1 << esize)
            d.op.pred[i] = 1'b0;
          d.fault = {2'd3, 2'd3, 2'd3};
          directed_q.push_back(d);
          if (esize == 2) begin
            d.op.kind = 2'(KIND_STORE);
            d.op.ff = 0;
            directed_q.push_back(d);
          end
          if (esize == 3 && pass == 1)
            directed_q.push_back(make_op(KIND_LOAD, random_addr(0, 0), 32'hFFFF_FFFF, 0, nreg, 0));
        end
      drain();
    end

    // VRF ports held: the zero writes wait, and so does completion
    id = next_id;
    d = make_op(KIND_LOAD, 48'h0000_5D00_0000, 32'hFFFF_FFFF, 0, 1, 0);
    directed_q.push_back(d);
    for (int nreg = 0; nreg < 4; nreg++)
      directed_q.push_back(make_op(KIND_LOAD, 48'h0000_5D00_1000, 32'h0, 0, nreg, nreg == 0));
    vrf_hook_id = id;
    vrf_hook_length = '{40, 40};
    drain();
    vrf_hook_id = -1;
    for (int y = id + 1; y < id + 5; y++)
      if (o_done_cyc[ring(y)] < o_first_resp[ring(id)] + 40)
        fail($sformatf("bench: load %0d with no active byte completed in cycle %0d while the VRF ports were held", y, o_done_cyc[ring(y)]));

    // As the first op after a core reset
    core_reset_start();
    clocks(6);
    directed_q.push_front(make_op(KIND_LOAD, 48'h0000_5E00_0000, 32'h0, 1, 3, 0));
    core_reset_end();
    drain();
    wait_chicken();

    // Random traffic with many empty ops and lines
    fixed_latency = 0;
    latency_min = 1;
    latency_max = 20;
    out_of_order = 1;
    fault_pct = 8;
    req_ready_pct[0] = random_range(60, 90);
    req_ready_pct[1] = random_range(60, 90);
    vrf_ready_pct[0] = random_range(50, 90);
    vrf_ready_pct[1] = random_range(50, 90);
    id = next_id;
    run_ops(GEN_EMPTY, 900, 0);
    drain();
    empty_lines = 0;
    empty_ops = 0;
    for (int y = id; y < next_id; y++)
      if (!illegal(o_op[ring(y)], o_no_ff[ring(y)])) begin
        if (!any_active(o_op[ring(y)]))
          empty_ops++;
        else if (o_nreq[ring(y)] < line_count(o_op[ring(y)]))
          empty_lines++;
      end
    $display("empty: %0d random ops with no active byte, %0d with an empty line", empty_ops, empty_lines);
    if (empty_ops < 50 || empty_lines < 50)
      fail("bench: too few random ops with no active byte or with an empty line");
    req_ready_pct = '{100, 100};
    vrf_ready_pct = '{100, 100};
    fault_pct = 0;
  endtask

  // Four-register loads at full rate, every fourth one with no active byte.
  // Such a load sends no line but still writes its four registers with
  // zeros, so it must wait out the pacing of the load before it and pace the
  // load after it, or the stream falls behind its stated rate (Interface
  // specification, Performance: four-register loads one every two cycles at
  // every supported REGS_PER_PASS). Response latencies 1 and 4, in order.
  task automatic test_empty_rate();
    directed_t d;
    int start;
    real rate;
    int latencies [2] = '{1, 4};
    out_of_order = 0;
    fault_pct = 0;
    req_ready_pct = '{100, 100};
    vrf_ready_pct = '{100, 100};
    foreach (latencies[l]) begin
      fixed_latency = latencies[l];
      start = next_id;
      for (int n = 0; n < 200; n++) begin
        d = make_op(KIND_LOAD, {42'h00_0074_0000 + 42'(l * 4096 + n * 3), 6'h00}, n % 4 == 3 ? 32'h0 : 32'hFFFF_FFFF,
                    (n / 4) % 4, 3, 0);
        directed_q.push_back(d);
      end
      drain();
      rate = cycles_per_op(start + 20, start + 180);
      $display("empty_rate: latency %0d, REGS_PER_PASS %0d: %0.3f cycles per four-register load, one in four with no active byte",
               latencies[l], regs_per_pass, rate);
      if (rate > 2.0)
        fail($sformatf("four-register loads with one in four empty ran at %0.3f cycles per op at latency %0d, above the stated 2",
                       rate, latencies[l]));
    end
  endtask

  logic [11:0] unmapped [8] = '{12'h00C, 12'h020, 12'h024, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h011};

  // MAIN

  int part_start;

  task automatic run_test(string name);
    case (name)
      "empty_rate": test_empty_rate();
      "workload": test_workload();
      "align": test_align();
      "store": test_store();
      "first_fault": test_first_fault();
      "random": test_random();
      "miss": test_miss();
      "reset": test_reset();
      "apb": test_apb();
      "slots": test_slots();
      "late_returns": test_late_returns();
      "vrf_hold": test_vrf_hold();
      "chicken_reset": test_chicken_reset();
      "ff_clear": test_ff_clear();
      "empty": test_empty();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    test_part = test_name;
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    for (int s = 0; s < 32; s++)
      slot_owner[s] = -1;
    for (int r = 0; r < 128; r++)
      pdst_busy[r] = 0;

    // Both resets at start
    rst_n = 0;
    presetn = 0;
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1;
    clocks(12);
    core_reset_end();
    wait_chicken();

    apb_call(0, CONFIG, 0, CHECK_NONE);
    regs_per_pass = int'(apb_read_data[2:0]);
    if (apb_error || apb_waits != 0 || apb_read_data[31:3] != 0 || regs_per_pass < 2 || regs_per_pass > 4)
      fail($sformatf("CONFIG read %h pslverr %0d waits %0d: REGS_PER_PASS must be 2 to 4", apb_read_data, apb_error, apb_waits));
    apb_expect(0, VERSION, 0, 0, 32'h0000_00A0, 0);

    // Several tests run one after the other when their names are separated by commas
    part_start = 0;
    for (int c = 0; c <= test_name.len(); c++)
      if (c == test_name.len() || test_name[c] == ",") begin
        test_part = test_name.substr(part_start, c - 1);
        part_start = c + 1;
        $display("test %s starts in cycle %0d", test_part, cyc);
        run_test(test_part);
      end

    drain();
    check_counters();
    if (rob_q.size() != 0 || vrf_q[0].size() != 0 || vrf_q[1].size() != 0)
      fail("ops left in the scoreboard at the end");
    $display("test %s: %0d ops, %0d uncontended, worst return to write %0d, at most %0d in flight", test_name, next_id, uncontended_count, worst_latency, max_in_flight);
    $display("FIGURE cycles %0d", cyc);
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
