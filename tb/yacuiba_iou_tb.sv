`timescale 1ns/1ps

module yacuiba_iou_tb;

  import iou_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 1.176;
  real ring_period_ns = 10.0;
  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  bit   judge = 0;        // pins are judged once the first reset has acted

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off any core edge, as the two clocks are unrelated.
  initial begin
    #3.3;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // PINS
  logic         ingress_valid[4];
  logic         ingress_ready[4];
  logic [63:0]  ingress_hdr[4];
  logic [127:0] ingress_data[4];
  logic [15:0]  ingress_be[4];

  logic                   req_valid[16];
  logic [63:0]            req_hdr[16];
  logic [127:0]           req_data[16];
  logic [15:0]            req_be[16];
  logic [1:0]             req_stream[16];
  logic [TOKEN_WIDTH-1:0] req_token[16];
  logic                   req_last[16];
  logic                   link_up[16];
  logic                   credit[16];
  logic                   ack_valid[16];
  logic [1:0]             ack_stream[16];
  logic [TOKEN_WIDTH-1:0] ack_token[16];

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;

  // DESIGN
`define IOU_INGRESS(K) \
    .ingress``K``_valid(ingress_valid[K]), \
    .ingress``K``_ready(ingress_ready[K]), \
    .ingress``K``_hdr(ingress_hdr[K]), \
    .ingress``K``_data(ingress_data[K]), \
    .ingress``K``_be(ingress_be[K]),

