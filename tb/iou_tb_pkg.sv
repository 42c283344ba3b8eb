`timescale 1ns/1ps

package iou_tb_pkg;

  localparam int TOKEN_WIDTH = 6;
  localparam int TOKEN_SPAN = 1 << TOKEN_WIDTH;
  localparam int SLICES = 16;
  localparam int STREAMS = 4;

  // OPERATIONS
  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_FETCH_ADD = 3'd2;
  localparam logic [2:0] OP_SWAP = 3'd3;
  localparam logic [2:0] OP_COMPARE_SWAP = 3'd4;

  // REGISTERS
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STREAM_ENABLE = 16'h0001;
  localparam logic [15:0] REG_INTERLEAVE = 16'h0002;
  localparam logic [15:0] REG_STATUS = 16'h0003;
  localparam logic [15:0] REG_ERROR = 16'h0004;

  localparam logic [31:0] ID_VALUE = {16'h1A0C, 8'h01, 8'(TOKEN_WIDTH)};

  // RING STATUS CODES
  localparam logic [3:0] RING_DONE = 4'd0;
  localparam logic [3:0] RING_UNMAPPED = 4'd1;
  localparam logic [3:0] RING_IN_RESET = 4'd2;
  localparam logic [3:0] RING_REFUSED = 4'd3;
  localparam logic [3:0] RING_READ_ONLY = 4'd4;

  typedef struct packed {
    logic [63:0] hdr;
    logic [15:0] be;
    logic [127:0] data;
  } beat_t;

  // expected beat at a slice port
  typedef struct packed {
    logic [3:0] slice;
    logic [1:0] stream;
    logic [7:0] token;
    logic last;
    logic [63:0] hdr;
    logic [15:0] be;
    logic [127:0] data;
  } request_t;

  // HEADER FIELDS
  function automatic logic [2:0] header_op(logic [63:0] hdr);
    return hdr[2:0];
  endfunction

  function automatic logic header_last(logic [63:0] hdr);
    return hdr[3];
  endfunction

  function automatic logic [5:0] header_length(logic [63:0] hdr);
    return hdr[9:4];
  endfunction

  function automatic logic [45:0] header_address(logic [63:0] hdr);
    return hdr[63:18];
  endfunction

  function automatic logic [63:0] make_header(logic [2:0] op, logic last, logic [5:0] length, logic [7:0] tag,
                                              logic [45:0] address);
    return {address, tag, length, last, op};
  endfunction

  // A beat is dropped at the ingress when its op is reserved, a read crosses 64 bytes,
  // an atomic has a length above 1, or an atomic of length 1 is not a compare-and-swap.
  function automatic bit header_illegal(logic [63:0] hdr);
    logic [2:0] op;
    logic [5:0] length;
    logic [45:0] address;
    op = header_op(hdr);
    length = header_length(hdr);
    address = header_address(hdr);
    if (op > OP_COMPARE_SWAP)
      return 1;
    if (op == OP_READ && int'(address[5:0]) + int'(length) > 63)
      return 1;
    if (op != OP_WRITE && op != OP_READ && length > 6'd1)
      return 1;
    if ((op == OP_FETCH_ADD || op == OP_SWAP) && length == 6'd1)
      return 1;
    return 0;
  endfunction

  // SLICE MAPPING
  function automatic logic [3:0] slice_of(logic [45:0] address, int granule, bit hash_select);
    logic [45:0] shifted;
    logic [39:0] line;
    logic [3:0] slice;
    shifted = address >> (6 + granule);
    line = shifted[39:0];
    if (hash_select)
      return line[3:0];
    slice = 4'h0;
    for (int group = 0; group < 10; group++)
      slice ^= line[4*group +: 4];
    return slice;
  endfunction

  // Picks a random line number whose hash lands on the given slice.
  function automatic logic [39:0] line_for_slice(logic [3:0] slice, bit hash_select, int line_bits);
    logic [39:0] line;
    logic [3:0] folded;
    line = 40'({$urandom(), $urandom()}) & ((40'd1 << line_bits) - 40'd1);
    if (hash_select) begin
      line[3:0] = slice;
      return line;
    end
    folded = 4'h0;
    for (int group = 1; group < 10; group++)
      folded ^= line[4*group +: 4];
    line[3:0] = folded ^ slice;
    return line;
  endfunction

  function automatic logic [45:0] address_for_slice(logic [3:0] slice, int granule, bit hash_select);
    logic [39:0] line;
    logic [45:0] address;
    line = line_for_slice(slice, hash_select, 40 - granule);
    address = 46'(line) << (6 + granule);
    return address;
  endfunction

  function automatic logic [127:0] random_data();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // RESULT
  bit failed = 0;

  function automatic void bench_fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s", reason);
    failed = 1;
    $finish;
  endfunction

endpackage
