// Register port on the register clock and the registers it reaches in the core domain.
module hsr_regs
  import hsr_pkg::*;
(
  input  logic                reg_clk,
  input  logic                reg_rst,
  input  logic                reg_req,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic [31:0]         reg_rdata,

  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,        // assertion only
  output logic [OFFSET_W-1:0] view_offset0,
  output logic [OFFSET_W-1:0] view_offset1,
  output logic [FUNC_W-1:0]   depth_func,
  output logic [DEPTH_W-1:0]  clear_depth,
  output logic                count_load,
  output logic [31:0]         count_value,
  input  logic [31:0]         visible_count
);

  localparam logic [7:0] ADDR_VIEW_OFFSET0  = 8'h00;
  localparam logic [7:0] ADDR_VIEW_OFFSET1  = 8'h01;
  localparam logic [7:0] ADDR_DEPTH_FUNC    = 8'h02;
  localparam logic [7:0] ADDR_CLEAR_DEPTH   = 8'h03;
  localparam logic [7:0] ADDR_VISIBLE_COUNT = 8'h04;

  // REGISTER CLOCK HALF
  logic               request;            // level to the core
  logic               hold_write;
  logic [7:0]         hold_address;
  logic [31:0]        hold_data;          // widest register
  logic               acknowledge;        // level from the core
  logic               acknowledge_seen;
  logic [31:0]        core_read_data;

  hsr_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // A transfer starts only once the core has dropped its previous
  // acknowledge, which also covers a register reset that cut a transfer short.
  // The request falls as soon as the acknowledge is seen.
  logic start;
  logic complete;

  assign start = reg_req & ~request & ~reg_ack & ~acknowledge_seen;
  assign complete = request & acknowledge_seen;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end

      if (complete) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Held from the start until the request is dropped, so the core reads
  // them settled once its synchronized request rises.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      hold_write <= reg_write;
      hold_address <= reg_addr;
      hold_data <= reg_wdata;
    end
  end

  // core_read_data is loaded once, as the core raises acknowledge, and holds
  // until the request falls, a core reset included
  always_ff @(posedge reg_clk) begin
    if (complete) begin
      reg_rdata <= core_read_data;
    end
  end

  // CORE HALF
  logic request_seen;
  logic access;

  hsr_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign access = request_seen & ~acknowledge & ~rst;

  // A core reset serves no request and keeps an acknowledge already given
  // until the request falls, so a served read is not loaded again while the
  // register half takes it. A request not yet served is served as the core
  // leaves reset, so its write takes effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= acknowledge & request_seen;
    end else begin
      acknowledge <= request_seen;
    end
  end

  // REGISTERS
  logic write_access;

  assign write_access = access & hold_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      view_offset0 <= '0;
      view_offset1 <= '0;
      depth_func <= FUNC_LESS;
      clear_depth <= '1;
    end else if (write_access) begin
      case (hold_address)
        ADDR_VIEW_OFFSET0: view_offset0 <= hold_data[OFFSET_W-1:0];
        ADDR_VIEW_OFFSET1: view_offset1 <= hold_data[OFFSET_W-1:0];
        ADDR_DEPTH_FUNC:   depth_func <= hold_data[FUNC_W-1:0];
        ADDR_CLEAR_DEPTH:  clear_depth <= hold_data[DEPTH_W-1:0];
        default: ;
      endcase
    end
  end

  // VISIBLE_COUNT is held in hsr_visible_count beside the dispatch output
  assign count_load = write_access & (hold_address == ADDR_VISIBLE_COUNT);
  assign count_value = hold_data;

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (hold_address)
      ADDR_VIEW_OFFSET0:  read_value = 32'(view_offset0);
      ADDR_VIEW_OFFSET1:  read_value = 32'(view_offset1);
      ADDR_DEPTH_FUNC:    read_value = 32'(depth_func);
      ADDR_CLEAR_DEPTH:   read_value = 32'(clear_depth);
      ADDR_VISIBLE_COUNT: read_value = visible_count;
      default:            read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_read_data <= read_value;
    end
  end

  // READ DATA CHECK
  // The register half loads reg_rdata before the request falls, so
  // core_read_data must not change from the cycle in which the core takes a
  // transfer until request_seen falls, whatever core reset comes between. A
  // shift loads the chains' state, so the check holds only from a core reset
  // until the next shift.
  logic        read_check;
  logic        read_held;
  logic [31:0] held_read_data;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      read_check <= 1'b0;
    end else if (rst) begin
      read_check <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!request_seen) begin
      read_held <= 1'b0;
    end else if (access) begin
      read_held <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (access && !read_held) begin
      held_read_data <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (read_check && !scan_en && read_held) begin
      assert (core_read_data == held_read_data);
    end
  end

endmodule
