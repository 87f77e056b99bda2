package vlsu_model_pkg;

  // OP AND REQUEST

  typedef struct packed {
    logic [1:0]  kind;
    logic [47:0] addr;
    logic [31:0] pred;
    logic [2:0]  esize;
    logic [1:0]  nreg;
    logic        ff;
    logic [27:0] pdst;
    logic [7:0]  rob_id;
  } op_t;

  typedef struct packed {
    logic [41:0] line;
    logic [63:0] mask;    // before any first-fault clear
    logic        port;
    logic        upper;   // tag bit j
    logic        upper_free;
    logic [1:0]  index;   // line of the op image, 0 to 2
  } request_t;

  localparam int KIND_LOAD = 0;
  localparam int KIND_STORE = 1;
  localparam int KIND_REPLICATE = 2;   // load-and-replicate-quadword
  localparam int KIND_RESERVED = 3;

  localparam int STATUS_OK = 0;
  localparam int STATUS_FAULT = 1;
  localparam int STATUS_ILLEGAL = 2;

  // Clear point of an op that no first-fault clear reached
  localparam int NO_CLEAR = 32;

  // REVISION

  localparam int REVISION_A0 = 0;
  localparam int REVISION_B0 = 1;

  // A bench of revision b0 sets this before its first op. Verilator can't
  // keep a function out of line when it reads this variable, directly or
  // through a call, so those functions have no no_inline_task.
  int revision = REVISION_A0;

  function automatic logic [31:0] version_word();
    return revision == REVISION_B0 ? 32'h0000_00B0 : 32'h0000_00A0;
  endfunction

  // OP FIELDS

  function automatic int registers(op_t op);
    /* verilator no_inline_task */
    return int'(op.nreg) + 1;
  endfunction

  function automatic int element_bytes(op_t op);
    /* verilator no_inline_task */
    return 1 << op.esize;
  endfunction

  function automatic bit is_replicate(op_t op);
    return revision == REVISION_B0 && op.kind == KIND_REPLICATE;
  endfunction

  function automatic bit illegal(op_t op, bit no_ff);
    if (revision == REVISION_B0) begin
      if (op.kind == KIND_RESERVED || op.esize >= 5)
        return 1;
      if (op.kind == KIND_REPLICATE && (op.nreg != 0 || (op.ff && !no_ff)))
        return 1;
    end else begin
      if (op.kind >= 2)
        return 1;
      if (op.esize >= 4)
        return 1;
    end
    if (op.ff && !no_ff && (op.kind == KIND_STORE || op.nreg != 0))
      return 1;
    return 0;
  endfunction

  // NO_FF decides whether the op is legal
  function automatic bit no_ff_decides(op_t op);
    return illegal(op, 0) != illegal(op, 1);
  endfunction

  // The first-fault flag as the op uses it
  function automatic bit first_fault(op_t op, bit no_ff);
    return op.ff && !no_ff && !illegal(op, no_ff);
  endfunction

  function automatic bit is_load(op_t op);
    return op.kind == KIND_LOAD || is_replicate(op);
  endfunction

  // ELEMENTS

  // Offset o of the memory image: element i of register r holds (i * N + r) * E to + E - 1
  function automatic bit offset_active(op_t op, int offset);
    /* verilator no_inline_task */
    int group;
    int element;
    group = offset >> op.esize;
    element = group / registers(op);
    return op.pred[(element << op.esize) & 31];
  endfunction

  // Lowest active element, or -1 when none is active; a replicate has
  // the elements of the first 16 vector bytes only
  function automatic int first_active(op_t op);
    int count;
    count = (is_replicate(op) ? 16 : 32) >> op.esize;
    for (int i = 0; i < count; i++)
      if (op.pred[i << op.esize])
        return i;
    return -1;
  endfunction

  function automatic bit any_active(op_t op);
    return first_active(op) >= 0;
  endfunction

  // CRACKING

  function automatic int image_bytes(op_t op);
    return is_replicate(op) ? 16 : 32 * registers(op);
  endfunction

  function automatic int line_count(op_t op);
    return (int'(op.addr[5:0]) + image_bytes(op) + 63) / 64;
  endfunction

  // Image offsets [lo, hi) held by line k of the op
  function automatic int line_lo(op_t op, int k);
    /* verilator no_inline_task */
    int lo;
    lo = 64 * k - int'(op.addr[5:0]);
    return lo < 0 ? 0 : lo;
  endfunction

  function automatic int line_hi(op_t op, int k);
    int hi;
    hi = 64 * (k + 1) - int'(op.addr[5:0]);
    return hi > image_bytes(op) ? image_bytes(op) : hi;
  endfunction

  // Image offset of byte b of line k
  function automatic int byte_offset(op_t op, int k, int b);
    /* verilator no_inline_task */
    return 64 * k + b - int'(op.addr[5:0]);
  endfunction

  function automatic logic [63:0] line_mask(op_t op, int k);
    logic [63:0] mask;
    int offset;
    mask = '0;
    for (int b = 0; b < 64; b++) begin
      offset = byte_offset(op, k, b);
      if (offset >= 0 && offset < image_bytes(op))
        mask[b] = offset_active(op, offset);
    end
    return mask;
  endfunction

  function automatic logic [41:0] line_address(op_t op, int k);
    /* verilator no_inline_task */
    return op.addr[47:6] + 42'(k);
  endfunction

  // Requests of an op in image order; an illegal op or an empty line sends none
  function automatic int crack(op_t op, bit no_ff, output request_t request [3]);
    int count;
    logic [63:0] mask [3];
    int lines;
    lines = line_count(op);
    count = 0;
    for (int k = 0; k < 3; k++) begin
      request[k] = '0;
      mask[k] = k < lines ? line_mask(op, k) : '0;
    end
    if (illegal(op, no_ff))
      return 0;
    for (int k = 0; k < lines; k++) begin
      if (mask[k] != 0) begin
        request[count].line = line_address(op, k);
        request[count].mask = mask[k];
        request[count].port = request[count].line[0];
        request[count].index = 2'(k);
        // Lines 0 and 2 share a port; j is open when line 0 is not requested
        request[count].upper = (k == 2) && (mask[0] != 0);
        request[count].upper_free = (k == 2) && (mask[0] == 0);
        count++;
      end
    end
    return count;
  endfunction

  // FIRST FAULT

  // A fault on line k of a first-fault load: -1 when the line holds a byte of
  // the first active element, else the vector byte from which the state clears
  function automatic int fault_clear(op_t op, int k);
    int f;
    int size;
    int lo;
    int hi;
    f = first_active(op);
    size = element_bytes(op);
    lo = line_lo(op, k);
    hi = line_hi(op, k);
    if (f < 0)
      return -1;
    if (lo < (f + 1) * size && hi > f * size)
      return -1;
    return (lo / size) * size;
  endfunction

  // Outcome from the lines that faulted (bit k for line k)
  function automatic void settle(op_t op, bit no_ff, logic [2:0] faulted, output int status, output int clear);
    int clear_point;
    clear = NO_CLEAR;
    status = STATUS_OK;
    if (illegal(op, no_ff)) begin
      status = STATUS_ILLEGAL;
      return;
    end
    if (!first_fault(op, no_ff)) begin
      if (faulted != 0)
        status = STATUS_FAULT;
      return;
    end
    for (int k = 0; k < 3; k++) begin
      if (faulted[k]) begin
        clear_point = fault_clear(op, k);
        if (clear_point < 0)
          status = STATUS_FAULT;
        else
          clear = clear_point;
        return;
      end
    end
  endfunction

  // A fault that already fixes the outcome as fault, whatever else returns
  function automatic bit fault_decided(op_t op, bit no_ff, logic [2:0] faulted);
    if (faulted == 0)
      return 0;
    if (!first_fault(op, no_ff))
      return 1;
    for (int k = 0; k < 3; k++)
      if (faulted[k] && fault_clear(op, k) < 0)
        return 1;
    return 0;
  endfunction

  function automatic logic [31:0] ffr(int status, int clear);
    /* verilator no_inline_task */
    logic [31:0] value;
    value = '1;
    if (status == STATUS_OK && clear < 32)
      for (int j = 0; j < 32; j++)
        value[j] = j < clear;
    return value;
  endfunction

  // MEMORY AND RESULTS

  // Memory content of the L1D, a fixed function of the address
  function automatic logic [7:0] memory_byte(int unsigned seed, logic [47:0] address);
    /* verilator no_inline_task */
    logic [63:0] x;
    x = {16'h0, address} ^ ({32'h0, seed} << 19) ^ 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 29);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 32);
    return x[7:0];
  endfunction

  function automatic logic [6:0] register_pdst(op_t op, int r);
    /* verilator no_inline_task */
    return op.pdst[7 * r +: 7];
  endfunction

  // Register r of a load that completes ok with clear point c
  function automatic logic [255:0] register_data(op_t op, int r, int clear, int unsigned seed);
    logic [255:0] data;
    int size;
    int element;
    int offset;
    size = element_bytes(op);
    data = '0;
    for (int j = 0; j < 32; j++) begin
      if (is_replicate(op)) begin
        // Both halves of the register show the 16-byte image
        offset = j % 16;
        element = offset >> op.esize;
      end else begin
        element = j >> op.esize;
        offset = (element * registers(op) + r) * size + (j & (size - 1));
      end
      if (op.pred[element << op.esize] && j < clear)
        data[8 * j +: 8] = memory_byte(seed, op.addr + 48'(offset));
    end
    return data;
  endfunction

endpackage
