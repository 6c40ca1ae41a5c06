diff -ruN a/model/rgc_model.sv b/model/rgc_model.sv
--- a/model/rgc_model.sv
+++ b/model/rgc_model.sv
@@ -555,6 +555,155 @@
     endfunction
   endclass
 
+  // OVERRANGE from one edge on
+  typedef struct {
+    realtime at;
+    int unsigned count;
+    int epoch;
+  } overrange_record_t;
+
+  // A read of OVERRANGE, checked once every edge up to its acknowledge has been seen
+  typedef struct {
+    realtime request;
+    realtime ack;
+    logic [31:0] value;
+    int first_epoch;
+  } overrange_read_t;
+
+  // OVERRANGE counted from the residuals seen at the port. The host cannot tell at which edge
+  // the core took a read, so a read must equal the count after some edge between its request
+  // and its acknowledge. A record is kept only where the count or the epoch changes, and each
+  // rst_n starts a new epoch at zero.
+  class rgc_overrange;
+    overrange_record_t records [$];
+    overrange_read_t reads [$];
+    int unsigned total;
+    int epoch;
+    string last_error;
+
+    // what the traffic reached
+    bit [15:0] ends_seen;
+    int unsigned largest;
+    int unsigned full_beats;
+    int unsigned near_ends;
+    int unsigned held_ends;
+    int unsigned checked_reads;
+    int unsigned reset_reads;
+
+    function new();
+      total = 0;
+      epoch = 0;
+      last_error = "";
+      ends_seen = '0;
+      largest = 0;
+      full_beats = 0;
+      near_ends = 0;
+      held_ends = 0;
+      checked_reads = 0;
+      reset_reads = 0;
+    endfunction
+
+    static function bit at_end(logic [13:0] value);
+      return value == 14'h1fff || value == 14'h2000;
+    endfunction
+
+    static function bit beside_end(logic [13:0] value);
+      return value == 14'h1ffe || value == 14'h2001;
+    endfunction
+
+    // Beat on res_data after the edge at time at. Nothing is counted while the core is in reset.
+    function bit put_beat(realtime at, bit counting, logic valid, logic [111:0] data);
+      overrange_record_t record;
+      int ends;
+      ends = 0;
+      if (counting && valid === 1'b1)
+        for (int lane = 0; lane < LANES; lane++)
+          for (int part = 0; part < 2; part++) begin
+            logic [13:0] value;
+            value = data[28 * lane + 14 * part +: 14];
+            if (at_end(value)) begin
+              ends++;
+              ends_seen[4 * lane + 2 * part + int'(value[13])] = 1;
+            end else if (beside_end(value))
+              near_ends++;
+          end
+      else if (counting && valid === 1'b0)
+        for (int component = 0; component < 2 * LANES; component++)
+          if (at_end(data[14 * component +: 14])) begin
+            held_ends++;
+            break;
+          end
+      total += ends;
+      largest = (total > largest) ? total : largest;
+      if (ends == 2 * LANES)
+        full_beats++;
+      if (records.size() == 0 || records[$].count != total || records[$].epoch != epoch) begin
+        record.at = at;
+        record.count = total;
+        record.epoch = epoch;
+        records.push_back(record);
+      end
+      return check_reads(at);
+    endfunction
+
+    function void core_reset();
+      epoch++;
+      total = 0;
+    endfunction
+
+    // A read that repeats across rst_n passes first_epoch as the epoch after that reset
+    function void read(logic [31:0] value, realtime request, realtime ack, int first_epoch);
+      overrange_read_t pending;
+      pending.request = request;
+      pending.ack = ack;
+      pending.value = value;
+      pending.first_epoch = first_epoch;
+      reads.push_back(pending);
+      if (first_epoch > 0)
+        reset_reads++;
+    endfunction
+
+    // Reads whose acknowledge came before the edge at time now
+    function bit check_reads(realtime now);
+      while (reads.size() > 0 && reads[0].ack < now) begin
+        overrange_read_t pending;
+        int first;
+        int last;
+        bit found;
+        int unsigned low;
+        int unsigned high;
+        pending = reads.pop_front();
+        first = 0;
+        last = -1;
+        foreach (records[n]) begin
+          if (records[n].at < pending.request)
+            first = n;
+          if (records[n].at <= pending.ack)
+            last = n;
+        end
+        found = 0;
+        low = '1;
+        high = 0;
+        for (int n = first; n <= last; n++)
+          if (records[n].epoch >= pending.first_epoch) begin
+            found |= records[n].count == pending.value;
+            low = (records[n].count < low) ? records[n].count : low;
+            high = (records[n].count > high) ? records[n].count : high;
+          end
+        if (!found) begin
+          last_error = $sformatf("OVERRANGE requested at %0.1f ns and acknowledged at %0.1f ns read %0d, expected a count from %0d to %0d%s",
+                                 pending.request, pending.ack, pending.value, low, high,
+                                 (pending.first_epoch > 0) ? " after the core reset" : "");
+          return 0;
+        end
+        checked_reads++;
+        repeat (first)
+          void'(records.pop_front());
+      end
+      return 1;
+    endfunction
+  endclass
+
   // Every state that the block may be in, given what it has shown so far
   class rgc_model_set;
     rgc_candidate candidates [$];
@@ -567,11 +716,13 @@
     int unsigned unknown_residuals;
     int unsigned sign_zero_updates;
     int unsigned peak_candidates;
+    rgc_overrange overrange;
 
     function new();
       rgc_candidate first;
       first = new();
       candidates.push_back(first);
+      overrange = new();
       last_error = "";
       checked_residuals = 0;
       unknown_residuals = 0;
@@ -1027,6 +1178,7 @@
         end
       candidates = next;
       forget_history();
+      overrange.core_reset();
       merge();
     endfunction
 
diff -ruN a/rtl/rgc_overrange.sv b/rtl/rgc_overrange.sv
--- a/rtl/rgc_overrange.sv
+++ b/rtl/rgc_overrange.sv
@@ -0,0 +1,59 @@
+// Residual overrange counter
+//
+// Counts the residual components that sit at either end of the 14-bit range,
+// +8191 or -8192, on each valid beat of the res_ port registers. The hits of a
+// beat are registered first and added to the count one edge later, so the
+// compare logic stays beside the port registers and the count beside the
+// register file.
+module rgc_overrange (
+  input  logic         clk,
+  input  logic         rst_n,
+  input  logic         scan_en,
+  input  logic         res_valid,
+  input  logic [111:0] res_data,
+  output logic [31:0]  count
+);
+
+  import rgc_pkg::*;
+
+  localparam int COMPONENTS = 2 * LANES;
+
+  logic [COMPONENTS-1:0] at_limit;
+  logic [3:0]            hits;
+  logic                  count_clk;
+
+  // components at either end of the range
+  always_comb begin
+    for (int k = 0; k < COMPONENTS; k++) begin
+      at_limit[k] = (res_data[RESIDUAL_BITS*k +: RESIDUAL_BITS] == {1'b0, {(RESIDUAL_BITS-1){1'b1}}})
+                 || (res_data[RESIDUAL_BITS*k +: RESIDUAL_BITS] == {1'b1, {(RESIDUAL_BITS-1){1'b0}}});
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hits <= '0;
+    end else if (res_valid) begin
+      hits <= 4'($countones(at_limit));
+    end else begin
+      hits <= '0;
+    end
+  end
+
+  // count, clocked only on beats with hits
+  rgc_clock_gate u_count_gate (
+    .clk(clk),
+    .enable(hits != 4'd0),
+    .test_enable(scan_en),
+    .gated_clk(count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= 32'd0;
+    end else begin
+      count <= count + 32'(hits);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rgc_reg_file.sv b/rtl/rgc_reg_file.sv
--- a/rtl/rgc_reg_file.sv
+++ b/rtl/rgc_reg_file.sv
@@ -26,6 +26,7 @@
   input  logic [4:0]  bist_fail,
   input  logic [31:0] updates,
   input  logic [31:0] drops,
+  input  logic [31:0] overrange,
   output logic        host_req,
   output logic        host_write,
   output logic [9:0]  host_addr,
@@ -35,6 +36,7 @@
 );
 
   import rgc_pkg::*;
+  import rgc_top_pkg::*;
 
   typedef enum logic [1:0] {
     CORE_IDLE,
@@ -234,7 +236,8 @@
       ADDR_TDATA: read_value = host_rdata;
       ADDR_UPDATES: read_value = updates;
       ADDR_DROPS: read_value = drops;
-      ADDR_ID: read_value = ID_VALUE;
+      ADDR_ID: read_value = BLOCK_ID;
+      ADDR_OVERRANGE: read_value = overrange;
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/rgc_top.sv b/rtl/rgc_top.sv
--- a/rtl/rgc_top.sv
+++ b/rtl/rgc_top.sv
@@ -80,6 +80,7 @@
   logic [4:0]               bist_fail;
   logic [31:0]              updates;
   logic [31:0]              drops;
+  logic [31:0]              overrange;
   logic                     host_req;
   logic                     host_write;
   logic [9:0]               host_addr;
@@ -317,6 +318,16 @@
     end
   end
 
+  // residual overrange count
+  rgc_overrange u_overrange (
+    .clk(clk),
+    .rst_n(core_rst_n),
+    .scan_en(scan_en),
+    .res_valid(res_valid),
+    .res_data(res_data),
+    .count(overrange)
+  );
+
   // register port
   rgc_reg_port u_reg_port (
     .reg_clk(reg_clk),
@@ -357,6 +368,7 @@
     .bist_fail(bist_fail),
     .updates(updates),
     .drops(drops),
+    .overrange(overrange),
     .host_req(host_req),
     .host_write(host_write),
     .host_addr(host_addr),
diff -ruN a/rtl/rgc_top_pkg.sv b/rtl/rgc_top_pkg.sv
--- a/rtl/rgc_top_pkg.sv
+++ b/rtl/rgc_top_pkg.sv
@@ -0,0 +1,11 @@
+// Registers that only the top reads
+package rgc_top_pkg;
+
+  import rgc_pkg::TAPS;
+
+  localparam logic [7:0] ADDR_OVERRANGE = 8'h28;
+
+  // revision 2 in bits 15:8
+  localparam logic [31:0] BLOCK_ID = 32'h52470200 | TAPS;
+
+endpackage
diff -ruN a/tb/rgc_tb.sv b/tb/rgc_tb.sv
--- a/tb/rgc_tb.sv
+++ b/tb/rgc_tb.sv
@@ -12,6 +12,15 @@
   localparam int RESET_CYCLES = 8;
   localparam int PORT_RESET_CYCLES = 4;
 
+  // registers added in release 1.6
+  localparam logic [7:0] ADDR_OVERRANGE = 8'h28;
+  localparam logic [31:0] ID_RELEASE = 32'h5247_0200 | TAPS;
+
+  // A read acknowledged this long after rst_n rose must have been taken after the reset. An
+  // acknowledge that the core raised before the reset reaches reg_ack within three clk and three
+  // reg_clk cycles of the pin, about 20 ns after an eight-cycle reset is released.
+  localparam realtime REPEAT_ACK_NS = 40.0;
+
   // Port closure of a BIST started with the master pipeline idle: the eight drain beats, the
   // beat that raises mbist_start, the controllers' 5,639 beats, the lanes' input register on
   // mbist_start, the beat that sees every group done and three beats of return
@@ -28,7 +37,7 @@
   // stimulus sources
   typedef enum int { SOURCE_ZERO, SOURCE_NOISE, SOURCE_BINS, SOURCE_EXTREME, SOURCE_PATTERN, SOURCE_FLAT,
                      SOURCE_CORNERS, SOURCE_SWEEP } source_t;
-  typedef enum int { ECHO_NONE, ECHO_TRUE, ECHO_TRACK, ECHO_RANDOM, ECHO_EXTREME } echo_t;
+  typedef enum int { ECHO_NONE, ECHO_TRUE, ECHO_TRACK, ECHO_RANDOM, ECHO_EXTREME, ECHO_EDGE } echo_t;
 
   // clocks and resets
   logic clk = 0;
@@ -91,6 +100,7 @@
 
   // beat bookkeeping
   int edge_count = 0;
+  realtime edge_time = 0;
   bit rst_at_edge = 0;
   bit in_reset = 1;
   bit powered = 0;
@@ -120,6 +130,7 @@
   int impulse_q = 0;
   int flat_magnitude = 0;
   int sweep_stride = 37;
+  int edge_percent = 50;
 
   // observations
   bit watch_active = 0;
@@ -142,6 +153,8 @@
   longint crest_samples = 0;
   real crest_energy = 0.0;
   int crest_peak = 0;
+  realtime ack_rise_time = 0;
+  realtime core_release_time = 0;
 
   // failure and pass
 
@@ -318,6 +331,19 @@
     end
   endfunction
 
+  // Upstream component that puts the residual 4u - est at an end of its range or past it, just
+  // inside it, or anywhere. Only one end can be reached from most estimates.
+  function automatic int edge_sample(int est);
+    int target;
+    if (chance(edge_percent))
+      target = (est < -2) ? 8194 + (chance(30) ? uniform(0, 4000) : 0) : -8192 - (chance(30) ? uniform(0, 4000) : 0);
+    else if (chance(60))
+      target = chance(50) ? 8190 : -8188;
+    else
+      return uniform(-2048, 2047);
+    return clip12((target + est) >>> 2);
+  endfunction
+
   // Upstream sample 4b + lane
   function automatic void upstream_sample(int beat, int lane, output int sample_i, output int sample_q);
     int est_i;
@@ -355,6 +381,11 @@
         sample_i = chance(50) ? -2048 : 2047;
         sample_q = chance(50) ? -2048 : 2047;
       end
+      ECHO_EDGE: begin
+        model.predict(beat, lane, est_i, est_q, is_known);
+        sample_i = edge_sample(est_i);
+        sample_q = edge_sample(est_q);
+      end
       default: begin
         sample_i = uniform(-echo_noise, echo_noise);
         sample_q = uniform(-echo_noise, echo_noise);
@@ -380,9 +411,22 @@
     forever begin
       @(posedge clk);
       edge_count++;
+      edge_time = $realtime;
       rst_at_edge = rst_n;
     end
 
+  initial
+    forever begin
+      @(posedge reg_ack);
+      ack_rise_time = $realtime;
+    end
+
+  initial
+    forever begin
+      @(posedge rst_n);
+      core_release_time = $realtime;
+    end
+
   // reg_ack known once reg_rst_n has acted
   initial begin
     int cycles;
@@ -435,6 +479,10 @@
       end
     end
 
+    // OVERRANGE from the beat now at the port
+    if (!model.overrange.put_beat(edge_time, powered && !in_reset, res_valid, res_data))
+      fail(model.overrange.last_error);
+
     // reset: asserted and released on the edges that sample rst_n
     if (!rst_at_edge && !powered) begin
       powered = 1;
@@ -722,14 +770,51 @@
       note_model_failure("STATUS.CLEAR_BUSY");
   endtask
 
+  // The model checks the count once it has seen the edges up to the acknowledge
+  task automatic read_overrange(output logic [31:0] value);
+    bit acked;
+    access(0, ADDR_OVERRANGE, '0, value, acked);
+    if (!acked)
+      fail("read of OVERRANGE abandoned");
+    note_overrange(value);
+  endtask
+
+  function automatic void note_overrange(logic [31:0] value);
+    int first_epoch;
+    first_epoch = 0;
+    if (core_release_time > request_time && ack_rise_time > core_release_time + REPEAT_ACK_NS)
+      first_epoch = model.overrange.epoch;
+    model.overrange.read(value, request_time, ack_rise_time, first_epoch);
+  endfunction
+
   task automatic check_counters();
     logic [31:0] updates;
     logic [31:0] drops;
+    logic [31:0] overrange;
     read_reg(ADDR_UPDATES, updates);
     read_reg(ADDR_DROPS, drops);
+    read_overrange(overrange);
     if (!model.check_counters(updates, drops))
       note_model_failure("counters");
-    $display("counters: %0d updates, %0d drops", updates, drops);
+    $display("counters: %0d updates, %0d drops, %0d overrange", updates, drops, overrange);
+  endtask
+
+  // Every lane and component at both ends of the range, all eight at once, next to the ends,
+  // and held at an end while res_valid is low
+  task automatic expect_ends(string what);
+    if (model.overrange.ends_seen != '1)
+      fail($sformatf("%s: residual ends reached %04h, expected every lane and component at both", what,
+                     model.overrange.ends_seen));
+    if (model.overrange.full_beats == 0 || model.overrange.near_ends == 0 || model.overrange.held_ends == 0)
+      fail($sformatf("%s: %0d beats with every residual at an end, %0d residuals beside an end, %0d held ends", what,
+                     model.overrange.full_beats, model.overrange.near_ends, model.overrange.held_ends));
+  endtask
+
+  // OVERRANGE read with nothing in flight, so that exactly one count is possible
+  task automatic settled_overrange(output logic [31:0] value, input string what);
+    read_overrange(value);
+    if (value != model.overrange.total)
+      fail($sformatf("OVERRANGE %0d %s, expected %0d", value, what, model.overrange.total));
   endtask
 
   // Registers set while no beat is in flight, so the model takes them at once
@@ -779,6 +864,7 @@
   // Tests
 
   task automatic test_workload();
+    logic [31:0] count;
     int latency;
     int first_lane;
     logic [31:0] updates_before;
@@ -858,6 +944,7 @@
     $display("FIGURE updates_per_clock %0.3f", real'(updates_after - updates_before) / real'(edge_after - edge_before + 0));
     $display("window: %0d clocks, %0d residual beats, %0d updates", edge_after - edge_before,
              valid_after - valid_before, updates_after - updates_before);
+    read_overrange(count);
 
     residual_power = 0.0;
     power_beats = 0;
@@ -935,7 +1022,9 @@
     bin_choices = {509, 510};
     source = SOURCE_EXTREME;
     echo = ECHO_EXTREME;
-    run_beats(300);
+    run_beats(150);
+    read_overrange(value);
+    run_beats(150);
     quiet();
     for (int tap = 0; tap < TAPS; tap++) begin
       table_check(tap, 0);
@@ -1107,7 +1196,7 @@
       begin
         @(negedge rst_n);
         @(posedge rst_n);
-        expect_reg(ADDR_ID, ID_VALUE, "first access after rst_n");
+        expect_reg(ADDR_ID, ID_RELEASE, "first access after rst_n");
         expect_reg(ADDR_ALIGN, 0, "after rst_n");
       end
     join
@@ -1133,6 +1222,48 @@
       if (value !== 32'h0)
         fail("TDATA write across rst_n reached entry 0");
     end
+
+    // OVERRANGE in mid-traffic, across rst_n in each cycle of the read, and on the first access
+    // after release
+    load_band(20, 23, 32'h0c00_f600);
+    configure(0, 16, 0);
+    bin_choices = {20, 22};
+    source = SOURCE_BINS;
+    echo = ECHO_EDGE;
+    edge_percent = 60;
+    us_percent = 90;
+    for (int cycle = 0; cycle < 12; cycle++) begin
+      bit acked;
+      run_beats(30);
+      read_overrange(value);
+      fork
+        access(0, ADDR_OVERRANGE, '0, value, acked);
+        begin
+          @(posedge reg_req);
+          reg_clocks(cycle);
+          core_reset();
+        end
+      join
+      if (!acked)
+        fail($sformatf("OVERRANGE read not acknowledged after rst_n in cycle %0d", cycle));
+      note_overrange(value);
+      read_overrange(value);
+    end
+    if (model.overrange.reset_reads == 0)
+      fail("no OVERRANGE read was held to the count after rst_n");
+
+    // rst_n clears the count
+    run_beats(60);
+    quiet();
+    us_percent = 100;
+    settled_overrange(value, "before rst_n");
+    if (value == 0)
+      fail("OVERRANGE 0 before rst_n");
+    core_reset();
+    wait_core_ready();
+    settled_overrange(value, "after rst_n");
+    if (value != 0)
+      fail($sformatf("OVERRANGE %0d after rst_n", value));
   endtask
 
   // Register-port resets in each cycle of a transfer: kind 0 is reg_rst_n, 1 is rst_n, 2 is both
@@ -1177,7 +1308,7 @@
 
     // the first access after release
     read_reg(ADDR_MU, mu_after);
-    if (!write && acked && data !== ID_VALUE)
+    if (!write && acked && data !== ID_RELEASE)
       fail($sformatf("ID read returned %08h with a reset in cycle %0d", data, cycle));
     case (kind)
       0:
@@ -1206,6 +1337,34 @@
     model.set_mu(int'(mu_after[4:0]));
   endtask
 
+  // OVERRANGE read with a reset in the given cycle, then read again on the first access after
+  // release
+  task automatic sweep_overrange(int kind, int cycle);
+    logic [31:0] value;
+    bit acked;
+    fork
+      access(0, ADDR_OVERRANGE, '0, value, acked);
+      begin
+        @(posedge reg_req);
+        reg_clocks(cycle);
+        case (kind)
+          0: port_reset();
+          1: core_reset();
+          default:
+            fork
+              port_reset();
+              core_reset();
+            join
+        endcase
+      end
+    join
+    if (acked)
+      note_overrange(value);
+    else if (kind == 1)
+      fail($sformatf("OVERRANGE read not acknowledged after rst_n in cycle %0d", cycle));
+    read_overrange(value);
+  endtask
+
   task automatic test_reg_reset();
     logic [31:0] value;
 
@@ -1228,6 +1387,23 @@
           end
         end
 
+    // OVERRANGE under each reset and both, in every cycle of a read
+    echo = ECHO_EDGE;
+    edge_percent = 60;
+    for (int kind = 0; kind < 3; kind++)
+      for (int cycle = 0; cycle < 12; cycle++)
+        sweep_overrange(kind, cycle);
+
+    // reg_rst_n leaves the count
+    quiet();
+    settled_overrange(value, "before reg_rst_n");
+    if (value == 0)
+      fail("OVERRANGE 0 before reg_rst_n");
+    port_reset();
+    settled_overrange(value, "after reg_rst_n");
+    echo = ECHO_RANDOM;
+    traffic = 1;
+
     // table writes under reg_rst_n while traffic reads the same entries
     for (int cycle = 0; cycle < 10; cycle++) begin
       bit acked;
@@ -1268,12 +1444,13 @@
     end
     @(negedge reg_clk);
     test_mode = 0;
-    expect_reg(ADDR_ID, ID_VALUE);
+    expect_reg(ADDR_ID, ID_RELEASE);
   endtask
 
   task automatic test_bist();
     logic [31:0] status;
     logic [31:0] value;
+    logic [31:0] count;
     int busy_reads;
 
     clear_tables();
@@ -1358,12 +1535,17 @@
     expect_reg(ADDR_STATUS, 0, "after rst_n at the end of BIST");
     clear_tables();
     configure(1, 12, 4);
-    echo = ECHO_TRUE;
+    echo = ECHO_EDGE;
+    edge_percent = 100;
     run_beats(100);
     quiet();
     check_counters();
 
-    // BIST requested during a clear starts after it, and a CMD write during BIST waits
+    // BIST requested during a clear starts after it, and a CMD write during BIST waits. Both
+    // leave OVERRANGE, and nothing is counted while res_data holds ends with the ports closed.
+    settled_overrange(count, "before CMD.CLEAR and BIST");
+    if (count == 0)
+      fail("OVERRANGE 0 before BIST");
     write_reg(ADDR_CMD, 32'h1);
     write_reg(ADDR_CMD, 32'h2);
     read_reg(ADDR_STATUS, status);
@@ -1373,6 +1555,9 @@
     read_reg(ADDR_STATUS, status);
     if (status[7:1] != 7'b0000010)
       fail($sformatf("STATUS %08h after the second BIST", status));
+    settled_overrange(value, "after CMD.CLEAR and BIST");
+    if (value != count)
+      fail($sformatf("OVERRANGE %0d after CMD.CLEAR and BIST, %0d before", value, count));
     configure(0, 16, 0);
     echo = ECHO_RANDOM;
     run_beats(60);
@@ -1501,7 +1686,9 @@
     logic [31:0] written [20];
     int taps [20];
     int entries [20];
-    logic [7:0] unmapped [5] = '{8'h28, 8'h2c, 8'h40, 8'h80, 8'hfc};
+    logic [31:0] count;
+    logic [7:0] unmapped [6] = '{8'h2c, 8'h30, 8'h38, 8'h40, 8'h80, 8'hfc};
+    logic [7:0] beside_overrange [6] = '{8'h29, 8'h2a, 8'h2b, 8'h2c, 8'h68, 8'ha8};
     int mu_values [7] = '{0, 7, 8, 15, 23, 24, 31};
 
     // reset values, ID and addresses that are not listed
@@ -1511,8 +1698,13 @@
     expect_reg(ADDR_STATUS, 0, "reset");
     expect_reg(ADDR_UPDATES, 0, "reset");
     expect_reg(ADDR_DROPS, 0, "reset");
-    expect_reg(ADDR_ID, ID_VALUE);
+    settled_overrange(count, "after reset");
+    if (count != 0)
+      fail("OVERRANGE not 0 after reset");
+    expect_reg(ADDR_ID, ID_RELEASE);
     expect_reg(ADDR_CMD, 0);
+    write_reg(ADDR_OVERRANGE, 32'hffff_ffff);
+    settled_overrange(count, "after a write");
     foreach (unmapped[n]) begin
       write_reg(unmapped[n], 32'hffff_ffff);
       expect_reg(unmapped[n], 0, "unmapped");
@@ -1576,6 +1768,43 @@
     run_beats(150);
     if (saturated_residuals == 0)
       fail("no residual saturated");
+    read_overrange(count);
+
+    // residuals at the ends, beside them and past them, with gaps that hold an end on res_data
+    load_band(20, 21, 32'h1800_e800);
+    configure(0, 16, 0);
+    bin_choices = {20};
+    source = SOURCE_BINS;
+    echo = ECHO_EDGE;
+    ds_percent = 80;
+    us_percent = 60;
+    for (int percent = 30; percent <= 100; percent += 35) begin
+      edge_percent = percent;
+      run_beats(120);
+      read_overrange(count);
+    end
+    quiet();
+    ds_percent = 100;
+    us_percent = 100;
+    expect_ends("tables");
+
+    // addresses beside OVERRANGE read 0 while it is not
+    settled_overrange(count, "after traffic");
+    if (count == 0)
+      fail("OVERRANGE still 0 after saturated residuals");
+    foreach (beside_overrange[n])
+      expect_reg(beside_overrange[n], 0, "unmapped");
+    write_reg(ADDR_OVERRANGE, 32'h0);
+    settled_overrange(count, "after a write of 0");
+
+    // CMD.CLEAR and reg_rst_n leave the count
+    clear_tables();
+    settled_overrange(count, "after CMD.CLEAR");
+    port_reset();
+    settled_overrange(count, "after reg_rst_n");
+    for (bin = 505; bin < BINS; bin++)
+      for (tap = 0; tap < TAPS; tap++)
+        table_write(tap, bin, (bin & 1) ? 32'h7fff_8000 : 32'h8000_7fff);
 
     // gaps on either stream
     ds_percent = 70;
@@ -1605,8 +1834,14 @@
       noise_rms = uniform(100, 700);
       peak_per_mille = uniform(0, 30);
       bin_choices = {uniform(0, 60), uniform(0, 120), uniform(0, 511)};
-      echo = chance(50) ? ECHO_TRACK : ECHO_RANDOM;
+      case (uniform(0, 2))
+        0: echo = ECHO_TRACK;
+        1: echo = ECHO_RANDOM;
+        default: echo = ECHO_EDGE;
+      endcase
+      edge_percent = uniform(20, 100);
       run_beats(uniform(60, 160));
+      read_overrange(value);
       case (uniform(0, 3))
         0: begin
           write_reg(ADDR_TADDR, uniform(0, (TAPS << 9) - 1));
@@ -1640,7 +1875,7 @@
     logic [31:0] value;
     read_reg(ADDR_STATUS, value);
     read_reg(ADDR_ID, value);
-    if (value !== ID_VALUE)
+    if (value !== ID_RELEASE)
       fail("ID");
     source = SOURCE_NOISE;
     echo = ECHO_RANDOM;
@@ -1697,6 +1932,12 @@
 
     $display("checked %0d residual beats against the model, %0d with unknown tables; %0d register accesses; at most %0d candidate states",
              model.checked_residuals, model.unknown_residuals, register_accesses, model.peak_candidates);
+    $display("OVERRANGE: %0d reads checked, %0d held to the count after rst_n; largest count %0d; ends reached %04h, %0d beats all at an end, %0d beside an end, %0d held while invalid",
+             model.overrange.checked_reads, model.overrange.reset_reads, model.overrange.largest,
+             model.overrange.ends_seen, model.overrange.full_beats, model.overrange.near_ends,
+             model.overrange.held_ends);
+    if (model.overrange.reads.size() > 0)
+      fail("OVERRANGE read left unchecked");
     if (model.checked_residuals == 0 && test_name != "xcheck")
       fail("no residual was checked");
     $display("FIGURE cycles %0d", edge_count);
