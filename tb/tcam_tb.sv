`timescale 1ns/1ps

module tcam_tb;
  import tcam_model_pkg::*;

  logic pipe_clk = 1'b0;
  logic pipe_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic key_valid = 1'b0;
  logic [103:0] key_data = '0;
  logic res_valid;
  logic res_hit;
  logic [10:0] res_index;
  logic [63:0] res_action;
  logic [519:0] hdr_in = '0;
  logic [519:0] hdr_out;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_sop;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  tcam_top dut (
    .pipe_clk       (pipe_clk),
    .pipe_rst_n     (pipe_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .key_valid      (key_valid),
    .key_data       (key_data),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_index      (res_index),
    .res_action     (res_action),
    .hdr_in         (hdr_in),
    .hdr_out        (hdr_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real pipe_period_ns = 0.8695;
  real pipe_first_edge_ns = 0.0;
  real ring_first_edge_ns = 0.0;
  real write_spacing_ns = 0.0;
  tcam_model model = null;

  // clocks from absolute times, so that the edge times are known to the tests
  task automatic run_pipe_clock();
    real next_ns = pipe_first_edge_ns;
    forever begin
      #(next_ns - $realtime);
      pipe_clk = 1'b1;
      #(next_ns + pipe_period_ns / 2.0 - $realtime);
      pipe_clk = 1'b0;
      next_ns += pipe_period_ns;
    end
  endtask

  task automatic run_ring_clock();
    real next_ns = ring_first_edge_ns;
    forever begin
      #(next_ns - $realtime);
      ring_clk = 1'b1;
      #(next_ns + RING_PERIOD_NS / 2.0 - $realtime);
      ring_clk = 1'b0;
      next_ns += RING_PERIOD_NS;
    end
  endtask

  function automatic real ring_edge_time(int index);
    return ring_first_edge_ns + (index - 1) * RING_PERIOD_NS;
  endfunction

  function automatic bit near_edge(real t);
    real phase;
    phase = (t - pipe_first_edge_ns) / pipe_period_ns;
    phase = (phase - $floor(phase)) * pipe_period_ns;
    if (phase < 0.03 || phase > pipe_period_ns - 0.03)
      return 1'b1;
    phase = (t - ring_first_edge_ns) / RING_PERIOD_NS;
    phase = (phase - $floor(phase)) * RING_PERIOD_NS;
    return phase < 0.03 || phase > RING_PERIOD_NS - 0.03;
  endfunction

  int pipe_edge = 0;
  int ring_edge = 0;
  int key_edges [$];

  // errors
  int errors = 0;
  int printed = 0;
  int print_limit = 40;
  bit pipe_checking = 1'b0;
  bit ring_checking = 1'b0;

  function automatic void report(string text);
    errors++;
    if (printed < print_limit) begin
      printed++;
      $display("MISMATCH at %0.3f ns, pipe edge %0d, ring edge %0d: %s", $realtime, pipe_edge, ring_edge, text);
    end
  endfunction

  // resets
  int pipe_resets = 0;
  int ring_resets = 0;

  task automatic wait_until(real time_ns);
    if (time_ns > $realtime)
      #(time_ns - $realtime);
  endtask

  task automatic avoid_edges();
    while (near_edge($realtime))
      #0.011;
  endtask

  function automatic void set_pipe_reset(bit level);
    if (pipe_rst_n == level)
      return;
    pipe_rst_n = level;
    if ($test$plusargs("trace"))
      $display("trace pipe_rst_n %0d at %0.3f ns after pipe edge %0d", level, $realtime, pipe_edge);
    if (model == null)
      return;
    if (!level)
      pipe_resets++;
    model.set_pipe_port(level, $realtime);
  endfunction

  function automatic void set_ring_reset(bit level);
    if (ring_rst_n == level)
      return;
    ring_rst_n = level;
    if ($test$plusargs("trace"))
      $display("trace ring_rst_n %0d at %0.3f ns after ring edge %0d", level, $realtime, ring_edge);
    if (model == null)
      return;
    if (!level)
      ring_resets++;
    model.set_ring_port(level);
  endfunction

  // test_mode with scan_en low: every clock gate open, synchronisers bypassed
  function automatic void set_test_mode(bit level);
    test_mode = level;
    if ($test$plusargs("trace"))
      $display("trace test_mode %0d at %0.3f ns after pipe edge %0d", level, $realtime, pipe_edge);
    if (model != null)
      model.set_test_mode(level);
  endfunction

  task automatic pipe_reset_pulse(real length_ns);
    avoid_edges();
    set_pipe_reset(1'b0);
    #(length_ns);
    avoid_edges();
    set_pipe_reset(1'b1);
  endtask

  task automatic ring_reset_pulse(real length_ns);
    avoid_edges();
    set_ring_reset(1'b0);
    #(length_ns);
    avoid_edges();
    set_ring_reset(1'b1);
  endtask

  task automatic both_reset_pulse(real length_ns);
    avoid_edges();
    set_pipe_reset(1'b0);
    set_ring_reset(1'b0);
    #(length_ns);
    avoid_edges();
    set_pipe_reset(1'b1);
    set_ring_reset(1'b1);
  endtask

  // key traffic
  localparam int KEYS_NONE = 0;
  localparam int KEYS_ALL = 1;
  localparam int KEYS_PERIODIC = 2;
  localparam int KEYS_ALTERNATING = 3;
  localparam int KEYS_RANDOM = 4;
  localparam int SOURCE_RANDOM = 0;
  localparam int SOURCE_UNIVERSE = 1;
  localparam int SOURCE_MIXED = 2;
  localparam int SOURCE_LIST = 3;

  int key_mode = KEYS_NONE;
  int key_period = 128;
  int key_percent = 50;
  int key_source = SOURCE_RANDOM;
  int slot_counter = 0;
  int gap_left = 0;
  bit gap_short = 1'b0;
  int slice_values [16][$];
  int dst_ports [$];
  int src_ports [$];
  int latency_min = 1000;
  int latency_max = -1;
  int valid_results = 0;
  int window_low = 0;
  int window_high = 0;
  int window_results = 0;
  bit [103:0] key_list [$];
  // edges whose key_valid the enable run sets, whatever the plan
  bit forced_valid [int];

  function automatic void set_keys(int mode, int period = 128, int percent = 50);
    key_mode = mode;
    key_period = period;
    key_percent = percent;
    slot_counter = 0;
    gap_left = 0;
    gap_short = 1'b0;
  endfunction

  function automatic bit plan_key();
    bit valid;
    case (key_mode)
      KEYS_ALL: valid = 1'b1;
      KEYS_PERIODIC: begin
        valid = slot_counter != 0;
        slot_counter = (slot_counter + 1) % key_period;
      end
      KEYS_ALTERNATING: begin
        // empty slots with gaps of 8 and 128 cycles in turn
        valid = gap_left != 0;
        if (gap_left == 0) begin
          gap_short = !gap_short;
          gap_left = gap_short ? 7 : 127;
        end else
          gap_left--;
      end
      KEYS_RANDOM: valid = $urandom_range(99) < key_percent;
      default: valid = 1'b0;
    endcase
    return valid;
  endfunction

  function automatic bit [103:0] random_key();
    return {$urandom, $urandom, $urandom, 8'($urandom)};
  endfunction

  function automatic bit [103:0] universe_key();
    bit [95:0] search;
    bit [103:0] key;
    search = random_key()[95:0];
    for (int s = 4; s < 16; s++)
      search[6 * s +: 6] = 6'(slice_values[s][$urandom_range(slice_values[s].size() - 1)]);
    key = '0;
    key[103:32] = search[95:24];
    key[31:16] = 16'(src_ports[$urandom_range(src_ports.size() - 1)]);
    key[15:0] = 16'(dst_ports[$urandom_range(dst_ports.size() - 1)]);
    return key;
  endfunction

  function automatic bit [519:0] random_header();
    bit [519:0] value;
    for (int i = 0; i < 17; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // ring sender
  class ring_message;
    bit [15:0] flits [$];
    bit sop [$];
    int idle [$];
    bit write_here;
    int start_edge;

    function new();
      write_here = 1'b0;
      start_edge = 0;
    endfunction
  endclass

  ring_message ring_queue [$];
  ring_message ring_current = null;
  int ring_flit = 0;
  int ring_idle = 0;
  real last_write_done_ns = -1.0e9;

  // Pure functions are kept out of line. Inlined at every call, with their
  // loops unrolled, they made the compiled bench six times larger and its
  // build take half an hour.
  function automatic bit [15:0] unused_address_bits(int target);
    /*verilator no_inline_task*/
    case (target)
      0: return 16'he000;
      1: return 16'he7bf;
      2: return 16'hfe00;
      3: return 16'hfffc;
      4: return 16'hfffe;
      5: return 16'hff00;
      default: return 16'hffff;
    endcase
  endfunction

  function automatic ring_message make_message(int hops, int target, bit [15:0] address, row_t row);
    ring_message m = new;
    m.flits.push_back(header_flit(hops, target) | 16'(($urandom & 32'h1ff)));
    m.flits.push_back((address & ~unused_address_bits(target)) | (16'($urandom) & unused_address_bits(target)));
    for (int k = 0; k < 16; k++)
      m.flits.push_back(row[16 * k +: 16]);
    foreach (m.flits[k]) begin
      m.sop.push_back(k == 0);
      m.idle.push_back(0);
    end
    m.write_here = hops == 0 && target <= 5;
`ifdef TCAM_B1
    // B1 takes target 6 as a write, under the sender's rate
    if (hops == 0 && target == 6)
      m.write_here = 1'b1;
