diff -ruN a/rtl/nuc.sv b/rtl/nuc.sv
--- a/rtl/nuc.sv
+++ b/rtl/nuc.sv
@@ -100,6 +100,8 @@
     logic [13:0]  pix_raw;
     logic         pix_fv;
     logic         pix_resync;
+    logic [11:0]  pix_exp_width_last;
+    logic [11:0]  pix_exp_height;
 
     nuc_pix_in #(
         .STAGES (STAGES)
@@ -120,6 +122,8 @@
         .out_raw          (pix_raw),
         .out_fv           (pix_fv),
         .out_resync       (pix_resync),
+        .out_exp_width_last (pix_exp_width_last),
+        .out_exp_height   (pix_exp_height),
         .ev_geometry      (ev_geometry),
         .ev_frame_timing  (ev_frame_timing),
         .meas_line_period (meas_line_period),
@@ -271,6 +275,9 @@
     nuc_out u_out (
         .clk             (clk),
         .rst_n           (clk_rst_n),
+        .start_taken     (pix_sof),
+        .start_width_last (pix_exp_width_last),
+        .start_height    (pix_exp_height),
         .in_valid        (chain_valid[STAGES]),
         .in_sof          (chain_sof[STAGES]),
         .in_sol          (chain_sol[STAGES]),
diff -ruN a/rtl/nuc_out.sv b/rtl/nuc_out.sv
--- a/rtl/nuc_out.sv
+++ b/rtl/nuc_out.sv
@@ -1,8 +1,13 @@
 // Output: corrected pixel towards the ISP and the offset write stream with its commit beat.
+// The write stream keeps each frame within the bounds that the frame's geometry check used.
 module nuc_out (
     input  logic        clk,
     input  logic        rst_n,
 
+    input  logic        start_taken,      // u_pix_in's first pixel of a frame, one clock after its start
+    input  logic [11:0] start_width_last, // u_pix_in's EXP_WIDTH shadow, less one (2047 for 0)
+    input  logic [11:0] start_height,     // u_pix_in's EXP_HEIGHT shadow
+
     input  logic        in_valid,
     input  logic        in_sof,
     input  logic        in_sol,
@@ -67,10 +72,98 @@
         end
     end
 
+    // FRAME BOUNDS
+    // A frame's bounds are u_pix_in's shadow values in the clock after its start, which its
+    // geometry check uses from its second clock on. They wait in next_* until the frame's first
+    // pixel arrives here. waiting counts frames whose bounds were taken and whose first pixel has
+    // not arrived. A frame that finds more than its own waiting has had its bounds overwritten by
+    // a later frame's; it offers no beat (only a frame far outside the input timing limits can).
+    logic [11:0] next_width_last;
+    logic [11:0] next_height;
+    logic [3:0]  waiting;
+    logic [11:0] width_last;
+    logic [11:0] height;
+    logic [11:0] rows;         // rows begun since the last frame's last pixel
+    logic [10:0] x;
+    logic        frame_open;   // the frame's start beat was taken and its bounds are known
+    logic        row_open;     // the row lies within the frame's height
+    logic        cut;          // a beat of the frame was left out for its bounds
+
+    logic        first;
+    logic        row_start;
+    logic        bounds_known;
+    logic        frame_open_now;
+    logic        row_open_now;
+    logic [10:0] x_now;
+    logic        x_inside;
+    logic        x_last;
+    logic        in_bounds;
+    logic        offered;
+
+    // Row 0 and x = 0 lie within any bounds, so the first pixel needs the waiting bounds only for
+    // an empty height and for a width of one. The rest of the frame compares with the bounds taken
+    // at its first pixel, which keeps the stream's frame start off most of this logic.
+    assign first          = real_pixel & in_sof;
+    assign row_start      = real_pixel & in_sol;
+    assign bounds_known   = (waiting == 4'd1);
+    assign frame_open_now = in_sof ? bounds_known : frame_open;
+    assign row_open_now   = ~in_sol ? row_open : in_sof ? (next_height != 12'd0) : (rows < height);
+    assign x_now          = in_sol ? 11'd0 : x + 11'd1;
+    assign x_inside       = ({1'b0, x_now} <= width_last);
+    assign x_last         = in_sof ? (next_width_last == 12'd0) : ({1'b0, x_now} == width_last);
+    assign in_bounds      = frame_open_now & row_open_now & x_inside;
+    assign offered        = real_pixel & in_bounds;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            next_width_last <= '0;
+            next_height     <= '0;
+            waiting         <= '0;
+        end else begin
+            if (start_taken) begin
+                next_width_last <= start_width_last;
+                next_height     <= start_height;
+            end
+            if (start_taken && !first && waiting != 4'd15) begin
+                waiting <= waiting + 4'd1;
+            end else if (first && !start_taken && waiting != 4'd0) begin
+                waiting <= waiting - 4'd1;
+            end
+        end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            width_last <= '0;
+            height     <= '0;
+            rows       <= '0;
+            x          <= '0;
+            row_open   <= 1'b0;
+        end else begin
+            if (first) begin
+                width_last <= next_width_last;
+                height     <= next_height;
+            end
+            if (frame_last) begin
+                rows <= '0;
+            end else if (row_start && rows != 12'hFFF) begin
+                rows <= rows + 12'd1;
+            end
+            if (row_start) begin
+                row_open <= row_open_now;
+            end
+            if (real_pixel) begin
+                x <= x_now;
+            end
+        end
+    end
+
     // WRITE BEAT
-    // The commit bit rides on the frame's last beat only if no beat of the frame was lost.
+    // The commit bit rides on the frame's last beat only if no beat of the frame was lost or
+    // left out. A row cut at the frame's width ends on its last beat within the width.
     logic        dropped;
     logic        dropped_before;
+    logic        cut_before;
     logic        commit;
     logic [36:0] beat;
     logic [36:0] head;
@@ -78,8 +171,9 @@
     logic        head_valid;
 
     assign dropped_before = ~in_sof & dropped;
-    assign commit         = frame_last & ~in_frozen & ~dropped_before;
-    assign beat           = {commit, in_sof, in_eol, in_side_live[3:0], in_raw, in_offset};
+    assign cut_before     = ~in_sof & cut;
+    assign commit         = frame_last & ~in_frozen & ~dropped_before & ~cut_before;
+    assign beat           = {commit, in_sof, in_eol | x_last, in_side_live[3:0], in_raw, in_offset};
 
     nuc_fifo #(
         .WIDTH (37),
@@ -87,7 +181,7 @@
     ) u_fifo (
         .clk        (clk),
         .rst_n      (rst_n),
-        .push       (real_pixel),
+        .push       (offered),
         .push_data  (beat),
         .push_taken (push_taken),
         .pop        (head_valid & m_axis_tready),
@@ -105,15 +199,23 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             dropped         <= 1'b0;
+            cut             <= 1'b0;
+            frame_open      <= 1'b0;
             ev_overflow     <= 1'b0;
             frame_done      <= 1'b0;
             frame_committed <= 1'b0;
         end else begin
-            ev_overflow <= real_pixel & ~push_taken;
+            ev_overflow <= offered & ~push_taken;
             frame_done  <= frame_last;
 
             if (real_pixel) begin
-                dropped <= dropped_before | ~push_taken;
+                dropped <= dropped_before | (offered & ~push_taken);
+                cut     <= cut_before | ~in_bounds;
+            end
+
+            // A start beat that is lost closes the frame: none of its later beats is offered
+            if (first) begin
+                frame_open <= bounds_known & (~offered | push_taken);
             end
 
             if (frame_last) begin
diff -ruN a/rtl/nuc_pix_in.sv b/rtl/nuc_pix_in.sv
--- a/rtl/nuc_pix_in.sv
+++ b/rtl/nuc_pix_in.sv
@@ -21,6 +21,9 @@
     output logic        out_fv,
     output logic        out_resync,
 
+    output logic [11:0] out_exp_width_last, // the shadow bounds, for the write stream
+    output logic [11:0] out_exp_height,
+
     output logic        ev_geometry,
     output logic        ev_frame_timing,
     output logic [15:0] meas_line_period,
@@ -312,6 +315,9 @@
         end
     end
 
+    assign out_exp_width_last = exp_width_last;
+    assign out_exp_height     = exp_height;
+
     // OUTPUT STREAM
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ruN a/rtl/nuc_regs.sv b/rtl/nuc_regs.sv
--- a/rtl/nuc_regs.sv
+++ b/rtl/nuc_regs.sv
@@ -40,7 +40,7 @@
     input  logic         frame_committed
 );
 
-    localparam logic [31:0] BLOCK_ID = 32'h4E55_4301;
+    localparam logic [31:0] BLOCK_ID = 32'h4E55_4302;
 
     // WORD ADDRESSES
     localparam logic [9:0] ADDR_ID          = 10'h000;
