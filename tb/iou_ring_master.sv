`timescale 1ns/1ps

module iou_ring_master
  import iou_tb_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int TIMEOUT = 100;  // ring cycles from the last request word
  localparam int MAX_WORDS = 64;
  localparam int RESPONSE_CYCLES = 5;  // last request word to response word 0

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
  bit clock_nominal = 1;   // clk at 850 MHz
  int timed = 0;           // responses checked against the response time
  int last_input = 0;      // cycle of the last word sampled from ring_in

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
    if (ring_in_valid)
      last_input = cycle;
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

      // The response time holds only with the core out of reset and nothing
      // arriving on ring_in behind the request.
      if (time_responses && clock_nominal && reply.words[0][11:8] != RING_IN_RESET && last_input == first + 3) begin
        int expected_start;
        expected_start = first + 3 + RESPONSE_CYCLES;
        if (reply.start != expected_start)
          bench_fail($sformatf("ring: response to 0x%04h sampled in cycle %0d, expected in cycle %0d (last request word in %0d)",
                               address, reply.start, expected_start, first + 3));
        timed++;
      end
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

  // Sends a read for this node followed at once by frames for other nodes. They
  // must pass unchanged but for the hop count, and the answer must follow them.
  task automatic answer_behind(input logic [15:0] address, input logic [15:0] traffic[$],
                               input logic [15:0] forwarded[$], output logic [31:0] value);
    logic [15:0] words[$];
    logic [15:0] seen[$];
    int first;
    int start;
    wait_quiet();
    words = '{request_word(0, 8'h00), address, 16'h0000, 16'h0000};
    foreach (traffic[index])
      words.push_back(traffic[index]);
    send_words(words, first);
    start = -1;
    while (seen.size() < forwarded.size() + 4 && cycle < first + words.size() + TIMEOUT) begin
      @(negedge ring_clk);
      while (frames.size() > 0) begin
        frame_t frame;
        frame = frames.pop_front();
        if (start < 0)
          start = frame.start;
        for (int index = 0; index < frame.count && index < MAX_WORDS; index++)
          seen.push_back(frame.words[index]);
      end
    end
    value = 0;
    if (seen.size() != forwarded.size() + 4 || start != first + 5) begin
      bench_fail($sformatf("ring: %0d words came out from cycle %0d behind a request at cycle %0d, expected %0d from %0d",
                           seen.size(), start, first, forwarded.size() + 4, first + 5));
      return;
    end
    foreach (forwarded[index])
      if (seen[index] != forwarded[index])
        bench_fail($sformatf("ring: word %0d behind a request came out as %04h, expected %04h", index, seen[index],
                             forwarded[index]));
    if (seen[forwarded.size()] != 16'h8000 || seen[forwarded.size() + 1] != address)
      bench_fail($sformatf("ring: answer behind traffic begins %04h %04h", seen[forwarded.size()],
                           seen[forwarded.size() + 1]));
    value = {seen[forwarded.size() + 3], seen[forwarded.size() + 2]};
    answered++;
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
