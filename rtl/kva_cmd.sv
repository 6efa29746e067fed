// Command decoder, loaded marks and step queue
//
// We take command beats through a two-entry buffer behind a registered cmd_tready, which holds
// back a third RUN and the payload of a load that must wait. One command at a time is decoded
// in order, checked against the loaded marks and the live steps, and its payload written into
// the stores. A legal RUN enters a two-entry step queue that the walker, the broadcast
// sequencer and the merge read by sequence number, and the merge retires a step when its last
// result beat has been sent.
module kva_cmd
  import kva_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  // command stream
  input  logic               cmd_tvalid,
  output logic               cmd_tready,
  input  logic [255:0]       cmd_tdata,
  input  logic               cmd_tlast,

  // memory BIST
  input  logic               bist_busy,
  input  logic               bist_clear_marks,
  output logic               idle,
  output logic               busy,
  output logic               illegal_event,

  // basis and query memory writes, between passes
  output logic               load_request,
  input  logic               load_grant,
  output logic               basis_write,
  output logic [7:0]         basis_write_address,
  output logic [255:0]       basis_write_data,
  output logic               query_write,
  output logic [7:0]         query_write_address,
  output logic [31:0]        query_write_data,

  // page-table writes, in cycles the walker leaves free
  output logic               page_write,
  output logic [8:0]         page_write_entry,
  output logic [31:0]        page_write_data,
  input  logic               page_write_ready,

  // step queue
  output logic [1:0]         write_count,
  input  logic               step_retire,
  output logic [1:0]         step_basis_slot,
  output logic [1:0][1:0]    step_query_slot,
  output logic [1:0][8:0]    step_first,
  output logic [1:0][14:0]   step_length,
  output logic [1:0][9:0]    step_pages,
  output logic [1:0][12:0]   step_tokens,
  output logic [1:0][31:0]   step_position,
  output logic [1:0][27:0]   step_frame,

  // step announcement to the partitions
  output logic               part_step_start,
  output logic [3:0][7:0]    part_step_pages
);

  typedef enum logic [3:0] {
    S_HEADER,
    S_DECODE,
    S_WAIT,
    S_GAP,
    S_PAYLOAD,
    S_WORDS,
    S_DISCARD,
    S_SCAN,
    S_ACCEPT
  } state_t;

  state_t state;

  // input buffer
  logic [1:0][256:0] buffer;
  logic [1:0]        buffer_count;
  logic              buffer_write_pointer;
  logic              buffer_read_pointer;
  logic              buffer_push;
  logic              buffer_pop;
  logic              head_valid;
  logic [255:0]      head_data;
  logic              head_last;
  logic [1:0]        buffer_count_next;

  assign buffer_push = cmd_tvalid && cmd_tready;
  assign head_valid = buffer_count != 2'd0;
  assign head_data = buffer[buffer_read_pointer][255:0];
  assign head_last = buffer[buffer_read_pointer][256];
  assign buffer_count_next = buffer_count + {1'b0, buffer_push} - {1'b0, buffer_pop};

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_write_pointer] <= {cmd_tlast, cmd_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= 2'd0;
      buffer_write_pointer <= 1'b0;
      buffer_read_pointer <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      if (buffer_push) begin
        buffer_write_pointer <= !buffer_write_pointer;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= !buffer_read_pointer;
      end
    end
  end

  // header fields
  logic [7:0]  opcode;
  logic        header_last;
  logic        field_basis_slot;
  logic [1:0]  field_query_slot;
  logic [8:0]  field_first;
  logic [9:0]  field_count;
  logic [14:0] field_length;
  logic [31:0] field_position;
  logic [39:0] field_base;
  logic [9:0]  run_pages;
  logic [10:0] range_end;

  // loaded marks
  logic [1:0]  basis_loaded;
  logic [2:0]  query_loaded;
  logic        freq_loaded;
  logic [PT_ENTRIES-1:0] entry_valid;
  logic        clearing;

  // step queue state
  logic [1:0]  retire_count;
  logic [1:0]  live_count;
  logic [1:0]  live;
  logic        retire_pointer;

  assign live_count = write_count - retire_count;
  assign retire_pointer = retire_count[0];
  assign live[0] = retire_pointer ? (live_count == 2'd2) : (live_count != 2'd0);
  assign live[1] = retire_pointer ? (live_count != 2'd0) : (live_count == 2'd2);
  assign busy = live_count != 2'd0;
  assign idle = (state == S_HEADER) && !busy && !head_valid && !clearing;

  // payload progress
  logic [6:0]   beat_index;
  logic [6:0]   beat_total;
  logic [2:0]   word_index;
  logic         beat_final;
  logic         beat_error;
  logic [8:0]   entry_index;
  logic [9:0]   entries_left;
  logic [4:0]   scan_group;
  logic [4:0]   scan_last_group;

  // commands by kind
  logic is_basis;
  logic is_query;
  logic is_freq;
  logic is_pages;
  logic is_run;

  assign is_basis = opcode == OP_LOAD_BASIS;
  assign is_query = opcode == OP_LOAD_QUERY;
  assign is_freq = opcode == OP_LOAD_FREQ;
  assign is_pages = opcode == OP_LOAD_PAGES;
  assign is_run = opcode == OP_RUN;

  // header checks
  logic header_unknown;
  logic pages_bad;
  logic run_bad;
  logic header_bad;

  assign run_pages = {field_length[14:5]} + {9'd0, field_length[4:0] != 5'd0};
  assign range_end = is_run ? {2'b0, field_first} + {1'b0, run_pages} : {2'b0, field_first} + {1'b0, field_count};
  assign header_unknown = !(is_basis || is_query || is_freq || is_pages || is_run) || ((is_query || is_run) && field_query_slot == 2'd3);
  assign pages_bad = (field_count == 10'd0) || (field_count > 10'd512) || (range_end > 11'd512);
  assign run_bad = (field_length == 15'd0) || (field_length > 15'd16384) || (field_base[11:0] != 12'd0) || !basis_loaded[field_basis_slot] || !query_loaded[field_query_slot] || !freq_loaded || (range_end > 11'd512);
  assign header_bad = header_unknown || (is_pages && pages_bad) || (is_run && run_bad) || (is_run != header_last);

  // slot in use by a live step
  logic basis_in_use;
  logic query_in_use;
  logic pages_in_use;

  always_comb begin
    basis_in_use = 1'b0;
    query_in_use = 1'b0;
    pages_in_use = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (live[i] && step_basis_slot[i] == field_basis_slot) begin
        basis_in_use = 1'b1;
      end
      if (live[i] && step_query_slot[i] == field_query_slot) begin
        query_in_use = 1'b1;
      end
      if (live[i] && ({2'b0, field_first} < {2'b0, step_first[i]} + {1'b0, step_pages[i]}) && ({2'b0, step_first[i]} < range_end)) begin
        pages_in_use = 1'b1;
      end
    end
  end

  logic load_waits;

  assign load_waits = (is_basis && basis_in_use) || (is_query && query_in_use) || (is_freq && busy) || (is_pages && pages_in_use);

  // entry scan of a RUN, sixteen marks a cycle
  logic [15:0] group_marks;
  logic [15:0] group_in_range;
  logic        group_bad;

  assign group_marks = entry_valid[scan_group * 16 +: 16];

  always_comb begin
    group_bad = 1'b0;
    for (int j = 0; j < 16; j++) begin
      group_in_range[j] = ({2'b0, scan_group, j[3:0]} >= {2'b0, field_first}) && ({2'b0, scan_group, j[3:0]} < range_end);
      if (group_in_range[j] && !group_marks[j]) begin
        group_bad = 1'b1;
      end
    end
  end

  // beat framing
  assign beat_final = beat_index == beat_total;
  assign beat_error = head_last != beat_final;

  // Payload words are written straight from the buffer's head beat, which leaves the buffer
  // with its last word. A beat with bad framing is dropped before any of its words is written.
  logic [31:0] word_query;
  logic [31:0] word_plain;
  logic        word_write;
  logic        word_done;
  logic        beat_words_done;
  logic        words_framing_bad;

  assign word_query = {head_data[128 + 16 * word_index +: 16], head_data[16 * word_index +: 16]};
  assign word_plain = head_data[32 * word_index +: 32];
  assign words_framing_bad = (state == S_WORDS) && head_valid && beat_error;
  assign word_write = (state == S_WORDS) && head_valid && !beat_error && (is_pages ? page_write_ready : load_grant);
  assign beat_words_done = (word_index == 3'd7) || (is_pages && entries_left == 10'd1);
  assign word_done = word_write && beat_words_done;

  // memory writes
  assign load_request = (state == S_GAP) || (state == S_PAYLOAD) || (state == S_WORDS && !is_pages);
  assign basis_write = (state == S_PAYLOAD) && head_valid && load_grant && !beat_error;
  assign basis_write_address = {field_basis_slot, beat_index};
  assign basis_write_data = head_data;
  assign query_write = word_write && !is_pages;
  assign query_write_address = is_query ? {field_query_slot, beat_index[2:0], word_index} : {2'b11, beat_index[2:0], word_index};
  assign query_write_data = is_query ? word_query : word_plain;
  assign page_write = word_write && is_pages;
  assign page_write_entry = entry_index;
  assign page_write_data = word_plain;

  // buffer pops
  always_comb begin
    buffer_pop = 1'b0;
    case (state)
      S_HEADER: buffer_pop = head_valid && !bist_busy && !clearing;
      S_PAYLOAD: buffer_pop = head_valid && load_grant;
      S_WORDS: buffer_pop = words_framing_bad || word_done;
      S_DISCARD: buffer_pop = head_valid;
      default: buffer_pop = 1'b0;
    endcase
  end

  // decoder state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_HEADER;
      illegal_event <= 1'b0;
    end else begin
      illegal_event <= 1'b0;
      case (state)
        S_HEADER: begin
          if (head_valid && !bist_busy && !clearing) begin
            state <= S_DECODE;
          end
        end

        S_DECODE: begin
          if (header_bad) begin
            illegal_event <= 1'b1;
            state <= header_last ? S_HEADER : S_DISCARD;
          end else if (is_run) begin
            state <= S_SCAN;
          end else begin
            state <= S_WAIT;
          end
        end

        S_WAIT: begin
          if (!load_waits) begin
            state <= is_pages ? S_WORDS : S_GAP;
          end
        end

        S_GAP: begin
          if (load_grant) begin
            state <= is_basis ? S_PAYLOAD : S_WORDS;
          end
        end

        // basis columns, one beat a cycle
        S_PAYLOAD: begin
          if (buffer_pop) begin
            if (beat_error) begin
              illegal_event <= 1'b1;
              state <= head_last ? S_HEADER : S_DISCARD;
            end else begin
              state <= beat_final ? S_HEADER : S_PAYLOAD;
            end
          end
        end

        // The next beat is already in the buffer when this one leaves, so a beat of eight
        // words takes eight cycles.
        S_WORDS: begin
          if (words_framing_bad) begin
            illegal_event <= 1'b1;
            state <= head_last ? S_HEADER : S_DISCARD;
          end else if (word_done && beat_final) begin
            state <= S_HEADER;
          end
        end

        S_DISCARD: begin
          if (head_valid && head_last) begin
            state <= S_HEADER;
          end
        end

        S_SCAN: begin
          if (group_bad) begin
            illegal_event <= 1'b1;
            state <= S_HEADER;
          end else if (scan_group == scan_last_group) begin
            state <= S_ACCEPT;
          end
        end

        S_ACCEPT: begin
          if (live_count != 2'd2) begin
            state <= S_HEADER;
          end
        end

        default: state <= S_HEADER;
      endcase
    end
  end

  // header capture
  always_ff @(posedge clk) begin
    if (state == S_HEADER && buffer_pop) begin
      opcode <= head_data[7:0];
      header_last <= head_last;
      field_basis_slot <= head_data[8];
      field_query_slot <= head_data[7:0] == OP_RUN ? head_data[10:9] : head_data[9:8];
      field_first <= head_data[24:16];
      field_count <= head_data[41:32];
      field_length <= head_data[46:32];
      field_position <= head_data[95:64];
      field_base <= head_data[167:128];
    end
  end

  // payload counters
  always_ff @(posedge clk) begin
    if (state == S_DECODE) begin
      beat_index <= 7'd0;
      word_index <= 3'd0;
      entry_index <= field_first;
      entries_left <= field_count;
      scan_group <= field_first[8:4];
      scan_last_group <= range_end[8:4] - {4'd0, range_end[3:0] == 4'd0};
      if (is_basis) begin
        beat_total <= 7'd127;
      end else if (is_pages) begin
        beat_total <= 7'(({1'b0, field_count} + 11'd7) >> 3) - 7'd1;
      end else begin
        beat_total <= 7'd7;
      end
    end else begin
      if (word_write) begin
        word_index <= word_index + 3'd1;
        entry_index <= entry_index + 9'd1;
        entries_left <= entries_left - 10'd1;
      end
      if (buffer_pop && (state == S_PAYLOAD || state == S_WORDS)) begin
        beat_index <= beat_index + 7'd1;
        word_index <= 3'd0;
      end
      if (state == S_SCAN || clearing) begin
        scan_group <= scan_group + 5'd1;
      end
    end
  end

  // A LOAD_PAGES cut short, on its header or a payload beat, leaves the valid marks of its whole
  // range clear. The range is cleared sixteen marks a cycle through the RUN's scan, and the next
  // header waits for it.
  logic pages_cut;

  assign pages_cut = is_pages && ((state == S_DECODE && header_last && !pages_bad) || words_framing_bad);

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
    end else if (pages_cut) begin
      clearing <= 1'b1;
    end else if (scan_group == scan_last_group) begin
      clearing <= 1'b0;
    end
  end

  // loaded marks
  always_ff @(posedge clk) begin
    if (rst || bist_clear_marks) begin
      basis_loaded <= 2'b00;
      query_loaded <= 3'b000;
      freq_loaded <= 1'b0;
      entry_valid <= '0;
    end else begin
      // A load clears its mark at the header, even one that is then dropped for its framing.
      if (state == S_DECODE) begin
        if (is_basis) begin
          basis_loaded[field_basis_slot] <= 1'b0;
        end
        if (is_query && field_query_slot != 2'd3) begin
          query_loaded[field_query_slot] <= 1'b0;
        end
        if (is_freq) begin
          freq_loaded <= 1'b0;
        end
      end
      if (basis_write && beat_final) begin
        basis_loaded[field_basis_slot] <= 1'b1;
      end
      if (word_done && !is_pages && beat_final) begin
        if (is_query) begin
          query_loaded[field_query_slot] <= 1'b1;
        end
        if (is_freq) begin
          freq_loaded <= 1'b1;
        end
      end
      if (page_write) begin
        entry_valid[entry_index] <= page_write_data[31:28] == 4'd0;
      end
      if (clearing) begin
        for (int j = 0; j < 16; j++) begin
          if (group_in_range[j]) begin
            entry_valid[{scan_group, j[3:0]}] <= 1'b0;
          end
        end
      end
    end
  end

  // step queue
  logic accept;
  logic write_pointer;
  logic [7:0] tokens_pages;
  logic [9:0] partition0_pages;
  logic [14:0] partition0_tail;

  assign accept = (state == S_ACCEPT) && (live_count != 2'd2);
  assign write_pointer = write_count[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= 2'd0;
      retire_count <= 2'd0;
    end else begin
      if (accept) begin
        write_count <= write_count + 2'd1;
      end
      if (step_retire) begin
        retire_count <= retire_count + 2'd1;
      end
    end
  end

  // Partition 0 holds pages 0, 4, 8 ... and so the most tokens of any partition; its last page
  // is the only one that can be partial.
  assign partition0_pages = (run_pages + 10'd3) >> 2;
  assign tokens_pages = 8'(partition0_pages - 10'd1);
  assign partition0_tail = field_length - {tokens_pages, 7'd0};

  always_ff @(posedge clk) begin
    if (accept) begin
      step_basis_slot[write_pointer] <= field_basis_slot;
      step_query_slot[write_pointer] <= field_query_slot;
      step_first[write_pointer] <= field_first;
      step_length[write_pointer] <= field_length;
      step_pages[write_pointer] <= run_pages;
      step_tokens[write_pointer] <= {tokens_pages, 5'd0} + (partition0_tail > 15'd32 ? 13'd32 : partition0_tail[12:0]);
      step_position[write_pointer] <= field_position;
      step_frame[write_pointer] <= field_base[39:12];
    end
  end

  // cmd_tready is a register, so a third RUN must be refused before we see it. We count live
  // steps and undecoded RUNs as claims. At two claims a header is taken only once it has waited
  // a cycle on the port and is not a RUN, and after a one-beat command we skip a cycle so that a
  // RUN just taken is counted. A decoded RUN leaves the count a cycle late, off the decode path.
  logic       port_header;
  logic       port_take;
  logic       port_header_next;
  logic       port_held;
  logic       port_run;
  logic       run_done;
  logic       run_retired;
  logic [1:0] runs_pending;
  logic [2:0] claims;
  logic       header_ok;
  logic       payload_open;

  assign port_take = cmd_tvalid && cmd_tready;
  assign port_header_next = port_take ? cmd_tlast : port_header;
  assign port_held = cmd_tvalid && !cmd_tready;
  assign port_run = cmd_tdata[7:0] == OP_RUN;
  assign run_done = accept || (state == S_DECODE && is_run && header_bad) || (state == S_SCAN && group_bad);
  assign claims = {1'b0, live_count} + {1'b0, runs_pending};
  assign header_ok = !(port_take && port_header) && ((claims < 3'd2) || (port_held && !port_run));

  always_ff @(posedge clk) begin
    if (rst) begin
      port_header <= 1'b1;
      run_retired <= 1'b0;
      runs_pending <= 2'd0;
      cmd_tready <= 1'b0;
    end else begin
      port_header <= port_header_next;
      run_retired <= run_done;
      runs_pending <= runs_pending + 2'(port_take && port_header && port_run) - 2'(run_retired);
      cmd_tready <= !bist_busy && (buffer_count_next != 2'd2) && (port_header_next ? header_ok : payload_open);
    end
  end

  // Payload beats wait until the decoder has checked their header, so no beat of a load into a
  // slot in use is taken before that step ends.
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_open <= 1'b0;
    end else begin
      if ((state == S_WAIT && !load_waits) || (state == S_DECODE && header_bad && !header_last)) begin
        payload_open <= 1'b1;
      end
      if (port_take && cmd_tlast) begin
        payload_open <= 1'b0;
      end
    end
  end

  // step announcement
  always_ff @(posedge clk) begin
    if (rst) begin
      part_step_start <= 1'b0;
    end else begin
      part_step_start <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      for (int p = 0; p < PARTS; p++) begin
        part_step_pages[p] <= run_pages > 10'(p) ? 8'(((run_pages - 10'd1 - 10'(p)) >> 2) + 10'd1) : 8'd0;
      end
    end
  end

endmodule
