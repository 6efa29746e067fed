// Generator of run 039's table: the command decoder and the BIST controller alone, wired as in
// kva_engine, with load_grant and page_write_ready held high and no step retired. A scenario
// queues command beats (and gaps with cmd_tvalid low); one beat is marked, and its handshake
// edge is printed. start_request rises after the edge given by +reach (counted as the marked
// beat's edge is) and falls after the edge that answers it, as the crossing's does. The outcome
// is 1 for started, 2 for refused.
module bist_idle_bench;
  import kva_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cmd_tvalid, cmd_tready, cmd_tlast;
  logic [255:0] cmd_tdata;
  logic bist_busy, bist_clear_marks, idle, busy, illegal_event;
  logic load_request, basis_write, query_write, page_write;
  logic [7:0] basis_write_address, query_write_address;
  logic [255:0] basis_write_data;
  logic [31:0] query_write_data, page_write_data;
  logic [8:0] page_write_entry;
  logic [1:0] write_count;
  logic [1:0][1:0] step_basis_slot;
  logic [1:0][1:0][1:0] step_query_slot;
  logic [1:0][8:0] step_first;
  logic [1:0][14:0] step_length;
  logic [1:0][9:0] step_pages;
  logic [1:0][12:0] step_tokens;
  logic [1:0][31:0] step_position;
  logic [1:0][27:0] step_frame;
  logic part_step_start;
  logic [3:0][7:0] part_step_pages;
  logic start_request = 1'b0;
  logic start_answer, start_refused;
  logic bist_en, bist_we, bist_re, bist_data, bist_clear, bist_running, bist_done, bist_pass;
  logic [7:0] bist_addr;
  logic [36:0] bist_result;

  kva_cmd u_cmd (
    .clk, .rst, .cmd_tvalid, .cmd_tready, .cmd_tdata, .cmd_tlast,
    .bist_busy, .bist_clear_marks, .idle, .busy, .illegal_event,
    .load_request, .load_grant(1'b1), .basis_write, .basis_write_address, .basis_write_data,
    .query_write, .query_write_address, .query_write_data,
    .page_write, .page_write_entry, .page_write_data, .page_write_ready(1'b1),
    .write_count, .step_retire(1'b0), .step_basis_slot(step_basis_slot),
    .step_query_slot(step_query_slot), .step_first, .step_length, .step_pages, .step_tokens,
    .step_position, .step_frame, .part_step_start, .part_step_pages
  );

  kva_bist_ctrl u_bist (
    .clk, .rst, .start_request, .idle, .start_answer, .start_refused,
    .busy(bist_busy), .clear_marks(bist_clear_marks), .bist_en, .bist_we, .bist_re, .bist_addr,
    .bist_data, .bist_clear, .bist_fail(37'd0), .bist_running, .bist_done, .bist_pass,
    .bist_result
  );

  always #1 clk = ~clk;

  // the command queue: data, tlast, marked, valid (a gap cycle has valid low)
  logic [255:0] beat_data [$];
  logic         beat_last [$];
  logic         beat_mark [$];
  logic         beat_valid [$];

  task automatic beat(input logic [255:0] data, input logic last, input logic mark = 1'b0);
    beat_data.push_back(data);
    beat_last.push_back(last);
    beat_mark.push_back(mark);
    beat_valid.push_back(1'b1);
  endtask

  task automatic gap(input int cycles);
    repeat (cycles) begin
      beat_data.push_back('0);
      beat_last.push_back(1'b0);
      beat_mark.push_back(1'b0);
      beat_valid.push_back(1'b0);
    end
  endtask

  function automatic logic [255:0] header(input logic [7:0] opcode, input int first = 0,
                                          input int count = 0);
    logic [255:0] data = '0;
    data[7:0] = opcode;
    data[24:16] = 9'(first);
    data[46:32] = 15'(count);
    return data;
  endfunction

  // LOAD_PAGES payload; entry number bad gets 2^28, which leaves its valid mark clear
  task automatic pages(input int first, input int count, input int bad = -1);
    logic [255:0] data;
    beat(header(OP_LOAD_PAGES, first, count), 1'b0);
    for (int b = 0; b < (count + 7) / 8; b++) begin
      data = '0;
      for (int k = 0; k < 8; k++) begin
        if (first + 8 * b + k == bad) data[32 * k +: 32] = 32'h1000_0000;
      end
      beat(data, b == (count + 7) / 8 - 1);
    end
  endtask

  task automatic basis_query_freq();
    beat(header(OP_LOAD_BASIS), 1'b0);
    for (int j = 0; j < 128; j++) beat('0, j == 127);
    beat(header(OP_LOAD_QUERY), 1'b0);
    for (int j = 0; j < 8; j++) beat('0, j == 7);
    beat(header(OP_LOAD_FREQ), 1'b0);
    for (int j = 0; j < 8; j++) beat('0, j == 7);
  endtask

  always_comb begin
    cmd_tvalid = !rst && beat_data.size() != 0 && beat_valid[0];
    cmd_tdata = beat_data.size() != 0 ? beat_data[0] : '0;
    cmd_tlast = beat_data.size() != 0 ? beat_last[0] : 1'b0;
  end

  int edge_count = 0;
  int mark_edge = -1;
  int reach = -1000000;
  int outcome = 0;
  string scenario;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (!rst) begin
      if ((cmd_tvalid && cmd_tready) || (beat_data.size() != 0 && !beat_valid[0])) begin
        if (beat_mark[0]) mark_edge = edge_count;
        void'(beat_data.pop_front());
        void'(beat_last.pop_front());
        void'(beat_mark.pop_front());
        void'(beat_valid.pop_front());
      end
      if (start_request && start_answer) begin
        outcome = start_refused ? 2 : 1;
        start_request <= 1'b0;
      end else if (edge_count == reach && outcome == 0) begin
        start_request <= 1'b1;
      end
    end
  end

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "";
    void'($value$plusargs("reach=%d", reach));
    gap(20);
    case (scenario)
      "unknown": beat(header(8'h77), 1'b1, 1'b1);
      "cut_header_512": beat(header(OP_LOAD_PAGES, 0, 512), 1'b1, 1'b1);
      "cut_header_256": beat(header(OP_LOAD_PAGES, 0, 256), 1'b1, 1'b1);
      "cut_header_8_40": beat(header(OP_LOAD_PAGES, 8, 40), 1'b1, 1'b1);
      "cut_beat0_512": begin
        beat(header(OP_LOAD_PAGES, 0, 512), 1'b0);
        gap(20);
        beat('0, 1'b1, 1'b1);
      end
      "cut_beat1_100_300": begin
        beat(header(OP_LOAD_PAGES, 100, 300), 1'b0);
        gap(20);
        beat('0, 1'b0);
        beat('0, 1'b1, 1'b1);
      end
      "run_bad_last_free", "run_bad_first_free", "run_legal_free": begin
        basis_query_freq();
        pages(0, 512, scenario == "run_bad_last_free" ? 511 : scenario == "run_bad_first_free" ? 0 : -1);
        gap(20);
        beat(header(OP_RUN, 0, 16384), 1'b1, 1'b1);
      end
      "run_bad_last_behind": begin
        basis_query_freq();
        pages(0, 512, 511);
        beat(header(OP_RUN, 0, 16384), 1'b1, 1'b1);
      end
      default: $fatal(1, "unknown scenario '%s'", scenario);
    endcase
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (6000) @(posedge clk);
    if (beat_data.size() != 0) $fatal(1, "%0d beats left in the queue", beat_data.size());
    $display("RESULT %s reach %0d mark %0d outcome %0d", scenario, reach, mark_edge, outcome);
    $finish;
  end
endmodule
