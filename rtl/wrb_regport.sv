module wrb_regport (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data
);

  // register port reset
  logic port_rst_n;

  wrb_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // request register
  // the fields load only while no request is held, so the core may sample them
  // once the synchronized request is high
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!request) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // acknowledge from the core
  logic ack_synced;

  wrb_sync u_ack_sync (
    .clk   (reg_clk),
    .rst_n (port_rst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_synced;
    end
  end

  // the core holds its read data while its acknowledge level is high
  // a load at an edge where the port reset holds reg_ack low would change reg_rdata without an acknowledge
  always_ff @(posedge reg_clk) begin
    if (port_rst_n && ack_synced && !reg_ack) begin
      reg_rdata <= read_data;
    end
  end

endmodule
