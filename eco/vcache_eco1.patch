diff -ru a/rtl/vc_window.sv b/rtl/vc_window.sv
--- a/rtl/vc_window.sv
+++ b/rtl/vc_window.sv
@@ -34,6 +34,10 @@
   logic [COUNT_WIDTH-1:0]       held_next;
   logic [1:0]                   retire_register;
   logic [1:0]                   reserve_register;
+  logic [1:0]                   reserve_next;
+  logic                         space_after_none;
+  logic                         space_after_one;
+  logic                         space_after_two;
   logic [1:0]                   write_count;
   logic [9:0]                   first_entry;
   logic [9:0]                   second_entry;
@@ -46,19 +50,26 @@
   endfunction
 
   // Register the reservations and retirements, which arrive late in the clock
+  assign reserve_next = reserve_valid ? reserve_count : 2'd0;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       retire_register <= 2'd0;
       reserve_register <= 2'd0;
     end else begin
       retire_register <= retire_count;
-      reserve_register <= reserve_valid ? reserve_count : 2'd0;
+      reserve_register <= reserve_next;
     end
   end
 
   // Count held and reserved entries
   assign held_next = held_count + COUNT_WIDTH'(reserve_register) - COUNT_WIDTH'(retire_register);
 
+  // Compare the count with each reservation that this clock can make
+  assign space_after_none = (held_next <= COUNT_WIDTH'(WINDOW_DEPTH - 2));
+  assign space_after_one = (held_next <= COUNT_WIDTH'(WINDOW_DEPTH - 3));
+  assign space_after_two = (held_next <= COUNT_WIDTH'(WINDOW_DEPTH - 4));
+
   always_ff @(posedge clk) begin
     if (reset) begin
       held_count <= '0;
@@ -66,8 +77,31 @@
     end else begin
       held_count <= held_next;
 
-      // Leave room for the reservation still in its register and the one made in the next clock
-      window_space <= (held_next <= COUNT_WIDTH'(WINDOW_DEPTH - 4));
+      // Keep two places free after this clock's reservation.
+      // The reservation only selects a finished compare, since it arrives late in the clock.
+      case (reserve_next)
+        2'd1: window_space <= space_after_one;
+        2'd2: window_space <= space_after_two;
+        default: window_space <= space_after_none;
+      endcase
+    end
+  end
+
+  // Start checking at the first reset, since simulation may start the flops at random values
+  logic checking;
+
+  initial checking = 1'b0;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      checking <= 1'b1;
+    end
+  end
+
+  // Check that held and reserved entries fit in the ring
+  always_ff @(posedge clk) begin
+    if (checking && !reset) begin
+      assert ({1'b0, held_count} + (COUNT_WIDTH + 1)'(reserve_register) <= (COUNT_WIDTH + 1)'(WINDOW_DEPTH));
     end
   end
 
diff -ru a/tb/vcache_bench.sv b/tb/vcache_bench.sv
--- a/tb/vcache_bench.sv
+++ b/tb/vcache_bench.sv
@@ -60,8 +60,10 @@
   localparam int FILL_SETTLE = 32;
 
   // Entries that a stopped window may hold fewer than WINDOW_DEPTH, after beats of two entries and after an odd entry
-  localparam int PAIRED_SHORTFALL = 3;
-  localparam int ODD_SHORTFALL = 3;
+  // The paired bound holds only because assembly retires no entry of a fill, so a fill of pairs leaves the count even.
+  // Pairs that meet an odd number of retirements can stop one short.
+  localparam int PAIRED_SHORTFALL = 0;
+  localparam int ODD_SHORTFALL = 1;
 
   // Case file, split by kind
   logic [127:0] records [RECORDS];
@@ -1040,6 +1042,7 @@
 
   // Measure the lookahead once the index input has stayed stopped while assembly waits
   // No triangle has left yet, so every entry looked up since the fill began is still in the window.
+  // A fill drops no entry either, since assembly waits on its first triangle from the start.
   task automatic watch_fill(longint now);
     int shortfall;
     string beats;
@@ -1062,7 +1065,7 @@
     beats = "with an odd entry";
     if (fill_ahead_paired) begin
       shortfall = PAIRED_SHORTFALL;
-      beats = "beats of two entries";
+      beats = "beats of two entries into a waiting assembly";
     end
     $display("progress cycle %0d: fill %0d stopped the index input with %0d entries looked up ahead of assembly (%s)",
              now, fill_number, fill_ahead, beats);
