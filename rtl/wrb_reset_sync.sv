module wrb_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  // assertion and release both wait for a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // bypassed in scan shift so the reset stays controllable
  assign rst_n_out = test_mode ? rst_n_in : held;

endmodule