`endif
    m.start_edge = 0;
    return m;
  endfunction

  function automatic int message_cycles(ring_message m);
    /*verilator no_inline_task*/
    int cycles = m.flits.size();
    foreach (m.idle[k])
      cycles += m.idle[k];
    return cycles;
  endfunction

  function automatic void drive_ring();
    bit valid = 1'b0;
    bit sop = 1'($urandom);
    bit [15:0] data = 16'($urandom);
    ring_message next;
    real done_ns;
    if (ring_current == null && ring_queue.size() > 0) begin
      next = ring_queue[0];
      done_ns = $realtime + RING_PERIOD_NS * message_cycles(next);
      // at most one write to this block in any 128 pipe cycles
      if (ring_edge >= next.start_edge && (!next.write_here || done_ns >= last_write_done_ns + write_spacing_ns)) begin
        ring_current = ring_queue.pop_front();
        ring_flit = 0;
        ring_idle = ring_current.idle[0];
        if (ring_current.write_here)
          last_write_done_ns = done_ns;
      end
    end
    if (ring_current != null) begin
      if (ring_idle > 0)
        ring_idle--;
      else begin
        valid = 1'b1;
        sop = ring_current.sop[ring_flit];
        data = ring_current.flits[ring_flit];
        ring_flit++;
        if (ring_flit == ring_current.flits.size())
          ring_current = null;
        else
          ring_idle = ring_current.idle[ring_flit];
      end
    end
    ring_in_valid <= valid;
    ring_in_sop <= sop;
    ring_in_data <= data;
  endfunction

  function automatic bit ring_busy();
    return ring_queue.size() > 0 || ring_current != null;
  endfunction

  // pipe domain: model step, then the next inputs
  bit [519:0] hdr_sampled [8];
  int hdr_checks = 0;
  int hdr_delay_votes [5] = '{default: 0};

  always @(posedge pipe_clk) begin
    bit valid;
    pipe_edge++;
    if (model != null) begin
      model.pipe_edge(pipe_edge, $realtime, key_valid, key_data);
      if (!model.accepting())
        key_edges.delete();
      else if (key_valid)
        key_edges.push_back(pipe_edge);
    end
    hdr_sampled[pipe_edge % 8] = hdr_in;
    if (model != null)
      if ($test$plusargs("trace") && model.hypotheses() > 8)
        $display("trace pipe edge %0d: %0d hypotheses, %0d writes pending", pipe_edge, model.hypotheses(), model.pending.size());
    valid = plan_key();
    if (key_source == SOURCE_LIST && key_list.size() == 0)
      valid = 1'b0;
    if (forced_valid.exists(pipe_edge + 1))
      valid = forced_valid[pipe_edge + 1];
    key_valid <= valid;
    if (valid && key_source == SOURCE_LIST)
      key_data <= key_list.pop_front();
    else
      key_data <= (valid && (key_source == SOURCE_UNIVERSE || (key_source == SOURCE_MIXED && $urandom_range(1))))
                  ? universe_key() : random_key();
    hdr_in <= random_header();
  end

  // outputs launched at the last rising edge
  always @(negedge pipe_clk) begin
    result_t actual;
    string text;
    if (pipe_checking && model != null) begin
      if ($isunknown({res_valid, res_hit, res_index, res_action}))
        report($sformatf("result outputs unknown: valid %b hit %b index %h", res_valid, res_hit, res_index));
      actual = '{valid: res_valid, hit: res_hit, index: res_index, action: res_action};
      if (!model.check_result(actual, text))
        report(text);
      if (res_valid === 1'b1 && pipe_edge >= window_low && pipe_edge < window_high)
        window_results++;
      if (res_valid === 1'b1 && key_edges.size() > 0) begin
        valid_results++;
        if (pipe_edge - key_edges[0] < latency_min)
          latency_min = pipe_edge - key_edges[0];
        if (pipe_edge - key_edges[0] > latency_max)
          latency_max = pipe_edge - key_edges[0];
        void'(key_edges.pop_front());
      end
      while (key_edges.size() > 0 && key_edges[0] < pipe_edge - 2 * LATENCY)
        void'(key_edges.pop_front());
    end
    if (pipe_edge > 2) begin
      hdr_checks++;
      for (int d = 1; d < 5; d++)
        if (hdr_out === hdr_sampled[(pipe_edge + 1 - d) % 8])
          hdr_delay_votes[d]++;
      if (hdr_out !== hdr_sampled[(pipe_edge - 1) % 8])
        report("hdr_out differs from hdr_in sampled two edges earlier");
    end
  end

  // ring domain
  always @(posedge ring_clk) begin
    ring_edge++;
    if (model != null)
      model.ring_edge($realtime, ring_in_valid, ring_in_sop, ring_in_data);
    drive_ring();
  end

  always @(negedge ring_clk) begin
    string text;
    if (ring_checking && model != null) begin
      if ($isunknown({ring_out_valid, ring_out_sop, ring_out_data}))
        report("ring outputs unknown");
      if (!model.check_ring(ring_out_valid, ring_out_sop, ring_out_data, text))
        report(text);
    end
  end

  // waiting

  task automatic pipe_cycles(int count);
    repeat (count) @(posedge pipe_clk);
  endtask

  task automatic wait_ring_idle();
    while (ring_busy())
      @(posedge ring_clk);
  endtask

  // until every write sent so far has been taken or dropped in every hypothesis
  task automatic wait_quiet(int limit = 4000);
    int cycles = 0;
    wait_ring_idle();
    pipe_cycles(30);
    while (!model.quiet() && cycles < limit) begin
      @(posedge pipe_clk);
      cycles++;
    end
    if (!model.quiet())
      report($sformatf("writes not settled after %0d cycles (%0d pending, %0d hypotheses)",
                       limit, model.pending.size(), model.hypotheses()));
    pipe_cycles(16);
  endtask

  // the last message sent has left the queue, so its end time is known
  task automatic wait_write_started();
    while (ring_queue.size() > 0)
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // messages

  task automatic send(ring_message m);
    ring_queue.push_back(m);
  endtask

  task automatic write_row(int p, int s, int h, int v, row_t row);
    send(make_message(0, 0, match_address(p, s, h, v), row));
  endtask

  task automatic write_mask(int p, int h, row_t row);
    send(make_message(0, 1, mask_address(p, h), row));
  endtask

  task automatic write_action(int r, row_t row);
    send(make_message(0, 2, 16'(r), row));
  endtask

  task automatic write_bounds(int bank, int port, bit [15:0] layer0 [6], bit [15:0] layer1 [6]);
    row_t row = boundary_row(layer0, layer1);
    row[255:192] = {$urandom, $urandom};
    send(make_message(0, 3, 16'(bank * 2 + port), row));
  endtask

  task automatic commit(int bank);
    send(make_message(0, 4, 16'(bank), {8{$urandom}}));
  endtask

  task automatic clear_row(int v);
    send(make_message(0, 5, 16'(v), {8{$urandom}}));
  endtask

  function automatic row_t random_row(int percent);
    /*verilator no_inline_task*/
    row_t row = '0;
    for (int b = 0; b < 256; b++)
      row[b] = $urandom_range(99) < percent;
    return row;
  endfunction

  function automatic row_t random_data();
    /*verilator no_inline_task*/
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [5:0] code_of(int port, bit [15:0] bounds [6], int bank);
    /*verilator no_inline_task*/
    bit [5:0] code;
    for (int i = 0; i < 6; i++)
      code[i] = port >= bounds[i];
    return bank ? code ^ 6'b101010 : code;
  endfunction

  // rule sets

  // values of slices 0 to 3 that the current port lists can produce
  int code_values [4][$];

  function automatic void single_universe();
    for (int s = 0; s < 16; s++)
      slice_values[s] = {int'($urandom_range(63))};
    dst_ports = {int'($urandom_range(65535))};
    src_ports = {int'($urandom_range(65535))};
    for (int s = 0; s < 4; s++)
      code_values[s] = {63};
  endfunction

  function automatic void values_of(int s, ref int values [$]);
    values = s < 4 ? code_values[s] : slice_values[s];
  endfunction

  // every row a key of the universe reads in (p, h), dense or sparse by slice
  task automatic program_rows(int p, int h, int dense, int sparse, int sparse_slices [$]);
    int percent;
    int values [$];
    for (int s = 0; s < 16; s++) begin
      percent = dense;
      foreach (sparse_slices[i])
        if (sparse_slices[i] == s)
          percent = sparse;
      values_of(s, values);
      foreach (values[i])
        write_row(p, s, h, values[i], random_row(percent));
    end
  endtask

  // Eight rules in (p, h), told apart by the value of slice 4: a key whose
  // slice 4 holds selector[j] matches rule rule_of[j] only.
  int selector [8] = '{1, 6, 17, 33, 40, 47, 58, 63};
  int rule_of [8] = '{0, 5, 63, 64, 127, 128, 200, 255};
  row_t eight_mask = '0;

  function automatic row_t eight_row(int s, int v);
    row_t row = '1;
    if (s == 4) begin
      row = random_row(50) & ~eight_mask;
      foreach (selector[j])
        if (selector[j] == v)
          row[rule_of[j]] = 1'b1;
    end
    return row;
  endfunction

  task automatic program_eight(int p, int h);
    int values [$];
    slice_values[4] = {};
    foreach (selector[j])
      slice_values[4].push_back(selector[j]);
    eight_mask = '0;
    foreach (rule_of[j])
      eight_mask[rule_of[j]] = 1'b1;
    for (int s = 0; s < 16; s++) begin
      values_of(s, values);
      foreach (values[i])
        write_row(p, s, h, values[i], eight_row(s, values[i]));
    end
    foreach (rule_of[j])
      write_action(256 * h + rule_of[j], random_data());
    write_mask(p, h, eight_mask);
  endtask

  // the rows and actions of the eight rules that a clear of row v zeroed
  task automatic restore_eight(int p, int h, int v);
    int values [$];
    for (int s = 0; s < 16 && v < 64; s++) begin
      values_of(s, values);
      foreach (values[i])
        if (values[i] == v)
          write_row(p, s, h, v, eight_row(s, v));
    end
    foreach (rule_of[j])
      if (rule_of[j] == v)
        write_action(256 * h + v, random_data());
  endtask

  // start-up: both resets held together, released apart

  task automatic start_up();
    #(40.0 + $urandom_range(4000) / 1000.0);
    pipe_checking = 1'b1;
    ring_checking = 1'b1;
    avoid_edges();
    set_pipe_reset(1'b1);
    #($urandom_range(8000) / 1000.0);
    avoid_edges();
    set_ring_reset(1'b1);
    pipe_cycles(8);
  endtask

  // tests

  task automatic test_workload();
    start_up();

    // clear the memories under traffic
    key_source = SOURCE_RANDOM;
    set_keys(KEYS_PERIODIC, 128);
    for (int v = 0; v < 256; v++)
      clear_row(v);
    wait_ring_idle();

    // rules in every partition
    single_universe();
    slice_values[4] = {3, 9, 27, 45};
    slice_values[9] = {0, 21, 42};
    dst_ports = {80, 443, 8080, 53};
    src_ports = {1024, 50000};
    for (int p = 0; p < 4; p++)
      program_rows(p, p % 2, 95, 40, {4, 9});
    for (int r = 0; r < 8; r++)
      write_action(r * 37 % 256 + 256 * (r % 2), random_data());
    for (int p = 0; p < 4; p++) begin
      row_t mask = '0;
      for (int r = 0; r < 8; r++)
        if (r % 2 == p % 2)
          mask[r * 37 % 256] = 1'b1;
      write_mask(p, p % 2, mask);
    end
    wait_ring_idle();

    // measured window, keys from the rules and from the whole key space
    key_source = SOURCE_MIXED;
    window_low = pipe_edge + 1;
    window_high = window_low + 128 * 96;
    for (int round = 0; round < 12; round++) begin
      for (int r = 0; r < 8; r++)
        if ((r + round) % 3 == 0)
          write_action(r * 37 % 256 + 256 * (r % 2), random_data());
      for (int p = 0; p < 4; p++)
        write_row(p, 4, p % 2, slice_values[4][round % 4], random_row(40));
      wait_ring_idle();
    end
    while (pipe_edge < window_high)
      @(posedge pipe_clk);
    $display("FIGURE lookups_per_mcycle %0d", longint'(window_results) * 1000000 / (window_high - window_low));
    wait_quiet();
  endtask

  task automatic test_lookup();
    bit [15:0] dst_layer0 [6] = '{100, 200, 300, 400, 500, 600};
    bit [15:0] zero [6] = '{0, 0, 0, 0, 0, 0};
    row_t mask;
    start_up();
    key_source = SOURCE_RANDOM;
    set_keys(KEYS_RANDOM, 128, 40);

    // ranges on the destination port, the rest single values
    single_universe();
    dst_ports = {50, 99, 100, 150, 350, 599, 600, 65535};
    src_ports = {int'($urandom_range(65535))};
    code_values[0] = {};
    for (int c = 0; c < 64; c++)
      foreach (dst_ports[i])
        if (code_of(dst_ports[i], dst_layer0, 0) == c && (code_values[0].size() == 0 || code_values[0][$] != c))
          code_values[0].push_back(c);
    slice_values[4] = {6, 17, 1};
    slice_values[5] = {0, 20};
    write_bounds(0, 0, dst_layer0, zero);
    for (int p = 0; p < 4; p++)
      for (int h = 0; h < 2; h++)
        program_rows(p, h, 97, 60, {0, 4, 5});
    for (int r = 0; r < 8; r++) begin
      write_action(rule_of[r], random_data());
      write_action(256 + rule_of[r], random_data());
    end
    wait_quiet();

    // random masks over those rules, several rounds
    key_source = SOURCE_UNIVERSE;
    for (int round = 0; round < 4; round++) begin
      set_keys(KEYS_PERIODIC, 128);
      for (int p = 0; p < 4; p++)
        for (int h = 0; h < 2; h++) begin
          mask = '0;
          foreach (rule_of[r])
            mask[rule_of[r]] = $urandom_range(99) < 30 + 20 * round;
          if (round == 0 && p == 0)
            mask = '0;
          write_mask(p, h, mask);
        end
      wait_quiet();
      set_keys(KEYS_ALL);
      pipe_cycles(300);
      set_keys(KEYS_RANDOM, 128, 60);
      pipe_cycles(300);
    end
  endtask

  task automatic test_clear();
    int key_rows [16];
    start_up();
    key_source = SOURCE_RANDOM;
    set_keys(KEYS_RANDOM, 128, 50);
    for (int v = 0; v < 256; v++)
      clear_row(v);
    wait_quiet();

    // rules whose actions were never written, and one that was
    single_universe();
    for (int s = 0; s < 16; s++)
      key_rows[s] = slice_values[s][0];
    for (int s = 0; s < 16; s++) begin
      row_t row = '0;
      row[100] = 1'b1;
      write_row(1, s, 0, s < 4 ? 63 : key_rows[s], row);
      row = '0;
      row[300 - 256] = 1'b1;
      write_row(2, s, 1, s < 4 ? 63 : key_rows[s], row);
    end
    write_mask(2, 1, row_t'(1) << (300 - 256));
    wait_quiet();
    key_source = SOURCE_UNIVERSE;
    set_keys(KEYS_PERIODIC, 16);
    pipe_cycles(200);
    write_mask(1, 0, row_t'(1) << 100);
    wait_quiet();
    pipe_cycles(200);
    write_action(100, random_data());
    wait_quiet();
    pipe_cycles(200);

    // a clear of a row above 63 changes actions only, one below 63 the match rows too
    set_keys(KEYS_PERIODIC, 64);
    clear_row(100);
    wait_quiet();
    pipe_cycles(200);
    clear_row(key_rows[7]);
    wait_quiet();
    pipe_cycles(200);
  endtask

  task automatic test_ring();
    ring_message m;
    ring_message cut;
    start_up();
    single_universe();
    key_source = SOURCE_UNIVERSE;
    set_keys(KEYS_PERIODIC, 16);
    program_eight(0, 0);
    wait_quiet();

    // hop counts 1 to 15 pass with the count decremented, 0 is taken
    for (int hops = 1; hops < 16; hops++) begin
      send(make_message(hops, $urandom_range(7), 16'(rule_of[hops % 8]), random_data()));
      if (hops % 4 == 0)
        write_action(rule_of[hops % 8], random_data());
    end
    wait_quiet();
    pipe_cycles(100);

    // a taken message cut by a header, then a forwarded one after a cut
    m = make_message(0, 2, 16'(rule_of[1]), random_data());
    cut = new;
    for (int k = 0; k < 10; k++) begin
      cut.flits.push_back(m.flits[k]);
      cut.sop.push_back(k == 0);
      cut.idle.push_back(k == 5 ? 2 : 0);
    end
    cut.write_here = 1'b0;
    send(cut);
    send(make_message(3, 2, 16'(rule_of[1]), random_data()));
    send(cut);
    write_action(rule_of[2], random_data());
    wait_quiet();
    pipe_cycles(100);

    // headless flits and idle cycles inside a message
    m = make_message(0, 2, 16'(rule_of[3]), random_data());
    m.sop[0] = 1'b0;
    m.write_here = 1'b0;
    send(m);
    m = make_message(0, 2, 16'(rule_of[3]), random_data());
    for (int k = 1; k < 18; k += 3)
      m.idle[k] = 1 + k % 3;
    send(m);
    wait_quiet();
    pipe_cycles(100);

    // flits after the eighteenth are dropped
    m = make_message(0, 2, 16'(rule_of[4]), random_data());
    for (int k = 0; k < 4; k++) begin
      m.flits.push_back(16'($urandom));
      m.sop.push_back(1'b0);
      m.idle.push_back(0);
    end
    send(m);
    send(make_message(1, 0, 16'($urandom), random_data()));
    wait_quiet();

    // targets 6 and 7 are taken and dropped
    m = make_message(0, 6, 16'(rule_of[5]), random_data());
    send(m);
    m = make_message(0, 7, 16'(rule_of[5]), random_data());
    send(m);
    wait_quiet();
    pipe_cycles(100);

    // five writes with no empty slot: the fifth finds two held on the ring side
    set_keys(KEYS_ALL);
    for (int j = 0; j < 5; j++)
      write_action(rule_of[j], random_data());
    wait_ring_idle();
    pipe_cycles(40);
    for (int round = 0; round < 8; round++) begin
      set_keys(KEYS_NONE);
      pipe_cycles(2);
      set_keys(KEYS_ALL);
      pipe_cycles(40);
    end
    set_keys(KEYS_PERIODIC, 16);
    wait_quiet();
    pipe_cycles(200);
    if (model.writes_discarded + model.writes_dropped == 0)
      report("the fifth queued write found room, so the overflow case was not reached");
  endtask

  // ports from lo to hi - 1 give the code of bank and bounds
  function automatic void interval_of(int code, bit [15:0] bounds [6], int bank, output int lo, output int hi);
    /*verilator no_inline_task*/
    int ones = 0;
    code = bank ? code ^ 6'b101010 : code;
    for (int i = 0; i < 6; i++)
      ones += code[i];
    lo = ones == 0 ? 0 : bounds[ones - 1];
    hi = ones == 6 ? 65536 : bounds[ones];
  endfunction

  // a rule holds a code when it covers every port of the code's interval
  function automatic row_t range_row(int code, bit [15:0] bounds [6], int bank,
                                     int rules [5], int from [5], int upto [5], bit new_rules);
    /*verilator no_inline_task*/
    row_t row = '0;
    int lo;
    int hi;
    interval_of(code, bounds, bank, lo, hi);
    foreach (rules[i])
      row[rules[i]] = lo < hi && from[i] <= lo && hi - 1 <= upto[i];
    // the port-53 rule exists with the new boundaries only
    if (!new_rules)
      row[rules[3]] = 1'b0;
    return row;
  endfunction

  task automatic test_rebuild();
    bit [15:0] old_bounds [6] = '{22, 80, 443, 1024, 8080, 49152};
    bit [15:0] new_bounds [6] = '{22, 53, 80, 443, 1024, 49152};
    bit [15:0] zero [6] = '{0, 0, 0, 0, 0, 0};
    int rules [5] = '{3, 5, 7, 1, 20};
    int from [5] = '{80, 22, 443, 53, 0};
    int upto [5] = '{442, 79, 1023, 79, 65535};
    row_t mask = '0;
    start_up();
    single_universe();
    dst_ports = {0, 21, 22, 52, 53, 79, 80, 442, 443, 1023, 1024, 8079, 8080, 49151, 49152, 65535};
    key_source = SOURCE_UNIVERSE;
    set_keys(KEYS_PERIODIC, 128);

    // bank 0 with the old boundaries
    foreach (rules[i])
      mask[rules[i]] = 1'b1;
    write_bounds(0, 0, old_bounds, zero);
    foreach (rules[i])
      write_action(rules[i], random_data());
    for (int c = 0; c < 7; c++)
      write_row(0, 0, 0, (1 << c) - 1, range_row((1 << c) - 1, old_bounds, 0, rules, from, upto, 1'b0));
    for (int s = 1; s < 4; s++)
      write_row(0, s, 0, 63, '1);
    for (int s = 4; s < 16; s++)
      write_row(0, s, 0, slice_values[s][0], '1);
    write_mask(0, 0, mask);
    wait_quiet();
    pipe_cycles(600);

    // bank 1 written ahead under full traffic, then the commit
    write_bounds(1, 0, new_bounds, zero);
    write_bounds(1, 1, zero, zero);
    for (int c = 0; c < 7; c++)
      write_row(0, 0, 0, ((1 << c) - 1) ^ 6'b101010,
                range_row(((1 << c) - 1) ^ 6'b101010, new_bounds, 1, rules, from, upto, 1'b1));
    for (int s = 1; s < 4; s++)
      write_row(0, s, 0, 21, '1);
    commit(1);
    wait_quiet();
    pipe_cycles(600);

    // the commit and the rows sent again change nothing
    commit(1);
    write_bounds(1, 0, new_bounds, zero);
    commit(1);
    wait_quiet();
    pipe_cycles(300);

    // a boundary row written to the active bank acts from its slot
    write_bounds(1, 0, old_bounds, zero);
    wait_quiet();
    pipe_cycles(300);
    write_bounds(1, 0, new_bounds, zero);
    wait_quiet();

    // back to bank 0 with the new boundaries, the commit met by a ring reset and resent
    write_bounds(0, 0, new_bounds, zero);
    for (int c = 0; c < 7; c++)
      write_row(0, 0, 0, (1 << c) - 1, range_row((1 << c) - 1, new_bounds, 0, rules, from, upto, 1'b1));
    wait_quiet();
    for (int round = 0; round < 4; round++) begin
      commit(round % 2 ? 1 : 0);
      wait_write_started();
      wait_until(last_write_done_ns - 6.0 + $urandom_range(24000) / 1000.0);
      ring_reset_pulse(32.0);
      pipe_cycles(200);
      commit(round % 2 ? 1 : 0);
      write_bounds(round % 2, 0, new_bounds, zero);
      commit(round % 2 ? 1 : 0);
      wait_quiet();
      pipe_cycles(300);
    end
  endtask

  task automatic test_write_rate();
    int writes = 0;
    int j;
    start_up();
    single_universe();
    key_source = SOURCE_UNIVERSE;
    set_keys(KEYS_PERIODIC, 16);
    program_eight(0, 0);
    wait_quiet();
    set_keys(KEYS_ALTERNATING);

    // round robin over the eight actions, with some rows written twice in a row
    while (writes < 520) begin
      j = $urandom_range(7);
      write_action(256 * 0 + rule_of[j], random_data());
      writes++;
      if (writes % 17 == 0) begin
        write_action(rule_of[j], random_data());
        writes++;
      end
      while (ring_queue.size() > 2)
        @(posedge ring_clk);
    end
    wait_ring_idle();
    wait_quiet(2000);
    if (model.writes_taken < 500)
      report($sformatf("only %0d writes taken", model.writes_taken));
    if (model.writes_dropped != 0)
      report($sformatf("%0d writes dropped under the sender's rate", model.writes_dropped));
  endtask

  task automatic restore_after_pipe_reset(int bank, bit [15:0] layer0 [6], bit [15:0] zero [6]);
    write_mask(0, 0, eight_mask);
    if (bank == 1) begin
      write_bounds(1, 0, layer0, zero);
      commit(1);
    end
  endtask

  task automatic test_pipe_reset();
    start_up();
    pipe_reset_rounds();
    writes_after_release();
  endtask

  // A 32 ns pipe reset whose rise comes after_ns before the last flit of m
  // is sampled. Returns that offset as placed.
  task automatic reset_before_write(ring_message m, real after_ns, output real offset_ns);
    real rise_ns;
    send(m);
    wait_write_started();
    wait_until(last_write_done_ns - after_ns - 32.0);
    pipe_reset_pulse(32.0);
    rise_ns = $realtime;
    offset_ns = last_write_done_ns - rise_ns;
  endtask

  // The ring side leaves reset after the pipe domain, so a write completing
  // within 3 ring_clk and 4 pipe_clk cycles of the rise may be discarded and
  // a later one must be applied. The early write is an action of one rule,
  // seen once the late write (the mask) is back.
  task automatic writes_after_release();
    int rule;
    row_t early_action;
    real early_ns;
    real late_ns;
    int results;
    int misses;
    int rule_hits;
    int new_action;
    rule = rule_of[$urandom_range(7)];
    early_action = random_data();
    set_keys(KEYS_PERIODIC, 128);
    pipe_cycles(50);

    // early write, mask cleared by its reset
    reset_before_write(make_message(0, 2, 16'(rule), early_action), 3.5, early_ns);
    pipe_cycles(200);

    // late write restores the mask
    reset_before_write(make_message(0, 1, mask_address(0, 0), eight_mask), 20.0, late_ns);
    pipe_cycles(300);

    // every key of the universe hits once the mask is back
    results = 0;
    misses = 0;
    rule_hits = 0;
    new_action = 0;
    for (int cycle = 0; cycle < 2000 && (cycle < 512 || rule_hits == 0); cycle++) begin
      @(negedge pipe_clk);
      if (res_valid !== 1'b1)
        continue;
      results++;
      if (res_hit !== 1'b1)
        misses++;
      else if (res_index == 11'(rule)) begin
        rule_hits++;
        if (res_action === early_action[63:0])
          new_action++;
      end
    end
    if (results == 0 || misses != 0)
      report($sformatf("mask write sampled %0.2f ns after the pipe reset rose not applied: %0d of %0d results missed",
                       late_ns, misses, results));
    if (rule_hits == 0)
      report($sformatf("no result of rule %0d after the mask write", rule));
    else if (new_action != 0 && new_action != rule_hits)
      report($sformatf("rule %0d gave its new action in %0d of %0d hits", rule, new_action, rule_hits));
    else
      $display("action write sampled %0.2f ns after the pipe reset rose was %s; mask write at %0.2f ns applied",
               early_ns, new_action != 0 ? "applied" : "discarded", late_ns);
    wait_quiet();
  endtask

  task automatic pipe_reset_rounds();
    bit [15:0] layer0 [6] = '{500, 600, 700, 800, 900, 1500};
    bit [15:0] zero [6] = '{0, 0, 0, 0, 0, 0};
    real length;
    single_universe();
    dst_ports = {1000};
    src_ports = {2000};
    code_values[0] = {63, code_of(1000, layer0, 1)};
    code_values[1] = {63, 21};
    code_values[2] = {63, 21};
    code_values[3] = {63, 21};
    key_source = SOURCE_UNIVERSE;
    set_keys(KEYS_PERIODIC, 16);
    program_eight(0, 0);
    write_bounds(1, 0, layer0, zero);
    commit(1);
    wait_quiet();
    pipe_cycles(100);

    for (int round = 0; round < 10; round++) begin
      // traffic with writes in flight, then the reset
      set_keys(round % 3 == 2 ? KEYS_ALL : KEYS_PERIODIC, 8);
      write_action(rule_of[round % 8], random_data());
      send(make_message(2, 0, 16'($urandom), random_data()));
      write_action(rule_of[(round + 3) % 8], random_data());
      wait_write_started();
      length = round % 3 == 0 ? 32.0 : 32.0 + $urandom_range(60000) / 1000.0;
      // odd rounds: the write completes while the pipe domain is in reset,
      // which starts at the third edge after the fall
      if (round % 2) begin
        wait_until(last_write_done_ns - 3.5 * pipe_period_ns - length * $urandom_range(90) / 100.0);
        if ($realtime + length < last_write_done_ns + 8.0)
          length = last_write_done_ns + 8.0 - $realtime;
      end else
        wait_until(last_write_done_ns - 40.0 + $urandom_range(80000) / 1000.0);
      pipe_reset_pulse(length);
      set_keys(KEYS_ALL);
      pipe_cycles(60);

      // memories kept, masks and bank cleared: resend
      set_keys(KEYS_PERIODIC, 8);
      write_mask(0, 0, eight_mask);
      if (round % 2) begin
        write_bounds(1, 0, layer0, zero);
        commit(1);
      end
      wait_quiet();
      pipe_cycles(50);
      write_action(rule_of[round % 8], random_data());
      write_action(rule_of[(round + 3) % 8], random_data());
      wait_quiet();
    end
  endtask

  // Test mode with scan_en low, entered with keys in flight. Results keep
  // their timing but not their content, forwarding is unchanged, and each
  // reset acts from the first edge at which its port is low. After test mode
  // a pipe reset clears the lost masks and boundaries, and the memories have
  // kept their rows and actions. The pipe reset rounds follow from another
  // random stream, in place of a second seed of the pipe reset run.
  task automatic test_test_mode();
    real length;
    start_up();
    single_universe();
    key_source = SOURCE_UNIVERSE;
    set_keys(KEYS_PERIODIC, 16);
    program_eight(0, 0);
    wait_quiet();
    pipe_cycles(100);

    set_keys(KEYS_RANDOM, 128, 70);
    pipe_cycles(20);
    avoid_edges();
    set_test_mode(1'b1);
    for (int round = 0; round < 9; round++) begin
      // forwarded messages, and one taken for a target that drops it
      for (int i = 0; i < 3; i++)
        send(make_message(1 + $urandom_range(14), $urandom_range(7), 16'($urandom), random_data()));
      send(make_message(0, 6 + $urandom_range(1), 16'($urandom), random_data()));
`ifdef TCAM_B1
      // B1 takes target 6 as a write, and a write taken in test mode may
      // change any table: the taken message is target 7 here
      ring_queue[$].flits[0][11:9] = 3'd7;
      ring_queue[$].write_here = 1'b0;
