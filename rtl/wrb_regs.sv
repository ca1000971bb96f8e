module wrb_regs
  import wrb_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           reg_rst_n,
  input  logic                           test_mode,

  input  logic                           request,
  input  logic                           request_write,
  input  logic [7:0]                     request_addr,
  input  logic [31:0]                    request_wdata,
  output logic                           ack_level,
  output logic [31:0]                    read_data,

  output logic                           accept_enable,
  output logic                           release_enable,
  input  logic                           held,
  input  logic                           waiting,
  input  logic                           notify_error,
  input  logic [$clog2(BUS_LANES+1)-1:0] stray_count
);

  // register port reset in this domain
  logic port_rst_n;

  wrb_reset_sync u_port_reset_sync (
    .clk       (clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (port_rst_n)
  );

  // request from the register port clock
  logic request_synced;

  wrb_sync u_request_sync (
    .clk   (clk),
    .rst_n (port_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // one access per request, none while the core is in reset
  // the acknowledge level is cleared by the port reset only, so a core reset
  // lets an access in flight finish with the data it read
  logic access;
  logic write_access;
  logic read_access;

  assign access       = request_synced & ~ack_level & rst_n;
  assign write_access = access & request_write;
  assign read_access  = access & ~request_write;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request_synced & (ack_level | rst_n);
    end
  end

  // registers
  logic [31:0] held_count;
  logic [31:0] waiting_count;
  logic [31:0] error_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_enable  <= 1'b1;
      release_enable <= 1'b1;
    end else if (write_access && request_addr == REG_CTRL) begin
      accept_enable  <= request_wdata[0];
      release_enable <= request_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (write_access && request_addr == REG_HELD) begin
      held_count <= request_wdata;
    end else if (held) begin
      held_count <= held_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_count <= '0;
    end else if (write_access && request_addr == REG_WAITING) begin
      waiting_count <= request_wdata;
    end else if (waiting) begin
      waiting_count <= waiting_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (write_access && request_addr == REG_ERRORS) begin
      error_count <= request_wdata;
    end else begin
      error_count <= error_count + 32'(stray_count) + 32'(notify_error);
    end
  end

  // read data, held until the next read and never reset
  logic [31:0] selected;

  always_comb begin
    case (request_addr)
      REG_CTRL:    selected = {30'd0, release_enable, accept_enable};
      REG_HELD:    selected = held_count;
      REG_WAITING: selected = waiting_count;
      REG_ERRORS:  selected = error_count;
      default:     selected = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read_access) begin
      read_data <= selected;
    end
  end

endmodule
