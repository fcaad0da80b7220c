--- a/design.json
+++ b/design.json
@@ -66,7 +66,7 @@
       "+test=core_reset",
       "+test=axi_reset",
       "+test=cal_cancel",
-      "+test=malformed",
+      "+test=malformed +read_only_writes",
       "+test=one_antenna",
       "+test=edges",
       "+test=smallest"
--- a/rtl/cpm_axi_regs.sv
+++ b/rtl/cpm_axi_regs.sv
@@ -103,6 +103,14 @@
     endcase
   endfunction
 
+  // A write to one of these registers completes with SLVERR and changes nothing.
+  function automatic logic read_only(input logic [9:0] index);
+    case (index)
+      REG_STATUS, REG_SYMBOLS, REG_TAG_ERRORS, REG_REPORTS, REG_SEARCH_CYCLES: read_only = 1'b1;
+      default: read_only = 1'b0;
+    endcase
+  endfunction
+
   // RESET MIRROR
   // The core cancels a waiting calibration access from the reset's first cycle on, not from its
   // registered copy alone, so that no access can start in the two clk cycles between them.
@@ -357,7 +365,7 @@
 
   always_ff @(posedge gclk) begin
     if (write_state == W_DECODE) begin
-      axi_bresp <= write_apply && in_map(write_index) ? OKAY : SLVERR;
+      axi_bresp <= write_apply && in_map(write_index) && !read_only(write_index) ? OKAY : SLVERR;
     end else if (done_event && cal_owner == OWNER_WRITE) begin
       axi_bresp <= done_error ? SLVERR : OKAY;
     end
--- a/tb/archerfish_cpm_tb.sv
+++ b/tb/archerfish_cpm_tb.sv
@@ -1591,6 +1591,87 @@
     reg_write(A_CTRL, 32'h0);
   endtask
 
+  // WRITE RESPONSES
+  // Each read-only register is read before and after its writes with the block idle, so no counter or
+  // status bit can move in between. After the sweep CTRL.enable is 0 and no symbol can start. After the
+  // last symbol every expected word has been taken, no beat is offered and STATUS shows the block idle.
+  task automatic read_only_write(input logic [11:0] addr, input string name, input string when);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [1:0] resp;
+    bit answered;
+    reg_read(addr, old_value);
+
+    axi_write(addr, 32'hFFFFFFFF, 4'hF, resp, answered);
+    if (!answered || resp !== SLVERR)
+      fail($sformatf("write of ffffffff to %s %s answered %b, not SLVERR", name, when, resp));
+    reg_read(addr, new_value);
+    if (new_value !== old_value)
+      fail($sformatf("%s %s reads %h after a write of ffffffff, %h before it", name, when, new_value, old_value));
+
+    // low byte cleared with one strobe
+    axi_write(addr, 32'h00000000, 4'b0001, resp, answered);
+    if (!answered || resp !== SLVERR)
+      fail($sformatf("write of 00 with strobe 0001 to %s %s answered %b, not SLVERR", name, when, resp));
+    reg_read(addr, new_value);
+    if (new_value !== old_value)
+      fail($sformatf("%s %s reads %h after a write of 00 with strobe 0001, %h before it", name, when, new_value,
+                     old_value));
+  endtask
+
+  task automatic read_only_writes(input string when);
+    wait_status_idle();
+    read_only_write(A_STATUS, "STATUS", when);
+    read_only_write(A_SYMBOLS, "SYMBOLS", when);
+    read_only_write(A_TAG_ERRORS, "TAG_ERRORS", when);
+    read_only_write(A_REPORTS, "REPORTS", when);
+    read_only_write(A_SEARCH_CYCLES, "SEARCH_CYCLES", when);
+
+    // writable registers untouched
+    for (int k = 0; k < 10; k++)
+      if (k < 6 || k == (A_IRQ_ENABLE >> 2))
+        reg_expect(12'(4 * k), shadow[k], $sformatf("register %03h after the read-only writes %s", 4 * k, when));
+  endtask
+
+  task automatic write_responses();
+    read_only_writes("after the sweep");
+
+    // writable registers answer OKAY
+    reg_write(A_SYMBOL, 32'hFFFFFFFF);
+    reg_write(A_STEP, 32'hFFFFFFFF);
+    reg_write(A_THRESH, 32'hFFFFFFFF);
+    reg_write(A_GAINS, 32'hFFFFFFFF);
+    reg_write(A_RATIO, 32'hFFFFFFFF);
+    reg_write(A_IRQ_ENABLE, 32'hFFFFFFFF);
+    reg_write(A_CTRL, 32'hFFFFFFFF);
+    reg_expect(A_CTRL, 32'h00000001, "CTRL written with ones");
+    reg_expect(A_SYMBOL, 32'h00030F3F, "SYMBOL written with ones");
+    reg_expect(A_STEP, 32'h0000FFFF, "STEP written with ones");
+    reg_expect(A_THRESH, 32'h01FFFFFF, "THRESH written with ones");
+    reg_expect(A_GAINS, 32'h1F1F1F1F, "GAINS written with ones");
+    reg_expect(A_RATIO, 32'h0000FFFF, "RATIO written with ones");
+    reg_expect(A_IRQ_ENABLE, 32'h00000003, "IRQ_ENABLE written with ones");
+    reg_write(A_IRQ_STATUS, 32'hFFFFFFFF);
+    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after a clear with no event");
+
+    // reset values back for the symbols
+    reg_write(A_CTRL, 32'h0);
+    reg_write(A_SYMBOL, 32'h00030C20);
+    reg_write(A_STEP, 32'h00000100);
+    reg_write(A_THRESH, 32'h0);
+    reg_write(A_GAINS, 32'h10061002);
+    reg_write(A_RATIO, 32'h0);
+    reg_write(A_IRQ_ENABLE, 32'h0);
+    reg_expect(A_CTRL, 32'h0, "CTRL restored");
+    reg_expect(A_SYMBOL, 32'h00030C20, "SYMBOL restored");
+    reg_expect(A_STEP, 32'h00000100, "STEP restored");
+    reg_expect(A_THRESH, 32'h0, "THRESH restored");
+    reg_expect(A_GAINS, 32'h10061002, "GAINS restored");
+    reg_expect(A_RATIO, 32'h0, "RATIO restored");
+    reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE restored");
+    reg_expect(A_STATUS, 32'h0, "STATUS after the register writes");
+  endtask
+
   // INTERRUPT CLEARS AGAINST EVENTS
   // Clears of IRQ_STATUS.symbol_done run back to back through the run. Once three events have given the
   // period, one clear is timed to act on the edge of the next event. Every event must show on axi_irq,
@@ -1750,6 +1831,8 @@
 
     if ((options & OPT_REGISTERS) != 0)
       register_checks();
+    if ($test$plusargs("read_only_writes"))
+      write_responses();
 
     if (symbol_count == 0) begin
       program_symbol(0);
@@ -1814,6 +1897,8 @@
       repeat (2000)
         @(posedge clk);
     end
+    if ($test$plusargs("read_only_writes"))
+      read_only_writes("after the last symbol");
     final_checks();
 
     if ((options & OPT_STALL_CHECK) != 0 && est_stalled < stall_cycles / 2)
