// Spill link end at the east band

module spill_link_end #(
  parameter int TILES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               link_up,

  // Chain stages, through the row relays
  input  logic [TILES-1:0]   flit_ready,
  output logic [TILES-1:0]   grant,
  input  logic [1:0]         chain_valid,
  input  logic [1:0]         chain_low,
  input  logic [1:0][63:0]   chain_end,

  // Link port
  output logic               spill_valid,
  output logic [127:0]       spill_data,
  input  logic               spill_credit
);

  localparam int COLUMNS = TILES / 2;

  logic [TILES-1:0][1:0] waiting;
  logic [3:0]            link_credits;
  logic                  row_turn;
  logic [1:0][1:0]       last_column;
  logic [COLUMNS-1:0]    candidate;
  logic [COLUMNS-1:0]    other_candidate;
  logic                  last_row;
  logic                  leave_credit;
  logic [1:0]            next_column;
  logic [1:0]            pick_column;
  logic                  pick_found;
  logic                  start;
  logic [TILES-1:0]      grant_next;
  logic [TILES-1:0]      grant_early;
  logic [TILES/2-1:0]    east_pair_delay;
  logic [TILES/2-1:0]    east_pair_grant;
  logic [1:0]            low_due;
  logic [1:0]            high_due;
  logic [63:0]           low_half;
  logic                  low_clk;
  logic                  data_clk;

  // Offer the rows alternate cycles
  // A flit takes two beats of its row, so alternating the rows loses no row bandwidth and the two rows never complete a flit in the same cycle.
  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      candidate[column]       = (waiting[2 * column + int'(row_turn)] != 2'd0);
      other_candidate[column] = (waiting[2 * column + int'(!row_turn)] != 2'd0);
    end
  end

  // Pick the next waiting column of the row after the last one served
  always_comb begin
    pick_column = last_column[row_turn];
    pick_found  = 1'b0;
    for (int offset = 1; offset <= COLUMNS; offset++) begin
      next_column = last_column[row_turn] + 2'(offset);
      if (!pick_found && candidate[next_column]) begin
        pick_column = next_column;
        pick_found  = 1'b1;
      end
    end
  end

  // Leave the last free credit to the other row when it waits
  // The rows take turns by cycle, so a credit that returns an even number of cycles after its grant is always free first on the
  // same row's turn. Sharing it by grant keeps that row from taking every credit.
  assign leave_credit = (row_turn == last_row) & (link_credits == 4'd1) & (other_candidate != '0);

  // Reserve an L1 buffer with every grant
  assign start = link_up & pick_found & (link_credits != 4'd0) & !leave_credit;

  always_comb begin
    grant_next = '0;
    if (start) begin
      grant_next[{pick_column, row_turn}] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_early  <= '0;
      row_turn     <= 1'b0;
      last_row     <= 1'b0;
      last_column  <= '0;
      link_credits <= 4'd0;
    end else begin
      grant_early <= grant_next;
      row_turn    <= !row_turn;
      if (start) begin
        last_row              <= row_turn;
        last_column[row_turn] <= pick_column;
      end
      link_credits <= link_credits + ((link_up & spill_credit) ? 4'd1 : 4'd0) - (start ? 4'd1 : 4'd0);
    end
  end

  // Count the complete flits that each stage holds
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_waiting
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[tile] <= 2'd0;
      end else begin
        waiting[tile] <= waiting[tile] + (flit_ready[tile] ? 2'd1 : 2'd0) - (grant_next[tile] ? 2'd1 : 2'd0);
      end
    end
  end

  // Hold back the east pair's grants by two cycles
  // A flit of the west pair crosses one relay more on the way to its stage and one more on the way back. With the delay, every low beat
  // reaches the row's last relay four cycles after its grant. Each row is granted only every other cycle, so the beats of a row never
  // meet, and the two rows finish their flits in alternate cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_pair_delay <= '0;
      east_pair_grant <= '0;
    end else begin
      east_pair_delay <= grant_early[TILES-1:TILES/2];
      east_pair_grant <= east_pair_delay;
    end
  end

  assign grant = {east_pair_grant, grant_early[TILES/2-1:0]};

  // Follow the beats at the end of the chain
  assign low_due  = chain_valid & chain_low;
  assign high_due = chain_valid & ~chain_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid <= 1'b0;
    end else begin
      spill_valid <= high_due != 2'b00;
    end
  end

  // Hold the low half
  // Rows alternate, so one register serves both.
  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (|low_due),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_half <= low_due[1] ? chain_end[1] : chain_end[0];
  end

  // Assemble the flit into the port register
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|high_due),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    spill_data <= {(high_due[1] ? chain_end[1] : chain_end[0]), low_half};
  end

endmodule
