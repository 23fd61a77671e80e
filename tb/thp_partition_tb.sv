`timescale 1ns/1ps

module thp_partition_tb;

localparam int COMMAND_DEPTH = 8192;
localparam int EXPECTED_DEPTH = 4096;
localparam int ERROR_LIMIT = 20;
localparam int OUTPUT_ENTRIES = 2;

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
longint core_edge = 0;
longint watchdog_cycles = 200000;
bit finished = 1'b0;

task automatic fail(input string message);
  errors++;
  $display("ERROR %0.1f ns: %s", $realtime, message);
  if (errors >= ERROR_LIMIT) begin
    $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end
endtask

always @(posedge core_clk) begin
  core_edge <= core_edge + 1;
  if (core_edge > watchdog_cycles && !finished) begin
    $display("ERROR %0.1f ns: watchdog after %0d cycles", $realtime, core_edge);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end
end

logic [255:0] command_mem [0:COMMAND_DEPTH-1];
logic [255:0] expected_mem [0:EXPECTED_DEPTH-1];
int expected_count;

// expected tones and responses, each in its own order
int tone_entries [$];
int response_entries [$];
longint tone_start_edge [$];
int tones_sent = 0;
int tones_taken = 0;
int responses_pending = 0;
longint head_first_edge = -1;
bit head_reported = 1'b0;
bit latency_on = 1'b0;
int latency_max = 0;
int latency_count = 0;
int latency_limit = 39;

// credits as the distributor keeps them
int start_credits = 1;
int host_credits = 1;
longint start_earliest = 0;
longint host_earliest = 0;
bit quiet_on = 1'b0;

always @(posedge core_clk) begin
  if (core_rst_n) begin
    if (dist_credit) begin
      if (quiet_on)
        fail("start credit returned while the output is stalled and both entries are taken");
      if (start_credits != 0)
        fail("start credit returned while the distributor still holds it");
      start_credits = 1;
      start_earliest = core_edge + 3;
    end
    if (dist_host_credit) begin
      if (host_credits != 0)
        fail("host credit returned while the distributor still holds it");
      host_credits = 1;
      host_earliest = core_edge + 3;
    end
  end
end

// port trace
bit verbose = 1'b0;

always @(posedge core_clk)
  if (verbose && (dist_valid || dist_credit || dist_host_credit || coll_valid))
    $display("%0d: dist %b kind %0d slot %0d parity %b index %0d | credit %b host %b | coll %b resp %b ready %b parity %b index %0d data %h",
             core_edge, dist_valid, dist_kind, dist_slot, dist_parity, dist_data[203:192], dist_credit,
             dist_host_credit, coll_valid, coll_resp, coll_ready, coll_parity, coll_data[235:224], coll_data[127:0]);

// output link
int ready_mode = 1;
int ready_percent = 100;

// inputs change at the falling edge, so every simulator samples them at the next rising edge
always @(negedge core_clk) begin
  if (ready_mode == 0)
    coll_ready = 1'b0;
  else if (ready_mode == 1)
    coll_ready = 1'b1;
  else
    coll_ready = ($urandom % 100) < ready_percent;
end

always @(posedge core_clk) begin
  int entry;
  int latency;
  if (core_rst_n && coll_valid && coll_resp) begin
    if (response_entries.size() == 0)
      fail($sformatf("response %h without a host command", coll_data[127:0]));
    else begin
      entry = response_entries.pop_front();
      if (coll_data[127:0] !== expected_mem[entry][127:0])
        fail($sformatf("response %0d: %h expected, seen %h", entry, expected_mem[entry][127:0], coll_data[127:0]));
      responses_pending--;
    end
  end
  else if (core_rst_n && coll_valid) begin
    if (tone_entries.size() == 0 || tone_start_edge.size() == 0)
      fail($sformatf("tone %0d presented with none outstanding", coll_data[235:224]));
    else begin
      entry = tone_entries[0];
      if (head_first_edge < 0) begin
        head_first_edge = core_edge;
        latency = int'(core_edge - tone_start_edge[0]) - 1;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency_on && latency > latency_limit)
          fail($sformatf("tone %0d latency %0d cycles, limit %0d", coll_data[235:224], latency, latency_limit));
      end
      if ((coll_data !== expected_mem[entry][235:0] || coll_parity !== expected_mem[entry][236]) && !head_reported) begin
        head_reported = 1'b1;
        fail($sformatf("tone output %0d: tone %0d parity %0d data %h expected, seen tone %0d parity %0d data %h",
                       entry, expected_mem[entry][235:224], expected_mem[entry][236], expected_mem[entry][223:0],
                       coll_data[235:224], coll_parity, coll_data[223:0]));
      end
      if (coll_ready) begin
        head_reported = 1'b0;
        void'(tone_entries.pop_front());
        void'(tone_start_edge.pop_front());
        tones_taken++;
        head_first_edge = -1;
      end
    end
  end
  if (tones_sent - tones_taken > OUTPUT_ENTRIES)
    fail($sformatf("%0d tones started and not yet taken, the output buffer holds %0d", tones_sent - tones_taken,
                   OUTPUT_ENTRIES));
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
    test_name = "tones";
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
  $display("test %s: %0d expected outputs, core clock %0.3f ns", test_name, expected_count, core_period_ns);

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
      end

      OP_RELEASE: begin
        repeat (command[31:0]) @(negedge core_clk);
        core_rst_n = 1'b1;
        start_credits = 1;
        host_credits = 1;
      end

      // kinds 0 to 2 wait for the start credit and kinds 4 to 6 for the host credit
      OP_DIST: begin
        logic [2:0] kind;
        int entry;
        kind = command[210:208];
        entry = 0;
        polls = 0;
        if (kind <= 3'd2) begin
          while ((start_credits == 0 || core_edge < start_earliest + longint'(command[231:224])) &&
                 polls < 10000) begin
            @(negedge core_clk);
            polls++;
          end
          start_credits = 0;
        end
        else if (kind >= 3'd4 && kind <= 3'd6) begin
          while ((host_credits == 0 || core_edge < host_earliest) && polls < 10000) begin
            @(negedge core_clk);
            polls++;
          end
          host_credits = 0;
        end
        if (polls >= 10000)
          fail($sformatf("no credit for a kind %0d transfer within 10000 cycles", kind));

        dist_valid = 1'b1;
        dist_kind = kind;
        dist_slot = command[213:212];
        dist_parity = command[216];
        dist_data = command[203:0];
        if (kind <= 3'd2 && command[217]) begin
          while (next_tone <= expected_count && expected_mem[next_tone][237])
            next_tone++;
          tone_entries.push_back(next_tone);
          tone_start_edge.push_back(core_edge);
          next_tone++;
          tones_sent++;
        end
        if (kind >= 3'd4 && kind <= 3'd6) begin
          while (next_response <= expected_count && !expected_mem[next_response][237])
            next_response++;
          response_entries.push_back(next_response);
          next_response++;
          responses_pending++;
        end
        @(negedge core_clk);
        dist_valid = 1'b0;
        dist_data = '0;
      end

      OP_WAIT_OUT: begin
        polls = 0;
        while ((tone_entries.size() != 0 || responses_pending != 0) && polls < command[31:0]) begin
          @(negedge core_clk);
          polls++;
        end
        // after a long quiet time the partition owes no credit, so the lost transfers are dropped to check the rest
        if (tone_entries.size() != 0 || responses_pending != 0) begin
          fail($sformatf("%0d tones and %0d responses still outstanding after %0d cycles", tone_entries.size(),
                         responses_pending, command[31:0]));
          tone_entries.delete();
          tone_start_edge.delete();
          response_entries.delete();
          responses_pending = 0;
          tones_taken = tones_sent;
          start_credits = 1;
          host_credits = 1;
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
        repeat (command[95:64]) @(negedge core_clk);
        tone_entries.delete();
        tone_start_edge.delete();
        response_entries.delete();
        responses_pending = 0;
        tones_taken = tones_sent;
        head_first_edge = -1;
        start_credits = 1;
        host_credits = 1;
        start_earliest = 0;
        host_earliest = 0;
      end

      OP_READY: begin
        ready_mode = int'(command[1:0]);
        ready_percent = int'(command[15:8]);
      end

      OP_LATENCY: begin
        latency_on = command[0];
        if (command[0]) begin
          latency_max = 0;
          latency_count = 0;
          latency_limit = int'(command[63:32]);
        end
        else begin
          $display("FIGURE latency_cycles %0d", latency_max);
          $display("latency: %0d tones, largest %0d cycles", latency_count, latency_max);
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
  if (tone_entries.size() != 0 || responses_pending != 0)
    fail($sformatf("%0d tones and %0d responses never seen", tone_entries.size(), responses_pending));
  $display("test %s: %0d tones, %0d errors", test_name, tones_taken, errors);
  finished = 1'b1;
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL (%0d errors)", errors);
  $finish;
end

endmodule
