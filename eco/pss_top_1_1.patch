--- a/design.json
+++ b/design.json
@@ -85,11 +85,11 @@
       "+test=resets",
       "+test=config",
       "+test=pause_race",
+      "+test=links",
       "+test=mbist",
       "+test=mbist_abort",
       "+test=mbist_stop",
-      "+test=mbist_bits +round=0",
-      "+test=mbist_bits +round=2"
+      "+test=mbist_bits"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/pss_ref_pkg.sv
+++ b/model/pss_ref_pkg.sv
@@ -32,6 +32,11 @@
   localparam int MBIST_DONE    = 3;
   localparam int MBIST_ABORTED = 4;
 
+  // Release 1.1 identity and the link refusal register
+  localparam logic [31:0] RELEASE_ID     = 32'h5053_0110;
+  localparam logic [31:0] RELEASE_IDCODE = 32'h2505_3001;
+  localparam logic [11:0] LINKS_ADDRESS  = 12'h00C;
+
   // APB register rules
   class pss_ref_registers;
 
@@ -107,14 +112,14 @@
       return 1;
     endfunction
 
-    // Give the read data and slverr expected of every register but STATUS
+    // Give the read data and slverr expected of every register but STATUS and LINKS
     static function bit read(input stripe_config_t regs, input logic [11:0] address,
                              output logic [31:0] data);
       int lane;
       data = '0;
 
       if (address == REG_ID) begin
-        data = BLOCK_ID;
+        data = RELEASE_ID;
         return 0;
       end
 
@@ -139,13 +144,51 @@
         return 0;
       end
 
-      // STATUS is read-only and answered by the caller
-      if (address == REG_STATUS)
+      // STATUS and LINKS are read-only and answered by the caller
+      if (address == REG_STATUS || address == LINKS_ADDRESS)
         return 0;
       return 1;
     endfunction
 
   endclass
+
+  // Link refusal records. A refusal belongs to the frame of the beat that the link holds, since a frame's
+  // snapshot request opens the window that collects every refusal of its beats. STATUS bits 31:16 name the
+  // frame whose record LINKS bits 7:0 show.
+  class pss_ref_links;
+
+    logic [LANES-1:0] frame_record [int];
+    int cleared_through;
+
+    function new();
+      clear();
+    endfunction
+
+    // Forget every record at a core reset
+    function void clear();
+      frame_record.delete();
+      cleared_through = 0;
+    endfunction
+
+    function void refuse(int frame, int link);
+      if (!frame_record.exists(frame))
+        frame_record[frame] = '0;
+      frame_record[frame][link] = 1'b1;
+    endfunction
+
+    // An APB reset clears the copy in LINKS until the next frame completes
+    function void apb_reset(int frames_completed);
+      cleared_through = frames_completed;
+    endfunction
+
+    // Give the record that LINKS shows while STATUS counts some completed frames
+    function logic [LANES-1:0] record(int frames_completed);
+      if (frames_completed <= cleared_through || !frame_record.exists(frames_completed))
+        return '0;
+      return frame_record[frames_completed];
+    endfunction
+
+  endclass
 
   // Resample one pixel
   function automatic int resample(int a, int b, int c, int d, int dx, int dy);
--- a/rtl/pss_apb_regs.sv
+++ b/rtl/pss_apb_regs.sv
@@ -24,6 +24,8 @@
   output logic                                    snap_ack,
   input  logic [15:0]                             status_frames,
   input  logic                                    status_mbist_busy,
+  input  logic [LANES-1:0]                        status_links,
+  input  logic [LANES-1:0]                        link_refused,
   output logic                                    shadow_enable,
   output logic [FRAME_ROW_BITS-1:0]               shadow_frame_rows,
   output logic [PITCH_BITS-1:0]                   shadow_pitch,
@@ -44,6 +46,8 @@
   logic [LANES-1:0][FRACTION_BITS-1:0]      dx;
   logic [LANES-1:0][FRACTION_BITS-1:0]      dy;
   logic [31:0]                              status;
+  logic [LANES-1:0]                         links_record;
+  logic [LANES-1:0]                         links_live;
 
   logic                                     error_q;
   logic [31:0]                              rdata_q;
@@ -53,6 +57,7 @@
   logic                                     hit_id;
   logic                                     hit_ctrl;
   logic                                     hit_status;
+  logic                                     hit_links;
   logic                                     hit_frame;
   logic                                     hit_stripe;
   logic                                     hit_lane;
@@ -70,11 +75,12 @@
   assign hit_id = apb_addr == REG_ID;
   assign hit_ctrl = apb_addr == REG_CTRL;
   assign hit_status = apb_addr == REG_STATUS;
+  assign hit_links = apb_addr == REG_LINKS;
   assign hit_frame = apb_addr == REG_FRAME;
   assign hit_stripe = apb_addr == REG_STRIPE;
   assign hit_lane = (apb_addr >= REG_LANE0) && (apb_addr <= LANE_LAST) && (apb_addr[1:0] == 2'b00);
   assign lane = apb_addr[4:2];
-  assign mapped = hit_id || hit_ctrl || hit_status || hit_frame || hit_stripe || hit_lane;
+  assign mapped = hit_id || hit_ctrl || hit_status || hit_links || hit_frame || hit_stripe || hit_lane;
 
   // Check the settings that a write would make
   assign new_pitch = apb_wdata[PITCH_BITS-1:0];
@@ -85,7 +91,7 @@
   always_comb begin
     error = !mapped;
     if (apb_write) begin
-      if (hit_id || hit_status) begin
+      if (hit_id || hit_status || hit_links) begin
         error = 1'b1;
       end
       if (hit_frame && frame_bad) begin
@@ -109,6 +115,10 @@
     if (hit_status) begin
       read_value = status;
     end
+    if (hit_links) begin
+      read_value[LANES-1:0] = links_record;
+      read_value[8 +: LANES] = links_live;
+    end
     if (hit_frame) begin
       read_value[FRAME_ROW_BITS-1:0] = frame_rows;
     end
@@ -184,14 +194,26 @@
     .q     (req_sync)
   );
 
+  // Bring the links' refusal levels into pclk
+  for (genvar link = 0; link < LANES; link++) begin : g_live
+    pss_sync u_live_sync (
+      .clk   (pclk),
+      .rst_n (prst_n),
+      .d     (link_refused[link]),
+      .q     (links_live[link])
+    );
+  end
+
   // Answer the core's request with the shadow and STATUS
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       snap_ack <= 1'b0;
       status <= '0;