`define IOU_SLICE(NN, I) \
    .slice``NN``_req_valid(req_valid[I]), \
    .slice``NN``_req_hdr(req_hdr[I]), \
    .slice``NN``_req_data(req_data[I]), \
    .slice``NN``_req_be(req_be[I]), \
    .slice``NN``_req_stream(req_stream[I]), \
    .slice``NN``_req_token(req_token[I]), \
    .slice``NN``_req_last(req_last[I]), \
    .slice``NN``_req_link_up(link_up[I]), \
    .slice``NN``_credit(credit[I]), \
    .slice``NN``_ack_valid(ack_valid[I]), \
    .slice``NN``_ack_stream(ack_stream[I]), \
    .slice``NN``_ack_token(ack_token[I]),

  yacuiba_iou dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    `IOU_INGRESS(0)
    `IOU_INGRESS(1)
    `IOU_INGRESS(2)
    `IOU_INGRESS(3)
    `IOU_SLICE(00, 0)
    `IOU_SLICE(01, 1)
    `IOU_SLICE(02, 2)
    `IOU_SLICE(03, 3)
    `IOU_SLICE(04, 4)
    `IOU_SLICE(05, 5)
    `IOU_SLICE(06, 6)
    `IOU_SLICE(07, 7)
    `IOU_SLICE(08, 8)
    `IOU_SLICE(09, 9)
    `IOU_SLICE(10, 10)
    `IOU_SLICE(11, 11)
    `IOU_SLICE(12, 12)
    `IOU_SLICE(13, 13)
    `IOU_SLICE(14, 14)
    `IOU_SLICE(15, 15)
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

`undef IOU_INGRESS
`undef IOU_SLICE

  // SLICE RECEIVERS
  int   rx_credits[16];
  int   rx_credit_delay[16];
  int   rx_credit_jitter[16];
  int   rx_ack_delay[16];
  int   rx_ack_jitter[16];
  logic rx_credit_hold[16];
  logic [3:0] rx_ack_hold[16];
  logic rx_extra_credit[16];
  logic rx_extra_ack[16];
  logic [1:0] rx_extra_stream[16];
  logic [TOKEN_WIDTH-1:0] rx_extra_token[16];
  int   rx_acks_pending[16];
  int   rx_beats[16];
  int   rx_credits_returned[16];

  for (genvar slice = 0; slice < 16; slice++) begin : receiver
    iou_slice_receiver #(.SLICE(slice)) u_receiver (
      .clk(clk),
      .req_valid(req_valid[slice]),
      .req_hdr(req_hdr[slice]),
      .req_data(req_data[slice]),
      .req_be(req_be[slice]),
      .req_stream(req_stream[slice]),
      .req_token(req_token[slice]),
      .req_last(req_last[slice]),
      .req_link_up(link_up[slice]),
      .credit(credit[slice]),
      .ack_valid(ack_valid[slice]),
      .ack_stream(ack_stream[slice]),
      .ack_token(ack_token[slice]),
      .initial_credits(rx_credits[slice]),
      .credit_delay(rx_credit_delay[slice]),
      .credit_jitter(rx_credit_jitter[slice]),
      .ack_delay(rx_ack_delay[slice]),
      .ack_jitter(rx_ack_jitter[slice]),
      .credit_hold(rx_credit_hold[slice]),
      .ack_hold(rx_ack_hold[slice]),
      .extra_credit(rx_extra_credit[slice]),
      .extra_ack(rx_extra_ack[slice]),
      .extra_ack_stream(rx_extra_stream[slice]),
      .extra_ack_token(rx_extra_token[slice]),
      .acks_pending(rx_acks_pending[slice]),
      .beats_received(rx_beats[slice]),
      .credits_returned(rx_credits_returned[slice])
    );
  end

  // RING MASTER
  iou_ring_master u_ring (
    .clk(clk),
    .ring_clk(ring_clk),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // BENCH STATE
  string test_name = "workload";
  string case_dir = "tests/cases";
  int cycle = 0;
  int watchdog_cycles = 60000;

  int   granule = 2;                // bench copy of INTERLEAVE
  bit   hash_select = 0;
  int   enable_view[4] = '{0, 0, 0, 0};  // 0 off, 1 on, 2 being written
  logic [15:0] expected_error = 16'h0000;

  // STIMULUS
  // Tests queue whole requests, and the driver expands one request at a time into
  // beats. This keeps the expansion in one place, which Verilator builds far faster
  // than expansions inlined at every call site.
  typedef enum int {KIND_WRITE, KIND_READ, KIND_ATOMIC, KIND_COMPARE_SWAP, KIND_BEAT, KIND_MIXED} kind_t;

  localparam int ANY_SLICE = -1;    // random address
  localparam int FIXED = -2;        // the address given

  typedef struct {
    kind_t kind;
    int count;        // requests of this kind still to send
    int slice;
    logic [45:0] address;
    int beats;        // write length, 0 for 1 to 16 at random
    logic [2:0] op;   // atomic operation, 0 for fetch-add or swap at random
    int gap;          // idle cycles before the first beat is offered
    int pause_after;  // stop the stream once this many beats are taken
    int write_weight; // mixed traffic: writes out of 10 requests
    beat_t beat;      // KIND_BEAT only
  } plan_t;

  typedef struct {
    beat_t beat;
    int gap;
    bit pause;
  } stimulus_t;

  plan_t     requests[4][$];
  stimulus_t stimulus[4][$];
  bit   paused[4] = '{0, 0, 0, 0};
  int   idle_cycles[4] = '{0, 0, 0, 0};
  int   accepted[4] = '{0, 0, 0, 0};
  int   accepted_total = 0;
  int   tag_counter[4] = '{0, 0, 0, 0};

  // MODEL
  typedef struct {
    request_t request;
    int needed[16];    // pieces of the stream per slice that must be acknowledged first
    int taken;         // cycle in which the ingress took it
    bit measure;
  } ordered_t;

  bit   in_write[4];
  int   write_granule[4];
  bit   write_hash[4];
  logic [3:0] piece_slice[4];
  logic [TOKEN_WIDTH-1:0] piece_token[4];
  bit   in_ordered[4];
  int   ordered_granule[4];
  bit   ordered_hash[4];

  int   issued[4][16];
  int   acked[4][16];        // as the block counts them
  int   confirmed[4][16];    // sent by the receivers for their own pieces
  int   delivered[4][16];
  int   ack_cycle[4][16][$];

  request_t expect_posted[16][4][$];
  int   posted_order[16][4][$];     // ingress position of each expected write beat
  int   posted_taken[4];
  ordered_t expect_ordered[4][$];
  request_t file_posted[16][4][$];
  request_t file_ordered[16][4][$];
  bit   file_active = 0;
  logic [255:0] file_snapshot[4][$];    // 16 counts of 16 bits, slice 0 lowest
  int   case_base[4][16];

  // MEASUREMENTS
  bit   measure_latency = 0;
  int   latency_bound = 7;
  int   worst_latency = -1;
  int   least_latency = 1000;
  int   latency_samples = 0;
  int   ordered_arrivals[4][$];     // cycles of read and atomic arrivals per stream
  int   atomic_arrivals[$];
  int   watch_slice = -1;           // posted-write starvation watch
  int   watch_others = 0;
  int   watch_beats = 0;
  int   watch_worst = 0;
  int   link_rise[16];
  int   credit_watch = -1;          // credits sampled at one port
  int   credit_log[$];
  int   share_stream = -1;          // write round-robin of one stream over its ports
  int   share_bound = 0;
  int   share_passed[16];
  int   share_events = 0;

  // A misrouted acknowledgment with the next expected token is counted by the block,
  // so the one read that a test names (stream and 64-byte line) may leave on it.
  int   excuse_stream = -1;
  logic [39:0] excuse_line;
  int   excused_reads = 0;

  // REPORTING
  function automatic string describe(request_t request);
    return $sformatf("slice %0d stream %0d token %0d last %0d hdr %016h be %04h data %032h", request.slice,
                     request.stream, request.token, request.last, request.hdr, request.be, request.data);
  endfunction

  function automatic void fail(string reason);
    bench_fail($sformatf("%s at cycle %0d: %s", test_name, cycle, reason));
  endfunction

  // MODEL OF THE INGRESS
  int   illegal_cycle[4] = '{-1, -1, -1, -1};    // last illegal beat taken

  task automatic model_take(int stream, beat_t beat);
    logic [2:0] op;
    logic [45:0] address;
    logic [3:0] slice;
    request_t request;
    op = header_op(beat.hdr);
    address = header_address(beat.hdr);

    if (header_illegal(beat.hdr)) begin
      illegal_cycle[stream] = cycle;
      if (!expected_error[8]) begin
        expected_error[8] = 1;
        expected_error[10:9] = 2'(stream);
      end
      return;
    end

    request.stream = 2'(stream);
    request.hdr = beat.hdr;

    if (op == OP_WRITE) begin
      longint span;
      bit first;
      bit starts;
      bit ends;
      first = !in_write[stream];
      if (first) begin
        write_granule[stream] = granule;
        write_hash[stream] = hash_select;
      end
      span = 64 << write_granule[stream];
      slice = slice_of(address, write_granule[stream], write_hash[stream]);
      starts = first || (longint'(address) % span == 0);
      ends = header_last(beat.hdr) || ((longint'(address) + 16) % span == 0);
      if (starts) begin
        piece_slice[stream] = slice;
        piece_token[stream] = TOKEN_WIDTH'(issued[stream][slice]);
        issued[stream][slice]++;
      end else if (slice != piece_slice[stream]) begin
        fail($sformatf("bench model: stream %0d piece moves from slice %0d to %0d", stream, piece_slice[stream], slice));
      end
      request.slice = slice;
      request.token = piece_token[stream];
      request.last = ends;
      request.be = beat.be;
      request.data = beat.data;
      expect_posted[slice][stream].push_back(request);
      posted_order[slice][stream].push_back(posted_taken[stream]);
      posted_taken[stream]++;
      in_write[stream] = !header_last(beat.hdr);
    end else begin
      ordered_t entry;
      if (!in_ordered[stream]) begin
        ordered_granule[stream] = granule;
        ordered_hash[stream] = hash_select;
      end
      slice = slice_of(address, ordered_granule[stream], ordered_hash[stream]);
      request.slice = slice;
      request.token = '0;
      request.last = header_last(beat.hdr);
      request.be = op == OP_READ ? 16'h0000 : beat.be;
      request.data = op == OP_READ ? 128'h0 : beat.data;
      entry.request = request;
      for (int index = 0; index < 16; index++)
        entry.needed[index] = issued[stream][index];
      entry.taken = cycle;
      entry.measure = measure_latency;
      if (file_active && header_last(beat.hdr))
        check_snapshot(stream, entry);
      expect_ordered[stream].push_back(entry);
      in_ordered[stream] = !header_last(beat.hdr);
    end
  endtask

  // The snapshot file comes from a second model of the same rules, so a difference
  // points at one of the two models and not at the design.
  function automatic void check_snapshot(int stream, ordered_t entry);
    logic [255:0] counts;
    if (file_snapshot[stream].size() == 0) begin
      fail($sformatf("stream %0d has more reads and atomics than the snapshot file", stream));
      return;
    end
    counts = file_snapshot[stream].pop_front();
    for (int slice = 0; slice < 16; slice++)
      if (16'(entry.needed[slice] - case_base[stream][slice]) != counts[16*slice +: 16])
        fail($sformatf("bench model snapshot %0d at slice %0d for %s, snapshot file %0d", entry.needed[slice] -
                       case_base[stream][slice], slice, describe(entry.request), counts[16*slice +: 16]));
  endfunction

  // Forgets everything in flight, as the fabric does at a core reset.
  function automatic void model_flush();
    for (int stream = 0; stream < 4; stream++) begin
      posted_taken[stream] = 0;
      in_write[stream] = 0;
      in_ordered[stream] = 0;
      expect_ordered[stream].delete();
      for (int slice = 0; slice < 16; slice++) begin
        issued[stream][slice] = 0;
        acked[stream][slice] = 0;
        confirmed[stream][slice] = 0;
        delivered[stream][slice] = 0;
        posted_open[stream][slice] = 0;
        ack_cycle[stream][slice].delete();
        expect_posted[slice][stream].delete();
        posted_order[slice][stream].delete();
        file_posted[slice][stream].delete();
        file_ordered[slice][stream].delete();
      end
    end
    expected_error = 16'h0000;
    granule = 2;
    hash_select = 0;
  endfunction

  // CHECK POSTED BEATS
  task automatic check_posted(request_t seen);
    int slice;
    int stream;
    request_t expected;
    slice = int'(seen.slice);
    stream = int'(seen.stream);
    if (expect_posted[slice][stream].size() == 0) begin
      fail($sformatf("unexpected write beat: %s", describe(seen)));
      return;
    end
    expected = expect_posted[slice][stream].pop_front();
    if (seen != expected) begin
      fail($sformatf("write beat %s, expected %s", describe(seen), describe(expected)));
      return;
    end
    if (file_active) begin
      if (file_posted[slice][stream].size() == 0)
        fail($sformatf("write beat missing from the expect file: %s", describe(seen)));
      else begin
        expected = file_posted[slice][stream].pop_front();
        if (seen != expected)
          fail($sformatf("write beat %s, expect file has %s", describe(seen), describe(expected)));
      end
    end
  endtask

  // A beat at one port that is younger than the oldest waiting beat of its stream
  // at another port passes that port. The older beat was in the write buffer and
  // on offer throughout, so the round-robin over the ports lets each other port
  // pass it at most once.
  function automatic void check_share(int stream, int slice, int order);
    if (stream != share_stream)
      return;
    share_passed[slice] = 0;
    for (int other = 0; other < 16; other++)
      if (other != slice && posted_order[other][stream].size() > 0 && posted_order[other][stream][0] < order) begin
        share_passed[other]++;
        share_events++;
        if (share_passed[other] > share_bound)
          fail($sformatf("stream %0d passed its waiting beat at slice %0d %0d times with beats to other ports (bound %0d)",
                         stream, other, share_passed[other], share_bound));
      end
  endfunction

  // CHECK READS AND ATOMICS
  // Beats of one stream that reach different slices in one cycle are matched as a
  // group, because neither of them left before the other.
  task automatic check_ordered(int stream, request_t seen[$]);
    int group;
    group = seen.size();
    if (expect_ordered[stream].size() < group) begin
      fail($sformatf("unexpected read or atomic beat: %s", describe(seen[0])));
      return;
    end
    foreach (seen[index]) begin
      int found;
      ordered_t entry;
      request_t request;
      request = seen[index];
      found = -1;
      for (int position = 0; position < group && position < expect_ordered[stream].size(); position++)
        if (found < 0 && expect_ordered[stream][position].request == request)
          found = position;
      if (found < 0) begin
        fail($sformatf("read or atomic beat out of stream order or altered: %s, next expected %s", describe(request),
                       describe(expect_ordered[stream][0].request)));
        return;
      end
      entry = expect_ordered[stream][found];
      expect_ordered[stream].delete(found);
      group--;

      // ordering rule
      begin
        int short_slices;
        int short_slice;
        short_slices = 0;
        short_slice = 0;
        for (int slice = 0; slice < 16; slice++)
          if (confirmed[stream][slice] < entry.needed[slice]) begin
            short_slices++;
            short_slice = slice;
          end
        if (short_slices == 1 && stream == excuse_stream && header_address(request.hdr) >> 6 == excuse_line &&
            confirmed[stream][short_slice] + 1 == entry.needed[short_slice] &&
            acked[stream][short_slice] >= entry.needed[short_slice]) begin
          excused_reads++;
          excuse_stream = -1;
          $display("%s: read of stream %0d left on a misrouted acknowledgment at slice %0d in cycle %0d", test_name,
                   stream, short_slice, cycle);
        end else if (short_slices > 0) begin
          fail($sformatf("stream %0d %s left with %0d of %0d earlier pieces at slice %0d acknowledged",
                         stream, describe(request), confirmed[stream][short_slice], entry.needed[short_slice],
                         short_slice));
          return;
        end
      end

      // latency from the acknowledgment that released it
      if (entry.measure) begin
        int last_ack;
        last_ack = -1;
        for (int slice = 0; slice < 16; slice++) begin
          int count;
          count = entry.needed[slice];

          // After 2^W later writes to a slice the read may wait for the newest
          // acknowledgment there, so the bound runs from that one.
          if (issued[stream][slice] - entry.needed[slice] >= TOKEN_SPAN)
            count = acked[stream][slice];
          if (count > 0 && ack_cycle[stream][slice][count - 1] > last_ack)
            last_ack = ack_cycle[stream][slice][count - 1];
        end
        if (last_ack > entry.taken) begin
          int latency;
          latency = cycle - last_ack;
          latency_samples++;
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency < least_latency)
            least_latency = latency;
          if (latency > latency_bound)
            fail($sformatf("stream %0d read at slice %0d came %0d cycles after its acknowledgment (bound %0d)",
                           stream, request.slice, latency, latency_bound));
        end
      end

      if (request.last) begin
        ordered_arrivals[stream].push_back(cycle);
        if (header_op(request.hdr) != OP_READ)
          atomic_arrivals.push_back(cycle);
      end

      if (file_active) begin
        int slice;
        slice = int'(request.slice);
        if (file_ordered[slice][stream].size() == 0)
          fail($sformatf("read or atomic beat missing from the expect file: %s", describe(request)));
        else begin
          request_t expected;
          expected = file_ordered[slice][stream].pop_front();
          if (request != expected)
            fail($sformatf("read or atomic beat %s, expect file has %s", describe(request), describe(expected)));
        end
      end
    end
  endtask

  // MONITOR AND INGRESS DRIVERS
  request_t ordered_seen[4][$];
  bit posted_open[4][16];

  always @(posedge clk) begin
    cycle++;
    for (int stream = 0; stream < 4; stream++)
      ordered_seen[stream].delete();
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog expired:%s", traffic_summary()));

    // reset and enable rules at the pins
    for (int stream = 0; stream < 4 && judge; stream++) begin
      if (ingress_ready[stream] && !rst_n)
        fail($sformatf("ingress%0d_ready high in core reset", stream));
      if (ingress_ready[stream] && enable_view[stream] == 0)
        fail($sformatf("ingress%0d_ready high while the stream is disabled", stream));
    end
    for (int slice = 0; slice < 16 && judge; slice++) begin
      if (!rst_n && (req_valid[slice] || link_up[slice]))
        fail($sformatf("slice%02d_req_valid or link_up high in core reset", slice));
      if (req_valid[slice] && !link_up[slice])
        fail($sformatf("slice%02d_req_valid high while link_up is low", slice));
      if (link_up[slice] && link_rise[slice] < 0)
        link_rise[slice] = cycle;
      if (!link_up[slice])
        link_rise[slice] = -1;
    end

    // ingress
    for (int stream = 0; stream < 4; stream++) begin
      bit taken;
      taken = ingress_valid[stream] && ingress_ready[stream];
      if (taken) begin
        model_take(stream, stimulus[stream][0].beat);
        if (stimulus[stream][0].pause)
          paused[stream] = 1;
        void'(stimulus[stream].pop_front());
        accepted[stream]++;
        accepted_total++;
        idle_cycles[stream] = 0;
      end
      if (stimulus[stream].size() == 0 && requests[stream].size() > 0)
        expand(stream);
      if (!ingress_valid[stream] || taken) begin
        if (stimulus[stream].size() > 0 && !paused[stream] && idle_cycles[stream] >= stimulus[stream][0].gap) begin
          ingress_valid[stream] <= 1;
          ingress_hdr[stream] <= stimulus[stream][0].beat.hdr;
          ingress_data[stream] <= stimulus[stream][0].beat.data;
          ingress_be[stream] <= stimulus[stream][0].beat.be;
        end else begin
          ingress_valid[stream] <= 0;
          idle_cycles[stream]++;
        end
      end
    end

    if (credit_watch >= 0 && credit[credit_watch] && link_up[credit_watch])
      credit_log.push_back(cycle);

    // slice ports
    for (int slice = 0; slice < 16; slice++) begin
      request_t seen;
      if (!req_valid[slice])
        continue;
      seen.slice = 4'(slice);
      seen.stream = req_stream[slice];
      seen.token = req_token[slice];
      seen.last = req_last[slice];
      seen.hdr = req_hdr[slice];
      seen.be = req_be[slice];
      seen.data = req_data[slice];
      if (header_op(seen.hdr) == OP_WRITE) begin
        int stream;
        stream = int'(seen.stream);
        if (!posted_open[stream][slice])
          delivered[stream][slice]++;
        posted_open[stream][slice] = !seen.last;
        if (posted_order[slice][stream].size() > 0)
          check_share(stream, slice, posted_order[slice][stream].pop_front());
        if (delivered[stream][slice] - acked[stream][slice] > TOKEN_SPAN - 1)
          fail($sformatf("stream %0d has %0d pieces unacknowledged at slice %0d", stream,
                         delivered[stream][slice] - acked[stream][slice], slice));
        check_posted(seen);
        if (slice == watch_slice) begin
          if (stream == 0) begin
            watch_beats++;
            if (watch_beats > 4 && watch_others > watch_worst)
              watch_worst = watch_others;
            watch_others = 0;
          end else begin
            watch_others++;
          end
        end
      end else begin
        ordered_seen[seen.stream].push_back(seen);
        if (slice == watch_slice)
          watch_others++;
      end
    end
    for (int stream = 0; stream < 4; stream++)
      if (ordered_seen[stream].size() > 0)
        check_ordered(stream, ordered_seen[stream]);

    // acknowledgments, after the arrivals that could not have seen them
    acknowledge();

    work_left <= traffic_left();
    if (traffic_deadline > 0 && cycle > traffic_deadline)
      fail($sformatf("%s did not complete in time:%s", traffic_what, traffic_summary()));
  end

  // Marks the acknowledgments that the bench injects, in step with the receivers' outputs.
  bit   stray_at_pins[16];

  always @(posedge clk)
    for (int slice = 0; slice < 16; slice++)
      stray_at_pins[slice] <= rx_extra_ack[slice];

  // Of the acknowledgments dropped in one cycle, ERROR takes the lowest stream and
  // then the lowest slice.
  function automatic void acknowledge();
    int error_stream;
    int error_slice;
    bit error_reason;
    error_stream = 4;
    error_slice = 0;
    error_reason = 0;
    for (int slice = 0; slice < 16; slice++) begin
      int stream;
      if (!ack_valid[slice] || !link_up[slice])
        continue;
      stream = int'(ack_stream[slice]);
      if (!stray_at_pins[slice])
        confirmed[stream][slice]++;
      if (acked[stream][slice] < issued[stream][slice] && ack_token[slice] == TOKEN_WIDTH'(acked[stream][slice])) begin
        acked[stream][slice]++;
        ack_cycle[stream][slice].push_back(cycle);
      end else if (stream < error_stream) begin
        error_stream = stream;
        error_slice = slice;
        error_reason = acked[stream][slice] == issued[stream][slice];
      end
    end
    if (error_stream < 4 && !expected_error[0]) begin
      expected_error[0] = 1;
      expected_error[2:1] = 2'(error_stream);
      expected_error[6:3] = 4'(error_slice);
      expected_error[7] = error_reason;
    end
  endfunction

  // STIMULUS HELPERS
  function automatic void add_beat(int stream, logic [63:0] hdr, logic [15:0] be, logic [127:0] data, int gap,
                                   bit pause);
    stimulus_t entry;
    entry.beat.hdr = hdr;
    entry.beat.be = be;
    entry.beat.data = data;
    entry.gap = gap;
    entry.pause = pause;
    stimulus[stream].push_back(entry);
  endfunction

  function automatic logic [45:0] random_address();
    logic [45:0] address;
    address = 46'({$urandom(), $urandom()});
    address[3:0] = 4'h0;
    return address;
  endfunction

  function automatic logic [45:0] slice_address(int slice);
    return address_for_slice(4'(slice), granule, hash_select);
  endfunction

  function automatic void expand(int stream);
    plan_t plan;
    logic [7:0] tag;
    logic [45:0] address;
    int beats;
    logic [2:0] op;
    plan = requests[stream][0];
    if (plan.count > 1)
      requests[stream][0].count--;
    else
      void'(requests[stream].pop_front());

    if (plan.kind == KIND_MIXED) begin
      int choice;
      choice = $urandom_range(9, 0);
      plan.kind = choice < plan.write_weight ? KIND_WRITE : choice < 8 ? KIND_READ : choice == 8 ? KIND_ATOMIC :
                  KIND_COMPARE_SWAP;
      plan.gap = plan.gap > 0 ? int'($urandom_range(plan.gap, 0)) : 0;
    end
    address = plan.slice == FIXED ? plan.address : plan.slice == ANY_SLICE ? random_address() :
              slice_address(plan.slice);
    beats = plan.beats > 0 ? plan.beats : int'($urandom_range(16, 1));
    op = plan.op != 3'd0 ? plan.op : 3'($urandom_range(3, 2));
    tag_counter[stream]++;
    tag = 8'(tag_counter[stream]);

    case (plan.kind)
      KIND_WRITE:
        for (int beat = 0; beat < beats; beat++) begin
          logic [15:0] be;
          be = ($urandom_range(3, 0) == 0) ? 16'($urandom()) : 16'hFFFF;
          add_beat(stream, make_header(OP_WRITE, beat == beats - 1, 6'(beats - 1), tag, address + 46'(16 * beat)), be,
                   random_data(), beat == 0 ? plan.gap : 0, beat + 1 == plan.pause_after);
        end
      KIND_READ: begin
        int offset;
        int bytes;
        offset = $urandom_range(63, 0);
        bytes = $urandom_range(64 - offset, 1);
        add_beat(stream, make_header(OP_READ, 1, 6'(bytes - 1), tag, {address[45:6], 6'(offset)}), '0, '0, plan.gap,
                 0);
      end
      KIND_ATOMIC:
        add_beat(stream, make_header(op, 1, 6'd0, tag, {address[45:4], 4'h0}), 16'hFFFF, random_data(), plan.gap, 0);
      KIND_COMPARE_SWAP: begin
        add_beat(stream, make_header(OP_COMPARE_SWAP, 0, 6'd1, tag, {address[45:4], 4'h0}), 16'hFFFF, random_data(),
                 plan.gap, plan.pause_after == 1);
        add_beat(stream, make_header(OP_COMPARE_SWAP, 1, 6'd1, tag, {address[45:4], 4'h0}), 16'hFFFF, random_data(), 0,
                 plan.pause_after == 2);
      end
      default:
        add_beat(stream, plan.beat.hdr, plan.beat.be, plan.beat.data, plan.gap, 0);
    endcase
  endfunction

  function automatic void push_plan(int stream, kind_t kind, int count, int slice, logic [45:0] address, int beats,
                                    logic [2:0] op = 3'd0, int gap = 0, int pause_after = 0, int write_weight = 0);
    plan_t plan;
    plan.kind = kind;
    plan.count = count;
    plan.slice = slice;
    plan.address = address;
    plan.beats = beats;
    plan.op = op;
    plan.gap = gap;
    plan.pause_after = pause_after;
    plan.write_weight = write_weight;
    plan.beat = '0;
    requests[stream].push_back(plan);
  endfunction

  function automatic void push_beat(int stream, logic [63:0] hdr, logic [15:0] be, logic [127:0] data, int gap = 0);
    push_plan(stream, KIND_BEAT, 1, FIXED, '0, 1, 3'd0, gap);
    requests[stream][requests[stream].size() - 1].beat = '{hdr: hdr, be: be, data: data};
  endfunction

  function automatic void push_write(int stream, logic [45:0] address, int beats, int gap = 0, int pause_after = 0);
    push_plan(stream, KIND_WRITE, 1, FIXED, address, beats, 3'd0, gap, pause_after);
  endfunction

  // A write whose headers carry the given length field in place of its beat count.
  function automatic void push_write_length(int stream, logic [45:0] address, int beats, int length);
    logic [7:0] tag;
    tag_counter[stream]++;
    tag = 8'(tag_counter[stream]);
    for (int beat = 0; beat < beats; beat++)
      push_beat(stream, make_header(OP_WRITE, beat == beats - 1, 6'(length), tag, address + 46'(16 * beat)), 16'hFFFF,
                random_data());
  endfunction

  function automatic void push_read(int stream, logic [45:0] address, int gap = 0);
    push_plan(stream, KIND_READ, 1, FIXED, address, 1, 3'd0, gap);
  endfunction

  function automatic void push_atomic(int stream, logic [2:0] op, logic [45:0] address, int gap = 0);
    push_plan(stream, KIND_ATOMIC, 1, FIXED, address, 1, op, gap);
  endfunction

  function automatic void push_compare_swap(int stream, logic [45:0] address, int gap = 0, int pause_after = 0);
    push_plan(stream, KIND_COMPARE_SWAP, 1, FIXED, address, 2, 3'd0, gap, pause_after);
  endfunction

  // Batches of requests to one slice, or to random addresses with ANY_SLICE.
  function automatic void push_writes(int stream, int count, int slice, int beats);
    push_plan(stream, KIND_WRITE, count, slice, '0, beats);
  endfunction

  function automatic void push_reads(int stream, int count, int slice);
    push_plan(stream, KIND_READ, count, slice, '0, 1);
  endfunction

  function automatic void push_atomics(int stream, int count, int slice);
    push_plan(stream, KIND_ATOMIC, count, slice, '0, 1);
  endfunction

  // Writes of 1 to 16 beats, reads, atomics and compare-and-swaps at random addresses.
  function automatic void push_mixed(int stream, int count, int write_weight = 6, int max_gap = 0);
    push_plan(stream, KIND_MIXED, count, ANY_SLICE, '0, 0, 3'd0, max_gap, 0, write_weight);
  endfunction

  // RECEIVER SETTINGS
  function automatic void receivers(int credits, int credit_delay, int credit_jitter, int ack_delay, int ack_jitter);
    for (int slice = 0; slice < 16; slice++) begin
      rx_credits[slice] = credits;
      rx_credit_delay[slice] = credit_delay;
      rx_credit_jitter[slice] = credit_jitter;
      rx_ack_delay[slice] = ack_delay;
      rx_ack_jitter[slice] = ack_jitter;
    end
  endfunction

  function automatic void hold_acks(int stream, bit hold);
    for (int slice = 0; slice < 16; slice++)
      rx_ack_hold[slice][stream] = hold;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic extra_ack(int slice, int stream, int token);
    @(negedge clk);
    rx_extra_ack[slice] = 1;
    rx_extra_stream[slice] = 2'(stream);
    rx_extra_token[slice] = TOKEN_WIDTH'(token);
    @(negedge clk);
    rx_extra_ack[slice] = 0;
  endtask

  task automatic extra_acks(logic [15:0] ports, int streams[16]);
    @(negedge clk);
    for (int slice = 0; slice < 16; slice++) begin
      rx_extra_ack[slice] = ports[slice];
      rx_extra_stream[slice] = 2'(streams[slice]);
      rx_extra_token[slice] = TOKEN_WIDTH'($urandom_range(TOKEN_SPAN - 1, 0));
    end
    @(negedge clk);
    for (int slice = 0; slice < 16; slice++)
      rx_extra_ack[slice] = 0;
  endtask

  task automatic extra_credit(int slice);
    @(negedge clk);
    rx_extra_credit[slice] = 1;
    @(negedge clk);
    rx_extra_credit[slice] = 0;
  endtask

  task automatic extra_credits(logic [15:0] ports);
    @(negedge clk);
    for (int slice = 0; slice < 16; slice++)
      rx_extra_credit[slice] = ports[slice];
    @(negedge clk);
    for (int slice = 0; slice < 16; slice++)
      rx_extra_credit[slice] = 0;
  endtask

  // COMPLETION
  function automatic int traffic_left();
    int left;
    left = 0;
    for (int stream = 0; stream < 4; stream++) begin
      left += requests[stream].size() + stimulus[stream].size();
      left += expect_ordered[stream].size();
      for (int slice = 0; slice < 16; slice++) begin
        left += expect_posted[slice][stream].size();
        left += issued[stream][slice] - acked[stream][slice];
        if (file_active)
          left += file_posted[slice][stream].size() + file_ordered[slice][stream].size();
      end
    end
    for (int slice = 0; slice < 16; slice++)
      left += rx_acks_pending[slice];
    return left;
  endfunction

  function automatic string traffic_summary();
    string text;
    text = "";
    for (int stream = 0; stream < 4; stream++) begin
      int posted;
      int unacked;
      posted = 0;
      unacked = 0;
      for (int slice = 0; slice < 16; slice++) begin
        posted += expect_posted[slice][stream].size();
        unacked += issued[stream][slice] - acked[stream][slice];
      end
      text = {text, $sformatf(" [stream %0d: %0d requests and %0d beats not taken, %0d write beats and %0d reads or atomics not seen, %0d pieces unacknowledged]",
                              stream, requests[stream].size(), stimulus[stream].size(), posted,
                              expect_ordered[stream].size(), unacked)};
    end
    return text;
  endfunction

  // The monitor counts the work left and enforces the deadline.
  int    work_left = 0;
  int    traffic_deadline = 0;
  string traffic_what = "";

  // The monitor's count comes from the last rising edge, so it misses requests queued
  // after that edge; the count made now misses an acknowledgment that the receivers
  // have sent and the monitor has not yet taken. Traffic is done when both are zero,
  // and still are one cycle later.
  function automatic bit traffic_busy();
    return work_left > 0 || traffic_left() > 0;
  endfunction

  task automatic traffic_wait(int until_cycle = 0);
    do begin
      @(negedge clk);
      while (traffic_busy() && (until_cycle == 0 || cycle < until_cycle))
        @(negedge clk);
      @(negedge clk);
    end while (traffic_busy() && (until_cycle == 0 || cycle < until_cycle));
  endtask

  task automatic wait_traffic(int limit, string what);
    traffic_deadline = cycle + limit;
    traffic_what = what;
    traffic_wait();
    traffic_deadline = 0;
  endtask

  // RING ACCESS
  // Every access and its checks run in one process, so that Verilator expands them
  // once and not at each of the many call sites.
  bit          ring_go = 0;
  bit          ring_write_request;
  logic [15:0] ring_address;
  logic [31:0] ring_data;
  int          ring_attempts;
  logic [3:0]  ring_expected_status;
  bit          ring_check_value;
  logic [31:0] ring_expected_value;
  logic [3:0]  ring_status;
  logic [31:0] ring_value;
  bit          ring_answered;

  initial forever begin
    string kind;
    wait (ring_go);
    u_ring.access(ring_write_request, ring_address, ring_data, ring_attempts, ring_status, ring_value, ring_answered);
    kind = ring_write_request ? "write" : "read";
    if (!ring_answered)
      fail($sformatf("ring %s of 0x%04h got no answer in %0d attempts", kind, ring_address, ring_attempts));
    else if (ring_status != ring_expected_status)
      fail($sformatf("ring %s of 0x%04h answered status %0d, expected %0d", kind, ring_address, ring_status,
                     ring_expected_status));
    else if (ring_check_value && ring_value != ring_expected_value)
      fail($sformatf("register 0x%04h reads %08h, expected %08h", ring_address, ring_value, ring_expected_value));
    ring_go = 0;
  end

  task automatic ring_request(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] expected_status,
                              bit check_value, logic [31:0] expected_value, int attempts);
    ring_write_request = write;
    ring_address = address;
    ring_data = data;
    ring_attempts = attempts;
    ring_expected_status = expected_status;
    ring_check_value = check_value;
    ring_expected_value = expected_value;
    ring_go = 1;
    wait (!ring_go);
  endtask

  task automatic ring_access(bit write, logic [15:0] address, logic [31:0] data, logic [3:0] expected_status,
                             output logic [31:0] value, input int attempts = 1);
    ring_request(write, address, data, expected_status, 0, '0, attempts);
    value = ring_value;
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, logic [3:0] expected_status = RING_DONE);
    ring_request(1, address, data, expected_status, 0, '0, 1);
  endtask

  task automatic ring_expect(logic [15:0] address, logic [31:0] expected, logic [3:0] expected_status = RING_DONE);
    ring_request(0, address, 32'h0, expected_status, 1, expected, 1);
  endtask

  task automatic set_enable(logic [3:0] mask);
    for (int stream = 0; stream < 4; stream++)
      if (enable_view[stream] != int'(mask[stream]))
        enable_view[stream] = 2;
    ring_write(REG_STREAM_ENABLE, {28'h0, mask});
    for (int stream = 0; stream < 4; stream++)
      enable_view[stream] = int'(mask[stream]);
  endtask

  task automatic wait_drained_status(int polls = 20);
    logic [31:0] value;
    for (int poll = 0; poll < polls; poll++) begin
      ring_access(0, REG_STATUS, 32'h0, RING_DONE, value);
      if (value[3:0] == 4'hF)
        return;
    end
    fail($sformatf("STATUS still %08h after %0d reads", value, polls));
  endtask

  // Disables every stream, lets them drain and writes INTERLEAVE.
  task automatic set_interleave(int new_granule, bit new_hash);
    int readback;
    set_enable(4'h0);
    wait_traffic(20000, "drain before INTERLEAVE");
    wait_drained_status();
    ring_write(REG_INTERLEAVE, {27'h0, new_hash, 1'b0, 3'(new_granule)});
    readback = new_granule > 6 ? 6 : new_granule;
    ring_expect(REG_INTERLEAVE, {27'h0, new_hash, 1'b0, 3'(readback)});
    granule = readback;
    hash_select = new_hash;
  endtask

  task automatic check_end_registers();
    ring_expect(REG_ERROR, {16'h0, expected_error});
    wait_drained_status();
    ring_expect(REG_STATUS, 32'h0000_001F);
  endtask

  // RESET
  task automatic wait_link(int released, string what);
    int start;
    start = cycle;
    while (!link_up[0]) begin
      if (cycle - start > 40)
        fail($sformatf("%s: link_up still low %0d cycles after the reset ended", what, cycle - released));
      @(negedge clk);
    end
    @(negedge clk);
    for (int slice = 0; slice < 16; slice++) begin
      if (link_rise[slice] != link_rise[0])
        fail($sformatf("%s: slice%02d link_up rose in cycle %0d, slice00 in %0d", what, slice, link_rise[slice],
                       link_rise[0]));
    end
    // Released between edges, the reset leaves the two-flop synchronizer after the
    // second edge, and link_up is first sampled high 8 cycles after that.
    if (link_rise[0] - released != 11)
      fail($sformatf("%s: link_up rose %0d cycles after rst_n was released", what, link_rise[0] - released));
    if (!failed)
      $display("%s: link_up rose %0d cycles after rst_n was released", what, link_rise[0] - released);
  endtask

  task automatic check_reset_outputs(string what);
    for (int stream = 0; stream < 4; stream++)
      if (ingress_ready[stream])
        fail($sformatf("%s: ingress%0d_ready high right after rst_n fell", what, stream));
    for (int slice = 0; slice < 16; slice++)
      if (req_valid[slice] || link_up[slice])
        fail($sformatf("%s: slice%02d_req_valid or link_up high right after rst_n fell", what, slice));
  endtask

  task automatic bring_up();
    int released;
    #0.1;
    rst_n = 0;
    ring_rst_n = 0;
    wait_cycles(6);
    #(period_ns / 4.0);
    check_reset_outputs("power-up reset");
    judge = 1;
    ring_rst_n = 1;
    wait_cycles(4);
    #(period_ns / 4.0);
    released = cycle;
    rst_n = 1;
    wait_link(released, "power-up reset");
  endtask

  task automatic check_reset_values();
    ring_expect(REG_ID, ID_VALUE);
    ring_expect(REG_STREAM_ENABLE, 32'h0);
    ring_expect(REG_INTERLEAVE, 32'h2);
    ring_expect(REG_ERROR, 32'h0);
    wait_drained_status();
    ring_expect(REG_STATUS, 32'h1F);
  endtask

  // CASE FILES
  localparam int CASE_LINES = 16384;
  logic [211:0] case_stimulus[CASE_LINES];
  logic [227:0] case_expect[CASE_LINES];
  logic [259:0] case_snapshot[CASE_LINES];

  task automatic load_case(string name, int max_gap);
    string stimulus_path;
    string expect_path;
    string snapshot_path;
    int snapshots;
    int handle;
    int beats;
    int expected;
    stimulus_path = {case_dir, "/", name, ".stim.hex"};
    expect_path = {case_dir, "/", name, ".expect.hex"};
    handle = $fopen(stimulus_path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", stimulus_path));
      return;
    end

    // the configuration line of the case must match the bench setting
    while (!$feof(handle)) begin
      string text;
      int case_granule;
      int case_hash;
      void'($fgets(text, handle));
      if ($sscanf(text, "// INTERLEAVE granule %d hash_select %d", case_granule, case_hash) == 2 &&
          (case_granule != granule || case_hash != int'(hash_select)))
        fail($sformatf("case %s is for granule %0d hash_select %0d, INTERLEAVE holds %0d and %0d", name,
                       case_granule, case_hash, granule, hash_select));
      if (text.len() < 2 || text.substr(0, 1) != "//")
        break;
    end
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", expect_path));
      return;
    end
    $fclose(handle);

    // An all-ones line cannot occur in either format, so it marks the end.
    for (int line = 0; line < CASE_LINES; line++) begin
      case_stimulus[line] = '1;
      case_expect[line] = '1;
    end
    $readmemh(stimulus_path, case_stimulus);
    $readmemh(expect_path, case_expect);

    beats = 0;
    while (beats < CASE_LINES && case_stimulus[beats] != '1) begin
      logic [211:0] line;
      line = case_stimulus[beats];
      push_beat(int'(line[209:208]), line[207:144], line[143:128], line[127:0],
                max_gap > 0 ? int'($urandom_range(max_gap, 0)) : 0);
      beats++;
    end
    // The case counts tokens from zero, and the counters have moved on since the reset.
    expected = 0;
    while (expected < CASE_LINES && case_expect[expected] != '1) begin
      logic [227:0] line;
      request_t request;
      line = case_expect[expected];
      request.slice = line[227:224];
      request.stream = line[221:220];
      request.token = line[219:212];
      request.last = line[208];
      request.hdr = line[207:144];
      request.be = line[143:128];
      request.data = line[127:0];
      if (header_op(request.hdr) == OP_WRITE) begin
        request.token += TOKEN_WIDTH'(issued[request.stream][request.slice]);
        file_posted[request.slice][request.stream].push_back(request);
      end else begin
        file_ordered[request.slice][request.stream].push_back(request);
      end
      expected++;
    end
    snapshot_path = {case_dir, "/", name, ".snap.hex"};
    handle = $fopen(snapshot_path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", snapshot_path));
      return;
    end
    $fclose(handle);
    for (int line = 0; line < CASE_LINES; line++)
      case_snapshot[line] = '1;
    $readmemh(snapshot_path, case_snapshot);
    snapshots = 0;
    while (snapshots < CASE_LINES && case_snapshot[snapshots] != '1) begin
      logic [259:0] line;
      line = case_snapshot[snapshots];
      file_snapshot[line[257:256]].push_back(line[255:0]);
      snapshots++;
    end
    for (int stream = 0; stream < 4; stream++)
      for (int slice = 0; slice < 16; slice++)
        case_base[stream][slice] = issued[stream][slice];

    if (beats == 0 || expected == 0 || beats == CASE_LINES || expected == CASE_LINES)
      fail($sformatf("case %s: %0d stimulus and %0d expected lines", name, beats, expected));
    file_active = 1;
    $display("case %s: %0d ingress beats, %0d slice beats and %0d snapshots expected", name, beats, expected,
             snapshots);
  endtask

  task automatic run_case(string name, int limit);
    load_case(name, 2);
    wait_traffic(limit, {"case ", name});
    for (int stream = 0; stream < 4; stream++)
      if (file_snapshot[stream].size() != 0)
        fail($sformatf("case %s: %0d snapshots of stream %0d were never used", name, file_snapshot[stream].size(),
                       stream));
    file_active = 0;
  endtask

  // RESULTS
  function automatic real rate(int events, int cycles);
    return cycles > 0 ? real'(events) / real'(cycles) : 0.0;
  endfunction

  // Arrival rate between the skip-th and the (count - skip)-th event.
  function automatic real steady_rate(int times[$], int skip);
    int first;
    int last;
    if (times.size() < 2 * skip + 2)
      return 0.0;
    first = times[skip];
    last = times[times.size() - 1 - skip];
    return rate(times.size() - 1 - 2 * skip, last - first);
  endfunction

  task automatic check_timed();
    if (u_ring.timed == 0)
      fail($sformatf("no ring response was timed (clk period %.3f ns)", period_ns));
  endtask

  task automatic pass();
    $display("ring responses timed: %0d of %0d answered, %0d behind forwarded words, %0d too close to the one before",
             u_ring.timed, u_ring.answered, u_ring.timed_behind, u_ring.untimed);
    if (u_ring.timeouts > 0 || u_ring.unanswered > 0 || u_ring.cut > 0)
      $display("ring: %0d answered, %0d came back unanswered, %0d cut short, %0d timed out", u_ring.answered,
               u_ring.unanswered, u_ring.cut, u_ring.timeouts);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // TESTS

  // Sustained writes of one granule each, spread evenly over the slices.
  task automatic test_workload();
    int window_start;
    int window_end;
    int beats_start;
    real start_ns;
    receivers(16, 10, 0, 8, 8);
    bring_up();
    for (int stream = 0; stream < 4; stream++)
      push_writes(stream, 110, ANY_SLICE, 16);
    set_enable(4'hF);

    wait_cycles(200);
    window_start = cycle;
    beats_start = accepted_total;
    start_ns = $realtime;
    while (cycle - window_start < 1400 && requests[0].size() > 0 && requests[1].size() > 0 && requests[2].size() > 0 &&
           requests[3].size() > 0)
      @(negedge clk);
    window_end = cycle;
    $display("FIGURE write_beats_per_cycle %.3f", rate(accepted_total - beats_start, window_end - window_start));
    $display("FIGURE workload_window_start_ns %.1f", start_ns);
    $display("FIGURE workload_window_end_ns %.1f", $realtime);
    $display("workload: %0d beats in %0d cycles", accepted_total - beats_start, window_end - window_start);

    wait_traffic(4000, "workload");
    check_end_registers();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Reads and then atomics whose snapshots are already reached, in rounds. A port
  // collision costs a saturated stream a cycle in some rounds only, so the figures
  // are the slowest stream and the slowest atomic round over all of them.
  int release_rounds = 40;

  task automatic test_release();
    real slowest;
    real atomic_slowest;
    int slow_rounds;
    void'($value$plusargs("release_rounds=%d", release_rounds));
    receivers(16, 2, 1, 3, 3);
    bring_up();
    set_enable(4'hF);
    for (int stream = 0; stream < 4; stream++)
      push_writes(stream, 3, ANY_SLICE, 16);
    wait_traffic(3000, "writes before the reads");

    slowest = 1.0;
    atomic_slowest = 1.0;
    slow_rounds = 0;
    for (int round = 0; round < release_rounds; round++) begin
      real round_slowest;
      real atomic_rate;
      int slow_stream;

      // reads
      for (int stream = 0; stream < 4; stream++)
        ordered_arrivals[stream].delete();
      for (int stream = 0; stream < 4; stream++)
        push_reads(stream, 160, ANY_SLICE);
      wait_traffic(3000, "reads");
      round_slowest = 1.0;
      slow_stream = 0;
      for (int stream = 0; stream < 4; stream++) begin
        real stream_rate;
        stream_rate = steady_rate(ordered_arrivals[stream], 20);
        if (stream_rate < round_slowest) begin
          round_slowest = stream_rate;
          slow_stream = stream;
        end
      end
      if (round_slowest < 0.5)
        slow_rounds++;
      if (round_slowest < slowest)
        slowest = round_slowest;

      // atomics
      atomic_arrivals.delete();
      for (int stream = 0; stream < 4; stream++)
        push_atomics(stream, 40, ANY_SLICE);
      wait_traffic(3000, "atomics");
      atomic_rate = steady_rate(atomic_arrivals, 16);
      if (atomic_rate < atomic_slowest)
        atomic_slowest = atomic_rate;
      $display("release round %0d: slowest stream %0d at %.4f reads per cycle, atomics %.4f per cycle", round,
               slow_stream, round_slowest, atomic_rate);
    end

    $display("release: %0d of %0d rounds below 0.5 reads per cycle", slow_rounds, release_rounds);
    $display("FIGURE release_rate %.4f", slowest);
    $display("FIGURE atomic_release_rate %.4f", atomic_slowest);
    check_end_registers();
  endtask

  // Reads released by one acknowledgment each while their port is contended.
  task automatic test_latency();
    int uncontended;
    receivers(16, 2, 0, 2, 0);
    bring_up();
    set_enable(4'hF);
    uncontended = -1;

    for (int round = 0; round < 12; round++) begin
      int target;
      int readers;
      bit writers;
      int held[4];
      target = $urandom_range(15, 0);
      readers = round < 2 ? 1 : 1 + round % 4;
      writers = round >= 2;
      for (int stream = 0; stream < 4; stream++)
        held[stream] = (target + 1 + stream * 3 + round) % 16;
      for (int stream = 0; stream < 4; stream++)
        if (held[stream] == target)
          held[stream] = (target + 13) % 16;

      // every reader waits on one held piece at its own slice
      for (int stream = 0; stream < readers; stream++)
        rx_ack_hold[held[stream]][stream] = 1;
      measure_latency = 1;
      for (int stream = 0; stream < readers; stream++) begin
        push_write(stream, slice_address(held[stream]), 1);
        push_read(stream, slice_address(target));
      end
      if (writers)
        for (int stream = 1; stream < 4; stream++)
          push_writes(stream, 6, target, 16);
      wait_cycles(40);
      measure_latency = 0;
      for (int stream = 0; stream < readers; stream++)
        if (expect_ordered[stream].size() != 1 || rx_acks_pending[held[stream]] == 0)
          fail($sformatf("latency round %0d: stream %0d is not waiting on its held piece", round, stream));

      // release on one edge, or on two neighbouring edges
      @(negedge clk);
      for (int stream = 0; stream < readers; stream++)
        if (round % 3 != 2 || stream % 2 == 0)
          rx_ack_hold[held[stream]][stream] = 0;
      @(negedge clk);
      for (int stream = 0; stream < readers; stream++)
        rx_ack_hold[held[stream]][stream] = 0;
      wait_traffic(3000, $sformatf("latency round %0d", round));
      if (round == 1) begin
        uncontended = worst_latency;
        if (least_latency != 4 || worst_latency != 4)
          fail($sformatf("reads without competition came %0d to %0d cycles after their acknowledgments, expected 4",
                         least_latency, worst_latency));
      end
    end
    $display("latency: %0d reads measured, %0d cycles without competition", latency_samples, uncontended);
    if (latency_samples < 20)
      fail($sformatf("only %0d reads were measured", latency_samples));

    // The ack is counted near the cycle in which the read is loaded into the head
    // FIFO. One of the offsets lines the two up, and a read that misses its ack
    // waits for good.
    for (int offset = 0; offset < 12; offset++) begin
      rx_ack_hold[4][1] = 1;
      push_write(1, slice_address(4), 1);
      while (rx_acks_pending[4] == 0)
        @(negedge clk);
      wait_cycles(4);
      measure_latency = 1;
      push_read(1, slice_address(10));
      wait_cycles(offset);
      rx_ack_hold[4][1] = 0;
      wait_cycles(3);
      measure_latency = 0;
      wait_traffic(200, $sformatf("read loaded near its ack, offset %0d", offset));
    end

    // Three reads wait behind a held piece, so the third is in the SRAM. A fourth
    // arrives near the cycle in which the third is refilled into the empty FIFO,
    // and it must queue behind it.
    for (int offset = 0; offset < 16; offset++) begin
      rx_ack_hold[5][2] = 1;
      push_write(2, slice_address(5), 1);
      for (int read = 0; read < 3; read++)
        push_read(2, slice_address(11));
      while (rx_acks_pending[5] == 0 || expect_ordered[2].size() < 3)
        @(negedge clk);
      wait_cycles(10);
      push_read(2, slice_address(11));
      wait_cycles(offset);
      rx_ack_hold[5][2] = 0;
      wait_traffic(200, $sformatf("read arriving at a refill, offset %0d", offset));
    end
    $display("latency: %0d reads measured in all, %0d to %0d cycles", latency_samples, least_latency, worst_latency);
    $display("FIGURE ack_to_request_cycles %0d", worst_latency);
    latency_sweep();
    check_end_registers();
  endtask

  // Every stream holds one to three pieces at every slice and queues three reads
  // behind them, so that one read waits at the head, one in the second entry and
  // one in the ordering memory. Over the rounds the acknowledged counts of every
  // slice run twice through 2^W. The reads of each stream go to a port of their
  // own, so the first must come exactly 4 cycles after its last acknowledgment.
  task automatic latency_sweep();
    int first_read[4];
    int reads_checked;
    reads_checked = 0;
    for (int round = 0; round < 72; round++) begin
      bit queued;
      int start;
      for (int stream = 0; stream < 4; stream++) begin
        int target;
        target = (4 * stream + round) % 16;
        hold_acks(stream, 1);
        for (int slice = 0; slice < 16; slice++)
          for (int piece = 1 + ((round + slice + stream) % 5) % 3; piece > 0; piece--)
            push_write(stream, slice_address(slice), 1);
        for (int read = 0; read < 3; read++)
          push_read(stream, slice_address(target));
        first_read[stream] = ordered_arrivals[stream].size();
      end

      // every piece delivered and every read queued
      start = cycle;
      queued = 0;
      while (!queued && cycle - start < 600) begin
        @(negedge clk);
        queued = 1;
        for (int stream = 0; stream < 4; stream++) begin
          if (requests[stream].size() > 0 || stimulus[stream].size() > 0 || expect_ordered[stream].size() != 3)
            queued = 0;
          for (int slice = 0; slice < 16; slice++)
            if (expect_posted[slice][stream].size() > 0)
              queued = 0;
        end
      end
      wait_cycles(10);
      if (!queued)
        fail($sformatf("latency sweep round %0d: pieces or reads still on their way after 600 cycles", round));
      for (int stream = 0; stream < 4; stream++)
        if (expect_ordered[stream].size() != 3)
          fail($sformatf("latency sweep round %0d: stream %0d released a read with its pieces held", round, stream));

      // release together, or one stream per cycle
      for (int stream = 0; stream < 4; stream++) begin
        if (round % 2 == 1 || stream == 0)
          @(negedge clk);
        hold_acks(stream, 0);
      end
      wait_traffic(600, $sformatf("latency sweep round %0d", round));

      for (int stream = 0; stream < 4; stream++) begin
        int last_ack;
        int arrival[3];
        last_ack = -1;
        for (int slice = 0; slice < 16; slice++)
          if (ack_cycle[stream][slice][issued[stream][slice] - 1] > last_ack)
            last_ack = ack_cycle[stream][slice][issued[stream][slice] - 1];
        if (ordered_arrivals[stream].size() != first_read[stream] + 3) begin
          fail($sformatf("latency sweep round %0d: stream %0d delivered %0d reads, expected 3", round, stream,
                         ordered_arrivals[stream].size() - first_read[stream]));
          continue;
        end
        for (int read = 0; read < 3; read++)
          arrival[read] = ordered_arrivals[stream][first_read[stream] + read];
        if (arrival[0] - last_ack != 4)
          fail($sformatf("latency sweep round %0d: stream %0d read came %0d cycles after its last acknowledgment, expected 4",
                         round, stream, arrival[0] - last_ack));
        if (arrival[1] - arrival[0] > 1 || arrival[2] - arrival[1] > 2)
          fail($sformatf("latency sweep round %0d: stream %0d reads behind the first came %0d and %0d cycles apart",
                         round, stream, arrival[1] - arrival[0], arrival[2] - arrival[1]));
        reads_checked += 3;
      end
    end
    $display("latency: sweep of every stream and slice checked %0d reads", reads_checked);
  endtask

  task automatic random_receivers();
    for (int slice = 0; slice < 16; slice++) begin
      rx_credits[slice] = $urandom_range(31, 16);
      rx_credit_delay[slice] = $urandom_range(12, 1);
      rx_credit_jitter[slice] = $urandom_range(4, 0);
      rx_ack_delay[slice] = $urandom_range(20, 1);
      rx_ack_jitter[slice] = $urandom_range(16, 0);
    end
  endtask

  task automatic test_mixed();
    random_receivers();
    bring_up();
    check_reset_values();
    set_enable(4'hF);
    run_case("mixed", 20000);
    for (int stream = 0; stream < 4; stream++)
      push_mixed(stream, 60, 5, 3);
    wait_traffic(8000, "own mixed traffic");
    check_end_registers();
  endtask

  task automatic test_granule();
    receivers(16, 6, 4, 6, 10);
    bring_up();
    set_interleave(0, 0);
    set_enable(4'hF);
    run_case("granule64", 20000);
    for (int stream = 0; stream < 4; stream++)
      push_mixed(stream, 30, 7, 1);
    wait_traffic(6000, "own traffic at 64 B");

    set_interleave(6, 0);
    set_enable(4'hF);
    run_case("granule4k", 20000);
    for (int stream = 0; stream < 4; stream++)
      push_mixed(stream, 30, 7, 1);
    wait_traffic(6000, "own traffic at 4 KiB");

    // hash_select 1 takes the low line bits, with 512 B granules
    set_interleave(3, 1);
    set_enable(4'hF);
    for (int stream = 0; stream < 4; stream++)
      push_mixed(stream, 40, 7, 1);
    wait_traffic(6000, "own traffic with hash_select 1");
    check_end_registers();
  endtask

  task automatic test_wrap();
    receivers(16, 3, 2, 3, 3);
    bring_up();
    set_enable(4'hF);

    // tokens run through zero on streams 0 and 3
    for (int write = 0; write < 300; write++) begin
      push_write(0, slice_address(5), 1);
      if (write % 37 == 0)
        push_read(0, slice_address(write % 16));
      if (write % 3 == 0)
        push_write(3, slice_address(11), $urandom_range(4, 1));
    end
    wait_traffic(6000, "token wrap");

    // A read whose snapshot at slice 3 is lapped by 270 later writes there
    // must still leave as soon as its other piece at slice 9 is acknowledged.
    // Acknowledgments at slice 3 stop with a share of the window still
    // outstanding, so the token stage never stalls on it.
    rx_ack_hold[9][1] = 1;
    push_write(1, slice_address(9), 1);
    push_writes(1, 10, 3, 1);
    measure_latency = 1;
    push_read(1, slice_address(12));
    wait_cycles(20);
    measure_latency = 0;
    push_writes(1, 270, 3, 1);
    while (acked[1][3] < 281 - TOKEN_SPAN * 5 / 16)
      @(negedge clk);
    rx_ack_hold[3][1] = 1;
    while (expect_posted[3][1].size() > 0)
      @(negedge clk);
    wait_cycles(30);
    if (expect_ordered[1].size() != 1)
      fail("lapped read left before its piece at slice 9 was acknowledged");
    $display("wrap: releasing with %0d pieces outstanding at slice 3", issued[1][3] - acked[1][3]);
    rx_ack_hold[9][1] = 0;
    wait_cycles(30);
    if (expect_ordered[1].size() != 0)
      fail("read with a lapped snapshot did not leave after its last acknowledgment");
    rx_ack_hold[3][1] = 0;
    wait_traffic(3000, "lapped snapshot");

    // held acknowledgments: the stream must stop at exactly 2^W - 1 pieces
    // outstanding, also when they are then acknowledged one at a time
    rx_ack_hold[7][2] = 1;
    push_writes(2, 300, 7, 1);
    push_read(2, slice_address(1));
    wait_cycles(800);
    $display("wrap: %0d pieces outstanding at slice 7 with acknowledgments held", delivered[2][7] - acked[2][7]);
    if (delivered[2][7] - acked[2][7] != TOKEN_SPAN - 1)
      fail($sformatf("%0d pieces outstanding at slice 7 with acknowledgments held, expected %0d",
                     delivered[2][7] - acked[2][7], TOKEN_SPAN - 1));
    begin
      int peak;
      peak = 0;
      for (int step = 0; step < 8; step++) begin
        rx_ack_hold[7][2] = 0;
        @(negedge clk);
        rx_ack_hold[7][2] = 1;
        repeat (20) begin
          @(negedge clk);
          if (step > 0 && delivered[2][7] - acked[2][7] > peak)
            peak = delivered[2][7] - acked[2][7];
        end
      end
      if (peak != TOKEN_SPAN - 1)
        fail($sformatf("at most %0d pieces outstanding at slice 7 with one acknowledgment at a time, expected %0d", peak,
                       TOKEN_SPAN - 1));
    end
    rx_ack_hold[7][2] = 0;
    wait_traffic(4000, "held acknowledgments");

    run_case("wrap", 30000);
    lapped_in_memory();
    staging_full_at_head();
    check_end_registers();
  endtask

  // Five reads wait behind a held piece at slice 9, so the last of them sits in
  // the SRAM. Two writes to slice 3 go just ahead of it, and exactly 2^W writes to
  // slice 3 follow it, all but the last acknowledged. Once refilled, its snapshot
  // of slice 3 reads as not reached, and it must wait for that last acknowledgment.
  task automatic lapped_in_memory();
    logic [45:0] lapped;
    int arrival;
    rx_ack_hold[9][1] = 1;
    push_write(1, slice_address(9), 1);
    push_reads(1, 4, 12);
    push_writes(1, 2, 3, 1);
    while (expect_ordered[1].size() < 4 || requests[1].size() > 0 || stimulus[1].size() > 0)
      @(negedge clk);
    lapped = slice_address(12);
    measure_latency = 1;
    push_read(1, lapped);
    while (expect_ordered[1].size() < 5 || acked[1][3] < issued[1][3])
      @(negedge clk);
    measure_latency = 0;

    push_writes(1, TOKEN_SPAN - 1, 3, 1);
    while (requests[1].size() > 0 || stimulus[1].size() > 0 || acked[1][3] < issued[1][3])
      @(negedge clk);
    rx_ack_hold[3][1] = 1;
    push_write(1, slice_address(3), 1);
    while (rx_acks_pending[3] == 0)
      @(negedge clk);
    if (expect_ordered[1].size() != 5)
      fail($sformatf("%0d reads left while their piece at slice 9 was held", 5 - expect_ordered[1].size()));

    rx_ack_hold[9][1] = 0;
    wait_cycles(40);
    if (expect_ordered[1].size() != 1)
      fail($sformatf("%0d reads waiting at slice 12 after the piece at slice 9 was acknowledged, expected 1",
                     expect_ordered[1].size()));
    else if (header_address(expect_ordered[1][0].request.hdr) >> 6 != lapped[45:6])
      fail("the read left waiting is not the one behind 2^W later writes");
    arrival = ordered_arrivals[1].size();
    rx_ack_hold[3][1] = 0;
    wait_traffic(200, "read behind 2^W later writes");
    if (ordered_arrivals[1].size() != arrival + 1 || ordered_arrivals[1][arrival] <= ack_cycle[1][3][acked[1][3] - 1])
      fail("the read behind 2^W later writes left before the last of them was acknowledged");
  endtask

  // Two reads fill the staging slots of stream 2 at a port without credits, and a
  // third with its snapshot reached waits at the head. 2^W writes to slice 13 go
  // by, and the last is held, so that the head's flag of slice 13 comes only from
  // the cycle it was reached. The head must leave with the first credit it can use.
  task automatic staging_full_at_head();
    int credited;
    rx_credit_hold[6] = 1;
    push_write(3, slice_address(6), 16);
    wait_traffic(2000, "write that takes every credit of slice 6");
    if (rx_credits_returned[6] != rx_beats[6])
      fail($sformatf("slice 6 holds %0d credits, expected none", rx_credits_returned[6] - rx_beats[6]));

    push_write(2, slice_address(13), 1);
    push_reads(2, 3, 6);
    while (expect_ordered[2].size() < 3 || acked[2][13] < issued[2][13])
      @(negedge clk);
    push_writes(2, TOKEN_SPAN - 1, 13, 1);
    while (requests[2].size() > 0 || stimulus[2].size() > 0 || acked[2][13] < issued[2][13])
      @(negedge clk);
    rx_ack_hold[13][2] = 1;
    push_write(2, slice_address(13), 1);
    while (rx_acks_pending[13] == 0)
      @(negedge clk);
    wait_cycles(10);
    if (expect_ordered[2].size() != 3)
      fail($sformatf("%0d reads reached slice 6 without a credit", 3 - expect_ordered[2].size()));

    credit_watch = 6;
    credit_log.delete();
    ordered_arrivals[2].delete();
    rx_credit_hold[6] = 0;
    credited = cycle;
    while (ordered_arrivals[2].size() < 3 && cycle - credited < 100)
      @(negedge clk);
    if (ordered_arrivals[2].size() != 3 || credit_log.size() < 3)
      fail($sformatf("%0d of 3 reads at slice 6 left on %0d credits with a piece at slice 13 held",
                     ordered_arrivals[2].size(), credit_log.size()));
    else begin
      $display("wrap: reads at slice 6 came %0d, %0d and %0d cycles after their credits",
               ordered_arrivals[2][0] - credit_log[0], ordered_arrivals[2][1] - credit_log[1],
               ordered_arrivals[2][2] - credit_log[2]);
      if (ordered_arrivals[2][2] - credit_log[2] > ordered_arrivals[2][0] - credit_log[0])
        fail("the head read at slice 6 was held after the credit that pays for it");
    end
    credit_watch = -1;
    rx_ack_hold[13][2] = 0;
    wait_traffic(2000, "staging slots after a credit");
  endtask

  // A misrouted acknowledgment carries the next token of a stream with a piece held
  // at the slice. It is counted, and the read behind that piece leaves on it. The
  // true acknowledgment is dropped later, with reason 0 when a second piece is still
  // outstanding and reason 1 when none is. A read behind the second piece must wait
  // for its own acknowledgment.
  task automatic misrouted_ack(int stream, int slice, bit second_piece, logic [7:0] error_bits);
    logic [45:0] early;
    int excused;
    early = slice_address(10);
    excused = excused_reads;
    rx_ack_hold[slice][stream] = 1;
    push_write(stream, slice_address(slice), 1);
    measure_latency = 1;
    push_read(stream, early);
    while (expect_ordered[stream].size() == 0)
      @(negedge clk);
    measure_latency = 0;
    if (second_piece) begin
      push_write(stream, slice_address(slice), 2);
      push_read(stream, slice_address(10));
    end
    while (rx_acks_pending[slice] < 1 + int'(second_piece) || expect_ordered[stream].size() < 1 + int'(second_piece))
      @(negedge clk);
    wait_cycles(20);
    if (expect_ordered[stream].size() != 1 + int'(second_piece))
      fail($sformatf("stream %0d read left while its piece at slice %0d was held", stream, slice));

    excuse_stream = stream;
    excuse_line = early[45:6];
    extra_ack(slice, stream, acked[stream][slice]);
    wait_cycles(20);
    if (excused_reads != excused + 1 || expect_ordered[stream].size() != int'(second_piece))
      fail($sformatf("stream %0d: %0d reads left on a misrouted acknowledgment with the next token, expected 1",
                     stream, excused_reads - excused));
    excuse_stream = -1;
    ring_expect(REG_ERROR, {16'h0, expected_error});

    rx_ack_hold[slice][stream] = 0;
    wait_traffic(2000, "true acknowledgments after a misrouted one");
    if (expected_error[7:0] != error_bits)
      fail($sformatf("bench model has ERROR %04h after a misrouted acknowledgment, expected %02h", expected_error,
                     error_bits));
    ring_expect(REG_ERROR, {16'h0, expected_error});
    ring_write(REG_ERROR, 32'h0000_0001);
    expected_error[7:0] = 8'h00;
  endtask

  // Waits for the queued traffic, reads the header error that the bench model expects
  // (header_error and its stream), clears it and reads it clear.
  task automatic check_header_error(string what, logic [2:0] expected_bits);
    wait_traffic(2000, what);
    if (expected_error[10:8] != expected_bits)
      fail($sformatf("bench model has ERROR %04h after %s", expected_error, what));
    ring_expect(REG_ERROR, {16'h0, expected_error});
    ring_write(REG_ERROR, 32'h0000_0100);
    expected_error[10:8] = 3'b000;
    ring_expect(REG_ERROR, 32'h0);
  endtask

  task automatic test_errors();
    logic [45:0] crossing;
    logic [45:0] paired;
    receivers(31, 3, 2, 3, 3);
    bring_up();
    set_enable(4'hF);

    // stray acknowledgment, then a second that must not replace it
    extra_ack(5, 2, 0);
    wait_cycles(4);
    if (expected_error != 16'h00AD)
      fail($sformatf("bench model has ERROR %04h after a stray acknowledgment", expected_error));
    ring_expect(REG_ERROR, {16'h0, expected_error});
    extra_ack(6, 1, 3);
    wait_cycles(4);
    ring_expect(REG_ERROR, {16'h0, expected_error});
    ring_write(REG_ERROR, 32'h0000_0001);
    expected_error[7:0] = 8'h00;
    ring_expect(REG_ERROR, 32'h0);

    // wrong token while pieces are outstanding; the read behind them must wait
    rx_ack_hold[7][3] = 1;
    push_write(3, slice_address(7), 2);
    push_write(3, slice_address(7), 3);
    push_read(3, slice_address(2));
    while (rx_acks_pending[7] < 2)
      @(negedge clk);
    extra_ack(7, 3, 1);
    wait_cycles(30);
    if (expect_ordered[3].size() != 1)
      fail("read left after a dropped acknowledgment");
    ring_expect(REG_ERROR, {16'h0, expected_error});
    if (expected_error[7:0] != 8'h3F)
      fail($sformatf("bench model has ERROR %04h after a wrong token", expected_error));
    ring_write(REG_ERROR, 32'h0000_0001);
    expected_error[7:0] = 8'h00;

    // misrouted to a stream with nothing outstanding at that slice
    extra_ack(7, 0, 0);
    wait_cycles(4);
    ring_expect(REG_ERROR, {16'h0, expected_error});
    ring_write(REG_ERROR, 32'h0000_0001);
    expected_error[7:0] = 8'h00;

    // repeated acknowledgment after the real ones
    rx_ack_hold[7][3] = 0;
    wait_traffic(2000, "acknowledgments after the dropped ones");
    extra_ack(7, 3, 1);
    wait_cycles(4);
    ring_expect(REG_ERROR, {16'h0, expected_error});
    ring_write(REG_ERROR, 32'h0000_0001);
    expected_error[7:0] = 8'h00;
    push_writes(3, 4, 7, 4);
    push_read(3, slice_address(7));
    wait_traffic(2000, "traffic after the dropped acknowledgments");

    misrouted_ack(0, 8, 1, 8'h41);
    misrouted_ack(1, 12, 0, 8'hE3);

    // illegal header beats between legal requests
    push_write(2, random_address(), 3);
    push_beat(2, make_header(3'd5, 1, 6'd0, 8'hE1, random_address()), 16'hFFFF, random_data());
    push_read(2, random_address());
    crossing = random_address();
    crossing[5:0] = 6'h30;
    push_beat(2, make_header(OP_READ, 1, 6'd31, 8'hE2, crossing), '0, '0);
    push_atomic(2, OP_SWAP, random_address());
    push_beat(2, make_header(OP_FETCH_ADD, 1, 6'd1, 8'hE3, random_address()), 16'hFFFF, random_data());
    push_write(2, random_address(), 2);
    check_header_error("illegal beats", 3'b101);

    // reserved op without last, then a swap of two beats' length
    push_beat(1, make_header(3'd7, 0, 6'd0, 8'hE4, random_address()), 16'hFFFF, random_data());
    push_read(1, random_address());
    wait_traffic(2000, "reserved op");
    ring_expect(REG_ERROR, 32'h0000_0300);
    ring_write(REG_ERROR, 32'h0000_0100);
    expected_error[10:8] = 3'b000;
    push_beat(3, make_header(OP_SWAP, 1, 6'd1, 8'hE5, random_address()), 16'hFFFF, random_data());
    wait_traffic(2000, "illegal atomic");
    ring_expect(REG_ERROR, 32'h0000_0700);
    ring_write(REG_ERROR, 32'h0000_0100);
    expected_error = 16'h0000;

    // atomics with a length of 63, of 2 and of 3 to 62 between legal requests, each
    // read back and cleared so that every one of them latches its own error
    push_write(1, random_address(), 2);
    push_beat(1, make_header(OP_FETCH_ADD, 1, 6'd63, 8'hE7, random_address()), 16'hFFFF, random_data());
    push_read(1, random_address());
    check_header_error("fetch-add of length 63", 3'b011);
    push_beat(1, make_header(OP_SWAP, 1, 6'd2, 8'hE8, random_address()), 16'hFFFF, random_data());
    push_atomic(1, OP_FETCH_ADD, random_address());
    check_header_error("swap of length 2", 3'b011);
    push_beat(1, make_header(OP_COMPARE_SWAP, 0, 6'd2, 8'hE9, random_address()), 16'hFFFF, random_data());
    push_compare_swap(1, random_address());
    check_header_error("compare-and-swap of length 2 without last", 3'b011);
    push_beat(1, make_header(OP_COMPARE_SWAP, 1, 6'd63, 8'hEA, random_address()), 16'hFFFF, random_data());
    push_atomic(1, OP_SWAP, random_address());
    check_header_error("compare-and-swap of length 63", 3'b011);
    push_beat(1, make_header(OP_SWAP, 1, 6'd63, 8'hEB, random_address()), 16'hFFFF, random_data());
    push_beat(1, make_header(3'd6, 1, 6'd0, 8'hEF, random_address()), 16'hFFFF, random_data());
    check_header_error("swap of length 63 followed by a reserved op", 3'b011);
    push_beat(1, make_header(OP_FETCH_ADD, 1, 6'd2, 8'hEC, random_address()), 16'hFFFF, random_data());
    push_write(1, random_address(), 1);
    check_header_error("fetch-add of length 2", 3'b011);
    for (int op = OP_FETCH_ADD; op <= OP_COMPARE_SWAP; op++) begin
      push_beat(1, make_header(3'(op), 1, 6'($urandom_range(62, 3)), 8'hF0, random_address()), 16'hFFFF,
                random_data());
      push_atomic(1, OP_SWAP, random_address());
      check_header_error($sformatf("op %0d of a length from 3 to 62", op), 3'b011);
    end

    // a long atomic between the two beats of a compare-and-swap
    paired = random_address();
    push_read(3, random_address());
    push_beat(3, make_header(OP_COMPARE_SWAP, 0, 6'd1, 8'hED, paired), 16'hFFFF, random_data());
    push_beat(3, make_header(OP_COMPARE_SWAP, 1, 6'd2, 8'hEE, random_address()), 16'hFFFF, random_data());
    push_beat(3, make_header(OP_COMPARE_SWAP, 1, 6'd1, 8'hED, paired), 16'hFFFF, random_data());
    push_atomic(3, OP_SWAP, random_address());
    wait_traffic(2000, "long atomic inside a compare-and-swap");
    ring_expect(REG_ERROR, 32'h0000_0700);
    ring_write(REG_ERROR, 32'h0000_0100);
    expected_error = 16'h0000;

    header_errors_in_one_cycle();
    ack_errors_in_one_cycle();

    // writes whose length field is above 15, one of them 20 beats long
    push_write_length(0, random_address(), 1, 16);
    push_read(0, random_address());
    push_write_length(0, random_address(), 3, 40);
    push_write_length(2, random_address(), 16, 63);
    push_write_length(2, random_address(), 20, 31);
    push_read(2, random_address());
    wait_traffic(2000, "writes with a length field above 15");
    if (expected_error != 16'h0000)
      fail($sformatf("bench model has ERROR %04h after writes with a length field above 15", expected_error));
    ring_expect(REG_ERROR, 32'h0);

    // a credit at a port that already holds 31
    wait_cycles(40);
    if (rx_credits_returned[9] - rx_beats[9] != 31)
      fail($sformatf("slice 9 holds %0d credits, expected 31", rx_credits_returned[9] - rx_beats[9]));
    extra_credit(9);
    expected_error[11] = 1;
    expected_error[15:12] = 4'd9;
    ring_expect(REG_ERROR, {16'h0, expected_error});
    for (int stream = 0; stream < 4; stream++)
      push_writes(stream, 2, 9, 16);
    wait_traffic(3000, "traffic after a credit at 31");
    ring_write(REG_ERROR, 32'h0000_0800);
    expected_error = 16'h0000;

    stray_ack_sweep();
    credit_overflow_sweep();
    error_kept_by_other_writes();
    check_end_registers();
  endtask

  // Illegal beats taken in one cycle on every pair of streams and on all four. ERROR
  // names the lowest stream, and a later illegal beat of a lower stream, taken while
  // the first is latched, is lost.
  task automatic header_errors_in_one_cycle();
    for (int group = 0; group < 7; group++) begin
      int streams[$];
      int lowest;
      logic [45:0] address;
      case (group)
        0: streams = '{1, 0};
        1: streams = '{2, 0};
        2: streams = '{3, 0};
        3: streams = '{2, 1};
        4: streams = '{3, 1};
        5: streams = '{3, 2};
        default: streams = '{3, 2, 1, 0};
      endcase
      lowest = streams[streams.size() - 1];
      address = random_address();
      foreach (streams[index])
        push_beat(streams[index], make_header(3'd5, 1, 6'd0, 8'hD0, address), 16'hFFFF, random_data());
      wait_traffic(2000, "illegal beats in one cycle");
      foreach (streams[index])
        if (illegal_cycle[streams[index]] != illegal_cycle[lowest])
          fail($sformatf("illegal beats of streams %0d and %0d taken in cycles %0d and %0d, not in one", lowest,
                         streams[index], illegal_cycle[lowest], illegal_cycle[streams[index]]));
      if (lowest > 0) begin
        push_beat(lowest - 1, make_header(3'd7, 1, 6'd0, 8'hD1, address), 16'hFFFF, random_data());
        wait_traffic(2000, "illegal beat while one is latched");
      end
      check_header_error($sformatf("illegal beats of %0d streams in one cycle", streams.size()),
                         {2'(lowest), 1'b1});
    end
  endtask

  // Stray acknowledgments dropped in one cycle at two ports for two streams, then at
  // every port. ERROR names the lowest stream and, within it, the lowest slice.
  task automatic ack_errors_in_one_cycle();
    int streams[16];
    for (int trial = 0; trial < 8; trial++) begin
      logic [15:0] ports;
      int first;
      int second;
      first = $urandom_range(15, 0);
      second = (first + $urandom_range(15, 1)) % 16;
      ports = (16'd1 << first) | (16'd1 << second);
      streams[first] = $urandom_range(3, 0);
      streams[second] = (streams[first] + $urandom_range(3, 1)) % 4;
      extra_acks(ports, streams);
      wait_cycles(4);
      if (expected_error[2:1] != 2'(streams[first] < streams[second] ? streams[first] : streams[second]))
        fail($sformatf("bench model has ERROR %04h after stray acknowledgments of streams %0d and %0d", expected_error,
                       streams[first], streams[second]));
      ring_expect(REG_ERROR, {16'h0, expected_error});
      ring_write(REG_ERROR, 32'h0000_0001);
      expected_error[7:0] = 8'h00;
    end
    for (int slice = 0; slice < 16; slice++)
      streams[slice] = 3 - slice % 4;
    extra_acks(16'hFFFF, streams);
    wait_cycles(4);
    if (expected_error[7:0] != 8'h99)
      fail($sformatf("bench model has ERROR %04h after stray acknowledgments at every port", expected_error));
    ring_expect(REG_ERROR, {16'h0, expected_error});
    ring_write(REG_ERROR, 32'h0000_0001);
    expected_error[7:0] = 8'h00;
    ring_expect(REG_ERROR, 32'h0);
  endtask

  // A stray acknowledgment at every stream and slice, each read back and cleared.
  task automatic stray_ack_sweep();
    for (int stream = 0; stream < 4; stream++)
      for (int slice = 0; slice < 16; slice++) begin
        extra_ack(slice, stream, $urandom_range(TOKEN_SPAN - 1, 0));
        wait_cycles(4);
        if (expected_error[7:0] != {1'b1, 4'(slice), 2'(stream), 1'b1})
          fail($sformatf("bench model has ERROR %04h after a stray acknowledgment at stream %0d slice %0d",
                         expected_error, stream, slice));
        ring_expect(REG_ERROR, {16'h0, expected_error});
        ring_write(REG_ERROR, 32'h0000_0001);
        expected_error[7:0] = 8'h00;
      end
    ring_expect(REG_ERROR, 32'h0);
  endtask

  // Credits reach full ports in one cycle: each port with a higher one, then all
  // ports at once. The lowest of them is latched.
  task automatic credit_overflow_sweep();
    wait_cycles(60);
    for (int slice = 0; slice < 16; slice++)
      if (rx_credits_returned[slice] - rx_beats[slice] != 31)
        fail($sformatf("slice %0d holds %0d credits, expected 31", slice, rx_credits_returned[slice] - rx_beats[slice]));
    for (int low = 0; low < 16; low++) begin
      logic [15:0] ports;
      ports = low < 15 ? (16'd1 << low) | (16'd1 << $urandom_range(15, low + 1)) : 16'hFFFF;
      extra_credits(ports);
      expected_error[11] = 1;
      expected_error[15:12] = low < 15 ? 4'(low) : 4'd0;
      ring_expect(REG_ERROR, {16'h0, expected_error});
      ring_write(REG_ERROR, 32'h0000_0800);
      expected_error[15:11] = 5'h00;
    end
    ring_expect(REG_ERROR, 32'h0);
  endtask

  // ERROR holds an event of each kind while every other register, and two
  // unmapped addresses, are written with the clear bits set.
  task automatic error_kept_by_other_writes();
    extra_ack(2, 3, 5);
    push_beat(0, make_header(3'd6, 1, 6'd0, 8'hE6, random_address()), 16'hFFFF, random_data());
    wait_traffic(2000, "illegal beat before the register writes");
    extra_credits(16'h0400);
    expected_error[11] = 1;
    expected_error[15:12] = 4'd10;
    if (expected_error[0] != 1 || expected_error[8] != 1)
      fail($sformatf("bench model has ERROR %04h, expected an event of each kind", expected_error));
    ring_expect(REG_ERROR, {16'h0, expected_error});

    ring_write(REG_STREAM_ENABLE, 32'hFFFF_F90F);
    ring_write(REG_INTERLEAVE, 32'hFFFF_F903, RING_REFUSED);
    ring_write(REG_ID, 32'hFFFF_FFFF, RING_READ_ONLY);
    ring_write(REG_STATUS, 32'hFFFF_FFFF, RING_READ_ONLY);
    ring_write(16'h000C, 32'hFFFF_FFFF, RING_UNMAPPED);
    ring_write(16'h8004, 32'hFFFF_FFFF, RING_UNMAPPED);
    ring_expect(REG_ERROR, {16'h0, expected_error});
    ring_expect(REG_STREAM_ENABLE, 32'hF);

    // accepted INTERLEAVE writes, one with each clear bit
    set_enable(4'h0);
    wait_traffic(2000, "drain before INTERLEAVE");
    wait_drained_status();
    ring_write(REG_INTERLEAVE, 32'hFFFF_F903);
    ring_expect(REG_INTERLEAVE, 32'h3);
    ring_write(REG_INTERLEAVE, 32'hFFFF_F902);
    ring_expect(REG_INTERLEAVE, 32'h2);
    ring_expect(REG_ERROR, {16'h0, expected_error});
    set_enable(4'hF);

    ring_write(REG_ERROR, 32'h0000_0901);
    expected_error = 16'h0000;
    ring_expect(REG_ERROR, 32'h0);
  endtask

  localparam int DRY_DEADLINE = 800;   // about ten credit loops of the slow port
  int dry_worst = 0;

  task automatic test_credits();
    receivers(16, 4, 2, 4, 4);
    for (int slice = 8; slice < 16; slice++)
      rx_credits[slice] = 31;
    rx_credit_delay[4] = 80;      // slow receiver
    bring_up();
    set_enable(4'hF);

    // a slow receiver and a receiver that returns nothing for a while
    rx_credit_hold[11] = 1;
    push_writes(0, 8, 4, 16);
    push_writes(1, 6, 11, 16);
    for (int stream = 1; stream < 4; stream++)
      push_mixed(stream, 40, 7, 0);
    wait_cycles(300);
    if (rx_credits_returned[11] != rx_beats[11])
      fail($sformatf("slice 11 took %0d beats against %0d credits", rx_beats[11], rx_credits_returned[11]));
    rx_credit_hold[11] = 0;
    wait_traffic(8000, "credit starvation");

    // every port in turn runs dry with beats waiting for it
    // The stream can still be busy with beats for other ports, the slow port 4
    // among them, and its storage is shared by all its ports, so the time to run
    // dry has no fixed bound and only a deadline is checked.
    for (int slice = 0; slice < 16; slice++) begin
      int stream;
      int start;
      stream = slice % 4;
      rx_credit_hold[slice] = 1;
      push_writes(stream, 3, slice, 16);
      push_writes((stream + 1) % 4, 2, ANY_SLICE, 0);
      start = cycle;
      while (rx_beats[slice] != rx_credits_returned[slice] && cycle - start < DRY_DEADLINE)
        @(negedge clk);
      if (rx_beats[slice] != rx_credits_returned[slice])
        fail($sformatf("slice %0d took %0d beats against %0d credits in %0d cycles", slice, rx_beats[slice],
                       rx_credits_returned[slice], DRY_DEADLINE));
      if (cycle - start > dry_worst)
        dry_worst = cycle - start;
      wait_cycles(20);
      if (expect_posted[slice][stream].size() == 0)
        fail($sformatf("slice %0d ran dry with no beat of stream %0d waiting for it", slice, stream));
      if (rx_beats[slice] != rx_credits_returned[slice])
        fail($sformatf("slice %0d took %0d beats against %0d credits", slice, rx_beats[slice],
                       rx_credits_returned[slice]));
      rx_credit_hold[slice] = 0;
    end
    $display("credits: every port ran dry with beats waiting, the slowest after %0d cycles", dry_worst);
    wait_traffic(4000, "ports running out of credits");

    // all traffic at ports with 31 credits
    for (int stream = 0; stream < 4; stream++)
      for (int slice = 8; slice < 16; slice++)
        push_writes(stream, 3, slice, 16);
    wait_traffic(4000, "ports with 31 credits");

    // a write of stream 0 among released reads of the other three at slice 6
    rx_credit_delay[6] = 1;
    rx_credit_jitter[6] = 0;
    watch_slice = 6;
    for (int stream = 1; stream < 4; stream++)
      push_reads(stream, 120, 6);
    wait_cycles(60);
    push_write(0, slice_address(6), 16);
    push_write(0, slice_address(6), 16);
    wait_traffic(4000, "write among released reads");
    $display("credits: at most %0d other grants between two write beats of stream 0 at slice 6", watch_worst);
    if (watch_beats != 32)
      fail($sformatf("%0d write beats of stream 0 seen at slice 6", watch_beats));
    if (watch_worst > 3)
      fail($sformatf("a write beat of stream 0 waited for %0d grants to other streams at slice 6", watch_worst));
    watch_slice = -1;
    port_share();
    check_end_registers();
  endtask

  // One stream at a time fills its write buffer with beats for two to four ports
  // that have no credit, and the credits then return at all of them in one cycle.
  // The slow port 4 and the ports with 31 credits are left out, so that another
  // stream's 16-beat write empties each port.
  task automatic port_share();
    int candidates[$] = '{0, 1, 2, 3, 5, 6, 7};
    share_events = 0;
    for (int round = 0; round < 12; round++) begin
      int stream;
      int ports[$];
      stream = round % 4;
      candidates.shuffle();
      ports = candidates[0:1 + round % 3];

      wait_cycles(100);
      foreach (ports[index]) begin
        rx_credit_hold[ports[index]] = 1;
        push_write((stream + 1) % 4, slice_address(ports[index]), 16);
      end
      wait_traffic(2000, "writes that take every credit");
      foreach (ports[index])
        if (rx_credits_returned[ports[index]] != rx_beats[ports[index]])
          fail($sformatf("slice %0d holds %0d credits, expected none", ports[index],
                         rx_credits_returned[ports[index]] - rx_beats[ports[index]]));

      for (int repeat_count = 0; repeat_count < 6; repeat_count++)
        foreach (ports[index])
          push_write(stream, slice_address(ports[index]), $urandom_range(4, 1));
      wait_cycles(40);

      share_stream = stream;
      share_bound = ports.size() - 1;
      for (int slice = 0; slice < 16; slice++)
        share_passed[slice] = 0;
      foreach (ports[index])
        rx_credit_hold[ports[index]] = 0;
      wait_traffic(3000, $sformatf("stream %0d over %0d ports", stream, ports.size()));
      share_stream = -1;
    end
    $display("credits: %0d beats passed a waiting beat of their stream at another port", share_events);
    if (share_events == 0)
      fail("no beat passed a waiting beat of its stream, so the port round-robin went unchecked");
  endtask

  task automatic refuse_interleave(string why);
    logic [31:0] value;
    ring_access(1, REG_INTERLEAVE, 32'h0000_0011, RING_REFUSED, value);
    ring_expect(REG_INTERLEAVE, {27'h0, hash_select, 1'b0, 3'(granule)});
    if (failed)
      $display("refused INTERLEAVE case: %s", why);
  endtask

  task automatic expect_not_drained(int stream, string why);
    logic [31:0] value;
    ring_access(0, REG_STATUS, 32'h0, RING_DONE, value);
    if (value[stream])
      fail($sformatf("STATUS %08h shows stream %0d drained with %s", value, stream, why));
  endtask

  // Stream 3 takes a read at the edge that samples the acknowledgment of its only
  // outstanding write, while STATUS is read. The read then waits for a credit, so
  // stream 3 is never drained during the access. The core samples STATUS in one
  // cycle that moves with the phase of the two clocks, so the handover is moved
  // in steps of a third of a core period.
  task automatic status_at_handover();
    int ack_slice;
    int read_slice;
    int trials;
    ack_slice = 10;
    read_slice = 11;
    trials = 0;

    // no credit left at the read's port
    rx_credit_hold[read_slice] = 1;
    push_write(3, slice_address(read_slice), 16);
    set_enable(4'h8);
    wait_traffic(2000, "write that takes every credit of slice 11");

    // Word 0 of the request is sampled 10 ns after the reference edge, and the
    // response follows at 90 ns.
    for (real offset_ns = 30.0; offset_ns < 90.0; offset_ns += period_ns / 3.0) begin
      logic [31:0] value;
      rx_ack_hold[ack_slice][3] = 1;
      push_write(3, slice_address(ack_slice), 1);
      while (rx_acks_pending[ack_slice] == 0)
        @(negedge clk);
      wait_cycles(8);

      @(posedge ring_clk);
      fork
        ring_access(0, REG_STATUS, 32'h0, RING_DONE, value);
        begin
          #(offset_ns);
          @(negedge clk);
          rx_ack_hold[ack_slice][3] = 0;
          push_read(3, slice_address(read_slice));
        end
      join
      if (value[3])
        fail($sformatf("STATUS %08h shows stream 3 drained with a read waiting for a credit, handover at %.1f ns",
                       value, offset_ns));

      // one credit lets the read go
      @(negedge clk);
      rx_credit_hold[read_slice] = 0;
      @(negedge clk);
      rx_credit_hold[read_slice] = 1;
      wait_traffic(2000, "read after the handover");
      trials++;
    end
    $display("ring: STATUS read across %0d handovers on stream 3", trials);

    set_enable(4'h0);
    rx_credit_hold[read_slice] = 0;
    wait_traffic(2000, "credits of slice 11");
  endtask

  // The word that each traffic entry leaves as: the hop count of a request's first
  // word drops by one. Every fourth word of a run without an idle cycle counts as a
  // first word, and the request in front ends such a run.
  function automatic void forwarded_words(logic [16:0] traffic[$], output logic [15:0] forwarded[$]);
    int position;
    position = 0;
    forwarded.delete();
    foreach (traffic[index]) begin
      logic [15:0] word;
      word = traffic[index][15:0];
      if (!traffic[index][16]) begin
        position = 0;
        forwarded.push_back(16'h0000);
        continue;
      end
      if (position == 0 && !word[15])
        word[7:0] = word[7:0] - 8'd1;
      forwarded.push_back(word);
      position = (position + 1) % 4;
    end
  endfunction

  // Reads of ID behind words for other nodes: back to back, with idle cycles before
  // the response may start, and with an idle cycle where it can start, so that the
  // words behind that cycle are discarded.
  task automatic answers_behind_traffic(string label);
    localparam logic [16:0] IDLE = 17'h00000;
    logic [16:0] shapes[3][$];
    shapes[0] = '{17'h10002, 17'h10001, 17'h11111, 17'h12222, 17'h18500, 17'h10003, 17'h13333, 17'h14444,
                  17'h14007, 17'h10004, 17'h15555, 17'h16666, 17'h10001, 17'h10000, 17'h17777, 17'h18888};
    shapes[1] = '{17'h14005, IDLE, 17'h10003, 17'h10002, 17'h1AAAA, 17'h15555, IDLE, 17'h18100, 17'h10002,
                  17'h10003, 17'h10004, IDLE, 17'h10001, 17'h10005, 17'h10000, 17'h10000};
    shapes[2] = '{17'h10009, 17'h10001, 17'h10000, IDLE, 17'h14002, 17'h10003, 17'h11234, 17'h15678, 17'h10001,
                  17'h10000, 17'h10000, 17'h10000};
    foreach (shapes[shape]) begin
      logic [15:0] forwarded[$];
      logic [31:0] value;
      forwarded_words(shapes[shape], forwarded);
      u_ring.answer_behind(REG_ID, shapes[shape], forwarded, $sformatf("behind traffic shape %0d %s", shape, label),
                           value);
      if (value != ID_VALUE)
        fail($sformatf("ID read behind traffic shape %0d %s gave %08h", shape, label, value));
    end
  endtask

  // Ring accesses and reads behind traffic with clk and ring_clk at other periods.
  task automatic response_time_at(real clk_ns, real ring_ns);
    int timed;
    int late;
    string label;
    label = $sformatf("with clk at %.3f ns and ring_clk at %.1f ns", clk_ns, ring_ns);
    timed = u_ring.timed;
    late = u_ring.timed_late;
    u_ring.wait_quiet();
    period_ns = clk_ns;
    ring_period_ns = ring_ns;
    u_ring.wait_cycles(4);
    ring_expect(REG_ID, ID_VALUE);
    ring_write(REG_STREAM_ENABLE, 32'h0);
    ring_expect(REG_INTERLEAVE, {27'h0, hash_select, 1'b0, 3'(granule)});
    ring_expect(REG_ERROR, 32'h0);
    ring_expect(REG_STATUS, 32'h1F);
    for (int poll = 0; poll < 8; poll++)
      ring_expect(REG_ID, ID_VALUE);
    answers_behind_traffic(label);
    u_ring.wait_quiet();
    period_ns = 1.176;
    ring_period_ns = 10.0;
    u_ring.wait_cycles(4);
    $display("ring: %0d responses timed %s, %0d of them later than edge k + 5", u_ring.timed - timed, label,
             u_ring.timed_late - late);
    if (u_ring.timed - timed < 12)
      fail($sformatf("only %0d ring responses timed %s", u_ring.timed - timed, label));
  endtask

  task automatic test_ring();
    logic [31:0] value;
    receivers(16, 3, 2, 3, 3);
    bring_up();
    check_reset_values();

    // read-only and unmapped registers
    ring_write(REG_ID, 32'hFFFF_FFFF, RING_READ_ONLY);
    ring_expect(REG_ID, ID_VALUE);
    ring_write(REG_STATUS, 32'h0000_0000, RING_READ_ONLY);
    ring_expect(REG_STATUS, 32'h1F);
    ring_expect(16'h0005, 32'h0, RING_UNMAPPED);
    ring_expect(16'h0100, 32'h0, RING_UNMAPPED);
    ring_expect(16'hFFFF, 32'h0, RING_UNMAPPED);
    ring_write(16'h0010, 32'h1234_5678, RING_UNMAPPED);
    ring_expect(REG_STREAM_ENABLE, 32'h0);

    // writable fields, with ready left unchecked while the enables move
    for (int stream = 0; stream < 4; stream++)
      enable_view[stream] = 2;
    ring_write(REG_STREAM_ENABLE, 32'h0000_000A);
    ring_expect(REG_STREAM_ENABLE, 32'h0000_000A);
    ring_write(REG_STREAM_ENABLE, 32'hFFFF_FFF5);
    ring_expect(REG_STREAM_ENABLE, 32'h0000_0005);
    ring_write(REG_STREAM_ENABLE, 32'h0000_0000);
    for (int stream = 0; stream < 4; stream++)
      enable_view[stream] = 0;
    for (int value_g = 0; value_g < 8; value_g++) begin
      ring_write(REG_INTERLEAVE, 32'hFFFF_FFE8 | value_g | ((value_g % 2) << 4));
      ring_expect(REG_INTERLEAVE, ((value_g % 2) << 4) | (value_g > 6 ? 6 : value_g));
    end
    ring_write(REG_INTERLEAVE, 32'h0000_0002);
    ring_write(REG_ERROR, 32'hFFFF_FFFF);
    ring_expect(REG_ERROR, 32'h0);

    // refused while a stream is enabled
    set_enable(4'h4);
    refuse_interleave("stream 2 enabled");
    set_enable(4'h0);

    // a request cut by a disable, held valid while disabled
    push_write(0, slice_address(3), 16, 0, 5);
    push_write(0, slice_address(4), 2);
    set_enable(4'h1);
    while (!paused[0])
      @(negedge clk);
    set_enable(4'h0);
    expect_not_drained(0, "a partly received request");
    refuse_interleave("partly received request");
    paused[0] = 0;
    wait_cycles(60);
    if (accepted[0] != 5)
      fail($sformatf("stream 0 took %0d beats while disabled", accepted[0] - 5));
    set_enable(4'h1);
    wait_traffic(2000, "request cut by a disable");
    set_enable(4'h0);

    // an unacknowledged write, then a read waiting behind one
    rx_ack_hold[4][1] = 1;
    rx_ack_hold[5][2] = 1;
    push_write(1, slice_address(4), 1);
    push_write(2, slice_address(5), 1);
    push_read(2, slice_address(8));
    set_enable(4'h6);
    while (rx_acks_pending[4] == 0 || rx_acks_pending[5] == 0)
      @(negedge clk);
    set_enable(4'h0);
    expect_not_drained(1, "an unacknowledged write");
    expect_not_drained(2, "a read behind an unacknowledged write");
    refuse_interleave("unacknowledged write");
    rx_ack_hold[4][1] = 0;
    wait_cycles(40);
    refuse_interleave("read behind an unacknowledged write");
    rx_ack_hold[5][2] = 0;
    wait_traffic(2000, "held acknowledgments");
    wait_drained_status();

    // a read and an atomic waiting only for a credit at slice 6
    rx_credit_hold[6] = 1;
    push_write(3, slice_address(6), 16);
    set_enable(4'h8);
    wait_traffic(2000, "write that takes every credit of slice 6");
    push_read(1, slice_address(6));
    push_atomic(2, OP_FETCH_ADD, slice_address(6));
    set_enable(4'h6);
    while (requests[1].size() > 0 || requests[2].size() > 0 || stimulus[1].size() > 0 || stimulus[2].size() > 0)
      @(negedge clk);
    set_enable(4'h0);
    wait_cycles(40);
    expect_not_drained(1, "a read waiting for a credit");
    expect_not_drained(2, "an atomic waiting for a credit");
    refuse_interleave("read and atomic waiting for a credit");
    rx_credit_hold[6] = 0;
    wait_traffic(2000, "read and atomic after the credits returned");
    wait_drained_status();

    // a read taken as the last acknowledgment arrives
    status_at_handover();
    wait_drained_status();
    ring_write(REG_INTERLEAVE, 32'h0000_0001);
    ring_expect(REG_INTERLEAVE, 32'h0000_0001);
    ring_write(REG_INTERLEAVE, 32'h0000_0002);

    // frames for other nodes, responses and frames back to back
    u_ring.forward('{16'h0001, 16'h0003, 16'hAAAA, 16'h5555}, '{16'h0000, 16'h0003, 16'hAAAA, 16'h5555},
                   "read for the next node");
    u_ring.forward('{16'h4080, 16'h0001, 16'h1111, 16'h2222}, '{16'h407F, 16'h0001, 16'h1111, 16'h2222},
                   "write for a far node");
    u_ring.forward('{16'h40FF, 16'h0002, 16'h0000, 16'h0000}, '{16'h40FE, 16'h0002, 16'h0000, 16'h0000},
                   "request with the largest hop count");
    u_ring.forward('{16'h8300, 16'h0001, 16'hBEEF, 16'hCAFE}, '{16'h8300, 16'h0001, 16'hBEEF, 16'hCAFE},
                   "response of another node");
    u_ring.forward('{16'h0003, 16'h0004, 16'h0000, 16'h0000, 16'hC000, 16'h0002, 16'h0002, 16'h0000},
                   '{16'h0002, 16'h0004, 16'h0000, 16'h0000, 16'hC000, 16'h0002, 16'h0002, 16'h0000},
                   "request and response back to back");
    u_ring.forward('{16'h4004, 16'h0001}, '{16'h4003, 16'h0001}, "short frame for another node");

    answers_behind_traffic("at 850 MHz");

    // a short frame for this node is ignored
    u_ring.send_ignored('{16'h4000, 16'h0001, 16'h000F}, 60, "write of three words");
    ring_expect(REG_STREAM_ENABLE, 32'h0);

    // response time at other clock ratios
    response_time_at(4.0, 10.0);
    response_time_at(12.0, 10.0);
    response_time_at(1.176, 4.0);

    // traffic to close
    set_enable(4'hF);
    for (int stream = 0; stream < 4; stream++)
      push_mixed(stream, 20, 6, 2);
    wait_traffic(4000, "traffic after the ring checks");
    check_end_registers();
    if (u_ring.unanswered != 0 || u_ring.timeouts != 0)
      fail($sformatf("%0d requests came back unanswered and %0d timed out", u_ring.unanswered, u_ring.timeouts));
    check_timed();
  endtask

  task automatic test_core_reset();
    int released;
    random_receivers();
    bring_up();
    set_interleave(0, 0);
    set_enable(4'hF);
    extra_ack(13, 1, 200);
    wait_cycles(4);
    ring_expect(REG_ERROR, {16'h0, expected_error});
    for (int stream = 0; stream < 4; stream++)
      push_mixed(stream, 80, 6, 1);
    wait_cycles(400);

    // assert between edges in mid-traffic
    u_ring.time_responses = 0;
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 0;
    model_flush();

    // An offered beat stays valid through the reset, and the rest of its request
    // with it. After the reset it starts a request of its own.
    for (int stream = 0; stream < 4; stream++) begin
      requests[stream].delete();
      if (!ingress_valid[stream])
        stimulus[stream].delete();
    end
    #(period_ns / 8.0);
    check_reset_outputs("core reset");
    for (int stream = 0; stream < 4; stream++)
      enable_view[stream] = 0;

    // offered beats, credits and acknowledgments during the reset are not taken
    push_write(1, slice_address(2), 1);
    push_write(2, slice_address(2), 1);
    wait_cycles(5);
    extra_credit(0);
    extra_ack(1, 0, 0);
    begin
      logic [31:0] value;
      ring_access(0, REG_STREAM_ENABLE, 32'h0, RING_IN_RESET, value);
    end
    wait_cycles(10);

    // release between core edges just ahead of a ring word, so that a ring
    // access and the held beats fall in the first cycle after the reset
    @(posedge ring_clk);
    #2.0;
    @(negedge clk);
    #(period_ns / 4.0);
    released = cycle;
    rst_n = 1;
    push_write(3, slice_address(9), 1);
    fork
      begin
        logic [31:0] value;
        ring_access(0, REG_STREAM_ENABLE, 32'h0, RING_DONE, value);
        if (value != 32'h0)
          fail($sformatf("STREAM_ENABLE reads %08h after the core reset", value));
      end
      begin
        wait_cycles(3);
        extra_credit(3);
        extra_ack(4, 1, 0);
      end
    join
    wait_link(released, "core reset");
    u_ring.time_responses = 1;
    ring_expect(REG_INTERLEAVE, 32'h2);
    ring_expect(REG_ERROR, 32'h0);
    ring_expect(REG_STREAM_ENABLE, 32'h0);
    wait_cycles(50);
    for (int slice = 0; slice < 16; slice++)
      if (rx_credits_returned[slice] != rx_credits[slice])
        fail($sformatf("slice %0d returned %0d initial credits after the reset, set to %0d", slice,
                       rx_credits_returned[slice], rx_credits[slice]));

    // ports 0 and 3 had a credit at their pins during the reset and the link-down
    // time, so each must stop after exactly its initial credits
    rx_credit_hold[0] = 1;
    rx_credit_hold[3] = 1;
    set_enable(4'hF);
    push_writes(0, 3, 0, 16);
    push_writes(3, 3, 3, 16);
    wait_cycles(120);
    if (rx_beats[0] != rx_credits[0] || rx_beats[3] != rx_credits[3])
      fail($sformatf("slices 0 and 3 took %0d and %0d beats on %0d and %0d initial credits", rx_beats[0], rx_beats[3],
                     rx_credits[0], rx_credits[3]));
    rx_credit_hold[0] = 0;
    rx_credit_hold[3] = 0;
    for (int stream = 0; stream < 4; stream++)
      push_mixed(stream, 40, 6, 1);
    wait_traffic(8000, "traffic after the core reset");
    check_end_registers();
    for (int stream = 0; stream < 4; stream++) begin
      compare_swap_across_reset(stream);
      check_end_registers();
    end
    check_timed();
  endtask

  // A stream takes the first beat of a compare-and-swap and is disabled with the
  // second beat on offer, and another core reset falls while that beat waits.
  // The held beat must then leave alone with req_last set, and the atomics queued
  // behind it with their own beats.
  task automatic compare_swap_across_reset(int stream);
    int start;
    int taken;
    int arrivals;
    int released;
    logic [63:0] held;

    // first beat taken, second on offer to a disabled stream
    push_compare_swap(stream, slice_address($urandom_range(15, 0)), 0, 1);
    start = cycle;
    while (!paused[stream] && cycle - start < 200)
      @(negedge clk);
    if (!paused[stream])
      fail($sformatf("stream %0d did not take the first compare-and-swap beat", stream));
    set_enable(4'hF & ~(4'h1 << stream));
    taken = accepted[stream];
    held = stimulus[stream][0].beat.hdr;
    paused[stream] = 0;
    wait_cycles(6);

    // assert with the beat held
    u_ring.time_responses = 0;
    @(negedge clk);
    #(period_ns / 4.0);
    if (!ingress_valid[stream] || ingress_ready[stream] || ingress_hdr[stream] !== held || !header_last(held) ||
        accepted[stream] != taken)
      fail($sformatf("stream %0d is not holding the second compare-and-swap beat at the reset", stream));
    rst_n = 0;
    model_flush();
    #(period_ns / 8.0);
    check_reset_outputs("second core reset");
    for (int index = 0; index < 4; index++)
      enable_view[index] = 0;
    arrivals = ordered_arrivals[stream].size();
    push_compare_swap(stream, slice_address($urandom_range(15, 0)));
    push_atomic(stream, OP_FETCH_ADD, slice_address($urandom_range(15, 0)));
    wait_cycles(10);

    @(negedge clk);
    #(period_ns / 4.0);
    released = cycle;
    rst_n = 1;
    wait_link(released, "second core reset");
    u_ring.time_responses = 1;
    set_enable(4'hF);
    wait_traffic(1000, "compare-and-swap beat held through the core reset");

    // the held beat, the compare-and-swap and the fetch-add
    if (accepted[stream] != taken + 4 || ordered_arrivals[stream].size() != arrivals + 3)
      fail($sformatf("stream %0d took %0d beats and ended %0d requests after the reset, expected 4 and 3", stream,
                     accepted[stream] - taken, ordered_arrivals[stream].size() - arrivals));
  endtask

  task automatic test_ring_reset();
    logic [31:0] value;
    int retries;
    receivers(16, 4, 3, 5, 5);
    bring_up();
    set_interleave(1, 0);
    set_enable(4'hF);
    for (int stream = 0; stream < 4; stream++)
      push_mixed(stream, 120, 6, 2);
    wait_cycles(200);

    // words keep flowing through the node during the reset
    u_ring.time_responses = 0;
    @(negedge ring_clk);
    #2.5;
    ring_rst_n = 0;
    u_ring.forward('{16'h0002, 16'h0001, 16'h0000, 16'h0000}, '{16'h0001, 16'h0001, 16'h0000, 16'h0000},
                   "request for another node during ring reset");
    u_ring.forward('{16'h8000, 16'h0002, 16'h0003, 16'h0000}, '{16'h8000, 16'h0002, 16'h0003, 16'h0000},
                   "response during ring reset");
    u_ring.forward('{16'h0000, 16'h0001, 16'h0000, 16'h0000}, '{16'h00FF, 16'h0001, 16'h0000, 16'h0000},
                   "request for this node during ring reset");

    // an access during the reset comes back unanswered until the reset ends
    fork
      begin
        u_ring.wait_cycles(30);
        #2.5;
        ring_rst_n = 1;
      end
    join_none
    ring_access(0, REG_STREAM_ENABLE, 32'h0, RING_DONE, value, 20);
    if (value != 32'h0000_000F)
      fail($sformatf("STREAM_ENABLE reads %08h after the ring reset", value));
    if (u_ring.unanswered == 0)
      fail("no request came back unanswered during the ring reset");

    // a write caught by the ring reset is retried
    enable_view[3] = 2;
    retries = u_ring.unanswered + u_ring.timeouts;
    u_ring.cut_allowed = 1;
    fork
      begin
        u_ring.wait_cycles(6);
        #2.5;
        ring_rst_n = 0;
        u_ring.wait_cycles(8);
        #2.5;
        ring_rst_n = 1;
      end
    join_none
    ring_access(1, REG_STREAM_ENABLE, 32'h0000_0007, RING_DONE, value, 20);
    u_ring.cut_allowed = 0;
    $display("ring reset: the write caught by a ring reset took %0d retries", u_ring.unanswered + u_ring.timeouts +
             u_ring.cut - retries);
    ring_expect(REG_STREAM_ENABLE, 32'h7);
    enable_view[3] = 0;

    // an access in the first ring cycle after the reset
    u_ring.wait_quiet();
    @(negedge ring_clk);
    #2.5;
    ring_rst_n = 0;
    u_ring.wait_cycles(10);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1;
    ring_access(0, REG_INTERLEAVE, 32'h0, RING_DONE, value, 20);
    if (value != 32'h1)
      fail($sformatf("INTERLEAVE reads %08h after the ring reset", value));
    u_ring.time_responses = 1;

    set_enable(4'hF);
    wait_traffic(8000, "core traffic across ring resets");
    ring_expect(REG_STREAM_ENABLE, 32'hF);
    check_end_registers();
    check_timed();
  endtask

  // Kept outside the task, because a forked process may see a copy of a task's
  // own variable and never stop.
  bit stop_holds = 0;

  task automatic test_atomics();
    receivers(16, 3, 2, 4, 4);
    bring_up();
    set_enable(4'hF);

    // adjacent atomics waiting behind a held piece, each with its own operand
    for (int round = 0; round < 6; round++) begin
      for (int stream = 0; stream < 4; stream++) begin
        int target;
        target = $urandom_range(15, 0);
        hold_acks(stream, 1);
        push_write(stream, random_address(), $urandom_range(4, 1));
        push_atomic(stream, OP_FETCH_ADD, slice_address(target));
        push_atomic(stream, OP_SWAP, slice_address(round % 2 == 0 ? target : $urandom_range(15, 0)));
        push_compare_swap(stream, slice_address(target));
        push_atomic(stream, OP_FETCH_ADD, slice_address(target));
        push_compare_swap(stream, random_address());
      end
      wait_cycles(80);
      for (int stream = 0; stream < 4; stream++)
        if (expect_ordered[stream].size() != 7)
          fail($sformatf("stream %0d: %0d atomic beats waiting behind held acknowledgments, expected 7", stream,
                         expect_ordered[stream].size()));
      for (int stream = 0; stream < 4; stream++)
        hold_acks(stream, 0);
      wait_traffic(2000, $sformatf("adjacent atomics round %0d", round));
    end

    // Queues that spill to memory and refill while reads keep arriving. The gaps
    // let a queue run dry now and then, so that arrivals meet a refill in flight.
    stop_holds = 0;
    fork
      begin
        while (!stop_holds) begin
          int stream;
          stream = $urandom_range(3, 0);
          hold_acks(stream, 1);
          wait_cycles($urandom_range(60, 8));
          hold_acks(stream, 0);
          wait_cycles($urandom_range(20, 2));
        end
      end
    join_none
    for (int group = 0; group < 120; group++) begin
        int stream;
        stream = group % 4;
        push_write(stream, random_address(), $urandom_range(3, 1));
        for (int read = $urandom_range(8, 1); read > 0; read--)
          if ($urandom_range(5, 0) == 0)
            push_atomic(stream, 3'($urandom_range(3, 2)), random_address(), $urandom_range(3, 0));
          else
            push_read(stream, random_address(), $urandom_range(3, 0));
      end
    traffic_wait(watchdog_cycles - 12000);
    stop_holds = 1;
    wait_cycles(120);
    for (int stream = 0; stream < 4; stream++)
      hold_acks(stream, 0);
    wait_traffic(6000, "refilling queues");
    deep_queues();
    check_end_registers();
  endtask

  // Every stream queues 40 to 88 reads and atomics behind one held piece, so that
  // most of them wait in the ordering memories with headers of their own.
  task automatic deep_queues();
    int depth[4];
    int start;
    bit queued;
    for (int stream = 0; stream < 4; stream++) begin
      depth[stream] = 40 + 16 * stream;
      hold_acks(stream, 1);
      push_write(stream, random_address(), 1);
      for (int request = 0; request < depth[stream]; request++)
        if (request % 9 == 4)
          push_atomic(stream, 3'($urandom_range(3, 2)), random_address());
        else
          push_read(stream, random_address());
    end

    start = cycle;
    queued = 0;
    while (!queued && cycle - start < 2000) begin
      @(negedge clk);
      queued = 1;
      for (int stream = 0; stream < 4; stream++)
        if (requests[stream].size() > 0 || stimulus[stream].size() > 0 || expect_ordered[stream].size() != depth[stream])
          queued = 0;
    end
    wait_cycles(20);
    for (int stream = 0; stream < 4; stream++)
      if (expect_ordered[stream].size() != depth[stream])
        fail($sformatf("deep queue of stream %0d holds %0d requests, expected %0d:%s", stream,
                       expect_ordered[stream].size(), depth[stream], traffic_summary()));

    for (int stream = 0; stream < 4; stream++)
      hold_acks(stream, 0);
    wait_traffic(3000, "deep queues");
  endtask

  // MAIN
  initial begin
    int seed;
    for (int stream = 0; stream < 4; stream++) begin
      ingress_valid[stream] = 0;
      ingress_hdr[stream] = '0;
      ingress_data[stream] = '0;
      ingress_be[stream] = '0;
      in_write[stream] = 0;
      in_ordered[stream] = 0;
    end
    for (int slice = 0; slice < 16; slice++) begin
      rx_credit_hold[slice] = 0;
      rx_ack_hold[slice] = 4'h0;
      rx_extra_credit[slice] = 0;
      rx_extra_ack[slice] = 0;
      rx_extra_stream[slice] = 0;
      rx_extra_token[slice] = 0;
      link_rise[slice] = -1;
    end
    model_flush();
    receivers(16, 10, 0, 8, 0);

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    // read here as well, since the clock process may not have read it yet at time 0
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("test %s, clk period %.3f ns", test_name, period_ns);

    started = 1;
  end

  // Each test runs in a process of its own, so that the build compiles it as a
  // function of its own. One function holding every test takes minutes to compile.
  bit started = 0;
  bit known_test = 0;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      known_test = 1;
      test_workload();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "release") begin
      known_test = 1;
      test_release();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "latency") begin
      known_test = 1;
      test_latency();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mixed") begin
      known_test = 1;
      test_mixed();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "granule") begin
      known_test = 1;
      test_granule();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "wrap") begin
      known_test = 1;
      test_wrap();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      known_test = 1;
      test_errors();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "credits") begin
      known_test = 1;
      test_credits();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring") begin
      known_test = 1;
      test_ring();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      known_test = 1;
      test_core_reset();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ring_reset") begin
      known_test = 1;
      test_ring_reset();
      pass();
    end
  end

  initial begin
    wait (started);
    if (test_name == "atomics") begin
      known_test = 1;
      test_atomics();
      pass();
    end
  end

  initial begin
    wait (started);
    #1;
    if (!known_test)
      fail($sformatf("no test named %s", test_name));
  end

endmodule
