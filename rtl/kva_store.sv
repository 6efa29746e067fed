// Basis, query and page-table stores
//
// The two basis memories are read together, one column a cycle, and their capture registers
// drive the partitions' broadcast input registers directly. The single-port query memory is
// read one cycle ahead of the basis, alternating the pair's query word and the next pair's
// frequency word, so its capture register feeds the query and frequency broadcast registers in
// step with the basis capture. Loads write through the same address registers in cycles
// without reads, and the page-table memories serve one walker lookup at a time.
module kva_store
  import kva_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,

  // memory BIST
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic         bist_re,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_clear,
  output logic [4:0]   bist_fail,

  // basis reads and writes
  input  logic         basis_read,
  input  logic [7:0]   basis_read_address,
  input  logic         basis_first,
  input  logic         basis_last_pass,
  input  logic         basis_odd,
  input  logic         basis_write,
  input  logic [7:0]   basis_write_address,
  input  logic [255:0] basis_write_data,

  // query and frequency reads and writes
  input  logic         query_read,
  input  logic [7:0]   query_read_address,
  input  logic         query_read_word,
  input  logic         query_write,
  input  logic [7:0]   query_write_address,
  input  logic [31:0]  query_write_data,

  // page table
  input  logic         table_read,
  input  logic [8:0]   table_read_entry,
  output logic         table_valid,
  output logic [27:0]  table_data,
  input  logic         page_write,
  input  logic [8:0]   page_write_entry,
  input  logic [31:0]  page_write_data,
  output logic         page_write_ready,

  // broadcast
  output logic         bcast_valid,
  output logic         bcast_first,
  output logic         bcast_last_pass,
  output logic         bcast_odd,
  output logic [255:0] bcast_basis,
  output logic [15:0]  bcast_query,
  output logic [31:0]  bcast_freq,

  // test
  input  logic         scan_en,
  input  logic         test_mode
);

  // The memories' clock gates open for every shift cycle and throughout test mode.
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // basis input registers
  logic         basis_enable;
  logic         basis_write_enable;
  logic [7:0]   basis_address;
  logic [255:0] basis_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      basis_enable <= 1'b0;
      basis_write_enable <= 1'b0;
    end else begin
      basis_enable <= basis_read || basis_write;
      basis_write_enable <= basis_write;
    end
  end

  always_ff @(posedge clk) begin
    if (basis_read || basis_write) begin
      basis_address <= basis_write ? basis_write_address : basis_read_address;
    end
    if (basis_write) begin
      basis_data <= basis_write_data;
    end
  end

  // basis memories, rows 0 to 15 and 16 to 31, whose capture registers drive the broadcast
  for (genvar m = 0; m < 2; m++) begin : g_basis
    kva_sram_basis u_sram (
      .clk(clk),
      .enable(basis_enable),
      .write_enable(basis_write_enable),
      .address(basis_address),
      .write_data(basis_data[128 * m +: 128]),
      .read_data(bcast_basis[128 * m +: 128]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_re(bist_re),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[m]),
      .test_enable(test_enable)
    );
  end

  // broadcast flags beside the basis pipeline
  logic       flags_valid;
  logic [2:0] flags;
  logic       flags_valid_read;
  logic [2:0] flags_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_valid <= 1'b0;
      flags_valid_read <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      flags_valid <= basis_read;
      flags_valid_read <= flags_valid;
      bcast_valid <= flags_valid_read;
    end
  end

  always_ff @(posedge clk) begin
    flags <= {basis_first, basis_last_pass, basis_odd};
    flags_read <= flags;
    {bcast_first, bcast_last_pass, bcast_odd} <= flags_read;
  end

  // The broadcast leaves two cycles after the basis address register, so the partitions'
  // operand registers load four cycles after it.
  assert property (@(posedge clk) disable iff (rst || !rst_n) bcast_valid == $past(basis_enable && !basis_write_enable, 2));

  // query input registers
  logic        query_enable;
  logic        query_write_enable;
  logic [7:0]  query_address;
  logic [31:0] query_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      query_enable <= 1'b0;
      query_write_enable <= 1'b0;
    end else begin
      query_enable <= query_read || query_write;
      query_write_enable <= query_write;
    end
  end

  always_ff @(posedge clk) begin
    if (query_read || query_write) begin
      query_address <= query_write ? query_write_address : query_read_address;
    end
    if (query_write) begin
      query_data <= query_write_data;
    end
  end

  // query and frequency memory
  logic [31:0] query_capture;

  kva_sram_word u_query (
    .clk(clk),
    .enable(query_enable),
    .write_enable(query_write_enable),
    .address(query_address),
    .write_data(query_data),
    .read_data(query_capture),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2]),
    .test_enable(test_enable)
  );

  // word kind along the query pipeline
  logic [1:0] kind_address;
  logic [1:0] kind_read;
  logic [1:0] kind_capture;

  always_ff @(posedge clk) begin
    if (rst) begin
      kind_address <= 2'b00;
      kind_read <= 2'b00;
      kind_capture <= 2'b00;
    end else begin
      kind_address <= {query_read && query_read_word, query_read && !query_read_word};
      kind_read <= kind_address;
      kind_capture <= kind_read;
    end
  end

  // The pair's query word arrives with its even column; its high half is kept for the odd
  // column, whose cycle brings the next pair's frequency instead.
  logic [15:0] query_high;

  always_ff @(posedge clk) begin
    if (kind_capture[1]) begin
      bcast_query <= query_capture[15:0];
      query_high <= query_capture[31:16];
    end else if (flags_read[0]) begin
      bcast_query <= query_high;
    end
    if (kind_capture[0]) begin
      bcast_freq <= query_capture;
    end
  end

  // page-table input registers
  logic       table_enable_low;
  logic       table_enable_high;
  logic       table_write_enable;
  logic [7:0] table_address;
  logic [31:0] table_write_data;

  assign page_write_ready = !table_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_enable_low <= 1'b0;
      table_enable_high <= 1'b0;
      table_write_enable <= 1'b0;
    end else begin
      table_enable_low <= table_read ? !table_read_entry[8] : (page_write && !page_write_entry[8]);
      table_enable_high <= table_read ? table_read_entry[8] : (page_write && page_write_entry[8]);
      table_write_enable <= !table_read && page_write;
    end
  end

  always_ff @(posedge clk) begin
    if (table_read || page_write) begin
      table_address <= table_read ? table_read_entry[7:0] : page_write_entry[7:0];
    end
    if (page_write) begin
      table_write_data <= page_write_data;
    end
  end

  // page-table memories, entries 0 to 255 and 256 to 511
  logic [1:0][31:0] table_capture;

  for (genvar m = 0; m < 2; m++) begin : g_table
    kva_sram_word u_sram (
      .clk(clk),
      .enable(m == 0 ? table_enable_low : table_enable_high),
      .write_enable(table_write_enable),
      .address(table_address),
      .write_data(table_write_data),
      .read_data(table_capture[m]),
      .bist_en(bist_en),
      .bist_we(bist_we),
      .bist_re(bist_re),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[3 + m]),
      .test_enable(test_enable)
    );
  end

  // lookup answer, three cycles after the request
  logic [2:0] lookup;
  logic [2:0] lookup_high;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup <= 3'b000;
    end else begin
      lookup <= {lookup[1:0], table_read};
    end
  end

  always_ff @(posedge clk) begin
    lookup_high <= {lookup_high[1:0], table_read_entry[8]};
  end

  assign table_valid = lookup[2];
  assign table_data = lookup_high[2] ? table_capture[1][27:0] : table_capture[0][27:0];

endmodule
