// Memory BIST controller: March C- over all 37 macros in lockstep

// A start request first raises busy, which holds cmd_tready low, and waits SETTLE_CYCLES so
// that a command taken just before is seen in idle; the run starts only if idle is then still
// high, and the request is answered either way. The run clears the collars' fail bits and the
// loaded marks, sweeps the six March C- elements over 256 addresses with one read or write a
// cycle, then waits DRAIN_CYCLES for the last compares to come back before it takes the 37
// sticky fail bits as the result. A request while a run is under way is refused.
module kva_bist_ctrl (
  input  logic        clk,
  input  logic        rst,

  // start handshake and interlock
  input  logic        start_request,
  input  logic        idle,
  output logic        start_answer,
  output logic        start_refused,
  output logic        busy,
  output logic        clear_marks,

  // lockstep command to every collar
  output logic        bist_en,
  output logic        bist_we,
  output logic        bist_re,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  input  logic [36:0] bist_fail,

  // results
  output logic        bist_running,
  output logic        bist_done,
  output logic        bist_pass,
  output logic [36:0] bist_result
);

  // Eight cycles cover the top's cmd_tready register and the decoder's header register.
  localparam int SETTLE_CYCLES = 8;

  // Sixteen cycles cover the registers on both sides of the partition ports, the partition's
  // own input and fail registers and the collar's three-cycle compare, with room to spare.
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [4:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_operation;
  logic       descending;
  logic       two_operations;
  logic       operation_write;
  logic       last_address;
  logic       last_operation;
  logic       settled;
  logic       drained;
  logic       refuse_running;
  logic       deciding;
  logic       starting;
  logic       finishing;

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign operation_write = (element == 3'd0) | (two_operations & second_operation);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_operation = ~two_operations | second_operation;
  assign settled = wait_count == 5'(SETTLE_CYCLES - 1);
  assign drained = wait_count == 5'(DRAIN_CYCLES - 1);
  assign refuse_running = start_request & ((state == MARCH) | (state == DRAIN));
  assign deciding = (state == SETTLE) & settled & start_request;
  assign starting = deciding & idle;
  assign finishing = (state == DRAIN) & drained;
  assign busy = state != IDLE;

  // The answer is combinational, so that the crossing drops start_request on the same edge
  // on which the controller leaves SETTLE.
  assign start_answer = deciding | refuse_running;
  assign start_refused = (deciding & ~idle) | refuse_running;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_operation <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          wait_count <= '0;
          if (start_request) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          wait_count <= wait_count + 5'd1;
          if (starting) begin
            state <= MARCH;
            element <= '0;
            address <= '0;
            second_operation <= 1'b0;
          end else if (settled) begin
            state <= IDLE;
          end
        end

        MARCH: begin
          wait_count <= '0;
          second_operation <= two_operations & ~second_operation;
          if (last_operation & last_address & (element == 3'd5)) begin
            state <= DRAIN;
          end else if (last_operation & last_address) begin
            element <= element + 3'd1;
            address <= (element == 3'd2) | (element == 3'd3) ? 8'd255 : 8'd0;
          end else if (last_operation) begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 5'd1;
          if (finishing) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // loaded marks
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_marks <= 1'b0;
    end else begin
      clear_marks <= starting;
    end
  end

  // lockstep command
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_en <= 1'b0;
      bist_we <= 1'b0;
      bist_re <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= starting | (state == MARCH) | ((state == DRAIN) & ~drained);
      bist_we <= (state == MARCH) & operation_write;
      bist_re <= (state == MARCH) & ~operation_write;
      bist_addr <= address;
      bist_data <= element[0] ^ ~operation_write;
      bist_clear <= starting;
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_running <= 1'b0;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_result <= '0;
    end else if (starting) begin
      bist_running <= 1'b1;
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
      bist_result <= '0;
    end else if (finishing) begin
      bist_running <= 1'b0;
      bist_done <= 1'b1;
      bist_pass <= ~|bist_fail;
      bist_result <= bist_fail;
    end
  end

endmodule
