// Drain collector with the double-buffered planes and their coverage bits.
module hsr_drain
  import hsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [7:0]           tile_drain_valid,
  input  logic [8*DRAIN_W-1:0] tile_drain_data,   // tile t at [DRAIN_W*t +: DRAIN_W]
  output logic                 write_bank_free,
  output logic                 resolve_ready,
  input  logic                 resolve_done,
  input  logic                 read_enable,
  input  logic [7:0]           read_address,
  output logic [DRAIN_W-1:0]   read_data          // read_address two cycles earlier
);

  localparam int VIEW_STEP = WORD_W + 1;  // {cov, tag, depth} of one view

  // DRAIN INPUT REGISTER
  // Tiles that are not draining drive zeros, so the buses are merged with an OR. Each tile
  // column is merged in a module of its own, so that synthesis keeps the two side chains apart
  // and they meet only at this register, below the tiles.
  logic               drain_valid;
  logic [DRAIN_W-1:0] drain_word;
  logic [DRAIN_W-1:0] drain_merged;
  logic [DRAIN_W-1:0] west_data;
  logic [DRAIN_W-1:0] east_data;

  hsr_drain_column u_west_column (
    .tile_drain_data (tile_drain_data[0 +: 4*DRAIN_W]),
    .column_data     (west_data)
  );

  hsr_drain_column u_east_column (
    .tile_drain_data (tile_drain_data[4*DRAIN_W +: 4*DRAIN_W]),
    .column_data     (east_data)
  );

  assign drain_merged = west_data | east_data;

  always_ff @(posedge clk) begin
    if (rst)
      drain_valid <= 1'b0;
    else
      drain_valid <= |tile_drain_valid;
  end

  always_ff @(posedge clk)
    drain_word <= drain_merged;

  // BANK STATE
  logic [7:0] write_address;
  logic       write_bank;
  logic       write_last;
  logic       read_bank;
  logic [1:0] bank_full;
  logic       drain_started;

  assign write_last = drain_valid && (write_address == 8'd255);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= '0;
      write_bank <= 1'b0;
    end else if (drain_valid) begin
      write_address <= write_address + 8'd1;
      write_bank <= write_bank ^ write_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_bank <= 1'b0;
    else if (resolve_done)
      read_bank <= ~read_bank;
  end

  for (genvar b = 0; b < 2; b++) begin : g_full
    always_ff @(posedge clk) begin
      if (rst)
        bank_full[b] <= 1'b0;
      else if (write_last && (write_bank == 1'(b)))
        bank_full[b] <= 1'b1;
      else if (resolve_done && (read_bank == 1'(b)))
        bank_full[b] <= 1'b0;
    end
  end

  // Once words of a drain have arrived, the next drain goes to the other bank.
  assign drain_started = drain_valid || (write_address != 8'd0);
  assign write_bank_free = !bank_full[write_bank ^ drain_started];
  assign resolve_ready = bank_full[read_bank];

  // PLANES
  // A bank is written only while it is not full and read only while it is
  // full, so the drain and the resolver never meet on one plane.
  logic [1:0]                   plane_write;
  logic [1:0]                   plane_enable;
  logic [1:0][7:0]              plane_address;
  logic [1:0][1:0][WORD_W-1:0] plane_read_data;  // [bank][view]

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign plane_write[b] = drain_valid && (write_bank == 1'(b));
    assign plane_enable[b] = plane_write[b] || (read_enable && (read_bank == 1'(b)));
    assign plane_address[b] = plane_write[b] ? write_address : read_address;
  end

  hsr_plane u_plane_bank0_view0 (
    .clk        (clk),
    .enable     (plane_enable[0]),
    .write      (plane_write[0]),
    .address    (plane_address[0]),
    .write_data (drain_word[0 +: WORD_W]),
    .read_data  (plane_read_data[0][0])
  );

  hsr_plane u_plane_bank0_view1 (
    .clk        (clk),
    .enable     (plane_enable[0]),
    .write      (plane_write[0]),
    .address    (plane_address[0]),
    .write_data (drain_word[VIEW_STEP +: WORD_W]),
    .read_data  (plane_read_data[0][1])
  );

  hsr_plane u_plane_bank1_view0 (
    .clk        (clk),
    .enable     (plane_enable[1]),
    .write      (plane_write[1]),
    .address    (plane_address[1]),
    .write_data (drain_word[0 +: WORD_W]),
    .read_data  (plane_read_data[1][0])
  );

  hsr_plane u_plane_bank1_view1 (
    .clk        (clk),
    .enable     (plane_enable[1]),
    .write      (plane_write[1]),
    .address    (plane_address[1]),
    .write_data (drain_word[VIEW_STEP +: WORD_W]),
    .read_data  (plane_read_data[1][1])
  );

  // COVERAGE BITS
  // Words arrive in address order, so each row of 16 bits is a shift register
  // whose clock runs only during its own 16 words. Word x of the row ends at bit x.
  logic [1:0][1:0][255:0] coverage;  // [bank][view][address]

  for (genvar b = 0; b < 2; b++) begin : g_coverage_bank
    for (genvar r = 0; r < 16; r++) begin : g_row
      logic row_clk;

      hsr_clock_gate u_gate (
        .clk         (clk),
        .enable      (rst || (plane_write[b] && (write_address[7:4] == 4'(r)))),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      for (genvar v = 0; v < 2; v++) begin : g_view
        logic [15:0] row_bits;

        always_ff @(posedge row_clk) begin
          if (rst)
            row_bits <= '0;
          else
            row_bits <= {drain_word[VIEW_STEP*v + WORD_W], row_bits[15:1]};
        end

        assign coverage[b][v][16*r +: 16] = row_bits;
      end
    end
  end

  // READ PORT
  // The coverage select follows the plane by one cycle so that both reach the
  // output register together. Read data is taken only after an enabled read,
  // because a plane output is undefined after a cycle without one.
  logic                   read_pending;
  logic [7:0]             read_address_held;
  logic                   read_bank_held;
  logic [1:0][1:0]        bank_coverage;  // [bank][view]
  logic [1:0]             read_coverage;  // [view]
  logic [1:0][WORD_W-1:0] read_word;      // [view]

  always_ff @(posedge clk) begin
    if (rst)
      read_pending <= 1'b0;
    else
      read_pending <= read_enable;
  end

  always_ff @(posedge clk) begin
    read_address_held <= read_address;
    read_bank_held <= read_bank;
  end

  // bank selected after the address, to keep read_bank_held off the 256-way trees
  for (genvar b = 0; b < 2; b++) begin : g_read_bank
    for (genvar v = 0; v < 2; v++) begin : g_view
      assign bank_coverage[b][v] = coverage[b][v][read_address_held];
    end
  end

  assign read_coverage = read_bank_held ? bank_coverage[1] : bank_coverage[0];
  assign read_word = read_bank_held ? plane_read_data[1] : plane_read_data[0];

  always_ff @(posedge clk) begin
    if (read_pending)
      read_data <= {read_coverage[1], read_word[1], read_coverage[0], read_word[0]};
  end

endmodule
