// Register file, clk side of the register port
//
// The request level arrives through a synchronizer. On its rise we copy the
// held fields, perform the access (waiting for the table engine, or for BIST
// to end, where needed), load the read data and raise the acknowledge, which
// falls again once the request has fallen. A request that falls while its
// access is still in progress is finished but never acknowledged.
module rgc_reg_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        adapt,
  output logic [4:0]  mu,
  output logic [3:0]  align,
  output logic        clear_start,
  output logic        bist_start,
  input  logic        clear_busy,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [4:0]  bist_fail,
  input  logic [31:0] updates,
  input  logic [31:0] drops,
  input  logic [31:0] overrange,
  output logic        host_req,
  output logic        host_write,
  output logic [9:0]  host_addr,
  output logic [31:0] host_wdata,
  input  logic        host_ack,
  input  logic [31:0] host_rdata
);

  import rgc_pkg::*;
  import rgc_top_pkg::*;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  core_state_t     state;
  logic            request_seen;
  logic            take;
  logic            cancelled;
  logic            access_write;
  logic [7:0]      access_addr;
  logic [31:0]     access_wdata;
  logic            table_access;
  logic            command_write;
  logic            done;
  logic            register_write;
  logic            host_pending;
  logic [TAPS+7:0] table_addr;
  logic [31:0]     read_value;
  logic [4:0]      mu_written;
  logic [3:0]      align_written;
  logic            access_clk;
  logic            register_clk;

  rgc_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_seen)
  );

  assign take = (state == CORE_IDLE) && request_seen;

  // access copy
  // The fields are copied because the reg_clk side may load a new request
  // while a cancelled table access is still waiting here.
  rgc_clock_gate u_access_gate (
    .clk(clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= request_write;
    access_addr <= request_addr;
    access_wdata <= request_wdata;
  end

  // access decode
  assign table_access = access_addr == ADDR_TDATA;
  assign command_write = access_write && (access_addr == ADDR_CMD);

  // Table operations and CMD writes wait while BIST runs.
  always_comb begin
    done = 1'b0;
    if (state == CORE_BUSY) begin
      if (table_access) begin
        done = host_ack;
      end else if (command_write) begin
        done = !bist_busy;
      end else begin
        done = 1'b1;
      end
    end
  end

  assign register_write = done && access_write;

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CORE_IDLE;
      acknowledge <= 1'b0;
      cancelled <= 1'b0;
    end else begin
      if (take) begin
        cancelled <= 1'b0;
      end else if ((state == CORE_BUSY) && !request_seen) begin
        cancelled <= 1'b1;
      end
      case (state)
        CORE_IDLE: begin
          if (take) begin
            state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (done) begin
            if (!cancelled && request_seen) begin
              acknowledge <= 1'b1;
              state <= CORE_ACK;
            end else begin
              state <= CORE_IDLE;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // table operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
    end else begin
      host_pending <= (state == CORE_BUSY) && table_access && !host_ack && (host_pending || !bist_busy);
    end
  end

  // The request falls in the acknowledge cycle, so the table engine never
  // sees it held after its acknowledge.
  assign host_req = host_pending && !host_ack;
  assign host_write = access_write;
  assign host_addr = 10'(table_addr);
  assign host_wdata = access_wdata;

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      clear_start <= register_write && command_write && access_wdata[0];
      bist_start <= register_write && command_write && access_wdata[1];
    end
  end

  // write clamping
  always_comb begin
    if (access_wdata < 32'(MU_MIN)) begin
      mu_written = 5'(MU_MIN);
    end else if (access_wdata > 32'(MU_MAX)) begin
      mu_written = 5'(MU_MAX);
    end else begin
      mu_written = access_wdata[4:0];
    end
    if (access_wdata > 32'(ALIGN_MAX)) begin
      align_written = 4'(ALIGN_MAX);
    end else begin
      align_written = access_wdata[3:0];
    end
  end

  // registers, clocked only while an access is in progress
  rgc_clock_gate u_register_gate (
    .clk(clk),
    .enable(state == CORE_BUSY),
    .test_enable(scan_en),
    .gated_clk(register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt <= 1'b0;
      mu <= 5'(MU_RESET);
      align <= '0;
    end else if (register_write) begin
      if (access_addr == ADDR_CTRL) begin
        adapt <= access_wdata[0];
      end else if (command_write && access_wdata[1]) begin
        adapt <= 1'b0;
      end
      if (access_addr == ADDR_MU) begin
        mu <= mu_written;
      end
      if (access_addr == ADDR_ALIGN) begin
        align <= align_written;
      end
    end
  end

  // TADDR is kept across both resets.
  always_ff @(posedge register_clk) begin
    if (register_write && (access_addr == ADDR_TADDR)) begin
      table_addr <= access_wdata[TAPS+7:0];
    end
  end

  // read data
  always_comb begin
    read_value = '0;
    case (access_addr)
      ADDR_CTRL: read_value[0] = adapt;
      ADDR_STATUS: read_value[7:0] = {bist_fail, bist_done, bist_busy, clear_busy};
      ADDR_MU: read_value[4:0] = mu;
      ADDR_ALIGN: read_value[3:0] = align;
      ADDR_TADDR: read_value[TAPS+7:0] = table_addr;
      ADDR_TDATA: read_value = host_rdata;
      ADDR_UPDATES: read_value = updates;
      ADDR_DROPS: read_value = drops;
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_OVERRANGE: read_value = overrange;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge register_clk) begin
    if (done && !access_write) begin
      response_rdata <= read_value;
    end
  end

endmodule
