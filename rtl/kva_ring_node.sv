// Register ring node of the block, in the ring_clk domain

// Every byte passes three registers (arrived, middle, leaving), so it leaves RING_LATENCY cycles
// after it arrives; byte 0 is decremented on the way out. A frame with hop count 0 is ours: the
// register address is read into a snapshot while the data bytes are still arriving, a read
// replaces the data bytes with the snapshot as they leave, and a write is done once its sixth
// byte has arrived. Frames that start inside the quiet window after ring_rst_n rises are
// dropped whole.
module kva_ring_node
  import kva_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_reset_async,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        bist_done,
  output logic        bist_pass,

  // crossings, ring side
  input  logic        main_reset,
  output logic [6:0]  axi_attr,
  output logic        axi_attr_write,
  output logic        bist_start,
  input  logic        bist_answer,
  input  logic        bist_refused,
  input  logic        report_valid,
  input  logic [3:0]  report_status,
  input  logic [36:0] report_fail,
  input  logic [1:0]  report_errors
);

  localparam logic [6:0] AXI_ATTR_RESET = 7'h23;

  // ring_reset comes from kva_reset_sync, whose domain reset holds through the third edge with
  // ring_rst_n high, so the node's first working edge is cycle 4 of the quiet window.
  localparam logic [4:0] FIRST_CYCLE = 5'd3;

  logic [4:0]  cycle_count;
  logic        quiet;
  logic [2:0]  position;
  logic        frame_start;
  logic        dropping;
  logic        byte_dropped;
  logic        arrived_valid;
  logic [7:0]  arrived_data;
  logic [2:0]  arrived_position;
  logic        middle_valid;
  logic [7:0]  middle_data;
  logic [2:0]  middle_position;
  logic        leaving_valid;
  logic [7:0]  leaving_data;
  logic        frame_ours;
  logic        frame_write;
  logic [6:0]  frame_address;
  logic [23:0] write_bytes;
  logic [31:0] snapshot;
  logic [31:0] read_value;
  logic        frame_whole_so_far;
  logic        replace;
  logic [1:0]  snapshot_index;
  logic [7:0]  snapshot_byte;
  logic        write_strobe;
  logic [31:0] write_value;
  logic        status_busy;
  logic        status_bist_running;
  logic        errors_axi_rresp;
  logic        errors_illegal_command;
  logic        errors_bist_refused;
  logic [36:0] fail;
  logic [31:0] scratch;

  // quiet window
  assign quiet = cycle_count < 5'(RING_RESET_QUIET);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      cycle_count <= FIRST_CYCLE;
    end else if (quiet) begin
      cycle_count <= cycle_count + 5'd1;
    end
  end

  // framing
  assign frame_start = ring_in_valid & (position == 3'd0);
  assign byte_dropped = frame_start ? quiet : dropping;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      position <= 3'd0;
      dropping <= 1'b0;
    end else begin
      if (!ring_in_valid || position == 3'd5) begin
        position <= 3'd0;
      end else begin
        position <= position + 3'd1;
      end
      if (frame_start) begin
        dropping <= quiet;
      end
    end
  end

  // forwarding registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      arrived_valid <= 1'b0;
      middle_valid <= 1'b0;
      leaving_valid <= 1'b0;
    end else begin
      arrived_valid <= ring_in_valid & ~byte_dropped;
      middle_valid <= arrived_valid;
      leaving_valid <= middle_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    arrived_data <= ring_in_data;
    arrived_position <= position;
    middle_data <= arrived_data;
    middle_position <= arrived_position;
  end

  // A read's first data byte leaves before the frame's sixth byte arrives, so each data byte
  // is replaced only if the bytes seen so far show the frame still whole; only a frame cut to
  // five bytes leaves with one replaced byte.
  always_comb begin
    case (middle_position)
      3'd2: frame_whole_so_far = arrived_valid & ring_in_valid;
      3'd3: frame_whole_so_far = arrived_valid & ring_in_valid;
      3'd4: frame_whole_so_far = arrived_valid;
      default: frame_whole_so_far = 1'b1;
    endcase
  end

  assign replace = frame_ours & ~frame_write & (middle_position >= 3'd2) & frame_whole_so_far;
  assign snapshot_index = 2'(middle_position - 3'd2);
  assign snapshot_byte = snapshot[8 * snapshot_index +: 8];

  always_ff @(posedge ring_clk) begin
    if (middle_position == 3'd0) begin
      leaving_data <= middle_data - 8'd1;
    end else if (replace) begin
      leaving_data <= snapshot_byte;
    end else begin
      leaving_data <= middle_data;
    end
  end

  assign ring_out_valid = leaving_valid & ~ring_reset_async;
  assign ring_out_data = leaving_data;

  // frame header and data
  always_ff @(posedge ring_clk) begin
    if (arrived_valid && arrived_position == 3'd0) begin
      frame_ours <= arrived_data == 8'd0;
    end
    if (arrived_valid && arrived_position == 3'd1) begin
      frame_write <= arrived_data[7];
      frame_address <= arrived_data[6:0];
      snapshot <= read_value;
    end
    if (arrived_valid && arrived_position == 3'd2) begin
      write_bytes[7:0] <= arrived_data;
    end
    if (arrived_valid && arrived_position == 3'd3) begin
      write_bytes[15:8] <= arrived_data;
    end
    if (arrived_valid && arrived_position == 3'd4) begin
      write_bytes[23:16] <= arrived_data;
    end
  end

  assign write_strobe = arrived_valid & (arrived_position == 3'd5) & frame_ours & frame_write;
  assign write_value = {arrived_data, write_bytes};
  assign axi_attr_write = write_strobe & (frame_address == REG_AXI_ATTR);

  // register read
  always_comb begin
    case (arrived_data[6:0])
      REG_ID: read_value = ID_VALUE;
      REG_CONTROL: read_value = {31'b0, bist_start};
      REG_AXI_ATTR: read_value = {25'b0, axi_attr};
      REG_STATUS: read_value = {27'b0, main_reset, bist_pass, bist_done, status_bist_running, status_busy};
      REG_ERRORS: read_value = {29'b0, errors_bist_refused, errors_illegal_command, errors_axi_rresp};
      REG_BIST_FAIL_LO: read_value = fail[31:0];
      REG_BIST_FAIL_HI: read_value = {27'b0, fail[36:32]};
      REG_SCRATCH: read_value = scratch;
      default: read_value = 32'b0;
    endcase
  end

  // CONTROL: a write of 1 while the request is pending changes nothing, so the answer clears it
  always_ff @(posedge ring_clk) begin
    if (ring_reset || main_reset || bist_answer) begin
      bist_start <= 1'b0;
    end else if (write_strobe && frame_address == REG_CONTROL && write_value[0]) begin
      bist_start <= 1'b1;
    end
  end

  // AXI_ATTR and SCRATCH
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      axi_attr <= AXI_ATTR_RESET;
      scratch <= 32'b0;
    end else begin
      if (axi_attr_write) begin
        axi_attr <= write_value[6:0] | AXI_ATTR_NONSECURE;
      end
      if (write_strobe && frame_address == REG_SCRATCH) begin
        scratch <= write_value;
      end
    end
  end

  // STATUS and BIST results, cleared by either reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset || main_reset) begin
      status_busy <= 1'b0;
      status_bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      fail <= 37'b0;
    end else if (report_valid) begin
      status_busy <= report_status[0];
      status_bist_running <= report_status[1];
      bist_done <= report_status[2];
      bist_pass <= report_status[3];
      fail <= report_fail;
    end
  end

  // ERRORS: an event on the edge of a clearing write still sets its bit
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      errors_axi_rresp <= 1'b0;
      errors_illegal_command <= 1'b0;
      errors_bist_refused <= 1'b0;
    end else begin
      if (report_valid && report_errors[0]) begin
        errors_axi_rresp <= 1'b1;
      end else if (write_strobe && frame_address == REG_ERRORS && write_value[0]) begin
        errors_axi_rresp <= 1'b0;
      end
      if (report_valid && report_errors[1]) begin
        errors_illegal_command <= 1'b1;
      end else if (write_strobe && frame_address == REG_ERRORS && write_value[1]) begin
        errors_illegal_command <= 1'b0;
      end
      if (bist_answer && bist_refused) begin
        errors_bist_refused <= 1'b1;
      end else if (write_strobe && frame_address == REG_ERRORS && write_value[2]) begin
        errors_bist_refused <= 1'b0;
      end
    end
  end

endmodule
