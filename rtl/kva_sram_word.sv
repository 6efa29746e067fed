// Query, frequency and page-table memory (fakeram7_256x32) with its BIST collar

// The caller drives enable, write_enable, address and write_data straight from its own
// registers, because the collar mux is the only gate allowed between those registers and the
// macro pins. read_data is the functional capture register: it loads the macro output on the
// edge after a read is sampled and holds until the next read. The macro's clock is gated open in
// every access cycle and throughout BIST. The capture register stays on the free-running clock.
module kva_sram_word (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail,
  input  logic        test_enable
);

  logic        bist_access;
  logic        macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [31:0] macro_write_data;
  logic [31:0] macro_read_data;
  logic        read_sampled;
  logic        check_sampled;
  logic        check_captured;
  logic        expect_sampled;
  logic        expect_captured;
  logic        mismatch;
  logic        macro_clock;

  // collar muxes
  assign bist_access = bist_we | bist_re;

  kva_collar_mux u_enable_mux (
    .pass_functional(~bist_en),
    .functional_value(enable),
    .bist_term(bist_en & bist_access),
    .macro_value(macro_enable)
  );

  kva_collar_mux u_write_mux (
    .pass_functional(~bist_en),
    .functional_value(write_enable),
    .bist_term(bist_en & bist_we),
    .macro_value(macro_write)
  );

  kva_collar_mux #(.WIDTH(8)) u_address_mux (
    .pass_functional(~bist_en),
    .functional_value(address),
    .bist_term({8{bist_en}} & bist_addr),
    .macro_value(macro_address)
  );

  kva_collar_mux #(.WIDTH(32)) u_data_mux (
    .pass_functional(~bist_en),
    .functional_value(write_data),
    .bist_term({32{bist_en & bist_data}}),
    .macro_value(macro_write_data)
  );

  // The gate latches the enable during the low phase before an edge, so the enable that opens an
  // edge is the one that the macro samples at that edge. BIST opens it through the test enable,
  // so that synthesis cannot fold the gate's enable into the collar mux: the mux must stay the
  // one gate after the enable register.
  kva_clock_gate u_macro_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable | bist_en),
    .gated_clk(macro_clock)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clock),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_write_data),
    .rd_out  (macro_read_data)
  );

  // functional capture
  always_ff @(posedge clk) begin
    read_sampled <= macro_enable & ~macro_write;
  end

  always_ff @(posedge clk) begin
    if (read_sampled) begin
      read_data <= macro_read_data;
    end
  end

  // compare one cycle after the capture
  always_ff @(posedge clk) begin
    check_sampled <= bist_en & bist_re;
    check_captured <= check_sampled;
    expect_sampled <= bist_data;
    expect_captured <= expect_sampled;
  end

  assign mismatch = check_captured & (read_data != {32{expect_captured}});

  // sticky fail
  always_ff @(posedge clk) begin
    if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