`endif
      #(20.0 + $urandom_range(100000) / 1000.0);
      length = round % 2 ? 32.0 : 32.0 + $urandom_range(40000) / 1000.0;
      case (round % 3)
        0: pipe_reset_pulse(length);
        1: ring_reset_pulse(length);
        default: both_reset_pulse(length);
      endcase
      pipe_cycles(5 + $urandom_range(30));
    end
    wait_ring_idle();
    repeat (4) @(posedge ring_clk);

    // the gates close with no key in flight, then a pipe reset
    set_keys(KEYS_NONE);
    pipe_cycles(LATENCY + 4);
    avoid_edges();
    set_test_mode(1'b0);
    pipe_reset_pulse(32.0);
    pipe_cycles(8);

    // the mask alone is sent again
    set_keys(KEYS_PERIODIC, 16);
    pipe_cycles(50);
    write_mask(0, 0, eight_mask);
    wait_quiet();
    pipe_cycles(200);

    // a pipe reset clears the mask before the rounds take a new universe
    set_keys(KEYS_NONE);
    pipe_reset_pulse(32.0);
    pipe_cycles(8);
    pipe_reset_rounds();
  endtask

  // Streams forwarded, target and forwarded messages back to back, and
  // places the ring reset so that flit position of the target message is
  // sampled at the first edge after the reset or at the first edge in it.
  task automatic stream_with_ring_reset(int position, bit forward_target, real length, bit release_mode);
    ring_message stream [$];
    int start;
    int target_edge;
    real rise_ns;
    real fall_ns;
    wait_ring_idle();
    while ($realtime < last_write_done_ns + write_spacing_ns)
      @(posedge ring_clk);
    @(posedge ring_clk);
    start = ring_edge + 2;
    stream.push_back(make_message(2, $urandom_range(7), 16'($urandom), random_data()));
    stream.push_back(forward_target ? make_message(1 + $urandom_range(14), $urandom_range(7), 16'($urandom), random_data())
                                    : make_message(0, 2, 16'(rule_of[position % 8]), random_data()));
    stream.push_back(make_message(3, $urandom_range(7), 16'($urandom), random_data()));
    foreach (stream[i]) begin
      stream[i].write_here = 1'b0;
      stream[i].start_edge = start;
      send(stream[i]);
    end
    // driven from edge start, flit f of the stream is sampled at edge start + 1 + f
    target_edge = start + 1 + 18 + position;
    if (release_mode) begin
      rise_ns = ring_edge_time(target_edge - 3) + RING_PERIOD_NS / 2.0;
      fall_ns = rise_ns - length;
    end else begin
      fall_ns = ring_edge_time(target_edge - 2) - RING_PERIOD_NS / 2.0;
      rise_ns = fall_ns + length;
    end
    wait_until(fall_ns);
    avoid_edges();
    set_ring_reset(1'b0);
    wait_until(rise_ns);
    avoid_edges();
    set_ring_reset(1'b1);
    wait_ring_idle();
    last_write_done_ns = $realtime;
  endtask

  task automatic test_ring_reset();
    start_up();
    single_universe();
    key_source = SOURCE_UNIVERSE;
    set_keys(KEYS_PERIODIC, 16);
    program_eight(0, 0);
    wait_quiet();

    // alone in mid traffic
    for (int round = 0; round < 4; round++) begin
      write_action(rule_of[round], random_data());
      send(make_message(4, 0, 16'($urandom), random_data()));
      write_action(rule_of[round + 4], random_data());
      #(100.0 + $urandom_range(150000) / 1000.0);
      ring_reset_pulse(round % 2 ? 32.0 : 32.0 + $urandom_range(40000) / 1000.0);
      wait_quiet();
      write_action(rule_of[round], random_data());
      write_action(rule_of[round + 4], random_data());
      wait_quiet();
    end

    // writes that have crossed take their slots after a ring reset
    for (int round = 0; round < 3; round++) begin
      set_keys(KEYS_ALL);
      write_action(rule_of[round], random_data());
      if (round > 0)
        write_action(rule_of[round + 3], random_data());
      wait_write_started();
      wait_until(last_write_done_ns + model.bound_ns + 2.0 * RING_PERIOD_NS);
      ring_reset_pulse(32.0 + 8.0 * round);
      pipe_cycles(20);
      set_keys(KEYS_PERIODIC, 16);
      wait_quiet();
    end

    // released and asserted at every flit position of taken and forwarded messages
    for (int position = 0; position < 18; position++)
      for (int variant = 0; variant < 4; variant++) begin
        stream_with_ring_reset(position, variant[0], variant[1] ? 32.0 : 32.0 + 4.0 * $urandom_range(6), variant[1]);
        if (position % 6 == 5)
          wait_quiet();
      end
    wait_quiet();
    for (int j = 0; j < 8; j++)
      write_action(rule_of[j], random_data());
    wait_quiet();
  endtask

  // random flits, keys and resets before the first reset that the model sees
  task automatic random_start();
    ring_message m;
    key_source = SOURCE_RANDOM;
    set_keys(KEYS_RANDOM, 128, 70);
    for (int i = 0; i < 12; i++) begin
      m = make_message($urandom_range(2), $urandom_range(7), 16'($urandom), random_data());
      for (int k = 0; k < m.flits.size(); k++) begin
        m.sop[k] = $urandom_range(15) == 0;
        m.idle[k] = $urandom_range(3) == 0;
      end
      m.write_here = 1'b0;
      send(m);
    end
    #(30.0 + $urandom_range(30000) / 1000.0);
    pipe_rst_n = 1'b1;
    #($urandom_range(20000) / 1000.0);
    ring_rst_n = 1'b1;
    #(100.0 + $urandom_range(200000) / 1000.0);
    if ($urandom_range(1))
      pipe_rst_n = 1'b0;
    #($urandom_range(40000) / 1000.0);
    ring_rst_n = 1'b0;
    pipe_rst_n = 1'b0;
    ring_queue.delete();
  endtask

  task automatic test_reset_crossing();
    real offset;
    int steps;
    int write_kind;
    random_start();

    // the model starts inside a minimum reset of both domains
    model = new(pipe_period_ns);
    fork
      begin
        pipe_cycles(4);
        pipe_checking = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        ring_checking = 1'b1;
      end
    join_none
    #(32.0);
    avoid_edges();
    set_pipe_reset(1'b1);
    set_ring_reset(1'b1);
    pipe_cycles(8);

    // half the keys read row 0 of slice 5, which a clear of row 0 zeros
    // together with the action of rule 0
    single_universe();
    slice_values[5] = {0, 9};
    key_source = SOURCE_UNIVERSE;
    set_keys(KEYS_PERIODIC, 8);
    program_eight(0, 0);
    wait_quiet();

    // step the reset across one write's crossing and its way down the
    // pipeline, one pipe cycle at a time
    steps = int'((model.bound_ns + 2.0 * RING_PERIOD_NS) / pipe_period_ns) + LATENCY + 2;
    for (int step = 0; step < steps; step++)
      for (int kind = 0; kind < 3; kind++) begin
        offset = -RING_PERIOD_NS + step * pipe_period_ns + $urandom_range(300) / 1000.0;
        // action, mask and clear writes in turn, so that a replayed or partial write would show
        write_kind = (step + kind) % 3;
        case (write_kind)
          0: write_action(rule_of[step % 8], random_data());
          1: write_mask(0, 0, eight_mask & ~(row_t'(1) << rule_of[step % 8]));
          default: clear_row(0);
        endcase
        wait_write_started();
        wait_until(last_write_done_ns + offset);
        case (kind)
          0: pipe_reset_pulse(32.0);
          1: ring_reset_pulse(32.0);
          default: both_reset_pulse(32.0);
        endcase
        pipe_cycles(12);

        // resend, the mask first so that the outcome shows
        if (kind != 1 || write_kind == 1)
          write_mask(0, 0, eight_mask);
        if (write_kind == 2) begin
          clear_row(0);
          restore_eight(0, 0, 0);
        end
        write_action(rule_of[step % 8], random_data());
        wait_quiet();
      end
  endtask

  // every memory, every rule index and the range codes

  // per slice, the 64 row values in a random order
  int value_pool [16][64];

  function automatic void shuffle_values();
    int order [$];
    for (int s = 0; s < 16; s++) begin
      order = {};
      for (int v = 0; v < 64; v++)
        order.push_back(v);
      order.shuffle();
      foreach (order[i])
        value_pool[s][i] = order[i];
    end
  endfunction

  function automatic bit [103:0] slices_key(int values [16], bit [15:0] dst, bit [15:0] src);
    /*verilator no_inline_task*/
    bit [103:0] key = '0;
    for (int s = 4; s < 16; s++)
      key[6 * s + 8 +: 6] = 6'(values[s]);
    key[31:16] = src;
    key[15:0] = dst;
    return key;
  endfunction

  // Half k = 2p + h of partition p decodes the rule from slices 4 to 15.
  // Slice 4 + j selects bit j, and slice 12 + j selects it again for j below
  // 4. Each has an all-ones row, a row of the rules with the bit set and one
  // of the rules with the bit clear, so the key of rule r matches r and its
  // supersets in that half only, or r alone. Memories
  // power up with any content, so every memory holds a row whose zeros alone
  // decide some results.
  function automatic row_t bit_row(int j);
    /*verilator no_inline_task*/
    row_t row = '0;
    for (int r = 0; r < 256; r++)
      row[r] = r[j];
    return row;
  endfunction

  // Port slices read code 63 in region 0 and code 0 elsewhere, from bank 0
  // boundaries at two levels with layer 0 above layer 1. The code 0 row lacks
  // one rule, which region 1 keys drop by layer 0 alone and region 2 keys by
  // both layers.
  bit [15:0] level_bounds [2][2][6];
  int excluded [8][4];

  function automatic void level_boundaries();
    int high;
    int low;
    for (int port = 0; port < 2; port++) begin
      low = $urandom_range(1000, 30000);
      high = low + $urandom_range(1000, 30000);
      for (int i = 0; i < 6; i++) begin
        level_bounds[port][0][i] = 16'(high + i);
        level_bounds[port][1][i] = 16'(low + i);
      end
    end
  endfunction

  function automatic bit [15:0] region_port(int port, int region);
    case (region)
      0: return 16'($urandom_range(level_bounds[port][0][5], 65535));
      1: return 16'($urandom_range(level_bounds[port][1][5], level_bounds[port][0][0] - 1));
      default: return 16'($urandom_range(0, level_bounds[port][1][0] - 1));
    endcase
  endfunction

  // With alone set, each clear bit of r reads the row of the rules with that
  // bit clear, so that the key matches rule r and no other.
  function automatic bit [103:0] rule_key(int k, int r, int dst_region, int src_region, bit alone = 1'b0);
    int values [16];
    int twin;
    int index;
    for (int s = 4; s < 16; s++)
      values[s] = value_pool[s][2 * k];
    for (int j = 0; j < 8; j++)
      if (r[j] || alone) begin
        // bits 0 to 3: the first slice, the second or both
        twin = j < 4 ? $urandom_range(2) : 0;
        index = r[j] ? 2 * k + 1 : 17 + k;
        if (twin != 1)
          values[4 + j] = value_pool[4 + j][index];
        if (twin != 0)
          values[12 + j] = value_pool[12 + j][index];
      end
    return slices_key(values, region_port(0, dst_region), region_port(1, src_region));
  endfunction

  // the range key reads rows that only half 0 of partition 0 has
  function automatic bit [103:0] range_key(bit [15:0] dst, bit [15:0] src);
    int values [16];
    for (int s = 4; s < 16; s++)
      values[s] = value_pool[s][16];
    return slices_key(values, dst, src);
  endfunction

  function automatic void ascending_bounds(output bit [15:0] bounds [6]);
    /*verilator no_inline_task*/
    int values [$];
    for (int i = 0; i < 6; i++)
      values.push_back($urandom_range(65535));
    values.sort();
    foreach (bounds[i])
      bounds[i] = 16'(values[i]);
  endfunction

  // a random port, or one close to a boundary of either layer at a random scale
  function automatic bit [15:0] range_port(bit [15:0] layer0 [6], bit [15:0] layer1 [6]);
    /*verilator no_inline_task*/
    int base;
    int offset;
    int port;
    if ($urandom_range(2) == 0)
      return 16'($urandom);
    base = $urandom_range(1) ? layer1[$urandom_range(5)] : layer0[$urandom_range(5)];
    offset = $urandom & ((1 << $urandom_range(16)) - 1);
    port = $urandom_range(1) ? base + offset : base - 1 - offset;
    if (port < 0)
      port = 0;
    if (port > 65535)
      port = 65535;
    return 16'(port);
  endfunction

  task automatic present_keys();
    key_source = SOURCE_LIST;
    while (key_list.size() > 0)
      @(posedge pipe_clk);
    pipe_cycles(LATENCY + 2);
  endtask

  task automatic test_tables();
    bit [15:0] dst_layer0 [6];
    bit [15:0] dst_layer1 [6];
    bit [15:0] src_layer0 [6];
    bit [15:0] src_layer1 [6];
    int rules [$];
    int bank;
    row_t row;
    bit [103:0] key;
    start_up();
    shuffle_values();

    // clear every row, so that every action and match row is known
    key_source = SOURCE_RANDOM;
    set_keys(KEYS_RANDOM, 128, 50);
    for (int v = 0; v < 256; v++)
      clear_row(v);

    // two rows in every memory, each deciding some lookups
    level_boundaries();
    write_bounds(0, 0, level_bounds[0][0], level_bounds[0][1]);
    write_bounds(0, 1, level_bounds[1][0], level_bounds[1][1]);
    for (int k = 0; k < 8; k++) begin
      for (int s = 4; s < 16; s++) begin
        write_row(k / 2, s, k % 2, value_pool[s][2 * k], '1);
        write_row(k / 2, s, k % 2, value_pool[s][2 * k + 1], bit_row(s < 12 ? s - 4 : s - 12));
        write_row(k / 2, s, k % 2, value_pool[s][17 + k], ~bit_row(s < 12 ? s - 4 : s - 12));
      end
      for (int s = 0; s < 4; s++) begin
        excluded[k][s] = $urandom_range(255);
        if (s % 2 && excluded[k][s] == excluded[k][s - 1])
          excluded[k][s] = excluded[k][s] ^ 1;
        row = '1;
        row[excluded[k][s]] = 1'b0;
        write_row(k / 2, s, k % 2, 63, '1);
        write_row(k / 2, s, k % 2, 0, row);
      end
      write_mask(k / 2, k % 2, '1);
    end
    for (int i = 0; i < 12; i++)
      write_action(256 * (i % 2) + $urandom_range(255), random_data());
    wait_quiet();

    // every rule wins once, then each excluded rule with one port slice dropping it
    for (int k = 0; k < 8; k++)
      for (int r = 0; r < 256; r++)
        rules.push_back(256 * k + r);
    rules.shuffle();
    foreach (rules[i])
      key_list.push_back(rule_key(rules[i] / 256, rules[i] % 256, $urandom_range(2), $urandom_range(2)));
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 4; i++) begin
        key_list.push_back(rule_key(k, excluded[k][0], 1, 0));
        key_list.push_back(rule_key(k, excluded[k][1], 2, 0));
        key_list.push_back(rule_key(k, excluded[k][2], 0, 1));
        key_list.push_back(rule_key(k, excluded[k][3], 0, 2));
      end
    set_keys(KEYS_PERIODIC, 16);
    present_keys();

    // Every rule alone, for each node of the priority encoder. Then keys one
    // address bit away from a written row, which read a row that differs from
    // it in that bit alone, so that a memory that aliases them is seen.
    foreach (rules[i])
      key_list.push_back(rule_key(rules[i] / 256, rules[i] % 256, $urandom_range(2), $urandom_range(2), 1'b1));
    for (int k = 0; k < 8; k++)
      for (int s = 4; s < 16; s++)
        for (int b = 0; b < 6; b++) begin
          key = rule_key(k, $urandom_range(255), 0, 0, $urandom_range(1));
          key[6 * s + 8 + b] = !key[6 * s + 8 + b];
          key_list.push_back(key);
        end
    present_keys();

    // random port rows for every code of both banks, read by the range key
    key_source = SOURCE_RANDOM;
    for (int s = 4; s < 16; s++)
      write_row(0, s, 0, value_pool[s][16], '1);
    for (int s = 0; s < 4; s++)
      for (int b = 0; b < 2; b++)
        for (int ones = 0; ones < 7; ones++)
          write_row(0, s, 0, ((1 << ones) - 1) ^ (b ? 6'b101010 : 6'b0), random_row(50));

    // new boundaries for the inactive bank, then the commit
    for (int round = 0; round < 6; round++) begin
      ring_message m;
      bank = round % 2 ? 0 : 1;
      key_source = SOURCE_RANDOM;
      ascending_bounds(dst_layer0);
      ascending_bounds(dst_layer1);
      ascending_bounds(src_layer0);
      ascending_bounds(src_layer1);
      write_bounds(bank, 0, dst_layer0, dst_layer1);
      write_bounds(bank, 1, src_layer0, src_layer1);
      // an idle cycle before one flit of the commit
      m = make_message(0, 4, 16'(bank), random_data());
      m.idle[1 + $urandom_range(16)] = 1;
      send(m);
      wait_quiet();
      for (int i = 0; i < 600; i++)
        key_list.push_back(range_key(range_port(dst_layer0, dst_layer1), range_port(src_layer0, src_layer1)));
      present_keys();
    end

    // a pipe reset clears every mask, the boundaries and the bank
    key_source = SOURCE_RANDOM;
    pipe_reset_pulse(32.0 + $urandom_range(20000) / 1000.0);
    pipe_cycles(8);
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 16; i++)
        key_list.push_back(rule_key(k, $urandom_range(255), 0, 0));
    present_keys();
    write_mask(0, 0, '1);
    wait_quiet();
    for (int i = 0; i < 200; i++)
      key_list.push_back(range_key(16'($urandom), 16'($urandom)));
    present_keys();
    commit(1);
    wait_quiet();
    for (int i = 0; i < 200; i++)
      key_list.push_back(range_key(16'($urandom), 16'($urandom)));
    present_keys();
  endtask

  // Revision B1: partition enables (target 6)
  //
  // Each partition holds one rule for each of four key types, told apart by
  // the value of slice 4: a key of type j matches rule en_rule[j] of every
  // partition p >= j, so that the enables decide which partition gives the
  // result, or none. The same stimulus runs on A0, which takes and discards
  // target 6 as it does target 7: the model checks every result, and the
  // run's own checks expect all four partitions enabled there.
`ifdef TCAM_B1
  localparam bit REVISION_B1 = 1'b1;
