// Accumulator memory (three fakeregfile_32x46, 1R1W) with its BIST collars

// One word holds the four FP32 lanes, lane k in bits 32k+31:32k of the 138-bit concatenation
// of macros 2, 1 and 0; the top 10 bits of macro 2 are written zero and take the BIST pattern
// like every other bit. The caller drives the read and write controls, addresses and write_data
// straight from its own registers, because the collar mux is the only gate allowed between
// those registers and the macro pins. read_data is the functional capture register: it loads on
// the edge after a read is sampled and holds until the next read. A read and a write of the same
// word in one cycle read the old data. The macros have 32 words, so BIST addresses 32 to 255
// leave them idle. Each macro's read clock is gated open in every read cycle and its write clock
// in every write cycle, both throughout BIST, and the capture register's clock in the cycle after
// a read.
module kva_sram_acc (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [4:0]   read_address,
  output logic [127:0] read_data,
  input  logic         write_enable,
  input  logic [4:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [2:0]   bist_fail,
  input  logic         test_enable
);

  localparam int WIDTH = 46;

  logic               bist_in_range;
  logic               bist_read;
  logic               bist_write;
  logic               macro_read;
  logic               macro_write;
  logic [4:0]         macro_read_address;
  logic [4:0]         macro_write_address;
  logic [3*WIDTH-1:0] macro_write_data;
  logic [3*WIDTH-1:0] macro_read_data;
  logic [WIDTH-1:0]   write_mask;
  logic [3*WIDTH-1:0] captured;
  logic               read_sampled;
  logic               check_sampled;
  logic               check_captured;
  logic               expect_sampled;
  logic               expect_captured;
  logic [2:0]         mismatch;
  logic [2:0]         read_clock;
  logic [2:0]         write_clock;
  logic               capture_clock;

  // collar muxes
  assign bist_in_range = bist_addr[7:5] == 3'b000;
  assign bist_read = bist_re & bist_in_range;
  assign bist_write = bist_we & bist_in_range;
  assign macro_read = bist_en ? bist_read : read_enable;
  assign macro_write = bist_en ? bist_write : write_enable;
  assign macro_read_address = bist_en ? bist_addr[4:0] : read_address;
  assign macro_write_address = bist_en ? bist_addr[4:0] : write_address;
  assign macro_write_data = bist_en ? {3*WIDTH{bist_data}} : {10'b0, write_data};
  assign write_mask = '1;

  // The gates latch their enables during the low phase before an edge, so the enable that opens
  // an edge is the one that the macros sample at that edge. Each macro has its own pair of gates
  // beside it. BIST opens them through the test enable, so that synthesis cannot fold a gate's
  // enable into the collar mux: the mux must stay the one gate after the enable register.
  for (genvar m = 0; m < 3; m++) begin : g_gate
    kva_clock_gate u_read_gate (
      .clk(clk),
      .enable(read_enable),
      .test_enable(test_enable | bist_en),
      .gated_clk(read_clock[m])
    );

    kva_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_enable),
      .test_enable(test_enable | bist_en),
      .gated_clk(write_clock[m])
    );
  end

  fakeregfile_32x46 u_macro0 (
    .rclk      (read_clock[0]),
    .wclk      (write_clock[0]),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data[0 +: WIDTH]),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data[0 +: WIDTH]),
    .wmask_in  (write_mask)
  );

  fakeregfile_32x46 u_macro1 (
    .rclk      (read_clock[1]),
    .wclk      (write_clock[1]),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data[WIDTH +: WIDTH]),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data[WIDTH +: WIDTH]),
    .wmask_in  (write_mask)
  );

  fakeregfile_32x46 u_macro2 (
    .rclk      (read_clock[2]),
    .wclk      (write_clock[2]),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_address),
    .rdata_out (macro_read_data[2*WIDTH +: WIDTH]),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data[2*WIDTH +: WIDTH]),
    .wmask_in  (write_mask)
  );

  // functional capture
  always_ff @(posedge clk) begin
    read_sampled <= macro_read;
  end

  kva_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_sampled),
    .test_enable(test_enable),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= macro_read_data;
  end

  assign read_data = captured[127:0];

  // compare one cycle after the capture
  always_ff @(posedge clk) begin
    check_sampled <= bist_en & bist_read;
    check_captured <= check_sampled;
    expect_sampled <= bist_data;
    expect_captured <= expect_sampled;
  end

  assign mismatch[0] = check_captured & (captured[0 +: WIDTH] != {WIDTH{expect_captured}});
  assign mismatch[1] = check_captured & (captured[WIDTH +: WIDTH] != {WIDTH{expect_captured}});
  assign mismatch[2] = check_captured & (captured[2*WIDTH +: WIDTH] != {WIDTH{expect_captured}});

  // sticky fails
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 3'b000;
    end else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
