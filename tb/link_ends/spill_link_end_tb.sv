// Spill link end bench

`timescale 1ns/1ps

module spill_link_end_tb;

  localparam int TILES = 8;
  localparam int COLUMNS = TILES / 2;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  link_up = 1'b0;
  logic [TILES-1:0]      flit_ready;
  logic [TILES-1:0]      grant;
  logic [1:0]            chain_valid;
  logic [1:0]            chain_low;
  logic [1:0][63:0]      chain_end;
  logic                  spill_valid;
  logic [127:0]          spill_data;
  logic                  spill_credit = 1'b0;

  spill_link_end #(
    .TILES (TILES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .link_up      (link_up),
    .flit_ready   (flit_ready),
    .grant        (grant),
    .chain_valid  (chain_valid),
    .chain_low    (chain_low),
    .chain_end    (chain_end),
    .spill_valid  (spill_valid),
    .spill_data   (spill_data),
    .spill_credit (spill_credit)
  );

  always #0.5 clk = ~clk;

  int unsigned cycle = 0;
  int          errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("spill_link_end_tb: cycle %0d: ERROR %s", cycle, message);
  endfunction

  // Tiles and their chain stages
  int           tile_credits [TILES];
  int           flits_to_send [TILES];
  bit           sending_high [TILES];
  logic [127:0] stage_flit [TILES][2];
  int           stage_head [TILES];
  int           stage_count [TILES];
  int unsigned  flit_serial = 0;

  logic [TILES-1:0] stage_notice;
  logic [TILES-1:0] notice_relay [2];
  logic [TILES-1:0] grant_relay [2];
  logic [TILES-1:0] stage_grant;
  logic [TILES-1:0] stage_high;
  logic [TILES-1:0] credit_back;

  // Spill flit of a tile, reserved bits zero
  function automatic logic [127:0] make_flit(int tile);
    logic [127:0] flit;
    flit_serial++;
    flit = {$urandom, $urandom, $urandom, $urandom};
    flit[127:126] = 2'b01;
    flit[124:122] = 3'(tile);
    flit[109:96] = '0;
    flit[95:80] = 16'(flit_serial);
    return flit;
  endfunction

  // Send a flit into each stage that has room, low beat first
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_notice <= '0;
      for (int t = 0; t < TILES; t++) begin
        tile_credits[t] = 2;
        sending_high[t] = 0;
        stage_head[t] = 0;
        stage_count[t] = 0;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        stage_notice[t] <= 1'b0;
        if (credit_back[t]) tile_credits[t]++;
        if (sending_high[t]) begin
          sending_high[t] = 0;
        end else if (link_up && flits_to_send[t] > 0 && tile_credits[t] > 0) begin
          stage_flit[t][(stage_head[t] + stage_count[t]) % 2] = make_flit(t);
          stage_count[t]++;
          tile_credits[t]--;
          flits_to_send[t]--;
          sending_high[t] = 1;
          stage_notice[t] <= 1'b1;
        end
      end
    end
  end

  // Pass notices east and grants west through the relays
  always @(posedge clk) begin
    if (!rst_n) begin
      notice_relay[0] <= '0;
      notice_relay[1] <= '0;
      grant_relay[0] <= '0;
      grant_relay[1] <= '0;
      stage_high <= '0;
      credit_back <= '0;
    end else begin
      notice_relay[0] <= stage_notice;
      notice_relay[1] <= notice_relay[0];
      grant_relay[0] <= grant;
      grant_relay[1] <= grant_relay[0];
      stage_high <= stage_grant;
      credit_back <= stage_high;
    end
  end

  // Take 2 relay registers for the west pair of columns and 1 for the east pair
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    assign flit_ready[t] = (t / 2 < 2) ? notice_relay[1][t] : notice_relay[0][t];
    assign stage_grant[t] = (t / 2 < 2) ? grant_relay[1][t] : grant_relay[0][t];
  end

  // Drive each stage's beat onto its row's chain. Relay 0 takes the beats
  // of the west pair and relay 1 adds those of the east pair. The relays OR
  // the beats together and hold the last one while idle.
  logic        relay_valid [2][2];
  logic        relay_low [2][2];
  int          relay_tile [2][2];
  logic [63:0] relay_data [2][2];

  always @(posedge clk) begin
    logic        beat_valid [2][2];
    logic        beat_low [2][2];
    int          beat_tile [2][2];
    logic [63:0] beat_data [2][2];
    for (int row = 0; row < 2; row++) begin
      for (int relay = 0; relay < 2; relay++) begin
        beat_valid[row][relay] = 1'b0;
        beat_low[row][relay] = 1'b0;
        beat_tile[row][relay] = -1;
        beat_data[row][relay] = '0;
      end
    end

    // Take the beat of each granted stage, low half first
    for (int t = 0; t < TILES; t++) begin
      int row;
      int relay;
      row = t % 2;
      relay = (t / 2 < 2) ? 0 : 1;
      if (rst_n && (stage_grant[t] || stage_high[t])) begin
        if (stage_count[t] == 0) begin
          fail($sformatf("tile %0d granted with no flit in its stage", t));
        end else begin
          if (stage_grant[t] && stage_high[t]) fail($sformatf("tile %0d granted in the cycle of its high beat", t));
          if (beat_valid[row][relay]) fail($sformatf("beats of tiles %0d and %0d met in row %0d", beat_tile[row][relay], t, row));
          beat_valid[row][relay] = 1'b1;
          beat_low[row][relay] = stage_grant[t];
          beat_tile[row][relay] = t;
          beat_data[row][relay] = stage_grant[t] ? stage_flit[t][stage_head[t]][63:0] : stage_flit[t][stage_head[t]][127:64];
          if (stage_high[t]) begin
            stage_head[t] = (stage_head[t] + 1) % 2;
            stage_count[t]--;
          end
        end
      end
    end

    // Move the beats through the relays
    for (int row = 0; row < 2; row++) begin
      if (!rst_n) begin
        for (int relay = 0; relay < 2; relay++) begin
          relay_valid[row][relay] <= 1'b0;
          relay_low[row][relay] <= 1'b0;
          relay_tile[row][relay] <= -1;
        end
      end else begin
        if (relay_valid[row][0] && beat_valid[row][1]) begin
          fail($sformatf("beats of tiles %0d and %0d met in row %0d", relay_tile[row][0], beat_tile[row][1], row));
        end
        relay_valid[row][0] <= beat_valid[row][0];
        relay_low[row][0] <= beat_low[row][0];
        relay_tile[row][0] <= beat_tile[row][0];
        if (beat_valid[row][0]) relay_data[row][0] <= beat_data[row][0];
        relay_valid[row][1] <= relay_valid[row][0] | beat_valid[row][1];
        relay_low[row][1] <= relay_valid[row][0] ? relay_low[row][0] : beat_low[row][1];
        relay_tile[row][1] <= relay_valid[row][0] ? relay_tile[row][0] : beat_tile[row][1];
        if (relay_valid[row][0]) relay_data[row][1] <= relay_data[row][0];
        else if (beat_valid[row][1]) relay_data[row][1] <= beat_data[row][1];
      end
    end
  end

  for (genvar row = 0; row < 2; row++) begin : gen_row
    assign chain_valid[row] = relay_valid[row][1];
    assign chain_low[row] = relay_low[row][1];
    assign chain_end[row] = relay_data[row][1];
  end

  // Expect each flit at the port in the order in which its high beat
  // reaches the chain end, and keep the order of each row's flits there
  logic [127:0] expected [$];
  logic [63:0]  low_seen [2];
  int           row_order [2][16];
  int           row_flits [2];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int row = 0; row < 2; row++) begin
        if (chain_valid[row] && chain_low[row]) begin
          low_seen[row] = chain_end[row];
          if (row_flits[row] < 16) row_order[row][row_flits[row]] = relay_tile[row][1] / 2;
          row_flits[row]++;
        end
        if (chain_valid[row] && !chain_low[row]) expected.push_back({chain_end[row], low_seen[row]});
      end
    end
  end

  // L1: initial credits, and one back for each flit after the round trip
  int           initial_credits = 0;
  int           round_trip = 4;
  int           credits_with_dut = 0;
  logic [7:0]   return_line = '0;
  int unsigned  flits_out = 0;
  int unsigned  grants [TILES];

  always @(posedge clk) begin
    if (!rst_n) begin
      return_line <= '0;
      spill_credit <= 1'b0;
    end else begin
      return_line <= {return_line[6:0], spill_valid};
      if (return_line[round_trip - 2]) begin
        spill_credit <= 1'b1;
      end else if (link_up && initial_credits > 0) begin
        spill_credit <= 1'b1;
        initial_credits--;
      end else begin
        spill_credit <= 1'b0;
      end
    end
  end

  // Check the link end's outputs in every cycle after reset
  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown(grant)) fail($sformatf("grant is %b", grant));
      if ($isunknown(spill_valid)) fail($sformatf("spill_valid is %b", spill_valid));
      if (spill_credit && link_up) credits_with_dut++;
      for (int t = 0; t < TILES; t++) if (grant[t] === 1'b1) grants[t]++;
      if (spill_valid === 1'b1) begin
        flits_out++;
        if (credits_with_dut == 0) fail("flit sent with no credit");
        else credits_with_dut--;
        if (expected.size() == 0) begin
          fail("flit at the port that no stage sent");
        end else begin
          logic [127:0] flit;
          flit = expected.pop_front();
          if (spill_data !== flit) fail($sformatf("spill_data %h, expected %h", spill_data, flit));
        end
      end
    end
  end

  // Reset, open the link and give the link end its credits
  task automatic start_link(int credits, int trip);
    rst_n <= 1'b0;
    link_up <= 1'b0;
    repeat (8) @(posedge clk);
    round_trip = trip;
    credits_with_dut = 0;
    expected.delete();
    for (int t = 0; t < TILES; t++) begin
      grants[t] = 0;
      flits_to_send[t] = 0;
    end
    row_flits[0] = 0;
    row_flits[1] = 0;
    flits_out = 0;
    rst_n <= 1'b1;
    repeat (12) @(posedge clk);
    link_up <= 1'b1;
    initial_credits = credits;
  endtask

  function automatic string grant_counts();
    string text;
    text = "";
    for (int t = 0; t < TILES; t++) text = {text, $sformatf(" %0d", grants[t])};
    return text;
  endfunction

  // One complete flit waiting at every stage before the first of 15
  // credits, so that every tile is granted in turn
  task automatic case_every_stage();
    $display("spill_link_end_tb: case every_stage, 15 credits and one flit at every stage");
    start_link(0, 4);
    for (int t = 0; t < TILES; t++) flits_to_send[t] = 1;
    repeat (8) @(posedge clk);
    initial_credits = 15;
    repeat (60) @(posedge clk);
    $display("spill_link_end_tb: grants by tile%s, %0d flits at the port", grant_counts(), flits_out);
    for (int t = 0; t < TILES; t++) begin
      if (grants[t] != 1) fail($sformatf("tile %0d granted %0d times, expected once", t, grants[t]));
    end

    // Check round robin within each row from the column after 0
    for (int row = 0; row < 2; row++) begin
      for (int index = 0; index < row_flits[row] && index < 16; index++) begin
        if (row_order[row][index] != (index + 1) % COLUMNS) begin
          fail($sformatf("row %0d sent column %0d as its flit %0d, expected column %0d",
                         row, row_order[row][index], index, (index + 1) % COLUMNS));
        end
      end
    end
    drain(4, 15);
  endtask

  // Wait for every flit to leave the stages and the port, then for the
  // last credits to come back
  task automatic drain(int trip, int credits);
    int busy;
    for (int t = 0; t < TILES; t++) flits_to_send[t] = 0;
    for (int waited = 0; waited < 1000; waited++) begin
      @(posedge clk);
      busy = expected.size();
      for (int t = 0; t < TILES; t++) busy += stage_count[t];
      if (busy == 0) break;
    end
    if (busy != 0) fail($sformatf("%0d flits still in the stages or on their way to the port", busy));
    repeat (trip + 4) @(posedge clk);
    if (credits_with_dut != credits) fail($sformatf("the link end holds %0d credits at the end, not %0d", credits_with_dut, credits));
  endtask

  // Keep every stage full while the L1 has few buffers and returns each
  // credit after the given round trip, and count the grants
  task automatic case_shared_credits(int credits, int trip);
    int unsigned fewest;
    int unsigned total;
    $display("spill_link_end_tb: case shared_credits, %0d L1 buffers, each credit back %0d cycles after its flit, every stage full", credits, trip);
    start_link(credits, trip);
    for (int t = 0; t < TILES; t++) flits_to_send[t] = 1000000;
    repeat (1200) @(posedge clk);
    total = 0;
    fewest = grants[0];
    for (int t = 0; t < TILES; t++) begin
      total += grants[t];
      if (grants[t] < fewest) fewest = grants[t];
    end
    $display("spill_link_end_tb: grants by tile%s in 1200 cycles", grant_counts());
    if (fewest * 2 * TILES < total) fail($sformatf("a tile got %0d of %0d grants, under half an equal share", fewest, total));
    drain(trip, credits);
  endtask

  initial begin
    for (int t = 0; t < TILES; t++) flits_to_send[t] = 0;
    case_every_stage();
    case_shared_credits(1, 4);
    case_shared_credits(2, 6);
    case_shared_credits(3, 8);
    if (errors == 0) $display("spill_link_end_tb: PASS");
    else $display("spill_link_end_tb: FAIL, %0d errors", errors);
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #100000;
    $display("spill_link_end_tb: FAIL, still running after 100 us");
    $finish;
  end

endmodule
