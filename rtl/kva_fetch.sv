// Read data steering and fill distribution
//
// Each read beat is steered by RID into its partition's holding register and sent on that
// partition's fill port as four 128-bit beats, low quarter first. Ahead of each burst we
// send a header beat built from the burst's descriptor, which the walker queued per partition
// in issue order; reads of one ID return in order, so the oldest descriptor always belongs to
// the next data of that ID, and RLAST ends its burst. A descriptor keeps only the step and the
// page, and the header's first position and token count are formed from the step queue as the
// header leaves. RREADY is a register that is high only while all four holding registers are
// free, so it never waits on RID, and so at most one beat waits in the unit at any time. A
// holding register keeps quarters 1 to 3; the first quarter goes straight to the fill port
// when the port is free, and otherwise waits in one first-quarter register that all four
// partitions share.
module kva_fetch
  import kva_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_n,

  // burst descriptors
  input  logic                    burst_push,
  input  logic [1:0]              burst_partition,
  input  logic                    burst_kind,
  input  logic                    burst_slot,
  input  logic                    burst_step,
  input  logic [6:0]              burst_page,

  // step queue
  input  logic [1:0][14:0]        step_length,
  input  logic [1:0][31:0]        step_position,

  // read data channel
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [511:0]            axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,
  input  logic [1:0]              axi_rid,
  output logic                    rresp_event,

  // fill ports
  output logic [PARTS-1:0]        fill_valid,
  output logic [PARTS-1:0]        fill_header,
  output logic [PARTS-1:0][127:0] fill_data,
  input  logic [PARTS-1:0]        fill_ready
);

  localparam int DESCRIPTORS = 4;

  logic beat_taken;

  assign beat_taken = axi_rvalid && axi_rready;

  // error events
  always_ff @(posedge clk) begin
    if (rst) begin
      rresp_event <= 1'b0;
    end else begin
      rresp_event <= beat_taken && (axi_rresp != 2'b00);
    end
  end

  logic [PARTS-1:0] free_next;
  logic [PARTS-1:0] park;
  logic [PARTS-1:0] first_waiting;
  logic [127:0]     first_quarter;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    // descriptor queue
    logic [DESCRIPTORS-1:0][9:0] descriptor;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic       descriptor_full;
    logic [9:0] head;

    assign head = descriptor[read_pointer];

    always_ff @(posedge clk) begin
      if (burst_push && burst_partition == 2'(p)) begin
        descriptor[write_pointer] <= {burst_step, burst_page, burst_slot, burst_kind};
      end
    end

    // A burst's step stays in the queue until its last result beat, which comes after all of
    // its fills, so the step's fields are still there when the header leaves.
    logic [8:0]  head_page;
    logic [14:0] head_left;
    logic [5:0]  head_tokens;
    logic [31:0] head_position;

    assign head_page = {head[8:2], 2'(p)};
    assign head_left = step_length[head[9]] - {1'b0, head_page, 5'd0};
    assign head_tokens = head_left > 15'd32 ? 6'd32 : head_left[5:0];
    assign head_position = step_position[head[9]] + {18'd0, head_page, 5'd0};

    // holding register
    logic         arriving;
    logic         hold_valid;
    logic         hold_last;
    logic [2:0][127:0] hold_data;
    logic [127:0] quarter_data;
    logic [1:0]   quarter;
    logic         header_sent;
    logic         descriptor_ready;
    logic         advance;
    logic         send_header;
    logic         send_quarter;
    logic         send_direct;
    logic         burst_end;

    assign descriptor_ready = write_pointer != read_pointer || descriptor_full;
    assign arriving = beat_taken && (axi_rid == 2'(p));
    assign advance = !fill_valid[p] || fill_ready[p];
    assign send_header = advance && !header_sent && descriptor_ready;
    assign send_quarter = advance && header_sent && hold_valid;
    assign send_direct = advance && header_sent && !hold_valid && arriving;
    assign park[p] = arriving && !send_direct;
    assign burst_end = send_quarter && quarter == 2'd3 && hold_last;
    assign free_next[p] = !hold_valid || (send_quarter && quarter == 2'd3);
    assign first_waiting[p] = hold_valid && quarter == 2'd0;

    always_ff @(posedge clk) begin
      if (arriving) begin
        hold_data <= axi_rdata[511:128];
        hold_last <= axi_rlast;
      end
    end

    // quarter to send, the first one from the shared register
    always_comb begin
      case (quarter)
        2'd1: quarter_data = hold_data[0];
        2'd2: quarter_data = hold_data[1];
        2'd3: quarter_data = hold_data[2];
        default: quarter_data = first_quarter;
      endcase
    end

    // The header goes out as soon as the previous burst of this partition is delivered, often
    // long before the data, and the first quarter of a beat skips the holding register when the
    // fill port is free, so a partition drains a beat every four cycles.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        descriptor_full <= 1'b0;
        hold_valid <= 1'b0;
        quarter <= 2'd0;
        header_sent <= 1'b0;
        fill_valid[p] <= 1'b0;
      end else begin
        if (burst_push && burst_partition == 2'(p)) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (burst_end) begin
          read_pointer <= read_pointer + 2'd1;
        end
        if ((burst_push && burst_partition == 2'(p)) != burst_end) begin
          descriptor_full <= burst_end ? 1'b0 : (write_pointer + 2'd1 == read_pointer);
        end

        if (send_header) begin
          header_sent <= 1'b1;
        end else if (burst_end) begin
          header_sent <= 1'b0;
        end

        if (arriving) begin
          hold_valid <= 1'b1;
          quarter <= send_direct ? 2'd1 : 2'd0;
        end else if (send_quarter) begin
          quarter <= quarter + 2'd1;
          if (quarter == 2'd3) begin
            hold_valid <= 1'b0;
          end
        end

        if (advance) begin
          fill_valid[p] <= send_header || send_quarter || send_direct;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (send_header) begin
        fill_header[p] <= 1'b1;
        fill_data[p] <= {64'd0, head_position, 18'd0, head_tokens, 6'd0, head[1], head[0]};
      end else if (send_quarter) begin
        fill_header[p] <= 1'b0;
        fill_data[p] <= quarter_data;
      end else if (send_direct) begin
        fill_header[p] <= 1'b0;
        fill_data[p] <= axi_rdata[127:0];
      end
    end
  end

  // shared first quarter; no beat arrives while one waits here, since its holding register is
  // not free before quarter 3 leaves
  always_ff @(posedge clk) begin
    if (|park) begin
      first_quarter <= axi_rdata[127:0];
    end
  end

  assert property (@(posedge clk) disable iff (rst || !rst_n) beat_taken |-> first_waiting == '0);

  // A beat arriving now fills a holding register, so RREADY drops for the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= (&free_next) && !beat_taken;
    end
  end

endmodule
