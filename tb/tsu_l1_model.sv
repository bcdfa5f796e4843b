// L1 end of the spill link

module tsu_l1_model
  import tsu_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         spill_valid,
  input  logic [127:0] spill_data,
  output logic         spill_credit,
  output logic         fill_valid,
  output logic [127:0] fill_data,
  input  logic         fill_credit,
  input  logic         retire_valid,
  input  logic         retire_ready,
  input  logic [6:0]   retire_tag
);

  typedef struct {
    flit_t       flit;
    int unsigned arrival;
    int unsigned ready;
  } held_flit_t;

  typedef struct {
    flit_t       flit;
    int unsigned ready;
  } pending_fill_t;

  held_flit_t    held [$];
  pending_fill_t fills [$];
  logic [47:0]   memory [L1_ENTRIES];
  bit            written [L1_ENTRIES];

  // What the L1 can tell of each ray from the flits in order
  int            depth_known [RAY_INDEXES];
  bit            read_active [RAY_INDEXES];
  int            read_depth [RAY_INDEXES];
  int            read_count [RAY_INDEXES];
  bit            read_delivered [RAY_INDEXES];
  int unsigned   read_delivery [RAY_INDEXES];
  bit            read_stale [RAY_INDEXES];
  int            read_repeats [RAY_INDEXES];

  // Credits
  int            credits_to_return = 0;
  int            credits_with_block = 0;
  bit            credit_sent_last = 0;
  int            hold_cycles = 0;
  int            fill_credits = 0;
  int unsigned   last_credit = 0;

  // Slot of each tile's last refill read, -1 after a core reset
  int            last_read_slot [TILES];

  // Reset tracking
  bit            in_reset = 1;
  bit            disabled = 0;
  int unsigned   fall_cycle = 0;
  int unsigned   rise_cycle = 0;
  int            initial_pulses = 0;
  int unsigned   first_pulse = 0;
  int unsigned   last_pulse = 0;

  initial begin
    spill_credit = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    clear_all();
    for (int r = 0; r < RAY_INDEXES; r++) begin
      read_depth[r] = 0;
      read_count[r] = 0;
      read_delivery[r] = 0;
    end
    for (int index = 0; index < L1_ENTRIES; index++) memory[index] = '0;
  end

  function automatic int entry_index(logic [2:0] tile, logic [3:0] slot, int depth);
    return (int'(tile) * SLOTS + int'(slot)) * 256 + depth;
  endfunction

  function automatic void clear_ray(int r);
    depth_known[r] = 0;
    read_active[r] = 0;
    read_delivered[r] = 0;
    read_stale[r] = 0;
    read_repeats[r] = 0;
    for (int depth = 0; depth < 256; depth++) written[r * 256 + depth] = 0;
  endfunction

  function automatic void clear_all();
    held.delete();
    fills.delete();
    fill_injection.delete();
    for (int r = 0; r < RAY_INDEXES; r++) clear_ray(r);
    credits_to_return = 0;
    credits_with_block = 0;
    credit_sent_last = 0;
    hold_cycles = 0;
    fill_credits = 0;
    for (int t = 0; t < TILES; t++) begin
      last_read_slot[t] = -1;
      reads_waiting[t] = '0;
    end
  endfunction

  function automatic string slot_list(logic [SLOTS-1:0] slots);
    string text;
    text = "";
    for (int slot = 0; slot < SLOTS; slot++) if (slots[slot]) text = {text, $sformatf(" %0d", slot)};
    return (text == "") ? " none" : text;
  endfunction

  // Reads that wait together leave round robin by slot. The next one is the
  // lowest waiting slot above the tile's last read, else the lowest.
  function automatic void check_read_order(flit_t flit);
    int expected;
    if (reads_waiting[flit.tile] != '0) begin
      expected = -1;
      for (int slot = SLOTS - 1; slot > last_read_slot[flit.tile]; slot--) if (reads_waiting[flit.tile][slot]) expected = slot;
      if (expected < 0) begin
        for (int slot = SLOTS - 1; slot >= 0; slot--) if (reads_waiting[flit.tile][slot]) expected = slot;
      end
      if (int'(flit.slot) != expected) begin
        fail($sformatf("read order: tile %0d sent a read for slot %0d after one for slot %0d while slots%s waited, expected slot %0d",
                       flit.tile, flit.slot, last_read_slot[flit.tile], slot_list(reads_waiting[flit.tile]), expected));
      end
      reads_waiting[flit.tile][flit.slot] = 1'b0;
    end
    last_read_slot[flit.tile] = flit.slot;
  endfunction

  // Check a flit as it arrives
  function automatic void arrive(flit_t flit);
    if (credits_with_block == 0) fail("spill link: flit sent with no credit");
    else credits_with_block--;
    if (log_flits) spill_log.push_back('{cycle: cycle, flit: flit});
    if (flit.kind != KIND_SPILL && flit.kind != KIND_READ) begin
      fail($sformatf("spill link: flit of kind %b", flit.kind));
      return;
    end
    if (flit.reserved != 0) fail($sformatf("spill link: reserved bits %h set", flit.reserved));
    if (flit.slot >= RAYS) fail($sformatf("spill link: flit for tile %0d slot %0d", flit.tile, flit.slot));
    if (flit.kind == KIND_SPILL) begin
      spill_flit_total++;
      if (!flit.two && flit.entry1 != 0) fail("spill link: unused entry of a one-entry write is not zero");
      if (flit.two && flit.depth == 8'd255) fail("spill link: write past depth 255");
    end else begin
      read_flit_total++;
      if (flit.entry0 != 0 || flit.entry1 != 0) fail("spill link: refill read with entry bits set");
      check_read_order(flit);
    end
    held.push_back('{flit: flit, arrival: cycle, ready: cycle + random_range(l1_latency_min, l1_latency_max)});
  endfunction

  // Spill write. A ray's read may have landed before the tile sent this
  // flit only if its fill left the L1 before the flit arrived.
  function automatic void write_entries(flit_t flit, int unsigned arrival);
    int r;
    int count;
    int depth;
    bit landed_possible;
    r = ray_index(flit.tile, flit.slot);
    count = flit.two ? 2 : 1;
    depth = flit.depth;
    landed_possible = read_active[r] && read_delivered[r] && read_delivery[r] < arrival && !read_stale[r];
    if (read_active[r]) begin
      if (landed_possible && depth == read_depth[r]) begin
        for (int i = 0; i < read_count[r]; i++) written[entry_index(flit.tile, flit.slot, read_depth[r] + i)] = 0;
        depth_known[r] = read_depth[r];
        read_active[r] = 0;
        fills_landed++;
      end else if (depth == depth_known[r]) begin
        if (read_delivered[r] && read_delivery[r] < arrival) begin
          read_active[r] = 0;
          fills_dropped++;
        end else begin
          read_stale[r] = 1;
        end
      end else begin
        fail($sformatf("spill link: tile %0d slot %0d write at depth %0d, spilled depth %0d, read at %0d",
                       flit.tile, flit.slot, depth, depth_known[r], read_depth[r]));
      end
    end else if (depth != depth_known[r]) begin
      fail($sformatf("spill link: tile %0d slot %0d write at depth %0d, spilled depth %0d",
                     flit.tile, flit.slot, depth, depth_known[r]));
    end
    memory[entry_index(flit.tile, flit.slot, depth)] = flit.entry0;
    written[entry_index(flit.tile, flit.slot, depth)] = 1;
    if (count == 2 && depth < 255) begin
      memory[entry_index(flit.tile, flit.slot, depth + 1)] = flit.entry1;
      written[entry_index(flit.tile, flit.slot, depth + 1)] = 1;
    end
    depth_known[r] = depth + count;
    if (depth_known[r] > deepest_spill) deepest_spill = depth_known[r];
    read_repeats[r] = 0;
    if (depth_known[r] >= 247) status_maybe(flit.tile, DEPTH_OVERFLOW);
  endfunction

  // Refill read, answered with the data of every earlier write
  function automatic void read_entries(flit_t flit, int unsigned arrival);
    int r;
    int count;
    int depth;
    flit_t fill;
    r = ray_index(flit.tile, flit.slot);
    count = flit.two ? 2 : 1;
    depth = flit.depth;
    if (read_active[r]) begin
      if (!(read_delivered[r] && read_delivery[r] < arrival)) begin
        fail($sformatf("spill link: tile %0d slot %0d second refill read while one is outstanding", flit.tile, flit.slot));
      end else if (!read_stale[r] && depth + count == read_depth[r]) begin
        for (int i = 0; i < read_count[r]; i++) written[entry_index(flit.tile, flit.slot, read_depth[r] + i)] = 0;
        depth_known[r] = read_depth[r];
        fills_landed++;
      end else if (depth + count == depth_known[r]) begin
        fills_dropped++;
      end else begin
        fail($sformatf("spill link: tile %0d slot %0d read at depth %0d, spilled depth %0d, last read at %0d",
                       flit.tile, flit.slot, depth, depth_known[r], read_depth[r]));
      end
    end else if (depth + count != depth_known[r]) begin
      fail($sformatf("spill link: tile %0d slot %0d read of %0d at depth %0d, spilled depth %0d",
                     flit.tile, flit.slot, count, depth, depth_known[r]));
    end
    if (count != ((depth + count >= 2) ? 2 : 1)) begin
      fail($sformatf("spill link: tile %0d slot %0d read of %0d entries with spilled depth %0d",
                     flit.tile, flit.slot, count, depth + count));
    end
    for (int i = 0; i < count; i++) begin
      if (depth + i > 255 || !written[entry_index(flit.tile, flit.slot, depth + i)]) begin
        fail($sformatf("spill link: tile %0d slot %0d read of depth %0d, which holds no live entry",
                       flit.tile, flit.slot, depth + i));
      end
    end
    if (read_active[r] && read_depth[r] == depth) read_repeats[r]++;
    else read_repeats[r] = 0;
    if (read_repeats[r] == 32) fail($sformatf("spill link: tile %0d slot %0d repeats its read at depth %0d", flit.tile, flit.slot, depth));
    fill = '0;
    fill.kind = KIND_FILL;
    fill.two = flit.two;
    fill.tile = flit.tile;
    fill.slot = flit.slot;
    fill.depth = flit.depth;
    fill.reserved = 14'($urandom);
    fill.entry0 = memory[entry_index(flit.tile, flit.slot, depth)];
    if (count == 2) fill.entry1 = memory[entry_index(flit.tile, flit.slot, depth + 1)];
    read_active[r] = 1;
    read_depth[r] = depth;
    read_count[r] = count;
    read_delivered[r] = 0;
    read_stale[r] = 0;
    fills.push_back('{flit: fill, ready: cycle + random_range(fill_latency_min, fill_latency_max)});
  endfunction

  function automatic void retire_ray(logic [6:0] tag);
    int r;
    r = ray_index(tag[6:4], tag[3:0]);
    if (tag[3:0] >= RAYS) return;
    if (read_active[r]) begin
      if (!read_delivered[r] || read_stale[r] || read_depth[r] != 0) begin
        fail($sformatf("spill link: tile %0d slot %0d retired with a refill read outstanding", tag[6:4], tag[3:0]));
      end
    end else if (depth_known[r] != 0) begin
      fail($sformatf("spill link: tile %0d slot %0d retired with %0d entries spilled", tag[6:4], tag[3:0], depth_known[r]));
    end
    foreach (held[index]) begin
      if (held[index].flit.tile == tag[6:4] && held[index].flit.slot == tag[3:0]) begin
        fail($sformatf("spill link: tile %0d slot %0d retired with a flit still on its way", tag[6:4], tag[3:0]));
      end
    end
    clear_ray(r);
  endfunction

  // Pick the next ready fill, in order or at random
  function automatic int pick_fill();
    int candidates [$];
    foreach (fills[index]) begin
      int r;
      r = ray_index(fills[index].flit.tile, fills[index].flit.slot);
      if (fills[index].ready <= cycle && (!fill_hold[r] || fill_release_cycle[r] <= cycle)) begin
        candidates.push_back(index);
        if (!fill_reorder) break;
      end
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_range(0, candidates.size() - 1)];
  endfunction

  function automatic bit fills_in_flight();
    return fills.size() > 0;
  endfunction

  function automatic bit idle();
    return held.size() == 0 && fills.size() == 0 && fill_injection.size() == 0;
  endfunction

  // Check that every credit is home and nothing is spilled
  function automatic void final_check();
    for (int r = 0; r < RAY_INDEXES; r++) begin
      if (depth_known[r] != 0 || read_active[r]) begin
        fail($sformatf("spill link: tile %0d slot %0d left with spilled depth %0d", r / SLOTS, r % SLOTS, depth_known[r]));
      end
    end
    if (fill_credits != 4) fail($sformatf("spill link: the L1 holds %0d fill credits at the end, not 4", fill_credits));
    if (credits_with_block + credits_to_return + credit_sent_last != l1_buffers) begin
      fail($sformatf("spill link: %0d spill credits accounted for at the end, not %0d",
                     credits_with_block + credits_to_return + credit_sent_last, l1_buffers));
    end
  endfunction

  always @(posedge clk) begin
    int unsigned since;
    spill_credit <= 1'b0;
    fill_valid <= 1'b0;
    if (!enable) begin
      if (!disabled) clear_all();
      disabled = 1;
      in_reset = 1;
      fall_cycle = cycle;
      if (random_inputs) begin
        spill_credit <= chance(30);
        fill_valid <= chance(30);
        fill_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end else if (!rst_n) begin
      if (!in_reset || disabled) begin
        clear_all();
        in_reset = 1;
        fall_cycle = cycle;
      end
      disabled = 0;
      if (cycle >= fall_cycle + CORE_RESET_GRACE) begin
        if (spill_valid) fail("spill_valid high while rst_n is low");
        if (fill_credit) fail("fill_credit high while rst_n is low");
      end

      // Drive garbage that the block must ignore
      if (!core_release_soon) begin
        spill_credit <= chance(30);
        fill_valid <= chance(30);
        fill_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end else begin
      if (in_reset) begin
        in_reset = 0;
        rise_cycle = cycle;
        initial_pulses = 0;
        credits_to_return = l1_buffers;
        if (l1_buffers < 1 || l1_buffers > 15) fail($sformatf("testbench: the L1 grants %0d spill credits, 1 to 15 allowed", l1_buffers));
      end
      since = cycle - rise_cycle;

      if (since < 16) begin
        // The block holds the link quiet for 16 cycles and ignores its inputs
        if (spill_valid) fail($sformatf("spill_valid high in cycle %0d after rst_n rose", since));
        if (fill_credit) fail($sformatf("fill_credit high in cycle %0d after rst_n rose", since));
        if (since < 15) begin
          spill_credit <= chance(30);
          fill_valid <= chance(30);
          fill_data <= {$urandom, $urandom, $urandom, $urandom};
        end
      end else begin
        // Count fill credits, the first 4 in consecutive cycles from 16 to 20
        if (fill_credit) begin
          if (since <= 20) begin
            initial_pulses++;
            if (initial_pulses == 1) first_pulse = since;
            last_pulse = since;
          end
          fill_credits++;
          if (fill_credits > 4) fail("spill link: the block granted more than 4 fill credits");
        end
        if (since == 20 && !(initial_pulses == 4 && last_pulse == first_pulse + 3)) begin
          fail($sformatf("spill link: %0d fill credits in cycles 16 to 20 after rst_n rose, cycles %0d to %0d",
                         initial_pulses, first_pulse, last_pulse));
        end

        // Take a flit, then count the credit sent last cycle
        if (spill_valid) arrive(flit_t'(spill_data));
        credits_with_block += int'(credit_sent_last);
        credit_sent_last = 0;

        // Drain one flit a cycle in order
        if (held.size() > 0 && held[0].ready <= cycle) begin
          held_flit_t head;
          head = held.pop_front();
          if (head.flit.kind == KIND_SPILL) write_entries(head.flit, head.arrival);
          else if (head.flit.kind == KIND_READ) read_entries(head.flit, head.arrival);
          credits_to_return++;
        end

        // Return credits, from cycle 24 on, with withheld stretches
        if (hold_cycles > 0) hold_cycles--;
        else if (credit_hold_pct > 0 && chance(credit_hold_pct)) hold_cycles = random_range(4, 40);
        if (since >= 23 + credit_grant_delay && credits_to_return > 0 && !credit_freeze && hold_cycles == 0 &&
            cycle >= last_credit + credit_interval && credits_with_block + int'(credit_sent_last) < credit_cap) begin
          spill_credit <= 1'b1;
          credits_to_return--;
          credit_sent_last = 1;
          last_credit = cycle;
        end

        // Send a fill
        if (fill_credits > 0) begin
          if (fill_injection.size() > 0 && (since > 20 || fill_at_first_credit)) begin
            flit_t injected;
            injected = fill_injection.pop_front();
            fill_injected_since = since + 1;
            fill_valid <= 1'b1;
            fill_data <= injected;
            fill_credits--;
            fill_flit_total++;
            status_set(injected.tile, FILL_UNEXPECTED);
            if (log_flits) fill_log.push_back('{cycle: cycle + 1, flit: injected});
          end else begin
            int index;
            index = pick_fill();
            if (index >= 0) begin
              int r;
              r = ray_index(fills[index].flit.tile, fills[index].flit.slot);
              fill_valid <= 1'b1;
              fill_data <= fills[index].flit;
              fill_credits--;
              fill_flit_total++;
              read_delivered[r] = 1;
              read_delivery[r] = cycle + 1;
              if (log_flits) fill_log.push_back('{cycle: cycle + 1, flit: fills[index].flit});
              fills.delete(index);
            end
          end
        end
      end

      if (retire_valid && retire_ready) retire_ray(retire_tag);
    end
  end

endmodule
