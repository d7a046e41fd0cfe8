diff -ru a/rtl/fde_chinv.v b/rtl/fde_chinv.v
--- a/rtl/fde_chinv.v	2026-12-26 17:51:34.908383770 +0000
+++ b/rtl/fde_chinv.v	2026-12-26 17:51:35.113297259 +0000
@@ -14,6 +14,7 @@
     input  wire [3:0]   log2n,
     input  wire [31:0]  noise_var,
     input  wire [3:0]   est_shift,
+    input  wire [3:0]   antenna_mask,
 
     // estimate buffer read port
     output wire         rd_en,
@@ -207,6 +208,7 @@
     assign rd_en   = read_q;
     assign rd_addr = read_word_q;
 
+    // A masked antenna's estimate reads as zero in both reads of a bin.
     reg  [127:0] bin_h;
 
     integer antenna;
@@ -219,6 +221,8 @@
                 2'd2:    bin_h[32*antenna +: 32] = rd_data[128*antenna + 64 +: 32];
                 default: bin_h[32*antenna +: 32] = rd_data[128*antenna + 96 +: 32];
             endcase
+            if (~antenna_mask[antenna])
+                bin_h[32*antenna +: 32] = 32'd0;
         end
     end
 
diff -ru a/rtl/fde_regs.v b/rtl/fde_regs.v
--- a/rtl/fde_regs.v	2026-12-26 17:51:34.909053005 +0000
+++ b/rtl/fde_regs.v	2026-12-26 17:51:35.110459285 +0000
@@ -20,6 +20,7 @@
     output wire        flush_request,
     output wire [31:0] noise_var,
     output wire [3:0]  est_shift,
+    output wire [3:0]  ant_en,
 
     input  wire        status_idle,
     input  wire        status_weights_valid,
@@ -42,8 +43,9 @@
     localparam [5:0] ADDR_TWD_DATA   = 6'h06;
     localparam [5:0] ADDR_BLOCKS_IN  = 6'h07;
     localparam [5:0] ADDR_BLOCKS_OUT = 6'h08;
+    localparam [5:0] ADDR_ANT_EN     = 6'h09;
 
-    localparam [31:0] ID_VALUE = 32'h46444531;
+    localparam [31:0] ID_VALUE = 32'h46444532;
 
     // ---------------------------------------------------------------- request
     wire request_seen;
@@ -91,6 +93,10 @@
     reg [7:0]  twiddle_index;
     reg [31:0] blocks_in;
     reg [31:0] blocks_out;
