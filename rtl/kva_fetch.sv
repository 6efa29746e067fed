// Read data steering and fill distribution
//
// Each read beat is steered by RID into its partition's 512-bit holding register and sent on
// that partition's fill port as four 128-bit beats, low quarter first. Before the first beat of
// each burst we send a header beat built from the burst's descriptor, which the walker queued
// per partition in issue order; reads of one ID return in order, so the oldest descriptor is
// always the one arriving. RREADY is a register that is high only while all four holding
// registers are free, so it never waits on RID.
module kva_fetch
  import kva_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // burst descriptors
  input  logic                    burst_push,
  input  logic [1:0]              burst_partition,
  input  logic                    burst_kind,
  input  logic                    burst_slot,
  input  logic [5:0]              burst_tokens,
  input  logic [31:0]             burst_position,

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

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    // descriptor queue
    logic [DESCRIPTORS-1:0][39:0] descriptor;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [39:0] head;

    assign head = descriptor[read_pointer];

    always_ff @(posedge clk) begin
      if (burst_push && burst_partition == 2'(p)) begin
        descriptor[write_pointer] <= {burst_position, burst_tokens, burst_slot, burst_kind};
      end
    end

    // holding register
    logic         arriving;
    logic         hold_valid;
    logic [511:0] hold_data;
    logic [1:0]   quarter;
    logic         header_pending;
    logic         in_burst;
    logic         advance;
    logic         send_header;
    logic         send_quarter;

    assign arriving = beat_taken && (axi_rid == 2'(p));
    assign advance = !fill_valid[p] || fill_ready[p];
    assign send_header = advance && header_pending;
    assign send_quarter = advance && !header_pending && hold_valid;
    assign free_next[p] = !header_pending && (!hold_valid || (send_quarter && quarter == 2'd3));

    always_ff @(posedge clk) begin
      if (arriving) begin
        hold_data <= axi_rdata;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
        hold_valid <= 1'b0;
        quarter <= 2'd0;
        header_pending <= 1'b0;
        in_burst <= 1'b0;
        fill_valid[p] <= 1'b0;
      end else begin
        if (burst_push && burst_partition == 2'(p)) begin
          write_pointer <= write_pointer + 2'd1;
        end

        // beats of a burst
        if (arriving) begin
          hold_valid <= 1'b1;
          quarter <= 2'd0;
          if (!in_burst) begin
            header_pending <= 1'b1;
          end
          in_burst <= !axi_rlast;
        end

        // fill beats
        if (send_header) begin
          header_pending <= 1'b0;
          read_pointer <= read_pointer + 2'd1;
        end
        if (send_quarter) begin
          quarter <= quarter + 2'd1;
          if (quarter == 2'd3 && !arriving) begin
            hold_valid <= 1'b0;
          end
        end
        if (advance) begin
          fill_valid[p] <= header_pending || hold_valid;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (send_header) begin
        fill_header[p] <= 1'b1;
        fill_data[p] <= {64'd0, head[39:8], 18'd0, head[7:2], 6'd0, head[1], head[0]};
      end else if (send_quarter) begin
        fill_header[p] <= 1'b0;
        fill_data[p] <= hold_data[128 * quarter +: 128];
      end
    end
  end

  // A beat arriving now fills a holding register, so RREADY drops for the next cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= (&free_next) && !beat_taken;
    end
  end

endmodule
