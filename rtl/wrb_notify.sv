module wrb_notify
  import wrb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 running,

  input  logic                 call_valid,
  input  logic [SLOT_BITS-1:0] call_slot,
  input  logic [LANES-1:0]     call_mask,

  input  logic [SLOTS-1:0]     pick,
  output logic [SLOTS-1:0]     armed,

  output logic                 cn_valid,
  output logic [SLOT_BITS-1:0] cn_slot,
  output logic [LANES-1:0]     cn_mask,

  output logic                 notify_error
);

  // notify register, ignoring notifies in a reset and its start-up wait
  logic                 notify_valid;
  logic [SLOT_BITS-1:0] notify_slot;
  logic [LANES-1:0]     notify_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notify_valid <= 1'b0;
    end else begin
      notify_valid <= call_valid & running;
    end
  end

  always_ff @(posedge clk) begin
    notify_slot <= call_slot;
    notify_mask <= call_mask;
  end

  assign cn_valid = notify_valid;
  assign cn_slot  = notify_slot;
  assign cn_mask  = notify_mask;

  // armed bits
  // a notify and a pick of one slot at one edge can only follow a protocol
  // error, and the notify wins so the slot restarts
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!rst_n) begin
        armed[s] <= 1'b0;
      end else begin
        armed[s] <= (notify_valid & (notify_slot == SLOT_BITS'(s))) | (armed[s] & ~pick[s]);
      end
    end
  end

  // notify for a slot that is still armed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notify_error <= 1'b0;
    end else begin
      notify_error <= notify_valid & armed[notify_slot];
    end
  end

endmodule
