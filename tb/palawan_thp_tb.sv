`timescale 1ns/1ps

module palawan_thp_tb;

localparam int COMMAND_DEPTH = 32768;
localparam int EXPECTED_DEPTH = 32768;
localparam int STREAM_DEPTH = 16384;
localparam int PEAK_DEPTH = 1024;
// a run of several parts (drain) still shows the errors of its later parts after a fault in the first
localparam int ERROR_LIMIT = 40;
localparam int PATTERN_DEPTH = 4096;

// core_rst_n sampled at edge e reaches tone_in_ready, tone_out_valid and peak_ready at edge e + 7: three
// synchronizer stages, the three registers that every unit takes the reset through, and the port's register
localparam int RESET_DEPTH = 7;

// A tone accepted at edge e reaches the spine register at edge e + 1 at the earliest and its partition's input
// register at edge e + 2 + fwd(k). Its result is in the output register 37 cycles later, so STATUS cannot show
// ENABLED 0 after a disable before edge e + 39 + fwd(k).
localparam int PARTITION_LATENCY = 37;
localparam int STOP_EDGES = 2 + PARTITION_LATENCY;
localparam int FORWARD_STAGES [0:3] = '{0, 0, 1, 2};

// command codes of the case files
localparam logic [7:0] OP_END = 8'h00;
localparam logic [7:0] OP_APB_WRITE = 8'h01;
localparam logic [7:0] OP_APB_READ = 8'h02;
localparam logic [7:0] OP_APB_POLL = 8'h03;
localparam logic [7:0] OP_TONE = 8'h04;
localparam logic [7:0] OP_WAIT_ACCEPTED = 8'h05;
localparam logic [7:0] OP_WAIT_MATCHED = 8'h06;
localparam logic [7:0] OP_PEAK = 8'h07;
localparam logic [7:0] OP_IDLE = 8'h08;
localparam logic [7:0] OP_CORE_RESET = 8'h09;
localparam logic [7:0] OP_CORE_RELEASE = 8'h0a;
localparam logic [7:0] OP_APB_RESET = 8'h0b;
localparam logic [7:0] OP_OUT_READY = 8'h0c;
localparam logic [7:0] OP_WAIT_PEAKS = 8'h0d;
localparam logic [7:0] OP_DRAIN = 8'h0e;
localparam logic [7:0] OP_LATENCY = 8'h0f;
localparam logic [7:0] OP_THROUGHPUT = 8'h10;
localparam logic [7:0] OP_QUIET = 8'h11;
localparam logic [7:0] OP_MARK = 8'h12;
localparam logic [7:0] OP_FIGURE = 8'h13;
localparam logic [7:0] OP_BOTH_RESET = 8'h14;
localparam logic [7:0] OP_WATCHDOG = 8'h15;
localparam logic [7:0] OP_APB_IDLE = 8'h16;
localparam logic [7:0] OP_NOTE = 8'h17;
localparam logic [7:0] OP_APB_RESET_RELEASE = 8'h19;
localparam logic [7:0] OP_APB_READ_FLAGS = 8'h1a;
localparam logic [7:0] OP_OUT_PATTERN = 8'h1b;
localparam logic [7:0] OP_WAIT_IDLE = 8'h1c;
localparam logic [7:0] OP_CHECK_SPACING = 8'h1d;
localparam logic [7:0] OP_APB_POLL_WATCH = 8'h1e;
localparam logic [7:0] OP_READ_VICTIMS = 8'h1f;
localparam logic [7:0] OP_RESET_PAIR = 8'h20;
localparam logic [7:0] OP_HOLD_INPUT = 8'h21;
localparam logic [7:0] OP_STOP_WATCH = 8'h22;
localparam logic [7:0] OP_POLL_TIMED = 8'h23;
localparam logic [7:0] OP_COMMAND_FIGURE = 8'h24;
localparam logic [7:0] OP_CHECK_SPAN = 8'h25;

logic core_clk = 1'b0;
logic apb_clk = 1'b0;
logic core_rst_n = 1'b0;
logic apb_rst_n = 1'b0;

logic tone_in_valid = 1'b0;
logic tone_in_ready;
logic [203:0] tone_in_data = '0;
logic tone_out_valid;
logic tone_out_ready = 1'b1;
logic [235:0] tone_out_data;
logic tone_out_parity;
logic peak_valid = 1'b0;
logic peak_ready;
logic [31:0] peak_data = '0;

logic apb_psel = 1'b0;
logic apb_penable = 1'b0;
logic apb_pwrite = 1'b0;
logic [11:0] apb_paddr = '0;
logic [31:0] apb_pwdata = '0;
logic [31:0] apb_prdata;
logic apb_pready;
logic apb_pslverr;

logic test_mode = 1'b0;
logic scan_en = 1'b0;
logic [51:0] scan_in = '0;
logic [51:0] scan_out;

palawan_thp dut (
  .core_clk(core_clk),
  .core_rst_n(core_rst_n),
  .apb_clk(apb_clk),
  .apb_rst_n(apb_rst_n),
  .tone_in_valid(tone_in_valid),
  .tone_in_ready(tone_in_ready),
  .tone_in_data(tone_in_data),
  .tone_out_valid(tone_out_valid),
  .tone_out_ready(tone_out_ready),
  .tone_out_data(tone_out_data),
  .tone_out_parity(tone_out_parity),
  .peak_valid(peak_valid),
  .peak_ready(peak_ready),
  .peak_data(peak_data),
  .apb_psel(apb_psel),
  .apb_penable(apb_penable),
  .apb_pwrite(apb_pwrite),
  .apb_paddr(apb_paddr),
  .apb_pwdata(apb_pwdata),
  .apb_prdata(apb_prdata),
  .apb_pready(apb_pready),
  .apb_pslverr(apb_pslverr),
  .test_mode(test_mode),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .scan_out(scan_out)
);

// clocks
real core_period_ns;
real apb_period_ns;
real apb_phase_ns;

initial begin
  core_period_ns = 1.0;
  void'($value$plusargs("period_ns=%f", core_period_ns));
  forever #(core_period_ns / 2.0) core_clk = ~core_clk;
end

// the APB clock starts off the core grid so that the crossings see every phase
initial begin
  apb_period_ns = 10.0;
  apb_phase_ns = 3.3;
  void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
  void'($value$plusargs("apb_phase_ns=%f", apb_phase_ns));
  #(apb_phase_ns);
  forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
end

// run state
string test_name;
string case_dir;
int unsigned seed;
int errors = 0;
longint core_edge = 0;
longint apb_edge = 0;
longint watchdog_cycles = 200000;
bit finished = 1'b0;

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

always @(posedge core_clk) begin
  core_edge <= core_edge + 1;
  if (core_edge > watchdog_cycles && !finished) begin
    $display("ERROR %0.1f ns: watchdog after %0d core cycles", $realtime, core_edge);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end
end

always @(posedge apb_clk)
  apb_edge <= apb_edge + 1;

// case files
logic [255:0] command_mem [0:COMMAND_DEPTH-1];
logic [255:0] expected_mem [0:EXPECTED_DEPTH-1];
int expected_count;

// expected outputs
bit entry_matched [0:EXPECTED_DEPTH-1];
bit entry_cancelled [0:EXPECTED_DEPTH-1];
bit entry_optional [0:EXPECTED_DEPTH-1];
int original_entry [0:STREAM_DEPTH-1];
int unsigned key_queue [0:8191][$];

function automatic logic [223:0] entry_samples(input int entry);
  return expected_mem[entry][223:0];
endfunction

function automatic logic [11:0] entry_index(input int entry);
  return expected_mem[entry][235:224];
endfunction

function automatic logic entry_parity(input int entry);
  return expected_mem[entry][236];
endfunction

function automatic logic entry_replay(input int entry);
  return expected_mem[entry][237];
endfunction

function automatic int entry_stream(input int entry);
  return int'(expected_mem[entry][255:240]);
endfunction

function automatic bit entry_open(input int entry);
  return !entry_matched[entry] && !entry_cancelled[entry];
endfunction

// input tone stream
bit throughput_on = 1'b0;
real throughput_first_ns = -1.0;
real throughput_last_ns = 0.0;
int throughput_outputs = 0;
logic [203:0] stream_data [0:STREAM_DEPTH-1];
int stream_tail = 0;
int stream_next = 0;
int stream_offered = -1;
int stream_gap [0:STREAM_DEPTH-1];
bit stream_accepted [0:STREAM_DEPTH-1];
bit stream_flushed [0:STREAM_DEPTH-1];
longint accept_edge [0:STREAM_DEPTH-1];
bit stream_in_order [0:STREAM_DEPTH-1];
int accepted_count = 0;
int order_pointer = 0;
longint stopped_edge = -1;
bit withdraw_request = 1'b0;
bit stream_hold = 1'b0;
int gap_left = 0;

task automatic flush_stream();
  for (int s = stream_next; s < stream_tail; s++) begin
    stream_flushed[s] = 1'b1;
    if (original_entry[s] >= 0)
      entry_cancelled[original_entry[s]] = 1'b1;
  end
  stream_next = stream_tail;
endtask

// a tone keeps the interleaved order when its partition is the one after that of the last accepted tone
always @(posedge core_clk) begin
  if (tone_in_valid && tone_in_ready) begin
    if (stopped_edge >= 0)
      fail($sformatf("tone %0d accepted after STATUS read ENABLED 0 with CTRL.ENABLE 0", tone_in_data[203:192]));
    stream_in_order[stream_offered] = int'(tone_in_data[203:201]) == order_pointer;
    order_pointer = (int'(tone_in_data[203:201]) + 1) % 8;
    stream_accepted[stream_offered] = 1'b1;
    accept_edge[stream_offered] = core_edge;
    accepted_count++;
    if (throughput_on && throughput_first_ns < 0.0)
      throughput_first_ns = $realtime;
    stream_offered = -1;
  end
  if (withdraw_request) begin
    withdraw_request = 1'b0;
    if (stream_offered >= 0) begin
      stream_flushed[stream_offered] = 1'b1;
      if (original_entry[stream_offered] >= 0)
        entry_cancelled[original_entry[stream_offered]] = 1'b1;
      stream_offered = -1;
    end
  end
  if (stream_offered >= 0 && gap_left > 0)
    gap_left--;
  else if (stream_offered < 0 && stream_next < stream_tail && !stream_hold) begin
    stream_offered = stream_next;
    gap_left = stream_gap[stream_next];
    stream_next++;
  end
  if (stream_offered >= 0 && gap_left == 0) begin
    tone_in_valid <= 1'b1;
    tone_in_data <= stream_data[stream_offered];
  end
  else begin
    tone_in_valid <= 1'b0;
    tone_in_data <= '0;
  end
end

// peak reports
logic [31:0] peak_queue [0:PEAK_DEPTH-1];
int peak_tail = 0;
int peak_next = 0;
bit peak_busy = 1'b0;
bit peak_withdraw = 1'b0;
bit peak_hold = 1'b0;
longint peak_taken_edge = -1;

always @(posedge core_clk) begin
  if (peak_valid && peak_ready) begin
    peak_busy = 1'b0;
    peak_taken_edge = core_edge;
  end
  if (peak_withdraw) begin
    peak_withdraw = 1'b0;
    peak_busy = 1'b0;
    peak_next = peak_tail;
  end
  if (!peak_busy && peak_next < peak_tail && !peak_hold) begin
    peak_busy = 1'b1;
    peak_data <= peak_queue[peak_next];
    peak_next++;
  end
  peak_valid <= peak_busy;
end

// output side
int ready_mode = 1;
int ready_percent = 100;
bit presenting = 1'b0;
longint present_edge = 0;
logic [235:0] present_data;
logic present_parity;
int last_original [0:7];
int matched_count = 0;
bit latency_on = 1'b0;
int latency_max = 0;
int latency_limit [0:3];
int latency_limit_first = 46;
int latency_column_max [0:3];
int latency_first_max = 0;
int latency_count = 0;
int latency_outside_count = 0;
int latency_outside_max = 0;
int output_count = 0;

// segments of tone_out_ready that run ahead of the mode
bit pattern_level [0:PATTERN_DEPTH-1];
int pattern_length [0:PATTERN_DEPTH-1];
int pattern_head = 0;
int pattern_tail = 0;
int pattern_left = 0;

always @(posedge core_clk) begin
  if (pattern_left == 0 && pattern_head < pattern_tail) begin
    pattern_left = pattern_length[pattern_head];
    pattern_head++;
  end
  if (pattern_left > 0) begin
    tone_out_ready <= pattern_level[pattern_head - 1];
    pattern_left--;
  end
  else if (ready_mode == 0)
    tone_out_ready <= 1'b0;
  else if (ready_mode == 1)
    tone_out_ready <= 1'b1;
  else
    tone_out_ready <= ($urandom % 100) < ready_percent;
end

task automatic match_output(input logic [235:0] data, input logic parity, input longint first_edge);
  int key;
  int found;
  int entry;
  int part;
  int column;
  int latency;
  int limit;
  key = {parity, data[235:224]};
  found = -1;
  for (int position = 0; position < key_queue[key].size(); position++) begin
    entry = key_queue[key][position];
    if (entry_open(entry)) begin
      if (entry_samples(entry) == data[223:0]) begin
        found = position;
        break;
      end
      if (!entry_optional[entry])
        break;
    end
  end
  if (found < 0) begin
    entry = -1;
    for (int position = 0; position < key_queue[key].size(); position++)
      if (entry_open(key_queue[key][position]) && entry < 0)
        entry = key_queue[key][position];
    if (entry < 0)
      fail($sformatf("unexpected output: tone %0d parity %0d data %h, none outstanding for that tone", data[235:224], parity, data[223:0]));
    else
      fail($sformatf("wrong output: tone %0d parity %0d seen %h expected %h (entry %0d%s)", data[235:224], parity, data[223:0], entry_samples(entry), entry, entry_replay(entry) ? ", replay" : ""));
    return;
  end
  for (int position = 0; position < found; position++)
    if (entry_open(key_queue[key][position]))
      entry_cancelled[key_queue[key][position]] = 1'b1;
  entry = key_queue[key][found];
  entry_matched[entry] = 1'b1;
  matched_count++;
  part = int'(data[235:233]);
  column = part % 4;
  if (!entry_replay(entry)) begin
    if (!stream_accepted[entry_stream(entry)])
      fail($sformatf("tone %0d (stream %0d) left before it was accepted", data[235:224], entry_stream(entry)));
    if (entry_stream(entry) < last_original[part])
      fail($sformatf("tone %0d of partition %0d left after a later start (stream %0d after %0d)", data[235:224], part, entry_stream(entry), last_original[part]));
    last_original[part] = entry_stream(entry);
    // the limits do not hold for a tone that broke the interleaved order
    if (latency_on && !stream_in_order[entry_stream(entry)]) begin
      latency = int'(first_edge - accept_edge[entry_stream(entry)]) - 1;
      latency_outside_count++;
      if (latency > latency_outside_max)
        latency_outside_max = latency;
    end
    else if (latency_on) begin
      latency = int'(first_edge - accept_edge[entry_stream(entry)]) - 1;
      limit = data[235:224] == 12'd0 ? latency_limit_first : latency_limit[column];
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > latency_column_max[column])
        latency_column_max[column] = latency;
      if (data[235:224] == 12'd0 && latency > latency_first_max)
        latency_first_max = latency;
      if (latency > limit)
        fail($sformatf("tone %0d (partition %0d) latency %0d cycles, limit %0d", data[235:224], part, latency, limit));
    end
  end
endtask

// core_rst_n as the ports see it, RESET_DEPTH edges late
logic [RESET_DEPTH-1:0] core_pin_history = '0;
int core_pin_edges = 0;
wire ports_known = core_pin_edges >= RESET_DEPTH;
wire ports_in_reset = !core_pin_history[RESET_DEPTH-1];

always @(posedge core_clk) begin
  core_pin_history <= {core_pin_history[RESET_DEPTH-2:0], core_rst_n};
  if (core_pin_edges < RESET_DEPTH)
    core_pin_edges <= core_pin_edges + 1;
end

// the distributor's order pointer is back at partition 0 whenever the input port is in reset
always @(posedge core_clk)
  if (ports_known && ports_in_reset)
    order_pointer = 0;

// outputs are judged in every edge in which the output register is out of reset, so a vector that leaves between
// the pin's fall and the reset's arrival is matched like any other
always @(posedge core_clk) begin
  if (!ports_known || ports_in_reset) begin
    presenting = 1'b0;
  end
  else if (tone_out_valid) begin
    if (!presenting) begin
      presenting = 1'b1;
      present_edge = core_edge;
      present_data = tone_out_data;
      present_parity = tone_out_parity;
    end
    else if (tone_out_data !== present_data || tone_out_parity !== present_parity)
      fail($sformatf("tone_out_data changed while waiting for tone_out_ready (tone %0d)", present_data[235:224]));
    if (tone_out_ready) begin
      output_count++;
      if (throughput_on) begin
        throughput_outputs++;
        throughput_last_ns = $realtime;
      end
      match_output(tone_out_data, tone_out_parity, present_edge);
      presenting = 1'b0;
    end
  end
  else if (presenting) begin
    fail($sformatf("tone_out_valid fell before the transfer of tone %0d", present_data[235:224]));
    presenting = 1'b0;
  end
end

// reset state seen at the ports
// All three ports are 0 in exactly the edges in which the pin, RESET_DEPTH edges earlier, was low, and peak_ready
// is 1 in every other edge.
int core_low_edges = 0;
int core_high_edges = 0;
int apb_low_edges = 0;

always @(posedge core_clk) begin
  if (!core_rst_n) begin
    core_low_edges++;
    core_high_edges = 0;
  end
  else begin
    core_high_edges++;
    core_low_edges = 0;
  end

  if (ports_known && ports_in_reset) begin
    if (tone_in_ready !== 1'b0)
      fail("tone_in_ready is not 0 in an edge that the core reset covers");
    if (tone_out_valid !== 1'b0)
      fail("tone_out_valid is not 0 in an edge that the core reset covers");
    if (peak_ready !== 1'b0)
      fail("peak_ready is not 0 in an edge that the core reset covers");
  end
  if (ports_known && !ports_in_reset && peak_ready !== 1'b1)
    fail($sformatf("peak_ready is %b with the report lane and the engine out of reset", peak_ready));
end

always @(posedge apb_clk) begin
  if (!apb_rst_n)
    apb_low_edges++;
  else
    apb_low_edges = 0;
  if (apb_low_edges >= 5 && apb_pready !== 1'b0)
    fail("apb_pready is not 0 during APB reset");
end

// held data of the clock crossings
// The command payload, the core's response word and the table cross between the clocks as held data, stable while
// a synchronized request or acknowledge travels. What the registers show of that is checked on every APB transfer:
// - RDATA0 to RDATA3 change at most once while a memory read or core status command is outstanding, and never
//   otherwise. MBIST0 and MBIST1 do the same for an MBIST command. A response word that changed between the core's
//   acknowledge and the APB half's copy, or an answer discarded by an APB reset that still arrived, shows here.
//   A command is outstanding from its accepted CMD write until STATUS reads BUSY 0, and a register may show its
//   answer at the first read after that too.
// - WDATA0 to WDATA3 read back what was last written to them, also after a write while BUSY is 1, which leaves
//   the command in progress alone because the core reads its payload from the command registers.
// - a table write is accepted only while CTRL.ENABLE was last written 0 and STATUS has read ENABLED and CLEARING 0
//   since then.
localparam int RESPONSE_WORDS = 6;

bit command_open = 1'b0;
logic [2:0] command_op = '0;
logic [31:0] command_written = '0;
longint command_edge = 0;
int command_tones_left = 0;
bit response_known [0:RESPONSE_WORDS-1];
bit response_changed [0:RESPONSE_WORDS-1];
bit response_writer [0:RESPONSE_WORDS-1];
logic [31:0] response_last [0:RESPONSE_WORDS-1];
bit payload_known [0:3];
logic [31:0] payload_last [0:3];
bit control_enable = 1'b0;
bit enabled_seen = 1'b1;

task automatic forget_responses();
  for (int word = 0; word < RESPONSE_WORDS; word++) begin
    response_known[word] = 1'b0;
    response_changed[word] = 1'b0;
    response_writer[word] = 1'b0;
  end
  for (int word = 0; word < 4; word++)
    payload_known[word] = 1'b0;
endtask

function automatic bit command_writes(input logic [2:0] op, input int word);
  if (word < 4)
    return op == 3'd2 || op == 3'd4;
  return op == 3'd3;
endfunction

task automatic observe_apb(input logic write, input logic [11:0] byte_address, input logic [31:0] wdata,
                           input logic [31:0] rdata, input logic slverr);
  logic [11:0] address;
  int word;
  address = {byte_address[11:2], 2'b00};
  if (write && slverr === 1'b0) begin
    if (address == 12'h000)
      control_enable = wdata[0];
    if (address == 12'h000 && wdata[0])
      stopped_edge = -1;
    if (address == 12'h008) begin
      if (command_open)
        fail("CMD write accepted while a command is outstanding");
      command_open = 1'b1;
      command_op = wdata[2:0];
      command_written = wdata;
      command_edge = core_edge;
      command_tones_left = stream_tail - stream_next + (stream_offered >= 0 ? 1 : 0);
      for (int position = 0; position < RESPONSE_WORDS; position++)
        if (command_writes(wdata[2:0], position)) begin
          response_changed[position] = 1'b0;
          response_writer[position] = 1'b1;
        end
    end
    if (address >= 12'h010 && address <= 12'h01c) begin
      payload_known[(address - 12'h010) >> 2] = 1'b1;
      payload_last[(address - 12'h010) >> 2] = wdata;
    end
    if (address >= 12'h100 && address <= 12'h17c && (control_enable || enabled_seen))
      fail($sformatf("TABLE%0d write accepted while CTRL.ENABLE is %b and ENABLED or CLEARING was last read 1",
                     (address - 12'h100) >> 2, control_enable));
  end
  if (!write && slverr === 1'b0) begin
    if (address == 12'h004) begin
      if (rdata[0] === 1'b0)
        command_open = 1'b0;
      if (rdata[2] === 1'b1 || rdata[3] === 1'b1)
        enabled_seen = 1'b1;
      else if (!control_enable)
        enabled_seen = 1'b0;
    end
    if (address >= 12'h010 && address <= 12'h01c && payload_known[(address - 12'h010) >> 2] &&
        rdata !== payload_last[(address - 12'h010) >> 2])
      fail($sformatf("WDATA%0d reads %h, %h was written", (address - 12'h010) >> 2, rdata,
                     payload_last[(address - 12'h010) >> 2]));
    word = -1;
    if (address >= 12'h020 && address <= 12'h02c)
      word = (address - 12'h020) >> 2;
    if (address == 12'h030 || address == 12'h034)
      word = 4 + ((address - 12'h030) >> 2);
    if (word >= 0) begin
      if (response_known[word] && rdata !== response_last[word]) begin
        if (!response_writer[word])
          fail($sformatf("%s changed from %h to %h with no command that writes it since the last read",
                         word < 4 ? $sformatf("RDATA%0d", word) : $sformatf("MBIST%0d", word - 4),
                         response_last[word], rdata));
        else if (response_changed[word])
          fail($sformatf("%s changed twice during one command, to %h", word < 4 ? $sformatf("RDATA%0d", word)
                         : $sformatf("MBIST%0d", word - 4), rdata));
        response_changed[word] = 1'b1;
      end
      response_known[word] = 1'b1;
      response_last[word] = rdata;
      response_writer[word] = command_open && command_writes(command_op, word);
    end
  end
endtask

// APB master
// inputs change at the falling edge and outputs are sampled at the rising edge. A transfer that follows another
// drives its setup phase at the falling edge where the last one ends, so transfers run back to back.
bit apb_aligned = 1'b0;

task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
  int wait_cycles;
  if (!apb_aligned)
    @(negedge apb_clk);
  apb_psel = 1'b1;
  apb_penable = 1'b0;
  apb_pwrite = write;
  apb_paddr = address;
  apb_pwdata = wdata;
  @(negedge apb_clk);
  apb_penable = 1'b1;
  wait_cycles = 0;
  do begin
    @(posedge apb_clk);
    wait_cycles++;
    if (wait_cycles > 1000) begin
      fail($sformatf("apb_pready stays low at address %h", address));
      break;
    end
  end while (apb_pready !== 1'b1);
  rdata = apb_prdata;
  slverr = apb_pslverr;
  observe_apb(write, address, wdata, rdata, slverr);
  @(negedge apb_clk);
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  apb_aligned = 1'b1;
endtask

function automatic string error_text(input logic [1:0] expect_error);
  if (expect_error == 2'd0)
    return "no pslverr";
  return "pslverr";
endfunction

// expected entries
function automatic int count_open_required(input int last, input bit accepted_only);
  int open_count;
  open_count = 0;
  for (int entry = 1; entry <= last && entry <= expected_count; entry++)
    if (entry_open(entry) && !entry_optional[entry])
      if (!accepted_only || entry_replay(entry) || stream_accepted[entry_stream(entry)])
        open_count++;
  return open_count;
endfunction

task automatic report_open(input int first, input int last);
  int shown;
  shown = 0;
  for (int entry = first; entry <= last && entry <= expected_count; entry++)
    if (entry_open(entry) && !entry_optional[entry]) begin
      if (shown < 8)
        fail($sformatf("missing output: entry %0d tone %0d parity %0d%s expected %h", entry, entry_index(entry),
                       entry_parity(entry), entry_replay(entry) ? " replay" : "", entry_samples(entry)));
      shown++;
    end
  if (shown > 8 && errors < ERROR_LIMIT)
    $display("ERROR %0.1f ns: %0d more outputs missing", $realtime, shown - 8);
endtask

task automatic cancel_before(input int boundary, input bit replays_only);
  for (int entry = 1; entry < boundary && entry <= expected_count; entry++)
    if (entry_open(entry)) begin
      if (!replays_only)
        entry_cancelled[entry] = 1'b1;
      else if (entry_replay(entry))
        entry_optional[entry] = 1'b1;
    end
endtask

// command interpreter
logic [255:0] command;
logic [7:0] opcode;
logic [31:0] read_data;
logic read_error;
longint mark_edge = 0;
int command_cycles_max = 0;
int command_count = 0;
int part_cycles_max = 0;
int part_count = 0;
int polls;
bit done;
string path;

// MBIST flags that the fault plusargs of the SRAM models should give
logic [63:0] fault_flags = '0;
int fault_part = -1;
int fault_macro = -1;
int couple_parts = 0;

// The victim word of a coupled macro holds the checkerboard with its coupled bit inverted after a march, because
// the last write to the aggressor comes after the victim's last write and the compares only read. The aggressor and
// bit follow from the partition and macro as in the SRAM models.
task automatic check_victim(input int part, input int macro);
  int width;
  int victim;
  int coupled_bit;
  int polls_left;
  logic [31:0] data;
  logic error;
  logic [127:0] expected;
  logic [127:0] seen;
  width = macro < 6 ? 128 : 64;
  victim = 32 * macro + 4 * part + 2;
  coupled_bit = (11 * macro + 5 * part + 3) % width;
  expected = '0;
  seen = '0;
  for (int position = 0; position < width; position++)
    expected[position] = victim[0] ^ position[0];
  expected[coupled_bit] = ~expected[coupled_bit];
  apb_transfer(1'b1, 12'h008, {8'h00, 8'(victim), 5'd0, 3'(macro), 1'b0, 3'(part), 4'd2}, data, error);
  polls_left = 200;
  do begin
    apb_transfer(1'b0, 12'h004, 32'h0, data, error);
    polls_left--;
  end while (data[0] !== 1'b0 && polls_left > 0);
  for (int word = 0; word < width / 32; word++) begin
    apb_transfer(1'b0, 12'h020 + 12'(4 * word), 32'h0, data, error);
    seen[32 * word +: 32] = data;
  end
  if (seen !== expected)
    fail($sformatf("victim word %0d of macro %0d in partition %0d: %h expected with bit %0d inverted, seen %h", victim,
                   macro, part, expected, coupled_bit, seen));
endtask

// the first STATUS read of ENABLED 0 after a disable, taken after core edge low_edge, against every tone accepted
// since stream number first
task automatic check_stop(input int first, input longint low_edge);
  int part;
  int earliest;
  int cycles;
  int closest;
  int closest_margin;
  closest = -1;
  closest_margin = 0;
  for (int s = first; s < stream_tail; s++)
    if (stream_accepted[s]) begin
      part = int'(stream_data[s][203:201]);
      earliest = STOP_EDGES + FORWARD_STAGES[part % 4];
      cycles = int'(low_edge - accept_edge[s]);
      if (cycles < 0)
        fail($sformatf("tone %0d (stream %0d) accepted %0d cycles after STATUS read ENABLED 0", stream_data[s][203:192],
                       s, -cycles));
      else if (cycles < earliest)
        fail($sformatf("STATUS read ENABLED 0 %0d cycles after tone %0d (partition %0d) was accepted, before its result can be in the output register (%0d)",
                       cycles, stream_data[s][203:192], part, earliest));
      if (closest < 0 || cycles - earliest < closest_margin) begin
        closest = s;
        closest_margin = cycles - earliest;
      end
    end
  if (closest < 0) begin
    fail($sformatf("no tone accepted since stream %0d, so the disable cannot be judged", first));
    return;
  end
  part = int'(stream_data[closest][203:201]);
  $display("stop: STATUS read ENABLED 0 %0d cycles after tone %0d (partition %0d) was accepted, earliest %0d",
           low_edge - accept_edge[closest], stream_data[closest][203:192], part, STOP_EDGES + FORWARD_STAGES[part % 4]);
endtask

initial begin
  if (!$value$plusargs("test=%s", test_name))
    test_name = "workload";
  if (!$value$plusargs("cases=%s", case_dir))
    case_dir = "tests/cases";
  if (!$value$plusargs("seed=%d", seed))
    seed = 1;
  void'($urandom(seed));
  if ($value$plusargs("fault_part=%d", fault_part) && $value$plusargs("fault_macro=%d", fault_macro))
    if (fault_part >= 0 && fault_part < 8 && fault_macro >= 0 && fault_macro < 8)
      fault_flags[8 * fault_part + fault_macro] = 1'b1;
  if ($value$plusargs("couple_parts=%d", couple_parts))
    for (int part = 0; part < 8; part++)
      if (couple_parts[part])
        fault_flags[8 * part +: 8] = 8'hff;

  for (int i = 0; i < COMMAND_DEPTH; i++)
    command_mem[i] = '0;
  for (int i = 0; i < EXPECTED_DEPTH; i++)
    expected_mem[i] = '0;
  path = {case_dir, "/top_", test_name, ".hex"};
  $readmemh(path, command_mem);
  path = {case_dir, "/top_", test_name, "_out.hex"};
  $readmemh(path, expected_mem);
  expected_count = int'(expected_mem[0][31:0]);
  if (expected_count >= EXPECTED_DEPTH) begin
    $display("ERROR: %0d expected outputs for test %s, more than the testbench holds", expected_count, test_name);
    $display("BENCH FAIL");
    $finish;
  end
  if (command_mem[0][255:248] == OP_END) begin
    $display("ERROR: no commands read for test %s from %s", test_name, case_dir);
    $display("BENCH FAIL");
    $finish;
  end

  for (int s = 0; s < STREAM_DEPTH; s++) begin
    original_entry[s] = -1;
    stream_gap[s] = 0;
    stream_accepted[s] = 1'b0;
    stream_flushed[s] = 1'b0;
    stream_in_order[s] = 1'b0;
    accept_edge[s] = 0;
  end
  for (int entry = 0; entry < EXPECTED_DEPTH; entry++) begin
    entry_matched[entry] = 1'b0;
    entry_cancelled[entry] = 1'b0;
    entry_optional[entry] = 1'b0;
  end
  for (int part = 0; part < 8; part++)
    last_original[part] = -1;
  for (int column = 0; column < 4; column++) begin
    latency_limit[column] = 46;
    latency_column_max[column] = 0;
  end
  for (int segment = 0; segment < PATTERN_DEPTH; segment++) begin
    pattern_level[segment] = 1'b1;
    pattern_length[segment] = 0;
  end
  forget_responses();
  for (int entry = 1; entry <= expected_count; entry++) begin
    key_queue[{entry_parity(entry), entry_index(entry)}].push_back(entry);
    entry_optional[entry] = expected_mem[entry][238];
    if (!entry_replay(entry))
      original_entry[entry_stream(entry)] = entry;
  end
  $display("test %s: %0d expected outputs, core clock %0.3f ns, APB clock %0.3f ns", test_name, expected_count,
           core_period_ns, apb_period_ns);

  done = 1'b0;
  for (int pc = 0; pc < COMMAND_DEPTH && !done; pc++) begin
    command = command_mem[pc];
    opcode = command[255:248];
    if (opcode != OP_APB_WRITE && opcode != OP_APB_READ && opcode != OP_APB_POLL && opcode != OP_APB_IDLE &&
        opcode != OP_APB_READ_FLAGS && opcode != OP_APB_POLL_WATCH && opcode != OP_TONE && opcode != OP_PEAK &&
        opcode != OP_OUT_PATTERN && opcode != OP_NOTE && opcode != OP_READ_VICTIMS && opcode != OP_HOLD_INPUT &&
        opcode != OP_STOP_WATCH && opcode != OP_POLL_TIMED)
      apb_aligned = 1'b0;
    case (opcode)
      OP_END:
        done = 1'b1;

      OP_NOTE:
        $display("%0.1f ns: step %0d", $realtime, command[31:0]);

      OP_WATCHDOG:
        watchdog_cycles = core_edge + longint'(command[31:0]);

      OP_APB_WRITE: begin
        apb_transfer(1'b1, command[43:32], command[31:0], read_data, read_error);
        if (command[49:48] != 2'd2 && read_error !== command[48])
          fail($sformatf("APB write %h to %h: %s expected, seen %b", command[31:0], command[43:32],
                         error_text(command[49:48]), read_error));
      end

      // with bit 50 set, [127:96] is accepted as well
      OP_APB_READ: begin
        apb_transfer(1'b0, command[43:32], 32'h0, read_data, read_error);
        if (command[49:48] != 2'd2 && read_error !== command[48])
          fail($sformatf("APB read of %h: %s expected, seen %b", command[43:32], error_text(command[49:48]),
                         read_error));
        if ((read_data & command[95:64]) !== (command[31:0] & command[95:64]) &&
            !(command[50] && (read_data & command[95:64]) === (command[127:96] & command[95:64])))
          fail($sformatf("APB read of %h: %h%s expected under mask %h, seen %h", command[43:32], command[31:0],
                         command[50] ? $sformatf(" or %h", command[127:96]) : "", command[95:64], read_data));
      end

      // the expected value is the half of fault_flags that bit 0 names
      OP_APB_READ_FLAGS: begin
        if (fault_flags == '0)
          fail("no fault planted: +fault_part= and +fault_macro= name none of the 64 macros");
        apb_transfer(1'b0, command[43:32], 32'h0, read_data, read_error);
        if (read_error !== 1'b0)
          fail($sformatf("APB read of %h: pslverr", command[43:32]));
        if (read_data !== fault_flags[32 * command[0] +: 32])
          fail($sformatf("MBIST flags at %h: %h expected for a fault in macro %0d of partition %0d, seen %h",
                         command[43:32], fault_flags[32 * command[0] +: 32], fault_macro, fault_part, read_data));
      end

      OP_READ_VICTIMS: begin
        if (couple_parts == 0)
          fail("no coupling planted: +couple_parts= names no partition");
        for (int part = 0; part < 8; part++)
          if (couple_parts[part])
            for (int macro = 0; macro < 8; macro++)
              check_victim(part, macro);
      end

      OP_APB_POLL: begin
        polls = 0;
        do begin
          apb_transfer(1'b0, command[43:32], 32'h0, read_data, read_error);
          polls++;
        end while ((read_data & command[95:64]) !== (command[31:0] & command[95:64]) && polls < command[127:96]);
        if ((read_data & command[95:64]) !== (command[31:0] & command[95:64]))
          fail($sformatf("APB poll of %h: %h expected under mask %h, still %h after %0d reads", command[43:32],
                         command[31:0], command[95:64], read_data, polls));
        if (read_error !== 1'b0)
          fail($sformatf("APB poll of %h: pslverr", command[43:32]));
      end

      // a poll of STATUS.BUSY with a response or payload register read between polls, so that the held-data check
      // sees them before and after the APB half's copy
      OP_APB_POLL_WATCH: begin
        int register_number;
        logic [11:0] watched;
        polls = 0;
        register_number = 0;
        do begin
          apb_transfer(1'b0, 12'h004, 32'h0, read_data, read_error);
          polls++;
          if ((read_data & command[95:64]) === (command[31:0] & command[95:64]))
            break;
          if (register_number < 4)
            watched = 12'h020 + 12'(4 * register_number);
          else if (register_number < RESPONSE_WORDS)
            watched = 12'h030 + 12'(4 * (register_number - 4));
          else
            watched = 12'h010 + 12'(4 * (register_number - RESPONSE_WORDS));
          apb_transfer(1'b0, watched, 32'h0, read_data, read_error);
          register_number = (register_number + 1) % (RESPONSE_WORDS + 4);
        end while (polls < command[127:96]);
        if ((read_data & command[95:64]) !== (command[31:0] & command[95:64]))
          fail($sformatf("STATUS poll: %h expected under mask %h, still %h after %0d reads", command[31:0],
                         command[95:64], read_data, polls));
      end

      // A STATUS poll as OP_APB_POLL, timed from the last accepted CMD write to the read that matches, which must
      // come within [159:128] core cycles. With bit 160 set, the tone stream must still have tones to accept then.
      OP_POLL_TIMED: begin
        int cycles;
        int tones_left;
        polls = 0;
        do begin
          apb_transfer(1'b0, 12'h004, 32'h0, read_data, read_error);
          polls++;
        end while ((read_data & command[95:64]) !== (command[31:0] & command[95:64]) && polls < command[127:96]);
        cycles = int'(core_edge - command_edge);
        tones_left = stream_tail - stream_next + (stream_offered >= 0 ? 1 : 0);
        if ((read_data & command[95:64]) !== (command[31:0] & command[95:64]))
          fail($sformatf("STATUS poll after CMD %h: %h expected under mask %h, still %h after %0d reads (%0d core cycles)",
                         command_written, command[31:0], command[95:64], read_data, polls, cycles));
        else begin
          command_count++;
          part_count++;
          if (cycles > command_cycles_max)
            command_cycles_max = cycles;
          if (cycles > part_cycles_max)
            part_cycles_max = cycles;
          if (cycles > int'(command[159:128]))
            fail($sformatf("CMD %h (op %0d, partition %0d) took %0d core cycles to BUSY 0, limit %0d, with %0d tones left to accept",
                           command_written, command_written[2:0], command_written[6:4], cycles, command[159:128],
                           tones_left));
          if (command[160] && tones_left == 0)
            fail($sformatf("CMD %h (op %0d, partition %0d) completed after the tone stream ended, %0d core cycles after its write with %0d tones left",
                           command_written, command_written[2:0], command_written[6:4], cycles, command_tones_left));
          $display("command: CMD %h done %0d core cycles after its write, %0d tones left to accept", command_written,
                   cycles, tones_left);
        end
      end

      // [1:0] selects the figure: 0 the whole run, 1 and 2 the commands since the last figure of either kind
      OP_COMMAND_FIGURE: begin
        string name;
        int count;
        int largest;
        case (command[1:0])
          2'd1: name = "command_cycles_rated";
          2'd2: name = "command_cycles_max";
          default: name = "command_cycles";
        endcase
        count = command[1:0] == 2'd0 ? command_count : part_count;
        largest = command[1:0] == 2'd0 ? command_cycles_max : part_cycles_max;
        $display("commands: %0d timed, largest %0d core cycles from CMD write to BUSY 0 (%s)", count, largest, name);
        $display("FIGURE %s %0d", name, largest);
        if (command[1:0] != 2'd0) begin
          part_count = 0;
          part_cycles_max = 0;
        end
      end

      // tone [63:32] of the stream accepted exactly [95:64] edges after tone [31:0]
      OP_CHECK_SPAN: begin
        longint span;
        if (!stream_accepted[command[31:0]] || !stream_accepted[command[63:32]])
          fail($sformatf("stream tones %0d and %0d not both accepted, so their spacing cannot be judged", command[31:0],
                         command[63:32]));
        else begin
          span = accept_edge[command[63:32]] - accept_edge[command[31:0]];
          $display("span: stream tones %0d to %0d accepted %0d edges apart, %0d expected", command[31:0],
                   command[63:32], span, command[95:64]);
          if (span != longint'(command[95:64]))
            fail($sformatf("stream tones %0d to %0d accepted %0d edges apart, %0d expected", command[31:0],
                           command[63:32], span, command[95:64]));
        end
      end

      OP_APB_IDLE:
        repeat (command[31:0]) @(negedge apb_clk);

      OP_TONE: begin
        if (stream_tail >= STREAM_DEPTH)
          fail($sformatf("more than %0d tones queued", STREAM_DEPTH));
        else begin
          stream_data[stream_tail] = command[203:0];
          stream_gap[stream_tail] = int'(command[239:224]);
          stream_tail++;
        end
      end

      OP_WAIT_ACCEPTED: begin
        polls = 0;
        while (!stream_accepted[command[31:0]] && !stream_flushed[command[31:0]] && polls < command[63:32]) begin
          @(negedge core_clk);
          polls++;
        end
        if (!stream_accepted[command[31:0]])
          fail($sformatf("tone %0d of the stream not accepted within %0d cycles", command[31:0], command[63:32]));
      end

      OP_WAIT_MATCHED: begin
        polls = 0;
        while (polls < command[95:64]) begin
          bit all_done;
          all_done = 1'b1;
          for (int entry = int'(command[31:0]); entry <= int'(command[63:32]); entry++)
            if (entry_open(entry) && !entry_optional[entry])
              all_done = 1'b0;
          if (all_done)
            break;
          @(negedge core_clk);
          polls++;
        end
        if (polls >= command[95:64]) begin
          fail($sformatf("outputs %0d to %0d not all seen within %0d cycles", command[31:0], command[63:32],
                         command[95:64]));
          report_open(int'(command[31:0]), int'(command[63:32]));
        end
      end

      OP_PEAK: begin
        peak_queue[peak_tail] = command[31:0];
        peak_tail++;
      end

      // until the last report has been judged, command[31:0] edges after it was taken
      OP_WAIT_PEAKS: begin
        polls = 0;
        while ((peak_busy || peak_next < peak_tail) && polls < 100000) begin
          @(negedge core_clk);
          polls++;
        end
        repeat (command[31:0] + 1) @(negedge core_clk);
      end

      OP_IDLE:
        repeat (command[31:0]) @(negedge core_clk);

      // tones and reports pushed after this command are offered from the release on
      OP_CORE_RESET: begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        withdraw_request = 1'b1;
        peak_withdraw = 1'b1;
        stream_hold = 1'b1;
        peak_hold = 1'b1;
        flush_stream();
        @(negedge core_clk);
      end

      OP_CORE_RELEASE: begin
        while (core_low_edges < int'(command[31:0]))
          @(negedge core_clk);
        core_rst_n = 1'b1;
        stream_hold = 1'b0;
        peak_hold = 1'b0;
        repeat (RESET_DEPTH + 1) @(negedge core_clk);
        cancel_before(int'(command[63:32]), 1'b0);
      end

      // the next APB transfer drives its setup phase at the release, in the first cycle after the reset
      OP_APB_RESET_RELEASE: begin
        while (apb_low_edges < int'(command[31:0]))
          @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_aligned = 1'b1;
        command_open = 1'b0;
        control_enable = 1'b0;
        enabled_seen = 1'b1;
        forget_responses();
      end

      OP_APB_RESET: begin
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        command_open = 1'b0;
        control_enable = 1'b0;
        enabled_seen = 1'b1;
        forget_responses();
        if (command[64])
          flush_stream();
        cancel_before(int'(command[63:32]), 1'b1);
        repeat (command[31:0]) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        apb_aligned = 1'b1;
      end

      // both resets from one instant, each released after its own length
      OP_BOTH_RESET: begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        withdraw_request = 1'b1;
        peak_withdraw = 1'b1;
        stream_hold = 1'b1;
        peak_hold = 1'b1;
        flush_stream();
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        command_open = 1'b0;
        control_enable = 1'b0;
        enabled_seen = 1'b1;
        forget_responses();
        fork
          begin
            repeat (command[31:0]) @(negedge core_clk);
            core_rst_n = 1'b1;
            stream_hold = 1'b0;
            peak_hold = 1'b0;
          end
          begin
            repeat (command[95:64]) @(negedge apb_clk);
            apb_rst_n = 1'b1;
          end
        join
        while (core_high_edges <= RESET_DEPTH)
          @(negedge core_clk);
        cancel_before(int'(command[63:32]), 1'b0);
      end

      // STATUS read back to back after CTRL.ENABLE was written 0, and with bit 32 set, MBIST commands written first and
      // again while the core refuses them. The first read of ENABLED 0 is held against the tones accepted since stream
      // number [31:0], and no tone may be accepted after it until CTRL.ENABLE is written 1. [95:64] limits the reads.
      OP_STOP_WATCH: begin
        longint low_edge;
        int refusals;
        bit refused;
        bit low_before;
        low_edge = -1;
        refusals = 0;
        polls = 0;
        refused = command[32];
        while (refused && polls < int'(command[95:64])) begin
          low_before = low_edge >= 0;
          apb_transfer(1'b1, 12'h008, 32'h3, read_data, read_error);
          if (read_error !== 1'b0)
            fail("MBIST command write refused with pslverr");
          do begin
            apb_transfer(1'b0, 12'h004, 32'h0, read_data, read_error);
            polls++;
            if (read_data[2] === 1'b0 && low_edge < 0)
              low_edge = core_edge - 1;
          end while (read_data[0] !== 1'b0 && polls < int'(command[95:64]));
          if (read_data[0] !== 1'b0)
            fail($sformatf("MBIST command still BUSY after %0d STATUS reads", polls));
          refused = read_data[0] === 1'b0 && read_data[1] === 1'b1;
          if (refused && low_before)
            fail("MBIST command refused although STATUS read ENABLED 0 before its CMD write");
          if (refused)
            refusals++;
        end
        if (refused)
          fail($sformatf("MBIST command refused %0d times, the last time after %0d STATUS reads", refusals, polls));
        while (low_edge < 0 && polls < int'(command[95:64])) begin
          apb_transfer(1'b0, 12'h004, 32'h0, read_data, read_error);
          polls++;
          if (read_data[2] === 1'b0)
            low_edge = core_edge - 1;
        end
        if (low_edge < 0)
          fail($sformatf("STATUS still reads ENABLED 1 after %0d reads", polls));
        else begin
          stopped_edge = low_edge;
          check_stop(int'(command[31:0]), low_edge);
        end
        if (command[32])
          $display("stop: MBIST command refused %0d times before the core took it", refusals);
      end

      // tones and reports pushed from here on wait until a core reset is released
      OP_HOLD_INPUT: begin
        stream_hold = 1'b1;
        peak_hold = 1'b1;
      end

      // Each reset is asserted after its own delay from here, core_rst_n after [111:96] core cycles and apb_rst_n
      // after [127:112] APB cycles, and released after its own length, [31:0] core and [95:64] APB cycles. The core
      // reset drops the input that waits at the ports, or with bit 173 keeps the held input, which is offered from
      // the core release on. With bit 172 set, a read of [171:160] drives its setup phase at the APB release and
      // expects [159:128] under the mask [207:176].
      OP_RESET_PAIR: begin
        fork
          begin
            repeat (command[111:96]) @(negedge core_clk);
            core_rst_n = 1'b0;
            if (!command[173]) begin
              withdraw_request = 1'b1;
              peak_withdraw = 1'b1;
              stream_hold = 1'b1;
              peak_hold = 1'b1;
              flush_stream();
            end
            repeat (command[31:0]) @(negedge core_clk);
            core_rst_n = 1'b1;
            stream_hold = 1'b0;
            peak_hold = 1'b0;
          end
          begin
            repeat (command[127:112] + 1) @(negedge apb_clk);
            apb_rst_n = 1'b0;
            command_open = 1'b0;
            control_enable = 1'b0;
            enabled_seen = 1'b1;
            forget_responses();
            repeat (command[95:64]) @(negedge apb_clk);
            apb_rst_n = 1'b1;
            apb_aligned = 1'b1;
            if (command[172]) begin
              logic [31:0] first_data;
              logic first_error;
              apb_transfer(1'b0, command[171:160], 32'h0, first_data, first_error);
              if ((first_data & command[207:176]) !== (command[159:128] & command[207:176]) || first_error !== 1'b0)
                fail($sformatf("read of %h in the first APB cycle after the reset: %h expected under mask %h, seen %h%s",
                               command[171:160], command[159:128], command[207:176], first_data,
                               first_error ? " with pslverr" : ""));
            end
          end
        join
        while (core_high_edges <= RESET_DEPTH)
          @(negedge core_clk);
        cancel_before(int'(command[63:32]), 1'b0);
        apb_aligned = 1'b0;
      end

      OP_OUT_READY: begin
        ready_mode = int'(command[1:0]);
        ready_percent = int'(command[15:8]);
      end

      // with bit 64 set, only tones already accepted are waited for and nothing is cancelled
      OP_DRAIN: begin
        polls = 0;
        while (count_open_required(int'(command[63:32]) - 1, command[64]) > 0 && polls < command[31:0]) begin
          @(negedge core_clk);
          polls++;
        end
        if (count_open_required(int'(command[63:32]) - 1, command[64]) > 0) begin
          fail($sformatf("outputs below entry %0d not all seen within %0d cycles", command[63:32], command[31:0]));
          report_open(1, int'(command[63:32]) - 1);
        end
        if (!command[64])
          cancel_before(int'(command[63:32]), 1'b0);
      end

      // limits by column in bytes [63:32] and for tone 0 in [71:64]. When it ends, bit 1 prints a figure for
      // each column instead of the largest latency.
      OP_LATENCY: begin
        latency_on = command[0];
        if (command[0]) begin
          latency_max = 0;
          latency_count = 0;
          latency_first_max = 0;
          latency_outside_count = 0;
          latency_outside_max = 0;
          for (int column = 0; column < 4; column++) begin
            latency_limit[column] = int'(command[32 + 8 * column +: 8]);
            latency_column_max[column] = 0;
          end
          latency_limit_first = int'(command[71:64]);
        end
        else begin
          if (command[1])
            for (int column = 0; column < 4; column++)
              $display("FIGURE latency_column%0d_cycles %0d", column, latency_column_max[column]);
          else
            $display("FIGURE latency_cycles %0d", latency_max);
          $display("latency: %0d tones, largest %0d cycles, by column %0d %0d %0d %0d, tone 0 %0d", latency_count,
                   latency_max, latency_column_max[0], latency_column_max[1], latency_column_max[2],
                   latency_column_max[3], latency_first_max);
          if (latency_outside_count > 0)
            $display("latency: %0d tones out of the interleaved order, not held to the limits, largest %0d cycles",
                     latency_outside_count, latency_outside_max);
        end
      end

      OP_THROUGHPUT: begin
        if (command[0]) begin
          throughput_on = 1'b1;
          throughput_first_ns = -1.0;
          throughput_outputs = 0;
        end
        else begin
          real rate;
          throughput_on = 1'b0;
          rate = 0.0;
          if (throughput_first_ns >= 0.0 && throughput_last_ns > throughput_first_ns)
            rate = throughput_outputs * 1000.0 / (throughput_last_ns - throughput_first_ns);
          $display("throughput: %0d vectors in %0.1f ns", throughput_outputs, throughput_last_ns - throughput_first_ns);
          $display("FIGURE mtones_per_s %0.1f", rate);
          if (rate < real'(command[63:32]) / 10.0)
            fail($sformatf("throughput %0.1f Mtone/s below %0.1f", rate, real'(command[63:32]) / 10.0));
        end
      end

      OP_QUIET: begin
        for (int cycle = 0; cycle < int'(command[31:0]); cycle++) begin
          @(posedge core_clk);
          if (tone_in_ready === 1'b1)
            fail("tone_in_ready rose while the output is stalled");
        end
      end

      OP_MARK:
        mark_edge = core_edge;

      // low for [15:0] edges and high for [31:16], [47:32] times, after the segments already queued
      OP_OUT_PATTERN:
        for (int repeat_number = 0; repeat_number < int'(command[47:32]); repeat_number++) begin
          if (pattern_tail + 2 > PATTERN_DEPTH)
            fail("tone_out_ready pattern too long");
          else begin
            pattern_level[pattern_tail] = 1'b0;
            pattern_length[pattern_tail] = int'(command[15:0]);
            pattern_level[pattern_tail + 1] = 1'b1;
            pattern_length[pattern_tail + 1] = int'(command[31:16]);
            pattern_tail += 2;
          end
        end

      // nothing queued or offered, and tone_in_ready high for command[31:0] edges in a row
      OP_WAIT_IDLE: begin
        int ready_edges;
        polls = 0;
        ready_edges = 0;
        while (ready_edges < int'(command[31:0]) && polls < int'(command[63:32])) begin
          @(posedge core_clk);
          if (tone_in_ready === 1'b1 && stream_offered < 0 && stream_next == stream_tail && !peak_busy &&
              peak_next == peak_tail)
            ready_edges++;
          else
            ready_edges = 0;
          polls++;
        end
        @(negedge core_clk);
        if (ready_edges < int'(command[31:0]))
          fail($sformatf("tone_in_ready not high and idle for %0d edges within %0d", command[31:0], command[63:32]));
      end

      // the tone of stream number command[31:0] is accepted command[63:32] edges after the last report was taken
      OP_CHECK_SPACING: begin
        polls = 0;
        while (!stream_accepted[command[31:0]] && polls < 1000) begin
          @(negedge core_clk);
          polls++;
        end
        if (!stream_accepted[command[31:0]] || accept_edge[command[31:0]] - peak_taken_edge != longint'(command[63:32]))
          fail($sformatf("the tone was to be accepted %0d edges after the report, it was %0d: the run cannot judge the report's edge",
                         command[63:32], stream_accepted[command[31:0]] ? accept_edge[command[31:0]] - peak_taken_edge : -1));
      end

      OP_FIGURE: begin
        $display("FIGURE mbist_cycles %0d", core_edge - mark_edge);
        if (core_edge - mark_edge > longint'(command[63:32]))
          fail($sformatf("MBIST took %0d cycles, limit %0d", core_edge - mark_edge, command[63:32]));
      end

      default:
        fail($sformatf("unknown command %h at line %0d", opcode, pc));
    endcase
  end

  if (!done)
    fail("command file has no end");
  report_open(1, expected_count);
  polls = 0;
  for (int entry = 1; entry <= expected_count; entry++)
    if (entry_cancelled[entry])
      polls++;
  $display("test %s: %0d tones accepted, %0d outputs, %0d of %0d expected outputs matched, %0d cancelled by resets, %0d errors",
           test_name, accepted_count, output_count, matched_count, expected_count, polls, errors);
  finished = 1'b1;
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL (%0d errors)", errors);
  $finish;
end

endmodule
