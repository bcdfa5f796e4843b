// TSU top-level testbench

module tsu_tb;

  import tsu_tb_pkg::*;

  // Clocks, resets and test ports
  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   test_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Node, request, retire and hit ports
  logic [TILES-1:0] node_valid;
  logic [TILES-1:0] node_ready;
  node_t            node [TILES];
  logic [TILES-1:0] req_valid;
  logic [TILES-1:0] req_ready;
  logic [3:0]       req_slot [TILES];
  logic [31:0]      req_ptr [TILES];
  logic             retire_valid;
  logic             retire_ready;
  logic [6:0]       retire_tag;
  logic             hit_valid;
  logic [6:0]       hit_tag;
  logic [31:0]      hit_dist;

  // Spill link and ring
  logic             spill_valid;
  logic [127:0]     spill_data;
  logic             spill_credit;
  logic             fill_valid;
  logic [127:0]     fill_data;
  logic             fill_credit;
  logic             ring_in_valid;
  logic [15:0]      ring_in_data;
  logic             ring_out_valid;
  logic [15:0]      ring_out_data;

  logic             models_on = 1'b1;
  logic             ring_model_on = 1'b1;

  tsu dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .test_clk(test_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .node0_valid(node_valid[0]),
    .node0_ready(node_ready[0]),
    .node0_start(node[0].start),
    .node0_slot(node[0].slot),
    .node0_hit(node[0].hit),
    .node0_ptr(node[0].ptr),
    .node0_key(node[0].key),
    .node1_valid(node_valid[1]),
    .node1_ready(node_ready[1]),
    .node1_start(node[1].start),
    .node1_slot(node[1].slot),
    .node1_hit(node[1].hit),
    .node1_ptr(node[1].ptr),
    .node1_key(node[1].key),
    .node2_valid(node_valid[2]),
    .node2_ready(node_ready[2]),
    .node2_start(node[2].start),
    .node2_slot(node[2].slot),
    .node2_hit(node[2].hit),
    .node2_ptr(node[2].ptr),
    .node2_key(node[2].key),
    .node3_valid(node_valid[3]),
    .node3_ready(node_ready[3]),
    .node3_start(node[3].start),
    .node3_slot(node[3].slot),
    .node3_hit(node[3].hit),
    .node3_ptr(node[3].ptr),
    .node3_key(node[3].key),
    .node4_valid(node_valid[4]),
    .node4_ready(node_ready[4]),
    .node4_start(node[4].start),
    .node4_slot(node[4].slot),
    .node4_hit(node[4].hit),
    .node4_ptr(node[4].ptr),
    .node4_key(node[4].key),
    .node5_valid(node_valid[5]),
    .node5_ready(node_ready[5]),
    .node5_start(node[5].start),
    .node5_slot(node[5].slot),
    .node5_hit(node[5].hit),
    .node5_ptr(node[5].ptr),
    .node5_key(node[5].key),
    .node6_valid(node_valid[6]),
    .node6_ready(node_ready[6]),
    .node6_start(node[6].start),
    .node6_slot(node[6].slot),
    .node6_hit(node[6].hit),
    .node6_ptr(node[6].ptr),
    .node6_key(node[6].key),
    .node7_valid(node_valid[7]),
    .node7_ready(node_ready[7]),
    .node7_start(node[7].start),
    .node7_slot(node[7].slot),
    .node7_hit(node[7].hit),
    .node7_ptr(node[7].ptr),
    .node7_key(node[7].key),
    .req0_valid(req_valid[0]),
    .req0_ready(req_ready[0]),
    .req0_slot(req_slot[0]),
    .req0_ptr(req_ptr[0]),
    .req1_valid(req_valid[1]),
    .req1_ready(req_ready[1]),
    .req1_slot(req_slot[1]),
    .req1_ptr(req_ptr[1]),
    .req2_valid(req_valid[2]),
    .req2_ready(req_ready[2]),
    .req2_slot(req_slot[2]),
    .req2_ptr(req_ptr[2]),
    .req3_valid(req_valid[3]),
    .req3_ready(req_ready[3]),
    .req3_slot(req_slot[3]),
    .req3_ptr(req_ptr[3]),
    .req4_valid(req_valid[4]),
    .req4_ready(req_ready[4]),
    .req4_slot(req_slot[4]),
    .req4_ptr(req_ptr[4]),
    .req5_valid(req_valid[5]),
    .req5_ready(req_ready[5]),
    .req5_slot(req_slot[5]),
    .req5_ptr(req_ptr[5]),
    .req6_valid(req_valid[6]),
    .req6_ready(req_ready[6]),
    .req6_slot(req_slot[6]),
    .req6_ptr(req_ptr[6]),
    .req7_valid(req_valid[7]),
    .req7_ready(req_ready[7]),
    .req7_slot(req_slot[7]),
    .req7_ptr(req_ptr[7]),
    .retire_valid(retire_valid),
    .retire_ready(retire_ready),
    .retire_tag(retire_tag),
    .hit_valid(hit_valid),
    .hit_tag(hit_tag),
    .hit_dist(hit_dist),
    .spill_valid(spill_valid),
    .spill_data(spill_data),
    .spill_credit(spill_credit),
    .fill_valid(fill_valid),
    .fill_data(fill_data),
    .fill_credit(fill_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Generate clk from +period_ns and the other clocks at their own rates
  real         clk_period = 1.0;
  localparam real RING_HALF = 2.5;
  localparam real RING_PERIOD = 2.0 * RING_HALF;
  real         ring_half = RING_HALF;
  localparam real TEST_HALF = 0.625;
  bit          test_clk_free = 1;
  int          test_clk_budget = 0;
  real         last_test_edge = -100.0;
  real         last_shift_edge = -100.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    clock_period = clk_period;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.3;
    forever #(ring_half) ring_clk = ~ring_clk;
  end

  initial begin
    #0.11;
    forever begin
      if (test_clk_free || test_clk_budget > 0) begin
        #(TEST_HALF);
        test_clk = 1'b1;
        last_test_edge = $realtime;
        if (!test_clk_free) test_clk_budget--;
        #(TEST_HALF);
        test_clk = 1'b0;
        last_test_edge = $realtime;
      end else begin
        @(test_clk_free or test_clk_budget);
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Reference model and outside models
  tsu_model u_model (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (models_on),
    .node_valid   (node_valid),
    .node_ready   (node_ready),
    .node         (node),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_slot     (req_slot),
    .req_ptr      (req_ptr),
    .retire_valid (retire_valid),
    .retire_ready (retire_ready),
    .retire_tag   (retire_tag),
    .hit_valid    (hit_valid),
    .hit_tag      (hit_tag),
    .hit_dist     (hit_dist)
  );

  tsu_node_fetch u_fetch (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (models_on),
    .node_valid   (node_valid),
    .node_ready   (node_ready),
    .node         (node),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_slot     (req_slot),
    .req_ptr      (req_ptr),
    .retire_valid (retire_valid),
    .retire_ready (retire_ready),
    .retire_tag   (retire_tag),
    .hit_valid    (hit_valid),
    .hit_tag      (hit_tag),
    .hit_dist     (hit_dist)
  );

  tsu_l1_model u_l1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .enable       (models_on),
    .spill_valid  (spill_valid),
    .spill_data   (spill_data),
    .spill_credit (spill_credit),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .fill_credit  (fill_credit),
    .retire_valid (retire_valid),
    .retire_ready (retire_ready),
    .retire_tag   (retire_tag)
  );

  tsu_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .enable         (models_on && ring_model_on),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Count node cycles held by node_ready
  int unsigned node_stall_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && models_on) begin
      for (int t = 0; t < TILES; t++) if (node_valid[t] && !node_ready[t]) node_stall_cycles++;
    end
  end

  // Stop a run that hangs
  real watchdog_ns = 0.0;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Core reset, low for the given number of cycles at the port. Inputs
  // change at the falling edge, since Verilator makes a nonblocking
  // assignment in an initial block blocking.
  task automatic core_reset(int low_cycles);
    int unsigned first_low;
    @(negedge clk);
    first_low = cycle;
    core_release_at = first_low + low_cycles - 1;
    rst_n = 1'b0;
    models_on = 1'b1;
    core_fall_time.push_back($realtime);
    while (cycle != first_low + low_cycles - 2) @(negedge clk);
    core_release_soon = 1;
    while (cycle != first_low + low_cycles) @(negedge clk);
    rst_n = 1'b1;
    core_rise_time.push_back($realtime);
    @(negedge clk);
    core_release_soon = 0;
  endtask

  // Ring reset, low for the given number of ring cycles at the port
  task automatic ring_reset(int low_cycles);
    int unsigned first_low;
    @(negedge ring_clk);
    first_low = ring_cycle;
    ring_rst_n = 1'b0;
    ring_fall_time.push_back($realtime);
    while (ring_cycle != first_low + low_cycles - 2) @(negedge ring_clk);
    ring_release_soon = 1;
    while (ring_cycle != first_low + low_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_rise_time.push_back($realtime);
    @(negedge ring_clk);
    ring_release_soon = 0;
  endtask

  task automatic both_resets();
    fork
      core_reset(CORE_RESET_CYCLES);
      ring_reset(RING_RESET_CYCLES);
    join
  endtask

  // Ring accesses
  task automatic ring_wait(int id, output bit ack, output logic [15:0] data);
    int waited;
    waited = 0;
    while (!ring_results[id].done) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring access %0d never returned", id));
        break;
      end
    end
    ack = ring_results[id].ack;
    data = ring_results[id].data;
    if (ring_results[id].lost) ack = 0;
    ring_results.delete(id);
  endtask

  task automatic ring_read(int tile, logic [3:0] address, output logic [15:0] data);
    bit ack;
    ring_wait(ring_issue(0, tile, address, 16'($urandom), 0), ack, data);
    if (!ack) fail($sformatf("ring read of tile %0d address %0d not served", tile, address));
  endtask

  task automatic ring_write(int tile, logic [3:0] address, logic [15:0] data);
    bit ack;
    logic [15:0] returned;
    ring_wait(ring_issue(1, tile, address, data, 0), ack, returned);
    if (!ack) fail($sformatf("ring write of tile %0d address %0d not served", tile, address));
  endtask

  task automatic expect_register(int tile, logic [3:0] address, logic [15:0] expected);
    logic [15:0] data;
    ring_read(tile, address, data);
    if (data != expected) fail($sformatf("tile %0d address %0d reads %h, expected %h", tile, address, data, expected));
  endtask

  task automatic ring_wait_served(ref int ids [$]);
    bit ack;
    logic [15:0] data;
    foreach (ids[index]) begin
      ring_wait(ids[index], ack, data);
      if (!ack) fail($sformatf("ring access %0d not served", ids[index]));
    end
    ids.delete();
  endtask

  task automatic wait_ring_idle();
    int waited;
    waited = 0;
    while (!ring_idle || ring_queue.size() > 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000) begin
        fail("ring never went idle");
        break;
      end
    end
  endtask

  // Directed node ports
  function automatic node_t directed_node(int tile, int slot, bit start, logic [7:0] hit, logic [15:0] keys [8], bit leaf);
    node_t made;
    made.start = start;
    made.slot = 4'(slot);
    made.hit = hit;
    for (int lane = 0; lane < 8; lane++) begin
      made.ptr[32*lane +: 32] = hit[lane] ? make_pointer(tile, slot, leaf) : $urandom;
      made.key[16*lane +: 16] = hit[lane] ? keys[lane] : 16'($urandom);
    end
    return made;
  endfunction

  // Hits in lanes 0 upwards, nearer keys in higher lanes
  function automatic node_t spread_node(int tile, int slot, bit start, int hits);
    logic [15:0] keys [8];
    logic [7:0] hit;
    hit = '0;
    for (int lane = 0; lane < 8; lane++) begin
      keys[lane] = 16'h4400 - 16'(lane * 16);
      if (lane < hits) hit[lane] = 1'b1;
    end
    return directed_node(tile, slot, start, hit, keys, 0);
  endfunction

  task automatic wait_accept(int tile, output int unsigned accepted);
    int waited;
    waited = 0;
    accepted = 0;
    while (script_accept_cycle[tile].size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("tile %0d never accepted a directed node", tile));
        return;
      end
    end
    accepted = script_accept_cycle[tile].pop_front();
  endtask

  task automatic send_node(int tile, node_t made, output int unsigned accepted);
    script_accept_cycle[tile].delete();
    node_script[tile].push_back('{node: made, at_cycle: 0});
    wait_accept(tile, accepted);
  endtask

  task automatic wait_request(int tile, output request_record_t record);
    int waited;
    waited = 0;
    record = '{cycle: 0, slot: 4'hF, ptr: 32'h0};
    while (request_log[tile].size() == 0) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("tile %0d gave no request", tile));
        return;
      end
    end
    record = request_log[tile].pop_front();
  endtask

  function automatic bit take_retire(int tile, int slot);
    foreach (retire_log[index]) begin
      if (retire_log[index].tag == {3'(tile), 4'(slot)}) begin
        retire_log.delete(index);
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic wait_retire(int tile, int slot);
    int waited;
    waited = 0;
    while (!take_retire(tile, slot)) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("tile %0d slot %0d never retired", tile, slot));
        return;
      end
    end
  endtask

  // Answer every request of a directed tile with a leaf until the ray retires
  task automatic answer_until_retired(int tile, int slot);
    int waited;
    waited = 0;
    while (!take_retire(tile, slot)) begin
      while (request_log[tile].size() > 0) begin
        request_record_t record;
        record = request_log[tile].pop_front();
        node_script[tile].push_back('{node: spread_node(tile, record.slot, 0, 0), at_cycle: cycle + 2});
      end
      @(posedge clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("tile %0d slot %0d never retired", tile, slot));
        return;
      end
    end
  endtask

  // Stop new rays and let every ray finish
  task automatic drain(int limit);
    int waited;
    note("draining");
    starts_enabled = 0;
    draining = 1;
    waited = 0;
    while (!(u_model.idle() && u_fetch.idle() && u_l1.idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("rays still in flight %0d cycles after traffic stopped", limit));
        u_model.report_stuck();
        break;
      end
    end
    draining = 0;
    note($sformatf("drained in %0d cycles", waited));
  endtask

  task automatic check_all_status();
    int ids [TILES];
    for (int t = 0; t < TILES; t++) ids[t] = ring_issue(0, t, REG_STATUS, 16'h0, 0);
    for (int t = 0; t < TILES; t++) begin
      bit ack;
      logic [15:0] data;
      ring_wait(ids[t], ack, data);
    end
  endtask

  // Finish a run
  task automatic finish_run(int drain_limit);
    drain(drain_limit);
    wait_cycles(64);
    u_l1.final_check();
    check_all_status();
    wait_ring_idle();
    note($sformatf("%0d requests and %0d retires checked, %0d entries culled", requests_checked, retires_checked, entries_culled));
    note($sformatf("%0d spill writes, %0d refill reads, %0d fills on the link, %0d seen to land and %0d to be dropped",
                   spill_flit_total, read_flit_total, fill_flit_total, fills_landed, fills_dropped));
    if (errors == 0) begin
      note($sformatf("run %s passed", test_name));
      $display("BENCH PASS");
    end else begin
      note($sformatf("run %s failed with %0d errors", test_name, errors));
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic power_on();
    note("power-on reset");
    fork
      core_reset(CORE_RESET_CYCLES + 8);
      ring_reset(RING_RESET_CYCLES + 2);
    join
    wait_cycles(32);
    expect_register(0, REG_ID, {9'b0, 4'(RAYS), 3'd0});
  endtask

  function automatic int unsigned nodes_accepted();
    int unsigned total;
    total = 0;
    for (int t = 0; t < TILES; t++) total += node_total[t];
    return total;
  endfunction

  task automatic random_traffic(int cycles);
    note($sformatf("random traffic for %0d cycles", cycles));
    starts_enabled = 1;
    wait_cycles(cycles);
  endtask

  // Shift-phase expectations, followed edge by edge
  localparam int SCAN_OFF = 0;
  localparam int SCAN_START = 1;
  localparam int SCAN_SHIFT = 2;
  localparam int SCAN_CAPTURE = 3;

  int           scan_state = SCAN_OFF;
  int           start_edges = 0;
  int           next_phase = 0;
  int           capture_edges = 0;
  logic [3:0]   raised = '0;
  logic [8:0]   tile_sample [TILES];
  logic [511:0] top_sample = '0;
  int unsigned  tile_changes [TILES];
  int unsigned  top_changes = 0;

  // Registers of tile t drive node_ready and the tile's chains
  function automatic logic [8:0] tile_outputs(int tile);
    return {node_ready[tile], scan_out[8 * tile + 9 +: 8]};
  endfunction

  // The top's registers drive every other output
  function automatic logic [511:0] top_outputs();
    logic [511:0] outputs;
    outputs = '0;
    outputs[8:0] = scan_out[8:0];
    outputs[16:9] = req_valid;
    outputs[17] = retire_valid;
    outputs[24:18] = retire_tag;
    outputs[25] = spill_valid;
    outputs[26] = fill_credit;
    outputs[27] = ring_out_valid;
    outputs[43:28] = ring_out_data;
    outputs[171:44] = spill_data;
    for (int t = 0; t < TILES; t++) outputs[172 + 36 * t +: 36] = {req_slot[t], req_ptr[t]};
    return outputs;
  endfunction

  function automatic void take_scan_samples();
    for (int t = 0; t < TILES; t++) tile_sample[t] = tile_outputs(t);
    top_sample = top_outputs();
  endfunction

  // An output may change only after a rising edge of its own phase
  function automatic void compare_scan_outputs(logic [3:0] allowed, string when);
    logic [511:0] top_now;
    for (int t = 0; t < TILES; t++) begin
      logic [8:0] now;
      now = tile_outputs(t);
      if (now != tile_sample[t]) begin
        if (!allowed[t / 2]) fail($sformatf("scan: tile %0d outputs changed %s, phases raised %b", t, when, allowed));
        tile_changes[t]++;
      end
      tile_sample[t] = now;
    end
    top_now = top_outputs();
    if (top_now != top_sample) begin
      if (!allowed[0]) fail($sformatf("scan: top outputs changed %s, phases raised %b", when, allowed));
      top_changes++;
    end
    top_sample = top_now;
  endfunction

  always @(posedge test_clk) begin
    raised = '0;
    case (scan_state)
      SCAN_START: begin
        start_edges++;
        if (start_edges == 3) begin
          raised = 4'b0001;
          next_phase = 1;
          scan_state = SCAN_SHIFT;
        end
      end
      SCAN_SHIFT: begin
        raised = 4'b0001 << next_phase;
        next_phase = (next_phase + 1) % 4;
        last_shift_edge = $realtime;
      end
      SCAN_CAPTURE: begin
        if (capture_edges == 0 && $realtime - last_shift_edge < 5.0)
          fail($sformatf("scan: capture edge %.2f ns after the last shift edge, at least 5 ns", $realtime - last_shift_edge));
        if (capture_edges % 4 == 0) raised = 4'b1111;
        capture_edges++;
      end
      default: ;
    endcase
  end

  always @(negedge test_clk) begin
    if (scan_state != SCAN_OFF) compare_scan_outputs(raised, "on a test_clk edge");
  end

  // Drive random fill into every chain
  always @(negedge test_clk) begin
    if (scan_mode) scan_in <= {$urandom, $urandom, 8'($urandom)};
  end

  // Check that scan_en is low in functional mode
  always @(scan_en or scan_mode) begin
    if (scan_en && !scan_mode) fail("scan: scan_en high in functional mode");
  end

  // Check that scan_en changes only while test_clk is stopped, with no
  // test_clk edge within 2 ns before a change or within 5 ns after it
  localparam real SCAN_EN_QUIET = 2.0;
  localparam real SCAN_EN_SETTLE = 5.0;

  real last_scan_en_change = -100.0;
  bit  scan_en_settling = 0;

  always @(scan_en) begin
    if ($realtime > 0.0) begin
      last_scan_en_change = $realtime;
      scan_en_settling = 1;
      if ($realtime - last_test_edge < SCAN_EN_QUIET) begin
        fail($sformatf("scan: scan_en changed %.2f ns after a test_clk edge, at least %.1f ns", $realtime - last_test_edge, SCAN_EN_QUIET));
      end
    end
  end

  always @(test_clk) begin
    if (scan_en_settling && $realtime - last_scan_en_change < SCAN_EN_SETTLE) begin
      fail($sformatf("scan: first test_clk edge %.2f ns after scan_en changed, at least %.1f ns",
                     $realtime - last_scan_en_change, SCAN_EN_SETTLE));
    end
    scan_en_settling = 0;
  end

  task automatic stop_test_clk();
    test_clk_free = 0;
    #(4.0 * TEST_HALF);
  endtask

  task automatic test_clk_edges(int count);
    test_clk_budget = count;
    wait (test_clk_budget == 0);
    #(TEST_HALF + 0.7);
  endtask

  // Switch the clock muxes while clk, ring_clk and every phase are low
  task automatic set_scan_mode(bit value);
    @(negedge ring_clk);
    @(negedge clk);
    #0.1;
    scan_mode = value;
  endtask

  task automatic set_scan_en(bit value);
    if (value == 0) begin
      if (scan_state != SCAN_SHIFT || next_phase != 0) fail("testbench: shift must stop on an edge that raised phase 3");
    end else if (scan_state == SCAN_CAPTURE) begin
      if (capture_edges < 2 || (capture_edges - 1) % 4 == 0) fail("testbench: capture must stop 1 to 3 edges after a capture edge");
    end

    // Wait 0.1 ns past the quiet time, so that rounding to the time precision cannot land on it
    if ($realtime - last_test_edge < SCAN_EN_QUIET) #(SCAN_EN_QUIET + 0.1 - ($realtime - last_test_edge));
    take_scan_samples();
    scan_en = value;
    #0.3;
    compare_scan_outputs(4'b0000, $sformatf("when scan_en changed to %0d", value));
    if (value == 0) begin
      scan_state = SCAN_CAPTURE;
      capture_edges = 0;
    end else begin
      scan_state = SCAN_SHIFT;
      next_phase = 0;
    end

    // Keep test_clk stopped while scan_en settles
    #(SCAN_EN_SETTLE - 0.3);
  endtask

  task automatic scan_enter();
    @(negedge clk);
    models_on = 1'b0;
    wait_cycles(4);
    stop_test_clk();
    set_scan_mode(1);
    take_scan_samples();
    scan_en = 1'b1;
    scan_state = SCAN_START;
    start_edges = 0;
    for (int t = 0; t < TILES; t++) tile_changes[t] = 0;
    top_changes = 0;
    #(SCAN_EN_SETTLE);
  endtask

  task automatic scan_exit();
    set_scan_mode(0);
    scan_state = SCAN_OFF;
    test_clk_free = 1;
    note($sformatf("scan: output changes by tile %0d %0d %0d %0d %0d %0d %0d %0d, top %0d",
                   tile_changes[0], tile_changes[1], tile_changes[2], tile_changes[3],
                   tile_changes[4], tile_changes[5], tile_changes[6], tile_changes[7], top_changes));
  endtask

  // Both resets at their minimum length with every model back on
  task automatic recover();
    note("both resets after the test modes");
    both_resets();
    wait_cycles(32);
  endtask

  // Node port rules and the status bits they set
  task automatic case_node_rules();
    int unsigned accepted;
    logic [15:0] count;
    note("case node_port_rules: node port rules and STATUS");
    manual_tile[1] = 1;
    send_node(1, spread_node(1, 0, 1, 3), accepted);
    send_node(1, spread_node(1, 0, 1, 2), accepted);
    send_node(1, spread_node(1, 5, 0, 2), accepted);
    send_node(1, spread_node(1, 9, 1, 2), accepted);
    update_script.push_back('{tag: {3'd2, 4'd12}, distance: 32'h3F80_0000, at_cycle: 0});
    send_node(1, spread_node(1, 6, 1, 0), accepted);
    wait_retire(1, 6);
    answer_until_retired(1, 0);
    wait_cycles(120);
    expect_register(1, REG_STATUS, 16'h0007);
    expect_register(2, REG_STATUS, 16'h0004);
    expect_register(3, REG_STATUS, 16'h0000);
    ring_write(1, REG_STATUS, 16'h0003);
    wait_cycles(120);
    expect_register(1, REG_STATUS, 16'h0004);
    ring_write(1, REG_STATUS, 16'hFFFF);
    ring_write(2, REG_STATUS, 16'h0004);
    wait_cycles(120);
    expect_register(1, REG_STATUS, 16'h0000);
    expect_register(2, REG_STATUS, 16'h0000);
    ring_read(1, REG_NODE_COUNT, count);
    if (count != 16'(node_total[1])) fail($sformatf("tile 1 NODE_COUNT reads %0d after %0d nodes", count, node_total[1]));
    manual_tile[1] = 0;
  endtask

  // Answer a directed tile's request with a node without hits
  task automatic answer_empty(int tile, int slot);
    int unsigned accepted;
    send_node(tile, spread_node(tile, slot, 0, 0), accepted);
  endtask

  // The tile's next request is the given slot and lane of a directed node
  task automatic expect_lane(int tile, int slot, node_t made, int lane, string what);
    request_record_t record;
    wait_request(tile, record);
    if (record.slot != 4'(slot) || record.ptr != made.ptr[32*lane +: 32]) begin
      fail($sformatf("%s: request %h for slot %0d, expected slot %0d lane %0d %h",
                     what, record.ptr, record.slot, slot, lane, made.ptr[32*lane +: 32]));
    end
  endtask

  // Start a directed ray, expect its first request from the given lane, then
  // set its distance
  task automatic start_ray(int tile, int slot, logic [7:0] hit, logic [15:0] keys [8], int first_lane,
                           logic [31:0] distance, string what, output node_t start);
    int unsigned accepted;
    start = directed_node(tile, slot, 1, hit, keys, 0);
    send_node(tile, start, accepted);
    expect_lane(tile, slot, start, first_lane, {what, ", first request"});
    update_script.push_back('{tag: {3'(tile), 4'(slot)}, distance: distance, at_cycle: 0});
    wait_cycles(2);
  endtask

  // Take keys with the sign bit set as zero, in lane order (D9). The second
  // ray tells zero from any other value: its negative key in lane 0 ties with
  // the key 0 in lane 1, so lane order puts lane 0 first, and a distance
  // whose upper 16 bits are zero culls neither that key nor lane 2's.
  task automatic case_negative_keys();
    logic [15:0] keys [8];
    node_t start;
    note("case negative_key: keys 16'h8000 and 16'hC000");
    manual_tile[2] = 1;
    keys = '{16'h3F80, 16'h8000, 16'hC000, 16'h4000, 16'h0, 16'h0, 16'h0, 16'h0};
    start_ray(2, 1, 8'h0F, keys, 1, 32'h3000_0000, "D9", start);
    answer_empty(2, 1);
    expect_lane(2, 1, start, 2, "D9: second request");
    answer_empty(2, 1);
    wait_retire(2, 1);
    if (request_log[2].size() != 0) fail("D9: an entry with a key above the distance was requested");
    note("case negative_key: key 16'h8000 in lane 0 and 16'hFFFF in lane 2 against key 0 in lane 1, distance 32'h0000_1234");
    keys = '{16'h8000, 16'h0000, 16'hFFFF, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
    start_ray(2, 3, 8'h07, keys, 0, 32'h0000_1234, "D9: negative key in lane 0 against key 0 in lane 1", start);
    for (int lane = 1; lane < 3; lane++) begin
      answer_empty(2, 3);
      expect_lane(2, 3, start, lane, $sformatf("D9: distance 32'h0000_1234, request %0d", lane + 1));
    end
    answer_empty(2, 3);
    wait_retire(2, 3);
    manual_tile[2] = 0;
  endtask

  // Send an update with the answer to its leaf, then restart the slot (D3)
  task automatic case_late_update();
    int unsigned accepted;
    int unsigned due;
    logic [15:0] keys [8];
    node_t restart;
    request_record_t record;
    note("case late_hit_update: update in the cycle of the leaf's answer, then a new ray in the slot");
    manual_tile[3] = 1;
    keys = '{16'h4000, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
    send_node(3, directed_node(3, 2, 1, 8'h01, keys, 1), accepted);
    wait_request(3, record);
    due = cycle + 4;
    update_script_sent.delete();
    script_accept_cycle[3].delete();
    update_script.push_back('{tag: {3'd3, 4'd2}, distance: 32'h3000_1234, at_cycle: due});
    node_script[3].push_back('{node: spread_node(3, 2, 0, 0), at_cycle: due});
    wait_accept(3, accepted);
    wait_retire(3, 2);
    if (update_script_sent.size() != 1 || update_script_sent[0] != accepted) begin
      fail("D3: update and answer did not meet in one cycle");
    end
    keys = '{16'h7000, 16'h7F00, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
    restart = directed_node(3, 2, 1, 8'h03, keys, 1);
    send_node(3, restart, accepted);
    wait_request(3, record);
    if (record.ptr != restart.ptr[31:0]) fail("D3: the new ray culled its nearest child");
    send_node(3, spread_node(3, 2, 0, 0), accepted);
    wait_request(3, record);
    if (record.ptr != restart.ptr[63:32]) fail("D3: the new ray culled its second child");
    send_node(3, spread_node(3, 2, 0, 0), accepted);
    wait_retire(3, 2);
    manual_tile[3] = 0;
  endtask

  // A fill that no read asked for is dropped and leaves the ray as it was
  task automatic case_unexpected_fill();
    int unsigned accepted;
    request_record_t record;
    flit_t fill;
    note("case unexpected_fill: fills with no read outstanding");
    manual_tile[6] = 1;
    send_node(6, spread_node(6, 0, 1, 2), accepted);
    wait_request(6, record);
    fill = '0;
    fill.kind = KIND_FILL;
    fill.two = 1'b1;
    fill.tile = 3'd6;
    fill.slot = 4'd0;
    fill.entry0 = {32'hDEAD_0001, 16'h0100};
    fill.entry1 = {32'hDEAD_0002, 16'h0100};
    fill_injection.push_back(fill);
    fill.slot = 4'd5;
    fill_injection.push_back(fill);
    wait_cycles(60);
    send_node(6, spread_node(6, 0, 0, 0), accepted);
    answer_until_retired(6, 0);
    wait_cycles(120);
    expect_register(6, REG_STATUS, 16'h0008);
    ring_write(6, REG_STATUS, 16'h0008);
    manual_tile[6] = 0;
  endtask

  // Write REFILL_THRESHOLD above 6 (D12)
  task automatic case_threshold_bound();
    note("case threshold_above_six: REFILL_THRESHOLD writes up to 7");
    for (int t = 0; t < TILES; t += 5) begin
      ring_write(t, REG_REFILL_THRESHOLD, 16'h0007);
      expect_register(t, REG_REFILL_THRESHOLD, 16'h0006);
      ring_write(t, REG_REFILL_THRESHOLD, 16'h0000);
      expect_register(t, REG_REFILL_THRESHOLD, 16'h0000);
      ring_write(t, REG_REFILL_THRESHOLD, 16'h0006);
      expect_register(t, REG_REFILL_THRESHOLD, 16'h0006);
      ring_write(t, REG_REFILL_THRESHOLD, 16'h0004);
    end
  endtask

  // Slots that wait for nodes when rst_n falls start again right after it
  task automatic case_reset_waiting_slots();
    int waiting;
    int waited;
    note("case reset_with_traffic_in_flight: core reset while slots wait for answers and updates");
    answer_latency_min = 12;
    answer_latency_max = 30;
    update_pct = 40;
    random_traffic(300);
    waited = 0;
    do begin
      @(posedge clk);
      waiting = 0;
      for (int t = 0; t < TILES; t++) if (u_fetch.pending_answers(t) > 0) waiting++;
      waited++;
    end while (waiting < 6 && waited < 500);
    note($sformatf("%0d tiles wait for answers at the reset", waiting));
    core_reset(CORE_RESET_CYCLES);
    random_traffic(400);
    drain(8000);
    answer_latency_min = 8;
    answer_latency_max = 8;
    update_pct = 20;
  endtask

  // Shift, stop, capture, shift, driven edge by edge
  task automatic case_scan_sequence();
    note("case shift_capture_shift: shift, stop, capture and shift edge by edge");
    scan_enter();
    test_clk_edges(2);
    rst_n = 1'b0;
    for (int edge_count = 0; edge_count < 4; edge_count++) test_clk_edges(1);
    test_clk_edges(4 * 6);
    set_scan_en(0);
    test_clk_edges(1);
    test_clk_edges(2);
    rst_n = 1'b1;
    set_scan_en(1);
    test_clk_edges(4 * 6);
    set_scan_en(0);
    test_clk_edges(1);
    test_clk_edges(1);
    scan_exit();
    recover();
  endtask

  // Send nodes back to back while the spill link has no credit (D1)
  task automatic case_spill_stall();
    note("case spill_stall_back_to_back: push stage stalls on spill credits with nodes back to back");
    start_hit_pct = 100;
    hit_pct = 90;
    leaf_pct = 60;
    max_nodes_per_ray = 4;
    answer_latency_min = 1;
    answer_latency_max = 3;
    answer_batch = 6;
    update_pct = 0;
    node_stall_cycles = 0;
    random_traffic(40);
    credit_freeze = 1;
    wait_cycles(400);
    note($sformatf("%0d node cycles held by node_ready while the link had no credit", node_stall_cycles));
    if (node_stall_cycles == 0) fail("D1: the push stage never stalled");
    credit_freeze = 0;
    wait_cycles(200);
    drain(12000);
    answer_batch = 0;
  endtask

  // Reset the core with fills and flits in flight (D5)
  task automatic case_core_reset_link();
    int waited;
    note("case core_reset_link_busy: core reset with fills in flight");
    l1_buffers = 15;
    l1_latency_min = 4;
    l1_latency_max = 16;
    fill_latency_min = 4;
    fill_latency_max = 16;
    start_hit_pct = 70;
    hit_pct = 70;
    leaf_pct = 65;
    max_nodes_per_ray = 24;
    answer_latency_min = 6;
    answer_latency_max = 12;
    update_pct = 20;
    random_traffic(500);
    waited = 0;
    while (!u_l1.fills_in_flight() && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (!u_l1.fills_in_flight()) fail("D5: no fill in flight to reset");
    core_reset(CORE_RESET_CYCLES);
    random_traffic(500);
    drain(12000);
  endtask

  // Overflow by one entry, which spills at depth 0 (D4)
  task automatic case_odd_overflow();
    int unsigned accepted;
    request_record_t record;
    int writes;
    int reads;
    note("case refill_depth_one: overflow by one entry");
    manual_tile[4] = 1;
    log_flits = 1;
    spill_log.delete();
    send_node(4, spread_node(4, 3, 1, 8), accepted);
    wait_request(4, record);
    send_node(4, spread_node(4, 3, 0, 2), accepted);
    answer_until_retired(4, 3);
    writes = 0;
    reads = 0;
    foreach (spill_log[index]) begin
      flit_t flit;
      flit = spill_log[index].flit;
      if (flit.tile != 3'd4 || flit.slot != 4'd3) continue;
      if (flit.kind == KIND_SPILL) begin
        writes++;
        if (flit.two || flit.depth != 0) fail($sformatf("D4: spill write of %0d entries at depth %0d", flit.two ? 2 : 1, flit.depth));
      end else begin
        reads++;
        if (flit.two || flit.depth != 0) fail($sformatf("D4: refill read of %0d entries at depth %0d", flit.two ? 2 : 1, flit.depth));
      end
    end
    if (writes != 1 || reads < 1) fail($sformatf("D4: %0d spill writes and %0d reads, expected 1 and at least 1", writes, reads));
    log_flits = 0;
    manual_tile[4] = 0;
  endtask

  // Bring a ray to count 6, spilled depth 2 and a read outstanding (D2)
  task automatic fill_push_prepare(int tile);
    int unsigned accepted;
    request_record_t record;
    int r;
    int waited;
    bit seen;
    r = ray_index(tile, 4);
    fill_hold[r] = 1;
    fill_release_cycle[r] = 32'hFFFF_FFFF;
    send_node(tile, spread_node(tile, 4, 1, 8), accepted);
    wait_request(tile, record);
    send_node(tile, spread_node(tile, 4, 0, 3), accepted);
    wait_request(tile, record);
    send_node(tile, spread_node(tile, 4, 0, 0), accepted);
    wait_request(tile, record);
    seen = 0;
    waited = 0;
    while (!seen && waited < 500) begin
      @(posedge clk);
      waited++;
      foreach (spill_log[index]) begin
        if (spill_log[index].flit.tile == 3'(tile) && spill_log[index].flit.slot == 4'd4 &&
            spill_log[index].flit.kind == KIND_READ) seen = 1;
      end
    end
    if (!seen) fail($sformatf("D2: tile %0d sent no refill read at count 6", tile));
    wait_cycles(l1_latency_max + 4);
  endtask

  // Deliver the fill a given number of cycles after the answer (D2)
  task automatic fill_push_collide(int tile, int unsigned due, int offset, int hits);
    int unsigned accepted;
    int unsigned delivered;
    int r;
    int waited;
    r = ray_index(tile, 4);
    fill_release_cycle[r] = due + offset;
    script_accept_cycle[tile].delete();
    node_script[tile].push_back('{node: spread_node(tile, 4, 0, hits), at_cycle: due});
    wait_accept(tile, accepted);
    delivered = 0;
    waited = 0;
    while (delivered == 0 && waited < 200) begin
      @(posedge clk);
      waited++;
      foreach (fill_log[index]) begin
        if (fill_log[index].flit.tile == 3'(tile) && fill_log[index].flit.slot == 4'd4) delivered = fill_log[index].cycle;
      end
    end
    fill_hold[r] = 0;
    note($sformatf("D2: tile %0d, %0d hits, fill %0d cycles after the node", tile, hits, int'(delivered) - int'(accepted)));
  endtask

  int tiles_done = 0;
  int rays_finished [TILES];

  task automatic case_fill_push();
    int unsigned due;
    note("case fill_meets_push: fill and push of one ray meet");
    for (int t = 0; t < TILES; t++) begin
      manual_tile[t] = 1;
      ring_write(t, REG_REFILL_THRESHOLD, 16'h0006);
    end
    wait_cycles(120);
    log_flits = 1;
    for (int variant = 0; variant < 2; variant++) begin
      spill_log.delete();
      fill_log.delete();
      tiles_done = 0;
      for (int t = 0; t < TILES; t++) begin
        automatic int tile = t;
        fork
          begin
            fill_push_prepare(tile);
            tiles_done++;
          end
        join_none
      end
      wait (tiles_done == TILES);
      due = cycle + 12;
      tiles_done = 0;
      for (int t = 0; t < TILES; t++) begin
        automatic int tile = t;
        automatic int hits = (variant == 0) ? 4 : 2;
        fork
          begin
            fill_push_collide(tile, due + 4 * tile, tile - 2, hits);
            answer_until_retired(tile, 4);
            tiles_done++;
          end
        join_none
      end
      wait (tiles_done == TILES);
    end
    log_flits = 0;
    for (int t = 0; t < TILES; t++) begin
      ring_write(t, REG_REFILL_THRESHOLD, 16'h0004);
      manual_tile[t] = 0;
    end
  endtask

  // Bring a ray to count 6 with spilled depth 2, so that it sends a read
  task automatic ray_to_first_read(int tile, int slot, output request_record_t third);
    int unsigned accepted;
    request_record_t record;
    send_node(tile, spread_node(tile, slot, 1, 8), accepted);
    wait_request(tile, record);
    send_node(tile, spread_node(tile, slot, 0, 3), accepted);
    wait_request(tile, record);
    send_node(tile, spread_node(tile, slot, 0, 0), accepted);
    wait_request(tile, third);
  endtask

  // Queue flits with no link credit. A read must leave behind the ray's
  // queued spill writes, and a fill must be dropped when the ray spilled
  // after its read, even while the read was still queued. The L1 counts
  // fill credits only from its own release.
  task automatic case_link_order();
    int unsigned accepted;
    int unsigned flits_before;
    request_record_t record;
    note("case read_behind_spills, spill_after_read and fill_credit_schedule: flits queued with no link credit");
    manual_tile[1] = 1;
    manual_tile[2] = 1;
    ring_write(1, REG_REFILL_THRESHOLD, 16'h0006);
    ring_write(2, REG_REFILL_THRESHOLD, 16'h0006);
    credit_freeze = 1;
    core_reset(CORE_RESET_CYCLES);
    wait_cycles(40);
    flits_before = spill_flit_total + read_flit_total;
    ray_to_first_read(1, 2, record);
    ray_to_first_read(2, 3, record);
    send_node(2, spread_node(2, 3, 0, 4), accepted);
    wait_cycles(50);
    if (spill_flit_total + read_flit_total != flits_before) fail("link counterexamples: flits left the block with no credit");
    credit_freeze = 0;
    send_node(1, spread_node(1, 2, 0, 0), accepted);
    fork
      answer_until_retired(1, 2);
      answer_until_retired(2, 3);
    join
    ring_write(1, REG_REFILL_THRESHOLD, 16'h0004);
    ring_write(2, REG_REFILL_THRESHOLD, 16'h0004);
    manual_tile[1] = 0;
    manual_tile[2] = 0;
  endtask

  // Grow a ray until one more spill would pass depth 255, then finish it.
  // Every answer of 8 hits lands on 7 entries and spills 7, so 36 answers
  // reach depth 252 and the 37th loses the 7 entries that were on the stack.
  task automatic depth_overflow_ray(int tile, int slot);
    int unsigned accepted;
    request_record_t record;
    int r;
    int held;
    r = ray_index(tile, slot);
    send_node(tile, spread_node(tile, slot, 1, 8), accepted);
    for (int step = 0; step < 36; step++) begin
      wait_request(tile, record);
      send_node(tile, spread_node(tile, slot, 0, 8), accepted);
    end
    wait_request(tile, record);
    wait_cycles(60);
    if (u_l1.depth_known[r] != 252) fail($sformatf("depth overflow: tile %0d spilled depth %0d before the overflow, expected 252", tile, u_l1.depth_known[r]));

    // Overflow, and drop the lost entries from the reference stack
    held = u_model.entries_held(tile, slot);
    send_node(tile, spread_node(tile, slot, 0, 8), accepted);
    u_model.drop_entries(tile, slot, held - 7, 7);
    status_set(tile, DEPTH_OVERFLOW);
    wait_cycles(60);
    if (u_l1.depth_known[r] != 252) fail($sformatf("depth overflow: tile %0d spilled depth %0d after the overflow, expected 252", tile, u_l1.depth_known[r]));
    expect_register(tile, REG_STATUS, 16'h0010);

    // Pop every remaining entry in order
    answer_until_retired(tile, slot);
    ring_write(tile, REG_STATUS, 16'h0010);
    wait_cycles(120);
    expect_register(tile, REG_STATUS, 16'h0000);
  endtask

  task automatic case_depth_overflow();
    note("case depth_overflow: a spill that would pass depth 255 on tiles 0 and 5");
    manual_tile[0] = 1;
    manual_tile[5] = 1;
    fork
      depth_overflow_ray(0, 2);
      depth_overflow_ray(5, 1);
    join
    note($sformatf("deepest spill %0d entries", deepest_spill));
    manual_tile[0] = 0;
    manual_tile[5] = 0;
  endtask

  // Bring a ray to count 6 with 2 entries spilled, its read sent and its
  // fill held back by the L1
  task automatic ray_to_held_read(int tile, int slot);
    request_record_t record;
    fill_hold[ray_index(tile, slot)] = 1;
    fill_release_cycle[ray_index(tile, slot)] = 32'hFFFF_FFFF;
    ray_to_first_read(tile, slot, record);
  endtask

  // Fill a tile's fill buffers with fills that cannot land. With req_ready
  // low, the tile's request path fills and the remaining rays stay ready to
  // pop, so their fills wait. The block must then hold further fills for the
  // tile rather than pass them in.
  task automatic case_fill_buffers_full();
    int unsigned accepted;
    note("case fill_buffers_full: fills for rays that wait to pop, one tile at a time");
    for (int t = 0; t < TILES; t++) begin
      manual_tile[t] = 1;
      ring_write(t, REG_REFILL_THRESHOLD, 16'h0006);
    end
    wait_cycles(120);
    tiles_done = 0;
    for (int t = 0; t < TILES; t++) begin
      automatic int tile = t;
      fork
        begin
          for (int slot = 0; slot < RAYS; slot++) ray_to_held_read(tile, slot);
          tiles_done++;
        end
      join_none
    end
    wait (tiles_done == TILES);
    wait_cycles(l1_latency_max + 8);

    for (int t = 0; t < TILES; t++) begin
      int unsigned fills_before;
      fills_before = fill_flit_total;
      request_block[t] = 1;
      wait_cycles(2);
      script_accept_cycle[t].delete();
      for (int slot = 0; slot < RAYS; slot++) node_script[t].push_back('{node: spread_node(t, slot, 0, 0), at_cycle: 0});
      for (int slot = 0; slot < RAYS; slot++) wait_accept(t, accepted);
      wait_cycles(20);
      for (int slot = 0; slot < RAYS; slot++) fill_hold[ray_index(t, slot)] = 0;
      wait_cycles(100);
      note($sformatf("tile %0d: %0d fills sent while req_ready was low", t, fill_flit_total - fills_before));
      request_block[t] = 0;
      rays_finished[t] = 0;
      for (int slot = 0; slot < RAYS; slot++) begin
        automatic int tile = t;
        automatic int ray = slot;
        fork
          begin
            answer_until_retired(tile, ray);
            rays_finished[tile]++;
          end
        join_none
      end
      while (rays_finished[t] != RAYS) @(posedge clk);
    end
    for (int t = 0; t < TILES; t++) begin
      ring_write(t, REG_REFILL_THRESHOLD, 16'h0004);
      manual_tile[t] = 0;
    end
  endtask

  // Keep a read waiting behind spill captures of other rays. Slot 1's
  // spill is captured before slot 0 pops to the threshold, and slots 2 to 6
  // follow in pipeline order. After a capture that kept the read waiting,
  // the next free record goes to the read, so the tile sends spills of at
  // most 2 other rays after the burst and before the read. The delay and
  // the L1's credit pace move the read's first cycle against the records.
  task automatic read_after_spills(int tile, int delay);
    int unsigned accepted;
    int unsigned burst_cycle;
    int unsigned request_cycle;
    int unsigned read_cycle;
    request_record_t record;
    bit passing [SLOTS];
    int passed;

    // Slot 0 at count 7 with 2 entries spilled, the others at count 7
    send_node(tile, spread_node(tile, 0, 1, 8), accepted);
    wait_request(tile, record);
    send_node(tile, spread_node(tile, 0, 0, 3), accepted);
    wait_request(tile, record);
    for (int slot = 1; slot < RAYS; slot++) begin
      send_node(tile, spread_node(tile, slot, 1, 8), accepted);
      wait_request(tile, record);
    end
    wait_cycles(40);

    // Slot 1 spills, slot 0 pops to the threshold behind it, the rest spill
    burst_cycle = cycle;
    script_accept_cycle[tile].delete();
    node_script[tile].push_back('{node: spread_node(tile, 1, 0, 8), at_cycle: burst_cycle});
    node_script[tile].push_back('{node: spread_node(tile, 0, 0, 0), at_cycle: burst_cycle + 1 + delay});
    for (int slot = 2; slot < RAYS; slot++) node_script[tile].push_back('{node: spread_node(tile, slot, 0, 8), at_cycle: 0});

    // Wait for the read of slot 0
    read_cycle = 0;
    for (int waited = 0; waited < 2000 && read_cycle == 0; waited++) begin
      @(posedge clk);
      foreach (spill_log[index]) begin
        flit_t flit;
        flit = spill_log[index].flit;
        if (flit.tile == 3'(tile) && flit.slot == 4'd0 && flit.kind == KIND_READ && spill_log[index].cycle > burst_cycle &&
            read_cycle == 0) read_cycle = spill_log[index].cycle;
      end
    end
    request_cycle = 0;
    foreach (request_log[tile][index]) begin
      if (request_log[tile][index].slot == 4'd0 && request_cycle == 0) request_cycle = request_log[tile][index].cycle;
    end

    // Find the rays that spilled after the burst and before the read
    for (int slot = 0; slot < SLOTS; slot++) passing[slot] = 0;
    foreach (spill_log[index]) begin
      flit_t flit;
      flit = spill_log[index].flit;
      if (flit.tile == 3'(tile) && flit.kind == KIND_SPILL && flit.slot != 4'd0 && spill_log[index].cycle > burst_cycle &&
          spill_log[index].cycle < read_cycle) passing[flit.slot] = 1;
    end
    passed = 0;
    for (int slot = 0; slot < SLOTS; slot++) passed += passing[slot];
    note($sformatf("tile %0d, delay %0d, %0d credits at most: request in cycle %0d, read in cycle %0d after spills of %0d other rays",
                   tile, delay, credit_cap, request_cycle, read_cycle, passed));
    if (request_cycle == 0 || read_cycle == 0) fail($sformatf("read fairness: tile %0d gave no request or no read for slot 0", tile));
    else if (passed > 2) fail($sformatf("read fairness: tile %0d sent spills of %0d other rays ahead of a waiting read", tile, passed));

    // Finish every ray
    rays_finished[tile] = 0;
    for (int slot = 0; slot < RAYS; slot++) begin
      automatic int ray = slot;
      fork
        begin
          answer_until_retired(tile, ray);
          rays_finished[tile]++;
        end
      join_none
    end
    while (rays_finished[tile] != RAYS) @(posedge clk);
  endtask

  task automatic case_read_after_spills();
    note("case read_after_spills: a waiting read against back-to-back spills of other rays");
    log_flits = 1;
    spill_log.delete();
    fill_log.delete();
    manual_tile[0] = 1;
    manual_tile[7] = 1;
    ring_write(0, REG_REFILL_THRESHOLD, 16'h0006);
    ring_write(7, REG_REFILL_THRESHOLD, 16'h0006);
    wait_cycles(120);

    // Run with credits at once, then with the L1 holding the block to 2
    // credits and returning one every third cycle
    for (int pace = 0; pace < 2; pace++) begin
      credit_cap = (pace == 0) ? 15 : 2;
      credit_interval = (pace == 0) ? 1 : 3;
      for (int delay = 0; delay < 2; delay++) begin
        fork
          read_after_spills(0, delay);
          read_after_spills(7, delay);
        join
      end
    end
    credit_cap = 15;
    credit_interval = 1;
    ring_write(0, REG_REFILL_THRESHOLD, 16'h0004);
    ring_write(7, REG_REFILL_THRESHOLD, 16'h0004);
    manual_tile[0] = 0;
    manual_tile[7] = 0;
    log_flits = 0;
  endtask

  // Meet a due read with one-entry spills of other rays. Slot 0 pops to the
  // threshold in cycle 5 after its node is taken, so its read is due from
  // cycle 6, and the push of a node taken 2 or more cycles after slot 0's is
  // captured in cycle 6 or later. Each such capture finds the read already
  // in the record or keeps it waiting, so at most one of their records may
  // leave ahead of the read. The tile starts with both flit credits, so the
  // one-flit records follow each other without waiting for the link. A
  // pipeline stage added ahead of the push register delays the pop and the
  // captures alike, so the 2-cycle offset holds for any latency up to the
  // bound of 8.
  task automatic read_meets_spills(int tile, int gap);
    int unsigned accepted;
    int unsigned taken [SLOTS];
    int unsigned request_cycle;
    int unsigned read_cycle;
    request_record_t record;
    bit passing [SLOTS];
    int passed;

    // Slot 0 at count 7 with 2 entries spilled, the others at count 7
    send_node(tile, spread_node(tile, 0, 1, 8), accepted);
    wait_request(tile, record);
    send_node(tile, spread_node(tile, 0, 0, 3), accepted);
    wait_request(tile, record);
    for (int slot = 1; slot < RAYS; slot++) begin
      send_node(tile, spread_node(tile, slot, 1, 8), accepted);
      wait_request(tile, record);
    end
    wait_cycles(40);

    // Slot 0 pops to the threshold, then slots 1 to 6 spill one entry each
    script_accept_cycle[tile].delete();
    node_script[tile].push_back('{node: spread_node(tile, 0, 0, 0), at_cycle: cycle + 2});
    node_script[tile].push_back('{node: spread_node(tile, 1, 0, 2), at_cycle: cycle + 2 + gap});
    for (int slot = 2; slot < RAYS; slot++) node_script[tile].push_back('{node: spread_node(tile, slot, 0, 2), at_cycle: 0});
    for (int slot = 0; slot < RAYS; slot++) wait_accept(tile, taken[slot]);

    // Wait for the read and the request of slot 0
    read_cycle = 0;
    for (int waited = 0; waited < 500 && read_cycle == 0; waited++) begin
      @(posedge clk);
      foreach (spill_log[index]) begin
        flit_t flit;
        flit = spill_log[index].flit;
        if (flit.tile == 3'(tile) && flit.slot == 4'd0 && flit.kind == KIND_READ && spill_log[index].cycle > taken[0] &&
            read_cycle == 0) read_cycle = spill_log[index].cycle;
      end
    end
    request_cycle = 0;
    foreach (request_log[tile][index]) begin
      if (request_log[tile][index].slot == 4'd0 && request_log[tile][index].cycle > taken[0] && request_cycle == 0) begin
        request_cycle = request_log[tile][index].cycle;
      end
    end

    // Count the rays captured from cycle 6 on that spilled ahead of the read
    for (int slot = 0; slot < SLOTS; slot++) passing[slot] = 0;
    foreach (spill_log[index]) begin
      flit_t flit;
      flit = spill_log[index].flit;
      if (flit.tile == 3'(tile) && flit.kind == KIND_SPILL && flit.slot != 4'd0 && flit.slot < RAYS &&
          taken[flit.slot] >= taken[0] + 2 && spill_log[index].cycle > taken[0] && spill_log[index].cycle < read_cycle) begin
        passing[flit.slot] = 1;
      end
    end
    passed = 0;
    for (int slot = 0; slot < SLOTS; slot++) passed += passing[slot];
    note($sformatf("tile %0d, gap %0d: slot 0 taken in cycle %0d, request in cycle %0d, read in cycle %0d after spills of %0d later rays",
                   tile, gap, taken[0], request_cycle, read_cycle, passed));
    if (request_cycle == 0 || request_cycle > taken[0] + 8) begin
      fail($sformatf("read meets spills: tile %0d slot 0 requested %0d cycles after its node, above the bound of 8",
                     tile, int'(request_cycle) - int'(taken[0])));
    end else if (read_cycle == 0) begin
      fail($sformatf("read meets spills: tile %0d sent no read for slot 0", tile));
    end else if (passed > 1) begin
      fail($sformatf("read meets spills: tile %0d sent spills of %0d rays captured while its read was due", tile, passed));
    end

    // Finish every ray
    rays_finished[tile] = 0;
    for (int slot = 0; slot < RAYS; slot++) begin
      automatic int ray = slot;
      fork
        begin
          answer_until_retired(tile, ray);
          rays_finished[tile]++;
        end
      join_none
    end
    while (rays_finished[tile] != RAYS) @(posedge clk);
  endtask

  task automatic case_read_meets_spills();
    note("case read_meets_spills: a read due in the cycle of a spill capture, against one-entry spills of other rays");
    log_flits = 1;
    spill_log.delete();
    manual_tile[0] = 1;
    manual_tile[7] = 1;
    ring_write(0, REG_REFILL_THRESHOLD, 16'h0006);
    ring_write(7, REG_REFILL_THRESHOLD, 16'h0006);
    wait_cycles(120);

    // Take the spilling nodes 1, 2 and 3 cycles after slot 0's
    for (int gap = 1; gap < 4; gap++) begin
      fork
        read_meets_spills(0, gap);
        read_meets_spills(7, gap);
      join
    end
    ring_write(0, REG_REFILL_THRESHOLD, 16'h0004);
    ring_write(7, REG_REFILL_THRESHOLD, 16'h0004);
    manual_tile[0] = 0;
    manual_tile[7] = 0;
    log_flits = 0;
  endtask

  // Land a fill while the push stage waits for spill credits. Slot 0 drains
  // to an empty stack with its read answered but held in the L1. With the
  // credits frozen, slot 1 spills until one of its pushes stalls, and an
  // answer for slot 2 then waits in the skid buffer, so node_ready stays low
  // for the whole stall. The fill must not wait for the stall to end, so
  // slot 0 requests again while the credits are still frozen.
  task automatic case_fill_during_stall();
    int unsigned accepted;
    int unsigned released;
    int unsigned request_cycle;
    int ready_low;
    int rounds;
    int r;
    bit seen;
    bit stalled;
    bit ready_rose;
    request_record_t record;
    note("case fill_during_stall: a fill for an empty ray while the push stage stalls on spill credits");
    r = ray_index(0, 0);
    manual_tile[0] = 1;
    ring_write(0, REG_REFILL_THRESHOLD, 16'h0006);
    wait_cycles(120);
    log_flits = 1;
    spill_log.delete();
    fill_log.delete();
    request_log[0].delete();

    // Send slot 0's read and keep its fill in the L1
    ray_to_held_read(0, 0);
    seen = 0;
    for (int waited = 0; waited < 500 && !seen; waited++) begin
      @(posedge clk);
      foreach (spill_log[index]) begin
        if (spill_log[index].flit.tile == 3'd0 && spill_log[index].flit.slot == 4'd0 &&
            spill_log[index].flit.kind == KIND_READ) seen = 1;
      end
    end
    if (!seen) fail("fill during stall: tile 0 sent no refill read for slot 0");
    wait_cycles(l1_latency_max + 4);

    // Pop slot 0 down to an empty stack
    for (int step = 0; step < 7; step++) begin
      send_node(0, spread_node(0, 0, 0, 0), accepted);
      if (step < 6) wait_request(0, record);
    end
    wait_cycles(20);
    if (request_log[0].size() != 0) fail("fill during stall: slot 0 requested with an empty stack");

    // Start slots 1 and 2 at count 7
    send_node(0, spread_node(0, 1, 1, 8), accepted);
    wait_request(0, record);
    send_node(0, spread_node(0, 2, 1, 8), accepted);
    wait_request(0, record);

    // Spill slot 1 with no credits returned until a push stalls
    credit_freeze = 1;
    stalled = 0;
    rounds = 0;
    while (!stalled && rounds < 12) begin
      rounds++;
      send_node(0, spread_node(0, 1, 0, 8), accepted);
      script_accept_cycle[0].delete();
      node_script[0].push_back('{node: spread_node(0, 2, 0, 0), at_cycle: accepted + 6});
      wait_accept(0, accepted);
      ready_low = 0;
      for (int step = 0; step < 30; step++) begin
        @(posedge clk);
        if (!node_ready[0]) ready_low++;
      end
      if (ready_low == 30) begin
        stalled = 1;
      end else begin
        while (request_log[0].size() < 2) @(posedge clk);
        request_log[0].delete();
      end
    end
    note($sformatf("tile 0 stalled after %0d spilling answers to slot 1", rounds));
    if (!stalled) fail("fill during stall: the push stage never stalled with the spill credits frozen");

    // Release the fill and wait for slot 0's request, with node_ready low
    // and no credit returned throughout
    released = cycle;
    fill_release_cycle[r] = released;
    request_cycle = 0;
    ready_rose = 0;
    for (int waited = 0; waited < 80 && request_cycle == 0; waited++) begin
      @(posedge clk);
      if (node_ready[0]) ready_rose = 1;
      foreach (request_log[0][index]) begin
        if (request_log[0][index].slot == 4'd0 && request_cycle == 0) request_cycle = request_log[0][index].cycle;
      end
    end
    note($sformatf("fill released in cycle %0d, slot 0 requested in cycle %0d", released, request_cycle));
    if (ready_rose) fail("fill during stall: the stall ended with the spill credits frozen");
    if (request_cycle == 0) fail("fill during stall: slot 0 gave no request while the push stage stalled, so its fill waited for the stall");

    // Return the credits and finish every ray
    credit_freeze = 0;
    fill_hold[r] = 0;
    rays_finished[0] = 0;
    for (int slot = 0; slot < 3; slot++) begin
      automatic int ray = slot;
      fork
        begin
          answer_until_retired(0, ray);
          rays_finished[0]++;
        end
      join_none
    end
    while (rays_finished[0] != 3) @(posedge clk);
    ring_write(0, REG_REFILL_THRESHOLD, 16'h0004);
    manual_tile[0] = 0;
    log_flits = 0;
  endtask

  // Hold the listed slots of a tile at 6 entries with 2 spilled and their
  // requests unanswered, then raise REFILL_THRESHOLD from 4 to 6. Every ray
  // meets the read rule in the cycle in which the core takes the new
  // threshold, so all the reads wait for the free record together, and the
  // L1 model checks that they leave round robin from the tile's last read.
  // A fill brings its ray to 8 entries, so no ray asks for a second read.
  task automatic reads_wait_together(int tile, logic [SLOTS-1:0] slots);
    int unsigned accepted;
    int unsigned raised;
    int waited;
    int reads;
    string order;
    request_record_t record;

    // Bring every listed ray to 6 entries and 2 spilled
    request_log[tile].delete();
    raised = cycle;
    for (int slot = 0; slot < RAYS; slot++) if (slots[slot]) ray_to_first_read(tile, slot, record);
    wait_cycles(40);
    for (int slot = 0; slot < RAYS; slot++) begin
      if (slots[slot] && u_l1.depth_known[ray_index(tile, slot)] != 2) begin
        fail($sformatf("read order: tile %0d slot %0d has %0d entries spilled, expected 2",
                       tile, slot, u_l1.depth_known[ray_index(tile, slot)]));
      end
    end
    foreach (spill_log[index]) begin
      if (spill_log[index].flit.tile == 3'(tile) && spill_log[index].flit.kind == KIND_READ && spill_log[index].cycle >= raised) begin
        fail($sformatf("read order: tile %0d sent a read for slot %0d before the threshold was raised", tile, spill_log[index].flit.slot));
      end
    end

    // Raise the threshold and wait for every read
    reads_waiting[tile] = slots;
    raised = cycle;
    ring_write(tile, REG_REFILL_THRESHOLD, 16'h0006);
    waited = 0;
    while (reads_waiting[tile] != '0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (reads_waiting[tile] != '0) fail($sformatf("read order: tile %0d sent no read for slots%s", tile, u_l1.slot_list(reads_waiting[tile])));
    reads_waiting[tile] = '0;
    order = "";
    reads = 0;
    foreach (spill_log[index]) begin
      if (spill_log[index].flit.tile == 3'(tile) && spill_log[index].flit.kind == KIND_READ && spill_log[index].cycle >= raised) begin
        order = {order, $sformatf(" %0d", spill_log[index].flit.slot)};
        reads++;
      end
    end
    note($sformatf("tile %0d: %0d reads waited together and left for slots%s", tile, reads, order));
    if (reads != $countones(slots)) fail($sformatf("read order: tile %0d sent %0d reads for %0d waiting rays", tile, reads, $countones(slots)));

    // Answer the held requests and finish every ray
    ring_write(tile, REG_REFILL_THRESHOLD, 16'h0004);
    for (int slot = 0; slot < RAYS; slot++) if (slots[slot]) send_node(tile, spread_node(tile, slot, 0, 0), accepted);
    rays_finished[tile] = 0;
    for (int slot = 0; slot < RAYS; slot++) begin
      automatic int ray = slot;
      if (!slots[slot]) continue;
      fork
        begin
          answer_until_retired(tile, ray);
          rays_finished[tile]++;
        end
      join_none
    end
    while (rays_finished[tile] != $countones(slots)) @(posedge clk);
  endtask

  // Tile 0 waits with every slot. Tile 7 waits with four, so that its order
  // skips idle slots and wraps past the highest slot.
  task automatic case_read_order();
    note("case read_order: refill reads of several rays of one tile wait for the spill record together");
    log_flits = 1;
    spill_log.delete();
    manual_tile[0] = 1;
    manual_tile[7] = 1;
    fork
      reads_wait_together(0, SLOTS'((1 << RAYS) - 1));
      reads_wait_together(7, 16'h002D);
    join
    manual_tile[0] = 0;
    manual_tile[7] = 0;
    log_flits = 0;
  endtask

  task automatic test_directed();
    power_on();
    case_node_rules();
    case_negative_keys();
    case_late_update();
    case_unexpected_fill();
    case_threshold_bound();
    case_odd_overflow();
    case_fill_push();
    case_link_order();
    case_depth_overflow();
    case_fill_buffers_full();
    case_read_after_spills();
    case_read_meets_spills();
    case_fill_during_stall();
    case_read_order();
    case_spill_stall();
    case_core_reset_link();
    case_reset_waiting_slots();
    case_scan_sequence();
    random_traffic(300);
    finish_run(8000);
  endtask

  // Measure throughput with one hit child per node, no culls and an 8-cycle round trip
  task automatic test_throughput();
    int unsigned accepted;
    int unsigned first_nodes;
    int unsigned first_cycle;
    int unsigned window;
    int unsigned probe;
    longint in_flight_sum;
    real nodes_per_kcycle;
    real rays_per_tile_measured;
    request_record_t record;
    neutral_traffic = 1;
    update_pct = 0;
    power_on();

    // Time one node through an empty block
    manual_tile[0] = 1;
    send_node(0, spread_node(0, 0, 1, 1), accepted);
    wait_request(0, record);
    probe = record.cycle - accepted;
    note($sformatf("node accepted in cycle %0d gave its request in cycle %0d", accepted, record.cycle));
    if (probe > 8) fail($sformatf("node to request took %0d cycles, above the interface's bound of 8", probe));
    send_node(0, spread_node(0, 0, 0, 0), accepted);
    wait_retire(0, 0);
    manual_tile[0] = 0;

    // Fill every slot of every tile
    max_rays_per_tile = RAYS;
    starts_enabled = 1;
    while (u_model.rays_in_flight < TILES * RAYS) @(posedge clk);
    wait_cycles(200);

    // Measure
    window = 10000;
    first_nodes = nodes_accepted();
    first_cycle = cycle;
    in_flight_sum = 0;
    repeat (window) begin
      @(posedge clk);
      in_flight_sum += u_model.rays_in_flight;
    end
    nodes_per_kcycle = real'(nodes_accepted() - first_nodes) * 1000.0 / real'(cycle - first_cycle);
    rays_per_tile_measured = real'(in_flight_sum) / real'(window) / real'(TILES);
    note($sformatf("%0.1f nodes per 1000 cycles for the block, %0.1f per tile, %0.2f rays in flight per tile",
                   nodes_per_kcycle, nodes_per_kcycle / TILES, rays_per_tile_measured));
    note($sformatf("request latency after a node: %0d to %0d cycles over %0d requests",
                   latency_min, latency_max, latency_count));
    finish_run_figures(nodes_per_kcycle, rays_per_tile_measured, probe);
  endtask

  task automatic finish_run_figures(real nodes_per_kcycle, real rays, int unsigned probe);
    $display("FIGURE nodes_per_kcycle %0.1f", nodes_per_kcycle);
    $display("FIGURE rays_per_tile %0.2f", rays);
    $display("FIGURE node_to_request_cycles %0d", probe);
    finish_run(4000);
  endtask

  // Run the functional power virus on every tile
  task automatic test_virus();
    start_hit_pct = 75;
    hit_pct = 55;
    leaf_pct = 65;
    max_nodes_per_ray = 16;
    update_pct = 25;
    stray_update_pct = 2;
    negative_key_pct = 8;
    equal_key_pct = 15;
    answer_latency_min = 8;
    answer_latency_max = 8;
    l1_latency_min = 1;
    l1_latency_max = 3;
    fill_latency_min = 1;
    fill_latency_max = 3;
    power_on();
    random_traffic(4000);
    note($sformatf("link carried %0.1f spill writes and %0.1f refill reads per 1000 cycles, deepest spill %0d",
                   real'(spill_flit_total) * 1000.0 / 4000.0, real'(read_flit_total) * 1000.0 / 4000.0, deepest_spill));
    if (deepest_spill >= 255) fail("power virus: a ray's spilled depth reached 255");
    finish_run(8000);
  endtask

  // Stress spill and refill with withheld credits, nodes back to back,
  // random L1 latency and random refill thresholds
  task automatic test_spill();
    l1_buffers = random_range(2, 15);
    l1_latency_min = 1;
    l1_latency_max = 30;
    fill_latency_min = 1;
    fill_latency_max = 30;
    credit_hold_pct = 4;
    credit_grant_delay = random_range(0, 20);
    fill_reorder = 1;
    start_hit_pct = 80;
    hit_pct = 65;
    leaf_pct = 65;
    max_nodes_per_ray = 24;
    answer_latency_min = 2;
    answer_latency_max = 14;
    answer_batch = 5;
    note($sformatf("the L1 has %0d spill buffers", l1_buffers));
    power_on();
    for (int t = 0; t < TILES; t++) ring_write(t, REG_REFILL_THRESHOLD, 16'(random_range(0, 6)));
    node_stall_cycles = 0;
    random_traffic(2000);
    for (int t = 0; t < TILES; t++) ring_write(t, REG_REFILL_THRESHOLD, 16'(random_range(0, 7)));
    random_traffic(2000);
    note($sformatf("%0d node cycles held by node_ready", node_stall_cycles));
    if (node_stall_cycles == 0) fail("spill stress: the push stage never stalled");
    finish_run(15000);
  endtask

  // Round robin over the tiles gives each tile the 4 flits of a push in
  // every 32 flits on the link, about 420 cycles with one L1 buffer, so a
  // wait of 1000 cycles means that a tile is left out
  localparam int SHARE_GAP_LIMIT = 1000;

  // Answer with a leaf once the L1 holds 200 entries of the ray, which
  // leaves room below depth 255 for the flits still on their way
  localparam int SHARE_DEPTH_LIMIT = 200;

  int unsigned share_gap [TILES];

  // Answer every request of a tile with 8 hit children until a cycle, and
  // keep the longest time without a request inside the window
  task automatic answer_spilling(int tile, int unsigned window_begin, int unsigned window_end);
    int unsigned last_request;
    int hits;
    last_request = window_begin;
    share_gap[tile] = 0;
    while (cycle < window_end) begin
      while (request_log[tile].size() > 0) begin
        request_record_t record;
        record = request_log[tile].pop_front();
        if (record.cycle > last_request) begin
          if (record.cycle - last_request > share_gap[tile]) share_gap[tile] = record.cycle - last_request;
          last_request = record.cycle;
        end
        hits = (u_l1.depth_known[ray_index(tile, record.slot)] < SHARE_DEPTH_LIMIT) ? 8 : 0;
        node_script[tile].push_back('{node: spread_node(tile, record.slot, 0, hits), at_cycle: record.cycle + 2});
      end
      @(posedge clk);
    end
    if (window_end - last_request > share_gap[tile]) share_gap[tile] = window_end - last_request;
  endtask

  // Share the L1's one spill buffer among all tiles, with every push
  // spilling 7 entries in 4 flits. The credit comes back 4 cycles after its
  // flit, an even number, so it is free again on the turn of the row that
  // spent it. +buffers and +round_trip change the L1 for a sweep.
  task automatic test_spill_share();
    int unsigned released;
    int unsigned window_begin;
    int unsigned window_end;
    int unsigned flits [TILES];
    int unsigned total;
    int round_trip;
    string counts;
    string gaps;

    // Set up the L1 with its credit and fill round trip
    if (!$value$plusargs("buffers=%d", l1_buffers)) l1_buffers = 1;
    if (!$value$plusargs("round_trip=%d", round_trip)) round_trip = 4;
    if (round_trip < 2 || round_trip > 8) fail($sformatf("testbench: a round trip of %0d cycles, 2 to 8 allowed", round_trip));
    l1_latency_min = round_trip - 1;
    l1_latency_max = round_trip - 1;
    fill_latency_min = 0;
    fill_latency_max = 0;
    update_pct = 0;
    note($sformatf("the L1 has %0d spill buffers and returns each credit and fill %0d cycles after its flit", l1_buffers, round_trip));
    power_on();
    released = u_l1.rise_cycle;

    // Start slot 0 of every tile in one cycle
    for (int t = 0; t < TILES; t++) manual_tile[t] = 1;
    log_flits = 1;
    spill_log.delete();
    if (cycle >= released + 151) fail("testbench: power-on took past cycle 151 after the release");
    for (int t = 0; t < TILES; t++) node_script[t].push_back('{node: spread_node(t, 0, 1, 8), at_cycle: released + 152});

    // Spill on every push until the window ends
    note("every tile starts slot 0, and every request is answered 2 cycles later with 8 hit children");
    window_begin = released + 500;
    window_end = released + 2500;
    tiles_done = 0;
    for (int t = 0; t < TILES; t++) begin
      automatic int tile = t;
      fork
        begin
          answer_spilling(tile, window_begin, window_end);
          tiles_done++;
        end
      join_none
    end
    wait (tiles_done == TILES);

    // Count the spill writes of each tile in the window
    foreach (flits[t]) flits[t] = 0;
    foreach (spill_log[index]) begin
      if (spill_log[index].flit.kind == KIND_SPILL && spill_log[index].cycle >= window_begin && spill_log[index].cycle < window_end) begin
        flits[spill_log[index].flit.tile]++;
      end
    end
    counts = "";
    gaps = "";
    total = 0;
    for (int t = 0; t < TILES; t++) begin
      counts = {counts, $sformatf(" %0d", flits[t])};
      gaps = {gaps, $sformatf(" %0d", share_gap[t])};
      total += flits[t];
    end
    note($sformatf("spill writes by tile in cycles 500 to 2500 after the release:%s", counts));
    note($sformatf("longest wait for a request by tile:%s", gaps));
    for (int t = 0; t < TILES; t++) begin
      if (flits[t] == 0) begin
        fail($sformatf("spill share: tile %0d sent no spill write in 2000 cycles", t));
      end else if (flits[t] * 2 * TILES < total) begin
        fail($sformatf("spill share: tile %0d sent %0d of %0d spill writes, under half an equal share", t, flits[t], total));
      end
      if (share_gap[t] > SHARE_GAP_LIMIT) fail($sformatf("spill share: tile %0d slot 0 waited %0d cycles for a request", t, share_gap[t]));
    end
    log_flits = 0;
    spill_log.delete();

    // Pop and refill every ray to the end
    note("answering with leaves until every ray retires");
    tiles_done = 0;
    for (int t = 0; t < TILES; t++) begin
      automatic int tile = t;
      fork
        begin
          answer_until_retired(tile, 0);
          tiles_done++;
        end
      join_none
    end
    wait (tiles_done == TILES);
    for (int t = 0; t < TILES; t++) begin
      manual_tile[t] = 0;
      script_accept_cycle[t].delete();
    end
    finish_run(8000);
  endtask

  // Start every slot of one tile with no hit child, a node every cycle or
  // every other cycle, while no other tile retires. The tile's one-entry
  // retire buffer in the top empties in the cycle after it fills while the
  // merges ahead are free, so the tile retires every other cycle while any
  // of its rays waits, never faster and never slower.
  task automatic case_retire_burst();
    note("case retire_burst: every slot of one tile retires at once, one tile at a time");
    for (int t = 0; t < TILES; t++) begin
      manual_tile[t] = 1;
      for (int spacing = 1; spacing <= 2; spacing++) begin
        int unsigned taken;
        int unsigned due;
        int unsigned first;
        int unsigned last;
        int waited;
        int retired;
        int slowest;
        retire_log.delete();
        script_accept_cycle[t].delete();
        due = cycle + 2;
        for (int slot = 0; slot < RAYS; slot++) begin
          node_script[t].push_back('{node: spread_node(t, slot, 1, 0), at_cycle: due + spacing * slot});
        end
        for (int slot = 0; slot < RAYS; slot++) wait_accept(t, taken);
        waited = 0;
        while (retire_log.size() < RAYS && waited < 300) begin
          @(posedge clk);
          waited++;
        end

        // Check the spacing of the tile's retires at the port
        retired = 0;
        slowest = 0;
        first = 0;
        last = 0;
        foreach (retire_log[index]) begin
          if (retire_log[index].tag[6:4] != 3'(t)) continue;
          if (retired == 0) first = retire_log[index].cycle;
          else if (int'(retire_log[index].cycle - last) > slowest) slowest = retire_log[index].cycle - last;
          if (retired > 0 && retire_log[index].cycle - last != 2) begin
            fail($sformatf("retire burst: tile %0d retired slot %0d %0d cycles after its previous retire, expected 2",
                           t, retire_log[index].tag[3:0], retire_log[index].cycle - last));
          end
          last = retire_log[index].cycle;
          retired++;
        end
        note($sformatf("tile %0d, a node every %0d cycles: %0d retires in cycles %0d to %0d, at most %0d apart",
                       t, spacing, retired, first, last, slowest));
        if (retired != RAYS) fail($sformatf("retire burst: tile %0d retired %0d of %0d rays", t, retired, RAYS));
        retire_log.delete();
      end
      manual_tile[t] = 0;
    end
  endtask

  // Retire one ray of tile 0 while the other tiles retire as fast as they
  // can. Round robin lets at most 7 retires of other tiles pass one that
  // waits at the merge, and the bound leaves room for the tile's own
  // pipeline up to the merge.
  task automatic case_retire_round_robin();
    int unsigned accepted;
    int unsigned flood_first;
    int unsigned flood_retires;
    int passed;
    int waited;
    int saved_hit_pct;
    bit seen;
    request_record_t record;
    note("case retire_round_robin: one retire of tile 0 against retires of every other tile");
    manual_tile[0] = 1;
    send_node(0, spread_node(0, 0, 1, 1), accepted);
    wait_request(0, record);

    // Start rays with no hit child, which retire at once, on tiles 1 to 7
    saved_hit_pct = start_hit_pct;
    start_hit_pct = 0;
    starts_enabled = 1;
    wait_cycles(100);
    retire_log.delete();
    flood_first = cycle;
    send_node(0, spread_node(0, 0, 0, 0), accepted);
    seen = 0;
    waited = 0;
    passed = 0;
    while (!seen && waited < 2000) begin
      @(posedge clk);
      waited++;
      foreach (retire_log[index]) if (retire_log[index].tag == 7'h00) seen = 1;
    end
    foreach (retire_log[index]) begin
      if (retire_log[index].tag == 7'h00) break;
      if (retire_log[index].cycle >= accepted) passed++;
    end
    flood_retires = retire_log.size();
    note($sformatf("tile 0 retired after %0d retires of other tiles, %0d retires in %0d cycles",
                   passed, flood_retires, cycle - flood_first));
    if (!seen) fail("retire round robin: tile 0 never retired");
    else if (passed > 24) fail($sformatf("retire round robin: %0d retires of other tiles passed a retire of tile 0", passed));
    void'(take_retire(0, 0));
    starts_enabled = 0;
    drain(4000);
    start_hit_pct = saved_hit_pct;
    manual_tile[0] = 0;
  endtask

  // Backpressure on every output
  task automatic test_backpressure();
    power_on();
    case_retire_burst();
    case_retire_round_robin();
    request_stall_pct = 12;
    retire_stall_pct = 15;
    node_gap_pct = 30;
    credit_hold_pct = 4;
    l1_latency_min = 1;
    l1_latency_max = 12;
    fill_latency_min = 1;
    fill_latency_max = 12;
    answer_latency_min = 4;
    answer_latency_max = 16;
    stray_update_pct = 3;
    random_traffic(4000);
    finish_run(15000);
  endtask

  // Clear STATUS bits and set one of them again in the first node cycle
  // after the clear's bound, 1 ring_clk cycle plus 4 clk cycles after the
  // tile takes the write's data word. The bit must stay set. The tile takes
  // the data words on each residue of the ring cycle modulo 3, so that a
  // write also meets a clear handshake that would still be running.
  task automatic status_clear_bound(int tile);
    int unsigned accepted;
    int unsigned due;
    int id;
    bit ack;
    logic [15:0] data;
    real sent_before;
    real taken;
    real bound;
    real edge_time;
    request_record_t record;

    // Keep slot 0 in flight with its request unanswered
    send_node(tile, spread_node(tile, 0, 1, 2), accepted);
    wait_request(tile, record);

    for (int residue = 0; residue < 3; residue++) begin

      // Set START_BUSY and NODE_UNEXPECTED
      send_node(tile, spread_node(tile, 0, 1, 2), accepted);
      send_node(tile, spread_node(tile, 5, 0, 2), accepted);
      wait_cycles(10);
      if (residue == 0) begin
        wait_cycles(40);
        expect_register(tile, REG_STATUS, 16'h0003);
      end

      // Clear both, and take a start for the busy slot at the bound. Issued
      // after a ring edge, the data word reaches tile t 4 + t edges later.
      wait_ring_idle();
      do @(posedge ring_clk); while ((int'($floor($realtime / RING_PERIOD + 0.5)) + 4 + tile) % 3 != residue);
      #1;
      sent_before = status_sent_time[tile];
      id = ring_issue(1, tile, REG_STATUS, 16'h0003, 0);
      while (status_sent_time[tile] == sent_before) @(posedge clk);
      taken = status_sent_time[tile];
      bound = taken + RING_PERIOD + 4.0 * clock_period;
      due = int'($ceil((bound - 0.5 * clock_period) / clock_period - 0.001));
      if (due <= cycle + 1) fail("testbench: status clear bound already passed when the write was sent");
      script_accept_cycle[tile].delete();
      node_script[tile].push_back('{node: spread_node(tile, 0, 1, 2), at_cycle: due - 1});
      wait_accept(tile, accepted);
      edge_time = (real'(accepted) + 0.5) * clock_period;
      if (edge_time < bound) fail($sformatf("testbench: tile %0d start taken at %0.1f ns, before the bound at %0.1f ns", tile, edge_time, bound));
      if (int'($floor(taken / RING_PERIOD + 0.5)) % 3 != residue) fail($sformatf("testbench: tile %0d took the STATUS write off its residue %0d", tile, residue));
      note($sformatf("tile %0d: STATUS data word taken at %0.1f ns, bound %0.1f ns, start taken at %0.1f ns",
                     tile, taken, bound, edge_time));
      ring_wait(id, ack, data);
      if (!ack) fail($sformatf("status clear bound: STATUS write to tile %0d not served", tile));

      // Only the start taken after the bound may show
      wait_cycles(45);
      ring_read(tile, REG_STATUS, data);
      if (data != 16'h0001) begin
        fail($sformatf("status clear bound: tile %0d STATUS reads %h after a start taken %0.1f ns after the bound, expected 0001",
                       tile, data, edge_time - bound));
      end
    end

    // Finish slot 0 and clear START_BUSY
    send_node(tile, spread_node(tile, 0, 0, 0), accepted);
    answer_until_retired(tile, 0);
    ring_write(tile, REG_STATUS, 16'h0001);
    wait_cycles(20);
    expect_register(tile, REG_STATUS, 16'h0000);
  endtask

  task automatic case_status_clear_bound();
    note("case status_clear_bound: STATUS clears against a start taken right after their bound, on every tile");
    for (int t = 0; t < TILES; t++) begin
      manual_tile[t] = 1;
      status_clear_bound(t);
      manual_tile[t] = 0;
    end
  endtask

  // Every ring register, reads and writes, acks and a core in reset
  task automatic test_ring();
    int ids [$];
    logic [15:0] data;
    bit ack;
    rays_per_tile = RAYS - 2;
    hit_pct = 40;
    leaf_pct = 80;
    ring_gap_pct = 20;
    power_on();
    case_status_clear_bound();
    starts_enabled = 1;

    // The ring master checks every returned word against its register
    note("ring: registers of every tile");
    for (int t = 0; t < TILES; t++) begin
      ids.push_back(ring_issue(0, t, REG_ID, 16'($urandom), 0));
      ids.push_back(ring_issue(0, t, REG_REFILL_THRESHOLD, 16'($urandom), 0));
      ids.push_back(ring_issue(0, t, REG_STATUS, 16'($urandom), 0));
      ids.push_back(ring_issue(0, t, REG_NODE_COUNT, 16'($urandom), 0));
    end
    ring_wait_served(ids);
    for (int t = 0; t < TILES; t++) begin
      for (int value = 0; value < 8; value++) begin
        ids.push_back(ring_issue(1, t, REG_REFILL_THRESHOLD, 16'(value), 0));
        ids.push_back(ring_issue(0, t, REG_REFILL_THRESHOLD, 16'($urandom), 0));
      end
      ids.push_back(ring_issue(1, t, REG_REFILL_THRESHOLD, 16'h0004, 0));
    end
    ring_wait_served(ids);

    note("ring: unused addresses and read-only registers");
    for (int address = 4; address < 16; address++) begin
      ids.push_back(ring_issue(0, address % TILES, 4'(address), 16'($urandom), 0));
      ids.push_back(ring_issue(1, address % TILES, 4'(address), 16'($urandom), 0));
    end
    for (int t = 0; t < TILES; t++) begin
      ids.push_back(ring_issue(1, t, REG_ID, 16'hFFFF, 0));
      ids.push_back(ring_issue(0, t, REG_ID, 16'($urandom), 0));
      ids.push_back(ring_issue(1, t, REG_NODE_COUNT, 16'h1234, 0));
      ids.push_back(ring_issue(0, t, REG_NODE_COUNT, 16'($urandom), 0));
    end
    ring_wait_served(ids);

    note("ring: packets back to back and with gaps");
    for (int i = 0; i < 24; i++) ids.push_back(ring_issue(0, i % TILES, (i % 3 == 0) ? REG_NODE_COUNT : REG_ID, 16'($urandom), i % 5));
    foreach (ids[index]) ring_wait(ids[index], ack, data);
    ids.delete();

    // Set and clear STATUS bits twice on every tile, so that each tile's
    // clear handshake runs more than once
    note("ring: status bits on every tile");
    tiles_done = 0;
    for (int t = 0; t < TILES; t++) begin
      automatic int tile = t;
      fork
        begin
          int unsigned taken;
          send_node(tile, spread_node(tile, RAYS - 2, 1, 8), taken);
          send_node(tile, spread_node(tile, RAYS - 2, 1, 2), taken);
          send_node(tile, spread_node(tile, RAYS - 1, 0, 2), taken);
          send_node(tile, spread_node(tile, 9, 1, 2), taken);
          tiles_done++;
        end
      join_none
    end
    wait (tiles_done == TILES);
    wait_cycles(120);
    for (int t = 0; t < TILES; t++) expect_register(t, REG_STATUS, 16'h0007);
    for (int t = 0; t < TILES; t++) ring_write(t, REG_STATUS, 16'h0002);
    wait_cycles(120);
    for (int t = 0; t < TILES; t++) expect_register(t, REG_STATUS, 16'h0005);
    for (int t = 0; t < TILES; t++) ring_write(t, REG_STATUS, 16'h0005);
    wait_cycles(120);
    for (int t = 0; t < TILES; t++) expect_register(t, REG_STATUS, 16'h0000);
    for (int t = 0; t < TILES; t++) begin
      update_script.push_back('{tag: {3'(t), 4'd15}, distance: 32'h3F80_0000, at_cycle: 0});
    end
    wait_cycles(120);
    for (int t = 0; t < TILES; t++) expect_register(t, REG_STATUS, 16'h0004);
    for (int t = 0; t < TILES; t++) ring_write(t, REG_STATUS, 16'h001F);
    wait_cycles(120);
    for (int t = 0; t < TILES; t++) expect_register(t, REG_STATUS, 16'h0000);

    note("ring: accesses while the core is in reset");
    for (int t = 0; t < TILES; t++) ids.push_back(ring_issue(0, t, REG_NODE_COUNT, 16'($urandom), 0));
    fork
      core_reset(CORE_RESET_CYCLES + 300);
      begin
        wait_cycles(50);
        for (int t = 0; t < TILES; t++) ids.push_back(ring_issue(t % 2, t, REG_REFILL_THRESHOLD, 16'h0002, 0));
      end
    join
    foreach (ids[index]) ring_wait(ids[index], ack, data);
    ids.delete();
    wait_cycles(200);
    for (int t = 0; t < TILES; t++) expect_register(t, REG_REFILL_THRESHOLD, 16'h0004);

    note("ring: ring reset alone, with an access in its first cycle");
    ring_write(0, REG_REFILL_THRESHOLD, 16'h0002);
    for (int t = 0; t < TILES; t++) ids.push_back(ring_issue(0, t, REG_ID, 16'h0, 0));
    fork
      ring_reset(RING_RESET_CYCLES);
      begin
        repeat (6) @(posedge ring_clk);
        ids.push_back(ring_issue(0, 5, REG_ID, 16'h0, 0));
      end
    join
    foreach (ids[index]) ring_wait(ids[index], ack, data);
    ids.delete();
    expect_register(0, REG_REFILL_THRESHOLD, 16'h0004);
    expect_register(5, REG_ID, {9'b0, 4'(RAYS), 3'd5});
    random_traffic(300);
    finish_run(6000);
  endtask

  task automatic ring_write_any(int tile, logic [3:0] address, logic [15:0] data);
    bit ack;
    logic [15:0] returned;
    ring_wait(ring_issue(1, tile, address, data, 0), ack, returned);
  endtask

  // Each reset alone from a random state. The ring keeps its random state
  // through the core reset, so its model stays off until the ring reset.
  task automatic case_reset_alone_random();
    int ids [$];
    bit ack;
    logic [15:0] data;
    note("case reset_alone_random: core reset alone, then ring reset alone, each from a random state");
    @(negedge clk);
    models_on = 1'b0;
    ring_model_on = 1'b0;
    random_inputs = 1;
    wait_cycles(300);
    random_inputs = 0;

    // Core alone at its minimum length, then traffic
    core_reset(CORE_RESET_CYCLES);
    random_traffic(400);

    // Ring alone at its minimum length, with an access in its first cycle
    fork
      ring_reset(RING_RESET_CYCLES);
      begin
        @(negedge ring_clk);
        ring_model_on = 1'b1;
        repeat (2) @(posedge ring_clk);
        for (int t = 0; t < TILES; t += 7) begin
          ids.push_back(ring_issue(0, t, REG_REFILL_THRESHOLD, 16'h0, 0));
          ids.push_back(ring_issue(0, t, REG_ID, 16'h0, 0));
        end
      end
    join
    ring_wait_served(ids);
    wait_cycles(60);
    for (int t = 0; t < TILES; t++) begin
      ids.push_back(ring_issue(0, t, REG_REFILL_THRESHOLD, 16'h0, 0));
      ids.push_back(ring_issue(0, t, REG_STATUS, 16'h0, 0));
      ids.push_back(ring_issue(0, t, REG_NODE_COUNT, 16'h0, 0));
    end
    ring_wait_served(ids);
    random_traffic(200);
  endtask

  // Access the fill port and the ring in the first cycle in which the
  // interface lets each of them act after a core reset. The L1 sends a fill
  // that no read asked for right after its first fill credit, and a ring
  // header reaches tile 6 on the first ring_clk edge 3 ring cycles after
  // the latest release of the tile's core logic.
  task automatic case_core_reset_first_cycle();
    flit_t fill;
    real rise;
    real target;
    int id;
    bit ack;
    logic [15:0] data;
    note("case core_reset_first_cycle: a fill and a ring access in their first cycle after a core reset");
    wait_ring_idle();
    fill = '0;
    fill.kind = KIND_FILL;
    fill.tile = 3'd2;
    fill.slot = 4'(RAYS - 1);
    fill.entry0 = {32'hDEAD_0003, 16'h0100};
    fill_injected_since = -1;
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (!rst_n);
        wait_cycles(2);
        fill_at_first_credit = 1;
        fill_injection.push_back(fill);
        wait (rst_n);
        rise = $realtime;
        target = rise + real'(RESET_LAG) * clock_period + 3.0 * RING_PERIOD;
        do @(negedge ring_clk); while ($realtime + RING_HALF + real'(6 + 2) * RING_PERIOD < target);
        id = ring_issue(0, 6, REG_ID, 16'h0, 0);
      end
    join
    ring_wait(id, ack, data);
    if (!ack) fail($sformatf("core reset first cycle: ring access to tile 6 with its header taken %0.1f ns after rst_n rose not served",
                             target - rise));
    wait_cycles(40);
    fill_at_first_credit = 0;
    note($sformatf("fill credits from cycle %0d after rst_n rose, unexpected fill in cycle %0d", u_l1.first_pulse, fill_injected_since));
    if (fill_injected_since != int'(u_l1.first_pulse) + 1) fail("testbench: the fill did not follow the first fill credit");
    wait_cycles(60);
    expect_register(2, REG_STATUS, 16'h0008);
    ring_write(2, REG_STATUS, 16'h0008);
    wait_cycles(20);
    expect_register(2, REG_STATUS, 16'h0000);
    random_traffic(100);
  endtask

  // Tell from a tile's refill reads whether its core uses a threshold of
  // at least 6. A ray at 6 entries with 2 spilled and its request
  // unanswered sends its read only then.
  bit probe_read_ring_reset = 0;

  task automatic threshold_probe(int tile, int slot, bit expect_read, string when);
    int unsigned accepted;
    request_record_t record;
    bit sent;
    string outcome;
    spill_log.delete();
    while (take_retire(tile, slot)) ;
    ray_to_first_read(tile, slot, record);
    sent = 0;
    for (int waited = 0; waited < 300 && !sent; waited++) begin
      @(posedge clk);
      foreach (spill_log[index]) begin
        if (spill_log[index].flit.tile == 3'(tile) && spill_log[index].flit.slot == 4'(slot) &&
            spill_log[index].flit.kind == KIND_READ) sent = 1;
      end
    end
    probe_read_ring_reset = !ring_rst_n;
    outcome = sent ? "sent" : "held";
    note($sformatf("tile %0d %s: a ray at 6 entries %s its read", tile, when, outcome));
    if (sent != expect_read) begin
      fail($sformatf("threshold across resets: tile %0d %s %s a read at 6 entries, against the threshold that the core must use",
                     tile, when, outcome));
    end
    send_node(tile, spread_node(tile, slot, 0, 0), accepted);
    answer_until_retired(tile, slot);
  endtask

  // Follow the core's refill threshold through each reset alone. A core
  // reset keeps REFILL_THRESHOLD, which the core takes again. During a ring
  // reset the core keeps the last threshold, and after it takes the reset
  // value 4. Last, the core reset lasts exactly 4 ring_clk cycles with the
  // ring clock slowed to 40 MHz, so that this bound is the longer one, and
  // the core must still take the threshold again.
  task automatic case_threshold_across_resets();
    int slow_cycles;
    note("case threshold_across_resets: the core's refill threshold through each reset alone");
    drain(8000);
    manual_tile[4] = 1;
    log_flits = 1;
    starts_enabled = 1;
    ring_write(4, REG_REFILL_THRESHOLD, 16'h0006);
    wait_cycles(100);
    threshold_probe(4, 0, 1, "with threshold 6");

    core_reset(CORE_RESET_CYCLES);
    wait_cycles(100);
    threshold_probe(4, 1, 1, "after a core reset");

    fork
      ring_reset(RING_RESET_CYCLES + 40);
      begin
        wait (!ring_rst_n);
        wait_cycles(30);
        threshold_probe(4, 2, 1, "during a ring reset");
        if (!probe_read_ring_reset) fail("testbench: the ring reset ended before the probe's read");
      end
    join
    wait_cycles(100);
    threshold_probe(4, 3, 0, "after a ring reset");

    ring_write(4, REG_REFILL_THRESHOLD, 16'h0006);
    wait_cycles(100);
    ring_half = 12.5;
    repeat (2) @(posedge ring_clk);
    slow_cycles = int'($ceil(4.0 * 2.0 * ring_half / clock_period));
    note($sformatf("core reset of %0d clk cycles, 4 cycles of a 40 MHz ring clock", slow_cycles));
    core_reset(slow_cycles);
    repeat (8) @(posedge ring_clk);
    ring_half = RING_HALF;
    wait_cycles(100);
    threshold_probe(4, 4, 1, "after a core reset of 4 ring_clk cycles");

    ring_write(4, REG_REFILL_THRESHOLD, 16'h0004);
    manual_tile[4] = 0;
    log_flits = 0;
  endtask

  // Set SLOT_RANGE on a tile with an update for slot 15
  task automatic set_slot_range(int tile);
    update_script.push_back('{tag: {3'(tile), 4'd15}, distance: 32'h3F80_0000, at_cycle: 0});
    wait_cycles(45);
  endtask

  // Clear a tile's STATUS in mid-flight of a core reset, stepping the reset
  // over every clk cycle of the write's trip and of the clear handshake.
  // The core reset clears STATUS, and the next bit and its clear must pass.
  task automatic case_core_reset_status_clear();
    note("case core_reset_status_clear: core reset in each cycle of a STATUS clear");
    for (int step = 16; step < 64; step++) begin
      set_slot_range(3);
      fork
        ring_write_any(3, REG_STATUS, 16'h0004);
        begin
          wait_cycles(step);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      wait_cycles(30);
      expect_register(3, REG_STATUS, 16'h0000);
      set_slot_range(3);
      expect_register(3, REG_STATUS, 16'h0004);
      ring_write(3, REG_STATUS, 16'h0004);
      expect_register(3, REG_STATUS, 16'h0000);
    end
    random_traffic(100);
  endtask

  // Clear STATUS in mid-flight of a ring reset, stepping the reset over
  // every ring_clk cycle of the write's trip. The write is served or lost
  // whole, STATUS keeps its bits through the ring reset, and the next clear
  // must pass.
  task automatic case_ring_reset_status_clear();
    note("case ring_reset_status_clear: ring reset in each cycle of a STATUS clear");
    for (int step = 0; step < 12; step++) begin
      int tile;
      logic [15:0] data;
      real sent_before;
      real taken;
      real fall;
      tile = step % TILES;
      set_slot_range(tile);
      sent_before = status_sent_time[tile];
      fork
        ring_write_any(tile, REG_STATUS, 16'h0004);
        begin
          repeat (step) @(posedge ring_clk);
          ring_reset(RING_RESET_CYCLES);
        end
      join
      wait_cycles(50);
      ring_read(tile, REG_STATUS, data);

      // A data word taken before the fall clears the bit, and one due 6
      // ring cycles after it is dropped
      taken = status_sent_time[tile];
      fall = ring_fall_time[ring_fall_time.size() - 1];
      if (taken == sent_before || taken > fall + real'(RING_RESET_GRACE) * RING_PERIOD) begin
        if (data != 16'h0004) fail($sformatf("ring reset status clear: tile %0d STATUS reads %h after its clear was dropped, expected 0004", tile, data));
      end else if (taken < fall) begin
        if (data != 16'h0000) fail($sformatf("ring reset status clear: tile %0d STATUS reads %h after its clear was taken, expected 0000", tile, data));
      end else if (data != 16'h0004 && data != 16'h0000) begin
        fail($sformatf("ring reset status clear: tile %0d STATUS reads %h", tile, data));
      end
      if (taken == sent_before) note($sformatf("tile %0d: ring reset before the clear's data word was sent, STATUS reads %h", tile, data));
      else note($sformatf("tile %0d: ring reset %0.1f ns after the clear's data word was due at the tile, STATUS reads %h",
                          tile, fall - taken, data));
      if (data == 16'h0000) set_slot_range(tile);
      ring_write(tile, REG_STATUS, 16'h0004);
      expect_register(tile, REG_STATUS, 16'h0000);
    end
    random_traffic(100);
  endtask

  // Each reset alone, both together, from a random state and across transfers
  task automatic test_reset();
    logic [15:0] data;
    int id;
    bit ack;
    start_hit_pct = 70;
    hit_pct = 60;
    leaf_pct = 70;
    max_nodes_per_ray = 20;
    answer_latency_min = 6;
    answer_latency_max = 14;
    l1_latency_min = 1;
    l1_latency_max = 10;
    fill_latency_min = 1;
    fill_latency_max = 10;
    power_on();

    note("reset: from a random state");
    @(negedge clk);
    models_on = 1'b0;
    random_inputs = 1;
    wait_cycles(300);
    random_inputs = 0;
    both_resets();
    wait_cycles(200);
    for (int t = 0; t < TILES; t++) begin
      expect_register(t, REG_STATUS, 16'h0000);
      expect_register(t, REG_NODE_COUNT, 16'h0000);
      expect_register(t, REG_REFILL_THRESHOLD, 16'h0004);
    end
    random_traffic(400);

    note("reset: core alone, with accesses in the first cycles after it");
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        wait (cycle + 2 < core_release_at);
        update_script.push_back('{tag: {3'd4, 4'd14}, distance: 32'h3F80_0000, at_cycle: core_release_at});
        update_script.push_back('{tag: {3'd5, 4'd13}, distance: 32'h3F80_0000, at_cycle: core_release_at + RESET_LAG});
        wait (rst_n);
        repeat (RESET_LAG) @(posedge clk);
        repeat (4) @(posedge ring_clk);
        id = ring_issue(0, 2, REG_NODE_COUNT, 16'h0, 0);
      end
    join
    ring_wait(id, ack, data);
    if (!ack) fail("the first ring access after the core reset was not served");
    random_traffic(300);

    note("reset: ring alone, with an access in its first cycle");
    ring_write(1, REG_REFILL_THRESHOLD, 16'h0003);
    fork
      ring_reset(RING_RESET_CYCLES);
      begin
        repeat (6) @(posedge ring_clk);
        id = ring_issue(0, 1, REG_REFILL_THRESHOLD, 16'h0, 0);
      end
    join
    ring_wait(id, ack, data);
    expect_register(1, REG_REFILL_THRESHOLD, 16'h0004);
    random_traffic(200);

    note("reset: both together");
    both_resets();
    random_traffic(200);
    note("reset: ring first, core inside it");
    fork
      ring_reset(RING_RESET_CYCLES + 20);
      begin
        wait_cycles(10);
        core_reset(CORE_RESET_CYCLES);
      end
    join
    random_traffic(200);
    note("reset: core first, ring released first");
    fork
      core_reset(CORE_RESET_CYCLES + 40);
      begin
        wait_cycles(20);
        ring_reset(RING_RESET_CYCLES);
      end
    join
    random_traffic(200);

    note("reset: core reset in each cycle of a threshold write");
    for (int step = 16; step < 64; step++) begin
      fork
        ring_write_any(3, REG_REFILL_THRESHOLD, 16'(2 + step % 3));
        begin
          wait_cycles(step);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      wait_cycles(20);
      ring_read(3, REG_REFILL_THRESHOLD, data);
    end
    random_traffic(200);

    note("reset: ring reset in each cycle of a threshold write");
    for (int step = 0; step < 12; step++) begin
      fork
        ring_write_any(step % TILES, REG_REFILL_THRESHOLD, 16'(2 + step % 3));
        begin
          repeat (step) @(posedge ring_clk);
          ring_reset(RING_RESET_CYCLES);
        end
      join
      expect_register(step % TILES, REG_REFILL_THRESHOLD, 16'h0004);
      random_traffic(40);
    end

    case_reset_alone_random();
    case_core_reset_first_cycle();
    case_core_reset_status_clear();
    case_ring_reset_status_clear();
    case_threshold_across_resets();
    finish_run(8000);
  endtask

  // Shift with random fill on every chain, capture, then back to work
  task automatic test_shift();
    power_on();
    random_traffic(300);
    drain(6000);
    scan_enter();

    // Capture edges clock every register with its functional input, so a
    // core reset held at the port must reach node_ready within 6 of them
    note("scan: capture edges take the core reset");
    test_clk_edges(6);
    rst_n = 1'b0;
    set_scan_en(0);
    for (int capture = 1; capture <= 7; capture++) begin
      test_clk_edges(1);
      test_clk_edges(3);
      note($sformatf("scan: node_ready %b after capture edge %0d", node_ready, capture));
    end
    if (node_ready != 0) fail($sformatf("scan: node_ready %b still high after 7 capture edges with rst_n low", node_ready));
    set_scan_en(1);

    note("scan: shift with random fill");
    test_clk_edges(4 + 4 * 200);
    rst_n = 1'b1;
    test_clk_edges(4 * 600);
    note("scan: capture");
    set_scan_en(0);
    test_clk_edges(1);
    test_clk_edges(3);
    set_scan_en(1);
    note("scan: shift again");
    test_clk_edges(4 * 100);
    set_scan_en(0);
    test_clk_edges(1);
    test_clk_edges(1);
    scan_exit();
    recover();
    random_traffic(300);
    finish_run(6000);
  endtask

  // Long shift with random fill, the power workload of scan shift. Little
  // functional clocking comes before or after it, so that the phases' period
  // is the run's usual one.
  task automatic test_shift_power();
    power_on();
    scan_enter();
    note("scan: long shift with random fill");
    $display("FIGURE shift_start_ns %0.1f", $realtime);
    test_clk_edges(6 + 4 * 2500);
    $display("FIGURE shift_end_ns %0.1f", $realtime);
    set_scan_en(0);
    test_clk_edges(1);
    test_clk_edges(1);
    scan_exit();
    recover();
    finish_run(6000);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "directed";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    scan_in = {$urandom, $urandom, 8'($urandom)};
    for (int t = 0; t < TILES; t++) begin
      manual_tile[t] = 0;
      request_block[t] = 0;
      node_total[t] = 0;
      tile_changes[t] = 0;
      tile_sample[t] = '0;
      for (int b = 0; b < STATUS_BITS; b++) begin
        status_set_time[t][b] = 0.0;
        status_maybe_time[t][b] = 0.0;
        status_clear_begin[t][b] = 0.0;
        status_clear_end[t][b] = 0.0;
      end
    end
    for (int r = 0; r < RAY_INDEXES; r++) begin
      fill_hold[r] = 0;
      fill_release_cycle[r] = 0;
    end
    clear_latency();
    note($sformatf("run %s, seed %0d", test_name, seed));
    case (test_name)
      "directed":      begin watchdog_ns = 120000.0; test_directed(); end
      "throughput":    begin watchdog_ns = 30000.0; test_throughput(); end
      "virus":         begin watchdog_ns = 40000.0; test_virus(); end
      "spill":         begin watchdog_ns = 60000.0; test_spill(); end
      "spill_share":   begin watchdog_ns = 30000.0; test_spill_share(); end
      "backpressure":  begin watchdog_ns = 60000.0; test_backpressure(); end
      "ring":          begin watchdog_ns = 80000.0; test_ring(); end
      "reset":         begin watchdog_ns = 150000.0; test_reset(); end
      "shift":         begin watchdog_ns = 40000.0; test_shift(); end
      "shift_power":   begin watchdog_ns = 40000.0; test_shift_power(); end
      default: begin
        fail($sformatf("no run named %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
