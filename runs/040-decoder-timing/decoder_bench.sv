`timescale 1ns / 1ps

// Generator of run 040's decoder check: the command decoder alone, with load_grant and
// page_write_ready held high and each accepted step retired in the cycle after it is accepted,
// so that no step is live when a later command is decoded. A seeded random stream of commands,
// legal and illegal, with random gaps of cmd_tvalid low, is fed to it. From the handshake edges
// alone, the bench models the decoder's timing as the interface chapter (Command stream,
// Decoder timing) gives it: a beat taken at edge h is started at s = max(h, f), where f is the
// edge at which the decoder finished the beat before, and finished at s + D, with D by the
// beat's kind. Every edge at which the decoder raises an illegal-command event, every edge at
// which a step is accepted, and the decoder's idle after every edge are compared with the model.
module decoder_timing_bench;
  import kva_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cmd_tvalid, cmd_tready, cmd_tlast;
  logic [255:0] cmd_tdata;
  logic idle, busy, illegal_event;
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

  kva_cmd u_cmd (
    .clk, .rst, .cmd_tvalid, .cmd_tready, .cmd_tdata, .cmd_tlast,
    .bist_busy(1'b0), .bist_clear_marks(1'b0), .idle, .busy, .illegal_event,
    .load_request, .load_grant(1'b1), .basis_write, .basis_write_address, .basis_write_data,
    .query_write, .query_write_address, .query_write_data,
    .page_write, .page_write_entry, .page_write_data, .page_write_ready(1'b1),
    .write_count, .step_retire(part_step_start), .step_basis_slot(step_basis_slot),
    .step_query_slot(step_query_slot), .step_first, .step_length, .step_pages, .step_tokens,
    .step_position, .step_frame, .part_step_start, .part_step_pages
  );

  always #1 clk = ~clk;

  // ---------------------------------------------------------------- stimulus
  logic [255:0] beat_data [$];
  logic         beat_last [$];
  int           beat_gap [$];

  int unsigned seed = 1;
  function automatic int unsigned draw(input int unsigned n);
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed % n;
  endfunction

  // cycles with cmd_tvalid low before a beat: mostly none, some short, a few long
  function automatic int gap_draw();
    int unsigned r = draw(100);
    if (r < 70) return 0;
    if (r < 95) return 1 + draw(4);
    return 5 + draw(60);
  endfunction

  task automatic beat(input logic [255:0] data, input logic last);
    beat_data.push_back(data);
    beat_last.push_back(last);
    beat_gap.push_back(gap_draw());
  endtask

  function automatic logic [255:0] header(input logic [7:0] opcode);
    logic [255:0] data;
    data = '0;
    data[7:0] = opcode;
    return data;
  endfunction

  // a load's payload of n beats; cut = -1 keeps the framing, otherwise cmd_tlast moves to beat
  // cut (before the last) or, with cut = n, is missing on the last, and junk beats then run up
  // to a beat with cmd_tlast
  task automatic payload(input int n, input int cut);
    logic [255:0] data;
    for (int b = 0; b < n; b++) begin
      data = '0;
      for (int k = 0; k < 8; k++) begin
        data[32 * k +: 32] = draw(8) == 0 ? 32'h1000_0000 | draw(16) : 32'(draw(1 << 20));
      end
      if (cut >= 0 && cut < n && b == cut) begin
        beat(data, 1'b1);
        return;
      end
      beat(data, cut < 0 && b == n - 1);
    end
    if (cut == n) begin
      for (int j = draw(3); j > 0; j--) beat('0, 1'b0);
      beat('0, 1'b1);
    end
  endtask

  function automatic int framing_draw(input int n);
    int unsigned r = draw(20);
    if (r == 0) return n;
    if (r == 1) return draw(n);
    return -1;
  endfunction

  task automatic command();
    logic [255:0] h;
    int kind = draw(16);
    int first, count, length;
    bit last_on_header;
    case (kind)
      0, 1: begin
        h = header(OP_LOAD_BASIS);
        h[8] = draw(2);
        if (draw(10) == 0) begin
          beat(h, 1'b1);
        end else begin
          beat(h, 1'b0);
          payload(128, framing_draw(128));
        end
      end
      2, 3: begin
        h = header(OP_LOAD_QUERY);
        h[9:8] = draw(10) == 0 ? 2'd3 : 2'(draw(3));
        last_on_header = draw(10) == 0;
        beat(h, last_on_header);
        if (!last_on_header) payload(8, h[9:8] == 2'd3 ? 8 : framing_draw(8));
      end
      4: begin
        h = header(OP_LOAD_FREQ);
        last_on_header = draw(10) == 0;
        beat(h, last_on_header);
        if (!last_on_header) payload(8, framing_draw(8));
      end
      5, 6, 7, 8: begin
        h = header(OP_LOAD_PAGES);
        first = draw(512);
        count = 1 + draw(draw(4) == 0 ? 512 : 48);
        if (draw(12) == 0) count = 0;
        h[24:16] = 9'(first);
        h[41:32] = 10'(count);
        last_on_header = draw(8) == 0;
        beat(h, last_on_header);
        if (!last_on_header) begin
          if (count == 0 || first + count > 512) begin
            payload(1 + draw(3), 0);
          end else begin
            payload((count + 7) / 8, framing_draw((count + 7) / 8));
          end
        end
      end
      9, 10, 11, 12, 13: begin
        h = header(OP_RUN);
        first = draw(512);
        length = 1 + draw(draw(4) == 0 ? 16384 : 1024);
        if (draw(20) == 0) length = 0;
        if (draw(40) == 0) length = 16385 + draw(16383);
        h[8] = draw(2);
        h[10:9] = draw(20) == 0 ? 2'd3 : 2'(draw(3));
        h[24:16] = 9'(first);
        h[46:32] = 15'(length);
        h[128 +: 40] = {28'(draw(1 << 20)), draw(30) == 0 ? 12'h800 : 12'h000};
        last_on_header = draw(20) != 0;
        beat(h, last_on_header);
        if (!last_on_header) begin
          for (int j = draw(3); j > 0; j--) beat('0, 1'b0);
          beat('0, 1'b1);
        end
      end
      default: begin
        h = header(8'h70 + 8'(draw(16)));
        last_on_header = draw(4) != 0;
        beat(h, last_on_header);
        if (!last_on_header) begin
          for (int j = draw(3); j > 0; j--) beat('0, 1'b0);
          beat('0, 1'b1);
        end
      end
    endcase
  endtask

  // the stream: valid after the beat's gap has run out
  int gap_left = 0;
  bit gap_loaded = 1'b0;
  always_comb begin
    cmd_tvalid = !rst && beat_data.size() != 0 && gap_loaded && gap_left == 0;
    cmd_tdata = beat_data.size() != 0 ? beat_data[0] : '0;
    cmd_tlast = beat_data.size() != 0 ? beat_last[0] : 1'b0;
  end

  // ---------------------------------------------------------------- model
  typedef enum int {C_HEADER, C_BASIS, C_QUERY, C_FREQ, C_PAGES, C_DISCARD} context_t;
  context_t ctx = C_HEADER;
  longint finish = 0;        // edge at which the decoder finished the last beat taken
  longint clear_end = 0;     // edge at which the clearing of a cut LOAD_PAGES range ends
  longint accept_edge = -10;
  longint expect_events [$];
  longint expect_accepts [$];
  bit [1:0] basis_loaded = '0;
  bit [2:0] query_loaded = '0;
  bit freq_loaded = 1'b0;
  bit [511:0] entry_valid = '0;
  int load_slot, load_beat, load_beats, page_first, page_count, page_entry;
  longint waits_total = 0, waits_max = 0, beats_taken = 0, beats_waited = 0;

  function automatic int groups(input int first, input int end_entry);
    return (end_entry - 1) / 16 - first / 16 + 1;
  endfunction

  function automatic void clear_range(input int first, input int count);
    for (int e = first; e < first + count; e++) entry_valid[e] = 1'b0;
  endfunction

  longint trace_from = 0, trace_to = 0;
  int model_fault = 0;       // +model_fault=1 lengthens a legal RUN by one cycle, to see the check fail
  function automatic void take(input longint h, input logic [255:0] data, input logic last);
    // a header also waits for the clearing of a cut range, which discarded beats do not
    longint s = h > finish ? h : finish;
    if (ctx == C_HEADER && clear_end > s) s = clear_end;
    if (trace_from > 0 && h >= trace_from && h <= trace_to)
      $display("TRACE beat h %0d s %0d ctx %0d data %0h last %0b", h, s, ctx, data[63:0], last);
    beats_taken++;
    waits_total += s - h;
    if (s - h > waits_max) waits_max = s - h;
    if (s > h) beats_waited++;
    case (ctx)
      C_HEADER: begin
        logic [7:0] opcode = data[7:0];
        bit is_run = opcode == OP_RUN;
        bit is_pages = opcode == OP_LOAD_PAGES;
        int first = int'(data[24:16]);
        int count = int'(data[41:32]);
        int length = int'(data[46:32]);
        int run_pages = (length + 31) / 32;
        int range_end = is_run ? first + run_pages : first + count;
        int query_slot = is_run ? int'(data[10:9]) : int'(data[9:8]);
        bit unknown = !(opcode inside {OP_LOAD_BASIS, OP_LOAD_QUERY, OP_LOAD_FREQ, OP_LOAD_PAGES, OP_RUN})
                      || ((opcode == OP_LOAD_QUERY || is_run) && query_slot == 3);
        bit pages_bad = count == 0 || count > 512 || range_end > 512;
        bit run_bad = length == 0 || length > 16384 || data[139:128] != 0 || !basis_loaded[data[8]]
                      || (query_slot < 3 && !query_loaded[query_slot]) || !freq_loaded || range_end > 512;
        bit bad = unknown || (is_pages && pages_bad) || (is_run && run_bad) || (is_run != last);
        // a load clears its mark at its header, dropped or not
        if (opcode == OP_LOAD_BASIS) basis_loaded[data[8]] = 1'b0;
        if (opcode == OP_LOAD_QUERY && query_slot != 3) query_loaded[query_slot] = 1'b0;
        if (opcode == OP_LOAD_FREQ) freq_loaded = 1'b0;
        if (bad) begin
          expect_events.push_back(s + 2);
          finish = s + 2;
          if (is_pages && last && !pages_bad) begin
            clear_end = s + 2 + groups(first, range_end);
            clear_range(first, count);
          end
          ctx = last ? C_HEADER : C_DISCARD;
        end else if (is_run) begin
          int bad_group = 0;
          for (int g = 1; g <= groups(first, range_end) && bad_group == 0; g++) begin
            for (int e = (first / 16 + g - 1) * 16; e < (first / 16 + g) * 16; e++) begin
              if (e >= first && e < range_end && !entry_valid[e]) bad_group = g;
            end
          end
          if (bad_group != 0) begin
            expect_events.push_back(s + 2 + bad_group);
            finish = s + 2 + bad_group;
          end else begin
            finish = s + 3 + groups(first, range_end) + model_fault;
            expect_accepts.push_back(finish);
            accept_edge = finish;
          end
        end else begin
          finish = s + 3;
          load_slot = opcode == OP_LOAD_BASIS ? int'(data[8]) : query_slot;
          load_beat = 0;
          page_first = first;
          page_count = count;
          page_entry = first;
          case (opcode)
            OP_LOAD_BASIS: begin ctx = C_BASIS; load_beats = 128; end
            OP_LOAD_QUERY: begin ctx = C_QUERY; load_beats = 8; end
            OP_LOAD_FREQ: begin ctx = C_FREQ; load_beats = 8; end
            default: begin ctx = C_PAGES; load_beats = (count + 7) / 8; end
          endcase
        end
      end
      C_BASIS, C_QUERY, C_FREQ, C_PAGES: begin
        bit final_beat = load_beat == load_beats - 1;
        if (last != final_beat) begin
          expect_events.push_back(s + 1);
          finish = s + 1;
          if (ctx == C_PAGES) begin
            clear_end = s + 1 + groups(page_first, page_first + page_count);
            clear_range(page_first, page_count);
          end
          ctx = last ? C_HEADER : C_DISCARD;
        end else begin
          int words = ctx == C_BASIS ? 1 : 8;
          if (ctx == C_PAGES) begin
            words = page_first + page_count - page_entry < 8 ? page_first + page_count - page_entry : 8;
            for (int k = 0; k < words; k++) begin
              entry_valid[page_entry + k] = data[32 * k + 28 +: 4] == 4'd0;
            end
            page_entry += words;
          end
          finish = s + words;
          load_beat++;
          if (final_beat) begin
            if (ctx == C_BASIS) basis_loaded[load_slot] = 1'b1;
            if (ctx == C_QUERY) query_loaded[load_slot] = 1'b1;
            if (ctx == C_FREQ) freq_loaded = 1'b1;
            ctx = C_HEADER;
          end
        end
      end
      C_DISCARD: begin
        finish = s + 1;
        if (last) ctx = C_HEADER;
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------- comparison
  longint edge_count = 0;
  longint seen_events [$];
  longint seen_accepts [$];
  int idle_mismatches = 0;
  int idle_checked = 0;
  logic [1:0] write_count_before = '0;

  // The handshake is sampled at the edge; the stream and the model move 10 ps after it.
  always @(posedge clk) begin
    bit handshake;
    logic [255:0] data;
    logic last;
    bit idle_model;
    handshake = cmd_tvalid && cmd_tready;
    data = cmd_tdata;
    last = cmd_tlast;
    #0.01;
    edge_count = edge_count + 1;
    if (!rst) begin
      if (handshake) begin
        take(edge_count, data, last);
        void'(beat_data.pop_front());
        void'(beat_last.pop_front());
        void'(beat_gap.pop_front());
        gap_loaded = 1'b0;
      end
      if (!gap_loaded && beat_gap.size() != 0) begin
        gap_left = beat_gap[0];
        gap_loaded = 1'b1;
      end else if (gap_left > 0) begin
        gap_left--;
      end
      #0.49;
      idle_model = ctx == C_HEADER && finish <= edge_count && clear_end <= edge_count
                   && accept_edge != edge_count;
      idle_checked++;
      if (idle != idle_model) begin
        idle_mismatches++;
        if (idle_mismatches <= 10) $display("MISMATCH idle after edge %0d: design %0b, model %0b", edge_count, idle, idle_model);
      end
      if (write_count != write_count_before) seen_accepts.push_back(edge_count);
      write_count_before = write_count;
    end
  end

  logic illegal_before = 1'b0;
  always @(posedge clk) begin
    #0.5;
    if (illegal_event && !illegal_before) seen_events.push_back(edge_count);
    if (trace_from > 0 && edge_count >= trace_from && edge_count <= trace_to)
      $display("TRACE edge %0d state %0d idle %0b event %0b count %0d tready %0b clearing %0b", edge_count, u_cmd.state, idle, illegal_event, u_cmd.buffer_count, cmd_tready, u_cmd.clearing);
    illegal_before = illegal_event;
  end

  int commands = 2000;
  int unsigned seed_given = 1;
  initial begin
    int failures = 0;
    void'($value$plusargs("seed=%d", seed_given));
    seed = seed_given;
    void'($value$plusargs("commands=%d", commands));
    void'($value$plusargs("model_fault=%d", model_fault));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    seed = seed * 2654435761 + 12345;
    if (seed == 0) seed = 1;
    for (int c = 0; c < commands; c++) command();
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    wait (beat_data.size() == 0);
    repeat (600) @(posedge clk);
    if (seen_events.size() != expect_events.size()) failures++;
    for (int i = 0; i < seen_events.size() && i < expect_events.size(); i++) begin
      if (seen_events[i] != expect_events[i]) begin
        if (failures < 10) $display("MISMATCH event %0d: design edge %0d, model edge %0d", i, seen_events[i], expect_events[i]);
        failures++;
      end
    end
    if (seen_accepts.size() != expect_accepts.size()) failures++;
    for (int i = 0; i < seen_accepts.size() && i < expect_accepts.size(); i++) begin
      if (seen_accepts[i] != expect_accepts[i]) begin
        if (failures < 10) $display("MISMATCH accept %0d: design edge %0d, model edge %0d", i, seen_accepts[i], expect_accepts[i]);
        failures++;
      end
    end
    $display("RESULT seed %0d commands %0d beats %0d events %0d/%0d accepts %0d/%0d idle %0d/%0d waited %0d max_wait %0d mismatches %0d",
             seed_given, commands, beats_taken, seen_events.size(), expect_events.size(), seen_accepts.size(),
             expect_accepts.size(), idle_checked - idle_mismatches, idle_checked, beats_waited, waits_max,
             failures + idle_mismatches);
    $finish;
  end
endmodule
