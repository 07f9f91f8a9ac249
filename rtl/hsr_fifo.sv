// Small first-in first-out buffer of flops with a clock gate per entry.
module hsr_fifo #(
  parameter int WIDTH   = 32,
  parameter int ENTRIES = 4  // 2 to 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_W = (ENTRIES > 4) ? 3 : (ENTRIES > 2) ? 2 : 1;

  // POINTERS
  // The writer must never push into a full buffer. Every user keeps a credit
  // count that includes its writes in flight, so no full flag is kept here.
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic               write_lap;
  logic               read_lap;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      write_lap <= 1'b0;
    end else if (push) begin
      if (write_index == INDEX_W'(ENTRIES - 1)) begin
        write_index <= '0;
        write_lap <= ~write_lap;
      end else begin
        write_index <= write_index + INDEX_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      read_lap <= 1'b0;
    end else if (pop) begin
      if (read_index == INDEX_W'(ENTRIES - 1)) begin
        read_index <= '0;
        read_lap <= ~read_lap;
      end else begin
        read_index <= read_index + INDEX_W'(1);
      end
    end
  end

  assign head_valid = (write_index != read_index) || (write_lap != read_lap);

  // STORAGE
  logic [ENTRIES-1:0][WIDTH-1:0] entry;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_index == INDEX_W'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= push_data;

    assign entry[k] = word;
  end

  assign head_data = entry[read_index];

endmodule
