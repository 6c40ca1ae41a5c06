// Memory BIST sequencing of the top: drain, run every group, collect the results
//
// A BIST command first waits for any clear to end and for eight beats with
// no slot in the master pipeline or the broadcast, so that no SRAM access
// meets the change of BIST_EN in the master or in a lane. It then holds
// mbist_start high until all five groups report done, records their fail
// flags and returns to functional mode a few beats after mbist_start falls.
module rgc_bist_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       bist_start,
  input  logic       clear_busy,
  input  logic       pipeline_busy,
  input  logic [3:0] lane_done,
  input  logic [3:0] lane_fail,
  input  logic       master_done,
  input  logic       master_fail,
  output logic       bist_busy,
  output logic       bist_done,
  output logic [4:0] bist_fail,
  output logic       mbist_start
);

  localparam logic [2:0] DRAIN_BEATS = 3'd7;
  localparam logic [2:0] RETURN_BEATS = 3'd3;

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    RUN,
    RETURN
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic       quiet;
  logic       all_done;
  logic       gated_clk;

  assign quiet = !clear_busy & !pipeline_busy;
  assign all_done = (&lane_done) & master_done;

  rgc_clock_gate u_gate (
    .clk(clk),
    .enable(bist_start | (state != IDLE)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      count <= 3'd0;
      bist_done <= 1'b0;
      bist_fail <= 5'd0;
      mbist_start <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_start) begin
            state <= DRAIN;
            count <= 3'd0;
            bist_done <= 1'b0;
            bist_fail <= 5'd0;
          end
        end
        DRAIN: begin
          if (!quiet) begin
            count <= 3'd0;
          end else if (count == DRAIN_BEATS) begin
            state <= RUN;
            mbist_start <= 1'b1;
          end else begin
            count <= count + 3'd1;
          end
        end
        RUN: begin
          if (all_done) begin
            state <= RETURN;
            mbist_start <= 1'b0;
            count <= 3'd0;
            bist_done <= 1'b1;
            bist_fail <= {master_fail, lane_fail};
          end
        end
        RETURN: begin
          if (count == RETURN_BEATS) begin
            state <= IDLE;
          end else begin
            count <= count + 3'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign bist_busy = (state != IDLE);

endmodule
