// Fill receiver: splits page bursts into coefficient rows and code rows. A coefficient row is
// complete with the second half of its token; a value group is a scale beat, kept in a
// register, then 16 code rows, each written with its scale byte.
module kva_attn_fill (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         beat_valid,
  input  logic         beat_header,
  input  logic [127:0] beat_data,

  // coefficient side
  output logic         coef_header_valid,
  output logic         coef_row_valid,
  output logic [5:0]   coef_row_address,
  output logic [255:0] coef_row_data,

  // value side
  output logic         value_header_valid,
  output logic         code_row_valid,
  output logic [7:0]   code_row_address,
  output logic [135:0] code_row_data,

  // header fields for both sides
  output logic         header_slot,
  output logic [5:0]   header_count,
  output logic [31:0]  header_position
);

  // burst state
  logic       burst_values;
  logic       burst_slot;
  logic [7:0] burst_beat;
  logic [2:0] group;
  logic [4:0] group_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      burst_values <= 1'b0;
      burst_slot <= 1'b0;
      burst_beat <= 8'd0;
      group <= 3'd0;
      group_beat <= 5'd0;
    end else if (beat_valid && beat_header) begin
      burst_values <= beat_data[0];
      burst_slot <= beat_data[1];
      burst_beat <= 8'd0;
      group <= 3'd0;
      group_beat <= 5'd0;
    end else if (beat_valid) begin
      burst_beat <= burst_beat + 8'd1;
      if (group_beat == 5'd16) begin
        group_beat <= 5'd0;
        group <= group + 3'd1;
      end else begin
        group_beat <= group_beat + 5'd1;
      end
    end
  end

  assign header_slot = beat_data[1];
  assign header_count = beat_data[13:8];
  assign header_position = beat_data[63:32];
  assign coef_header_valid = beat_valid & beat_header & ~beat_data[0];
  assign value_header_valid = beat_valid & beat_header & beat_data[0];

  // coefficient rows: the first half of a token waits in a register
  logic [127:0] coef_half;
  logic         half_clock;

  kva_clock_gate u_half_gate (
    .clk(clk),
    .enable(beat_valid && !beat_header && !burst_values && !burst_beat[0]),
    .test_enable(test_enable),
    .gated_clk(half_clock)
  );

  always_ff @(posedge half_clock) begin
    coef_half <= beat_data;
  end

  assign coef_row_valid = beat_valid & ~beat_header & ~burst_values & burst_beat[0];
  assign coef_row_address = {burst_slot, burst_beat[5:1]};
  assign coef_row_data = {beat_data, coef_half};

  // code rows: each of the four memories takes 32 code bits and 2 bits of the row's scale
  logic [127:0] scale_beat;
  logic [3:0]   row_in_group;
  logic [7:0]   row_scale;
  logic         scale_clock;

  kva_clock_gate u_scale_gate (
    .clk(clk),
    .enable(beat_valid && !beat_header && burst_values && group_beat == 5'd0),
    .test_enable(test_enable),
    .gated_clk(scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_beat <= beat_data;
  end

  assign row_in_group = 4'(group_beat - 5'd1);
  assign row_scale = scale_beat[8*row_in_group +: 8];
  assign code_row_valid = beat_valid & ~beat_header & burst_values & (group_beat != 5'd0);
  assign code_row_address = {burst_slot, group, row_in_group};

  for (genvar m = 0; m < 4; m++) begin : g_memory
    assign code_row_data[34*m +: 34] = {row_scale[2*m +: 2], beat_data[32*m +: 32]};
  end

endmodule
