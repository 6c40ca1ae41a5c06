// Downstream history and each lane's tap sample selection
//
// We keep four beats of downstream history behind the current beat and lay
// the samples out newest first, so that lane k takes x0 at window position
// 3 - k + ALIGN and x1 one position older. The selection is an AND-OR over a
// registered one-hot copy of ALIGN, and its results load the E2 registers
// that drive the lanes. Invalid beats enter as zero, so a selected invalid
// sample is zero, and the whole unit holds its clock while nothing is valid.
// The current beat's valid gates the select rather than the data, to keep
// the path from the squares through the sum and the selection short.
module rgc_align (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      align,
  input  logic            current_valid,
  input  logic [3:0][23:0] current_sample,
  input  logic [3:0][8:0] current_bin,
  input  logic [3:0][6:0] current_frac,
  output logic [3:0]      smp_valid,
  output logic [3:0][23:0] smp_cur,
  output logic [3:0][23:0] smp_prev,
  output logic [3:0][8:0] smp_cur_bin,
  output logic [3:0][8:0] smp_prev_bin,
  output logic [3:0][6:0] smp_cur_frac,
  output logic [3:0][6:0] smp_prev_frac,
  output logic [3:0]      smp_cur_valid,
  output logic [3:0]      smp_prev_valid
);

  import rgc_pkg::*;

  localparam int ENTRY_BITS = 24 + BIN_BITS + FRAC_BITS;
  localparam int WINDOW = 16 + TAPS - 1;

  logic [ALIGN_MAX:0]               align_select;
  logic [3:0][ENTRY_BITS-1:0]       current_entry;
  logic [2:0][3:0][ENTRY_BITS-1:0]  history;
  logic [2:0]                       history_valid;
  logic [ENTRY_BITS-1:0]            history_last;
  logic                             history_last_valid;
  logic [WINDOW-1:0][ENTRY_BITS-1:0] window;
  logic [WINDOW-1:0]                window_valid;
  logic [3:0][ENTRY_BITS-1:0]       tap0_next;
  logic [3:0]                       tap0_valid_next;
  logic [3:0]                       tap1_valid_next;
  logic                             active;
  logic                             gated_clk;

  // ALIGN decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_select <= 13'd1;
    end else begin
      for (int a = 0; a <= ALIGN_MAX; a++) begin
        align_select[a] <= align == 4'(a);
      end
    end
  end

  // current beat, zero when invalid as it enters the history
  for (genvar j = 0; j < 4; j++) begin : g_current
    assign current_entry[j] = current_valid ? {current_sample[j], current_bin[j], current_frac[j]} : '0;
  end

  // window, newest sample first
  for (genvar q = 0; q < WINDOW; q++) begin : g_window
    if (q < 4) begin : g_current_beat
      assign window[q] = {current_sample[3 - q], current_bin[3 - q], current_frac[3 - q]};
      assign window_valid[q] = current_valid;
    end else if (q < 16) begin : g_history_beat
      assign window[q] = history[q / 4 - 1][3 - q % 4];
      assign window_valid[q] = history_valid[q / 4 - 1];
    end else begin : g_last_beat
      assign window[q] = history_last;
      assign window_valid[q] = history_last_valid;
    end
  end

  // tap 0 selection
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      tap0_next[k] = '0;
      tap0_valid_next[k] = 1'b0;
      for (int a = 0; a <= ALIGN_MAX; a++) begin
        tap0_next[k] = tap0_next[k] | (window[3 - k + a] & {ENTRY_BITS{align_select[a] & window_valid[3 - k + a]}});
        tap0_valid_next[k] = tap0_valid_next[k] | (window_valid[3 - k + a] & align_select[a]);
      end
    end
  end

  // Nothing valid in the window or the outputs means every register would
  // load the zeros it already holds, so the clock can stop.
  assign active = current_valid | (|history_valid) | history_last_valid | (|smp_cur_valid) | (|smp_prev_valid);

  rgc_clock_gate u_gate (
    .clk(clk),
    .enable(active),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // history
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      history_valid <= '0;
    end else begin
      history <= {history[1:0], current_entry};
      history_valid <= {history_valid[1:0], current_valid};
    end
  end

  // tap 0 registers toward the lanes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_cur <= '0;
      smp_cur_bin <= '0;
      smp_cur_frac <= '0;
      smp_cur_valid <= '0;
      smp_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        {smp_cur[k], smp_cur_bin[k], smp_cur_frac[k]} <= tap0_next[k];
      end
      smp_cur_valid <= tap0_valid_next;
      smp_valid <= tap0_valid_next | tap1_valid_next;
    end
  end

  if (TAPS == 2) begin : g_tap1
    logic [3:0][ENTRY_BITS-1:0] tap1_next;

    // oldest beat, needed only by lane 0's x1 at ALIGN 12
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        history_last <= '0;
        history_last_valid <= 1'b0;
      end else begin
        history_last <= history[2][3];
        history_last_valid <= history_valid[2];
      end
    end

    // tap 1 selection, one sample older than tap 0
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        tap1_next[k] = '0;
        tap1_valid_next[k] = 1'b0;
        for (int a = 0; a <= ALIGN_MAX; a++) begin
          tap1_next[k] = tap1_next[k] | (window[4 - k + a] & {ENTRY_BITS{align_select[a] & window_valid[4 - k + a]}});
          tap1_valid_next[k] = tap1_valid_next[k] | (window_valid[4 - k + a] & align_select[a]);
        end
      end
    end

    // tap 1 registers toward the lanes
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        smp_prev <= '0;
        smp_prev_bin <= '0;
        smp_prev_frac <= '0;
        smp_prev_valid <= '0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          {smp_prev[k], smp_prev_bin[k], smp_prev_frac[k]} <= tap1_next[k];
        end
        smp_prev_valid <= tap1_valid_next;
      end
    end
  end else begin : g_no_tap1
    assign history_last = '0;
    assign history_last_valid = 1'b0;
    assign tap1_valid_next = '0;
    assign smp_prev = '0;
    assign smp_prev_bin = '0;
    assign smp_prev_frac = '0;
    assign smp_prev_valid = '0;
  end

endmodule
