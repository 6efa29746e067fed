// Broadcast sequencer
//
// A pass is 128 cycles that read basis columns 0, 64, 1, 65, ... 63, 127 and, one cycle ahead
// of the basis, the query word of each pair and the frequency word of the next pair from the
// single-port query memory. We start a pass when all four partitions show step_ready, and run
// ceil(T0 / B) passes a step, counting down the tokens of partition 0. Loads of the basis and
// query memories take a gap between two passes: we grant it while no read is in flight and
// hold the next pass until the load lets go.
module kva_bcast
  import kva_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // step queue
  input  logic [1:0]       write_count,
  input  logic             step_accept,
  input  logic [1:0]       step_basis_slot,
  input  logic [1:0][1:0]  step_query_slot,
  input  logic [1:0][12:0] step_tokens,

  // partitions, from the top-side input registers
  input  logic [PARTS-1:0] step_ready,

  // load gap
  input  logic             load_request,
  output logic             load_grant,

  // query memory reads
  output logic             query_read,
  output logic [7:0]       query_read_address,
  output logic             query_read_word,

  // basis memory reads with the broadcast flags
  output logic             basis_read,
  output logic [7:0]       basis_read_address,
  output logic             basis_first,
  output logic             basis_last_pass,
  output logic             basis_odd
);

  localparam int IGNORE_CYCLES = 16;

  // sequencer state
  logic [1:0]  pass_count;
  logic        step_fresh;
  logic [12:0] tokens_left;
  logic        running;
  logic [6:0]  column;
  logic        pass_last;
  logic        pass_basis_slot;
  logic [1:0]  pass_query_slot;
  logic [4:0]  ignore_count;
  logic [4:0]  accept_age;
  logic        running_delayed;
  logic [6:0]  column_delayed;
  logic        pass_basis_slot_delayed;
  logic        pass_last_delayed;

  // pass start rule
  logic        step_available;
  logic [12:0] tokens_now;
  logic        start;
  logic        boundary;
  logic        step_index;

  assign step_index = pass_count[0];
  assign step_available = pass_count != write_count;
  assign tokens_now = step_fresh ? step_tokens[step_index] : tokens_left;
  assign boundary = !running || (column == 7'd127);
  assign start = boundary && step_available && !load_request && (&step_ready) && (ignore_count == 5'd0) && !(step_fresh && accept_age != 5'd0);
  assign load_grant = load_request && !running && !running_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_count <= 2'd0;
      step_fresh <= 1'b1;
      running <= 1'b0;
      column <= 7'd0;
      ignore_count <= 5'd0;
      accept_age <= 5'd0;
      running_delayed <= 1'b0;
    end else begin
      running_delayed <= running;

      if (step_accept) begin
        accept_age <= 5'(IGNORE_CYCLES);
      end else if (accept_age != 5'd0) begin
        accept_age <= accept_age - 5'd1;
      end

      if (start) begin
        ignore_count <= 5'(IGNORE_CYCLES);
      end else if (ignore_count != 5'd0) begin
        ignore_count <= ignore_count - 5'd1;
      end

      if (running) begin
        column <= column + 7'd1;
      end
      if (start) begin
        running <= 1'b1;
        column <= 7'd0;
      end else if (column == 7'd127) begin
        running <= 1'b0;
      end

      if (start) begin
        if (tokens_now <= 13'(PASS_TOKENS)) begin
          pass_count <= pass_count + 2'd1;
          step_fresh <= 1'b1;
        end else begin
          step_fresh <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      tokens_left <= tokens_now - 13'(PASS_TOKENS);
      pass_last <= tokens_now <= 13'(PASS_TOKENS);
      pass_basis_slot <= step_basis_slot[step_index];
      pass_query_slot <= step_query_slot[step_index];
    end
  end

  // The slot and last-pass flag change at a start, which may fall on column 127 of the
  // previous pass, so the basis side takes delayed copies.
  always_ff @(posedge clk) begin
    column_delayed <= column;
    pass_basis_slot_delayed <= pass_basis_slot;
    pass_last_delayed <= pass_last;
  end

  // The query memory runs one cycle ahead of the basis: the start cycle reads f[0], even
  // columns read the pair's query word and odd columns the next pair's frequency.
  assign query_read = start || (running && !(column == 7'd127));
  assign query_read_word = running && !column[0];
  assign query_read_address = (running && !column[0]) ? {pass_query_slot, column[6:1]} : {2'b11, start ? 6'd0 : column[6:1] + 6'd1};

  // basis reads, column order 0, 64, 1, 65 ...
  assign basis_read = running_delayed;
  assign basis_read_address = {pass_basis_slot_delayed, column_delayed[0], column_delayed[6:1]};
  assign basis_first = column_delayed == 7'd0;
  assign basis_last_pass = pass_last_delayed;
  assign basis_odd = column_delayed[0];

endmodule
