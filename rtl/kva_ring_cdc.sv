// Crossings between the ring node (ring_clk) and the main domain (clk)

// Three request and acknowledge handshakes link the domains. The configuration handshake takes
// AXI_ATTR to the main domain after each write and after each reset, the report handshake
// streams status, BIST results and error events to the ring, and the BIST handshake carries
// the start request as a level whose acknowledge brings back the answer. Either reset puts both
// ends of every handshake in reset; the main end leaves reset only after the ring end has, so
// neither end ever sees a handshake level left over from before the reset.
module kva_ring_cdc (
  input  logic        clk,
  input  logic        main_reset,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,

  // ring side
  output logic        ring_main_reset,
  input  logic [6:0]  ring_axi_attr,
  input  logic        ring_axi_attr_write,
  input  logic        ring_bist_start,
  output logic        ring_bist_answer,
  output logic        ring_bist_refused,
  output logic        ring_report_valid,
  output logic [3:0]  ring_report_status,
  output logic [36:0] ring_report_fail,
  output logic [1:0]  ring_report_errors,

  // main side
  output logic [6:0]  axi_attr,
  output logic        axi_attr_valid,
  output logic        start_request,
  input  logic        start_answer,
  input  logic        start_refused,
  input  logic        busy,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [36:0] bist_result,
  input  logic        axi_rresp_error,
  input  logic        illegal_command
);

  localparam logic [6:0] AXI_ATTR_RESET = 7'h23;

  logic        both_resets_n;
  logic        ring_end_reset;
  logic        ring_end_reset_async;
  logic        main_end_reset_n;
  logic        main_end_reset;
  logic        config_dirty;
  logic        config_accept;
  logic        config_valid;
  logic [6:0]  config_data;
  logic [1:0]  pending_errors;
  logic        report_accept;
  logic [42:0] report_data;
  logic        bist_request;
  logic        bist_request_seen;
  logic        bist_acknowledge;
  logic        bist_acknowledge_seen;
  logic        bist_refused_held;

  // end resets
  assign both_resets_n = rst_n & ring_rst_n;

  kva_reset_sync u_ring_end_reset (
    .clk         (ring_clk),
    .reset_n     (both_resets_n),
    .test_mode   (test_mode),
    .reset       (ring_end_reset),
    .reset_async (ring_end_reset_async)
  );

  // The main end's chain is also held by the ring end's chain, so the main end leaves reset
  // two clk edges after the ring end's chain releases, whatever the two resets' pulse widths.
  assign main_end_reset_n = both_resets_n & ~ring_end_reset_async;

  kva_reset_sync u_main_end_reset (
    .clk         (clk),
    .reset_n     (main_end_reset_n),
    .test_mode   (test_mode),
    .reset       (main_end_reset),
    .reset_async ()
  );

  kva_reset_sync u_main_reset_ring (
    .clk         (ring_clk),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .reset       (ring_main_reset),
    .reset_async ()
  );

  // configuration, ring to main
  always_ff @(posedge ring_clk) begin
    if (ring_end_reset) begin
      config_dirty <= 1'b1;
    end else begin
      config_dirty <= ring_axi_attr_write | (config_dirty & ~config_accept);
    end
  end

  kva_cdc_handshake #(
    .WIDTH (7)
  ) u_config (
    .send_clk      (ring_clk),
    .send_reset    (ring_end_reset),
    .send_request  (config_dirty),
    .send_data     (ring_axi_attr),
    .send_accept   (config_accept),
    .receive_clk   (clk),
    .receive_reset (main_end_reset),
    .receive_valid (config_valid),
    .held_data     (config_data)
  );

  always_ff @(posedge clk) begin
    if (main_end_reset) begin
      axi_attr <= AXI_ATTR_RESET;
    end else if (config_valid) begin
      axi_attr <= config_data;
    end
  end

  // A ring reset alone keeps axi_attr_valid, so reads go on with the reset value.
  always_ff @(posedge clk) begin
    if (main_reset) begin
      axi_attr_valid <= 1'b0;
    end else if (config_valid) begin
      axi_attr_valid <= 1'b1;
    end
  end

  // report, main to ring
  // Error events wait here, reset by the main domain alone, so events that happen while the
  // ring is in reset still reach ERRORS after its release. Each event leaves in one report.
  always_ff @(posedge clk) begin
    if (main_reset) begin
      pending_errors <= 2'b00;
    end else if (report_accept) begin
      pending_errors <= {illegal_command, axi_rresp_error};
    end else begin
      pending_errors <= pending_errors | {illegal_command, axi_rresp_error};
    end
  end

  kva_cdc_handshake #(
    .WIDTH (43)
  ) u_report (
    .send_clk      (clk),
    .send_reset    (main_end_reset),
    .send_request  (1'b1),
    .send_data     ({pending_errors, bist_result, bist_pass, bist_done, bist_running, busy}),
    .send_accept   (report_accept),
    .receive_clk   (ring_clk),
    .receive_reset (ring_end_reset),
    .receive_valid (ring_report_valid),
    .held_data     (report_data)
  );

  assign ring_report_status = report_data[3:0];
  assign ring_report_fail = report_data[40:4];
  assign ring_report_errors = report_data[42:41];

  // BIST start, ring to main, answered on the acknowledge
  always_ff @(posedge ring_clk) begin
    if (ring_end_reset) begin
      bist_request <= 1'b0;
    end else if (ring_bist_start & ~bist_request & ~bist_acknowledge_seen) begin
      bist_request <= 1'b1;
    end else if (bist_acknowledge_seen) begin
      bist_request <= 1'b0;
    end
  end

  kva_sync u_bist_request_sync (
    .clk      (clk),
    .data_in  (bist_request),
    .data_out (bist_request_seen)
  );

  assign start_request = bist_request_seen & ~bist_acknowledge & ~main_end_reset;

  always_ff @(posedge clk) begin
    if (main_end_reset) begin
      bist_acknowledge <= 1'b0;
    end else if (start_request & start_answer) begin
      bist_acknowledge <= 1'b1;
    end else if (~bist_request_seen) begin
      bist_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_request & start_answer) begin
      bist_refused_held <= start_refused;
    end
  end

  kva_sync u_bist_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (bist_acknowledge),
    .data_out (bist_acknowledge_seen)
  );

  assign ring_bist_answer = bist_request & bist_acknowledge_seen & ~ring_end_reset;
  assign ring_bist_refused = bist_refused_held;

endmodule
