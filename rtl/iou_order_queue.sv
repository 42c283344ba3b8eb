// Ordering queue of one ingress stream: reads and atomics wait here for the writes before them.
module iou_order_queue #(
  parameter int         TOKEN_WIDTH = 8,
  parameter logic [1:0] STREAM = 2'd0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  // EVENTS FROM THE TOKEN STAGE
  input  logic                         event_valid,
  input  logic                         event_marker,
  input  logic [3:0]                   event_slice,
  input  logic [63:0]                  event_hdr,
  output logic [15:0]                  stall_slice,
  output logic                         marker_slow,
  output logic                         released,

  // ACKNOWLEDGMENTS FROM THE CROSSBAR
  input  logic [15:0]                  ack_valid,
  input  logic [15:0][1:0]             ack_stream,
  input  logic [15:0][TOKEN_WIDTH-1:0] ack_token,

  // INTERLEAVE
  input  logic [2:0]                   granule,
  input  logic                         hash_select,

  // RELEASED REQUESTS TO THE CROSSBAR
  output logic                         release_valid,
  output logic [3:0]                   release_slice,
  input  logic                         release_accept,
  output logic [63:0]                  release_hdr,
  output logic [127:0]                 release_data,
  output logic [15:0]                  release_be,
  output logic                         release_last,

  // OPERANDS FROM THE ATOMIC STORE
  input  logic                         operand_loaded,
  output logic                         operand_taken,
  input  logic [63:0]                  operand_hdr,
  input  logic [15:0]                  operand_be,
  input  logic [127:0]                 operand_data,

  // STATUS
  output logic                         ack_error,
  output logic [3:0]                   ack_error_slice,
  output logic                         ack_error_reason,
  output logic                         idle
);

  localparam int W = TOKEN_WIDTH;

  // A piece start is held at the token stage once issue - ack reaches STALL_LEVEL. Three starts
  // can pass a flag computed from this cycle's counts (two behind the event register and the
  // one being decided), so the count peaks at exactly 2^W - 1.
  localparam int MARGIN = 2;
  localparam logic [W-1:0] STALL_LEVEL = W'((1 << W) - 1 - MARGIN);

  localparam logic [2:0] OP_READ = 3'd1;

  logic [15:0][W-1:0] issue_copy;
  logic [15:0][W-1:0] ack;
  logic [15:0][W-1:0] ack_plus_one;
  logic [15:0][W-1:0] ack_plus_two;
  logic [15:0]        outstanding_nonzero;
  logic [15:0]        window_wraps;
  logic [15:0]        ours;
  logic [15:0]        counted;
  logic [15:0]        dropped;
  logic [15:0]        write_event;

  // head FIFO, entry 0 is the head
  logic [1:0]              entry_valid;
  logic [15:0][W-1:0]      head_snapshot;
  logic [63:0]             head_hdr;
  logic [3:0]              head_slice;
  logic                    head_atomic;
  logic                    head_double;    // two-beat compare-and-swap
  logic [15:0][W-1:0]      second_snapshot;
  logic [63:0]             second_hdr;
  logic [3:0]              second_slice;
  logic                    second_atomic;
  logic                    second_double;
  logic [1:0][15:0][W-1:0] entry_snapshot;
  logic [1:0][15:0]        entry_reached;  // sticky
  logic [1:0][15:0]        entry_next;     // the next counted ack at this slice reaches the snapshot
  logic [1:0][15:0]        entry_reached_update;
  logic [1:0][15:0]        entry_next_update;

  logic [15:0][W-1:0] incoming_snapshot;
  logic [63:0]        incoming_hdr;
  logic [3:0]         incoming_slice;
  logic               incoming_atomic;
  logic               incoming_double;
  logic [15:0]        incoming_reached;
  logic [15:0]        incoming_next;

  logic [7:0]         write_pointer;
  logic [7:0]         read_pointer;
  logic [8:0]         queued;
  logic               refill_pending;
  logic               fifo_room;
  logic               ram_empty;
  logic               bypass;
  logic               store;
  logic               refill;
  logic               push;
  logic               ram_enable;
  logic [7:0]         ram_address;
  logic [127:0]       snapshot_write_data;
  logic [127:0]       snapshot_read_data;
  logic [63:0]        header_read_data;
  logic [15:0][W-1:0] refill_snapshot;
  logic [3:0]         refill_slice;

  logic [15:0] head_reached;
  logic        operand_ok;
  logic        release_head;
  logic [1:0]  operand_count;

  logic [1:0]       staging_valid;
  logic [1:0][3:0]  staging_slice;
  logic [1:0][63:0] staging_hdr;
  logic [1:0]       staging_atomic;
  logic [1:0]       staging_double;
  logic [1:0]       staging_second;  // first beat of a compare-and-swap has gone
  logic             staging_head;
  logic             staging_tail;
  logic             staging_room;
  logic             phase_valid;
  logic             phase_slot;
  logic             phase_atomic;

  // ACKNOWLEDGMENTS
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      ack_plus_one[s] = ack[s] + W'(1);
      ack_plus_two[s] = ack[s] + W'(2);
      outstanding_nonzero[s] = issue_copy[s] != ack[s];
      window_wraps[s] = ack[s] > issue_copy[s];
      ours[s] = ack_valid[s] & (ack_stream[s] == STREAM);
      counted[s] = ours[s] & outstanding_nonzero[s] & (ack_token[s] == ack[s]);
      dropped[s] = ours[s] & !counted[s];
      write_event[s] = event_valid & !event_marker & (event_slice == 4'(s));
    end
  end

  // ISSUE COPY AND ACK COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_copy <= '0;
      ack <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (write_event[s]) begin
          issue_copy[s] <= issue_copy[s] + W'(1);
        end
        if (counted[s]) begin
          ack[s] <= ack_plus_one[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_slice <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        stall_slice[s] <= W'(issue_copy[s] - ack[s]) >= STALL_LEVEL;
      end
    end
  end

  // ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_error <= 1'b0;
    end else begin
      ack_error <= |dropped;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 15; s >= 0; s--) begin
      if (dropped[s]) begin
        ack_error_slice <= 4'(s);
        ack_error_reason <= !outstanding_nonzero[s];
      end
    end
  end

  // MARKER ROUTING
  // A refill in flight holds a FIFO slot, and the memory counts as non-empty until its
  // last read has landed, so a bypass can never overtake an older marker.
  assign fifo_room = !entry_valid[1] & !(entry_valid[0] & refill_pending);
  assign ram_empty = (queued == '0) & !refill_pending;
  assign bypass = event_valid & event_marker & fifo_room & ram_empty;

  // An arriving marker owns the memory port in its own cycle, so no marker buffer is needed.
  assign store = event_valid & event_marker & !bypass;
  assign refill = !store & (queued != '0) & fifo_room;
  assign push = bypass | refill_pending;

  // SNAPSHOT AND HEADER MEMORIES
  assign ram_enable = store | refill;
  assign ram_address = store ? write_pointer : read_pointer;
  assign snapshot_write_data = 128'(issue_copy);

  iou_sram_256x128 u_snapshot_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (store),
    .address      (ram_address),
    .write_data   (snapshot_write_data),
    .read_data    (snapshot_read_data)
  );

  iou_sram_256x64 u_header_ram (
    .clk          (clk),
    .chip_enable  (ram_enable),
    .write_enable (store),
    .address      (ram_address),
    .write_data   (event_hdr),
    .read_data    (header_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
      refill_pending <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 8'd1;
      end
      queued <= queued + 9'(store) - 9'(refill);
      refill_pending <= refill;
    end
  end

  // REFILL SLICE
  // The slice is not stored, for lack of memory bits at 8-bit tokens. It is hashed again from
  // the header, which is exact because the interleave cannot change while a marker waits.
  logic [39:0] line;
  logic [3:0]  line_folded;

  assign line = header_read_data[63:24] >> granule;

  always_comb begin
    line_folded = '0;
    for (int n = 0; n < 10; n++) begin
      line_folded = line_folded ^ line[4 * n +: 4];
    end
  end

  assign refill_slice = hash_select ? line[3:0] : line_folded;
  assign refill_snapshot = snapshot_read_data[16 * W - 1:0];

  // INCOMING ENTRY
  assign incoming_snapshot = refill_pending ? refill_snapshot : issue_copy;
  assign incoming_hdr = refill_pending ? header_read_data : event_hdr;
  assign incoming_slice = refill_pending ? refill_slice : event_slice;
  assign incoming_atomic = incoming_hdr[2:0] != OP_READ;
  // A compare-and-swap (length 1) has two beats unless its first beat already ends the request.
  // The ingress ends a request at the beat with last set, so a second beat held through a core
  // reset comes back as a request of one beat; counted as two, it would wait for a second
  // operand, which only the stream's next atomic could supply.
  assign incoming_double = incoming_atomic & incoming_hdr[4] & !incoming_hdr[3];

  // A snapshot is reached unless it lies in the window (ack, issue] of writes not yet
  // acknowledged. A lapped snapshot may read as not reached here, and its flag is then set
  // by the ack that passes it.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic above_ack;
      logic within_issue;
      logic in_window;
      above_ack = incoming_snapshot[s] > ack[s];
      within_issue = incoming_snapshot[s] <= issue_copy[s];
      in_window = window_wraps[s] ? (above_ack | within_issue) : (above_ack & within_issue);
      incoming_reached[s] = !in_window | (counted[s] & (incoming_snapshot[s] == ack_plus_one[s]));
      incoming_next[s] = counted[s] ? (incoming_snapshot[s] == ack_plus_two[s]) : (incoming_snapshot[s] == ack_plus_one[s]);
    end
  end

  // FLAG UPDATE
  for (genvar e = 0; e < 2; e++) begin : g_entry
    always_comb begin
      for (int s = 0; s < 16; s++) begin
        entry_reached_update[e][s] = entry_reached[e][s] | (counted[s] & entry_next[e][s]);
        entry_next_update[e][s] = counted[s] ? (entry_snapshot[e][s] == ack_plus_two[s]) : entry_next[e][s];
      end
    end
  end

  // RELEASE
  // An ack of this cycle counts through entry_next, so the head is released in the cycle the
  // ack arrives and the next head is loaded from entry 1 at the same edge.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      head_reached[s] = entry_reached[0][s] | (counted[s] & entry_next[0][s]);
    end
  end

  assign operand_ok = !head_atomic | (operand_count > 2'(head_double));
  assign staging_room = !(&staging_valid);
  assign release_head = entry_valid[0] & (&head_reached) & staging_room & operand_ok;

  // HEAD FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (release_head) begin
      entry_valid[0] <= entry_valid[1] | push;
      entry_valid[1] <= 1'b0;
    end else begin
      entry_valid[0] <= entry_valid[0] | push;
      entry_valid[1] <= entry_valid[1] | (entry_valid[0] & push);
    end
  end

  // Entry data is loaded through clock gates. Entry 1 also copies an entry that goes straight
  // to the head, which is harmless because it stays invalid.
  logic head_load;
  logic second_load;
  logic head_clock;
  logic second_clock;

  assign head_load = release_head | (!entry_valid[0] & push);
  assign second_load = push & entry_valid[0];

  iou_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gated_clk (head_clock)
  );

  iou_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .test_mode (test_mode),
    .gated_clk (second_clock)
  );

  always_ff @(posedge head_clock) begin
    if (entry_valid[1]) begin
      head_snapshot <= second_snapshot;
      head_hdr <= second_hdr;
      head_slice <= second_slice;
      head_atomic <= second_atomic;
      head_double <= second_double;
    end else begin
      head_snapshot <= incoming_snapshot;
      head_hdr <= incoming_hdr;
      head_slice <= incoming_slice;
      head_atomic <= incoming_atomic;
      head_double <= incoming_double;
    end
  end

  always_ff @(posedge second_clock) begin
    second_snapshot <= incoming_snapshot;
    second_hdr <= incoming_hdr;
    second_slice <= incoming_slice;
    second_atomic <= incoming_atomic;
    second_double <= incoming_double;
  end

  assign entry_snapshot = {second_snapshot, head_snapshot};

  // FLAGS
  always_ff @(posedge clk) begin
    if (release_head) begin
      entry_reached[0] <= entry_valid[1] ? entry_reached_update[1] : incoming_reached;
      entry_next[0] <= entry_valid[1] ? entry_next_update[1] : incoming_next;
    end else if (!entry_valid[0]) begin
      entry_reached[0] <= incoming_reached;
      entry_next[0] <= incoming_next;
    end else begin
      entry_reached[0] <= entry_reached_update[0];
      entry_next[0] <= entry_next_update[0];
    end
    if (!entry_valid[1]) begin
      entry_reached[1] <= incoming_reached;
      entry_next[1] <= incoming_next;
    end else begin
      entry_reached[1] <= entry_reached_update[1];
      entry_next[1] <= entry_next_update[1];
    end
  end

  // OPERAND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_count <= '0;
    end else if (release_head & head_atomic) begin
      operand_count <= operand_count + 2'(operand_loaded) - (head_double ? 2'd2 : 2'd1);
    end else begin
      operand_count <= operand_count + 2'(operand_loaded);
    end
  end

  // STAGING SLOTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= '0;
      staging_head <= 1'b0;
      staging_tail <= 1'b0;
    end else begin
      if (release_head) begin
        staging_valid[staging_tail] <= 1'b1;
        staging_tail <= !staging_tail;
      end
      if (release_accept & !(staging_double[staging_head] & !staging_second[staging_head])) begin
        staging_valid[staging_head] <= 1'b0;
        staging_head <= !staging_head;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_staging
    logic staging_clock;

    iou_clock_gate u_staging_gate (
      .clk       (clk),
      .enable    (release_head & (staging_tail == 1'(i))),
      .test_mode (test_mode),
      .gated_clk (staging_clock)
    );

    logic [3:0]  slot_slice;
    logic [63:0] slot_hdr;
    logic        slot_atomic;
    logic        slot_double;

    always_ff @(posedge staging_clock) begin
      slot_slice <= head_slice;
      slot_hdr <= head_hdr;
      slot_atomic <= head_atomic;
      slot_double <= head_double;
    end

    assign staging_slice[i] = slot_slice;
    assign staging_hdr[i] = slot_hdr;
    assign staging_atomic[i] = slot_atomic;
    assign staging_double[i] = slot_double;
  end

  always_ff @(posedge clk) begin
    if (release_head) begin
      staging_second[staging_tail] <= 1'b0;
    end
    if (release_accept) begin
      staging_second[staging_head] <= 1'b1;
    end
  end

  assign release_valid = staging_valid[staging_head];
  assign release_slice = staging_slice[staging_head];

  // DATA PHASE
  // The accepted slot is read in the cycle after the accept. It cannot be refilled before
  // the end of that cycle, because a release only writes a slot that was free at its start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= release_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (release_accept) begin
      phase_slot <= staging_head;
      phase_atomic <= staging_atomic[staging_head];
      release_last <= !staging_double[staging_head] | staging_second[staging_head];
    end
  end

  assign release_hdr = phase_atomic ? operand_hdr : staging_hdr[phase_slot];
  assign release_data = phase_atomic ? operand_data : '0;
  assign release_be = phase_atomic ? operand_be : '0;
  assign operand_taken = phase_valid & phase_atomic;

  // TOKEN STAGE FEEDBACK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released <= 1'b0;
      marker_slow <= 1'b0;
    end else begin
      released <= release_head;
      marker_slow <= (queued != '0) | refill_pending | entry_valid[1];
    end
  end

  assign idle = !event_valid & (entry_valid == '0) & ram_empty & (staging_valid == '0) & !phase_valid & (issue_copy == ack);

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!store | !queued[8]);
      assert (!refill_pending | (snapshot_read_data == 128'(refill_snapshot)));
      assert (!push | !entry_valid[1]);
      assert (!release_accept | release_valid);
      assert (!(release_head & head_atomic) | (operand_count != 2'd0));
    end
  end

endmodule
