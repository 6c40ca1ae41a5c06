// Register port, reg_clk side of the request and acknowledge crossing
//
// We register reg_req and, for a new request, load the fields into registers
// with no reset and raise the request level toward the core. When the
// synchronized acknowledge rises we load reg_rdata, raise reg_ack and drop
// the request level at once, so that a core reset after this point can never
// repeat the access. A new request is taken only while the synchronized
// acknowledge is low, so the core has ended the previous transfer.
module rgc_reg_port (
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        scan_en,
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
  input  logic        acknowledge,
  input  logic [31:0] response_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  port_state_t state;
  logic        req_held;
  logic        acknowledge_seen;
  logic        load_request;
  logic        load_response;
  logic        field_clk;
  logic        response_clk;

  rgc_sync u_acknowledge_sync (
    .clk(reg_clk),
    .rst_n(rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  assign load_request = (state == PORT_IDLE) && req_held && !acknowledge_seen;
  assign load_response = (state == PORT_WAIT) && acknowledge_seen;

  // handshake
  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      req_held <= 1'b0;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      req_held <= reg_req;
      case (state)
        PORT_IDLE: begin
          if (load_request) begin
            request <= 1'b1;
            state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (load_response) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            state <= PORT_DONE;
          end
        end
        default: begin
          if (!req_held) begin
            reg_ack <= 1'b0;
            state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // request fields
  rgc_clock_gate u_field_gate (
    .clk(reg_clk),
    .enable(load_request),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // read data
  rgc_clock_gate u_response_gate (
    .clk(reg_clk),
    .enable(load_response),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    reg_rdata <= response_rdata;
  end

endmodule
