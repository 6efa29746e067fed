// Reset synchronizer: asynchronous assertion, synchronized release, test-mode bypass

// reset_async rises as soon as reset_n falls and falls on the second clock edge with reset_n
// high; we use it to force valid and ready outputs low and to hold other synchronizer chains.
// reset, one register later, is the domain's synchronous reset, so the domain's logic first
// works on the fourth edge with reset_n high. In test mode both outputs follow reset_n, so scan
// controls every reset.
module kva_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset,
  output logic reset_async
);

  logic [1:0] release_chain;
  logic       chain_reset;
  logic       reset_registered;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_chain <= 2'b00;
    end else begin
      release_chain <= {release_chain[0], 1'b1};
    end
  end

  assign chain_reset = ~release_chain[1];

  // domain reset register
  always_ff @(posedge clk) begin
    reset_registered <= chain_reset;
  end

  // test-mode bypass
  assign reset_async = test_mode ? ~reset_n : chain_reset;
  assign reset = test_mode ? ~reset_n : reset_registered;

endmodule
