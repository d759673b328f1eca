diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index 47da1b0..a7cfd0b 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -54,7 +54,7 @@ module cfg_regs (
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
-  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4D55_4402;
 
   // REQUEST HOLDING
   logic        aw_held;
@@ -66,6 +66,7 @@ module cfg_regs (
   logic [9:0]  ar_word;
   logic [1:0]  reestimate_passes_written;
   logic [16:0] irq_enable;
+  logic        irq_master;
   logic        bvalid_q;
   logic        rvalid_q;
 
@@ -164,7 +165,7 @@ module cfg_regs (
         3'd2: read_value = {28'd0, table_enable};
         3'd3: read_value = core_in_reset_cfg ? {25'd0, rx_in_reset_cfg, 6'b100000} : {25'd0, rx_in_reset_cfg, 1'b0, burst_running, table_in_use};
         3'd4: read_value = {15'd0, irq_status};
-        default: read_value = {15'd0, irq_enable};
+        default: read_value = {irq_master, 14'd0, irq_enable};
       endcase
     end else if (read_carrier) begin
       read_value = {26'd0, carrier_cfg[6*read_index +: 6]};
@@ -348,11 +349,22 @@ module cfg_regs (
   end
 
   // INTERRUPT
+  // IRQ_ENABLE bit 31 masks the line without touching the per-event enables,
+  // so software can silence the block in one write. It resets to 1, which
+  // keeps the behaviour of revision 0x01 for software that never writes it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      irq_master <= 1'b1;
+    end else if (write_apply && write_low && (aw_word[2:0] == 3'd5) && w_strb[3]) begin
+      irq_master <= w_data[31];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_irq <= 1'b0;
     end else begin
-      cfg_irq <= |(irq_status & irq_enable);
+      cfg_irq <= irq_master & (|(irq_status & irq_enable));
     end
   end
 
diff --git a/tb/camas_mud_tb.sv b/tb/camas_mud_tb.sv
index 5ab6c0d..66ead3b 100644
--- a/tb/camas_mud_tb.sv
+++ b/tb/camas_mud_tb.sv
@@ -62,7 +62,9 @@ module camas_mud_tb;
   localparam logic [11:0] DROP_COUNT_ADDR = 12'h080;
   localparam logic [11:0] RECORD_COUNT_ADDR = 12'h0C0;
   localparam logic [11:0] COEF_ADDR = 12'h800;
-  localparam logic [31:0] ID_VALUE = 32'h4D55_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4D55_4402;
+  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h8000_0000;
+  localparam logic [31:0] IRQ_ENABLE_BITS = 32'h8001_FFFF;
 
   localparam int OKAY = 0;
   localparam int SLVERR = 2;
@@ -304,7 +306,7 @@ module camas_mud_tb;
   task automatic reset_register_view();
     ctrl_value = 32'h0000_0200;
     table_en_value = 0;
-    irq_enable_value = 0;
+    irq_enable_value = IRQ_ENABLE_RESET;
     foreach (carrier_cfg_value[c]) carrier_cfg_value[c] = 0;
   endtask
 
@@ -687,6 +689,12 @@ module camas_mud_tb;
   bit r_held = 0;
   logic [1:0] b_held_resp;
   logic [33:0] r_held_value;
+  bit irq_masked = 0;              // IRQ_ENABLE bit 31 is clear, so cfg_irq must stay low
+  bit bvalid_before = 0;
+  logic irq_before = 0;
+  longint bvalid_rise_edge = 0;    // clk_cfg edge that raised cfg_bvalid
+  longint irq_change_edge = 0;     // clk_cfg edge that last moved cfg_irq
+  int irq_changes = 0;
 
   initial begin
     forever begin
@@ -708,10 +716,18 @@ module camas_mud_tb;
         end
         if (cfg_bvalid && $isunknown(cfg_bresp)) fail("cfg_bresp unknown");
         if (cfg_rvalid && $isunknown({cfg_rresp, cfg_rdata})) fail("read response unknown");
+        if (irq_masked && cfg_irq !== 1'b0) fail("cfg_irq high while IRQ_ENABLE bit 31 is clear");
         b_held = cfg_bvalid && !cfg_bready;
         b_held_resp = cfg_bresp;
         r_held = cfg_rvalid && !cfg_rready;
         r_held_value = {cfg_rresp, cfg_rdata};
+        if (cfg_bvalid && !bvalid_before) bvalid_rise_edge = cfg_cycle;
+        if (cfg_irq !== irq_before) begin
+          irq_change_edge = cfg_cycle;
+          irq_changes++;
+        end
+        bvalid_before = cfg_bvalid;
+        irq_before = cfg_irq;
       end
     end
   end
@@ -965,7 +981,7 @@ module camas_mud_tb;
     end else if (a == TABLE_EN_ADDR) begin
       table_en_value = merge_bytes(table_en_value, data, strb) & 32'h0000_000F;
     end else if (a == IRQ_ENABLE_ADDR) begin
-      irq_enable_value = merge_bytes(irq_enable_value, data, strb) & 32'h0001_FFFF;
+      irq_enable_value = merge_bytes(irq_enable_value, data, strb) & IRQ_ENABLE_BITS;
     end else if (a >= CARRIER_CFG_ADDR && a < CARRIER_CFG_ADDR + 32) begin
       carrier_cfg_value[(a - CARRIER_CFG_ADDR) / 4] = merge_bytes(carrier_cfg_value[(a - CARRIER_CFG_ADDR) / 4], data, strb) & 32'h3F;
     end else if (a >= COEF_ADDR) begin
@@ -1011,7 +1027,7 @@ module camas_mud_tb;
     reg_expect(ID_ADDR, ID_VALUE);
     reg_expect(CTRL_ADDR, 32'h0000_0200);
     reg_expect(TABLE_EN_ADDR, 0);
-    reg_expect(IRQ_ENABLE_ADDR, 0);
+    reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET);
     if (idle) reg_expect(STATUS_ADDR, 0, 32'h0000_007F);
     for (int c = 0; c < 8; c++) reg_expect(CARRIER_CFG_ADDR + 12'(4 * c), 0);
   endtask
@@ -1098,17 +1114,54 @@ module camas_mud_tb;
   endtask
 
   // Interrupt output
+  // With IRQ_STATUS steady, a write of IRQ_ENABLE or an IRQ_STATUS clear moves cfg_irq at the
+  // clk_cfg edge after the one that raises cfg_bvalid.
+  task automatic interrupt_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, input logic want,
+                                 input string what);
+    logic level;
+    int changes;
+    level = cfg_irq;
+    changes = irq_changes;
+    reg_write(addr, data, OKAY, strb);
+    cfg_edge(2);
+    if (cfg_irq !== want) fail($sformatf("%s: cfg_irq %0d after writing %08h with strobes %04b", what, cfg_irq, data, strb));
+    if (want === level && irq_changes != changes) fail({what, ": cfg_irq moved and came back"});
+    if (want !== level && (irq_changes != changes + 1 || irq_change_edge != bvalid_rise_edge + 1))
+      fail($sformatf("%s: cfg_irq moved %0d times, last %0d clk_cfg edges after the write response rose, expected once after 1",
+                     what, irq_changes - changes, irq_change_edge - bvalid_rise_edge));
+  endtask
+
   task automatic check_interrupt();
     logic [31:0] irq;
+    logic [31:0] lowest;
+    irq_masked = 0;
     reg_read(IRQ_STATUS_ADDR, irq);
-    reg_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
-    cfg_edge(2);
+    if (irq == 0) fail("IRQ_STATUS is empty, so cfg_irq cannot be checked");
+    lowest = irq & -irq;
+
+    // Per-event enables under the master bit
+    interrupt_write(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET, 4'hF, 0, "master bit alone");
+    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'b0111, 1, "every enable below a set master bit");
     if (cfg_irq !== (irq != 0)) fail($sformatf("cfg_irq %0d with IRQ_STATUS %08h fully enabled", cfg_irq, irq));
-    reg_write(IRQ_ENABLE_ADDR, 0);
-    cfg_edge(2);
+    interrupt_write(IRQ_ENABLE_ADDR, ~irq, 4'b0111, 0, "only the enables of clear status bits");
+    interrupt_write(IRQ_ENABLE_ADDR, lowest, 4'b0111, 1, $sformatf("only the enable of status bit %0d", $clog2(lowest)));
+
+    // Masking with status set
+    interrupt_write(IRQ_ENABLE_ADDR, 32'h7FFF_FFFF, 4'b1000, 0, "master bit cleared with status set");
+    reg_expect(IRQ_ENABLE_ADDR, lowest);
+    irq_masked = 1;
+    interrupt_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, 4'b0111, 0, "enables written while masked");
+    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
+    irq_masked = 0;
+    interrupt_write(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET, 4'b1000, 1, "master bit set again");
+    reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_BITS);
+
+    interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared");
     if (cfg_irq !== 1'b0) fail("cfg_irq high with IRQ_ENABLE clear");
-    reg_write(IRQ_STATUS_ADDR, irq);
+    interrupt_write(IRQ_ENABLE_ADDR, IRQ_ENABLE_BITS, 4'hF, 1, "every enable and the master bit");
+    interrupt_write(IRQ_STATUS_ADDR, irq, 4'hF, 0, "IRQ_STATUS cleared");
     reg_expect(IRQ_STATUS_ADDR, 0, irq);
+    interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared with IRQ_STATUS empty");
   endtask
 
   // RUNS
@@ -1216,12 +1269,17 @@ module camas_mud_tb;
     string name;
     if (!$value$plusargs("case=%s", name)) name = "workload";
     bring_up(name);
+
+    // Record events arrive while the interrupt is masked
     reg_write(IRQ_ENABLE_ADDR, 32'h0000_FF00);
+    irq_masked = 1;
     phase = "workload";
     play_until(2 * body_length + COMPLETION_LINES);
     drain();
     check_accounts();
     if (records_total == 0) fail("no records");
+    irq_masked = 0;
+    interrupt_write(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET, 4'b1000, 1, "master bit set after records arrived masked");
 
     slot_cycles_max = 0;
     for (int w = 0; w < 256; w++) begin
@@ -1454,10 +1512,19 @@ module camas_mud_tb;
         reg_read(holes[i], data, DECERR);
       end
     end
+    reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET);
     reg_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, OKAY, 4'b0001);
-    reg_expect(IRQ_ENABLE_ADDR, 32'h0000_00FF);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h8000_00FF);
     reg_write(IRQ_ENABLE_ADDR, 32'h0001_0000, OKAY, 4'b0100);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_00FF);
+    reg_write(IRQ_ENABLE_ADDR, 32'h7FFF_FFFF, OKAY, 4'b1000);
     reg_expect(IRQ_ENABLE_ADDR, 32'h0001_00FF);
+    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, OKAY, 4'b0111);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
+    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, OKAY, 4'b1000);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_FFFF);
+    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_0000, OKAY, 4'b0011);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_0000);
     reg_write(IRQ_ENABLE_ADDR + 12'd2, 32'h0000_0000);
     reg_expect(IRQ_ENABLE_ADDR + 12'd3, 32'h0000_0000);
     reg_expect(CTRL_ADDR + 12'd1, ctrl_value);
@@ -1472,7 +1539,7 @@ module camas_mud_tb;
       longint write_cycle;
       longint read_cycle;
       old_value = irq_enable_value;
-      new_value = old_value ^ 32'h0000_0F0F;
+      new_value = old_value ^ 32'h8000_0F0F;
       fork
         begin
           axi_write(IRQ_ENABLE_ADDR, new_value, 4'hF, resp, i % 3);
@@ -1545,7 +1612,7 @@ module camas_mud_tb;
   task automatic run_reset_alone();
     longint release_cycle;
     bring_up("workload");
-    reg_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
+    reg_write(IRQ_ENABLE_ADDR, 32'h8001_FFFF);
     for (int c = 0; c < 8; c++) allow_reasons(c, 8'b0001_1000);
     play_forever();
 
@@ -1558,6 +1625,8 @@ module camas_mud_tb;
     restore_config();
 
     phase = "cfg reset during a burst, second clk_core edge";
+    reg_write(IRQ_ENABLE_ADDR, 32'h0000_0000, OKAY, 4'b1000);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h0000_0000);
     wait_burst_running();
     reset_at_edge(3'b010, 1, 1000.0, release_cycle);
     access_after_cfg_release(release_cycle);
@@ -1597,9 +1666,27 @@ module camas_mud_tb;
     check_interrupt();
 
     // The windows opened by slot 6 are still open, and a cfg reset disables
-    // every carrier, which drops them with reason 3.
-    phase = "resets during coefficient writes";
+    // every carrier, which drops them with reason 3. The drops then raise
+    // cfg_irq through the per-event enables alone, since the reset sets the
+    // master bit again.
+    phase = "interrupt master bit across a cfg reset";
     for (int c = 0; c < 8; c++) allow_reasons(c, 8'b0000_1000);
+    reg_expect(IRQ_ENABLE_ADDR, 0);
+    pulse_resets(3'b010, RESET_MIN_NS, release_cycle);
+    access_after_cfg_release(release_cycle);
+    check_reset_values(0);
+    drain();
+    begin
+      logic [31:0] irq;
+      reg_read(IRQ_STATUS_ADDR, irq);
+      if (irq[7:0] == 0) fail("no drop after the cfg reset");
+      interrupt_write(IRQ_ENABLE_ADDR, 32'h0000_00FF, 4'b0001, 1, "drop enables after a cfg reset");
+      interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared");
+      reg_write(IRQ_STATUS_ADDR, irq);
+      reg_expect(IRQ_STATUS_ADDR, 0, irq);
+    end
+
+    phase = "resets during coefficient writes";
     reg_write(TABLE_EN_ADDR, 0);
     coefficient_write_resets(3'b010, 1000.0);
     coefficient_write_resets(3'b100, 1000.0);
diff --git a/tests/unit/front/registers_tb.sv b/tests/unit/front/registers_tb.sv
index e0b3b33..c531679 100644
--- a/tests/unit/front/registers_tb.sv
+++ b/tests/unit/front/registers_tb.sv
@@ -162,6 +162,32 @@ module registers_tb;
     end
   endtask
 
+  // INTERRUPT EDGES
+  // The response and the interrupt are sampled in the middle of each clk_cfg
+  // cycle and stamped with the number of the edge that set them.
+  longint cfg_edges = 0;
+  longint bvalid_edge = 0;
+  longint irq_edge = 0;
+  int     irq_changes = 0;
+  logic   bvalid_seen = 1'b0;
+  logic   irq_seen = 1'b0;
+
+  always @(posedge clk_cfg) begin
+    cfg_edges++;
+  end
+
+  always @(negedge clk_cfg) begin
+    if (bvalid && !bvalid_seen) begin
+      bvalid_edge = cfg_edges;
+    end
+    if (irq !== irq_seen) begin
+      irq_edge = cfg_edges;
+      irq_changes++;
+    end
+    bvalid_seen = bvalid;
+    irq_seen = irq;
+  end
+
   // CORE SIDE STAND-IN
   // Sticky events and counters as the sequencer keeps them, cleared once per
   // command on the rising edge of each clear.
@@ -308,6 +334,26 @@ module registers_tb;
     check(response == want_response, $sformatf("%s: response %0d want %0d", what, response, want_response));
   endtask
 
+  // The register is written at the edge that raises the response, and the
+  // interrupt must follow at the next edge, whichever bit of IRQ_ENABLE moved.
+  // A status clear reaches the port at the same edge.
+  task automatic irq_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic want,
+                           input string what);
+    logic level;
+    int   changes;
+    level = irq;
+    changes = irq_changes;
+    expect_write(address, data, strobe, 2'b00, what);
+    cycles(2);
+    check(irq === want, $sformatf("%s: interrupt %b want %b", what, irq, want));
+    if (want === level) begin
+      check(irq_changes == changes, $sformatf("%s: interrupt moved", what));
+    end else begin
+      check(irq_changes == changes + 1 && irq_edge == bvalid_edge + 1,
+            $sformatf("%s: interrupt moved %0d times, last %0d edges after the response", what, irq_changes - changes, irq_edge - bvalid_edge));
+    end
+  endtask
+
   // ESTIMATOR PORT
   task automatic estimator_read(input logic [8:0] address, output logic [31:0] data);
     @(negedge clk_core);
@@ -341,6 +387,7 @@ module registers_tb;
   logic [31:0] data;
   logic [1:0]  response;
   logic [31:0] value;
+  int          changes;
 
   initial begin
     #250;
@@ -349,13 +396,13 @@ module registers_tb;
     cycles(6);
 
     // RESET VALUES
-    expect_read(12'h000, 32'h4D55_4401, 2'b00, "ID");
+    expect_read(12'h000, 32'h4D55_4402, 2'b00, "ID");
     expect_read(12'h004, 32'h0000_0200, 2'b00, "CTRL reset");
     expect_read(12'h008, 32'h0, 2'b00, "TABLE_EN reset");
-    expect_read(12'h014, 32'h0, 2'b00, "IRQ_ENABLE reset");
+    expect_read(12'h014, 32'h8000_0000, 2'b00, "IRQ_ENABLE reset, master bit set");
     expect_read(12'h05C, 32'h0, 2'b00, "CARRIER_CFG 7 reset");
     expect_read(12'h0C4, 32'd1007, 2'b00, "RECORD_COUNT 1");
-    expect_read(12'h003, 32'h4D55_4401, 2'b00, "address bits 1:0 ignored");
+    expect_read(12'h003, 32'h4D55_4402, 2'b00, "address bits 1:0 ignored");
 
     // THREE ORDERS AND STROBES
     for (int order = 0; order < 3; order++) begin
@@ -377,9 +424,9 @@ module registers_tb;
       expect_read(12'h040 + 12'(4 * c), {26'd0, 6'(c * 9 + 3)}, 2'b00, "CARRIER_CFG read back");
     end
     expect_write(12'h014, 32'hFFFF_FFFF, 4'b0100, 2'b00, "IRQ_ENABLE byte 2");
-    expect_read(12'h014, 32'h0001_0000, 2'b00, "IRQ_ENABLE bit 16 alone");
+    expect_read(12'h014, 32'h8001_0000, 2'b00, "IRQ_ENABLE bit 16 alone, master bit kept");
     expect_write(12'h000, 32'h0, 4'hF, 2'b00, "ID write ignored");
-    expect_read(12'h000, 32'h4D55_4401, 2'b00, "ID unchanged");
+    expect_read(12'h000, 32'h4D55_4402, 2'b00, "ID unchanged");
 
     // UNMAPPED ADDRESSES
     expect_read(12'h018, 32'h0, 2'b11, "0x018");
@@ -449,7 +496,7 @@ module registers_tb;
     cycles(2);
     expect_read(12'h010, 32'h0000_0201, 2'b00, "IRQ_STATUS after clear");
     check(irq == 1'b0, "interrupt falls");
-    expect_write(12'h014, 32'h0000_0200, 4'hF, 2'b00, "enable bit 9");
+    expect_write(12'h014, 32'h8000_0200, 4'hF, 2'b00, "enable bit 9");
     cycles(2);
     check(irq == 1'b1, "bit 9 raises the interrupt");
     expect_write(12'h080, 32'h0, 4'hF, 2'b00, "DROP_COUNT write clears");
@@ -464,6 +511,110 @@ module registers_tb;
       check(clear_widths[i] == 2, $sformatf("clear %0d lasted %0d core edges", i, clear_widths[i]));
     end
 
+    // INTERRUPT MASTER BIT
+    // An event that arrives while bit 31 is clear is kept and raises the
+    // interrupt when bit 31 is set again.
+    irq_write(12'h014, 32'h0000_0008, 4'hF, 1'b0, "bit 3 enabled, master bit cleared");
+    expect_read(12'h014, 32'h0000_0008, 2'b00, "IRQ_ENABLE with the master bit clear");
+    changes = irq_changes;
+    @(negedge clk_core);
+    event_pulse <= 17'h0_0008;
+    @(negedge clk_core);
+    event_pulse <= '0;
+    cycles(6);
+    expect_read(12'h010, 32'h0000_0008, 2'b00, "event taken while masked");
+    check(irq === 1'b0 && irq_changes == changes, "interrupt stays low while masked");
+    irq_write(12'h014, 32'h8000_0000, 4'b1000, 1'b1, "master bit set over a waiting event");
+    expect_read(12'h014, 32'h8000_0008, 2'b00, "master bit set, event enable kept");
+
+    irq_write(12'h014, 32'h0000_0000, 4'b0001, 1'b0, "event enable cleared");
+    irq_write(12'h014, 32'h0000_0008, 4'b0001, 1'b1, "event enable set");
+    irq_write(12'h014, 32'h7FFF_FFFF, 4'b1000, 1'b0, "master bit cleared with the event enabled");
+    expect_read(12'h014, 32'h0000_0008, 2'b00, "event enables kept under a cleared master bit");
+    expect_read(12'h010, 32'h0000_0008, 2'b00, "event kept under a cleared master bit");
+    irq_write(12'h014, 32'hFFFF_FFFF, 4'b0111, 1'b0, "strobes 2 to 0 leave the master bit clear");
+    expect_read(12'h014, 32'h0001_FFFF, 2'b00, "event enables written while masked");
+    irq_write(12'h014, 32'hFFFF_FFFF, 4'b1000, 1'b1, "master bit set through strobe 3");
+    expect_read(12'h014, 32'h8001_FFFF, 2'b00, "bits 30 to 17 read zero");
+    irq_write(12'h014, 32'hFFFE_0000, 4'b0111, 1'b0, "strobes 2 to 0 leave the master bit set");
+    expect_read(12'h014, 32'h8000_0000, 2'b00, "master bit alone");
+    irq_write(12'h014, 32'h8000_0008, 4'hF, 1'b1, "master bit and event enable in one write");
+    irq_write(12'h010, 32'h0000_0008, 4'hF, 1'b0, "W1C bit 3");
+    expect_read(12'h010, 32'h0, 2'b00, "IRQ_STATUS empty again");
+
+    // An event set at either clk_core edge of a clk_cfg cycle reaches the
+    // port at the next clk_cfg edge, 12 or 24 ns later.
+    irq_write(12'h014, 32'h8000_0010, 4'hF, 1'b0, "bit 4 enabled");
+    for (int at_cfg_edge = 0; at_cfg_edge < 2; at_cfg_edge++) begin
+      realtime status_time;
+      realtime irq_time;
+      string   place;
+      place = at_cfg_edge ? "at a clk_cfg edge" : "between clk_cfg edges";
+      @(posedge clk_cfg);
+      repeat (at_cfg_edge + 1) @(negedge clk_core);
+      event_pulse <= 17'h0_0010;
+      fork
+        begin
+          @(posedge irq_status[4]);
+          status_time = $realtime;
+        end
+        begin
+          @(posedge irq);
+          irq_time = $realtime;
+        end
+        begin
+          @(negedge clk_core);
+          event_pulse <= '0;
+        end
+      join
+      check(irq_time - status_time == (at_cfg_edge ? 24.0 : 12.0),
+            $sformatf("event set %s reached the port %0.1f ns later", place, irq_time - status_time));
+      cycles(2);
+      irq_write(12'h010, 32'h0000_0010, 4'hF, 1'b0, "W1C bit 4");
+    end
+
+    // MASTER BIT AGAINST AN EVENT
+    // The event sets its bit at the clk_core edge that writes bit 31 or at
+    // the one 12 ns before. The port follows the written bit from the next
+    // clk_cfg edge, and the bit stays set. An event 12 ns before a mask meets
+    // the old bit 31 at the write edge, so the interrupt is high for that one
+    // cycle.
+    for (int n = 0; n < 4; n++) begin
+      logic   master;
+      longint accepted;
+      int     moves;
+      master = n[1];
+      moves = master ? 1 : (n[0] ? 0 : 2);
+      irq_write(12'h014, {~master, 31'h20}, 4'hF, 1'b0, "bit 5 enabled");
+      changes = irq_changes;
+      @(negedge clk_cfg);
+      awvalid <= 1'b1;
+      awaddr <= 12'h014;
+      wvalid <= 1'b1;
+      wdata <= {master, 31'h20};
+      wstrb <= 4'hF;
+      bready <= 1'b1;
+      @(posedge clk_cfg);
+      @(negedge clk_core);
+      accepted = cfg_edges;
+      event_pulse <= n[0] ? 17'h0 : 17'h0_0020;
+      @(negedge clk_core);
+      awvalid <= 1'b0;
+      wvalid <= 1'b0;
+      event_pulse <= n[0] ? 17'h0_0020 : 17'h0;
+      @(negedge clk_core);
+      event_pulse <= '0;
+      cycles(4);
+      bready <= 1'b0;
+      check(bvalid_edge == accepted + 1, "write taken at the edge after its acceptance");
+      check(irq === master && irq_changes - changes == moves && (moves == 0 || irq_edge == bvalid_edge + 1),
+            $sformatf("bit 31 written %b with an event %0d ns before: interrupt %b, moved %0d times, last %0d edges after the response",
+                      master, n[0] ? 0 : 12, irq, irq_changes - changes, irq_edge - bvalid_edge));
+      expect_read(12'h010, 32'h0000_0020, 2'b00, "event set against a write of bit 31");
+      irq_write(12'h010, 32'h0000_0020, 4'hF, 1'b0, "W1C bit 5");
+    end
+    expect_write(12'h014, 32'h8000_0000, 4'hF, 2'b00, "master bit alone");
+
     // BACK-PRESSURE
     fork
       write(12'h044, 32'h15, 4'hF, 2, 7, response);
@@ -578,7 +729,8 @@ module registers_tb;
     rst_cfg_port_n = 1'b1;
     repeat (4) @(negedge clk_cfg);
     check(!bvalid && !rvalid, "responses dropped by a cfg reset");
-    expect_read(12'h000, 32'h4D55_4401, 2'b00, "ID after a cfg reset with responses waiting");
+    expect_read(12'h000, 32'h4D55_4402, 2'b00, "ID after a cfg reset with responses waiting");
+    expect_read(12'h014, 32'h8000_0000, 2'b00, "master bit set again after it was written 0");
 
     // CFG RESET DURING A WRITE
     // The reset is asserted at each clk_core edge of a coefficient write. The
@@ -630,6 +782,24 @@ module registers_tb;
     end
     expect_read(12'h004, 32'h0000_0200, 2'b00, "CTRL back to its reset value");
     expect_read(12'h044, 32'h0, 2'b00, "CARRIER_CFG back to zero");
+    expect_read(12'h014, 32'h8000_0000, 2'b00, "IRQ_ENABLE back to its reset value");
+
+    // MASTER BIT THROUGH A CFG RESET
+    @(negedge clk_core);
+    event_pulse <= 17'h0_0100;
+    @(negedge clk_core);
+    event_pulse <= '0;
+    irq_write(12'h014, 32'h0000_0100, 4'hF, 1'b0, "record enable with the master bit clear");
+    expect_read(12'h014, 32'h0000_0100, 2'b00, "master bit clear before a cfg reset");
+    rst_cfg_port_n = 1'b0;
+    repeat (10) @(negedge clk_cfg);
+    check(irq == 1'b0, "interrupt low in a cfg reset");
+    rst_cfg_port_n = 1'b1;
+    repeat (4) @(negedge clk_cfg);
+    expect_read(12'h014, 32'h8000_0000, 2'b00, "master bit set by a cfg reset after it was written 0");
+    expect_read(12'h010, 32'h0000_0100, 2'b00, "event kept over a cfg reset");
+    check(irq == 1'b0, "interrupt low with the event enables at reset");
+    irq_write(12'h014, 32'h0000_0100, 4'b0010, 1'b1, "record enable alone after a cfg reset");
 
     if (failures == 0) begin
       $display("BENCH PASS registers");
