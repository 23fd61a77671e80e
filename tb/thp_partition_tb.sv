`timescale 1ns/1ps

module thp_partition_tb;

localparam int COMMAND_DEPTH = 16384;
localparam int EXPECTED_DEPTH = 4096;
localparam int SEQUENCE_DEPTH = 8192;
localparam int ERROR_LIMIT = 20;
localparam int OUTPUT_ENTRIES = 2;
localparam int CREDIT_POLLS = 20000;
localparam int RESPONSE_OUTCOME_DELAY = 2;

// command codes of the case files
localparam logic [7:0] OP_END = 8'h00;
localparam logic [7:0] OP_DIST = 8'h01;
localparam logic [7:0] OP_WAIT_OUT = 8'h02;
localparam logic [7:0] OP_BIST = 8'h03;
localparam logic [7:0] OP_MARCH = 8'h04;
localparam logic [7:0] OP_BIST_RELEASE = 8'h05;
localparam logic [7:0] OP_IDLE = 8'h06;
localparam logic [7:0] OP_READY = 8'h07;
localparam logic [7:0] OP_LATENCY = 8'h08;
localparam logic [7:0] OP_QUIET = 8'h09;
localparam logic [7:0] OP_RELEASE = 8'h0a;
localparam logic [7:0] OP_NOTE = 8'h0b;
localparam logic [7:0] OP_RESET = 8'h0c;
localparam logic [7:0] OP_RESET_PULSE = 8'h0d;
localparam logic [7:0] OP_OUTCOME = 8'h0e;

localparam logic [1:0] BIST_IDLE = 2'd0;
localparam logic [1:0] BIST_WRITE = 2'd1;
localparam logic [1:0] BIST_COMPARE = 2'd2;

logic core_clk = 1'b0;
logic core_rst_n = 1'b0;
logic [2:0] part_index = 3'd0;
logic dist_valid = 1'b0;
logic [2:0] dist_kind = '0;
logic [1:0] dist_slot = '0;
logic dist_parity = 1'b0;
logic [203:0] dist_data = '0;
logic dist_credit;
logic dist_host_credit;
logic coll_valid;
logic coll_resp;
logic coll_parity;
logic [235:0] coll_data;
logic coll_ready = 1'b1;
logic coll_ack = 1'b0;
logic coll_nack = 1'b0;
logic bist_active = 1'b0;
logic [1:0] bist_op = BIST_IDLE;
logic [7:0] bist_addr = '0;
logic bist_background = 1'b0;
logic bist_invert = 1'b0;
logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [5:0] scan_in = '0;
logic [5:0] scan_out;

thp_partition dut (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .part_index(part_index),
  .dist_valid(dist_valid),
  .dist_kind(dist_kind),
  .dist_slot(dist_slot),
  .dist_parity(dist_parity),
  .dist_data(dist_data),
  .dist_credit(dist_credit),
  .dist_host_credit(dist_host_credit),
  .coll_valid(coll_valid),
  .coll_resp(coll_resp),
  .coll_parity(coll_parity),
  .coll_data(coll_data),
  .coll_ready(coll_ready),
  .coll_ack(coll_ack),
  .coll_nack(coll_nack),
  .bist_active(bist_active),
  .bist_op(bist_op),
  .bist_addr(bist_addr),
  .bist_background(bist_background),
  .bist_invert(bist_invert),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

real core_period_ns;

initial begin
  core_period_ns = 1.0;
  void'($value$plusargs("period_ns=%f", core_period_ns));
  forever #(core_period_ns / 2.0) core_clk = ~core_clk;
end

string test_name;
string case_dir;
int unsigned seed;
int errors = 0;
longint watchdog_cycles = 200000;
bit finished = 1'b0;

// edges are numbered from 0, and a posedge block reads its own edge's number while a negedge reads the next one's
longint edge_count = 0;

always @(posedge core_clk)
  edge_count <= edge_count + 1;

// the run stops at the limit, and nothing is printed after its BENCH FAIL line while the time step ends
task automatic fail(input string message);
  errors++;
  if (errors > ERROR_LIMIT)
    return;
  $display("ERROR %0.1f ns: %s", $realtime, message);
  if (errors == ERROR_LIMIT) begin
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end
endtask

always @(posedge core_clk)
  if (edge_count > watchdog_cycles && !finished) begin
    $display("ERROR %0.1f ns: watchdog after %0d cycles", $realtime, edge_count);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

logic [255:0] command_mem [0:COMMAND_DEPTH-1];
logic [255:0] expected_mem [0:EXPECTED_DEPTH-1];
int expected_count;

// column timing of this placement, from the case file
int credit_cycle = 32;
int credit_loop = 4;

// starts that take the start credit
longint start_edge [0:SEQUENCE_DEPTH-1];
int start_older [0:SEQUENCE_DEPTH-1];
bit start_output [0:SEQUENCE_DEPTH-1];
int start_count = 0;
int credit_next = 0;

// expected tones in start order
int output_entry [0:SEQUENCE_DEPTH-1];
longint output_start [0:SEQUENCE_DEPTH-1];
longint output_first [0:SEQUENCE_DEPTH-1];
longint output_ack [0:SEQUENCE_DEPTH-1];
bit output_sent [0:SEQUENCE_DEPTH-1];
bit output_blocked [0:SEQUENCE_DEPTH-1];
bit output_reported [0:SEQUENCE_DEPTH-1];
int output_count = 0;
int output_head = 0;
int output_floor = 0;

// expected host responses in command order
int response_entry [0:SEQUENCE_DEPTH-1];
int response_count = 0;
int response_head = 0;

// credits as the distributor keeps them
int start_credits = 1;
int host_credits = 1;
longint start_earliest = 0;
longint host_earliest = 0;
longint host_credit_due = -1;
bit quiet_on = 1'b0;

// collector behaviour
int ready_mode = 1;
int ready_percent = 100;
int delay_min = 2;
int delay_max = 12;
int drop_percent = 0;
bit drop_responses = 1'b0;
int drop_run = 0;

// the item on the link
bit in_flight = 1'b0;
bit flight_nack = 1'b0;
longint flight_send = 0;
longint flight_outcome = 0;
bit flight_resp = 1'b0;
logic flight_parity = 1'b0;
logic [235:0] flight_data = '0;
bit waiting_resend = 1'b0;
bit held_valid = 1'b0;
bit held_resp = 1'b0;
bit response_reported = 1'b0;
logic held_parity = 1'b0;
logic [235:0] held_data = '0;

// latency of tones whose presentation no other item held back
bit latency_on = 1'b0;
int latency_max = 0;
int latency_count = 0;
int latency_blocked = 0;
int latency_limit = 39;
int latency_nominal = 37;

// statistics
int sends = 0;
int drops = 0;
int tones_acked = 0;
int responses_acked = 0;
int longest_drop_run = 0;
int current_drop_run = 0;
int response_drops = 0;
int responses_withdrawn = 0;
int responses_past_drop = 0;

function automatic string item_text(input bit resp, input logic parity, input logic [235:0] data);
  if (resp)
    return $sformatf("response %h", data[127:0]);
  return $sformatf("tone %0d parity %0d", data[235:224], parity);
endfunction

// the edge at which the output entry that start s needs was freed; -1 when none was taken
function automatic longint freed_edge(input int s);
  int older;
  older = start_older[s];
  if (older < output_floor)
    return -1;
  if (older >= output_head)
    return 64'h7fffffffffffffff;
  return output_ack[older];
endfunction

// A response may be presented at edge e when no tone result reaches the output buffer at edges e to e + 2 and
// the head of the buffer is not a tone that has arrived and was never sent. Tones behind a dropped head do not
// hold a response back, since on a stalled output the head is dropped again and again while the second entry
// waits, and host commands must still complete.
function automatic bit response_allowed(input longint now);
  longint arrival;
  for (int o = output_head; o < output_count; o++) begin
    arrival = output_start[o] + latency_nominal;
    if (arrival >= now && arrival <= now + 2)
      return 1'b0;
    if (o == output_head && arrival < now && !output_sent[o])
      return 1'b0;
  end
  return 1'b1;
endfunction

function automatic string response_blocker(input longint now);
  longint arrival;
  for (int o = output_head; o < output_count; o++) begin
    arrival = output_start[o] + latency_nominal;
    if (arrival >= now && arrival <= now + 2)
      return $sformatf("the result of the tone started at edge %0d reaches the output buffer at edge %0d",
                       output_start[o], arrival);
    if (o == output_head && arrival < now && !output_sent[o])
      return $sformatf("the tone started at edge %0d waits for its first send", output_start[o]);
  end
  return "nothing";
endfunction

// collector drive
// inputs change at the falling edge, so every simulator samples them at the next rising edge
always @(negedge core_clk) begin
  if (ready_mode == 0)
    coll_ready = 1'b0;
  else if (ready_mode == 1)
    coll_ready = 1'b1;
  else
    coll_ready = ($urandom % 100) < ready_percent;
  coll_ack = in_flight && core_rst_n && edge_count == flight_outcome && !flight_nack;
  coll_nack = in_flight && core_rst_n && edge_count == flight_outcome && flight_nack;
end

// port trace
bit verbose = 1'b0;

always @(posedge core_clk)
  if (verbose && (dist_valid || dist_credit || dist_host_credit || coll_valid || coll_ack || coll_nack))
    $display("%0d: dist %b kind %0d slot %0d parity %b index %0d | credit %b host %b | coll %b resp %b ready %b ack %b nack %b parity %b index %0d data %h",
             edge_count, dist_valid, dist_kind, dist_slot, dist_parity, dist_data[203:192], dist_credit,
             dist_host_credit, coll_valid, coll_resp, coll_ready, coll_ack, coll_nack, coll_parity,
             coll_data[235:224], coll_data[127:0]);

// link, credit and output checks
longint reset_low_edges = 0;

always @(posedge core_clk) begin
  longint now;
  longint expected_edge;
  longint freed;
  bit waiting;
  int head_before;
  int entry;
  int latency;
  now = edge_count;
  head_before = output_head;

  if (!core_rst_n) begin
    reset_low_edges++;
    in_flight = 1'b0;
    held_valid = 1'b0;
    waiting_resend = 1'b0;
    host_credit_due = -1;
    // checked from the third low edge, which leaves room for one register between core_rst_n and the outputs
    if (reset_low_edges >= 3 && (coll_valid !== 1'b0 || dist_credit !== 1'b0 || dist_host_credit !== 1'b0))
      fail($sformatf("coll_valid %b, dist_credit %b, dist_host_credit %b during reset", coll_valid, dist_credit,
                     dist_host_credit));
  end
  else begin
    reset_low_edges = 0;

    // outcome of the item in flight
    waiting = in_flight;
    if (coll_ack || coll_nack) begin
      if (!in_flight || now != flight_outcome)
        fail("testbench drove an outcome with no item in flight");
      else if (coll_nack) begin
        waiting_resend = 1'b1;
        drops++;
        if (flight_resp)
          response_drops++;
        current_drop_run++;
        if (current_drop_run > longest_drop_run)
          longest_drop_run = current_drop_run;
      end
      else begin
        current_drop_run = 0;
        waiting_resend = 1'b0;
        if (flight_resp) begin
          response_head++;
          responses_acked++;
          host_credit_due = now + 1;
        end
        else begin
          output_ack[output_head] = now;
          output_head++;
          tones_acked++;
        end
      end
      in_flight = 1'b0;
    end

    // host command credit, in the cycle after the response's acknowledge
    if (dist_host_credit) begin
      if (now != host_credit_due)
        fail(host_credit_due < 0 ? "host credit returned with no response acknowledged"
                                 : $sformatf("host credit returned %0d cycles after the acknowledge, 1 expected",
                                             now - host_credit_due + 1));
      if (host_credits != 0)
        fail("host credit returned while the distributor still holds it");
      host_credits = 1;
      host_earliest = now + credit_loop - 1;
      host_credit_due = -1;
    end
    else if (host_credit_due >= 0 && now >= host_credit_due) begin
      fail("no host credit in the cycle after the response's acknowledge");
      host_credit_due = -1;
    end

    // start credit, in cycle credit_cycle of the start unless both output entries are taken
    if (dist_credit) begin
      if (quiet_on)
        fail("start credit returned while the output is stalled and both entries are taken");
      if (start_credits != 0 || credit_next >= start_count)
        fail("start credit returned while the distributor still holds it");
      else begin
        expected_edge = start_edge[credit_next] + credit_cycle + 1;
        freed = freed_edge(credit_next);
        if (now < expected_edge)
          fail($sformatf("start credit in cycle %0d of its tone, %0d expected", now - start_edge[credit_next] - 1,
                         credit_cycle));
        else if (now > expected_edge && freed <= expected_edge - 2)
          fail($sformatf("start credit in cycle %0d of its tone with an output entry free, %0d expected",
                         now - start_edge[credit_next] - 1, credit_cycle));
        else if (start_output[credit_next] && freed > now)
          fail("start credit returned while both output entries are taken");
        credit_next++;
      end
      start_credits = 1;
      start_earliest = now + credit_loop - 1;
    end
    else if (credit_next < start_count) begin
      expected_edge = start_edge[credit_next] + credit_cycle + 1;
      if (now == expected_edge && freed_edge(credit_next) <= expected_edge - 2)
        fail($sformatf("no start credit in cycle %0d of the tone started at edge %0d, an output entry is free",
                       credit_cycle, start_edge[credit_next]));
    end

    // only an older tone on the link may hold a result back, since a response never delays one
    for (int o = head_before; o < output_count; o++)
      if (output_first[o] < 0 && now >= output_start[o] + latency_nominal + 1 && o != head_before)
        output_blocked[o] = 1'b1;

    // item presented
    if (coll_valid && waiting)
      fail($sformatf("coll_valid is 1 while the %s sent at edge %0d waits for its outcome",
                     item_text(flight_resp, flight_parity, flight_data), flight_send));
    else if (coll_valid) begin
      if (held_valid && held_resp && !coll_resp) begin
        responses_withdrawn++;
        if (response_allowed(now))
          fail($sformatf("the response presented at the last edge was taken back for %s with no result due",
                         item_text(coll_resp, coll_parity, coll_data)));
      end
      else if (held_valid && coll_resp == held_resp &&
               (coll_data !== held_data || (!coll_resp && coll_parity !== held_parity)))
        fail($sformatf("the %s presented at the last edge changed to %s before it was sent",
                       item_text(held_resp, held_parity, held_data), item_text(coll_resp, coll_parity, coll_data)));
      if (waiting_resend && !coll_resp && !flight_resp &&
          (coll_parity !== flight_parity || coll_data !== flight_data))
        fail($sformatf("%s presented after the drop of %s", item_text(1'b0, coll_parity, coll_data),
                       item_text(1'b0, flight_parity, flight_data)));
      if (waiting_resend && flight_resp && !coll_resp && response_allowed(now))
        fail($sformatf("%s presented after the drop of a response that could go again",
                       item_text(1'b0, coll_parity, coll_data)));
      if (coll_resp && !response_allowed(now) && !response_reported) begin
        response_reported = 1'b1;
        fail($sformatf("response %h presented while %s", coll_data[127:0], response_blocker(now)));
      end
      if (!coll_resp)
        response_reported = 1'b0;

      if (coll_resp) begin
        if (response_head >= response_count)
          fail($sformatf("response %h without a host command", coll_data[127:0]));
        else begin
          entry = response_entry[response_head];
          if (coll_data[127:0] !== expected_mem[entry][127:0])
            fail($sformatf("response %0d: %h expected, seen %h", entry, expected_mem[entry][127:0],
                           coll_data[127:0]));
        end
      end
      else if (output_head >= output_count)
        fail($sformatf("tone %0d presented with none outstanding", coll_data[235:224]));
      else begin
        entry = output_entry[output_head];
        if (output_first[output_head] < 0) begin
          output_first[output_head] = now;
          latency = int'(now - output_start[output_head]) - 1;
          if (output_blocked[output_head])
            latency_blocked++;
          else begin
            if (latency != latency_nominal)
              fail($sformatf("tone %0d first presented %0d cycles after its start with the link free, the partition's latency is %0d",
                             coll_data[235:224], latency, latency_nominal));
            latency_count++;
            if (latency > latency_max)
              latency_max = latency;
            if (latency_on && latency > latency_limit)
              fail($sformatf("tone %0d latency %0d cycles, limit %0d", coll_data[235:224], latency,
                             latency_limit));
          end
        end
        if ((coll_data !== expected_mem[entry][235:0] || coll_parity !== expected_mem[entry][236]) &&
            !output_reported[output_head]) begin
          output_reported[output_head] = 1'b1;
          fail($sformatf("tone output %0d: tone %0d parity %0d data %h expected, seen tone %0d parity %0d data %h",
                         entry, expected_mem[entry][235:224], expected_mem[entry][236], expected_mem[entry][223:0],
                         coll_data[235:224], coll_parity, coll_data[223:0]));
        end
      end

      // send
      if (coll_ready) begin
        if (coll_resp && waiting_resend && !flight_resp)
          responses_past_drop++;
        response_reported = 1'b0;
        in_flight = 1'b1;
        waiting_resend = 1'b0;
        held_valid = 1'b0;
        flight_send = now;
        flight_resp = coll_resp;
        flight_parity = coll_parity;
        flight_data = coll_data;
        if (coll_resp)
          flight_outcome = now + RESPONSE_OUTCOME_DELAY;
        else begin
          output_sent[output_head] = 1'b1;
          flight_outcome = now + delay_min + ($urandom % (delay_max - delay_min + 1));
        end
        if (drop_run > 0) begin
          flight_nack = 1'b1;
          drop_run--;
        end
        else
          flight_nack = (!coll_resp || drop_responses) && ($urandom % 100) < drop_percent;
        sends++;
      end
      else begin
        held_valid = 1'b1;
        held_resp = coll_resp;
        held_parity = coll_parity;
        held_data = coll_data;
      end
    end
    else begin
      if (held_valid && held_resp) begin
        responses_withdrawn++;
        if (response_allowed(now))
          fail("the response presented at the last edge was taken back with no result due");
      end
      else if (held_valid)
        fail($sformatf("coll_valid fell before the %s was sent", item_text(held_resp, held_parity, held_data)));
      held_valid = 1'b0;
      response_reported = 1'b0;
    end

    if (output_count - output_head > OUTPUT_ENTRIES)
      fail($sformatf("%0d tones started and not yet acknowledged, the output buffer holds %0d",
                     output_count - output_head, OUTPUT_ENTRIES));
  end
end

// BIST broadcast
task automatic bist_cycle(input logic [1:0] op, input logic [7:0] address, input logic background,
                          input logic invert);
  @(negedge core_clk);
  bist_active = 1'b1;
  bist_op = op;
  bist_addr = address;
  bist_background = background;
  bist_invert = invert;
endtask

task automatic march(input logic background);
  for (int address = 0; address < 256; address++)
    bist_cycle(BIST_WRITE, address[7:0], background, 1'b0);
  for (int address = 0; address < 256; address++) begin
    bist_cycle(BIST_COMPARE, address[7:0], background, 1'b0);
    bist_cycle(BIST_WRITE, address[7:0], background, 1'b1);
  end
  for (int address = 0; address < 256; address++) begin
    bist_cycle(BIST_COMPARE, address[7:0], background, 1'b1);
    bist_cycle(BIST_WRITE, address[7:0], background, 1'b0);
  end
  for (int address = 255; address >= 0; address--) begin
    bist_cycle(BIST_COMPARE, address[7:0], background, 1'b0);
    bist_cycle(BIST_WRITE, address[7:0], background, 1'b1);
  end
  for (int address = 255; address >= 0; address--) begin
    bist_cycle(BIST_COMPARE, address[7:0], background, 1'b1);
    bist_cycle(BIST_WRITE, address[7:0], background, 1'b0);
  end
  for (int address = 0; address < 256; address++)
    bist_cycle(BIST_COMPARE, address[7:0], background, 1'b0);
endtask

// whatever was in flight is lost
task automatic forget_outstanding();
  output_head = output_count;
  output_floor = output_count;
  response_head = response_count;
  credit_next = start_count;
  start_credits = 1;
  host_credits = 1;
  start_earliest = 0;
  host_earliest = 0;
endtask

function automatic bit link_idle();
  return output_head == output_count && response_head == response_count && !in_flight;
endfunction

// command interpreter
logic [255:0] command;
logic [7:0] opcode;
int next_tone;
int next_response;
int polls;
bit done;
string path;

initial begin
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if (!$value$plusargs("cases=%s", case_dir))
    case_dir = "tests/cases";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  verbose = $test$plusargs("verbose");
  void'($urandom(seed));

  for (int i = 0; i < COMMAND_DEPTH; i++)
    command_mem[i] = '0;
  for (int i = 0; i < EXPECTED_DEPTH; i++)
    expected_mem[i] = '0;
  for (int i = 0; i < SEQUENCE_DEPTH; i++) begin
    start_edge[i] = 0;
    start_older[i] = -1;
    start_output[i] = 1'b0;
    output_entry[i] = 0;
    output_start[i] = 0;
    output_first[i] = -1;
    output_ack[i] = 0;
    output_sent[i] = 1'b0;
    output_blocked[i] = 1'b0;
    output_reported[i] = 1'b0;
    response_entry[i] = 0;
  end
  path = {case_dir, "/part_", test_name, ".hex"};
  $readmemh(path, command_mem);
  path = {case_dir, "/part_", test_name, "_out.hex"};
  $readmemh(path, expected_mem);
  expected_count = int'(expected_mem[0][31:0]);
  if (command_mem[0][255:248] != OP_RESET) begin
    $display("ERROR: no commands read for test %s from %s", test_name, case_dir);
    $display("BENCH FAIL");
    $finish;
  end

  next_tone = 1;
  next_response = 1;
  done = 1'b0;
  for (int pc = 0; pc < COMMAND_DEPTH && !done; pc++) begin
    command = command_mem[pc];
    opcode = command[255:248];
    case (opcode)
      OP_END:
        done = 1'b1;

      OP_NOTE:
        $display("%0.1f ns: step %0d", $realtime, command[31:0]);

      OP_RESET: begin
        watchdog_cycles = longint'(command[31:0]);
        part_index = command[34:32];
        credit_cycle = int'(command[47:40]);
        credit_loop = int'(command[55:48]);
        $display("test %s: partition %0d, start credit in cycle %0d, credit loop %0d cycles, %0d expected outputs, core clock %0.3f ns",
                 test_name, part_index, credit_cycle, credit_loop, expected_count, core_period_ns);
      end

      OP_RELEASE: begin
        repeat (command[31:0]) @(negedge core_clk);
        core_rst_n = 1'b1;
        forget_outstanding();
      end

      // kinds 0 to 2 wait for the start credit and kinds 4 to 6 for the host credit, each at least a credit loop
      // after its return, as the distributor sends them
      OP_DIST: begin
        logic [2:0] kind;
        kind = command[210:208];
        polls = 0;
        if (kind <= 3'd2) begin
          while ((start_credits == 0 || edge_count < start_earliest + longint'(command[231:224])) &&
                 polls < CREDIT_POLLS) begin
            @(negedge core_clk);
            polls++;
          end
          start_credits = 0;
        end
        else if (kind >= 3'd4 && kind <= 3'd6) begin
          while ((host_credits == 0 || edge_count < host_earliest) && polls < CREDIT_POLLS) begin
            @(negedge core_clk);
            polls++;
          end
          host_credits = 0;
        end
        if (polls >= CREDIT_POLLS)
          fail($sformatf("no credit for a kind %0d transfer within %0d cycles", kind, CREDIT_POLLS));

        dist_valid = 1'b1;
        dist_kind = kind;
        dist_slot = command[213:212];
        dist_parity = command[216];
        dist_data = command[203:0];
        if (kind <= 3'd2) begin
          start_edge[start_count] = edge_count;
          start_output[start_count] = command[217];
          start_older[start_count] = output_count - 1;
          start_count++;
        end
        if (kind <= 3'd2 && command[217]) begin
          while (next_tone <= expected_count && expected_mem[next_tone][237])
            next_tone++;
          output_entry[output_count] = next_tone;
          output_start[output_count] = edge_count;
          output_count++;
          next_tone++;
        end
        if (kind >= 3'd4 && kind <= 3'd6) begin
          while (next_response <= expected_count && !expected_mem[next_response][237])
            next_response++;
          response_entry[response_count] = next_response;
          response_count++;
          next_response++;
        end
        @(negedge core_clk);
        dist_valid = 1'b0;
        dist_data = '0;
      end

      OP_WAIT_OUT: begin
        polls = 0;
        while (!link_idle() && polls < command[31:0]) begin
          @(negedge core_clk);
          polls++;
        end
        // after a long quiet time the partition owes no credit, so the lost transfers are dropped to check the rest
        if (!link_idle()) begin
          fail($sformatf("%0d tones and %0d responses still outstanding after %0d cycles", output_count - output_head,
                         response_count - response_head, command[31:0]));
          forget_outstanding();
        end
      end

      OP_BIST:
        bist_cycle(command[1:0], command[15:8], command[16], command[17]);

      OP_MARCH:
        march(command[0]);

      // the broadcast stays owned for a few idle cycles so that the last operation completes
      OP_BIST_RELEASE: begin
        bist_cycle(BIST_IDLE, 8'h00, 1'b0, 1'b0);
        repeat (4) @(negedge core_clk);
        bist_active = 1'b0;
        @(negedge core_clk);
      end

      OP_IDLE:
        repeat (command[31:0]) @(negedge core_clk);

      // whatever was in flight is lost. With no settling time the next command drives in the first cycle after the
      // release.
      OP_RESET_PULSE: begin
        repeat (command[31:0]) @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (command[63:32]) @(negedge core_clk);
        core_rst_n = 1'b1;
        forget_outstanding();
        repeat (command[95:64]) @(negedge core_clk);
      end

      OP_READY: begin
        ready_mode = int'(command[1:0]);
        ready_percent = int'(command[15:8]);
      end

      // the outcome delay range and share of drops of tones, bit 24 for responses to lose a double send at the same
      // share, and a run of drops over the next sends of either kind. A response's outcome always comes at the
      // second edge after its send.
      OP_OUTCOME: begin
        delay_min = int'(command[7:0]);
        delay_max = int'(command[15:8]);
        drop_percent = int'(command[23:16]);
        drop_responses = command[24];
        drop_run = int'(command[47:32]);
        if (delay_min < 2 || delay_max < delay_min)
          fail($sformatf("outcome delay %0d to %0d: the collector answers at least two cycles after a send",
                         delay_min, delay_max));
      end

      OP_LATENCY: begin
        latency_on = command[0];
        if (command[0]) begin
          latency_max = 0;
          latency_count = 0;
          latency_blocked = 0;
          latency_limit = int'(command[63:32]);
          latency_nominal = int'(command[95:64]);
        end
        else begin
          $display("FIGURE latency_cycles %0d", latency_max);
          $display("latency: %0d tones, largest %0d cycles, %0d held back by another item on the link",
                   latency_count, latency_max, latency_blocked);
        end
      end

      OP_QUIET: begin
        quiet_on = 1'b1;
        repeat (command[31:0]) @(negedge core_clk);
        quiet_on = 1'b0;
      end

      default:
        fail($sformatf("unknown command %h at line %0d", opcode, pc));
    endcase
  end

  if (!done)
    fail("command file has no end");
  if (!link_idle())
    fail($sformatf("%0d tones and %0d responses never acknowledged", output_count - output_head,
                   response_count - response_head));
  $display("test %s: %0d tones and %0d responses acknowledged, %0d sends, %0d drops (longest run %0d), %0d errors",
           test_name, tones_acked, responses_acked, sends, drops, longest_drop_run, errors);
  $display("responses: %0d dropped, %0d taken back for a result, %0d sent ahead of a dropped tone", response_drops,
           responses_withdrawn, responses_past_drop);
  finished = 1'b1;
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL (%0d errors)", errors);
  $finish;
end

endmodule