`else
  localparam bit REVISION_B1 = 1'b0;
`endif
  int en_sel [4] = '{2, 19, 36, 53};
  int en_rule [4] = '{9, 77, 140, 251};
  // key types that partition p matches, by its rows and mask
  bit [3:0] en_types [4] = '{default: 4'b0};
  // enables after the last target-6 write applied in B1
  bit [3:0] en_now = 4'hf;
  int enable_checks = 0;

  function automatic row_t en_mask();
    row_t row = '0;
    foreach (en_rule[j])
      row[en_rule[j]] = 1'b1;
    return row;
  endfunction

  function automatic void all_types();
    slice_values[4] = {};
    foreach (en_sel[j])
      slice_values[4].push_back(en_sel[j]);
  endfunction

  // partition whose rule a key of type j gives with these enables, or -1
  function automatic int en_winner(bit [3:0] enables, int j);
    for (int p = 0; p < 4; p++)
      if (enables[p] && en_types[p][j])
        return p;
    return -1;
  endfunction

  function automatic ring_message enable_message_step(int target, bit [3:0] enables, bit [11:0] high);
    ring_message m = make_message(0, target, 16'(enables), random_data());
    m.flits[1] = {high, enables};
    m.write_here = 1'b1;
    return m;
  endfunction

  task automatic program_partition_step(int p);
    int values [$];
    for (int s = 0; s < 16; s++)
      if (s == 4) begin
        for (int j = 0; j < 4; j++)
          write_row(p, 4, 0, en_sel[j], j <= p ? row_t'(1) << en_rule[j] : '0);
      end else begin
        values_of(s, values);
        write_row(p, s, 0, values[0], '1);
      end
    write_mask(p, 0, en_mask());
  endtask

  task automatic restore_masks_step();
    for (int p = 0; p < 4; p++)
      write_mask(p, 0, en_mask());
  endtask

  // the run's own counts of the results in a window
  bit tally_on = 1'b0;
  int tally_results = 0;
  int tally_misses = 0;
  int tally_hits = 0;
  int tally_dirty = 0;
  logic [10:0] tally_index = '0;

  always @(negedge pipe_clk)
    if (tally_on && res_valid === 1'b1) begin
      tally_results++;
      if (res_hit !== 1'b1) begin
        tally_misses++;
        if (res_index !== '0 || res_action !== '0)
          tally_dirty++;
      end else if (res_index === tally_index)
        tally_hits++;
    end

  // Keys of each type in turn: each result must come from the partition
  // that the enables (B1) or all four partitions (A0) select, or be a miss.
  task automatic check_enables_step(bit [3:0] enables);
    bit [3:0] active;
    int part;
    active = REVISION_B1 ? enables : 4'hf;
    for (int j = 0; j < 4; j++) begin
      part = en_winner(active, j);
      slice_values[4] = {en_sel[j]};
      pipe_cycles(LATENCY + 2);
      tally_results = 0;
      tally_misses = 0;
      tally_hits = 0;
      tally_dirty = 0;
      tally_index = part < 0 ? 11'd0 : 11'(part * 512 + en_rule[j]);
      tally_on = 1'b1;
      pipe_cycles(20);
      tally_on = 1'b0;
      if (tally_results < 5)
        report($sformatf("enables %b, key type %0d: only %0d results", enables, j, tally_results));
      else if (part < 0 && tally_misses != tally_results)
        report($sformatf("enables %b, key type %0d: %0d of %0d results hit, where no enabled partition matches",
                         enables, j, tally_results - tally_misses, tally_results));
      else if (part >= 0 && tally_hits != tally_results)
        report($sformatf("enables %b, key type %0d: %0d of %0d results give rule %0d of partition %0d",
                         enables, j, tally_hits, tally_results, en_rule[j], part));
      if (tally_dirty != 0)
        report($sformatf("enables %b, key type %0d: %0d misses with a nonzero index or action", enables, j, tally_dirty));
      enable_checks++;
    end
    all_types();
  endtask

  // key_valid forced at chosen pipe edges, after the traffic plan
  function automatic real pipe_edge_time(int index);
    return pipe_first_edge_ns + (index - 1) * pipe_period_ns;
  endfunction

  function automatic int edge_after(real t);
    return int'($floor((t - pipe_first_edge_ns) / pipe_period_ns)) + 2;
  endfunction

  int slot_edge = 0;

  // Sends the messages back to back and presents a key in every cycle from
  // just before the first completes until every one of them is surely ready
  // (2 ring_clk and 10 pipe_clk cycles after the last completes, at most 110
  // cycles), then leaves one empty slot for each message, consecutive, with
  // keys on both sides: the writes take those slots in message order. With
  // reset_k above 0, a 32 ns pipe reset takes effect at edge reset_k after
  // the first slot (the write's M0 edge is edge 8).
  task automatic slot_writes_step(ring_message msgs [$], int reset_k);
    real done_first;
    real done_last;
    int first_key;
    int last_key;
    wait_ring_idle();
    pipe_cycles(2);
    foreach (msgs[i])
      send(msgs[i]);
    while (ring_queue.size() == msgs.size())
      @(posedge ring_clk);
    done_first = last_write_done_ns;
    done_last = done_first + (msgs.size() - 1) * 18 * RING_PERIOD_NS;
    first_key = edge_after(done_first - 2.0);
    slot_edge = edge_after(done_last + model.bound_ns + 1.0);
    last_key = slot_edge + msgs.size() + 16;
    if (first_key <= pipe_edge + 2)
      report("slot_writes: the first message completes too soon to plan its keys");
    for (int e = first_key; e < last_key; e++)
      forced_valid[e] = e < slot_edge || e >= slot_edge + msgs.size();
    if (reset_k > 0) begin
      wait_until(pipe_edge_time(slot_edge + reset_k - 3) + pipe_period_ns / 2.0);
      pipe_reset_pulse(32.0);
    end
    while (pipe_edge < last_key)
      @(posedge pipe_clk);
    forced_valid.delete();
    wait_ring_idle();
    if (last_write_done_ns < done_last - 0.01 || last_write_done_ns > done_last + 0.01)
      report($sformatf("slot_writes: the last message completed at %0.3f ns, not %0.3f ns as planned",
                       last_write_done_ns, done_last));
  endtask

  // one target-6 write in a slot between two keys, whose types are those
  // that the change of enables shows
  task automatic enable_slot_step(bit [3:0] enables, int reset_k, int high);
    ring_message msgs [$];
    slice_values[4] = {};
    for (int j = 0; j < 4; j++)
      if (en_winner(en_now, j) != en_winner(enables, j))
        slice_values[4].push_back(en_sel[j]);
    if (slice_values[4].size() == 0)
      all_types();
    msgs.push_back(enable_message_step(6, enables, high < 0 ? 12'($urandom) : 12'(high)));
    slot_writes_step(msgs, reset_k);
    all_types();
    en_now = reset_k > 0 ? 4'hf : enables;
  endtask

  // The simulator inlines a task at every call, loops unrolled, so the
  // larger steps of the enable run each run in one process of their own,
  // which the run's tasks below ask for and wait on.
  localparam int EN_IDLE = 0;
  localparam int EN_PROGRAM = 1;
  localparam int EN_MASKS = 2;
  localparam int EN_CHECK = 3;
  localparam int EN_SLOT = 4;
  localparam int EN_ENABLE_SLOT = 5;
  localparam int EN_MESSAGE = 6;
  localparam int EN_QUIET = 7;
  localparam int EN_WRITE = 8;
  int en_request = EN_IDLE;
  int en_arg_int = 0;
  int en_arg_reset = 0;
  int en_arg_high = 0;
  bit [3:0] en_arg_enables = 4'h0;
  ring_message en_arg_msgs [$];
  ring_message en_made = null;
  bit [15:0] en_arg_address = '0;
  row_t en_arg_row = '0;

  initial
    forever begin
      wait (en_request != EN_IDLE);
      case (en_request)
        EN_PROGRAM: program_partition_step(en_arg_int);
        EN_MASKS: restore_masks_step();
        EN_CHECK: check_enables_step(en_arg_enables);
        EN_SLOT: slot_writes_step(en_arg_msgs, en_arg_reset);
        EN_ENABLE_SLOT: enable_slot_step(en_arg_enables, en_arg_reset, en_arg_high);
        EN_MESSAGE: en_made = enable_message_step(en_arg_int, en_arg_enables, 12'(en_arg_high));
        EN_QUIET: wait_quiet();
        EN_WRITE: send(make_message(0, en_arg_int, en_arg_address, en_arg_row));
        default: ;
      endcase
      en_request = EN_IDLE;
    end

  task automatic en_step(int request);
    en_request = request;
    wait (en_request == EN_IDLE);
  endtask

  task automatic program_partition(int p);
    en_arg_int = p;
    en_step(EN_PROGRAM);
  endtask

  task automatic restore_masks();
    en_step(EN_MASKS);
  endtask

  task automatic check_enables(bit [3:0] enables);
    en_arg_enables = enables;
    en_step(EN_CHECK);
  endtask

  task automatic slot_writes(ring_message msgs [$], int reset_k = 0);
    en_arg_msgs = msgs;
    en_arg_reset = reset_k;
    en_step(EN_SLOT);
  endtask

  task automatic enable_slot(bit [3:0] enables, int reset_k = 0, int high = -1);
    en_arg_enables = enables;
    en_arg_reset = reset_k;
    en_arg_high = high;
    en_step(EN_ENABLE_SLOT);
  endtask

  // a message of target 6 or 7 with these bits 3:0 and high in bits 15:4
  task automatic enable_message(int target, bit [3:0] enables, int high, output ring_message m);
    en_arg_int = target;
    en_arg_enables = enables;
    en_arg_high = high;
    en_step(EN_MESSAGE);
    m = en_made;
  endtask

  task automatic en_quiet();
    en_step(EN_QUIET);
  endtask

  // a table write of target 0 to 3
  task automatic en_write(int target, bit [15:0] address, row_t row);
    en_arg_int = target;
    en_arg_address = address;
    en_arg_row = row;
    en_step(EN_WRITE);
  endtask

  task automatic test_enable();
    ring_message m;
    ring_message msgs [$];
    bit [15:0] zero [6] = '{0, 0, 0, 0, 0, 0};
    row_t row;
    int reset_edges [4] = '{1, 4, 8, 9};
    bit [3:0] before_reset [4] = '{4'b0110, 4'b1010, 4'b0000, 4'b0101};
    bit [3:0] dropped [4] = '{4'b1001, 4'b0000, 4'b0011, 4'b1100};
    start_up();
    // The traffic below keeps every queue short, so messages follow each
    // other on the ring without the sender's spacing.
    write_spacing_ns = 0.0;
    single_universe();
    all_types();
    key_source = SOURCE_UNIVERSE;
    set_keys(KEYS_PERIODIC, 16);

    // the old generation in partitions 0 and 1, under the enables of reset
    foreach (en_rule[j])
      en_write(2, 16'(en_rule[j]), random_data());
    program_partition(0);
    program_partition(1);
    en_quiet();
    en_types[0] = 4'b0001;
    en_types[1] = 4'b0011;
    check_enables(4'b1111);

    // the new generation written into disabled partitions 2 and 3, then the
    // swap in one write, in a slot between two keys
    enable_slot(4'b0011);
    program_partition(2);
    program_partition(3);
    en_quiet();
    en_types[2] = 4'b0111;
    en_types[3] = 4'b1111;
    check_enables(4'b0011);
    enable_slot(4'b1100);
    en_quiet();
    check_enables(4'b1100);

    // a table write in the slot before the enable write: the first key after
    // them sees both
    slice_values[4] = {en_sel[0], en_sel[1], en_sel[3]};
    msgs = {};
    msgs.push_back(make_message(0, 2, 16'(en_rule[0]), random_data()));
    enable_message(6, 4'b0110, int'($urandom_range(4095)), m);
    msgs.push_back(m);
    slot_writes(msgs);
    en_now = 4'b0110;
    all_types();
    en_quiet();
    check_enables(4'b0110);
    // and one in the slot after it: partition 0 loses its rule of type 0
    row = en_mask();
    row[en_rule[0]] = 1'b0;
    msgs = {};
    enable_message(6, 4'b1001, int'($urandom_range(4095)), m);
    msgs.push_back(m);
    msgs.push_back(make_message(0, 1, mask_address(0, 0), row));
    slot_writes(msgs);
    en_now = 4'b1001;
    en_quiet();
    en_types[0] = 4'b0000;
    check_enables(4'b1001);
    en_write(1, mask_address(0, 0), en_mask());
    en_quiet();
    en_types[0] = 4'b0001;

    // every partition disabled: every result a miss
    enable_slot(4'b0000);
    en_quiet();
    check_enables(4'b0000);

    // disabled partitions 0 to 2 match, and enabled partition 3 gives the result
    enable_slot(4'b1000);
    en_quiet();
    check_enables(4'b1000);

    // address bits above 3 set are ignored
    enable_slot(4'b0101, 0, 12'hfff);
    en_quiet();
    check_enables(4'b0101);

    // a change and its repeat in consecutive slots, a repeat alone, and two
    // different writes in consecutive slots, the later one staying
    msgs = {};
    enable_message(6, 4'b1010, 12'hfff, m);
    msgs.push_back(m);
    enable_message(6, 4'b1010, int'($urandom_range(4095)), m);
    msgs.push_back(m);
    slot_writes(msgs);
    en_now = 4'b1010;
    enable_slot(4'b1010, 0, 12'h5a5);
    en_quiet();
    check_enables(4'b1010);
    msgs = {};
    enable_message(6, 4'b0011, int'($urandom_range(4095)), m);
    msgs.push_back(m);
    enable_message(6, 4'b0110, int'($urandom_range(4095)), m);
    msgs.push_back(m);
    slot_writes(msgs);
    en_now = 4'b0110;
    en_quiet();
    check_enables(4'b0110);

    // A pipe reset that takes effect between an enable write's slot and its
    // M0 edge (edges 1 to 8 after the slot) drops the write, and one after
    // it clears what the write set: every enable is 1 after the reset. The
    // masks are cleared too, and are sent again.
    foreach (reset_edges[r]) begin
      enable_slot(before_reset[r]);
      en_quiet();
      enable_slot(dropped[r], reset_edges[r]);
      pipe_cycles(12);
      restore_masks();
      en_quiet();
      check_enables(4'b1111);
    end

    // a ring reset alone keeps the enables, and discards an enable write
    // that it cuts
    enable_slot(4'b0110);
    en_quiet();
    ring_reset_pulse(32.0 + $urandom_range(20000) / 1000.0);
    pipe_cycles(20);
    check_enables(4'b0110);
    enable_message(6, 4'b1001, int'($urandom_range(4095)), m);
    send(m);
    wait_write_started();
    wait_until(last_write_done_ns - 40.0);
    ring_reset_pulse(32.0);
    en_quiet();
    check_enables(4'b0110);

    // target 7 is taken and discarded, here in a slot between two keys that
    // its bits 3:0 would change, and a target-6 message with hops left is
    // forwarded
    slice_values[4] = {};
    for (int j = 0; j < 4; j++)
      if (en_winner(en_now, j) != en_winner(4'b1001, j))
        slice_values[4].push_back(en_sel[j]);
    msgs = {};
    enable_message(7, 4'b1001, int'($urandom_range(4095)), m);
    msgs.push_back(m);
    slot_writes(msgs);
    all_types();
    enable_message(6, 4'b1001, int'($urandom_range(4095)), m);
    m.flits[0][15:12] = 4'd1;
    m.write_here = 1'b0;
    send(m);
    en_quiet();
    check_enables(4'b0110);

    // Tables of a disabled partition are written as usual. Partition 1,
    // disabled, gets a rule of type 2 and loses its rule of type 0, and the
    // action of type 1 changes; then it is enabled.
    enable_slot(4'b1100);
    row = '0;
    row[en_rule[2]] = 1'b1;
    en_write(0, match_address(1, 4, 0, en_sel[2]), row);
    row[en_rule[1]] = 1'b1;
    en_write(1, mask_address(1, 0), row);
    en_write(2, 16'(en_rule[1]), random_data());
    en_quiet();
    en_types[1] = 4'b0110;
    check_enables(4'b1100);
    enable_slot(4'b1110);
    en_quiet();
    check_enables(4'b1110);
    en_write(0, match_address(1, 4, 0, en_sel[2]), '0);
    en_write(1, mask_address(1, 0), en_mask());
    en_quiet();
    en_types[1] = 4'b0011;
    check_enables(4'b1110);

    // Scan. With test_mode high the enables are registers of the top's pipe
    // chains, and after it falls they are undefined until a target-6 write
    // or a pipe reset, as the masks and boundaries are: both ways are
    // checked here. Capture with a scan shift between (scan_en high, chains
    // stitched in layout) is not reachable in this RTL bench: that the
    // enable registers sit in chains 0 to 5 and shift from scan_in to
    // scan_out is left to the layout's scan shift check (make
    // scan-shift-tcam_top on B1's netlist). No key is presented in test
    // mode: its results are not defined (the test_mode run checks their
    // form), and with the masks lost they read match rows that this run
    // never wrote.
    set_keys(KEYS_NONE);
    pipe_cycles(LATENCY + 4);
    avoid_edges();
    set_test_mode(1'b1);
    pipe_cycles(60);
    avoid_edges();
    set_test_mode(1'b0);
    // no key until the masks, the boundaries and the enables are sent again
    write_bounds(0, 0, zero, zero);
    write_bounds(0, 1, zero, zero);
    for (int p = 0; p < 4; p++)
      for (int h = 0; h < 2; h++)
        en_write(1, mask_address(p, h), h == 0 ? en_mask() : '0);
    enable_message(6, 4'b1001, int'($urandom_range(4095)), m);
    send(m);
    en_quiet();
    en_now = 4'b1001;
    set_keys(KEYS_PERIODIC, 16);
    check_enables(4'b1001);
    // test mode again, then a pipe reset
    set_keys(KEYS_NONE);
    pipe_cycles(LATENCY + 4);
    avoid_edges();
    set_test_mode(1'b1);
    pipe_cycles(60);
    avoid_edges();
    set_test_mode(1'b0);
    pipe_reset_pulse(32.0);
    pipe_cycles(8);
    en_now = 4'hf;
    restore_masks();
    en_quiet();
    set_keys(KEYS_PERIODIC, 16);
    check_enables(4'b1111);
    $display("enable run: %0d checks of the enables by key type", enable_checks);
  endtask

  // run

  initial begin
    real ring_phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", pipe_period_ns));
    void'($value$plusargs("mismatch_lines=%d", print_limit));
    // +seed gives another stream, which the simulator's own seed still moves,
    // so that reseeded runs differ
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed ^ $urandom));
    else
      seed = -1;
    // the write-rate run is about the B0 key rate
    if (test_name == "write_rate")
      pipe_period_ns = 1.0 / 1.2;
    write_spacing_ns = 128.0 * pipe_period_ns + 0.5;
    pipe_first_edge_ns = pipe_period_ns;
    ring_phase = 1.37 + $urandom_range(2000) / 1000.0;
    ring_first_edge_ns = ring_phase + RING_PERIOD_NS / 2.0;
    $display("test %s seed %0d pipe period %0.4f ns ring period %0.1f ns phase %0.3f ns",
             test_name, seed, pipe_period_ns, RING_PERIOD_NS, ring_phase);
    if (test_name != "reset_crossing")
      model = new(pipe_period_ns);
    fork
      run_pipe_clock();
      run_ring_clock();
    join_none
    fork
      begin
        #(test_name == "write_rate" || test_name == "tables" ? 150000.0 : 90000.0);
        $display("BENCH FAIL watchdog expired in test %s", test_name);
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "lookup": test_lookup();
      "clear": test_clear();
      "ring": test_ring();
      "rebuild": test_rebuild();
      "write_rate": test_write_rate();
      "pipe_reset": test_pipe_reset();
      "ring_reset": test_ring_reset();
      "test_mode": test_test_mode();
      "reset_crossing": test_reset_crossing();
      "tables": test_tables();
      "enable": test_enable();
      default: report($sformatf("unknown test %s", test_name));
    endcase

    set_keys(KEYS_NONE);
    pipe_cycles(LATENCY + 4);
    $display("lookups %0d hits %0d writes taken %0d dropped %0d discarded %0d forwarded flits %0d resets pipe %0d ring %0d hypotheses at most %0d",
             model.lookups, model.hits, model.writes_taken, model.writes_dropped, model.writes_discarded,
             model.ring_forwarded, pipe_resets, ring_resets, model.max_hypotheses);
    if (latency_min != latency_max)
      report($sformatf("result latency varies from %0d to %0d cycles", latency_min, latency_max));
    if (test_name == "workload") begin
      $display("FIGURE key_to_result_cycles %0d", latency_max);
      for (int d = 1; d < 5; d++)
        if (hdr_delay_votes[d] == hdr_checks)
          $display("FIGURE hdr_bus_cycles %0d", d);
    end
    if (errors == 0 && model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
