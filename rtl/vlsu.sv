// Vector load/store cracker: dispatch to L1D line requests, returned lines to VRF registers.
module vlsu #(
  parameter int REGS_PER_PASS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         disp_valid,
  output logic         disp_ready,
  input  logic [1:0]   disp_kind,
  input  logic [47:0]  disp_addr,
  input  logic [31:0]  disp_pred,
  input  logic [2:0]   disp_esize,
  input  logic [1:0]   disp_nreg,
  input  logic         disp_ff,
  input  logic [27:0]  disp_pdst,
  input  logic [7:0]   disp_rob_id,

  output logic         rob_valid,
  output logic [7:0]   rob_id,
  output logic [1:0]   rob_status,
  output logic [31:0]  rob_ffr,

  output logic         l1d_req0_valid,
  input  logic         l1d_req0_ready,
  output logic [41:0]  l1d_req0_line,
  output logic [63:0]  l1d_req0_mask,
  output logic         l1d_req0_store,
  output logic [7:0]   l1d_req0_tag,
  output logic         l1d_req1_valid,
  input  logic         l1d_req1_ready,
  output logic [41:0]  l1d_req1_line,
  output logic [63:0]  l1d_req1_mask,
  output logic         l1d_req1_store,
  output logic [7:0]   l1d_req1_tag,

  input  logic         l1d_ret0_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   l1d_ret0_tag,     // bits 7:6 are zero in every request
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         l1d_ret0_fault,
  input  logic [511:0] l1d_ret0_data,
  input  logic         l1d_ret1_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   l1d_ret1_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         l1d_ret1_fault,
  input  logic [511:0] l1d_ret1_data,

  output logic         vrf_wr0_valid,
  input  logic         vrf_wr0_ready,
  output logic [6:0]   vrf_wr0_pdst,
  output logic [255:0] vrf_wr0_data,
  output logic         vrf_wr1_valid,
  input  logic         vrf_wr1_ready,
  output logic [6:0]   vrf_wr1_pdst,
  output logic [255:0] vrf_wr1_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,          // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  assign scan_out = 9'd0;

  // RESETS AND APB

  logic       rst;
  logic       apb_rst;
  logic [1:0] chicken;
  logic [1:0] uop_sent;
  logic [1:0] bank_write;
  logic [1:0] return_valid;
  logic [1:0] return_fault;

  vlsu_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n_async(rst_n),
    .test_mode  (test_mode),
    .rst        (rst)
  );

  vlsu_reset_sync u_apb_reset (
    .clk        (pclk),
    .rst_n_async(presetn),
    .test_mode  (test_mode),
    .rst        (apb_rst)
  );

  vlsu_apb #(
    .REGS_PER_PASS(REGS_PER_PASS)
  ) u_apb (
    .pclk          (pclk),
    .apb_rst       (apb_rst),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk           (clk),
    .core_rst      (rst),
    .chicken       (chicken),
    .event_op_done (rob_valid),
    .event_uop_sent(uop_sent),
    .event_lb_fill (bank_write),
    .event_fault   (return_valid & return_fault)
  );

  // INTAKE (D0)

  logic         intake_valid;
  logic [125:0] intake_op;
  logic         intake_pop;
  logic         retire;

  vlsu_intake #(
    .WIDTH(126)
  ) u_intake (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .dispatch_valid(disp_valid),
    .dispatch_ready(disp_ready),
    .dispatch_op   ({chicken, disp_rob_id, disp_pdst, disp_kind, disp_ff, disp_nreg, disp_esize, disp_pred, disp_addr}),
    .head_valid    (intake_valid),
    .head_op       (intake_op),
    .pop           (intake_pop),
    .retire        (retire)
  );

  // CRACK AND ISSUE (D1, D2)

  logic [5:0]   tail;
  logic         alloc_valid;
  logic [4:0]   alloc_slot;
  logic [10:0]  alloc_outcome;
  logic [5:0]   alloc_offset;
  logic [1:0]   alloc_count;
  logic [7:0]   alloc_rob_id;
  logic [91:0]  payload_write;
  logic [1:0]   issue_valid;
  logic [4:0]   issue_slot [2];
  logic [1:0]   issue_upper;
  logic         done_valid;
  logic [4:0]   done_slot;
  logic [1:0]   port_count [2];
  logic [1:0]   port_idle;
  logic [1:0]   push;
  logic [113:0] push_request [2];
  logic [63:0]  ffr_keep;
  logic         backlog;
  logic [4:0]   retire_slot;
  logic [4:0]   return_slot [2];
  logic [1:0]   return_upper;
  logic         any_in_bank;
  logic [1:0]   buffered;

  assign backlog = any_in_bank || buffered != 2'b00;

  vlsu_issue #(
    .REGS_PER_PASS(REGS_PER_PASS)
  ) u_issue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .intake_valid(intake_valid),
    .intake_op   (intake_op),
    .intake_pop  (intake_pop),
    .tail        (tail),
    .alloc_valid (alloc_valid),
    .alloc_slot  (alloc_slot),
    .alloc_outcome(alloc_outcome),
    .alloc_offset(alloc_offset),
    .alloc_count (alloc_count),
    .alloc_rob_id(alloc_rob_id),
    .payload     (payload_write),
    .issue_valid (issue_valid),
    .issue_slot  (issue_slot),
    .issue_upper (issue_upper),
    .done_valid  (done_valid),
    .done_slot   (done_slot),
    .port_count  (port_count),
    .port_idle   (port_idle),
    .push        (push),
    .push_request(push_request),
    .ffr_keep    (ffr_keep),
    .backlog     (backlog),
    .retire_slot (retire_slot),
    .return_valid(return_valid),
    .return_slot (return_slot),
    .return_upper(return_upper),
    .return_fault(return_fault)
  );

  // REQUEST PORTS AND MICRO-OP TABLES

  logic [1:0]  table_write;
  logic [6:0]  table_address [2];
  logic [63:0] table_mask [2];
  logic [63:0] return_mask [2];

  vlsu_request_port u_request0 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (push[0]),
    .push_request (push_request[0]),
    .count        (port_count[0]),
    .idle         (port_idle[0]),
    .ffr_keep     (ffr_keep),
    .request_valid(l1d_req0_valid),
    .request_ready(l1d_req0_ready),
    .request_line (l1d_req0_line),
    .request_mask (l1d_req0_mask),
    .request_store(l1d_req0_store),
    .request_tag  (l1d_req0_tag),
    .table_write  (table_write[0]),
    .table_address(table_address[0]),
    .table_mask   (table_mask[0]),
    .sent         (uop_sent[0])
  );

  vlsu_request_port u_request1 (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (push[1]),
    .push_request (push_request[1]),
    .count        (port_count[1]),
    .idle         (port_idle[1]),
    .ffr_keep     (ffr_keep),
    .request_valid(l1d_req1_valid),
    .request_ready(l1d_req1_ready),
    .request_line (l1d_req1_line),
    .request_mask (l1d_req1_mask),
    .request_store(l1d_req1_store),
    .request_tag  (l1d_req1_tag),
    .table_write  (table_write[1]),
    .table_address(table_address[1]),
    .table_mask   (table_mask[1]),
    .sent         (uop_sent[1])
  );

  // The table is read with the tag from the pins, so the mask comes out
  // together with the return register.

  vlsu_rf_128x64 u_uoptab0 (
    .clk  (clk),
    .we   (table_write[0]),
    .waddr(table_address[0]),
    .wdata(table_mask[0]),
    .re   (l1d_ret0_valid && !rst),
    .raddr({1'b0, l1d_ret0_tag[5:0]}),
    .rdata(return_mask[0])
  );

  vlsu_rf_128x64 u_uoptab1 (
    .clk  (clk),
    .we   (table_write[1]),
    .waddr(table_address[1]),
    .wdata(table_mask[1]),
    .re   (l1d_ret1_valid && !rst),
    .raddr({1'b0, l1d_ret1_tag[5:0]}),
    .rdata(return_mask[1])
  );

  // RETURN CAPTURE (R0)

  logic [511:0] return_data [2];

  vlsu_return u_return0 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .return_valid(l1d_ret0_valid),
    .return_tag  (l1d_ret0_tag[5:0]),
    .return_fault(l1d_ret0_fault),
    .return_data (l1d_ret0_data),
    .valid       (return_valid[0]),
    .slot        (return_slot[0]),
    .upper       (return_upper[0]),
    .fault       (return_fault[0]),
    .data        (return_data[0])
  );

  vlsu_return u_return1 (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .return_valid(l1d_ret1_valid),
    .return_tag  (l1d_ret1_tag[5:0]),
    .return_fault(l1d_ret1_fault),
    .return_data (l1d_ret1_data),
    .valid       (return_valid[1]),
    .slot        (return_slot[1]),
    .upper       (return_upper[1]),
    .fault       (return_fault[1]),
    .data        (return_data[1])
  );

  // SLOT TABLE

  logic [4:0]  head_slot;
  logic [10:0] head_outcome;
  logic [6:0]  head_offset;
  logic        head_ready;
  logic [3:0]  head_in_bank;
  logic [3:0]  head_fault;
  logic        head_failed;
  logic        drop;
  logic [1:0]  return_failed;
  logic [4:0]  next_slot;
  logic [6:0]  next_offset;
  logic [3:0]  next_in_bank;
  logic [10:0] retire_outcome;
  logic [1:0]  retire_count;
  logic [7:0]  retire_rob_id;
  logic [3:0]  retire_fault;
  logic        retire_answered;
  logic [1:0]  return_store;
  logic [1:0]  return_to_bank;
  logic [1:0]  read_valid;
  logic [1:0]  read_upper;
  logic [4:0]  target_slot;
  logic [31:0] loads;

  vlsu_slots u_slots (
    .clk           (clk),
    .rst           (rst),
    .alloc_valid   (alloc_valid),
    .alloc_slot    (alloc_slot),
    .alloc_outcome (alloc_outcome),
    .alloc_offset  (alloc_offset),
    .alloc_count   (alloc_count),
    .alloc_rob_id  (alloc_rob_id),
    .issue_valid   (issue_valid),
    .issue_slot    (issue_slot),
    .issue_upper   (issue_upper),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .return_valid  (return_valid),
    .return_slot   (return_slot),
    .return_upper  (return_upper),
    .return_fault  (return_fault),
    .return_to_bank(return_to_bank),
    .read_valid    (read_valid),
    .read_slot     (target_slot),
    .read_upper    (read_upper),
    .drop_valid    (drop),
    .drop_slot     (head_slot),
    .head_slot     (head_slot),
    .head_outcome  (head_outcome),
    .head_offset   (head_offset),
    .head_ready    (head_ready),
    .head_in_bank  (head_in_bank),
    .head_fault    (head_fault),
    .head_failed   (head_failed),
    .next_slot     (next_slot),
    .next_offset   (next_offset),
    .next_in_bank  (next_in_bank),
    .retire_slot   (retire_slot),
    .retire_outcome(retire_outcome),
    .retire_count  (retire_count),
    .retire_rob_id (retire_rob_id),
    .retire_fault  (retire_fault),
    .retire_answered(retire_answered),
    .lookup_slot   (return_slot),
    .lookup_store  (return_store),
    .lookup_failed (return_failed),
    .any_in_bank   (any_in_bank),
    .loads         (loads)
  );

  // HEAD OP, LINE BUFFER AND WINDOW (R1)

  logic [5:0]    head;
  logic [1:0]    bypass;
  logic [1:0]    bank_enable;
  logic [5:0]    bank_row [2];
  logic [1:0]    read_data_valid;
  logic [1:0]    fresh;
  logic [6:0]    window_offset;
  logic          rotate_accept;
  logic          rotate_load;
  logic [5:0]    clear_point;
  logic [511:0]  bank_write_data [2];
  logic [511:0]  bank_read_data [2];
  logic [1023:0] window;

  vlsu_head u_head (
    .clk            (clk),
    .rst            (rst),
    .tail           (tail),
    .loads          (loads),
    .head_slot      (head_slot),
    .head_outcome   (head_outcome),
    .head_offset    (head_offset),
    .head_ready     (head_ready),
    .head_in_bank   (head_in_bank),
    .head_fault     (head_fault),
    .head_failed    (head_failed),
    .drop           (drop),
    .next_slot      (next_slot),
    .next_offset    (next_offset),
    .next_in_bank   (next_in_bank),
    .head           (head),
    .return_valid   (return_valid),
    .return_slot    (return_slot),
    .return_upper   (return_upper),
    .return_fault   (return_fault),
    .return_store   (return_store),
    .return_failed  (return_failed),
    .return_to_bank (return_to_bank),
    .bypass         (bypass),
    .bank_enable    (bank_enable),
    .bank_write     (bank_write),
    .bank_row       (bank_row),
    .read_valid     (read_valid),
    .read_upper     (read_upper),
    .read_data_valid(read_data_valid),
    .fresh          (fresh),
    .target_slot    (target_slot),
    .window_offset  (window_offset),
    .rotate_accept  (rotate_accept),
    .rotate_load    (rotate_load),
    .clear_point    (clear_point)
  );

  vlsu_linebuf u_linebuf (
    .clk       (clk),
    .enable    (bank_enable),
    .write     (bank_write),
    .row       (bank_row),
    .write_data(bank_write_data),
    .read_data (bank_read_data)
  );

  vlsu_window u_window (
    .clk            (clk),
    .scan_en        (scan_en),
    .return_data    (return_data),
    .return_mask    (return_mask),
    .bypass         (bypass),
    .bank_data      (bank_read_data),
    .read_data_valid(read_data_valid),
    .fresh          (fresh),
    .bank_write_data(bank_write_data),
    .window         (window)
  );

  // OP PAYLOAD
  // Written when the op takes its slot, read for the merge target so that
  // it is out when the op leaves the window.

  /* verilator lint_off UNUSEDSIGNAL */
  logic [91:0] payload_read;  // bits 91:64 spare
  /* verilator lint_on UNUSEDSIGNAL */

  vlsu_rf_32x46 u_payload_lo (
    .clk  (clk),
    .we   (alloc_valid),
    .waddr(alloc_slot),
    .wdata(payload_write[45:0]),
    .re   (!rst),
    .raddr(target_slot),
    .rdata(payload_read[45:0])
  );

  vlsu_rf_32x46 u_payload_hi (
    .clk  (clk),
    .we   (alloc_valid),
    .waddr(alloc_slot),
    .wdata(payload_write[91:46]),
    .re   (!rst),
    .raddr(target_slot),
    .rdata(payload_read[91:46])
  );

  // ROTATE (R2) AND CROSSBAR (R3)

  logic          rotate_valid;
  logic [1:0]    pass;
  logic [1023:0] rotated;
  logic [31:0]   keep;
  logic [1:0]    size;
  logic [1:0]    register_count;
  logic [27:0]   destinations;
  logic          pass_accept;
  logic [1:0]    result_valid;
  logic [255:0]  result_data [2];
  logic [6:0]    result_destination [2];

  vlsu_rotate #(
    .REGS_PER_PASS(REGS_PER_PASS)
  ) u_rotate (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .window        (window),
    .window_offset (window_offset),
    .payload       (payload_read[63:0]),
    .clear_point   (clear_point),
    .load          (rotate_load),
    .accept        (rotate_accept),
    .pass_accept   (pass_accept),
    .valid         (rotate_valid),
    .pass          (pass),
    .rotated       (rotated),
    .keep          (keep),
    .size          (size),
    .register_count(register_count),
    .destinations  (destinations)
  );

  vlsu_xbar #(
    .REGS_PER_PASS(REGS_PER_PASS)
  ) u_xbar (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .rotate_valid    (rotate_valid),
    .pass            (pass),
    .rotated         (rotated),
    .keep            (keep),
    .size            (size),
    .register_count  (register_count),
    .destinations    (destinations),
    .pass_accept     (pass_accept),
    .port_valid      (result_valid),
    .port_data       (result_data),
    .port_destination(result_destination)
  );

  // WRITE PORTS AND RESULT BUFFERS (R4)

  logic [1:0]   buffer_enable;
  logic [1:0]   buffer_write;
  logic [5:0]   buffer_row [2];
  logic [255:0] buffer_read_data [2];
  logic [7:0]   transfers [2];

  vlsu_write_port u_write0 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .result_valid      (result_valid[0]),
    .result_data       (result_data[0]),
    .result_destination(result_destination[0]),
    .buffer_enable     (buffer_enable[0]),
    .buffer_write      (buffer_write[0]),
    .buffer_row        (buffer_row[0]),
    .buffer_read_data  (buffer_read_data[0]),
    .buffered          (buffered[0]),
    .write_valid       (vrf_wr0_valid),
    .write_ready       (vrf_wr0_ready),
    .write_destination (vrf_wr0_pdst),
    .write_data        (vrf_wr0_data),
    .transfers         (transfers[0])
  );

  vlsu_write_port u_write1 (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .result_valid      (result_valid[1]),
    .result_data       (result_data[1]),
    .result_destination(result_destination[1]),
    .buffer_enable     (buffer_enable[1]),
    .buffer_write      (buffer_write[1]),
    .buffer_row        (buffer_row[1]),
    .buffer_read_data  (buffer_read_data[1]),
    .buffered          (buffered[1]),
    .write_valid       (vrf_wr1_valid),
    .write_ready       (vrf_wr1_ready),
    .write_destination (vrf_wr1_pdst),
    .write_data        (vrf_wr1_data),
    .transfers         (transfers[1])
  );

  vlsu_sram_64x256 u_resbuf0 (
    .clk  (clk),
    .ce   (buffer_enable[0]),
    .we   (buffer_write[0]),
    .addr (buffer_row[0]),
    .wdata(result_data[0]),
    .rdata(buffer_read_data[0])
  );

  vlsu_sram_64x256 u_resbuf1 (
    .clk  (clk),
    .ce   (buffer_enable[1]),
    .we   (buffer_write[1]),
    .addr (buffer_row[1]),
    .wdata(result_data[1]),
    .rdata(buffer_read_data[1])
  );

  // COMPLETION

  vlsu_retire u_retire (
    .clk         (clk),
    .rst         (rst),
    .head        (head),
    .retire_slot (retire_slot),
    .retire_outcome(retire_outcome),
    .retire_count(retire_count),
    .retire_rob_id(retire_rob_id),
    .retire_fault(retire_fault),
    .retire_answered(retire_answered),
    .transfers   (transfers),
    .retire      (retire),
    .rob_valid   (rob_valid),
    .rob_id      (rob_id),
    .rob_status  (rob_status),
    .rob_ffr     (rob_ffr)
  );

endmodule