+    reg [3:0]  antenna_enable;
+
+    wire       enable_write  = write & (link_addr == ADDR_ANT_EN);
+    wire       enable_change = enable_write & (link_wdata[3:0] != antenna_enable);
 
     wire [3:0] size_field  = link_wdata[7:4];
     wire [3:0] size_clamp  = (size_field < 4'd6)  ? 4'd6  :
@@ -106,8 +112,9 @@
             noise         <= 32'd0;
             shift         <= 4'd0;
             twiddle_index <= 8'd0;
+            antenna_enable <= 4'b1111;
         end else begin
-            flush <= write & (link_addr == ADDR_CTRL) & link_wdata[8];
+            flush <= (write & (link_addr == ADDR_CTRL) & link_wdata[8]) | enable_change;
 
             if (write & (link_addr == ADDR_CTRL)) begin
                 run   <= link_wdata[0];
@@ -121,6 +128,9 @@
             if (write & (link_addr == ADDR_EST_SHIFT))
                 shift <= link_wdata[3:0];
 
+            if (enable_write)
+                antenna_enable <= link_wdata[3:0];
+
             if (write & (link_addr == ADDR_TWD_ADDR))
                 twiddle_index <= link_wdata[7:0];
             else if (write & twiddle_write)
@@ -185,6 +195,7 @@
             ADDR_TWD_ADDR:   read_mux = {24'd0, twiddle_index};
             ADDR_BLOCKS_IN:  read_mux = blocks_in;
             ADDR_BLOCKS_OUT: read_mux = blocks_out;
+            ADDR_ANT_EN:     read_mux = {28'd0, antenna_enable};
             default:         read_mux = 32'd0;
         endcase
     end
@@ -203,6 +214,7 @@
     assign flush_request = flush;
     assign noise_var     = noise;
     assign est_shift     = shift;
+    assign ant_en        = antenna_enable;
     assign twd_valid     = twd_pending;
     assign twd_addr      = twiddle_addr;
     assign twd_data      = twiddle_data;
diff -ru a/rtl/fde_sequencer.v b/rtl/fde_sequencer.v
--- a/rtl/fde_sequencer.v	2026-12-26 17:51:34.909223024 +0000
+++ b/rtl/fde_sequencer.v	2026-12-26 22:43:44.512951376 +0000
@@ -11,6 +11,8 @@
     input  wire        ctrl_mode,
     input  wire [3:0]  ctrl_log2n,
     input  wire        flush_request,
+    input  wire [3:0]  ant_en,
+    output wire [3:0]  antenna_mask,
 
     input  wire [3:0]  smp_valid,
     input  wire [3:0]  smp_ready,
@@ -81,12 +83,20 @@
 
     reg        allow;
     reg        flush_pending;
+    reg  [3:0] mask;
 
     reg        weights_valid;
     reg [3:0]  sweep_log2n;
     reg        restarting;
     reg        run_last;
 
+    // A drop takes the dropped block's fills and transforms out of the slot
+    // through these masks, which a slot start clears.
+    reg  [3:0] dropped;
+    reg  [3:0] cut;
+    wire [3:0] fill_live      = cur_fill & ~dropped;
+    wire [3:0] transform_live = cur_transform & ~cut;
+
     // ---------------------------------------------------------------- single-carrier round
     // Slot tables of the five-slot round, partition p at bit p. A first fill
     // starts a block, a second fill completes the block started one slot before.
@@ -160,9 +170,9 @@
     // a transformed half is read out next. Blocks that were never started or
     // were cancelled carry no valid bit and produce no job anywhere.
     wire        single_carrier  = (active_mode == MODE_SC);
-    wire [3:0]  next_readout    = cur_transform;
-    wire [3:0]  next_weighted   = cur_transform & ~cur_inverse;
-    wire [3:0]  next_transform  = cur_fill | cur_load;
+    wire [3:0]  next_readout    = transform_live;
+    wire [3:0]  next_weighted   = transform_live & ~cur_inverse;
+    wire [3:0]  next_transform  = fill_live | cur_load;
     wire [3:0]  next_inverse    = cur_load;
 
     wire        g0_ready_sc     = (round_g0 != 4'b0000) & next_readout[0];
@@ -179,7 +189,7 @@
     wire [3:0]  next_fill_log2n = single_carrier ? sc_log2n : ctrl_log2n;
 
     // Two bits per partition: readout 1 weighted, 2 unweighted; refill 1 fill, 2 load.
-    wire [3:0]  next_unweighted = cur_transform & cur_inverse;
+    wire [3:0]  next_unweighted = transform_live & cur_inverse;
     wire [7:0]  next_readout_code = {next_unweighted[3], next_weighted[3],
                                      next_unweighted[2], next_weighted[2],
                                      next_unweighted[1], next_weighted[1],
@@ -212,7 +222,7 @@
     wire all_done     = (&seq_done) & combiner_done;
     wire finished     = slot_open & (holdoff == 2'd0) & (engine_timer == 11'd0) & all_done;
     wire complete     = ~slot_open | finished;
-    wire nothing_left = ~(|cur_transform) & ~(|cur_fill) & ~(|cur_load);
+    wire nothing_left = ~(|transform_live) & ~(|fill_live) & ~(|cur_load);
     wire drained      = nothing_left & complete;
 
     assign round_position = drained ? 3'd3 : position;
@@ -228,10 +238,33 @@
 
     wire start = complete & (next_any | allow) & weights_ok & ~resize & ~switch_now;
 
+    // ---------------------------------------------------------------- antenna mask
+    // ANT_EN is taken in the cycle after a drain ends, so every block and
+    // sweep sees one mask; new blocks are allowed a cycle later still. The end
+    // is read from the registered flush flag, since drained settles late.
+    reg  flush_pending_q;
+
+    wire drain_end   = flush_pending_q & ~flush_pending;
+    wire mask_change = drain_end & (ant_en != mask);
+
+    always @(posedge clk_core) begin
+        if (reset)
+            flush_pending_q <= 1'b0;
+        else
+            flush_pending_q <= flush_pending;
+    end
+
+    always @(posedge clk_core) begin
+        if (reset)
+            mask <= 4'b1111;
+        else if (drain_end)
+            mask <= ant_en;
+    end
+
     // ---------------------------------------------------------------- fill control
     // A port is closed to a first fill once new blocks are refused, unless the
     // block has already taken a sample, so the started test cannot race a sample.
-    wire [3:0] open   = cur_fill & (cur_second | {4{allow | started}});
+    wire [3:0] open   = fill_live & (cur_second | {4{allow | started}});
     wire [3:0] accept = smp_valid & smp_ready & open;
     wire       cancel = first_valid & ~allow & ~started;
 
@@ -250,6 +283,43 @@
     reg [3:0]  cmd_g2_mask;
     reg        block_pulse;
 
+    // ---------------------------------------------------------------- blocks without samples
+    // With masked antennas every first fill of a block can be padded, so the
+    // block takes no sample until its second fills. A drain drops such a block
+    // while an enabled second fill still waits for its first sample, with the
+    // readout of its padded first fills, as it drops an unstarted block at its
+    // first fill. The drop pads and masks those fills and masks those
+    // transforms, so it adds no logic to the slot registers' inputs, which
+    // the slot start already makes the top's longest paths.
+    reg  [3:0] unsampled;
+    reg  [3:0] orphan;
+
+    wire       second_taken = |(accept & cur_second);
+    wire       drop         = (|orphan) & ~allow & ~second_taken & (|(fill_live & cur_second & mask));
+
+    always @(posedge clk_core) begin
+        unsampled <= (first_valid & ~started) ? (fill_live & cur_first) : 4'b0000;
+    end
+
+    always @(posedge clk_core) begin
+        if (reset)
+            orphan <= 4'b0000;
+        else if (start_pulse)
+            orphan <= second_taken ? 4'b0000 : unsampled;
+        else if (drop | second_taken)
+            orphan <= 4'b0000;
+    end
+
+    always @(posedge clk_core) begin
+        if (reset | start) begin
+            dropped <= 4'b0000;
+            cut     <= 4'b0000;
+        end else if (drop) begin
+            dropped <= dropped | (fill_live & cur_second);
+            cut     <= cut | orphan;
+        end
+    end
+
     always @(posedge clk_core) begin
         if (reset) begin
             slot_open       <= 1'b0;
@@ -288,8 +358,14 @@
             block_pulse     <= 1'b0;
         end else begin
             allow       <= allow_next;
+
+            // Masked bits are dropped from the registers too.
+            cur_fill      <= fill_live;
+            cur_transform <= transform_live;
+            cmd_transform <= cmd_transform & ~cut;
+
             start_pulse <= start;
-            block_pulse <= finished & (|(cur_fill & (single_carrier ? cur_second : 4'b1111)));
+            block_pulse <= finished & (|(fill_live & (single_carrier ? cur_second : 4'b1111)));
 
             if (flush_request)
                 flush_pending <= 1'b1;
@@ -314,8 +390,8 @@
                 started <= 1'b1;
 
             if (cancel) begin
-                cur_fill    <= cur_fill & ~cur_first;
-                pad         <= cur_fill & cur_first;
+                cur_fill    <= fill_live & ~cur_first;
+                pad         <= fill_live & cur_first;
                 first_valid <= 1'b0;
             end
 
@@ -393,12 +469,17 @@
             end else if (sweep_done & sweep_on) begin
                 weights_valid <= 1'b1;
             end
+
+            if (mask_change) begin
+                weights_valid <= 1'b0;
+                restarting    <= 1'b1;
+            end
         end
     end
 
     // ---------------------------------------------------------------- outputs
     assign fill_open            = open;
-    assign fill_pad             = pad;
+    assign fill_pad             = pad | dropped;
     assign seq_start            = start_pulse;
     assign seq_transform        = cmd_transform;
     assign seq_inverse          = cmd_inverse;
@@ -415,9 +496,10 @@
     assign g2_mask              = cmd_g2_mask;
     assign chinv_run            = sweep_on;
     assign chinv_log2n          = sweep_log2n;
-    assign status_idle          = eq_empty & ~(|cur_transform) & ~(|cur_load) & ~(|(cur_fill & cur_second)) &
+    assign status_idle          = eq_empty & ~(|transform_live) & ~(|cur_load) & ~(|(fill_live & cur_second)) &
                                   ~started & ~((|cur_readout) & ~complete);
     assign status_weights_valid = weights_valid;
+    assign antenna_mask         = mask;
     assign status_flushing      = ~allow & ~drained;
     assign block_in             = block_pulse;
 
diff -ru a/rtl/fde_top.v b/rtl/fde_top.v
--- a/rtl/fde_top.v	2026-12-26 17:51:34.909575074 +0000
+++ b/rtl/fde_top.v	2026-12-26 17:51:35.115430771 +0000
@@ -104,6 +104,8 @@
     wire        flush_request;
     wire [31:0] noise_var;
     wire [3:0]  est_shift;
+    wire [3:0]  ant_en;
+    wire [3:0]  antenna_mask;
     wire        status_idle;
     wire        status_weights_valid;
     wire        status_flushing;
@@ -129,6 +131,7 @@
         .flush_request        (flush_request),
         .noise_var            (noise_var),
         .est_shift            (est_shift),
+        .ant_en               (ant_en),
         .status_idle          (status_idle),
         .status_weights_valid (status_weights_valid),
         .status_flushing      (status_flushing),
@@ -177,6 +180,8 @@
         .ctrl_mode            (ctrl_mode),
         .ctrl_log2n           (ctrl_log2n),
         .flush_request        (flush_request),
+        .ant_en               (ant_en),
+        .antenna_mask         (antenna_mask),
         .smp_valid            (sample_valid),
         .smp_ready            (partition_smp_ready),
         .fill_open            (fill_open),
@@ -270,6 +275,7 @@
         .log2n      (chinv_log2n),
         .noise_var  (noise_var),
         .est_shift  (est_shift),
+        .antenna_mask (antenna_mask),
         .rd_en      (est_rd_en),
         .rd_addr    (est_rd_addr),
         .rd_data    (est_rd_data),
@@ -283,7 +289,9 @@
     // ==========================================================================
     //  Partitions
     // ==========================================================================
-    wire [3:0]   partition_smp_valid = (sample_valid & fill_open) | fill_pad;
+    // A masked antenna's fill is fed every cycle it is open, so its partition
+    // keeps the schedule without a source.
+    wire [3:0]   partition_smp_valid = ((sample_valid | ~antenna_mask) & fill_open) | fill_pad;
     wire [3:0]   bin_valid;
     wire [191:0] bin_data;
     wire [3:0]   bin_first;
@@ -521,7 +529,7 @@
     // ==========================================================================
     // Handshake outputs are gated by the synchronizer outputs themselves, so
     // they drop in the cycle a reset asserts, ahead of the registered reset.
-    assign smp_ready = sample_port_ready & {4{core_reset_n}};
+    assign smp_ready = sample_port_ready & {4{core_reset_n}} & antenna_mask;
     assign est_ready = est_unit_ready & core_reset_n;
     assign eq_valid  = eq_unit_valid & core_reset_n;
     assign cfg_ack   = port_ack & cfg_reset_n;
