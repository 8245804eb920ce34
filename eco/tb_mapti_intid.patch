Release 1.3: the reference model and the directed test of a MAPTI below the first LPI
(specification, sections 7.3 and 8.2). Applied to a copy of the sources by flow/metal_eco.mk.

diff -ruN a/tb/its_model.sv b/tb/its_model.sv
--- a/tb/its_model.sv
+++ b/tb/its_model.sv
@@ -38,6 +38,9 @@
 
   localparam bit [63:0] CARE_ALL = 64'hFFFF_FFFF_FFFF_FFFF;
 
+  // INTIDs below this are SGIs, PPIs and SPIs, which MAPTI refuses
+  localparam bit [15:0] FIRST_LPI = 16'd8192;
+
   // ---- records -------------------------------------------------------------
   typedef struct {
     int        ver;
@@ -761,7 +764,9 @@
         OP_MAPTI: begin
           dte  = word_latest(dte_addr(dev));
           size = int'(dte[5:1]);
-          if (!dte[0]) begin
+          if (dw1[47:32] < FIRST_LPI) begin
+            c.err = cmd_error(c, E_COMMAND_OPERAND);
+          end else if (!dte[0]) begin
             c.err = cmd_error(c, E_UNMAPPED_DEVICE);
           end else if (size < 15 && int'(ev) >= (1 << (size + 1))) begin
             c.err = cmd_error(c, E_EVENT_RANGE);
diff -ruN a/tb/its_tb.sv b/tb/its_tb.sv
--- a/tb/its_tb.sv
+++ b/tb/its_tb.sv
@@ -882,8 +882,10 @@
       pick = int'(rnd() % 100);
       if (pick < 8) begin
         cmd_mapd(dev, int'(urange(2, 4)), chance(60) ? itt_of(dev) : itt_alt_of(dev), chance(90));
-      end else if (pick < 30) begin
+      end else if (pick < 27) begin
         cmd_mapti(dev, ev, 16'(16'h3000 + rnd() % 512), 8'(rnd() % 8));
+      end else if (pick < 30) begin
+        cmd_mapti(dev, ev, 16'(rnd() % 32'(FIRST_LPI)), 8'(rnd() % 8));
       end else if (pick < 40) begin
         cmd_mapc(8'(rnd() % 8), targets[rnd() % targets.size()], chance(85));
       end else if (pick < 52) begin
@@ -1266,7 +1268,7 @@
     for (int k = 0; k < 14; k++) begin
       ack_hold[10] = 1'b1;
       writes = axi_tbl_writes;
-      cmd_mapti(dev, 16'd6, 16'(16'h0600 + k), 8'd1);
+      cmd_mapti(dev, 16'd6, 16'(16'h2600 + k), 8'd1);
       cmd_sync(10);
       cmd_kick();
       t0 = cyc;
@@ -1291,8 +1293,8 @@
     bit [15:0] intid;
     note("sync: each tracker entry holds the only message a command waits for");
     restore_world('{dev}, '{7'd10, 7'd20, 7'd30, 7'd40}, 3);
-    cmd_mapti(dev, 16'd0, 16'h0100, 8'd0);
-    cmd_mapti(dev, 16'd1, 16'h0101, 8'd1);
+    cmd_mapti(dev, 16'd0, 16'h5100, 8'd0);
+    cmd_mapti(dev, 16'd1, 16'h5101, 8'd1);
     cmd_kick();
     wait_cmds();
     ack_hold[20] = 1'b1;
@@ -1310,7 +1312,7 @@
       ack_hold[10] = 1'b0;
       wait_cmds();
       if (k % 3 == 1) begin
-        intid = (k % 2 == 1) ? 16'(16'h8000 | k) : 16'(k);
+        intid = (k % 2 == 1) ? 16'(16'h8000 | k) : 16'(16'h5000 | k);
         cmd_mapti(dev, 16'd0, intid, 8'd0);
         cmd_kick();
         wait_cmds();
@@ -1407,12 +1409,12 @@
     msi_push(devs[1], 16'd17);
     settle_clear("event out of range, cached device");
     note("errors: EventID at the ITT size and just below it, SIZE 0 and SIZE 15");
-    cmd_mapti(devs[1], 16'd15, 16'h0F0F, 8'd1);
+    cmd_mapti(devs[1], 16'd15, 16'h2F0F, 8'd1);
     cmd_mapd(20'h0F0F0, 15, itt_of(20'h0F0F0));
     cmd_mapti(20'h0F0F0, 16'hFFFF, 16'hFFFF, 8'd3);
     cmd_mapti(20'h0F0F0, 16'h8000, 16'h8000, 8'd2);
     cmd_mapd(20'h00F0F, 0, itt_of(20'h00F0F));
-    cmd_mapti(20'h00F0F, 16'd1, 16'h0001, 8'd0);
+    cmd_mapti(20'h00F0F, 16'd1, 16'h3001, 8'd0);
     cmd_kick();
     wait_cmds();
     msi_push(devs[1], 16'd15);
@@ -1529,10 +1531,10 @@
     msi_push(devs[2], 16'd4);
     settle_clear("MAPD SIZE 31");
     note("errors: command operand checks");
-    cmd_mapti(20'h66666, 16'd0, 16'h1, 8'd0);
+    cmd_mapti(20'h66666, 16'd0, 16'h3002, 8'd0);
     cmd_kick();
     settle_clear("MAPTI on an unmapped device");
-    cmd_mapti(devs[0], 16'd40, 16'h1, 8'd0);
+    cmd_mapti(devs[0], 16'd40, 16'h3002, 8'd0);
     cmd_kick();
     settle_clear("MAPTI with the event out of range");
     cmd_movi(devs[0], 16'd13, 8'd1);
@@ -1743,7 +1745,7 @@
     for (int i = 0; i < 120; i++) msi_push(devs[rnd() % 3], 16'(rnd() % 8));
     wait_cycles(150);
     cmd_invall();
-    for (int e = 0; e < 6; e++) cmd_mapti(devs[1], 16'(e), 16'(16'h0700 + e), 8'(e % 4));
+    for (int e = 0; e < 6; e++) cmd_mapti(devs[1], 16'(e), 16'(16'h2700 + e), 8'(e % 4));
     cmd_sync(7);
     cmd_kick();
     for (int i = 0; i < 40; i++) msi_push(devs[rnd() % 3], 16'(rnd() % 8));
@@ -1870,7 +1872,7 @@
     note("APB reset: asserted while requests and commands flow");
     traffic(1'b1);
     wait_cycles(100);
-    for (int e = 8; e < 12; e++) cmd_mapti(devs[2], 16'(e), 16'(16'h0900 + e), 8'(e % 4));
+    for (int e = 8; e < 12; e++) cmd_mapti(devs[2], 16'(e), 16'(16'h2900 + e), 8'(e % 4));
     cmd_sync(34);
     cmd_kick();
     @(posedge pclk);
@@ -2014,7 +2016,7 @@
     note("registers: ENABLED cleared while a command executes");
     cmd_mapc(8'd0, 7'd9);
     cmd_mapd(20'h00123, 2, itt_of(20'h00123));
-    cmd_mapti(20'h00123, 16'd1, 16'h0321, 8'd0);
+    cmd_mapti(20'h00123, 16'd1, 16'h2321, 8'd0);
     cmd_kick();
     wait_cmds();
     ack_hold[9] = 1'b1;
@@ -2345,6 +2347,148 @@
   endtask
 
   // ==========================================================================
+  // Run 5, third part: MAPTI of INTIDs below the LPI range
+  // ==========================================================================
+  longint aw_handshakes;
+  longint w_handshakes;
+
+  always @(posedge clk) begin
+    if (rst_n && axi_awvalid && axi_awready) aw_handshakes++;
+    if (rst_n && axi_wvalid && axi_wready) w_handshakes++;
+  end
+
+  function automatic bit [31:0] command_status(input int code, input bit overflow);
+    return {16'h0, OP_MAPTI, 4'(code), 1'b0, 1'b1, overflow, 1'b1};
+  endfunction
+
+  task automatic expect_record(input bit [31:0] status, input bit [19:0] dev, input bit [15:0] ev, input string what);
+    reg_expect(R_ERR_STATUS, status, what);
+    reg_expect(R_ERR_DEVICE, {12'h0, dev}, what);
+    reg_expect(R_ERR_EVENT, {16'h0, ev}, what);
+  endtask
+
+  // One MAPTI on an idle block. The AXI write channels and the redistributor
+  // port are watched from its CWRITER write until 50 cycles after it has
+  // completed.
+  task automatic lone_mapti(input bit [19:0] dev, input bit [15:0] ev, input bit [15:0] intid, input int writes,
+                            input string what);
+    bit [31:0] cmds0;
+    bit [31:0] cmds1;
+    longint    aw0;
+    longint    w0;
+    longint    msgs0;
+    bit        presented;
+    reg_read(R_CNT_COMMANDS, cmds0);
+    aw0   = aw_handshakes;
+    w0    = w_handshakes;
+    msgs0 = msg_hs_total;
+    cmd_mapti(dev, ev, intid, 8'd12);
+    cmd_kick();
+    wait_cmds();
+    presented = 1'b0;
+    repeat (50) begin
+      @(posedge clk);
+      if (redist_msg_valid) presented = 1'b1;
+    end
+    reg_read(R_CNT_COMMANDS, cmds1);
+    note($sformatf("%s: %0d AW and %0d W transfers, %0d messages, CNT_COMMANDS %0d to %0d", what,
+                   aw_handshakes - aw0, w_handshakes - w0, msg_hs_total - msgs0, cmds0, cmds1));
+    if (cmds1 != cmds0 + 1) fail($sformatf("%s: CNT_COMMANDS went from %0d to %0d", what, cmds0, cmds1));
+    if (aw_handshakes - aw0 != writes || w_handshakes - w0 != writes) begin
+      fail($sformatf("%s: %0d AW and %0d W transfers, expected %0d table write", what, aw_handshakes - aw0,
+                     w_handshakes - w0, writes));
+    end
+    if (msg_hs_total != msgs0 || presented) fail($sformatf("%s: a message was sent", what));
+  endtask
+
+  task automatic test_mapti_range();
+    bit [19:0] dev;
+    bit [19:0] unmapped;
+    bit [15:0] edges[4];
+    bit [31:0] c0[4];
+    bit [31:0] c1[4];
+    bit [63:0] ite;
+    bit [31:0] st;
+    string     what;
+    dev      = 20'h2B0C7;
+    unmapped = 20'h5E1A9;
+    edges    = '{16'h0000, 16'h1FFF, 16'h2000, 16'hFFFF};
+    setup_block();
+    cmd_mapc(8'd12, 7'd55);
+    cmd_mapd(dev, 3, itt_of(dev));
+    cmd_kick();
+    settle_clear("device and collection of the INTID checks");
+
+    // edges of the LPI range
+    note("mapti range: INTIDs 0 and 8191 refused, 8192 and 0xFFFF accepted");
+    foreach (edges[i]) begin
+      what = $sformatf("MAPTI of INTID 0x%04h", edges[i]);
+      if (edges[i] < FIRST_LPI) begin
+        lone_mapti(dev, 16'(i), edges[i], 0, what);
+        expect_record(command_status(E_COMMAND_OPERAND, 1'b0), dev, 16'(i), what);
+      end else begin
+        lone_mapti(dev, 16'(i), edges[i], 1, what);
+        reg_read(R_ERR_STATUS, st);
+        if (st[1:0] != 2'b00) fail($sformatf("%s: ERR_STATUS 0x%08h", what, st));
+      end
+      settle_clear(what);
+    end
+    if (mem_get(ite_addr(dev, 16'd0)) != 64'h0 || mem_get(ite_addr(dev, 16'd1)) != 64'h0) begin
+      fail("mapti range: a refused MAPTI wrote its ITE");
+    end
+    read_counters(c0);
+    for (int e = 0; e < 4; e++) msi_push(dev, 16'(e));
+    settle("requests to the four events");
+    read_counters(c1);
+    if (c1[1] - c0[1] != 2 || c1[2] - c0[2] != 2) begin
+      fail($sformatf("mapti range: %0d of four requests translated and %0d dropped, expected 2 and 2",
+                     c1[1] - c0[1], c1[2] - c0[2]));
+    end
+    expect_pending(55, 16'h2000, 1'b1, "INTID 8192");
+    expect_pending(55, 16'hFFFF, 1'b1, "INTID 0xFFFF");
+    expect_pending(55, 16'h0000, 1'b0, "INTID 0");
+    expect_pending(55, 16'h1FFF, 1'b0, "INTID 8191");
+    clear_errors();
+
+    // the cached translation survives a refused MAPTI of its event
+    note("mapti range: a refused MAPTI over a valid, cached ITE");
+    u_redist.service(55, 16'h2000);
+    ite = mem_get(ite_addr(dev, 16'd2));
+    lone_mapti(dev, 16'd2, 16'h0123, 0, "MAPTI of INTID 0x0123 over a valid ITE");
+    expect_record(command_status(E_COMMAND_OPERAND, 1'b0), dev, 16'd2, "MAPTI over a valid ITE");
+    settle_clear("MAPTI of INTID 0x0123 over a valid ITE");
+    if (mem_get(ite_addr(dev, 16'd2)) != ite) fail("mapti range: the refused MAPTI changed the valid ITE in memory");
+    counted_request(dev, 16'd2, 0, 0, "request after the refused MAPTI");
+    expect_pending(55, 16'h2000, 1'b1, "old INTID after the refused MAPTI");
+    expect_pending(55, 16'h0123, 1'b0, "refused INTID");
+
+    // OVERFLOW alone when the record is already valid
+    note("mapti range: refused MAPTIs while the error record is valid");
+    msi_push(unmapped, 16'd7);
+    settle("MSI error before the MAPTI");
+    expect_record({24'h0, 4'(E_UNMAPPED_DEVICE), 4'b0001}, unmapped, 16'd7, "MSI error before the MAPTI");
+    lone_mapti(dev, 16'd5, 16'h1000, 0, "MAPTI of INTID 0x1000 over an MSI error");
+    expect_record({24'h0, 4'(E_UNMAPPED_DEVICE), 4'b0011}, unmapped, 16'd7, "MAPTI over an MSI error");
+    settle_clear("MAPTI of INTID 0x1000 over an MSI error");
+    lone_mapti(dev, 16'd6, 16'h0042, 0, "MAPTI of INTID 0x0042");
+    lone_mapti(dev, 16'd7, 16'h0043, 0, "MAPTI of INTID 0x0043 over the error of another");
+    expect_record(command_status(E_COMMAND_OPERAND, 1'b1), dev, 16'd6, "MAPTI over the error of another");
+    settle_clear("two refused MAPTIs");
+
+    // the INTID is checked before every table check
+    note("mapti range: the INTID check comes before UNMAPPED_DEVICE and EVENT_RANGE");
+    lone_mapti(unmapped, 16'd3, 16'h0040, 0, "MAPTI of INTID 0x0040 to an unmapped device");
+    expect_record(command_status(E_COMMAND_OPERAND, 1'b0), unmapped, 16'd3, "MAPTI to an unmapped device");
+    settle_clear("MAPTI of INTID 0x0040 to an unmapped device");
+    lone_mapti(dev, 16'd200, 16'h1FFF, 0, "MAPTI of INTID 0x1FFF with the EventID out of range");
+    expect_record(command_status(E_COMMAND_OPERAND, 1'b0), dev, 16'd200, "MAPTI with the EventID out of range");
+    settle_clear("MAPTI of INTID 0x1FFF with the EventID out of range");
+    lone_mapti(unmapped, 16'd3, 16'h2000, 0, "MAPTI of INTID 0x2000 to an unmapped device");
+    expect_record(command_status(E_UNMAPPED_DEVICE, 1'b0), unmapped, 16'd3, "MAPTI of an LPI to an unmapped device");
+    settle_clear("MAPTI of INTID 0x2000 to an unmapped device");
+  endtask
+
+  // ==========================================================================
   // Run 3, second part: INV and INVALL as a walk of their entry ends
   // ==========================================================================
   // A held table read is let go a set number of cycles after the read of a
@@ -2485,10 +2629,10 @@
   // ==========================================================================
   // Run selection
   // ==========================================================================
-  // Starts the second part of a run on the settled first part, with the
+  // Starts the next part of a run on the settled part before it, with the
   // error record cleared.
   task automatic next_part(input string name);
-    note($sformatf("second part of the run: %s", name));
+    note($sformatf("next part of the run: %s", name));
     reg_write(R_ERR_STATUS, 32'h3);
     model.err_clear(1'b1, 1'b1);
     keep_setup = 1'b1;
@@ -2544,6 +2688,8 @@
         test_errors();
         next_part("error_clear");
         test_error_clear();
+        next_part("mapti_range");
+        test_mapti_range();
       end
       "backpressure": test_backpressure();
       "random":   test_random();
