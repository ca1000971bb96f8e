module wrb_ingress
  import wrb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              rst_early_n,
  input  logic                              scan_en,
  input  logic                              accept_enable,
  output logic                              running,

  input  logic [BUS_LANES-1:0]              ret_valid,
  output logic [BUS_LANES-1:0]              ret_ready,
  input  logic [BUS_LANES*PAYLOAD_BITS-1:0] ret_data,
  input  logic [BUS_LANES*LANE_BITS-1:0]    ret_lane,
  input  logic [BUS_LANES*SLOT_BITS-1:0]    ret_slot,

  input  logic [SLOTS-1:0]                  armed,
  input  logic [BUS_LANES-1:0]              pop,
  output logic [BUS_LANES-1:0]              head_valid,
  output logic [BUS_LANES-1:0]              head_unarmed,
  output logic [BUS_LANES*PAYLOAD_BITS-1:0] head_data,
  output logic [BUS_LANES*LANE_BITS-1:0]    head_lane,
  output logic [BUS_LANES*SLOT_BITS-1:0]    head_slot
);

  localparam int ENTRY_BITS = SLOT_BITS + LANE_BITS + PAYLOAD_BITS;

  // start-up wait after reset
  // partitions take the core reset through a port register of their own, so the
  // first lane or notify is held off for three more cycles
  logic [1:0] wait_count;
  logic       started;

  assign started = &wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (!started) begin
      wait_count <= wait_count + 2'd1;
    end
  end

  // entry control
  logic [BUS_LANES-1:0] tail_valid;
  logic [BUS_LANES-1:0] push;
  logic [BUS_LANES-1:0] head_load;
  logic [BUS_LANES-1:0] tail_load;
  logic [BUS_LANES-1:0] head_valid_next;
  logic [BUS_LANES-1:0] tail_valid_next;
  logic                 running_next;
  logic                 ready_allowed;

  assign push            = ret_valid & ret_ready;
  assign head_load       = (~head_valid | pop) & (tail_valid | push);
  assign tail_load       = push & head_valid & ~pop;
  assign head_valid_next = (head_valid & ~pop) | tail_valid | push;
  assign tail_valid_next = ~pop & (tail_valid | tail_load);

  // running is high in the cycles in which lanes and notifies may be taken
  // it falls in the first cycle of a reset because it reads the reset one stage early
  assign running_next  = rst_early_n & started;
  assign ready_allowed = accept_enable & running_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      tail_valid <= '0;
      ret_ready  <= '0;
      running    <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      ret_ready  <= ~tail_valid_next & {BUS_LANES{ready_allowed}};
      running    <= running_next;
    end
  end

  // entries
  // the head's lane and slot fields stay on the main clock with a load enable,
  // because admission starts from them and a gated clock arrives later
  for (genvar i = 0; i < BUS_LANES; i++) begin : g_lane
    logic [ENTRY_BITS-1:0]          entry_in;
    logic [ENTRY_BITS-1:0]          tail_entry;
    logic [ENTRY_BITS-1:0]          head_next;
    logic [PAYLOAD_BITS-1:0]        head_payload;
    logic [LANE_BITS+SLOT_BITS-1:0] head_control;
    logic                           head_clk;
    logic                           tail_clk;

    logic                           tail_unarmed;
    logic                           tail_unarmed_now;

    assign entry_in  = {ret_slot[i*SLOT_BITS +: SLOT_BITS], ret_lane[i*LANE_BITS +: LANE_BITS], ret_data[i*PAYLOAD_BITS +: PAYLOAD_BITS]};
    assign head_next = tail_valid[i] ? tail_entry : entry_in;

    wrb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (head_clk)
    );

    wrb_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load[i] | ~rst_n),
      .test_enable (scan_en),
      .gclk        (tail_clk)
    );

    // payload and control fields carry no reset, as the valid bits qualify them
    always_ff @(posedge head_clk) begin
      head_payload <= head_next[PAYLOAD_BITS-1:0];
    end

    always_ff @(posedge clk) begin
      if (head_load[i]) begin
        head_control <= head_next[ENTRY_BITS-1:PAYLOAD_BITS];
      end
    end

    always_ff @(posedge tail_clk) begin
      tail_entry <= entry_in;
    end

    // a lane whose slot is unarmed in any cycle it waits in the tail is a stray
    // even if a notify arms the slot before the lane reaches admission
    assign tail_unarmed_now = tail_unarmed | ~armed[tail_entry[ENTRY_BITS-1 -: SLOT_BITS]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tail_unarmed <= 1'b0;
        head_unarmed[i] <= 1'b0;
      end else begin
        if (tail_load[i]) begin
          tail_unarmed <= 1'b0;
        end else if (tail_valid[i]) begin
          tail_unarmed <= tail_unarmed_now;
        end
        if (head_load[i]) begin
          head_unarmed[i] <= tail_valid[i] & tail_unarmed_now;
        end
      end
    end

    assign head_data[i*PAYLOAD_BITS +: PAYLOAD_BITS] = head_payload;
    assign head_lane[i*LANE_BITS +: LANE_BITS]       = head_control[LANE_BITS-1:0];
    assign head_slot[i*SLOT_BITS +: SLOT_BITS]       = head_control[LANE_BITS +: SLOT_BITS];
  end

endmodule
