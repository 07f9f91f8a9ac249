// Quad-order reader of the read bank, tag grouping and the two output streams.
module hsr_resolver
  import hsr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   resolve_ready,
  output logic                   resolve_done,
  output logic                   read_enable,
  output logic [7:0]             read_address,
  input  logic [DRAIN_W-1:0]     read_data,
  output logic                   disp_valid,
  input  logic                   disp_ready,
  output logic [DISP_W-1:0]      disp_data,
  output logic                   depth_valid,
  input  logic                   depth_ready,
  output logic [DEPTH_OUT_W-1:0] depth_data
);

  localparam int VIEW_STEP     = WORD_W + 1;
  localparam int PIXEL_W       = 2 * (TAG_W + 1);  // {cov1, tag1, cov0, tag0}

  // A credit returns five cycles after its issue decision, so five entries keep
  // one read a cycle. The sixth lets the output hold for a cycle, or a quad
  // take a fifth cycle, without losing a read.
  localparam int DEPTH_ENTRIES = 6;
  localparam int PIXEL_ENTRIES = 6;
  // Entries are written and taken at most one a cycle, so two keep full rate.
  // Four carry a quad's entries through a short stop of disp_ready.
  localparam int DISP_ENTRIES  = 4;

  // READ SEQUENCER
  // resolve_ready still shows the finished bank in the cycle of resolve_done,
  // so a new screen tile starts no earlier than the cycle after it.
  logic       reading;
  logic [7:0] read_index;        // {qy, qx, dy, dx}
  logic       read_room;
  logic       read_issue;
  logic       read_returning;
  logic       read_arrived;      // read_data holds a new pixel
  logic [2:0] depth_reserved;    // reads in flight plus entries held
  logic [2:0] depth_reserved_kept;
  logic [2:0] pixel_reserved;
  logic       depth_take;
  logic       pixel_take;

  assign read_room = (depth_reserved < 3'(DEPTH_ENTRIES)) && (pixel_reserved < 3'(PIXEL_ENTRIES));
  assign read_issue = read_room && (reading || (resolve_ready && !resolve_done));

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_index <= '0;
      read_enable <= 1'b0;
      resolve_done <= 1'b0;
    end else begin
      read_enable <= read_issue;
      resolve_done <= read_issue && (read_index == 8'd255);
      if (read_issue) begin
        read_index <= read_index + 8'd1;
        reading <= (read_index != 8'd255);
      end
    end
  end

  // address 16 * y + x with x = {qx, dx} and y = {qy, dy}
  always_ff @(posedge clk) begin
    if (read_issue)
      read_address <= {read_index[7:5], read_index[1], read_index[4:2], read_index[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_returning <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_returning <= read_enable;
      read_arrived <= read_returning;
    end
  end

  // depth_ready arrives late in the cycle, so it only selects between two sums
  assign depth_reserved_kept = depth_reserved + 3'(read_issue);

  always_ff @(posedge clk) begin
    if (rst) begin
      depth_reserved <= '0;
      pixel_reserved <= '0;
    end else begin
      depth_reserved <= depth_take ? depth_reserved_kept - 3'd1 : depth_reserved_kept;
      pixel_reserved <= pixel_reserved + 3'(read_issue) - 3'(pixel_take);
    end
  end

  // DEPTH STREAM
  logic                   depth_head_valid;
  logic [DEPTH_OUT_W-1:0] depth_head;

  hsr_fifo #(
    .WIDTH   (DEPTH_OUT_W),
    .ENTRIES (DEPTH_ENTRIES)
  ) u_depth_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (read_arrived),
    .push_data  ({read_data[VIEW_STEP +: DEPTH_W], read_data[0 +: DEPTH_W]}),
    .pop        (depth_take),
    .head_valid (depth_head_valid),
    .head_data  (depth_head)
  );

  assign depth_take = depth_head_valid && (!depth_valid || depth_ready);

  always_ff @(posedge clk) begin
    if (rst)
      depth_valid <= 1'b0;
    else if (!depth_valid || depth_ready)
      depth_valid <= depth_head_valid;
  end

  always_ff @(posedge clk) begin
    if (depth_take)
      depth_data <= depth_head;
  end

  // PIXEL BUFFER
  logic                  pixel_valid;
  logic [PIXEL_W-1:0]    pixel_head;
  logic [1:0][TAG_W-1:0] pixel_tag;   // [view]
  logic [1:0]            pixel_cov;

  hsr_fifo #(
    .WIDTH   (PIXEL_W),
    .ENTRIES (PIXEL_ENTRIES)
  ) u_pixel_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (read_arrived),
    .push_data  ({read_data[VIEW_STEP + WORD_W], read_data[VIEW_STEP + DEPTH_W +: TAG_W],
                  read_data[WORD_W], read_data[DEPTH_W +: TAG_W]}),
    .pop        (pixel_take),
    .head_valid (pixel_valid),
    .head_data  (pixel_head)
  );

  assign pixel_tag[0] = pixel_head[0 +: TAG_W];
  assign pixel_cov[0] = pixel_head[TAG_W];
  assign pixel_tag[1] = pixel_head[TAG_W + 1 +: TAG_W];
  assign pixel_cov[1] = pixel_head[2*TAG_W + 1];

  // QUAD ASSEMBLY
  // Pixels 0 to 2 of a quad are held. Pixel 3 goes with them straight into the
  // record, so the next quad can start in the following cycle.
  logic                       record_free;
  logic                       record_load;
  logic [1:0]                 pixel_slot;  // 2 * dy + dx of the head pixel
  logic [5:0]                 quad_index;
  logic [2:0][1:0][TAG_W-1:0] held_tag;    // [pixel][view]
  logic [2:0][1:0]            held_cov;
  logic [7:0][TAG_W-1:0]      quad_tag;    // by mask bit 4 * v + 2 * dy + dx
  logic [7:0]                 quad_cov;
  logic [27:0]                quad_same;   // pairs j < k in the order of same_index

  assign pixel_take = pixel_valid && ((pixel_slot != 2'd3) || record_free);
  assign record_load = pixel_take && (pixel_slot == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_slot <= '0;
      quad_index <= '0;
    end else if (pixel_take) begin
      pixel_slot <= pixel_slot + 2'd1;
      if (pixel_slot == 2'd3)
        quad_index <= quad_index + 6'd1;
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_held
    logic                  held_clk;
    logic [1:0][TAG_W-1:0] tag;
    logic [1:0]            cov;

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (pixel_take && (pixel_slot == 2'(p))),
      .test_enable (scan_en),
      .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
      tag <= pixel_tag;
      cov <= pixel_cov;
    end

    assign held_tag[p] = tag;
    assign held_cov[p] = cov;
  end

  for (genvar v = 0; v < 2; v++) begin : g_quad_view
    for (genvar p = 0; p < 3; p++) begin : g_pixel
      assign quad_tag[4*v + p] = held_tag[p][v];
      assign quad_cov[4*v + p] = held_cov[p][v];
    end

    assign quad_tag[4*v + 3] = pixel_tag[v];
    assign quad_cov[4*v + 3] = pixel_cov[v];
  end

  function automatic int same_index(int j, int k);
    return 7*j - j*(j - 1)/2 + k - j - 1;
  endfunction

  always_comb begin
    quad_same = '0;
    for (int j = 0; j < 8; j++)
      for (int k = 0; k < 8; k++)
        if (k > j)
          quad_same[same_index(j, k)] = (quad_tag[j] == quad_tag[k]);
  end

  // QUAD RECORD
  logic                  record_valid;
  logic [7:0]            remaining;  // covered pixel-views not yet sent
  logic                  record_clk;
  logic [7:0][TAG_W-1:0] record_tag;
  logic [27:0]           record_same;
  logic [5:0]            record_quad;
  logic                  record_last;

  hsr_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_tag <= quad_tag;
    record_same <= quad_same;
    record_quad <= quad_index;
    record_last <= (quad_index == 6'd63);
  end

  // EMITTER
  // The lowest remaining pixel-view leads its group, which is every remaining
  // pixel-view with the same tag, so groups leave in order of their lowest mask bit.
  logic [7:0]        leader;
  logic [7:0]        leader_same;
  logic [TAG_W-1:0]  leader_tag;
  logic [7:0]        group;
  logic [7:0]        left_over;
  logic              entry_pending;
  logic              marker_pending;
  logic              disp_room;
  logic              emit;
  logic [6:0]        sequence_count;
  logic [DISP_W-1:0] emit_data;
  logic [2:0]        disp_count;
  logic [2:0]        disp_count_kept;
  logic              disp_take;

  assign leader = remaining & (~remaining + 8'd1);

  always_comb begin
    leader_same = '0;
    leader_tag = '0;
    for (int j = 0; j < 8; j++) begin
      if (leader[j])
        leader_tag = leader_tag | record_tag[j];
      for (int k = 0; k < 8; k++)
        if (k > j && leader[j])
          leader_same[k] = leader_same[k] | record_same[same_index(j, k)];
    end
  end

  assign group = leader | (remaining & leader_same);
  assign left_over = remaining & ~group;

  assign entry_pending = record_valid && (remaining != 8'd0);
  assign marker_pending = record_valid && (remaining == 8'd0) && record_last;
  assign disp_room = disp_count < 3'(DISP_ENTRIES);
  assign emit = (entry_pending || marker_pending) && disp_room;

  assign record_free = !(entry_pending || marker_pending)
                    || (emit && (marker_pending || ((left_over == 8'd0) && !record_last)));

  always_ff @(posedge clk) begin
    if (rst)
      record_valid <= 1'b0;
    else if (record_load)
      record_valid <= 1'b1;
    else if (record_free)
      record_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (record_load)
      remaining <= quad_cov;
    else if (emit)
      remaining <= left_over;
  end

  always_ff @(posedge clk) begin
    if (rst)
      sequence_count <= '0;
    else if (emit && marker_pending)
      sequence_count <= sequence_count + 7'd1;
  end

  assign emit_data = marker_pending ? {sequence_count, 1'b1, 24'd0}
                                    : {sequence_count, 1'b0, leader_tag, group, record_quad};

  // DISPATCH STREAM
  logic              disp_head_valid;
  logic [DISP_W-1:0] disp_head;

  hsr_fifo #(
    .WIDTH   (DISP_W),
    .ENTRIES (DISP_ENTRIES)
  ) u_disp_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push       (emit),
    .push_data  (emit_data),
    .pop        (disp_take),
    .head_valid (disp_head_valid),
    .head_data  (disp_head)
  );

  assign disp_take = disp_head_valid && (!disp_valid || disp_ready);

  assign disp_count_kept = disp_count + 3'(emit);

  always_ff @(posedge clk) begin
    if (rst)
      disp_count <= '0;
    else
      disp_count <= disp_take ? disp_count_kept - 3'd1 : disp_count_kept;
  end

  always_ff @(posedge clk) begin
    if (rst)
      disp_valid <= 1'b0;
    else if (!disp_valid || disp_ready)
      disp_valid <= disp_head_valid;
  end

  always_ff @(posedge clk) begin
    if (disp_take)
      disp_data <= disp_head;
  end

endmodule
