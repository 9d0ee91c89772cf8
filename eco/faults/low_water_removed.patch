deliberate test bug: LOW_WATER taken out again, as in the RTL of release 1.1, so the
bench's low_water test must fail

--- a/rtl/dfe_ctrl.sv
+++ b/rtl/dfe_ctrl.sv
@@ -51,7 +51,6 @@
   localparam logic [5:0] WORD_ACC_INDEX = 6'h09;
   localparam logic [5:0] WORD_ACC_DATA = 6'h0a;
   localparam logic [5:0] WORD_OCCUPANCY = 6'h0b;
-  localparam logic [5:0] WORD_LOW_WATER = 6'h0c;
   localparam logic [5:0] WORD_TAP_SET_FIRST = 6'h10;
   localparam logic [5:0] WORD_TAP_SET_LAST = 6'h1b;
 
@@ -87,8 +86,6 @@
   logic [31:0]  rows_in;
   logic [31:0]  rows_out;
   logic [31:0]  stalls;
-  logic         low_water_load;
-  logic [7:0]   low_water;
   logic [31:0]  read_value;
 
   // reg_clk side
@@ -257,19 +254,6 @@
     end
   end
 
-  // LOW_WATER
-  // It follows the occupancy until the engine starts, so the minimum begins with the
-  // occupancy at the start.
-  assign low_water_load = !running || (register_write && command_word == WORD_LOW_WATER);
-
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      low_water <= '0;
-    end else if (low_water_load || occupancy < low_water) begin
-      low_water <= occupancy;
-    end
-  end
-
   // read multiplexer
   always_comb begin
     read_value = '0;
@@ -285,7 +269,6 @@
       WORD_NOISE_Y: read_value = {8'd0, noise_y};
       WORD_ACC_INDEX: read_value = {26'd0, acc_index};
       WORD_OCCUPANCY: read_value = {24'd0, occupancy};
-      WORD_LOW_WATER: read_value = {24'd0, low_water};
       default: begin
         if (command_word >= WORD_TAP_SET_FIRST && command_word <= WORD_TAP_SET_LAST) begin
           read_value = tap_set[32*(command_word - WORD_TAP_SET_FIRST) +: 32];
