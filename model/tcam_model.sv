package tcam_model_pkg;

  localparam int RULES = 512;
  localparam int LATENCY = 11;
  localparam real RING_PERIOD_NS = 4.0;

  // table locations
  localparam int LOC_MASK = 8192;
  localparam int LOC_ACTION = LOC_MASK + 8;
  localparam int LOC_BOUND = LOC_ACTION + 2048;
  localparam int LOC_BANK = LOC_BOUND + 4;
`ifdef TCAM_B1
  // revision B1: the four partition enables, bit p for partition p
  localparam int LOC_ENABLE = LOC_BANK + 1;
  localparam int LOCATIONS = LOC_ENABLE + 1;
`else
  localparam int LOCATIONS = LOC_BANK + 1;
`endif

  localparam byte WAITING = 0;
  localparam byte TAKEN = 1;
  localparam byte DROPPED = 2;

  typedef bit [255:0] row_t;

  typedef struct packed {
    row_t value;
    row_t known;
  } entry_t;

  typedef struct packed {
    bit valid;
    bit hit;
    bit [10:0] index;
    bit [63:0] action;
  } result_t;

  function automatic int match_loc(int p, int s, int h, int v);
    return ((p * 16 + s) * 2 + h) * 64 + v;
  endfunction

  function automatic int mask_loc(int p, int h);
    return LOC_MASK + p * 2 + h;
  endfunction

  function automatic int action_loc(int p, int r);
    return LOC_ACTION + p * 512 + r;
  endfunction

  function automatic int bound_loc(int bank, int port);
    return LOC_BOUND + bank * 2 + port;
  endfunction

  function automatic string result_text(result_t r);
    return $sformatf("valid %0d hit %0d index %0d action %016h", r.valid, r.hit, r.index, r.action);
  endfunction

  // message fields
  function automatic bit [15:0] header_flit(int hops, int target);
    bit [15:0] flit;
    flit = 16'h0;
    flit[15:12] = 4'(hops);
    flit[11:9] = 3'(target);
    return flit;
  endfunction

  function automatic bit [15:0] match_address(int p, int s, int h, int v);
    bit [15:0] address;
    address = 16'h0;
    address[12:11] = 2'(p);
    address[10:7] = 4'(s);
    address[6] = 1'(h);
    address[5:0] = 6'(v);
    return address;
  endfunction

  function automatic bit [15:0] mask_address(int p, int h);
    bit [15:0] address;
    address = 16'h0;
    address[12:11] = 2'(p);
    address[6] = 1'(h);
    return address;
  endfunction

  function automatic row_t boundary_row(bit [15:0] layer0 [6], bit [15:0] layer1 [6]);
    row_t row;
    row = '0;
    for (int i = 0; i < 6; i++) begin
      row[16 * i +: 16] = layer0[i];
      row[96 + 16 * i +: 16] = layer1[i];
    end
    return row;
  endfunction

  class tcam_write;
    int id;
    bit [2:0] target;
    bit [15:0] address;
    row_t data;
    real done_ns;
  endclass

  class tcam_store;
    entry_t entries [LOCATIONS];
  endclass

  // Each undo record keeps the entries a taken write replaced, so that a
  // pipe reset can branch into "this write never happened".
  class tcam_undo;
    int write_id;
    int slot_edge;
    int locs [$];
    entry_t old [$];
  endclass

  class tcam_view;
    tcam_store store;
    entry_t overlay [int];

    function entry_t get(int loc);
      if (overlay.size() != 0 && overlay.exists(loc))
        return overlay[loc];
      return store.entries[loc];
    endfunction

    // direct writes change the common store and are used while one view exists
    function void put(int loc, entry_t value, bit direct);
      if (direct) begin
        store.entries[loc] = value;
        return;
      end
      if (store.entries[loc] == value)
        overlay.delete(loc);
      else
        overlay[loc] = value;
    endfunction

    function bit [5:0] port_code(bit [15:0] port, int port_select, int layer);
      entry_t bound_entry;
      bit bank;
      bit [5:0] code;
      bank = get(LOC_BANK).value[0];
      bound_entry = get(bound_loc(bank, port_select));
      for (int i = 0; i < 6; i++)
        code[i] = port >= bound_entry.value[96 * layer + 16 * i +: 16];
      if (bank)
        code = code ^ 6'b101010;
      return code;
    endfunction

    function bit [95:0] search_key(bit [103:0] key);
      bit [95:0] search;
      search[95:24] = key[103:32];
      search[23:18] = port_code(key[31:16], 1, 1);
      search[17:12] = port_code(key[31:16], 1, 0);
      search[11:6] = port_code(key[15:0], 0, 1);
      search[5:0] = port_code(key[15:0], 0, 0);
      return search;
    endfunction

    // the boundaries of the active bank, which every lookup reads
    function bit bounds_known();
      entry_t bank;
      bank = get(LOC_BANK);
      if (!bank.known[0])
        return 1'b0;
      for (int port = 0; port < 2; port++)
        if (get(bound_loc(bank.value[0], port)).known[191:0] != '1)
          return 1'b0;
      return 1'b1;
    endfunction

    function row_t implemented(int h);
      if (RULES >= 256 * (h + 1))
        return '1;
      if (RULES <= 256 * h)
        return '0;
      return (row_t'(1) << (RULES - 256 * h)) - 1;
    endfunction

    function int lowest(row_t row);
      for (int word = 0; word < 8; word++)
        if (row[32 * word +: 32] != 0)
          for (int b = 0; b < 32; b++)
            if (row[32 * word + b])
              return 32 * word + b;
      return -1;
    endfunction

    function result_t lookup(bit [103:0] key, output bit unknown);
      result_t result;
      bit [95:0] search;
      row_t ones;
      row_t zeros;
      row_t candidates;
      entry_t entry;
      entry_t action;
      int loc;
      int rule;
      bit plain;

      result = '0;
      result.valid = 1'b1;
      unknown = 1'b0;
      if (!bounds_known()) begin
        unknown = 1'b1;
        return result;
      end
      search = search_key(key);
      plain = overlay.size() == 0;
`ifdef TCAM_B1
      // every partition is looked up, and only an enabled one gives the result
      entry = get(LOC_ENABLE);
      if (entry.known[3:0] != 4'hf) begin
        unknown = 1'b1;
        return result;
      end
`endif
      for (int p = 0; p < 4; p++) begin
`ifdef TCAM_B1
        if (!get(LOC_ENABLE).value[p])
          continue;
`endif
        for (int h = 0; h < 2; h++) begin
          entry = plain ? store.entries[mask_loc(p, h)] : get(mask_loc(p, h));
          if ((entry.known & implemented(h)) != implemented(h)) begin
            unknown = 1'b1;
            return result;
          end
          candidates = entry.value & implemented(h);
          if (candidates == '0)
            continue;
          ones = '1;
          zeros = '0;
          for (int s = 0; s < 16; s++) begin
            loc = match_loc(p, s, h, int'(search[6 * s +: 6]));
            entry = plain ? store.entries[loc] : get(loc);
            ones &= entry.value & entry.known;
            zeros |= ~entry.value & entry.known;
          end
          candidates &= ~zeros;
          if (candidates != '0) begin
            rule = lowest(candidates);
            if (!ones[rule]) begin
              unknown = 1'b1;
              return result;
            end
            rule = 256 * h + rule;
            action = get(action_loc(p, rule));
            if (action.known[63:0] != '1)
              unknown = 1'b1;
            result.hit = 1'b1;
            result.index = 11'(p * 512 + rule);
            result.action = action.value[63:0];
            return result;
          end
        end
      end
      return result;
    endfunction

    // locations a write sets and their new entries
    function void effect(tcam_write w, bit match_only, ref int locs [$], ref entry_t values [$]);
      int p;
      int v;
      entry_t value;
      locs = {};
      values = {};
      case (w.target)
        3'd0: begin
          locs.push_back(match_loc(w.address[12:11], w.address[10:7], w.address[6], w.address[5:0]));
          values.push_back('{value: w.data, known: '1});
        end
        3'd1: begin
          locs.push_back(mask_loc(w.address[12:11], w.address[6]));
          values.push_back('{value: w.data, known: '1});
        end
        3'd2: begin
          for (p = 0; p < 4; p++) begin
            value = '0;
            value.value[63:0] = w.data[64 * p +: 64];
            value.known = '1;
            locs.push_back(action_loc(p, w.address[8:0]));
            values.push_back(value);
          end
        end
        3'd3: begin
          value = '0;
          value.value[191:0] = w.data[191:0];
          value.known = '1;
          locs.push_back(bound_loc(w.address[1], w.address[0]));
          values.push_back(value);
        end
        3'd4: begin
          value = '0;
          value.value[0] = w.address[0];
          value.known = '1;
          locs.push_back(LOC_BANK);
          values.push_back(value);
        end
`ifdef TCAM_B1
        // partition enables: address bits 3:0, the rest and the data ignored
        3'd6: begin
          value = '0;
          value.value[3:0] = w.address[3:0];
          value.known = '1;
          locs.push_back(LOC_ENABLE);
          values.push_back(value);
        end
`endif
        3'd5: begin
          v = w.address[7:0];
          if (v < 64)
            for (int loc = 0; loc < 8192; loc++)
              if (loc % 64 == v) begin
                locs.push_back(loc);
                values.push_back('{value: '0, known: '1});
              end
          // action memory (p, h) holds rule 256h + word of partition p
          if (!match_only)
            for (p = 0; p < 4; p++)
              for (int h = 0; h < 2; h++) begin
                locs.push_back(action_loc(p, 256 * h + v));
                values.push_back('{value: '0, known: '1});
              end
        end
        default: ;
      endcase
    endfunction

    function tcam_undo apply(tcam_write w, int slot_edge, bit direct, bit match_only = 1'b0);
      tcam_undo undo;
      int locs [$];
      entry_t values [$];
      undo = new;
      undo.write_id = w.id;
      undo.slot_edge = slot_edge;
      effect(w, match_only, locs, values);
      foreach (locs[i]) begin
        undo.locs.push_back(locs[i]);
        undo.old.push_back(get(locs[i]));
        put(locs[i], values[i], direct);
      end
      return undo;
    endfunction

    function void revert(tcam_undo undo, bit direct);
      for (int i = undo.locs.size() - 1; i >= 0; i--)
        put(undo.locs[i], undo.old[i], direct);
    endfunction

    // masks, boundaries and active bank return to zero (B1: every enable to 1)
    function void clear_registers(bit direct);
      entry_t zero;
      zero = '{value: '0, known: '1};
      for (int loc = LOC_MASK; loc < LOC_MASK + 8; loc++)
        put(loc, zero, direct);
      for (int loc = LOC_BOUND; loc <= LOC_BANK; loc++)
        put(loc, zero, direct);
`ifdef TCAM_B1
      // a pipe reset sets every partition enable
      put(LOC_ENABLE, '{value: 256'hf, known: '1}, direct);
`endif
    endfunction

    // Test mode opens every clock gate, and the masks and boundaries then load
    // from the held rows at every edge: their content is lost.
    function void lose_registers(bit direct);
      entry_t lost;
      lost = '{value: '0, known: '0};
      for (int loc = LOC_MASK; loc < LOC_MASK + 8; loc++)
        put(loc, lost, direct);
      for (int loc = LOC_BOUND; loc < LOC_BANK; loc++)
        put(loc, lost, direct);
`ifdef TCAM_B1
      // the enables are scan registers of the top's pipe chains, undefined
      // after test mode until a pipe reset or a target-6 write
      put(LOC_ENABLE, lost, direct);
`endif
    endfunction

    function bit same_overlay(tcam_view other);
      if (overlay.size() != other.overlay.size())
        return 1'b0;
      // A read of a missing key adds it in Verilator, which evaluated both
      // sides of || here, so the key is tested in a statement of its own.
      foreach (overlay[loc]) begin
        if (!other.overlay.exists(loc))
          return 1'b0;
        if (other.overlay[loc] != overlay[loc])
          return 1'b0;
      end
      return 1'b1;
    endfunction
  endclass

  class tcam_hypothesis extends tcam_view;
    byte status [$];
    real taken_ns [$];
    tcam_undo undo [$];
    result_t expected [$];
    bit expect_unknown [$];

    function tcam_hypothesis copy();
      tcam_hypothesis twin;
      twin = new;
      twin.store = store;
      twin.overlay = overlay;
      twin.status = status;
      twin.taken_ns = taken_ns;
      twin.undo = undo;
      twin.expected = expected;
      twin.expect_unknown = expect_unknown;
      return twin;
    endfunction

    // queues are compared element by element, since whole-queue equality of
    // wide packed structs is not reliable in every simulator
    function bit same(tcam_hypothesis other);
      if (status.size() != other.status.size() || expected.size() != other.expected.size())
        return 1'b0;
      // taken or dropped makes no difference once the tables agree
      foreach (status[i])
        if ((status[i] == WAITING) != (other.status[i] == WAITING))
          return 1'b0;
      foreach (expected[i])
        if (expected[i] != other.expected[i])
          return 1'b0;
      if (undo.size() != other.undo.size())
        return 1'b0;
      foreach (undo[i])
        if (undo[i].write_id != other.undo[i].write_id || undo[i].slot_edge != other.undo[i].slot_edge)
          return 1'b0;
      return same_overlay(other);
    endfunction
  endclass

  class tcam_ring_node;
    int mode;
    int count;
    bit [15:0] flits [18];

    localparam int WAIT_START = 0;
    localparam int FORWARD = 1;
    localparam int TAKE = 2;
    localparam int DISCARD = 3;

    function new();
      mode = WAIT_START;
      count = 0;
    endfunction

    function void reset();
      mode = WAIT_START;
      count = 0;
    endfunction

    // One rising edge of ring_clk. A forwarded flit is launched at the edge
    // that samples it, so it is on ring_out in the cycle after it was on
    // ring_in. A completed message comes back in done/target/address/row.
    function void edge_step(bit held, bit valid, bit sop, bit [15:0] data,
                            output bit out_valid, output bit out_sop, output bit [15:0] out_data,
                            output bit done, output bit [2:0] target, output bit [15:0] address,
                            output row_t row);
      out_valid = 1'b0;
      out_sop = 1'b0;
      out_data = '0;
      done = 1'b0;
      target = '0;
      address = '0;
      row = '0;
      if (held) begin
        reset();
        return;
      end
      if (!valid)
        return;

      if (sop) begin
        if (data[15:12] != 4'd0) begin
          mode = FORWARD;
          out_valid = 1'b1;
          out_sop = 1'b1;
          out_data = {data[15:12] - 4'd1, data[11:0]};
        end else begin
          mode = TAKE;
          count = 1;
          flits[0] = data;
        end
        return;
      end

      case (mode)
        FORWARD: begin
          out_valid = 1'b1;
          out_data = data;
        end
        TAKE: begin
          flits[count] = data;
          count++;
          if (count == 18) begin
            mode = DISCARD;
            target = flits[0][11:9];
            address = flits[1];
            for (int k = 0; k < 16; k++)
              row[16 * k +: 16] = flits[2 + k];
            done = 1'b1;
          end
        end
        default: ;
      endcase
    endfunction
  endclass

  // Write timing is bounded but not exact, so the model carries every table
  // state the block may be in (one hypothesis per state) and drops those that
  // an observed result contradicts. A mismatch is a result that no hypothesis
  // allows.
  class tcam_model;
    real pipe_period_ns;
    real bound_ns;
    real release_ns;
    tcam_store store;
    tcam_hypothesis hyps [$];
    tcam_write pending [$];
    int next_write_id;
    int key_launch [$];
    // results whose content test mode leaves undefined, one per key_launch
    bit launch_free [$];
    tcam_ring_node node;

    int pipe_edge_count;
    int max_hypotheses;

    // reset ports and their two-stage synchronisers
    bit pipe_port;
    bit [1:0] pipe_sync;
    bit pipe_held;
    real pipe_rise_ns;
    bit ring_port;
    bit [1:0] ring_sync;
    bit ring_held;

    // test_mode high with scan_en low: every clock gate open, both
    // synchronisers bypassed
    bit test_mode;

    bit key_due_now;
    bit ring_expect_valid;
    bit ring_expect_sop;
    bit [15:0] ring_expect_data;

    int errors;
    int lookups;
    int hits;
    int writes_taken;
    int writes_dropped;
    int writes_discarded;
    int ring_forwarded;

    function new(real period_ns);
      tcam_hypothesis first;
      entry_t unknown_entry;
      pipe_period_ns = period_ns;
      bound_ns = 2.0 * RING_PERIOD_NS + 10.0 * period_ns;
      // a pipe-side entry may stay busy a few cycles after its slot
      release_ns = 12.0 * period_ns;
      store = new;
      unknown_entry = '{value: '0, known: '0};
      for (int loc = 0; loc < LOCATIONS; loc++)
        store.entries[loc] = unknown_entry;
      first = new;
      first.store = store;
      first.clear_registers(1'b1);
      hyps.push_back(first);
      next_write_id = 0;
      node = new;
      pipe_edge_count = 0;
      max_hypotheses = 1;
      // made while both ports are low, with their domains already in reset
      pipe_port = 1'b0;
      pipe_sync = 2'b00;
      pipe_held = 1'b1;
      pipe_rise_ns = -1.0e9;
      ring_port = 1'b0;
      ring_sync = 2'b00;
      ring_held = 1'b1;
      test_mode = 1'b0;
      key_due_now = 1'b0;
      ring_expect_valid = 1'b0;
      ring_expect_sop = 1'b0;
      ring_expect_data = '0;
      errors = 0;
      lookups = 0;
      hits = 0;
      writes_taken = 0;
      writes_dropped = 0;
      writes_discarded = 0;
      ring_forwarded = 0;
    endfunction

    function bit direct();
      return hyps.size() == 1;
    endfunction

    function void fail(string text);
      errors++;
    endfunction

    // resets

    function void set_pipe_port(bit level, real now_ns);
      pipe_port = level;
      if (level)
        pipe_rise_ns = now_ns;
    endfunction

    function void set_ring_port(bit level);
      ring_port = level;
    endfunction

    // The domain is held in reset at an edge when the second stage was low
    // before it, from the third edge after the port falls to the second after
    // it rises. In test mode the synchroniser is bypassed, and the domain is
    // held at every edge at which the port is low.
    function bit sync_step(ref bit [1:0] sync, bit port);
      bit held;
      held = test_mode ? !port : !sync[1];
      sync = {sync[0], port};
      return held;
    endfunction

    // Results launched after test mode rises have no defined content, and the
    // masks and boundaries stay lost until a pipe reset or their next write.
    function void set_test_mode(bit level);
      if (level && !test_mode) begin
        foreach (launch_free[i])
          launch_free[i] = 1'b1;
        foreach (hyps[i])
          hyps[i].lose_registers(direct());
        settle();
      end
      test_mode = level;
    endfunction

    // first edge of a pipe reset
    function void pipe_reset_begin();
      tcam_hypothesis family [$];
      tcam_hypothesis next [$];
      int recent [$];
      key_launch = {};
      launch_free = {};

      // a write still in the pipeline may be applied or lost
      foreach (hyps[i]) begin
        family = {};
        recent = {};
        foreach (hyps[i].undo[u])
          if (hyps[i].undo[u].slot_edge > pipe_edge_count - 12)
            recent.push_back(u);
        branch_recent(hyps[i], recent, family);
        foreach (family[f])
          next.push_back(family[f]);
      end
      hyps = next;
      foreach (hyps[i]) begin
        for (int k = 0; k < hyps[i].status.size(); k++)
          if (hyps[i].status[k] == WAITING)
            hyps[i].status[k] = DROPPED;
        hyps[i].expected = {};
        hyps[i].expect_unknown = {};
        hyps[i].undo = {};
        hyps[i].clear_registers(direct());
        if (test_mode)
          hyps[i].lose_registers(direct());
      end
      settle();
    endfunction

    // Every outcome of the recent writes of one hypothesis: each applied or
    // dropped, and a table clear also cut after its match rows.
    function void branch_recent(tcam_hypothesis h, int recent [$], ref tcam_hypothesis family [$]);
      // choice 0 applies the write whole
      localparam int LOST = 1;
      localparam int MATCH_ONLY = 2;
      int choices [$];
      int outcomes;
      int rest;
      int choice;
      int index;
      tcam_hypothesis twin;
      outcomes = 1;
      foreach (recent[i]) begin
        index = pending_index(h.undo[recent[i]].write_id);
        choices.push_back(pending[index].target == 3'd5 ? 3 : 2);
        outcomes *= choices[i];
      end
      for (int outcome = 0; outcome < outcomes; outcome++)
        family.push_back(outcome == 0 ? h : h.copy());

      for (int outcome = 1; outcome < outcomes; outcome++) begin
        twin = family[outcome];
        for (int i = recent.size() - 1; i >= 0; i--)
          twin.revert(twin.undo[recent[i]], 1'b0);
        rest = outcome;
        foreach (recent[i]) begin
          choice = rest % choices[i];
          rest /= choices[i];
          index = pending_index(twin.undo[recent[i]].write_id);
          if (choice == LOST)
            twin.status[index] = DROPPED;
          else
            void'(twin.apply(pending[index], twin.undo[recent[i]].slot_edge, 1'b0, choice == MATCH_ONLY));
        end
      end
    endfunction

    // first edge of a ring reset
    function void ring_reset_begin(real now_ns);
      tcam_hypothesis next [$];
      foreach (hyps[i])
        branch_ring_side(hyps[i], now_ns, next);
      hyps = next;
      settle();
    endfunction

    // ring side of the crossing

    // latest time by which a waiting write has left the ring side: it
    // crosses once the pipe side has room, which is when the write two
    // ahead of it has taken its slot
    function real crossed_by(tcam_hypothesis h, int index, int waiting_ahead);
      real room_ns;
      int taken;
      room_ns = -1.0e9;
      taken = h.taken_ns.size();
      if (waiting_ahead == 0 && taken >= 2)
        room_ns = h.taken_ns[taken - 2] + release_ns;
      if (waiting_ahead == 1 && taken >= 1)
        room_ns = h.taken_ns[taken - 1] + release_ns;
      return ((pending[index].done_ns > room_ns) ? pending[index].done_ns : room_ns) + bound_ns;
    endfunction

    // 0 surely crossed, 1 maybe still on the ring side, 2 surely on it
    function int ring_side(tcam_hypothesis h, int index, real now_ns);
      int ahead;
      ahead = 0;
      for (int k = 0; k < index; k++)
        if (h.status[k] == WAITING)
          ahead++;
      if (ahead >= 2)
        return 2;
      if (now_ns < crossed_by(h, index, ahead) + RING_PERIOD_NS)
        return 1;
      return 0;
    endfunction

    function void branch_ring_side(tcam_hypothesis h, real now_ns, ref tcam_hypothesis next [$]);
      tcam_hypothesis family [$];
      tcam_hypothesis grown [$];
      tcam_hypothesis twin;
      int side;
      family = {h};
      for (int k = 0; k < pending.size(); k++) begin
        grown = {};
        foreach (family[f]) begin
          if (family[f].status[k] != WAITING) begin
            grown.push_back(family[f]);
            continue;
          end
          side = ring_side(family[f], k, now_ns);
          if (side == 2) begin
            family[f].status[k] = DROPPED;
            grown.push_back(family[f]);
          end else if (side == 1) begin
            twin = family[f].copy();
            twin.status[k] = DROPPED;
            grown.push_back(family[f]);
            grown.push_back(twin);
          end else
            grown.push_back(family[f]);
        end
        family = grown;
      end
      foreach (family[f])
        next.push_back(family[f]);
    endfunction

    function int pending_index(int id);
      foreach (pending[i])
        if (pending[i].id == id)
          return i;
      return -1;
    endfunction

    // a message completed at the ring edge now_ns
    function void message_done(bit [2:0] target, bit [15:0] address, row_t row, real now_ns);
      tcam_write w;
      tcam_hypothesis next [$];
      tcam_hypothesis twin;
      int certain;
      int possible;
      int side;
      bit maybe_reset;

`ifdef TCAM_B1
      // target 6 writes the partition enables, target 7 is discarded
      if (target > 3'd6)
        return;
`else
      if (target > 3'd5)
        return;
`endif
      // a write taken in test mode may change any table
      if (test_mode) begin
        $display("MODEL: a write completed in test mode at %0.3f ns, which leaves every table undefined", now_ns);
        fail("write in test mode");
        writes_discarded++;
        return;
      end
      w = new;
      w.id = next_write_id++;
      w.target = target;
      w.address = address;
      w.data = row;
      w.done_ns = now_ns;

      // the pipe domain is in reset, or its release has not reached the ring side
      if (pipe_held) begin
        writes_discarded++;
        return;
      end
      maybe_reset = now_ns < pipe_rise_ns + 3.0 * RING_PERIOD_NS + 4.0 * pipe_period_ns;

      pending.push_back(w);
      foreach (hyps[i]) begin
        certain = 0;
        possible = 0;
        for (int k = 0; k < pending.size() - 1; k++)
          if (hyps[i].status[k] == WAITING) begin
            side = ring_side(hyps[i], k, now_ns);
            if (side == 2)
              certain++;
            else if (side == 1)
              possible++;
          end
        if (certain >= 2) begin
          hyps[i].status.push_back(DROPPED);
          next.push_back(hyps[i]);
        end else begin
          hyps[i].status.push_back(WAITING);
          next.push_back(hyps[i]);
          if (certain + possible >= 2 || maybe_reset) begin
            twin = hyps[i].copy();
            twin.status[twin.status.size() - 1] = DROPPED;
            next.push_back(twin);
          end
        end
      end
      hyps = next;
      settle();
    endfunction

    // pipe side

    function bit accepting();
      return !pipe_held;
    endfunction

    // One rising edge of pipe_clk with the inputs it samples. Sets the
    // expectation for the outputs launched at this edge.
    function void pipe_edge(int edge_index, real now_ns, bit key_valid, bit [103:0] key);
      bit was_held;
      pipe_edge_count = edge_index;
      was_held = pipe_held;
      pipe_held = sync_step(pipe_sync, pipe_port);
      if (pipe_held && !was_held)
        pipe_reset_begin();

      key_due_now = 1'b0;
      if (!pipe_held && key_launch.size() > 0 && key_launch[0] == edge_index)
        key_due_now = 1'b1;

      if (accepting()) begin
        if (key_valid)
          present_key(edge_index, key);
        else
          empty_slot(edge_index, now_ns);
      end
      foreach (hyps[i])
        while (hyps[i].undo.size() > 0 && hyps[i].undo[0].slot_edge <= edge_index - 12)
          void'(hyps[i].undo.pop_front());
      settle();
    endfunction

    function void present_key(int edge_index, bit [103:0] key);
      result_t result;
      bit unknown;
      int twin;
      key_launch.push_back(edge_index + LATENCY);
      launch_free.push_back(test_mode);
      lookups++;
      foreach (hyps[i]) begin
        if (test_mode) begin
          hyps[i].expected.push_back('0);
          hyps[i].expect_unknown.push_back(1'b0);
          continue;
        end
        twin = -1;
        for (int j = 0; j < i && twin < 0; j++)
          if (hyps[j].same_overlay(hyps[i]))
            twin = j;
        if (twin >= 0) begin
          result = hyps[twin].expected[hyps[twin].expected.size() - 1];
          unknown = hyps[twin].expect_unknown[hyps[twin].expect_unknown.size() - 1];
        end else
          result = hyps[i].lookup(key, unknown);
        hyps[i].expected.push_back(result);
        hyps[i].expect_unknown.push_back(unknown);
      end
    endfunction

    function void take(tcam_hypothesis h, int index, int edge_index, real now_ns);
      h.status[index] = TAKEN;
      h.taken_ns.push_back(now_ns);
      if (h.taken_ns.size() > 2)
        void'(h.taken_ns.pop_front());
      h.undo.push_back(h.apply(pending[index], edge_index, direct()));
    endfunction

    function void empty_slot(int edge_index, real now_ns);
      tcam_hypothesis next [$];
      tcam_hypothesis takers [$];
      int taken_index [$];
      int index;
      foreach (hyps[i]) begin
        index = -1;
        for (int k = 0; k < hyps[i].status.size() && index < 0; k++)
          if (hyps[i].status[k] == WAITING)
            index = k;
        next.push_back(hyps[i]);
        if (index < 0 || now_ns <= pending[index].done_ns)
          continue;
        // inside the readiness bound the write may take this slot or a later one
        if (now_ns <= crossed_by(hyps[i], index, 0))
          next.push_back(hyps[i].copy());
        takers.push_back(hyps[i]);
        taken_index.push_back(index);
      end
      hyps = next;
      foreach (takers[t])
        take(takers[t], taken_index[t], edge_index, now_ns);
    endfunction

    // tidy: merge equal hypotheses, retire writes all agree on
    function void settle();
      tcam_hypothesis kept [$];
      bit duplicate;
      bit agreed;
      byte first;
      foreach (hyps[i]) begin
        duplicate = 1'b0;
        foreach (kept[j])
          if (!duplicate && kept[j].same(hyps[i])) begin
            duplicate = 1'b1;
            for (int t = 0; t < 2 && t < hyps[i].taken_ns.size() && t < kept[j].taken_ns.size(); t++)
              if (hyps[i].taken_ns[t] > kept[j].taken_ns[t])
                kept[j].taken_ns[t] = hyps[i].taken_ns[t];
          end
        if (!duplicate)
          kept.push_back(hyps[i]);
      end
      hyps = kept;
      if (hyps.size() > max_hypotheses)
        max_hypotheses = hyps.size();
      if (hyps.size() == 1 && hyps[0].overlay.size() != 0) begin
        foreach (hyps[0].overlay[loc])
          store.entries[loc] = hyps[0].overlay[loc];
        hyps[0].overlay.delete();
      end

      while (pending.size() > 0) begin
        first = hyps[0].status[0];
        agreed = first != WAITING;
        foreach (hyps[i]) begin
          if (hyps[i].status[0] == WAITING)
            agreed = 1'b0;
          if (hyps[i].status[0] != first)
            first = DROPPED;
          foreach (hyps[i].undo[u])
            if (hyps[i].undo[u].write_id == pending[0].id)
              agreed = 1'b0;
        end
        if (!agreed)
          break;
        if (first == TAKEN)
          writes_taken++;
        else
          writes_dropped++;
        void'(pending.pop_front());
        foreach (hyps[i])
          void'(hyps[i].status.pop_front());
      end
    endfunction

    // outputs launched at the last pipe edge
    function bit check_result(result_t actual, output string text);
      tcam_hypothesis kept [$];
      bit any_unknown;
      text = "";
      if (!key_due_now) begin
        if (actual == '0)
          return 1'b1;
        text = $sformatf("expected no result, got %s", result_text(actual));
        fail(text);
        return 1'b0;
      end
      // in test mode the result's content is not defined, only its form
      if (launch_free[0]) begin
        drop_due();
        if (actual.valid && (actual.hit || (actual.index == '0 && actual.action == '0)))
          return 1'b1;
        text = $sformatf("expected a result of any content, got %s", result_text(actual));
        fail(text);
        return 1'b0;
      end
      any_unknown = 1'b0;
      foreach (hyps[i]) begin
        if (hyps[i].expect_unknown[0])
          any_unknown = 1'b1;
        if (hyps[i].expected[0] == actual)
          kept.push_back(hyps[i]);
      end
      if (any_unknown) begin
        text = $sformatf("model cannot predict this result (a table read was never written), got %s", result_text(actual));
        fail(text);
        drop_due();
        return 1'b0;
      end
      if (actual.hit)
        hits++;
      if (kept.size() == 0) begin
        text = $sformatf("expected %s", result_text(hyps[0].expected[0]));
        for (int i = 1; i < hyps.size() && i < 4; i++)
          text = {text, $sformatf(" or %s", result_text(hyps[i].expected[0]))};
        text = {text, $sformatf(", got %s", result_text(actual))};
        fail(text);
        drop_due();
        return 1'b0;
      end
      hyps = kept;
      drop_due();
      settle();
      return 1'b1;
    endfunction

    function void drop_due();
      void'(key_launch.pop_front());
      void'(launch_free.pop_front());
      foreach (hyps[i]) begin
        void'(hyps[i].expected.pop_front());
        void'(hyps[i].expect_unknown.pop_front());
      end
      key_due_now = 1'b0;
    endfunction

    // ring side

    function void ring_edge(real now_ns, bit valid, bit sop, bit [15:0] data);
      bit done;
      bit [2:0] target;
      bit [15:0] address;
      row_t row;
      bit was_held;
      was_held = ring_held;
      ring_held = sync_step(ring_sync, ring_port);
      if (ring_held && !was_held)
        ring_reset_begin(now_ns);
      node.edge_step(ring_held, valid, sop, data, ring_expect_valid, ring_expect_sop, ring_expect_data,
                     done, target, address, row);
      if (ring_expect_valid)
        ring_forwarded++;
      if (done)
        message_done(target, address, row, now_ns);
    endfunction

    function bit check_ring(bit valid, bit sop, bit [15:0] data, output string text);
      text = "";
      if (valid == ring_expect_valid && sop == ring_expect_sop && data == ring_expect_data)
        return 1'b1;
      text = $sformatf("ring_out expected valid %0d sop %0d data %04h, got valid %0d sop %0d data %04h",
                       ring_expect_valid, ring_expect_sop, ring_expect_data, valid, sop, data);
      fail(text);
      return 1'b0;
    endfunction

    // queries for the testbench

    function bit quiet();
      return pending.size() == 0 && hyps.size() == 1;
    endfunction

    function int hypotheses();
      return hyps.size();
    endfunction

  endclass

endpackage
