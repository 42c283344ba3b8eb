`timescale 1ns/1ps

module iou_ring_master
  import iou_tb_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int TIMEOUT = 100;  // ring cycles from the last request word
  localparam int MAX_WORDS = 64;
  localparam int HISTORY = 1024;   // ring cycles of edge times and input valid kept
  localparam real SAME_INSTANT = 0.0005;  // ns

  typedef struct {
    int start;
    int count;
    logic [15:0] words[MAX_WORDS];
  } frame_t;

  int cycle = 0;
  frame_t frames[$];
  frame_t current;
  logic in_frame = 0;
  int quiet = 0;

  int answered = 0;
  int unanswered = 0;    // own request came back
  int timeouts = 0;
  int cut = 0;           // answer cut short
  bit cut_allowed = 0;   // a ring reset may cut an answer
  bit time_responses = 1;  // cleared while a reset may overlap an access
  int timed = 0;           // responses checked against the response time
  int timed_behind = 0;    // of them, behind forwarded words
  int untimed = 0;         // too soon after the previous response to be timed
  int timed_late = 0;      // of the timed ones, later than edge k + 5

  // EDGE HISTORY
  real ring_time[HISTORY];
  bit  input_valid[HISTORY];
  real clk_times[$];
  real previous_response = -1.0e9;  // time of the edge that sampled word 0 of the last response

  always @(posedge clk) begin
    clk_times.push_back($realtime);
    if (clk_times.size() > 4 * HISTORY)
      void'(clk_times.pop_front());
  end

  initial begin
    ring_in_valid = 0;
    ring_in_data = 0;
    current.start = 0;
    current.count = 0;
  end

  // CAPTURE
  // Inputs change on the falling edge, so cycle is stable whenever a task reads it.
  always @(posedge ring_clk) begin
    cycle++;
    ring_time[cycle % HISTORY] = $realtime;
    input_valid[cycle % HISTORY] = ring_in_valid;
    if (ring_out_valid) begin
      if (!in_frame) begin
        current.start = cycle;
        current.count = 0;
        in_frame = 1;
      end
      if (current.count < MAX_WORDS)
        current.words[current.count] = ring_out_data;
      current.count++;
      quiet = 0;
    end else begin
      if (in_frame)
        frames.push_back(current);
      in_frame = 0;
      quiet++;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // RESPONSE TIME
  // Edge k samples the last request word. The core acknowledges at the fourth clk
  // edge after edge k, edge m is the first ring_clk edge after that, and word 0 is
  // sampled one edge after the first edge from m + 3 on with ring_in_valid low. An
  // edge of one clock at the same instant as an edge of the other may or may not
  // see it, so both readings are allowed.
  function automatic int first_ring_edge_after(int from, real moment, bit same_counts);
    int edge_index;
    edge_index = from + 1;
    while (edge_index < cycle && !(same_counts ? ring_time[edge_index % HISTORY] > moment - SAME_INSTANT :
                                                ring_time[edge_index % HISTORY] > moment + SAME_INSTANT))
      edge_index++;
    return edge_index;
  endfunction

  function automatic int response_edge(int k, bit same_counts);
    real request_time;
    real acknowledge_time;
    int count;
    int edge_index;
    request_time = ring_time[k % HISTORY];
    acknowledge_time = 0.0;
    count = 0;
    foreach (clk_times[index])
      if (count < 4 && (same_counts ? clk_times[index] > request_time - SAME_INSTANT :
                                      clk_times[index] > request_time + SAME_INSTANT)) begin
        count++;
        acknowledge_time = clk_times[index];
      end
    if (count < 4)
      return -1;
    edge_index = first_ring_edge_after(k, acknowledge_time, same_counts) + 3;
    while (edge_index < cycle && input_valid[edge_index % HISTORY])
      edge_index++;
    return edge_index + 1;
  endfunction

  function automatic real clk_period();
    if (clk_times.size() < 2)
      return 0.0;
    return clk_times[clk_times.size() - 1] - clk_times[clk_times.size() - 2];
  endfunction

  // Checks the edge that sampled response word 0 against the rule. A request whose
  // last word came within four clk periods of the previous response's word 0 may
  // wait for the previous handshake to close, and is not timed.
  function automatic void check_response_time(int k, int start, string what);
    int earliest;
    int latest;
    if (ring_time[k % HISTORY] <= previous_response + 4.0 * clk_period()) begin
      untimed++;
      return;
    end
    earliest = response_edge(k, 1);
    latest = response_edge(k, 0);
    if (earliest < 0 || start < earliest || start > latest)
      bench_fail($sformatf("ring: response to %s sampled in cycle %0d, expected in %0d to %0d (last request word in %0d, clk period %.3f ns)",
                           what, start, earliest, latest, k, clk_period()));
    timed++;
    if (start > k + 5)
      timed_late++;
  endfunction

  task automatic wait_quiet();
    while (in_frame || quiet < 2)
      @(negedge ring_clk);
    frames.delete();
  endtask

  // Returns the cycle in which the first word is sampled.
  task automatic send_words(input logic [15:0] words[$], output int first);
    @(negedge ring_clk);
    first = cycle + 1;
    foreach (words[index]) begin
      ring_in_valid = 1;
      ring_in_data = words[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  // Bit 16 of an entry is ring_in_valid, so an entry without it is an idle cycle.
  task automatic send_entries(input logic [16:0] entries[$], output int first);
    @(negedge ring_clk);
    first = cycle + 1;
    foreach (entries[index]) begin
      ring_in_valid = entries[index][16];
      ring_in_data = entries[index][16] ? entries[index][15:0] : 16'h0000;
      @(negedge ring_clk);
    end
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  function automatic logic [15:0] request_word(bit write, logic [7:0] hops);
    return {1'b0, write, 2'b00, 4'h0, hops};
  endfunction

  // ACCESS
  // Sends one request for this node and retries it when it comes back unanswered
  // or nothing returns within the time-out.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data, input int attempts,
                        output logic [3:0] status, output logic [31:0] value, output bit done);
    logic [15:0] words[$];
    int first;
    frame_t reply;
    done = 0;
    status = 0;
    value = 0;
    words = '{request_word(write, 8'h00), address, data[15:0], data[31:16]};

    for (int attempt = 0; attempt < attempts && !done; attempt++) begin
      wait_quiet();
      send_words(words, first);
      while (frames.size() == 0 && cycle < first + 3 + TIMEOUT)
        @(negedge ring_clk);
      if (frames.size() == 0) begin
        timeouts++;
        continue;
      end
      reply = frames.pop_front();

      if (!reply.words[0][15]) begin
        unanswered++;
        if (reply.count != 4 || reply.start != first + 1 || reply.words[0] != request_word(write, 8'hFF) ||
            reply.words[1] != address || reply.words[2] != data[15:0] || reply.words[3] != data[31:16])
          bench_fail($sformatf("ring: request 0x%04h came back altered (%0d words from cycle %0d, first %0d, word 0 %04h)",
                               address, reply.count, reply.start, first, reply.words[0]));
        wait_cycles(4);
        continue;
      end

      if (reply.count != 4 && cut_allowed) begin
        cut++;
        continue;
      end
      if (reply.count != 4)
        bench_fail($sformatf("ring: response of %0d words to 0x%04h", reply.count, address));
      if (reply.start < first + 5)
        bench_fail($sformatf("ring: response to 0x%04h began %0d cycles after the request, inside its frame",
                             address, reply.start - first));

      // The response time holds only with the core out of reset.
      if (time_responses && reply.words[0][11:8] != RING_IN_RESET)
        check_response_time(first + 3, reply.start, $sformatf("0x%04h", address));
      previous_response = ring_time[reply.start % HISTORY];
      if (reply.words[0][14] != write || reply.words[0][13:12] != 2'b00 || reply.words[0][7:0] != 8'h00)
        bench_fail($sformatf("ring: response word 0 %04h to %s 0x%04h", reply.words[0], write ? "write" : "read",
                             address));
      if (reply.words[1] != address)
        bench_fail($sformatf("ring: response carries address 0x%04h, request 0x%04h", reply.words[1], address));
      status = reply.words[0][11:8];
      value = {reply.words[3], reply.words[2]};
      if (write && value != data)
        bench_fail($sformatf("ring: write response data %08h, request data %08h", value, data));
      answered++;
      done = 1;
    end
  endtask

  // FORWARDING
  // Sends raw words and checks that they leave one cycle later as expected.
  task automatic forward(input logic [15:0] words[$], input logic [15:0] expected[$], input string what);
    int first;
    frame_t seen;
    wait_quiet();
    send_words(words, first);
    wait_cycles(4);
    if (frames.size() != 1)
      bench_fail($sformatf("ring: %s came out as %0d frames", what, frames.size()));
    seen = frames.pop_front();
    if (seen.start != first + 1 || seen.count != expected.size())
      bench_fail($sformatf("ring: %s came out with %0d words %0d cycles after it went in, expected %0d words after 1",
                           what, seen.count, seen.start - first, expected.size()));
    foreach (expected[index])
      if (index < MAX_WORDS && seen.words[index] != expected[index])
        bench_fail($sformatf("ring: %s word %0d came out as %04h, expected %04h", what, index, seen.words[index],
                             expected[index]));
  endtask

  // Sends a read for this node followed by words for other nodes, with idle cycles
  // where an entry has no valid bit. Each word must leave one cycle after it came
  // in, as given in forwarded, and the response must start where the response time
  // puts it. The words that arrive while the response goes out are discarded.
  task automatic answer_behind(input logic [15:0] address, input logic [16:0] traffic[$],
                               input logic [15:0] forwarded[$], input string what, output logic [31:0] value);
    logic [16:0] entries[$];
    logic        out_valid[int];
    logic [15:0] out_data[int];
    int first;
    int start;
    int earliest;
    int latest;
    wait_quiet();
    entries = '{{1'b1, request_word(0, 8'h00)}, {1'b1, address}, 17'h10000, 17'h10000};
    foreach (traffic[index])
      entries.push_back(traffic[index]);
    send_entries(entries, first);
    wait_cycles(20);
    while (in_frame || quiet < 4)
      @(negedge ring_clk);
    while (frames.size() > 0) begin
      frame_t frame;
      frame = frames.pop_front();
      for (int index = 0; index < frame.count && index < MAX_WORDS; index++) begin
        out_valid[frame.start + index] = 1;
        out_data[frame.start + index] = frame.words[index];
      end
    end

    // response
    value = 0;
    start = -1;
    foreach (out_valid[sample])
      if (start < 0 && out_data[sample] == 16'h8000 && out_data.exists(sample + 1) && out_data[sample + 1] == address)
        start = sample;
    if (start < 0) begin
      bench_fail($sformatf("ring: no response to a read %s", what));
      return;
    end
    check_response_time(first + 3, start, what);
    previous_response = ring_time[start % HISTORY];
    timed_behind++;
    for (int index = 0; index < 4; index++)
      if (!out_valid.exists(start + index))
        bench_fail($sformatf("ring: response %s lost word %0d", what, index));
    value = {out_data[start + 3], out_data[start + 2]};
    answered++;

    // forwarded and discarded words
    foreach (traffic[index]) begin
      int sample;
      sample = first + 4 + index + 1;
      if (sample >= start && sample < start + 4)
        continue;
      if (traffic[index][16] && (!out_valid.exists(sample) || out_data[sample] != forwarded[index]))
        bench_fail($sformatf("ring: word %0d %s came out as %s, expected %04h in cycle %0d", index, what,
                             out_valid.exists(sample) ? $sformatf("%04h", out_data[sample]) : "nothing",
                             forwarded[index], sample));
      if (!traffic[index][16] && out_valid.exists(sample))
        bench_fail($sformatf("ring: %04h came out in idle cycle %0d %s", out_data[sample], sample, what));
    end
    foreach (out_valid[sample])
      if ((sample < start || sample >= start + 4) && (sample <= first || sample > first + 4 + traffic.size()))
        bench_fail($sformatf("ring: %04h came out in cycle %0d %s, outside the traffic", out_data[sample], sample,
                             what));
  endtask

  // Sends a frame that the node must leave unanswered.
  task automatic send_ignored(input logic [15:0] words[$], input int cycles, input string what);
    int first;
    wait_quiet();
    send_words(words, first);
    wait_cycles(cycles);
    foreach (frames[index])
      if (frames[index].words[0][15])
        bench_fail($sformatf("ring: the node answered a %s", what));
    frames.delete();
  endtask

endmodule