+      links_record <= '0;
     end else if (req_sync && !snap_ack) begin
       snap_ack <= 1'b1;
       status <= {status_frames, 13'd0, enable, status_mbist_busy, enable && !status_mbist_busy};
+      links_record <= status_links;
     end else if (!req_sync && snap_ack) begin
       snap_ack <= 1'b0;
     end
--- a/rtl/pss_pkg.sv
+++ b/rtl/pss_pkg.sv
@@ -54,10 +54,11 @@
   localparam logic [11:0] REG_ID      = 12'h000;
   localparam logic [11:0] REG_CTRL    = 12'h004;
   localparam logic [11:0] REG_STATUS  = 12'h008;
+  localparam logic [11:0] REG_LINKS   = 12'h00C;
   localparam logic [11:0] REG_FRAME   = 12'h010;
   localparam logic [11:0] REG_STRIPE  = 12'h014;
   localparam logic [11:0] REG_LANE0   = 12'h020;
-  localparam logic [31:0] BLOCK_ID    = 32'h5053_0100;
+  localparam logic [31:0] BLOCK_ID    = 32'h5053_0110;
 
   // TAP
   localparam int IR_BITS = 4;
@@ -67,6 +68,6 @@
   localparam logic [IR_BITS-1:0] IR_MBIST_CMD    = 4'b1000;
   localparam logic [IR_BITS-1:0] IR_MBIST_RESULT = 4'b1001;
   localparam logic [IR_BITS-1:0] IR_BYPASS       = 4'b1111;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1505_3001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2505_3001;
 
 endpackage
--- a/rtl/pss_snapshot.sv
+++ b/rtl/pss_snapshot.sv
@@ -18,11 +18,13 @@
   input  logic [LANES-1:0][FRACTION_BITS-1:0]     shadow_dy,
   output logic [15:0]                             status_frames,
   output logic                                    status_mbist_busy,
+  output logic [LANES-1:0]                        status_links,
 
   // Splitter and MBIST state
   input  logic                                    splitter_idle,
   input  logic                                    frame_done,
   input  logic                                    mbist_busy,
+  input  logic [LANES-1:0]                        link_refused,
   output logic                                    frame_go,
 
   // Snapshot
@@ -44,6 +46,9 @@
   logic        ack_sync;
   logic        take;
   logic [15:0] frames_completed;
+  logic        start;
+  logic [LANES-1:0] links_window;
+  logic        frame_ended;
 
   pss_sync u_ack_sync (
     .clk   (clk),
@@ -53,6 +58,7 @@
   );
 
   assign take = (state == SNAP_REQUEST) && ack_sync;
+  assign start = (state == SNAP_IDLE) && splitter_idle && !ack_sync;
 
   // Run the four-phase request while the splitter is idle
   always_ff @(posedge clk) begin
@@ -64,7 +70,7 @@
       frame_go <= 1'b0;
       case (state)
         SNAP_IDLE: begin
-          if (splitter_idle && !ack_sync) begin
+          if (start) begin
             snap_req <= 1'b1;
             state <= SNAP_REQUEST;
           end
@@ -124,4 +130,26 @@
     end
   end
 
+  // Collect link refusals between two snapshot requests
+  // link_refused shows a refusal one cycle late, so the refusal on the edge
+  // before the request still closes the old window. A window replaces the
+  // record only when a frame completed in it, so that the repeated
+  // snapshots of an idle splitter keep the last frame's record.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      links_window <= '0;
+      frame_ended <= 1'b0;
+      status_links <= '0;
+    end else if (start) begin
+      links_window <= '0;
+      frame_ended <= 1'b0;
+      if (frame_ended) begin
+        status_links <= links_window | link_refused;
+      end
+    end else begin
+      links_window <= links_window | link_refused;
+      frame_ended <= frame_ended || frame_done;
+    end
+  end
+
 endmodule
--- a/rtl/pss_top.sv
+++ b/rtl/pss_top.sv
@@ -82,6 +82,8 @@
   logic                                 snap_ack;
   logic [15:0]                          status_frames;
   logic                                 status_mbist_busy;
+  logic [LANES-1:0]                     status_links;
+  logic [LANES-1:0]                     link_refused;
   logic                                 shadow_enable;
   logic [FRAME_ROW_BITS-1:0]            shadow_frame_rows;
   logic [PITCH_BITS-1:0]                shadow_pitch;
@@ -161,6 +163,8 @@
     .snap_ack          (snap_ack),
     .status_frames     (status_frames),
     .status_mbist_busy (status_mbist_busy),
+    .status_links      (status_links),
+    .link_refused      (link_refused),
     .shadow_enable     (shadow_enable),
     .shadow_frame_rows (shadow_frame_rows),
     .shadow_pitch      (shadow_pitch),
@@ -184,9 +188,11 @@
     .shadow_dy         (shadow_dy),
     .status_frames     (status_frames),
     .status_mbist_busy (status_mbist_busy),
+    .status_links      (status_links),
     .splitter_idle     (splitter_idle),
     .frame_done        (frame_done),
     .mbist_busy        (mbist_busy),
+    .link_refused      (link_refused),
     .frame_go          (frame_go),
     .frame_rows        (frame_rows),
     .pitch             (pitch),
@@ -683,6 +689,22 @@
     .empty     (beam_empty[7])
   );
 
+  // Register each refused beat beside its link register
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      link_refused <= '0;
+    end else begin
+      link_refused[0] <= beam_valid[0] && !beam0_ready;
+      link_refused[1] <= beam_valid[1] && !beam1_ready;
+      link_refused[2] <= beam_valid[2] && !beam2_ready;
+      link_refused[3] <= beam_valid[3] && !beam3_ready;
+      link_refused[4] <= beam_valid[4] && !beam4_ready;
+      link_refused[5] <= beam_valid[5] && !beam5_ready;
+      link_refused[6] <= beam_valid[6] && !beam6_ready;
+      link_refused[7] <= beam_valid[7] && !beam7_ready;
+    end
+  end
+
   // Drop beam valid as soon as the core reset asserts
   assign beam0_valid = beam_valid[0] && core_rst_n;
   assign beam1_valid = beam_valid[1] && core_rst_n;
--- a/tb/pss_tb.sv
+++ b/tb/pss_tb.sv
@@ -9,6 +9,10 @@
   localparam int WATCHDOG_CYCLES = 600_000;
   localparam int FRAME_TIMEOUT = 40_000;
   localparam int MBIST_CYCLES = 8_715;
+  localparam int LIVE_SETUP_EDGE = 3;
+  localparam int HANDSHAKE_PAIRS = 14;
+  localparam int LIVE_READS = 14;
+  localparam int LIVE_STALL = 90;
 
   // Clocks and resets
   logic    clk;
