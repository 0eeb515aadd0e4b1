--- a/rtl/key_generator.v
+++ b/rtl/key_generator.v
@@ -1,8 +1,10 @@
-// Key generator: k = min(65535, (max(0, Y - CLIP) x GAIN) >> 2)
+// Key generator: k = min(65535, (max(0, Y - CLIP) x GAIN) >> 2), or 65535 - k
+// with KEY_INVERT set
 //
 // The first stage subtracts the clip level and clamps at zero. The product
 // with the u8.8 gain is compressed to carry-save form in the second stage and
-// added in the third, and the fourth drops two bits and saturates to u0.16.
+// added in the third, and the fourth drops two bits, saturates to u0.16 and
+// complements the key when inverted.
 module key_generator (
     input  wire        clk,
     input  wire        scan_en,
@@ -10,6 +12,7 @@
     input  wire [9:0]  luma,
     input  wire [9:0]  clip,
     input  wire [15:0] gain,
+    input  wire        invert,
     output reg  [15:0] key
 );
 
@@ -99,12 +102,11 @@
         product <= product_sum + product_carry;
     end
 
-    // Scale and saturate
+    // Scale, saturate and invert
+    wire [15:0] saturated = (|product[PRODUCT-1:18]) ? 16'hFFFF : product[17:2];
+
     always @(posedge key_clk) begin
-        if (|product[PRODUCT-1:18])
-            key <= 16'hFFFF;
-        else
-            key <= product[17:2];
+        key <= saturated ^ {16{invert}};
     end
 
 endmodule
--- a/rtl/keyer.v
+++ b/rtl/keyer.v
@@ -59,6 +59,7 @@
     wire                 staged_filter_en;
     wire [1:0]           staged_morph;
     wire                 staged_shadow_en;
+    wire                 staged_key_invert;
     wire [9:0]           staged_clip;
     wire [15:0]          staged_gain;
     wire [11:0]          staged_lines;
@@ -90,6 +91,7 @@
         .staged_filter_en    (staged_filter_en),
         .staged_morph        (staged_morph),
         .staged_shadow_en    (staged_shadow_en),
+        .staged_key_invert   (staged_key_invert),
         .staged_clip         (staged_clip),
         .staged_gain         (staged_gain),
         .staged_lines        (staged_lines),
@@ -107,7 +109,7 @@
     );
 
     // Settings crossing
-    localparam SETTINGS_WIDTH = 1 + 1 + 2 + 1 + 10 + 16 + 12 + 6 + 2 + 8 + 12 * HTAPS + 60;
+    localparam SETTINGS_WIDTH = 1 + 1 + 2 + 1 + 10 + 16 + 12 + 6 + 2 + 8 + 12 * HTAPS + 60 + 1;
 
     wire [SETTINGS_WIDTH-1:0] staged_settings;
     wire [SETTINGS_WIDTH-1:0] active_settings;
@@ -124,9 +126,11 @@
     wire [7:0]                set_shadow_level;
     wire [12*HTAPS-1:0]       set_hcoef;
     wire [59:0]               set_vcoef;
+    wire                      set_key_invert;
 
     // ENABLE must stay in bit 0, where settings_load gives it its reset.
-    assign staged_settings = {staged_vcoef, staged_hcoef, staged_shadow_level,
+    assign staged_settings = {staged_key_invert,
+                              staged_vcoef, staged_hcoef, staged_shadow_level,
                               staged_shadow_y, staged_shadow_x, staged_lines,
                               staged_gain, staged_clip, staged_shadow_en,
                               staged_morph, staged_filter_en, staged_enable};
@@ -144,7 +148,8 @@
         .active         (active_settings)
     );
 
-    assign {set_vcoef, set_hcoef, set_shadow_level,
+    assign {set_key_invert,
+            set_vcoef, set_hcoef, set_shadow_level,
             set_shadow_y, set_shadow_x, set_lines,
             set_gain, set_clip, set_shadow_en,
             set_morph, set_filter_en, set_enable} = active_settings;
@@ -186,6 +191,7 @@
         .set_filter_en    (set_filter_en),
         .set_morph        (set_morph),
         .set_shadow_en    (set_shadow_en),
+        .set_key_invert   (set_key_invert),
         .set_clip         (set_clip),
         .set_gain         (set_gain),
         .set_lines        (set_lines),
--- a/rtl/pixel_pipeline.v
+++ b/rtl/pixel_pipeline.v
@@ -34,6 +34,7 @@
     input  wire                set_filter_en,
     input  wire [1:0]          set_morph,
     input  wire                set_shadow_en,
+    input  wire                set_key_invert,
     input  wire [9:0]          set_clip,
     input  wire [15:0]         set_gain,
     input  wire [11:0]         set_lines,
@@ -259,6 +260,7 @@
         .luma        (hold_luma),
         .clip        (set_clip),
         .gain        (set_gain),
+        .invert      (set_key_invert),
         .key         (key)
     );
 
--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -22,6 +22,7 @@
     output wire                  staged_filter_en,
     output wire [1:0]            staged_morph,
     output wire                  staged_shadow_en,
+    output wire                  staged_key_invert,
     output wire [9:0]            staged_clip,
     output wire [15:0]           staged_gain,
     output wire [11:0]           staged_lines,
@@ -130,7 +131,7 @@
     wire shadow_x_clk;
     wire shadow_y_clk;
     wire shadow_level_clk;
-    reg [4:0] ctrl_q;
+    reg [5:0] ctrl_q;
     reg [9:0] clip_q;
     reg [15:0] gain_q;
     reg [11:0] lines_q;
@@ -188,7 +189,7 @@
     );
 
     always @(posedge ctrl_clk) begin
-        ctrl_q <= reg_wdata[4:0];
+        ctrl_q <= reg_wdata[5:0];
     end
 
     always @(posedge clip_clk) begin
@@ -258,6 +259,7 @@
     assign staged_filter_en = ctrl_q[1];
     assign staged_morph = ctrl_q[3:2];
     assign staged_shadow_en = ctrl_q[4];
+    assign staged_key_invert = ctrl_q[5];
     assign staged_clip = clip_q;
     assign staged_gain = gain_q;
     assign staged_lines = lines_q;
@@ -350,7 +352,7 @@
 
     always @(*) begin
         case (reg_addr)
-            ADDR_CTRL: read_value = {pending, 10'd0, ctrl_q};
+            ADDR_CTRL: read_value = {pending, 9'd0, ctrl_q};
             ADDR_STATUS: read_value = {7'd0, sticky_q, pending};
             ADDR_FRAMES: read_value = frames_q;
             ADDR_ID: read_value = ID;
