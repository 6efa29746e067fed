// Unit bench of the crossings: transfers both ways with either reset in mid-transfer

`timescale 1ns / 1ps

module kva_ring_cdc_tb;

  localparam real MAIN_PERIOD = 0.851;
  localparam real RING_PERIOD = 4.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        main_reset;
  logic        ring_reset;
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
  logic [6:0]  axi_attr;
  logic        axi_attr_valid;
  logic        start_request;
  logic        start_answer;
  logic        start_refused;
  logic [3:0]  status;
  logic [36:0] result;
  logic [1:0]  events;

  int errors = 0;

  always #(MAIN_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  kva_reset_sync u_main_reset (
    .clk         (clk),
    .reset_n     (rst_n),
    .test_mode   (1'b0),
    .reset       (main_reset),
    .reset_async ()
  );

  kva_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_n     (ring_rst_n),
    .test_mode   (1'b0),
    .reset       (ring_reset),
    .reset_async ()
  );

  kva_ring_cdc dut (
    .clk                 (clk),
    .main_reset          (main_reset),
    .ring_clk            (ring_clk),
    .rst_n               (rst_n),
    .ring_rst_n          (ring_rst_n),
    .test_mode           (1'b0),
    .ring_main_reset     (ring_main_reset),
    .ring_axi_attr       (ring_axi_attr),
    .ring_axi_attr_write (ring_axi_attr_write),
    .ring_bist_start     (ring_bist_start),
    .ring_bist_answer    (ring_bist_answer),
    .ring_bist_refused   (ring_bist_refused),
    .ring_report_valid   (ring_report_valid),
    .ring_report_status  (ring_report_status),
    .ring_report_fail    (ring_report_fail),
    .ring_report_errors  (ring_report_errors),
    .axi_attr            (axi_attr),
    .axi_attr_valid      (axi_attr_valid),
    .start_request       (start_request),
    .start_answer        (start_answer),
    .start_refused       (start_refused),
    .busy                (status[0]),
    .bist_running        (status[1]),
    .bist_done           (status[2]),
    .bist_pass           (status[3]),
    .bist_result         (result),
    .axi_rresp_error     (events[0]),
    .illegal_command     (events[1])
  );

  // ring side, as the ring node uses it
  logic [6:0]  attr_register;
  logic        attr_write_request = 1'b0;
  logic [6:0]  attr_write_value;
  logic        start_write_request = 1'b0;
  logic        start_register;
  logic [3:0]  ring_status;
  logic [36:0] ring_fail;
  int          requests = 0;
  int          ring_answers = 0;
  int          received [2] = '{0, 0};

  assign ring_axi_attr = attr_register;
  assign ring_axi_attr_write = attr_write_request;
  assign ring_bist_start = start_register;

  always @(posedge ring_clk) begin
    if (ring_reset) begin
      attr_register <= 7'h23;
    end else if (attr_write_request) begin
      attr_register <= attr_write_value;
    end
    if (ring_reset || ring_main_reset || ring_bist_answer) begin
      start_register <= 1'b0;
    end else if (start_write_request) begin
      start_register <= 1'b1;
      if (!start_register) begin
        requests <= requests + 1;
      end
    end
    if (ring_bist_answer && !ring_reset) begin
      ring_answers <= ring_answers + 1;
    end
    if (ring_reset || ring_main_reset) begin
      ring_status <= 4'h0;
      ring_fail <= '0;
    end else if (ring_report_valid) begin
      ring_status <= ring_report_status;
      ring_fail <= ring_report_fail;
    end
    if (ring_report_valid) begin
      for (int k = 0; k < 2; k++) begin
        if (ring_report_errors[k]) begin
          received[k] <= received[k] + 1;
        end
      end
    end
  end

  // main side: a BIST controller that answers after a few cycles, refusing every third request
  int main_answers = 0;
  int main_starts = 0;
  int answer_delay = 0;
  int request_cycles = 0;
  int generated [2] = '{0, 0};
  logic [1:0] event_request = 2'b00;

  assign start_answer = start_request && request_cycles == answer_delay;
  assign start_refused = main_answers % 3 == 2;
  assign events = event_request & {2{~main_reset}};

  always @(posedge clk) begin
    if (main_reset || !start_request) begin
      request_cycles <= 0;
    end else begin
      request_cycles <= request_cycles + 1;
    end
    if (start_request && start_answer && !main_reset) begin
      main_answers <= main_answers + 1;
      answer_delay <= $urandom_range(0, 12);
      if (!start_refused) begin
        main_starts <= main_starts + 1;
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (events[k]) begin
        generated[k] <= generated[k] + 1;
      end
    end
  end

  // no replay, checked on every edge
  always @(negedge clk) begin
    if (main_answers > requests) begin
      $display("ERROR: %0d answers in the main domain for %0d requests", main_answers, requests);
      errors++;
      $fatal(1, "crossing bench: FAIL");
    end
    for (int k = 0; k < 2; k++) begin
      if (received[k] > generated[k]) begin
        $display("ERROR: event %0d received %0d times, raised %0d times", k, received[k], generated[k]);
        errors++;
        $fatal(1, "crossing bench: FAIL");
      end
    end
  end

  // stimulus tasks
  task automatic write_attr(input logic [6:0] value);
    @(posedge ring_clk);
    #0.3;
    attr_write_request = 1'b1;
    attr_write_value = value;
    @(posedge ring_clk);
    #0.3;
    attr_write_request = 1'b0;
  endtask

  task automatic request_bist();
    @(posedge ring_clk);
    #0.3;
    start_write_request = 1'b1;
    @(posedge ring_clk);
    #0.3;
    start_write_request = 1'b0;
  endtask

  // Raises one event of each kind far apart, so that no report carries two of a kind.
  task automatic raise_event(input int kind);
    @(posedge clk);
    #0.1;
    event_request[kind] = 1'b1;
    @(posedge clk);
    #0.1;
    event_request[kind] = 1'b0;
  endtask

  task automatic traffic(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      randcase
        3: write_attr(7'($urandom));
        1: request_bist();
        2: raise_event($urandom_range(0, 1));
        2: begin
          @(posedge clk);
          #0.1;
          status = 4'($urandom);
          result = {5'($urandom), 32'($urandom)};
        end
        2: #($urandom_range(1, 40) * 1.0);
      endcase
      #60;
    end
  endtask

  task automatic settle();
    #400;
  endtask

  task automatic check(input string what, input logic allow_losses);
    if (axi_attr !== attr_register || axi_attr_valid !== 1'b1) begin
      $display("ERROR: %s: main axi_attr %h valid %b, ring %h", what, axi_attr, axi_attr_valid, attr_register);
      errors++;
    end
    if (ring_status !== status || ring_fail !== result) begin
      $display("ERROR: %s: ring status %h fail %h, main %h %h", what, ring_status, ring_fail, status, result);
      errors++;
    end
    if (start_register !== 1'b0 || start_request !== 1'b0) begin
      $display("ERROR: %s: BIST request left pending", what);
      errors++;
    end
    if (!allow_losses && (ring_answers != main_answers || main_answers != requests)) begin
      $display("ERROR: %s: %0d requests, %0d main answers, %0d ring answers", what, requests,
               main_answers, ring_answers);
      errors++;
    end
    for (int k = 0; k < 2; k++) begin
      if (!allow_losses && received[k] != generated[k]) begin
        $display("ERROR: %s: event %0d raised %0d times, received %0d", what, k, generated[k], received[k]);
        errors++;
      end
    end
  endtask

  // Resets the counts so that losses in one reset do not hide those of the next.
  task automatic restart_counts();
    requests = 0;
    main_answers = 0;
    ring_answers = 0;
    generated = '{0, 0};
    received = '{0, 0};
  endtask

  initial begin
    status = 4'h0;
    result = '0;
    #20;
    rst_n = 1'b1;
    #7.3;
    ring_rst_n = 1'b1;

    // both resets released
    settle();
    check("after power-up", 1'b0);

    // traffic without resets
    traffic(60);
    settle();
    check("traffic", 1'b0);
    restart_counts();
    main_starts = 0;

    // a BIST start, then rst_n alone: the main domain must not start again
    answer_delay = 0;
    request_bist();
    #150;
    if (main_answers != 1) begin
      $display("ERROR: request not answered before the main reset");
      errors++;
    end
    rst_n = 1'b0;
    #3.0;
    rst_n = 1'b1;
    #10;
    if (axi_attr_valid !== 1'b0) begin
      $display("ERROR: axi_attr_valid stays high through rst_n");
      errors++;
    end
    settle();
    check("BIST start then rst_n", 1'b1);
    if (main_starts != 1 || main_answers != 1) begin
      $display("ERROR: %0d starts, %0d answers after one request and rst_n", main_starts, main_answers);
      errors++;
    end
    restart_counts();
    main_starts = 0;

    // ring_rst_n alone: the main copy of AXI_ATTR returns to 0x23 and stays valid
    write_attr(7'h55);
    settle();
    ring_rst_n = 1'b0;
    #9.0;
    if (axi_attr !== 7'h23 || axi_attr_valid !== 1'b1) begin
      $display("ERROR: main axi_attr %h valid %b during the ring reset", axi_attr, axi_attr_valid);
      errors++;
    end
    ring_rst_n = 1'b1;
    settle();
    check("ring_rst_n alone", 1'b1);
    restart_counts();

    // long and short pulses of either reset in mid-traffic
    for (int pulse = 0; pulse < 150; pulse++) begin
      fork
        traffic(4);
        begin
          real width;
          #($urandom_range(10, 200) * 1.0 + $urandom_range(0, 999) * 0.001);
          width = (pulse % 4 < 2) ? $urandom_range(1, 9) * 0.1 : $urandom_range(1, 30) * 1.0;
          case (pulse % 3)
            0: begin
              rst_n = 1'b0;
              #(width);
              rst_n = 1'b1;
            end
            1: begin
              ring_rst_n = 1'b0;
              #(width);
              ring_rst_n = 1'b1;
            end
            default: begin
              rst_n = 1'b0;
              #(width * 0.7);
              ring_rst_n = 1'b0;
              #(width);
              rst_n = 1'b1;
              #(width * 0.5);
              ring_rst_n = 1'b1;
            end
          endcase
        end
      join
      settle();
      check($sformatf("reset pulse %0d", pulse), 1'b1);
      if (main_starts > requests) begin
        $display("ERROR: reset pulse %0d: %0d starts for %0d requests", pulse, main_starts, requests);
        errors++;
      end
      restart_counts();
      main_starts = 0;

      // after the reset, every transfer completes again
      traffic(6);
      settle();
      check($sformatf("traffic after reset pulse %0d", pulse), 1'b0);
      restart_counts();
      main_starts = 0;
    end

    if (errors == 0) begin
      $display("crossing bench: PASS");
    end else begin
      $fatal(1, "crossing bench: FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "crossing bench: watchdog");
  end

endmodule
