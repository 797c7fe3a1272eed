// Reset synchronizer: asynchronous assertion, release after two clock edges
module tbs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  // These two flops must stay non-scan flops with an asynchronous clear, so
  // that the reset reaches the logic without a clock edge.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Test bypass
  // The two terms stay apart, so that test_mode held low cuts the raw reset at
  // an AND gate. Merged into one complex gate, the raw reset would reach every
  // flop and clock-gate enable that the synchronized reset drives.
  (* keep *) logic bypass_term;
  (* keep *) logic sync_term;

  assign bypass_term = test_mode & rst_in_n;
  assign sync_term = ~test_mode & stage[1];
  assign rst_out_n = bypass_term | sync_term;

endmodule
