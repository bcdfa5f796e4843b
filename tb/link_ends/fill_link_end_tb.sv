// Fill link end bench

`timescale 1ns/1ps

module fill_link_end_tb;

  localparam int TILES = 8;
  localparam int MAX_FILLS = 512;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             link_up = 1'b0;
  logic             credit_start = 1'b0;
  logic             fill_valid = 1'b0;
  logic [127:0]     fill_data = '0;
  logic             fill_credit;
  logic [TILES-1:0] tile_fill_credit;
  logic [1:0][3:0]  row_fill_valid;
  logic [1:0][63:0] row_fill_data;

  fill_link_end #(
    .TILES (TILES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .link_up          (link_up),
    .credit_start     (credit_start),
    .fill_valid       (fill_valid),
    .fill_data        (fill_data),
    .fill_credit      (fill_credit),
    .tile_fill_credit (tile_fill_credit),
    .row_fill_valid   (row_fill_valid),
    .row_fill_data    (row_fill_data)
  );

  always #0.5 clk = ~clk;

  int unsigned cycle = 0;
  int          errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("fill_link_end_tb: cycle %0d: ERROR %s", cycle, message);
  endfunction

  // Fills that the L1 sends, and whether each has reached its tile
  logic [127:0] fill_sent [MAX_FILLS];
  bit           fill_landed [MAX_FILLS];
  int           fills_sent = 0;
  int           fills_landed = 0;
  int           beats_seen = 0;
  int unsigned  fill_serial = 0;

  function automatic logic [127:0] make_fill(int tile);
    logic [127:0] fill;
    fill_serial++;
    fill = {$urandom, $urandom, $urandom, $urandom};
    fill[127:126] = 2'b11;
    fill[124:122] = 3'(tile);
    fill[47:32] = 16'(fill_serial);
    return fill;
  endfunction

  // L1: counts its fill credits and sends the queued fills, one a cycle
  logic [127:0] l1_queue [$];
  int           l1_credits = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      l1_credits = 0;
      fill_valid <= 1'b0;
    end else begin
      if (fill_credit === 1'b1) l1_credits++;
      if (l1_credits > 4) fail($sformatf("the L1 holds %0d fill credits, more than 4", l1_credits));
      fill_valid <= 1'b0;
      if (link_up && l1_credits > 0 && l1_queue.size() > 0) begin
        fill_sent[fills_sent] = l1_queue.pop_front();
        fill_landed[fills_sent] = 0;
        fill_valid <= 1'b1;
        fill_data <= fill_sent[fills_sent];
        fills_sent++;
        l1_credits--;
      end
    end
  end

  // Relay registers between the link end and a tile, the east relay for
  // every column and the west relay after it for columns 0 and 1. A relay's
  // data register holds its last beat while idle.
  logic [7:0]       east_valid;
  logic [7:0]       west_valid;
  logic [63:0]      east_data [2];
  logic [63:0]      west_data [2];
  logic [TILES-1:0] credit_relay [2];
  logic [TILES-1:0] tile_credit_pulse;

  always @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= '0;
      west_valid <= '0;
      credit_relay[0] <= '0;
      credit_relay[1] <= '0;
    end else begin
      east_valid <= row_fill_valid;
      west_valid <= east_valid & 8'b0011_0011;
      if (row_fill_valid[0] != 4'd0) east_data[0] <= row_fill_data[0];
      if (row_fill_valid[1] != 4'd0) east_data[1] <= row_fill_data[1];
      if (east_valid[1:0] != 2'd0) west_data[0] <= east_data[0];
      if (east_valid[5:4] != 2'd0) west_data[1] <= east_data[1];
      credit_relay[0] <= tile_credit_pulse;
      credit_relay[1] <= credit_relay[0];
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : gen_credit
    assign tile_fill_credit[t] = (t / 2 < 2) ? credit_relay[1][t] : credit_relay[0][t];
  end

  // Tiles: take each fill in two beats, low half first, and give back its
  // credit after a hold of a few cycles
  int           tile_hold_max = 4;
  int           initial_tile_credits [TILES];
  int           tile_credits [TILES];
  bit           tile_high_due [TILES];
  logic [63:0]  tile_low [TILES];
  int unsigned  credit_due [TILES][4];
  int           credits_due [TILES];

  function automatic void land(int tile, logic [63:0] low, logic [63:0] high);
    logic [127:0] fill;
    bit found;
    fill = {high[63:46], 14'd0, high[31:0], low};
    found = 0;
    for (int index = 0; index < fills_sent && !found; index++) begin
      logic [127:0] sent;
      sent = fill_sent[index];
      sent[109:96] = '0;
      if (!fill_landed[index] && sent[124:122] == 3'(tile) && fill === sent) begin
        fill_landed[index] = 1;
        found = 1;
      end
    end
    if (!found) fail($sformatf("tile %0d took fill %h, which the L1 did not send to it", tile, fill));
    if (high[45:32] !== 14'd0) fail($sformatf("tile %0d took a high beat with reserved bits %h", tile, high[45:32]));
    fills_landed++;
  endfunction

  always @(posedge clk) begin
    tile_credit_pulse <= '0;
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        tile_credits[t] = 0;
        tile_high_due[t] = 0;
        credits_due[t] = 0;
        initial_tile_credits[t] = 2;
      end
    end else begin
      if ($isunknown(row_fill_valid)) fail($sformatf("row_fill_valid is %b", row_fill_valid));
      if ($isunknown(fill_credit)) fail($sformatf("fill_credit is %b", fill_credit));
      for (int row = 0; row < 2; row++) begin
        logic [3:0] columns;
        columns = row_fill_valid[row];
        if ((columns & (columns - 4'd1)) != 4'd0) fail($sformatf("row %0d drives valid %b", row, columns));
        if (columns != 4'd0 && $isunknown(row_fill_data[row])) fail($sformatf("row %0d drives beat %h", row, row_fill_data[row]));
      end

      for (int t = 0; t < TILES; t++) begin
        bit valid;
        logic [63:0] data;
        valid = (t / 2 < 2) ? west_valid[4 * (t % 2) + t / 2] : east_valid[4 * (t % 2) + t / 2];
        data = (t / 2 < 2) ? west_data[t % 2] : east_data[t % 2];

        // Take the beats
        if (tile_high_due[t]) begin
          tile_high_due[t] = 0;
          if (!valid) fail($sformatf("tile %0d took a low beat with no high beat after it", t));
          else begin
            beats_seen++;
            land(t, tile_low[t], data);
            if (credits_due[t] < 4) credit_due[t][credits_due[t]] = cycle + $urandom_range(tile_hold_max, 1);
            credits_due[t]++;
          end
        end else if (valid) begin
          beats_seen++;
          if (tile_credits[t] == 0) fail($sformatf("fill sent to tile %0d with no tile credit", t));
          else tile_credits[t]--;
          tile_low[t] = data;
          tile_high_due[t] = 1;
        end

        // Give back credits, the first 2 at link start
        if (link_up && initial_tile_credits[t] > 0) begin
          initial_tile_credits[t]--;
          tile_credits[t]++;
          tile_credit_pulse[t] <= 1'b1;
        end else if (credits_due[t] > 0 && credit_due[t][0] <= cycle) begin
          for (int index = 0; index < 3; index++) credit_due[t][index] = credit_due[t][index + 1];
          credits_due[t]--;
          tile_credits[t]++;
          tile_credit_pulse[t] <= 1'b1;
        end
      end
    end
  end

  // Reset, then open the link as the spill arbiter does
  task automatic start_link();
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    repeat (12) @(posedge clk);
    credit_start <= 1'b1;
    @(posedge clk);
    credit_start <= 1'b0;
    link_up <= 1'b1;
  endtask

  int case_landed = 0;
  int case_beats = 0;

  // Wait until every fill of the case has reached its tile and the L1 holds
  // its 4 credits again
  task automatic finish_case(string name, int fills, int limit);
    int waited;
    int landed;
    int beats;
    waited = 0;
    while ((fills_landed - case_landed < fills || l1_credits != 4) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
    landed = fills_landed - case_landed;
    beats = beats_seen - case_beats;
    $display("fill_link_end_tb: %s: %0d of %0d fills and %0d of %0d beats reached their tiles, the L1 holds %0d of 4 credits",
             name, landed, fills, beats, 2 * fills, l1_credits);
    if (landed != fills) fail($sformatf("%s: %0d fills still in the link end", name, fills - landed));
    if (l1_credits != 4) fail($sformatf("%s: the L1 holds %0d fill credits at the end, not 4", name, l1_credits));
    case_landed = fills_landed;
    case_beats = beats_seen;
  endtask

  // Four fills for tile 0 at once. Tile 0 has 2 credits, so the last two
  // wait in buffers 2 and 3.
  task automatic case_one_tile();
    $display("fill_link_end_tb: case one_tile, four fills for tile 0 back to back");
    for (int index = 0; index < 4; index++) l1_queue.push_back(make_fill(0));
    finish_case("one_tile", 4, 300);
  endtask

  // Four fills at once for each of several tiles in both rows
  task automatic case_tile_bursts();
    int tiles [4];
    tiles = '{1, 0, 6, 7};
    $display("fill_link_end_tb: case tile_bursts, four fills each for tiles 1, 0, 6 and 7");
    for (int index = 0; index < 16; index++) l1_queue.push_back(make_fill(tiles[index / 4]));
    finish_case("tile_bursts", 16, 600);
  endtask

  // Fills for random tiles while the tiles hold their credits longer
  task automatic case_random_tiles();
    $display("fill_link_end_tb: case random_tiles, 200 fills for random tiles, credits held up to 12 cycles");
    tile_hold_max = 12;
    for (int index = 0; index < 200; index++) l1_queue.push_back(make_fill($urandom_range(TILES - 1)));
    finish_case("random_tiles", 200, 4000);
  endtask

  initial begin
    start_link();
    repeat (8) @(posedge clk);
    case_one_tile();
    case_tile_bursts();
    case_random_tiles();
    if (errors == 0) $display("fill_link_end_tb: PASS");
    else $display("fill_link_end_tb: FAIL, %0d errors", errors);
    $finish;
  end

  // Stop a bench that hangs
  initial begin
    #100000;
    $display("fill_link_end_tb: FAIL, still running after 100 us");
    $finish;
  end

endmodule
