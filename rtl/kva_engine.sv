// Top level of sunstone-kva
//
// The command decoder fills the basis, query and page-table stores and queues steps. The
// walker and fetch unit read each step's pages and deal them to the four partitions, the
// broadcast sequencer drives the basis columns and query elements to all four in lockstep, and
// the merge combines their partial results into the result stream. Every partition port is
// registered on this side, and every valid and ready output is forced low from the
// asynchronously asserted reset.
module kva_engine
  import kva_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // AXI4 read master
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [39:0]         axi_araddr,
  output logic [7:0]          axi_arlen,
  output logic [2:0]          axi_arsize,
  output logic [1:0]          axi_arburst,
  output logic [1:0]          axi_arid,
  output logic [3:0]          axi_arcache,
  output logic [2:0]          axi_arprot,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [511:0]        axi_rdata,
  input  logic [1:0]          axi_rresp,
  input  logic                axi_rlast,
  input  logic [1:0]          axi_rid,

  // commands and queries
  input  logic                cmd_tvalid,
  output logic                cmd_tready,
  input  logic [255:0]        cmd_tdata,
  input  logic                cmd_tlast,

  // results
  output logic                res_tvalid,
  input  logic                res_tready,
  output logic [127:0]        res_tdata,
  output logic                res_tlast,

  // ring
  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic                ring_in_valid,
  input  logic [7:0]          ring_in_data,
  output logic                ring_out_valid,
  output logic [7:0]          ring_out_data,
  output logic                bist_done,
  output logic                bist_pass,

  // test
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out
);

  // main reset
  logic rst;
  logic rst_async;

  kva_reset_sync u_reset_main (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(rst),
    .reset_async(rst_async)
  );

  // main side of the ring crossing
  logic              attr_valid;
  logic [6:0]        attr;
  logic              bist_request;
  logic              bist_answer;
  logic              bist_refused;
  logic              bist_running;
  logic              bist_finished;
  logic              bist_passed;
  logic [MACROS-1:0] bist_result;
  logic              rresp_event;
  logic              illegal_event;
  logic              step_busy;

  // command decoder
  logic               cmd_ready;
  logic               decoder_idle;
  logic               bist_busy;
  logic               bist_clear_marks;
  logic               load_request;
  logic               load_grant;
  logic               basis_write;
  logic [7:0]         basis_write_address;
  logic [255:0]       basis_write_data;
  logic               query_write;
  logic [7:0]         query_write_address;
  logic [31:0]        query_write_data;
  logic               page_write;
  logic [8:0]         page_write_entry;
  logic [31:0]        page_write_data;
  logic               page_write_ready;
  logic [1:0]         write_count;
  logic               step_retire;
  logic [1:0]         step_basis_slot;
  logic [1:0][1:0]    step_query_slot;
  logic [1:0][8:0]    step_first;
  logic [1:0][14:0]   step_length;
  logic [1:0][9:0]    step_pages;
  logic [1:0][12:0]   step_tokens;
  logic [1:0][31:0]   step_position;
  logic [1:0][27:0]   step_frame;
  logic               part_step_start;
  logic [PARTS-1:0][7:0] part_step_pages;

  kva_cmd u_cmd (
    .clk(clk),
    .rst(rst),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tready(cmd_ready),
    .cmd_tdata(cmd_tdata),
    .cmd_tlast(cmd_tlast),
    .bist_busy(bist_busy),
    .bist_clear_marks(bist_clear_marks),
    .idle(decoder_idle),
    .busy(step_busy),
    .illegal_event(illegal_event),
    .load_request(load_request),
    .load_grant(load_grant),
    .basis_write(basis_write),
    .basis_write_address(basis_write_address),
    .basis_write_data(basis_write_data),
    .query_write(query_write),
    .query_write_address(query_write_address),
    .query_write_data(query_write_data),
    .page_write(page_write),
    .page_write_entry(page_write_entry),
    .page_write_data(page_write_data),
    .page_write_ready(page_write_ready),
    .write_count(write_count),
    .step_retire(step_retire),
    .step_basis_slot(step_basis_slot),
    .step_query_slot(step_query_slot),
    .step_first(step_first),
    .step_length(step_length),
    .step_pages(step_pages),
    .step_tokens(step_tokens),
    .step_position(step_position),
    .step_frame(step_frame),
    .part_step_start(part_step_start),
    .part_step_pages(part_step_pages)
  );

  // partition outputs, registered on this side
  logic [PARTS-1:0]         step_ready;
  logic [PARTS-1:0]         step_coef_free;
  logic [PARTS-1:0]         step_value_free;
  logic [PARTS-1:0]         step_done;
  logic [PARTS-1:0]         acc_valid;
  logic [PARTS-1:0][127:0]  acc_data;
  logic [PARTS-1:0][31:0]   acc_m;
  logic [PARTS-1:0][31:0]   acc_l;
  logic [PARTS-1:0]         acc_empty;
  logic [PARTS-1:0][7:0]    part_bist_fail;

  logic [PARTS-1:0]         pin_step_ready;
  logic [PARTS-1:0]         pin_step_coef_free;
  logic [PARTS-1:0]         pin_step_value_free;
  logic [PARTS-1:0]         pin_step_done;
  logic [PARTS-1:0]         pin_acc_valid;
  logic [PARTS-1:0][127:0]  pin_acc_data;
  logic [PARTS-1:0][31:0]   pin_acc_m;
  logic [PARTS-1:0][31:0]   pin_acc_l;
  logic [PARTS-1:0]         pin_acc_empty;
  logic [PARTS-1:0][7:0]    pin_bist_fail;
  logic [PARTS-1:0]         pin_fill_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_ready <= '0;
      step_coef_free <= '0;
      step_value_free <= '0;
      step_done <= '0;
      acc_valid <= '0;
    end else begin
      step_ready <= pin_step_ready;
      step_coef_free <= pin_step_coef_free;
      step_value_free <= pin_step_value_free;
      step_done <= pin_step_done;
      acc_valid <= pin_acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    acc_m <= pin_acc_m;
    acc_l <= pin_acc_l;
    acc_empty <= pin_acc_empty;
    part_bist_fail <= pin_bist_fail;
    for (int p = 0; p < PARTS; p++) begin
      if (pin_acc_valid[p]) begin
        acc_data[p] <= pin_acc_data[p];
      end
    end
  end

  // broadcast sequencer
  logic       query_read;
  logic [7:0] query_read_address;
  logic       query_read_word;
  logic       basis_read;
  logic [7:0] basis_read_address;
  logic       basis_first;
  logic       basis_last_pass;
  logic       basis_odd;

  kva_bcast u_bcast (
    .clk(clk),
    .rst(rst),
    .write_count(write_count),
    .step_accept(part_step_start),
    .step_basis_slot(step_basis_slot),
    .step_query_slot(step_query_slot),
    .step_tokens(step_tokens),
    .step_ready(step_ready),
    .load_request(load_request),
    .load_grant(load_grant),
    .query_read(query_read),
    .query_read_address(query_read_address),
    .query_read_word(query_read_word),
    .basis_read(basis_read),
    .basis_read_address(basis_read_address),
    .basis_first(basis_first),
    .basis_last_pass(basis_last_pass),
    .basis_odd(basis_odd)
  );

  // memory BIST controller
  logic              bist_en;
  logic              bist_we;
  logic              bist_re;
  logic [7:0]        bist_addr;
  logic              bist_data;
  logic              bist_clear;
  logic [4:0]        top_bist_fail;
  logic [MACROS-1:0] bist_fail;

  assign bist_fail = {top_bist_fail, part_bist_fail};

  kva_bist_ctrl u_bist (
    .clk(clk),
    .rst(rst),
    .start_request(bist_request),
    .idle(decoder_idle),
    .start_answer(bist_answer),
    .start_refused(bist_refused),
    .busy(bist_busy),
    .clear_marks(bist_clear_marks),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail),
    .bist_running(bist_running),
    .bist_done(bist_finished),
    .bist_pass(bist_passed),
    .bist_result(bist_result)
  );

  // stores
  logic         table_read;
  logic [8:0]   table_read_entry;
  logic         table_valid;
  logic [27:0]  table_data;
  logic         bcast_valid;
  logic         bcast_first;
  logic         bcast_last_pass;
  logic         bcast_odd;
  logic [255:0] bcast_basis;
  logic [15:0]  bcast_query;
  logic [31:0]  bcast_freq;

  kva_store u_store (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .bist_en(bist_en),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_clear(bist_clear),
    .bist_fail(top_bist_fail),
    .basis_read(basis_read),
    .basis_read_address(basis_read_address),
    .basis_first(basis_first),
    .basis_last_pass(basis_last_pass),
    .basis_odd(basis_odd),
    .basis_write(basis_write),
    .basis_write_address(basis_write_address),
    .basis_write_data(basis_write_data),
    .query_read(query_read),
    .query_read_address(query_read_address),
    .query_read_word(query_read_word),
    .query_write(query_write),
    .query_write_address(query_write_address),
    .query_write_data(query_write_data),
    .table_read(table_read),
    .table_read_entry(table_read_entry),
    .table_valid(table_valid),
    .table_data(table_data),
    .page_write(page_write),
    .page_write_entry(page_write_entry),
    .page_write_data(page_write_data),
    .page_write_ready(page_write_ready),
    .bcast_valid(bcast_valid),
    .bcast_first(bcast_first),
    .bcast_last_pass(bcast_last_pass),
    .bcast_odd(bcast_odd),
    .bcast_basis(bcast_basis),
    .bcast_query(bcast_query),
    .bcast_freq(bcast_freq),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // walker
  logic        arvalid;
  logic        burst_push;
  logic [1:0]  burst_partition;
  logic        burst_kind;
  logic        burst_slot;
  logic        burst_step;
  logic [6:0]  burst_page;

  kva_walker u_walker (
    .clk(clk),
    .rst(rst),
    .write_count(write_count),
    .step_first(step_first),
    .step_pages(step_pages),
    .step_frame(step_frame),
    .coef_free(step_coef_free),
    .value_free(step_value_free),
    .table_read(table_read),
    .table_read_entry(table_read_entry),
    .table_valid(table_valid),
    .table_data(table_data),
    .attr_valid(attr_valid),
    .attr(attr),
    .axi_arvalid(arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arid(axi_arid),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .burst_push(burst_push),
    .burst_partition(burst_partition),
    .burst_kind(burst_kind),
    .burst_slot(burst_slot),
    .burst_step(burst_step),
    .burst_page(burst_page)
  );

  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'b01;

  // fetch
  logic                    rready;
  logic [PARTS-1:0]        fill_valid;
  logic [PARTS-1:0]        fill_header;
  logic [PARTS-1:0][127:0] fill_data;

  kva_fetch u_fetch (
    .clk(clk),
    .rst(rst),
    .rst_n(rst_n),
    .burst_push(burst_push),
    .burst_partition(burst_partition),
    .burst_kind(burst_kind),
    .burst_slot(burst_slot),
    .burst_step(burst_step),
    .burst_page(burst_page),
    .step_length(step_length),
    .step_position(step_position),
    .axi_rvalid(axi_rvalid),
    .axi_rready(rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .rresp_event(rresp_event),
    .fill_valid(fill_valid),
    .fill_header(fill_header),
    .fill_data(fill_data),
    .fill_ready(pin_fill_ready)
  );

  // merge
  logic       acc_req;
  logic [4:0] acc_addr;
  logic       res_valid;

  kva_merge u_merge (
    .clk(clk),
    .rst(rst),
    .step_done(step_done),
    .acc_m(acc_m),
    .acc_l(acc_l),
    .acc_empty(acc_empty),
    .acc_valid(acc_valid[0]),
    .acc_data(acc_data),
    .acc_req(acc_req),
    .acc_addr(acc_addr),
    .res_tvalid(res_valid),
    .res_tready(res_tready),
    .res_tdata(res_tdata),
    .res_tlast(res_tlast),
    .step_retire(step_retire)
  );

  // The partitions answer readout requests in lockstep. Assertions here are held off by rst_n
  // as well, since the registered reset first acts on the second edge after rst_n falls.
  assert property (@(posedge clk) disable iff (rst || !rst_n) acc_valid == '0 || acc_valid == '1);

  // Valid and ready outputs take one gate after their registers, so that no transfer completes
  // on the edge where the reset arrives.
  assign axi_arvalid = arvalid && !rst_async;
  assign axi_rready = rready && !rst_async;
  assign cmd_tready = cmd_ready && !rst_async;
  assign res_tvalid = res_valid && !rst_async;

  // partition inputs, registered on this side near each partition
  logic [PARTS-1:0]      part_rst;
  logic [PARTS-1:0]      part_bist_en;
  logic [PARTS-1:0]      part_bist_we;
  logic [PARTS-1:0]      part_bist_re;
  logic [PARTS-1:0][7:0] part_bist_addr;
  logic [PARTS-1:0]      part_bist_data;
  logic [PARTS-1:0]      part_bist_clear;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PARTS; p++) begin
      part_rst[p] <= rst;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_bist_en <= '0;
      part_bist_we <= '0;
      part_bist_re <= '0;
      part_bist_clear <= '0;
    end else begin
      part_bist_en <= {PARTS{bist_en}};
      part_bist_we <= {PARTS{bist_we}};
      part_bist_re <= {PARTS{bist_re}};
      part_bist_clear <= {PARTS{bist_clear}};
    end
  end

  always_ff @(posedge clk) begin
    part_bist_addr <= {PARTS{bist_addr}};
    part_bist_data <= {PARTS{bist_data}};
  end

  // partitions, NW, SW, NE and SE
  kva_attn u_attn0 (
    .clk(clk),
    .rst(part_rst[0]),
    .fill_valid(fill_valid[0]),
    .fill_ready(pin_fill_ready[0]),
    .fill_header(fill_header[0]),
    .fill_data(fill_data[0]),
    .bcast_valid(bcast_valid),
    .bcast_first(bcast_first),
    .bcast_last_pass(bcast_last_pass),
    .bcast_odd(bcast_odd),
    .bcast_basis(bcast_basis),
    .bcast_query(bcast_query),
    .bcast_freq(bcast_freq),
    .step_start(part_step_start),
    .step_pages(part_step_pages[0]),
    .step_ready(pin_step_ready[0]),
    .step_coef_free(pin_step_coef_free[0]),
    .step_value_free(pin_step_value_free[0]),
    .step_done(pin_step_done[0]),
    .acc_req(acc_req),
    .acc_addr(acc_addr),
    .acc_valid(pin_acc_valid[0]),
    .acc_data(pin_acc_data[0]),
    .acc_m(pin_acc_m[0]),
    .acc_l(pin_acc_l[0]),
    .acc_empty(pin_acc_empty[0]),
    .bist_en(part_bist_en[0]),
    .bist_we(part_bist_we[0]),
    .bist_re(part_bist_re[0]),
    .bist_addr(part_bist_addr[0]),
    .bist_data(part_bist_data[0]),
    .bist_clear(part_bist_clear[0]),
    .bist_fail(pin_bist_fail[0]),
    .scan_in(scan_in[CHAINS_PART * 0 +: CHAINS_PART]),
    .scan_out(scan_out[CHAINS_PART * 0 +: CHAINS_PART]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  kva_attn u_attn1 (
    .clk(clk),
    .rst(part_rst[1]),
    .fill_valid(fill_valid[1]),
    .fill_ready(pin_fill_ready[1]),
    .fill_header(fill_header[1]),
    .fill_data(fill_data[1]),
    .bcast_valid(bcast_valid),
    .bcast_first(bcast_first),
    .bcast_last_pass(bcast_last_pass),
    .bcast_odd(bcast_odd),
    .bcast_basis(bcast_basis),
    .bcast_query(bcast_query),
    .bcast_freq(bcast_freq),
    .step_start(part_step_start),
    .step_pages(part_step_pages[1]),
    .step_ready(pin_step_ready[1]),
    .step_coef_free(pin_step_coef_free[1]),
    .step_value_free(pin_step_value_free[1]),
    .step_done(pin_step_done[1]),
    .acc_req(acc_req),
    .acc_addr(acc_addr),
    .acc_valid(pin_acc_valid[1]),
    .acc_data(pin_acc_data[1]),
    .acc_m(pin_acc_m[1]),
    .acc_l(pin_acc_l[1]),
    .acc_empty(pin_acc_empty[1]),
    .bist_en(part_bist_en[1]),
    .bist_we(part_bist_we[1]),
    .bist_re(part_bist_re[1]),
    .bist_addr(part_bist_addr[1]),
    .bist_data(part_bist_data[1]),
    .bist_clear(part_bist_clear[1]),
    .bist_fail(pin_bist_fail[1]),
    .scan_in(scan_in[CHAINS_PART * 1 +: CHAINS_PART]),
    .scan_out(scan_out[CHAINS_PART * 1 +: CHAINS_PART]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  kva_attn u_attn2 (
    .clk(clk),
    .rst(part_rst[2]),
    .fill_valid(fill_valid[2]),
    .fill_ready(pin_fill_ready[2]),
    .fill_header(fill_header[2]),
    .fill_data(fill_data[2]),
    .bcast_valid(bcast_valid),
    .bcast_first(bcast_first),
    .bcast_last_pass(bcast_last_pass),
    .bcast_odd(bcast_odd),
    .bcast_basis(bcast_basis),
    .bcast_query(bcast_query),
    .bcast_freq(bcast_freq),
    .step_start(part_step_start),
    .step_pages(part_step_pages[2]),
    .step_ready(pin_step_ready[2]),
    .step_coef_free(pin_step_coef_free[2]),
    .step_value_free(pin_step_value_free[2]),
    .step_done(pin_step_done[2]),
    .acc_req(acc_req),
    .acc_addr(acc_addr),
    .acc_valid(pin_acc_valid[2]),
    .acc_data(pin_acc_data[2]),
    .acc_m(pin_acc_m[2]),
    .acc_l(pin_acc_l[2]),
    .acc_empty(pin_acc_empty[2]),
    .bist_en(part_bist_en[2]),
    .bist_we(part_bist_we[2]),
    .bist_re(part_bist_re[2]),
    .bist_addr(part_bist_addr[2]),
    .bist_data(part_bist_data[2]),
    .bist_clear(part_bist_clear[2]),
    .bist_fail(pin_bist_fail[2]),
    .scan_in(scan_in[CHAINS_PART * 2 +: CHAINS_PART]),
    .scan_out(scan_out[CHAINS_PART * 2 +: CHAINS_PART]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  kva_attn u_attn3 (
    .clk(clk),
    .rst(part_rst[3]),
    .fill_valid(fill_valid[3]),
    .fill_ready(pin_fill_ready[3]),
    .fill_header(fill_header[3]),
    .fill_data(fill_data[3]),
    .bcast_valid(bcast_valid),
    .bcast_first(bcast_first),
    .bcast_last_pass(bcast_last_pass),
    .bcast_odd(bcast_odd),
    .bcast_basis(bcast_basis),
    .bcast_query(bcast_query),
    .bcast_freq(bcast_freq),
    .step_start(part_step_start),
    .step_pages(part_step_pages[3]),
    .step_ready(pin_step_ready[3]),
    .step_coef_free(pin_step_coef_free[3]),
    .step_value_free(pin_step_value_free[3]),
    .step_done(pin_step_done[3]),
    .acc_req(acc_req),
    .acc_addr(acc_addr),
    .acc_valid(pin_acc_valid[3]),
    .acc_data(pin_acc_data[3]),
    .acc_m(pin_acc_m[3]),
    .acc_l(pin_acc_l[3]),
    .acc_empty(pin_acc_empty[3]),
    .bist_en(part_bist_en[3]),
    .bist_we(part_bist_we[3]),
    .bist_re(part_bist_re[3]),
    .bist_addr(part_bist_addr[3]),
    .bist_data(part_bist_data[3]),
    .bist_clear(part_bist_clear[3]),
    .bist_fail(pin_bist_fail[3]),
    .scan_in(scan_in[CHAINS_PART * 3 +: CHAINS_PART]),
    .scan_out(scan_out[CHAINS_PART * 3 +: CHAINS_PART]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // The top's own chains are stitched after synthesis.
  assign scan_out[CHAINS-1:PARTS*CHAINS_PART] = '0;

  // ring reset
  logic ring_reset;
  logic ring_reset_async;

  kva_reset_sync u_reset_ring (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset),
    .reset_async(ring_reset_async)
  );

  // ring node
  logic        ring_main_reset;
  logic [6:0]  ring_axi_attr;
  logic        ring_axi_attr_write;
  logic        ring_bist_start;
  logic        ring_bist_answer;
  logic        ring_bist_refused;
  logic        ring_report_valid;
  logic [3:0]  ring_report_status;
  logic [36:0] ring_report_fail;
  logic [1:0]  ring_report_errors;

  kva_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_reset_async(ring_reset_async),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .main_reset(ring_main_reset),
    .axi_attr(ring_axi_attr),
    .axi_attr_write(ring_axi_attr_write),
    .bist_start(ring_bist_start),
    .bist_answer(ring_bist_answer),
    .bist_refused(ring_bist_refused),
    .report_valid(ring_report_valid),
    .report_status(ring_report_status),
    .report_fail(ring_report_fail),
    .report_errors(ring_report_errors)
  );

  // crossings
  kva_ring_cdc u_ring_cdc (
    .clk(clk),
    .main_reset(rst),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .ring_main_reset(ring_main_reset),
    .ring_axi_attr(ring_axi_attr),
    .ring_axi_attr_write(ring_axi_attr_write),
    .ring_bist_start(ring_bist_start),
    .ring_bist_answer(ring_bist_answer),
    .ring_bist_refused(ring_bist_refused),
    .ring_report_valid(ring_report_valid),
    .ring_report_status(ring_report_status),
    .ring_report_fail(ring_report_fail),
    .ring_report_errors(ring_report_errors),
    .axi_attr(attr),
    .axi_attr_valid(attr_valid),
    .start_request(bist_request),
    .start_answer(bist_answer),
    .start_refused(bist_refused),
    .busy(step_busy),
    .bist_running(bist_running),
    .bist_done(bist_finished),
    .bist_pass(bist_passed),
    .bist_result(bist_result),
    .axi_rresp_error(rresp_event),
    .illegal_command(illegal_event)
  );

endmodule
