// Fill link end at the east band

module fill_link_end #(
  parameter int TILES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   link_up,
  input  logic                   credit_start,

  // Link port
  input  logic                   fill_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           fill_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   fill_credit,

  // Tiles, through the row relays
  input  logic [TILES-1:0]       tile_fill_credit,
  output logic [1:0][3:0]        row_fill_valid,
  output logic [1:0][63:0]       row_fill_data
);

  localparam int BUFFERS = 4;

  // Flit buffers, reserved bits 109:96 dropped
  logic [BUFFERS-1:0] full;
  logic [17:0]        header [BUFFERS];
  logic [95:0]        entries [BUFFERS];
  logic [2:0]         buffer_tile [BUFFERS];
  logic [BUFFERS-1:0] buffer_ready;
  logic [BUFFERS-1:0] allocate;
  logic               accept;

  // Tile credits and row senders
  logic [1:0]         tile_credits [TILES];
  logic [TILES-1:0]   tile_has_credit;
  logic [1:0]         launch;
  logic [2:0]         launch_tile [2];
  logic [1:0]         sending_low;
  logic [1:0]         sending_high;
  logic [1:0]         send_buffer [2];
  logic [1:0]         send_column [2];
  logic [TILES-1:0]   launched;
  logic [BUFFERS-1:0] released;
  logic [2:0]         credit_pending;
  logic [2:0]         credit_sum;

  assign accept = link_up & fill_valid;

  // Allocate the lowest free buffer
  always_comb begin
    allocate = '0;
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      if (!full[buffer] && allocate == '0) begin
        allocate[buffer] = 1'b1;
      end
    end
  end

  // Store each flit behind its buffer's clock gate
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : gen_buffer
    logic        buffer_clk;
    logic [17:0] header_stored;
    logic [95:0] entries_stored;

    clock_gate u_buffer_gate (
      .clk         (clk),
      .enable      (accept & allocate[buffer]),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      header_stored  <= fill_data[127:110];
      entries_stored <= fill_data[95:0];
    end

    assign header[buffer]       = header_stored;
    assign entries[buffer]      = entries_stored;
    assign buffer_tile[buffer]  = header_stored[14:12];
    assign buffer_ready[buffer] = full[buffer] & tile_has_credit[header_stored[14:12]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      full <= (full & ~released) | (accept ? allocate : '0);
    end
  end

  // Count each tile's fill credits
  for (genvar tile = 0; tile < TILES; tile++) begin : gen_tile_credit
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_credits[tile] <= 2'd0;
      end else begin
        tile_credits[tile] <= tile_credits[tile] + (tile_fill_credit[tile] ? 2'd1 : 2'd0) - (launched[tile] ? 2'd1 : 2'd0);
      end
    end

    assign tile_has_credit[tile] = (tile_credits[tile] != 2'd0);
  end

  // Send each flit as two beats, low half first
  // A buffer waits only for its own tile's credit, so no fill is held behind another tile's fill. The buffer is picked a cycle ahead of
  // its low beat, so the beat multiplexer is selected from registers.
  for (genvar row = 0; row < 2; row++) begin : gen_row
    logic [BUFFERS-1:0] eligible;
    logic [1:0]         last_buffer;
    logic [1:0]         next_buffer;
    logic [1:0]         pick_buffer;
    logic               pick_found;

    // Find the buffers that this row can send, leaving out the one in its high beat
    for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : gen_eligible
      assign eligible[buffer] = buffer_ready[buffer] & (buffer_tile[buffer][0] == 1'(row))
                                & !(sending_high[row] & (send_buffer[row] == 2'(buffer)));
    end

    // Pick the next eligible buffer after the last one sent
    always_comb begin
      pick_buffer = last_buffer;
      pick_found  = 1'b0;
      for (int offset = 1; offset <= BUFFERS; offset++) begin
        next_buffer = last_buffer + 2'(offset);
        if (!pick_found && eligible[next_buffer]) begin
          pick_buffer = next_buffer;
          pick_found  = 1'b1;
        end
      end
    end

    assign launch[row]      = pick_found & !sending_low[row];
    assign launch_tile[row] = buffer_tile[pick_buffer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sending_low[row]  <= 1'b0;
        sending_high[row] <= 1'b0;
        send_buffer[row]  <= 2'd0;
        send_column[row]  <= 2'd0;
        last_buffer       <= 2'd0;
      end else begin
        sending_low[row]  <= launch[row];
        sending_high[row] <= sending_low[row];
        if (launch[row]) begin
          send_buffer[row] <= pick_buffer;
          send_column[row] <= launch_tile[row][2:1];
          last_buffer      <= pick_buffer;
        end
      end
    end

    // Drive the row's beat and its column's valid bit into the relays
    assign row_fill_valid[row] = (sending_low[row] | sending_high[row]) ? (4'b0001 << send_column[row]) : 4'b0000;
    assign row_fill_data[row]  = sending_high[row] ? {header[send_buffer[row]], 14'd0, entries[send_buffer[row]][95:64]}
                                                   : entries[send_buffer[row]][63:0];
  end

  // Collect launches and released buffers
  always_comb begin
    launched = '0;
    released = '0;
    for (int row = 0; row < 2; row++) begin
      if (launch[row]) begin
        launched[launch_tile[row]] = 1'b1;
      end
      if (sending_high[row]) begin
        released[send_buffer[row]] = 1'b1;
      end
    end
  end

  // Return a credit to the L1 for each freed buffer, after granting four at link start
  // Both rows can free a buffer in one cycle, so pending credits leave one a cycle.
  assign credit_sum = credit_pending + (credit_start ? 3'd4 : 3'd0) + 3'(sending_high[0]) + 3'(sending_high[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 3'd0;
      fill_credit    <= 1'b0;
    end else begin
      fill_credit    <= (credit_sum != 3'd0);
      credit_pending <= credit_sum - ((credit_sum != 3'd0) ? 3'd1 : 3'd0);
    end
  end

endmodule