@@ -64,6 +68,7 @@
   string test_name;
   int    seed;
   int    mbist_cycles;
+  int    live_window;
 
   pss_top dut (
     .clk         (clk),
@@ -313,7 +318,7 @@
       u_apb.access(0, register_address, '0, data, error);
       if (error !== expected_error)
         fail($sformatf("read of 0x%03h: apb_slverr %b, expected %b", register_address, error, expected_error));
-      if (register_address != REG_STATUS && data !== expected)
+      if (register_address != REG_STATUS && register_address != LINKS_ADDRESS && data !== expected)
         fail($sformatf("read of 0x%03h: 0x%08h, expected 0x%08h", register_address, data, expected));
       register_data = data;
     end
@@ -350,6 +355,193 @@
       fail($sformatf("STATUS 0x%08h in frame %0d, expected 0x%08h", data, u_score.frame_number, expected));
   endtask
 
+  // Link refusals
+
+  // Give the live bit that a LINKS read must show for a link, or -1 where the link changed too recently. The
+  // bit follows the link within one clk cycle and three pclk edges. After an APB reset LINKS reads 0 until a
+  // read whose setup phase ends on the third edge after apb_ready rose.
+  function automatic int live_expected(int link, longint read_cycle, int read_edge);
+    int refused = u_score.refused_between(link, read_cycle - live_window, read_cycle);
+    if (read_edge - 1 < u_apb.ready_edge + LIVE_SETUP_EDGE)
+      return 0;
+    if (refused == 0)
+      return 0;
+    if (refused == 2)
+      return 1;
+    return -1;
+  endfunction
+
+  // Tell whether a read that ends on an edge after the APB reset shows the live bits
+  function automatic bit live_again(int read_edge);
+    return read_edge - 1 >= u_apb.ready_edge + LIVE_SETUP_EDGE;
+  endfunction
+
+  // Check a LINKS word against the STATUS reads on either side of it. Bits 7:0 hold the record of the
+  // frame that STATUS counts, and may change only where STATUS does.
+  function automatic void check_links_word(logic [31:0] links, int count_before, int count_after,
+                                           longint read_cycle, int read_edge, string when);
+    logic [LANES-1:0] old_record;
+    logic [LANES-1:0] new_record;
+    int live;
+
+    old_record = u_score.refusals.record(count_before);
+    new_record = u_score.refusals.record(count_after);
+    if (links[31:16] !== 16'b0)
+      fail($sformatf("LINKS 0x%08h %s: reserved bits set", links, when));
+    if (count_after == count_before && links[7:0] !== old_record)
+      fail($sformatf("LINKS bits 7:0 0x%02h %s, expected 0x%02h, the record of frame %0d", links[7:0], when,
+                     old_record, count_before));
+    else if (count_after != count_before && links[7:0] !== old_record && links[7:0] !== new_record)
+      fail($sformatf("LINKS bits 7:0 0x%02h %s, expected 0x%02h or 0x%02h as STATUS went from %0d to %0d frames",
+                     links[7:0], when, old_record, new_record, count_before, count_after));
+    for (int link = 0; link < LANES; link++) begin
+      live = live_expected(link, read_cycle, read_edge);
+      if (live >= 0 && links[8 + link] !== 1'(live))
+        fail($sformatf("LINKS bit %0d is %b %s, expected %0d from the refusals of beam%0d", 8 + link,
+                       links[8 + link], when, live, link));
+    end
+  endfunction
+
+  // Read LINKS between two reads of STATUS. A record or live mask given here must also match, and must be
+  // the one that the refusals seen give, unless the model is left out (during a core reset).
+  task automatic check_links(input string when, input int record = -1, input int live = -1,
+                             input bit use_model = 1);
+    logic [31:0] status_before;
+    logic [31:0] links;
+    logic [31:0] status_after;
+    longint read_cycle;
+    int read_edge;
+    int bit_value;
+
+    read_register(REG_STATUS, status_before);
+    read_register(LINKS_ADDRESS, links);
+    read_cycle = u_apb.response_cycle;
+    read_edge = u_apb.response_edge;
+    read_register(REG_STATUS, status_after);
+    $display("[%0d] LINKS 0x%04h with %0d frames completed, %s", read_cycle, links[15:0], status_after[31:16], when);
+    if (use_model)
+      check_links_word(links, int'(status_before[31:16]), int'(status_after[31:16]), read_cycle, read_edge, when);
+    if (record >= 0 && links[7:0] !== 8'(record))
+      fail($sformatf("LINKS bits 7:0 0x%02h %s, expected 0x%02h", links[7:0], when, 8'(record)));
+    if (record >= 0 && use_model && status_before[31:16] == status_after[31:16]
+        && u_score.refusals.record(int'(status_before[31:16])) !== 8'(record))
+      fail($sformatf("testbench: the refusals seen give the record 0x%02h %s, not 0x%02h",
+                     u_score.refusals.record(int'(status_before[31:16])), when, 8'(record)));
+    if (live >= 0) begin
+      if (links[15:8] !== 8'(live))
+        fail($sformatf("LINKS bits 15:8 0x%02h %s, expected 0x%02h", links[15:8], when, 8'(live)));
+      for (int link = 0; link < LANES; link++) begin
+        bit_value = live_expected(link, read_cycle, read_edge);
+        if (bit_value != ((live >> link) & 1))
+          fail($sformatf("testbench: beam%0d changed too close to the LINKS read %s", link, when));
+      end
+    end
+  endtask
+
+  // Read STATUS and LINKS in turn with no idle cycle, check every LINKS word against its neighbours and
+  // count the changes of STATUS
+  task automatic watch_links(input int pairs, input string when, output int changes);
+    logic [11:0] addresses [$];
+    logic [31:0] data [$];
+    longint cycles [$];
+    int edges [$];
+    int count;
+    int last;
+
+    for (int index = 0; index < pairs; index++) begin
+      addresses.push_back(REG_STATUS);
+      addresses.push_back(LINKS_ADDRESS);
+    end
+    addresses.push_back(REG_STATUS);
+    u_apb.read_burst(addresses, data, cycles, edges);
+
+    changes = 0;
+    last = int'(data[0][31:16]);
+    for (int index = 1; index < addresses.size(); index += 2) begin
+      check_links_word(data[index], int'(data[index - 1][31:16]), int'(data[index + 1][31:16]), cycles[index],
+                       edges[index], when);
+      count = int'(data[index + 1][31:16]);
+      if (count != last) begin
+        changes++;
+        $display("[%0d] STATUS went from %0d to %0d frames, LINKS 0x%04h before it and 0x%04h after", cycles[index + 1],
+                 last, count, data[index][15:0], (index + 2 < addresses.size()) ? data[index + 2][15:0] : 16'hxxxx);
+        if (count != last + 1)
+          fail($sformatf("STATUS went from %0d to %0d frames completed %s", last, count, when));
+      end
+      last = count;
+    end
+  endtask
+
+  // Read LINKS back to back while one link refuses for a while, so that reads fall close to both of its
+  // changes
+  task automatic watch_live(input int link, input int delay);
+    logic [11:0] addresses [$];
+    logic [31:0] data [$];
+    longint cycles [$];
+    int edges [$];
+    int completed;
+    int live;
+    int high_reads;
+    int low_reads;
+
+    for (int index = 0; index < LIVE_READS; index++)
+      addresses.push_back(LINKS_ADDRESS);
+    completed = u_score.frames_done;
+    fork
+      u_apb.read_burst(addresses, data, cycles, edges);
+      begin
+        wait_cycles(delay);
+        u_beam.set(link, u_beam.READY_LOW);
+        wait_cycles(LIVE_STALL);
+        u_beam.set(link, u_beam.READY_HIGH);
+      end
+    join
+
+    high_reads = 0;
+    low_reads = 0;
+    foreach (data[index]) begin
+      if (data[index][7:0] !== u_score.refusals.record(completed))
+        fail($sformatf("LINKS bits 7:0 0x%02h in mid-frame, expected 0x%02h", data[index][7:0],
+                       u_score.refusals.record(completed)));
+      for (int other = 0; other < LANES; other++) begin
+        live = live_expected(other, cycles[index], edges[index]);
+        if (live >= 0 && data[index][8 + other] !== 1'(live))
+          fail($sformatf("LINKS bit %0d is %b %0d cycles after beam%0d began to refuse, expected %0d", 8 + other,
+                         data[index][8 + other], cycles[index] - (cycles[0] + delay), other, live));
+      end
+      if (data[index][8 + link] === 1'b1)
+        high_reads++;
+      else
+        low_reads++;
+    end
+    $display("[%0d] LINKS bit %0d read high %0d times and low %0d times around a stall of beam%0d", cycle,
+             8 + link, high_reads, low_reads, link);
+    if (u_score.frames_done != completed || high_reads == 0)
+      fail($sformatf("testbench: the reads around the stall of beam%0d missed it", link));
+  endtask
+
+  // Hold the readies of some links low from a cycle where they all hold beats, and read LINKS in the stall
+  task automatic stall_links(input logic [LANES-1:0] links, input int extra = 0);
+    longint start;
+    longint limit = cycle + FRAME_TIMEOUT;
+    while ((beam_valid & links) != links && cycle < limit)
+      tick();
+    start = cycle;
+    $display("[%0d] beam links %b refuse", cycle, links);
+    for (int link = 0; link < LANES; link++)
+      if (links[link])
+        u_beam.set(link, u_beam.READY_LOW);
+    wait_cycles(live_window + 4);
+    check_links($sformatf("during a stall of links %b", links), -1, int'(links));
+    wait_cycles(extra);
+    for (int link = 0; link < LANES; link++)
+      if (links[link]) begin
+        u_beam.set(link, u_beam.READY_HIGH);
+        if (u_score.refused_cycle[link] <= start)
+          fail($sformatf("testbench: beam%0d refused no beat", link));
+      end
+  endtask
+
   // Write every stripe setting
   task automatic configure(input stripe_config_t settings);
     write_register(REG_FRAME, 32'(settings.frame_rows));
@@ -428,8 +620,8 @@
   task automatic check_idcode(input int pause_after = 0);
     logic [63:0] bits;
     u_tap.shift_dr('0, 32, bits, pause_after);
-    if (bits[31:0] !== IDCODE_VALUE)
-      fail($sformatf("IDCODE 0x%08h, expected 0x%08h", bits[31:0], IDCODE_VALUE));
+    if (bits[31:0] !== RELEASE_IDCODE)
+      fail($sformatf("IDCODE 0x%08h, expected 0x%08h", bits[31:0], RELEASE_IDCODE));
   endtask
 
   // Check that an instruction selects the one-bit bypass register
@@ -566,6 +758,7 @@
     $display("FIGURE latency_cycles %0d", u_score.max_latency);
     if (u_score.row_intervals == 0)
       fail("no row interval was measured");
+    check_links("after frames without a refusal", 0, 0);
   endtask
 
   // Pitch, overlap and offsets across frames
@@ -633,6 +826,7 @@
     wait_cycles(3_000);
     u_beam.all_high();
     expect_recovery();
+    check_links("after random readies");
 
     // Stall a lane's own link during its replay
     lane = $urandom_range(0, LANES - 1);
@@ -655,7 +849,9 @@
     wait_cycles(4_000);
     u_beam.all_high();
     expect_recovery();
+    check_links("after random readies on every link");
     stop_stream();
+    check_links("after the stream stopped");
   endtask
 
   // Hold one ready low for some cycles, starting with a beat waiting on it
@@ -675,8 +871,11 @@
   task automatic test_resets();
     stripe_config_t settings;
     stripe_config_t changed;
+    stripe_config_t short;
     mbist_response_t response;
+    logic [31:0] data;
     int offsets [LANES];
+    int number;
 
     for (int index = 0; index < LANES; index++)
       offsets[index] = $urandom_range(0, 24);
@@ -684,13 +883,27 @@
     u_tap.reset_by_tms();
     start_stream(settings);
 
-    // Core reset with a beat refused on one link
+    // Record a refusal in the first frame
+    wait_frame_beats(300);
+    stall_links(8'h40);
+    wait_frame_start(2);
+    check_links("before a core reset", 8'h40);
+
+    // Core reset with a beat refused on one link, long enough to read LINKS in it
     wait_frame_beats(700);
     u_beam.set(2, u_beam.READY_LOW);
-    wait_cycles(5);
-    core_reset(20);
+    wait_cycles(live_window + 4);
+    check_links("with beam2 stalled", 8'h40, 8'h04);
+    fork
+      core_reset(160);
+      begin
+        wait_cycles(live_window + 4);
+        check_links("during a core reset", 8'h40, 8'h00, 0);
+      end
+    join
     u_beam.all_high();
     wait_frame_start(1, 4_000);
+    check_links("after a core reset", 8'h00, 8'h00);
     expect_mbist(0, 0, MBIST_IDLE, '0, response);
     wait_frame_beats(64);
     check_status_in_frame();
@@ -713,40 +926,104 @@
     write_register(REG_LANE0 + 12, pss_ref_registers::lane_word(changed, 3));
     core_reset(8);
     wait_frame_start(1, 4_000);
+    wait_frame_beats(100);
+    stall_links(8'h10);
     wait_frame_start(2);
     check_status_in_frame();
+    check_links("after the first frame since a core reset", 8'h10);
 
-    // APB reset alone in mid-frame
+    // APB reset alone in mid-frame, after one refusal and during a stall of two other links
     wait_frame_beats(300);
+    stall_links(8'h80);
+    wait_cycles(20);
+    while ((beam_valid & 8'h12) != 8'h12)
+      tick();
+    u_beam.set(1, u_beam.READY_LOW);
+    u_beam.set(4, u_beam.READY_LOW);
+    wait_cycles(live_window + 4);
+    check_links("before an APB reset", 8'h10, 8'h12);
     @(posedge pclk);
     #(pclk_period * 0.2);
     presetn = 0;
     u_score.holding = pss_ref_registers::reset_values();
+    u_score.refusals.apb_reset(u_score.frames_done);
     $display("[%0d] APB reset", cycle);
     u_apb.refused_access(REG_LANE0, 32'h0F0F_0ABC, 6);
     wait_cycles(800);
     @(posedge pclk);
     #(pclk_period * 0.1);
     presetn = 1;
+
+    // Read LINKS twice, first while it must read 0, then once the live bits are valid again
+    for (int index = 0; index < 2; index++) begin
+      read_register(LINKS_ADDRESS, data);
+      $display("[%0d] LINKS 0x%04h in a read ending on pclk edge %0d after the APB reset, apb_ready rose on edge %0d",
+               u_apb.response_cycle, data[15:0], u_apb.response_edge, u_apb.ready_edge);
+      check_links_word(data, 0, 0, u_apb.response_cycle, u_apb.response_edge,
+                       $sformatf("in a read ending on pclk edge %0d after an APB reset", u_apb.response_edge));
+      if (data !== (live_again(u_apb.response_edge) ? 32'h0000_1200 : 32'h0))
+        fail($sformatf("LINKS 0x%08h in a read ending on pclk edge %0d after an APB reset, expected 0x%08h", data,
+                       u_apb.response_edge, live_again(u_apb.response_edge) ? 32'h0000_1200 : 32'h0));
+      if (live_again(u_apb.response_edge) != (index == 1))
+        fail($sformatf("testbench: LINKS read %0d after the APB reset ended on pclk edge %0d", index,
+                       u_apb.response_edge));
+    end
     write_register(REG_LANE0 + 20, 32'h0305_0123);
     check_registers();
+    read_register(REG_STATUS, data);
+    if (data !== 32'h0)
+      fail($sformatf("STATUS 0x%08h after an APB reset in a stalled frame, expected its reset value 0", data));
+    check_links("after an APB reset", 8'h00, 8'h12);
+    u_beam.all_high();
     wait_drained();
     wait_cycles(2_000);
     if (u_score.frame_active)
       fail("a frame started after the APB reset");
+    check_links("after the frame that an APB reset met", 8'h92, 8'h00);
 
-    // TAP reset alone in mid-traffic
+    // TAP reset alone in mid-traffic, with one link stalled across it
     start_stream(settings);
     wait_frame_beats(200);
+    stall_links(8'h01);
     u_tap.shift_ir(IR_IDCODE);
     u_tap.step(1);
     u_tap.step(0);
     u_tap.step(0);
     repeat (7)
       u_tap.step(0);
+    while (beam_valid[3] !== 1'b1)
+      tick();
+    u_beam.set(3, u_beam.READY_LOW);
     tap_reset();
     check_idcode();
+    check_links("after a TAP reset", 8'h92, 8'h08);
+    u_beam.all_high();
     stop_stream();
+    check_links("after the frame that a TAP reset met", 8'h09, 8'h00);
+
+    // APB resets at the start of a frame, while its handshake ends: the frame runs to its end on its snapshot
+    short = make_config(4, 3, 2, offsets);
+    for (int delay = 2; delay < 30; delay += 9) begin
+      start_stream(short);
+      number = u_score.frame_number;
+      wait_frame_start(number + 1);
+      wait_cycles(delay);
+      presetn = 0;
+      u_score.holding = pss_ref_registers::reset_values();
+      u_score.refusals.apb_reset(u_score.frames_done);
+      $display("[%0d] APB reset %0d cycles after frame %0d started", cycle, cycle - u_score.frame_start_cycle[$],
+               number + 1);
+      wait_cycles(100);
+      @(posedge pclk);
+      #(pclk_period * 0.1);
+      presetn = 1;
+      check_registers();
+      wait_drained();
+      wait_cycles(300);
+      if (u_score.frame_number != number + 1 || u_score.frames_done != number + 1)
+        fail($sformatf("frame %0d did not run alone to its end after an APB reset at its start", number + 1));
+      check_links("after the frame that began with an APB reset", 8'h00, 8'h00);
+    end
   endtask
 
   // Register access rules and when settings take effect
@@ -761,17 +1038,18 @@
     int offsets [LANES];
 
     // Read every register at its reset value
-    unused = '{12'h00C, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h0FC, 12'h100, 12'h800, 12'hFFC,
-               12'h001, 12'h006, 12'h011, 12'h022};
+    unused = '{12'h018, 12'h01C, 12'h040, 12'h044, 12'h0FC, 12'h100, 12'h800, 12'hFFC,
+               12'h001, 12'h006, 12'h00D, 12'h00F, 12'h011, 12'h022};
     refused = '{{REG_STRIPE, 32'h0006_0004}, {REG_STRIPE, 32'h0000_0000}, {REG_STRIPE, 32'h0009_0014},
                 {REG_STRIPE, 32'h000F_0FFF}, {REG_FRAME, 32'h0000_0000}, {REG_ID, 32'h1234_5678},
-                {REG_STATUS, 32'hFFFF_FFFF}};
+                {REG_STATUS, 32'hFFFF_FFFF}, {LINKS_ADDRESS, 32'hFFFF_FFFF}, {LINKS_ADDRESS, 32'h0000_0000}};
     limits = '{{REG_STRIPE, 32'h0008_0008}, {REG_STRIPE, 32'h0001_0001}, {REG_STRIPE, 32'h0000_0FFF},
                {REG_FRAME, 32'h0000_FFFF}, {REG_FRAME, 32'h0000_0001}, {REG_LANE0 + 12'd28, 32'h0F0F_0FFF},
                {REG_CTRL, 32'hFFFF_FFFE}, {REG_FRAME, 32'hFFFF_0005}, {REG_STRIPE, 32'hFFF0_F00A},
                {REG_LANE0 + 12'd4, 32'hFFFF_FFFF}};
     check_registers();
     check_status_idle(0);
+    check_links("at reset", 0, 0);
     foreach (unused[index])
       read_register(unused[index], data);
 
@@ -1165,7 +1443,6 @@
   // Lowest failing bit and stopped runs
 
   localparam int BIT_ROUNDS = 4;
-  localparam int BIT_ROUNDS_A_RUN = 2;
   localparam int FIRST_FAIL_CYCLES = 600;
   localparam int STOP_STEPS = 6;
   localparam int STOP_FIRST = 271;
@@ -1215,7 +1492,7 @@
                      response.record, expected, response.state));
   endtask
 
-  // Runs that move the lowest failing bit of every macro, two rounds a run from the round that +round= gives
+  // Runs that move the lowest failing bit of every macro, from the round that +round= gives to the last
   task automatic test_mbist_bits();
     logic [RECORD_BITS-1:0] expected [LANES][LANE_MACROS];
     mbist_response_t response;
@@ -1224,10 +1501,10 @@
 
     if (!$value$plusargs("round=%d", first))
       first = 0;
-    if (first < 0 || first + BIT_ROUNDS_A_RUN > BIT_ROUNDS)
+    if (first < 0 || first >= BIT_ROUNDS)
       fail($sformatf("testbench: +round=%0d leaves rounds 0 to %0d", first, BIT_ROUNDS - 1));
     u_tap.reset_by_tms();
-    for (int round = first; round < first + BIT_ROUNDS_A_RUN; round++) begin
+    for (int round = first; round < BIT_ROUNDS; round++) begin
       pss_fault_pkg::clear_faults();
       fault_lowest_bits(round, expected);
       $display("[%0d] MBIST round %0d of lowest failing bits", cycle, round);
@@ -1383,6 +1660,184 @@
                      MBIST_CYCLES));
   endtask
 
+  // Refuse the last beat that a link carries in a frame whose last pixel beat has been accepted
+  task automatic refuse_last_beat(input int link, input int frame);
+    longint start;
+    longint limit = cycle + FRAME_TIMEOUT;
+    while ((u_score.frame_active || u_score.expected[link].size() > 1) && cycle < limit)
+      tick();
+    start = cycle;
+    u_beam.set(link, u_beam.READY_LOW);
+    wait_cycles(3);
+    u_beam.set(link, u_beam.READY_HIGH);
+    if (u_score.refused_cycle[link] <= start || u_score.refused_beat[link].frame != frame
+        || u_score.refused_left[link] != 1)
+      fail($sformatf("testbench: beam%0d did not refuse the last beat of frame %0d", link, frame));
+    else
+      $display("[%0d] beam%0d refused the last beat of frame %0d, %s", u_score.refused_cycle[link], link, frame,
+               u_score.describe(u_score.refused_beat[link]));
+  endtask
+
+  // Refuse exactly the first beat of a frame on one link, on the edge where it reaches the link
+  task automatic refuse_first_beat(input int link, input int frame);
+    longint arrival;
+    longint limit = cycle + FRAME_TIMEOUT;
+    while (u_score.frame_number < frame && cycle < limit)
+      tick();
+    arrival = u_score.frame_start_cycle[$] + u_score.LATENCY;
+    while (cycle < arrival - 1)
+      tick();
+    u_beam.set(link, u_beam.READY_LOW);
+    tick();
+    u_beam.set(link, u_beam.READY_HIGH);
+    if (u_score.refused_cycle[link] != arrival || u_score.refused_beat[link].frame != frame
+        || u_score.refused_beat[link].row != 0 || u_score.refused_beat[link].beat != 0)
+      fail($sformatf("testbench: beam%0d did not refuse the first beat of frame %0d in cycle %0d", link, frame,
+                     arrival));
+    else
+      $display("[%0d] beam%0d refused the first beat of frame %0d", arrival, link, frame);
+  endtask
+
+  // Hold a link low from the end of a frame until it has refused the first beats of the next for a while
+  task automatic refuse_across_handshake(input int link, input int frame);
+    longint start;
+    longint limit = cycle + FRAME_TIMEOUT;
+    while ((u_score.frame_active || u_score.expected[link].size() > 0) && cycle < limit)
+      tick();
+    start = cycle;
+    $display("[%0d] beam%0d held low from the end of frame %0d", cycle, link, frame - 1);
+    u_beam.set(link, u_beam.READY_LOW);
+    while ((u_score.refused_cycle[link] <= start || u_score.refused_beat[link].frame != frame) && cycle < limit)
+      tick();
+    $display("[%0d] beam%0d refused the first beat of frame %0d", cycle, link, frame);
+    wait_cycles(live_window);
+    u_beam.set(link, u_beam.READY_HIGH);
+  endtask
+
+  // LINKS records and live bits
+  task automatic test_links();
+    stripe_config_t settings;
+    int offsets [LANES];
+    int first;
+    int second;
+    int third;
+    int fourth;
+    int number;
+    int changes;
+    logic [LANES-1:0] pair;
+    logic [LANES-1:0] record;
+
+    for (int index = 0; index < LANES; index++)
+      offsets[index] = $urandom_range(0, 10);
+    settings = make_config(8, 5, 2, offsets);
+
+    // Identity, and LINKS at reset and after writes
+    u_tap.reset_by_tms();
+    check_idcode();
+    check_registers();
+    check_links("after reset", 0, 0);
+    write_register(LINKS_ADDRESS, 32'hFFFF_FFFF);
+    check_links("after a write", 0, 0);
+
+    // Refuse on each link alone and on all eight
+    start_stream(settings);
+    for (int step = 0; step <= LANES; step++) begin
+      number = u_score.frame_number;
+      wait_frame_beats(150);
+      record = (step < LANES) ? 8'(1 << step) : 8'hFF;
+      stall_links(record);
+      wait_frame_start(number + 1);
+      check_links($sformatf("after frame %0d", number), int'(record), 0);
+    end
+
+    // Time the live bit of each link, with the stall moved across the pclk period
+    for (int link = 0; link < LANES; link++) begin
+      number = u_score.frame_number;
+      wait_frame_beats(150);
+      watch_live(link, 20 + 3 * link);
+      wait_frame_start(number + 1);
+      check_links($sformatf("after frame %0d", number), 1 << link, 0);
+    end
+
+    // A frame without a refusal
+    number = u_score.frame_number;
+    wait_frame_start(number + 1);
+    check_links($sformatf("after frame %0d", number), 0, 0);
+
+    // Refuse the last beat of a frame and the first of the next across their handshake. Take the link with
+    // the most beats left, so that its last beat is a replayed one where the frame ends in an overlap row.
+    number = u_score.frame_number;
+    wait_frame_end();
+    first = 0;
+    for (int link = 1; link < LANES; link++)
+      if (u_score.expected[link].size() > u_score.expected[first].size())
+        first = link;
+    second = (first + $urandom_range(1, LANES - 1)) % LANES;
+    fork
+      watch_links(HANDSHAKE_PAIRS, "across the handshake after a refused last beat", changes);
+      begin
+        refuse_last_beat(first, number);
+        refuse_first_beat(second, number + 1);
+      end
+    join
+    if (changes != 1)
+      fail($sformatf("testbench: STATUS changed %0d times while reading across one handshake", changes));
+    check_links($sformatf("after frame %0d with its last beat refused", number), 1 << first);
+    wait_frame_start(number + 2);
+    check_links($sformatf("after frame %0d with its first beat refused", number + 1), 1 << second);
+
+    // Hold a link low through the next handshake
+    third = (second + $urandom_range(1, LANES - 1)) % LANES;
+    number = u_score.frame_number;
+    wait_frame_end();
+    fork
+      watch_links(HANDSHAKE_PAIRS, "across a handshake with a link held low", changes);
+      refuse_across_handshake(third, number + 1);
+    join
+    if (changes != 1)
+      fail($sformatf("testbench: STATUS changed %0d times while reading across one handshake", changes));
+    wait_frame_start(number + 2);
+    check_links($sformatf("after frame %0d, refused from its first beat", number + 1), 1 << third);
+
+    // Stall a link over the end of a frame, which then does not complete
+    fourth = $urandom_range(0, LANES - 1);
+    number = u_score.frame_number;
+    wait_frame_beats(settings.frame_rows * ROW_BEATS - 4);
+    while (beam_valid[fourth] !== 1'b1)
+      tick();
+    u_beam.set(fourth, u_beam.READY_LOW);
+    $display("[%0d] beam%0d stalls over the end of frame %0d", cycle, fourth, number);
+    wait_cycles(live_window + 4);
+    for (int index = 0; index < 3; index++) begin
+      check_links("while a stall keeps a frame from completing", 1 << third, 1 << fourth);
+      wait_cycles(300);
+    end
+    if (u_score.frame_number != number || u_score.links_empty())
+      fail("testbench: the stalled frame drained");
+    u_beam.set(fourth, u_beam.READY_HIGH);
+    wait_frame_start(number + 1);
+    check_links($sformatf("after frame %0d, stalled over its end", number), 1 << fourth);
+
+    // Writes to LINKS change nothing
+    write_register(LINKS_ADDRESS, 32'h0000_0000);
+    write_register(LINKS_ADDRESS, 32'h0000_FF00);
+    check_links("after writes", 1 << fourth, 0);
+    check_registers();
+
+    // Stop after a frame with two refusing links, and keep its record through idle snapshots
+    pair = 8'(1 << $urandom_range(0, 3)) | 8'(1 << $urandom_range(4, 7));
+    number = u_score.frame_number;
+    wait_frame_beats(150);
+    stall_links(pair);
+    stop_stream();
+    for (int index = 0; index < 4; index++) begin
+      check_links("while idle after the last frame", int'(pair), 0);
+      wait_cycles(500);
+    end
+    if (u_score.frames_done != number)
+      fail($sformatf("testbench: %0d frames completed, expected %0d", u_score.frames_done, number));
+  endtask
+
   // Pause decisions that race the rasterizer, and a stall at a frame end
   task automatic test_pause_race();
     stripe_config_t settings;
@@ -1577,6 +2032,7 @@
     if (!$value$plusargs("tck_ns=%f", tck_period))
       tck_period = (test_name.substr(0, 4) == "mbist") ? 5.0 : 40.0;
     void'($urandom(seed));
+    live_window = int'($ceil((3.0 * pclk_period + 2.0 * clk_period) / clk_period));
     $display("test %s, seed %0d, clk %.5f ns, pclk %.1f ns, tck %.1f ns", test_name, seed, clk_period,
              pclk_period, tck_period);
 
@@ -1618,6 +2074,7 @@
       "mbist_bits":   test_mbist_bits();
       "mbist_stop":   test_mbist_stop();
       "pause_race":   test_pause_race();
+      "links":        test_links();
       "peak_mbist":   test_peak_mbist();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/pss_tb_apb.sv
+++ b/tb/pss_tb_apb.sv
@@ -20,6 +20,8 @@
   localparam int ACCESS_TIMEOUT = 64;
 
   int          released_edges;
+  int          edges_out_of_reset;
+  int          ready_edge;
   bit          checking;
 
   // One request at a time from the tests
@@ -32,6 +34,15 @@
   int          served;
   logic [31:0] response_data;
   bit          response_error;
+  longint      response_cycle;
+  int          response_edge;
+
+  // Back-to-back reads, each from the edge that ends the last
+  bit          request_burst;
+  logic [11:0] burst_address [$];
+  logic [31:0] burst_data [$];
+  longint      burst_cycle [$];
+  int          burst_edge [$];
 
   initial begin
     apb_sel = 0;
@@ -43,6 +54,9 @@
     checking = 0;
     requested = 0;
     served = 0;
+    request_burst = 0;
+    edges_out_of_reset = 0;
+    ready_edge = 0;
   end
 
   // Check that apb_ready is low in reset and high out of it
@@ -58,6 +72,16 @@
     end
   end
 
+  // Count the pclk edges since the APB reset ended, for the transfer that samples on the next one, and note
+  // the edge on which apb_ready rose. A ready seen high on an edge rose on the one before.
+  always @(posedge pclk) begin
+    edges_out_of_reset <= presetn ? edges_out_of_reset + 1 : 0;
+    if (!presetn)
+      ready_edge <= 0;
+    else if (ready_edge == 0 && apb_ready === 1'b1)
+      ready_edge <= edges_out_of_reset;
+  end
+
   always @(negedge presetn) begin
     #0.01;
     if (checking && apb_ready !== 1'b0)
@@ -69,6 +93,7 @@
                         output logic [31:0] read_data, output bit error);
     request_write = write;
     request_refused = 0;
+    request_burst = 0;
     request_address = address;
     request_data = data;
     requested++;
@@ -81,6 +106,7 @@
   task automatic refused_access(input logic [11:0] address, input logic [31:0] data, input int edges);
     request_write = 1;
     request_refused = 1;
+    request_burst = 0;
     request_address = address;
     request_data = data;
     request_edges = edges;
@@ -88,39 +114,79 @@
     wait (served == requested);
   endtask
 
+  // Read a list of addresses with no idle cycle between the transfers
+  task automatic read_burst(input logic [11:0] addresses [$], output logic [31:0] data [$],
+                            output longint cycles [$], output int edges [$]);
+    request_write = 0;
+    request_refused = 0;
+    request_burst = 1;
+    burst_address = addresses;
+    requested++;
+    wait (served == requested);
+    data = burst_data;
+    cycles = burst_cycle;
+    edges = burst_edge;
+  endtask
+
+  // Wait for the edge that ends an access phase
+  task automatic access_phase();
+    int waits = 0;
+    forever begin
+      @(posedge pclk);
+      if (apb_ready === 1'b1)
+        break;
+      waits++;
+      if (waits == ACCESS_TIMEOUT) begin
+        fail($sformatf("APB access to 0x%03h got no apb_ready", apb_addr));
+        break;
+      end
+    end
+    response_data = apb_rdata;
+    response_error = apb_slverr;
+    response_cycle = cycle;
+    response_edge = edges_out_of_reset + 1;
+  endtask
+
   // Serve the requests on the bus, driving on the falling edge
   initial forever begin
-    int waits;
     wait (requested != served);
     @(negedge pclk);
     apb_sel = 1;
     apb_enable = 0;
     apb_write = request_write;
-    apb_addr = request_address;
+    apb_addr = request_burst ? burst_address[0] : request_address;
     apb_wdata = request_data;
     @(negedge pclk);
     apb_enable = 1;
-    waits = 0;
     if (request_refused) begin
       repeat (request_edges) begin
         @(posedge pclk);
         if (apb_ready !== 1'b0)
           fail("apb_ready high for an access during APB reset");
       end
-    end else begin
-      forever begin
-        @(posedge pclk);
-        if (apb_ready === 1'b1)
-          break;
-        waits++;
-        if (waits == ACCESS_TIMEOUT) begin
-          fail($sformatf("APB access to 0x%03h got no apb_ready", request_address));
-          break;
+      response_data = apb_rdata;
+      response_error = apb_slverr;
+    end else if (request_burst) begin
+      burst_data.delete();
+      burst_cycle.delete();
+      burst_edge.delete();
+      foreach (burst_address[index]) begin
+        if (index > 0) begin
+          @(negedge pclk);
+          apb_enable = 0;
+          apb_addr = burst_address[index];
+          @(negedge pclk);
+          apb_enable = 1;
         end
+        access_phase();
+        if (response_error !== 1'b0)
+          fail($sformatf("read of 0x%03h in a burst: apb_slverr %b", burst_address[index], response_error));
+        burst_data.push_back(response_data);
+        burst_cycle.push_back(response_cycle);
+        burst_edge.push_back(response_edge);
       end
-    end
-    response_data = apb_rdata;
-    response_error = apb_slverr;
+    end else
+      access_phase();
     @(negedge pclk);
     apb_sel = 0;
     apb_enable = 0;
--- a/tb/pss_tb_scoreboard.sv
+++ b/tb/pss_tb_scoreboard.sv
@@ -49,6 +49,7 @@
   } expected_t;
 
   pss_ref_model   model;
+  pss_ref_links   refusals;
   stripe_config_t holding;
   expected_t      expected [LANES][$];
 
@@ -78,6 +79,14 @@
   bit     held [LANES];
   beat_t  held_data [LANES];
 
+  // Refusals for LINKS, kept across core resets because the live bits lag them
+  localparam int REFUSAL_HISTORY = 20_000;
+  longint    refused_cycle [LANES];
+  expected_t refused_beat [LANES];
+  int        refused_left [LANES];
+  longint    run_start [LANES][$];
+  longint    run_end [LANES][$];
+
   // Results
   int     delivered [LANES];
   int     replayed;
@@ -97,6 +106,7 @@
 
   initial begin
     model = new();
+    refusals = new();
     holding = pss_ref_registers::reset_values();
     checking = 0;
     since_release = RELEASE_CYCLES;
@@ -107,8 +117,11 @@
     max_latency = 0;
     max_row_interval = 0;
     row_intervals = 0;
-    for (int link = 0; link < LANES; link++)
+    for (int link = 0; link < LANES; link++) begin
       delivered[link] = 0;
+      refused_cycle[link] = -1000;
+      refused_left[link] = 0;
+    end
     clear();
   end
 
@@ -124,6 +137,7 @@
     end
     delivery_cycle.delete();
     delivery_count.delete();
+    refusals.clear();
     frame_active = 0;
     frame_number = 0;
     frames_done = 0;
@@ -243,6 +257,32 @@
     end
   endfunction
 
+  // Keep the runs of cycles in which a link refused
+  function automatic void note_refusal(int link);
+    refused_cycle[link] = cycle;
+    if (run_end[link].size() > 0 && run_end[link][$] == cycle - 1)
+      run_end[link][$] = cycle;
+    else begin
+      run_start[link].push_back(cycle);
+      run_end[link].push_back(cycle);
+    end
+    while (run_end[link][0] < cycle - REFUSAL_HISTORY) begin
+      void'(run_start[link].pop_front());
+      void'(run_end[link].pop_front());
+    end
+  endfunction
+
+  // Tell whether a link refused in every cycle from first to last (2), in some (1) or in none (0)
+  function automatic int refused_between(int link, longint first, longint last);
+    for (int index = run_end[link].size() - 1; index >= 0; index--) begin
+      if (run_end[link][index] < first)
+        return 0;
+      if (run_start[link][index] <= last)
+        return (run_start[link][index] <= first && run_end[link][index] >= last) ? 2 : 1;
+    end
+    return 0;
+  endfunction
+
   // Count the links that refused a beat since a cycle
   function automatic int links_backpressured(longint since);
     int count = 0;
@@ -399,6 +439,15 @@
         if (beam_valid[link] && !beam_ready[link])
           link_backpressure[link] = cycle;
 
+      // Give every refusal to the frame of the beat that the link holds
+      for (int link = 0; link < LANES; link++)
+        if (beam_valid[link] === 1'b1 && beam_ready[link] === 1'b0 && expected[link].size() > 0) begin
+          note_refusal(link);
+          refused_beat[link] = expected[link][0];
+          refused_left[link] = expected[link].size();
+          refusals.refuse(expected[link][0].frame, link);
+        end
+
       // Check that the stream pauses at once and resumes only when drained
       if (pix_ready === 1'b1 && cycle == last_accept + 1 && (last_was_pause || last_was_frame_end))
         fail("pix_ready still high in the cycle after a pause point");
