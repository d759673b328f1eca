diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index a7cfd0b..7c35d2b 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -54,7 +54,7 @@ module cfg_regs (
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
   localparam logic [1:0] DECERR = 2'b11;
-  localparam logic [31:0] ID_VALUE = 32'h4D55_4402;
+  localparam logic [31:0] ID_VALUE = 32'h4D55_4403;
 
   // REQUEST HOLDING
   logic        aw_held;
@@ -66,7 +66,7 @@ module cfg_regs (
   logic [9:0]  ar_word;
   logic [1:0]  reestimate_passes_written;
   logic [16:0] irq_enable;
-  logic        irq_master;
+  logic        irq_master;            // IRQ_ENABLE[31] inverted
   logic        bvalid_q;
   logic        rvalid_q;
 
@@ -165,7 +165,7 @@ module cfg_regs (
         3'd2: read_value = {28'd0, table_enable};
         3'd3: read_value = core_in_reset_cfg ? {25'd0, rx_in_reset_cfg, 6'b100000} : {25'd0, rx_in_reset_cfg, 1'b0, burst_running, table_in_use};
         3'd4: read_value = {15'd0, irq_status};
-        default: read_value = {irq_master, 14'd0, irq_enable};
+        default: read_value = {~irq_master, 14'd0, irq_enable};
       endcase
     end else if (read_carrier) begin
       read_value = {26'd0, carrier_cfg[6*read_index +: 6]};
@@ -349,9 +349,11 @@ module cfg_regs (
   end
 
   // INTERRUPT
-  // IRQ_ENABLE bit 31 masks the line without touching the per-event enables,
-  // so software can silence the block in one write. It resets to 1, which
-  // keeps the behaviour of revision 0x01 for software that never writes it.
+  // IRQ_ENABLE bit 31 masks the line without touching the per-event enables.
+  // It reads 0 after reset, so software that writes it as 0 keeps the
+  // behaviour of revision 0x01. The flop keeps the enable of revision 0x02
+  // (reset 1) and is written and read inverted, so that it stays one register
+  // of one polarity with the spare flop that holds it in the layout.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       irq_master <= 1'b1;
diff --git a/tb/camas_mud_tb.sv b/tb/camas_mud_tb.sv
index 66ead3b..7011c3a 100644
--- a/tb/camas_mud_tb.sv
+++ b/tb/camas_mud_tb.sv
@@ -62,8 +62,9 @@ module camas_mud_tb;
   localparam logic [11:0] DROP_COUNT_ADDR = 12'h080;
   localparam logic [11:0] RECORD_COUNT_ADDR = 12'h0C0;
   localparam logic [11:0] COEF_ADDR = 12'h800;
-  localparam logic [31:0] ID_VALUE = 32'h4D55_4402;
-  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h8000_0000;
+  localparam logic [31:0] ID_VALUE = 32'h4D55_4403;
+  localparam logic [31:0] IRQ_ENABLE_RESET = 32'h0000_0000;
+  localparam logic [31:0] IRQ_MASK = 32'h8000_0000;
   localparam logic [31:0] IRQ_ENABLE_BITS = 32'h8001_FFFF;
 
   localparam int OKAY = 0;
@@ -689,7 +690,7 @@ module camas_mud_tb;
   bit r_held = 0;
   logic [1:0] b_held_resp;
   logic [33:0] r_held_value;
-  bit irq_masked = 0;              // IRQ_ENABLE bit 31 is clear, so cfg_irq must stay low
+  bit irq_masked = 0;              // IRQ_ENABLE bit 31 is set, so cfg_irq must stay low
   bit bvalid_before = 0;
   logic irq_before = 0;
   longint bvalid_rise_edge = 0;    // clk_cfg edge that raised cfg_bvalid
@@ -716,7 +717,7 @@ module camas_mud_tb;
         end
         if (cfg_bvalid && $isunknown(cfg_bresp)) fail("cfg_bresp unknown");
         if (cfg_rvalid && $isunknown({cfg_rresp, cfg_rdata})) fail("read response unknown");
-        if (irq_masked && cfg_irq !== 1'b0) fail("cfg_irq high while IRQ_ENABLE bit 31 is clear");
+        if (irq_masked && cfg_irq !== 1'b0) fail("cfg_irq high while IRQ_ENABLE bit 31 is set");
         b_held = cfg_bvalid && !cfg_bready;
         b_held_resp = cfg_bresp;
         r_held = cfg_rvalid && !cfg_rready;
@@ -1139,26 +1140,35 @@ module camas_mud_tb;
     if (irq == 0) fail("IRQ_STATUS is empty, so cfg_irq cannot be checked");
     lowest = irq & -irq;
 
-    // Per-event enables under the master bit
-    interrupt_write(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET, 4'hF, 0, "master bit alone");
-    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'b0111, 1, "every enable below a set master bit");
+    // Per-event enables as a revision 0x01 driver writes them
+    interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared by a full word");
+    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'hF, 1, "0x01 driver: seventeen enables in one full word");
     if (cfg_irq !== (irq != 0)) fail($sformatf("cfg_irq %0d with IRQ_STATUS %08h fully enabled", cfg_irq, irq));
+    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
     interrupt_write(IRQ_ENABLE_ADDR, ~irq, 4'b0111, 0, "only the enables of clear status bits");
     interrupt_write(IRQ_ENABLE_ADDR, lowest, 4'b0111, 1, $sformatf("only the enable of status bit %0d", $clog2(lowest)));
 
-    // Masking with status set
-    interrupt_write(IRQ_ENABLE_ADDR, 32'h7FFF_FFFF, 4'b1000, 0, "master bit cleared with status set");
-    reg_expect(IRQ_ENABLE_ADDR, lowest);
+    // Mask with status set
+    interrupt_write(IRQ_ENABLE_ADDR, IRQ_MASK, 4'b1000, 0, "mask set by strobe 3 with status set");
+    reg_expect(IRQ_ENABLE_ADDR, IRQ_MASK | lowest);
     irq_masked = 1;
-    interrupt_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, 4'b0111, 0, "enables written while masked");
-    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
+    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'b0111, 0, "enables written under the mask");
+    reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_BITS);
     irq_masked = 0;
-    interrupt_write(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET, 4'b1000, 1, "master bit set again");
+    interrupt_write(IRQ_ENABLE_ADDR, 32'h7FFF_FFFF, 4'b1000, 1, "mask cleared by strobe 3");
+    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
+
+    // A write of all ones sets the mask with every enable
+    interrupt_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, 4'hF, 0, "all ones written");
     reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_BITS);
+    irq_masked = 1;
+    interrupt_write(IRQ_ENABLE_ADDR, 32'h0000_0000, 4'b0111, 0, "enables cleared under the mask");
+    irq_masked = 0;
+    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'hF, 1, "mask cleared by a full word of enables");
 
     interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared");
     if (cfg_irq !== 1'b0) fail("cfg_irq high with IRQ_ENABLE clear");
-    interrupt_write(IRQ_ENABLE_ADDR, IRQ_ENABLE_BITS, 4'hF, 1, "every enable and the master bit");
+    interrupt_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, 4'hF, 1, "every enable");
     interrupt_write(IRQ_STATUS_ADDR, irq, 4'hF, 0, "IRQ_STATUS cleared");
     reg_expect(IRQ_STATUS_ADDR, 0, irq);
     interrupt_write(IRQ_ENABLE_ADDR, 0, 4'hF, 0, "IRQ_ENABLE cleared with IRQ_STATUS empty");
@@ -1271,7 +1281,7 @@ module camas_mud_tb;
     bring_up(name);
 
     // Record events arrive while the interrupt is masked
-    reg_write(IRQ_ENABLE_ADDR, 32'h0000_FF00);
+    reg_write(IRQ_ENABLE_ADDR, IRQ_MASK | 32'h0000_FF00);
     irq_masked = 1;
     phase = "workload";
     play_until(2 * body_length + COMPLETION_LINES);
@@ -1279,7 +1289,7 @@ module camas_mud_tb;
     check_accounts();
     if (records_total == 0) fail("no records");
     irq_masked = 0;
-    interrupt_write(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET, 4'b1000, 1, "master bit set after records arrived masked");
+    interrupt_write(IRQ_ENABLE_ADDR, 32'h0000_0000, 4'b1000, 1, "mask cleared after records arrived masked");
 
     slot_cycles_max = 0;
     for (int w = 0; w < 256; w++) begin
@@ -1513,18 +1523,29 @@ module camas_mud_tb;
       end
     end
     reg_expect(IRQ_ENABLE_ADDR, IRQ_ENABLE_RESET);
-    reg_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, OKAY, 4'b0001);
-    reg_expect(IRQ_ENABLE_ADDR, 32'h8000_00FF);
-    reg_write(IRQ_ENABLE_ADDR, 32'h0001_0000, OKAY, 4'b0100);
+    reg_write(IRQ_ENABLE_ADDR, 32'h8001_FFFF, OKAY, 4'b0001);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h0000_00FF);
+    reg_write(IRQ_ENABLE_ADDR, 32'h8001_0000, OKAY, 4'b0100);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_00FF);
+    reg_write(IRQ_ENABLE_ADDR, 32'h8000_0000, OKAY, 4'b1000);
     reg_expect(IRQ_ENABLE_ADDR, 32'h8001_00FF);
+    reg_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF, OKAY, 4'b0111);
+    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_FFFF);
     reg_write(IRQ_ENABLE_ADDR, 32'h7FFF_FFFF, OKAY, 4'b1000);
-    reg_expect(IRQ_ENABLE_ADDR, 32'h0001_00FF);
-    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, OKAY, 4'b0111);
     reg_expect(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
-    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF, OKAY, 4'b1000);
+    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
     reg_expect(IRQ_ENABLE_ADDR, 32'h8001_FFFF);
-    reg_write(IRQ_ENABLE_ADDR, 32'hFFFF_0000, OKAY, 4'b0011);
+    reg_write(IRQ_ENABLE_ADDR, 32'h0000_0000, OKAY, 4'b0011);
     reg_expect(IRQ_ENABLE_ADDR, 32'h8001_0000);
+
+    // Writes elsewhere with bit 31 at 0 leave the mask set. Their data comes
+    // first, while the held address is still that of IRQ_ENABLE.
+    axi_write(IRQ_STATUS_ADDR, 32'h0000_0000, 4'hF, resp, 1);
+    if (resp != OKAY) fail($sformatf("IRQ_STATUS write of zero: %s", resp_text(resp)));
+    axi_write(CARRIER_CFG_ADDR + 12'd20, carrier_cfg_value[5], 4'hF, resp, 1);
+    if (resp != OKAY) fail($sformatf("CARRIER_CFG 5 rewritten: %s", resp_text(resp)));
+    reg_expect(IRQ_ENABLE_ADDR, 32'h8001_0000);
+
     reg_write(IRQ_ENABLE_ADDR + 12'd2, 32'h0000_0000);
     reg_expect(IRQ_ENABLE_ADDR + 12'd3, 32'h0000_0000);
     reg_expect(CTRL_ADDR + 12'd1, ctrl_value);
@@ -1612,7 +1633,7 @@ module camas_mud_tb;
   task automatic run_reset_alone();
     longint release_cycle;
     bring_up("workload");
-    reg_write(IRQ_ENABLE_ADDR, 32'h8001_FFFF);
+    reg_write(IRQ_ENABLE_ADDR, 32'h0001_FFFF);
     for (int c = 0; c < 8; c++) allow_reasons(c, 8'b0001_1000);
     play_forever();
 
@@ -1625,8 +1646,8 @@ module camas_mud_tb;
     restore_config();
 
     phase = "cfg reset during a burst, second clk_core edge";
-    reg_write(IRQ_ENABLE_ADDR, 32'h0000_0000, OKAY, 4'b1000);
-    reg_expect(IRQ_ENABLE_ADDR, 32'h0000_0000);
+    reg_write(IRQ_ENABLE_ADDR, IRQ_MASK, OKAY, 4'b1000);
+    reg_expect(IRQ_ENABLE_ADDR, IRQ_MASK);
     wait_burst_running();
     reset_at_edge(3'b010, 1, 1000.0, release_cycle);
     access_after_cfg_release(release_cycle);
@@ -1667,11 +1688,13 @@ module camas_mud_tb;
 
     // The windows opened by slot 6 are still open, and a cfg reset disables
     // every carrier, which drops them with reason 3. The drops then raise
-    // cfg_irq through the per-event enables alone, since the reset sets the
-    // master bit again.
-    phase = "interrupt master bit across a cfg reset";
+    // cfg_irq through the per-event enables alone, since the reset clears
+    // the mask.
+    phase = "interrupt mask across a cfg reset";
     for (int c = 0; c < 8; c++) allow_reasons(c, 8'b0000_1000);
     reg_expect(IRQ_ENABLE_ADDR, 0);
+    reg_write(IRQ_ENABLE_ADDR, IRQ_MASK | 32'h0000_00FF);
+    reg_expect(IRQ_ENABLE_ADDR, IRQ_MASK | 32'h0000_00FF);
     pulse_resets(3'b010, RESET_MIN_NS, release_cycle);
     access_after_cfg_release(release_cycle);
     check_reset_values(0);
diff --git a/tests/unit/front/registers_tb.sv b/tests/unit/front/registers_tb.sv
index c531679..a05c7d0 100644
--- a/tests/unit/front/registers_tb.sv
+++ b/tests/unit/front/registers_tb.sv
@@ -396,13 +396,13 @@ module registers_tb;
     cycles(6);
 
     // RESET VALUES
-    expect_read(12'h000, 32'h4D55_4402, 2'b00, "ID");
+    expect_read(12'h000, 32'h4D55_4403, 2'b00, "ID");
     expect_read(12'h004, 32'h0000_0200, 2'b00, "CTRL reset");
     expect_read(12'h008, 32'h0, 2'b00, "TABLE_EN reset");
-    expect_read(12'h014, 32'h8000_0000, 2'b00, "IRQ_ENABLE reset, master bit set");
+    expect_read(12'h014, 32'h0, 2'b00, "IRQ_ENABLE reset");
     expect_read(12'h05C, 32'h0, 2'b00, "CARRIER_CFG 7 reset");
     expect_read(12'h0C4, 32'd1007, 2'b00, "RECORD_COUNT 1");
-    expect_read(12'h003, 32'h4D55_4402, 2'b00, "address bits 1:0 ignored");
+    expect_read(12'h003, 32'h4D55_4403, 2'b00, "address bits 1:0 ignored");
 
     // THREE ORDERS AND STROBES
     for (int order = 0; order < 3; order++) begin
@@ -424,9 +424,9 @@ module registers_tb;
       expect_read(12'h040 + 12'(4 * c), {26'd0, 6'(c * 9 + 3)}, 2'b00, "CARRIER_CFG read back");
     end
     expect_write(12'h014, 32'hFFFF_FFFF, 4'b0100, 2'b00, "IRQ_ENABLE byte 2");
-    expect_read(12'h014, 32'h8001_0000, 2'b00, "IRQ_ENABLE bit 16 alone, master bit kept");
+    expect_read(12'h014, 32'h0001_0000, 2'b00, "IRQ_ENABLE bit 16 alone");
     expect_write(12'h000, 32'h0, 4'hF, 2'b00, "ID write ignored");
-    expect_read(12'h000, 32'h4D55_4402, 2'b00, "ID unchanged");
+    expect_read(12'h000, 32'h4D55_4403, 2'b00, "ID unchanged");
 
     // UNMAPPED ADDRESSES
     expect_read(12'h018, 32'h0, 2'b11, "0x018");
@@ -496,7 +496,7 @@ module registers_tb;
     cycles(2);
     expect_read(12'h010, 32'h0000_0201, 2'b00, "IRQ_STATUS after clear");
     check(irq == 1'b0, "interrupt falls");
-    expect_write(12'h014, 32'h8000_0200, 4'hF, 2'b00, "enable bit 9");
+    expect_write(12'h014, 32'h0000_0200, 4'hF, 2'b00, "enable bit 9");
     cycles(2);
     check(irq == 1'b1, "bit 9 raises the interrupt");
     expect_write(12'h080, 32'h0, 4'hF, 2'b00, "DROP_COUNT write clears");
@@ -511,11 +511,11 @@ module registers_tb;
       check(clear_widths[i] == 2, $sformatf("clear %0d lasted %0d core edges", i, clear_widths[i]));
     end
 
-    // INTERRUPT MASTER BIT
-    // An event that arrives while bit 31 is clear is kept and raises the
-    // interrupt when bit 31 is set again.
-    irq_write(12'h014, 32'h0000_0008, 4'hF, 1'b0, "bit 3 enabled, master bit cleared");
-    expect_read(12'h014, 32'h0000_0008, 2'b00, "IRQ_ENABLE with the master bit clear");
+    // INTERRUPT MASK
+    // An event that arrives while bit 31 is set is kept and raises the
+    // interrupt when bit 31 is cleared.
+    irq_write(12'h014, 32'h8000_0008, 4'hF, 1'b0, "bit 3 enabled under the mask");
+    expect_read(12'h014, 32'h8000_0008, 2'b00, "IRQ_ENABLE with the mask set");
     changes = irq_changes;
     @(negedge clk_core);
     event_pulse <= 17'h0_0008;
@@ -523,28 +523,44 @@ module registers_tb;
     event_pulse <= '0;
     cycles(6);
     expect_read(12'h010, 32'h0000_0008, 2'b00, "event taken while masked");
+    expect_write(12'h010, 32'h0000_0000, 4'hF, 2'b00, "IRQ_STATUS written with zero under the mask");
+    expect_write(12'h054, 32'h0000_0000, 4'hF, 2'b00, "CARRIER_CFG 5 written under the mask");
+    expect_write(12'h000, 32'h0000_0000, 4'hF, 2'b00, "ID written under the mask");
+    expect_read(12'h014, 32'h8000_0008, 2'b00, "mask kept over writes to other registers");
     check(irq === 1'b0 && irq_changes == changes, "interrupt stays low while masked");
-    irq_write(12'h014, 32'h8000_0000, 4'b1000, 1'b1, "master bit set over a waiting event");
-    expect_read(12'h014, 32'h8000_0008, 2'b00, "master bit set, event enable kept");
+    irq_write(12'h014, 32'h0000_0000, 4'b1000, 1'b1, "mask cleared over a waiting event");
+    expect_read(12'h014, 32'h0000_0008, 2'b00, "mask cleared, event enable kept");
 
     irq_write(12'h014, 32'h0000_0000, 4'b0001, 1'b0, "event enable cleared");
     irq_write(12'h014, 32'h0000_0008, 4'b0001, 1'b1, "event enable set");
-    irq_write(12'h014, 32'h7FFF_FFFF, 4'b1000, 1'b0, "master bit cleared with the event enabled");
-    expect_read(12'h014, 32'h0000_0008, 2'b00, "event enables kept under a cleared master bit");
-    expect_read(12'h010, 32'h0000_0008, 2'b00, "event kept under a cleared master bit");
-    irq_write(12'h014, 32'hFFFF_FFFF, 4'b0111, 1'b0, "strobes 2 to 0 leave the master bit clear");
-    expect_read(12'h014, 32'h0001_FFFF, 2'b00, "event enables written while masked");
-    irq_write(12'h014, 32'hFFFF_FFFF, 4'b1000, 1'b1, "master bit set through strobe 3");
-    expect_read(12'h014, 32'h8001_FFFF, 2'b00, "bits 30 to 17 read zero");
-    irq_write(12'h014, 32'hFFFE_0000, 4'b0111, 1'b0, "strobes 2 to 0 leave the master bit set");
-    expect_read(12'h014, 32'h8000_0000, 2'b00, "master bit alone");
-    irq_write(12'h014, 32'h8000_0008, 4'hF, 1'b1, "master bit and event enable in one write");
+    irq_write(12'h014, 32'h8000_0000, 4'b1000, 1'b0, "mask set through strobe 3 with the event enabled");
+    expect_read(12'h014, 32'h8000_0008, 2'b00, "event enables kept under the mask");
+    expect_read(12'h010, 32'h0000_0008, 2'b00, "event kept under the mask");
+    irq_write(12'h014, 32'h0000_0000, 4'b0111, 1'b0, "strobes 2 to 0 leave the mask set");
+    expect_read(12'h014, 32'h8000_0000, 2'b00, "mask alone");
+    irq_write(12'h014, 32'hFFFF_FFFF, 4'b0111, 1'b0, "event enables written under the mask");
+    expect_read(12'h014, 32'h8001_FFFF, 2'b00, "event enables and mask");
+    irq_write(12'h014, 32'h7FFF_FFFF, 4'b1000, 1'b1, "mask cleared through strobe 3");
+    expect_read(12'h014, 32'h0001_FFFF, 2'b00, "bits 30 to 17 read zero");
+    irq_write(12'h014, 32'hFFFF_FFFF, 4'b0111, 1'b1, "strobes 2 to 0 leave the mask clear");
+    expect_read(12'h014, 32'h0001_FFFF, 2'b00, "mask still clear");
+
+    // Software for revision 0x01 writes the enables as one word with bit 31
+    // at 0, and a write of all ones masks the block.
+    irq_write(12'h014, 32'h0000_0000, 4'hF, 1'b0, "IRQ_ENABLE cleared by a full word");
+    irq_write(12'h014, 32'h0001_FFFF, 4'hF, 1'b1, "0x01 driver: seventeen enables in one full word");
+    expect_read(12'h014, 32'h0001_FFFF, 2'b00, "0x01 driver read-back");
+    irq_write(12'h014, 32'hFFFF_FFFF, 4'hF, 1'b0, "all ones mask the block");
+    expect_read(12'h014, 32'h8001_FFFF, 2'b00, "all ones read back");
+    irq_write(12'h014, 32'h0001_FFFF, 4'hF, 1'b1, "full word with bit 31 at 0 unmasks");
+    irq_write(12'h014, 32'h8000_0008, 4'hF, 1'b0, "mask and event enable in one write");
+    irq_write(12'h014, 32'h0000_0008, 4'hF, 1'b1, "unmask and event enable in one write");
     irq_write(12'h010, 32'h0000_0008, 4'hF, 1'b0, "W1C bit 3");
     expect_read(12'h010, 32'h0, 2'b00, "IRQ_STATUS empty again");
 
     // An event set at either clk_core edge of a clk_cfg cycle reaches the
     // port at the next clk_cfg edge, 12 or 24 ns later.
-    irq_write(12'h014, 32'h8000_0010, 4'hF, 1'b0, "bit 4 enabled");
+    irq_write(12'h014, 32'h0000_0010, 4'hF, 1'b0, "bit 4 enabled");
     for (int at_cfg_edge = 0; at_cfg_edge < 2; at_cfg_edge++) begin
       realtime status_time;
       realtime irq_time;
@@ -573,25 +589,25 @@ module registers_tb;
       irq_write(12'h010, 32'h0000_0010, 4'hF, 1'b0, "W1C bit 4");
     end
 
-    // MASTER BIT AGAINST AN EVENT
+    // MASK AGAINST AN EVENT
     // The event sets its bit at the clk_core edge that writes bit 31 or at
     // the one 12 ns before. The port follows the written bit from the next
     // clk_cfg edge, and the bit stays set. An event 12 ns before a mask meets
     // the old bit 31 at the write edge, so the interrupt is high for that one
     // cycle.
     for (int n = 0; n < 4; n++) begin
-      logic   master;
+      logic   mask;
       longint accepted;
       int     moves;
-      master = n[1];
-      moves = master ? 1 : (n[0] ? 0 : 2);
-      irq_write(12'h014, {~master, 31'h20}, 4'hF, 1'b0, "bit 5 enabled");
+      mask = n[1];
+      moves = mask ? (n[0] ? 0 : 2) : 1;
+      irq_write(12'h014, {~mask, 31'h20}, 4'hF, 1'b0, "bit 5 enabled");
       changes = irq_changes;
       @(negedge clk_cfg);
       awvalid <= 1'b1;
       awaddr <= 12'h014;
       wvalid <= 1'b1;
-      wdata <= {master, 31'h20};
+      wdata <= {mask, 31'h20};
       wstrb <= 4'hF;
       bready <= 1'b1;
       @(posedge clk_cfg);
@@ -607,13 +623,13 @@ module registers_tb;
       cycles(4);
       bready <= 1'b0;
       check(bvalid_edge == accepted + 1, "write taken at the edge after its acceptance");
-      check(irq === master && irq_changes - changes == moves && (moves == 0 || irq_edge == bvalid_edge + 1),
+      check(irq === !mask && irq_changes - changes == moves && (moves == 0 || irq_edge == bvalid_edge + 1),
             $sformatf("bit 31 written %b with an event %0d ns before: interrupt %b, moved %0d times, last %0d edges after the response",
-                      master, n[0] ? 0 : 12, irq, irq_changes - changes, irq_edge - bvalid_edge));
+                      mask, n[0] ? 0 : 12, irq, irq_changes - changes, irq_edge - bvalid_edge));
       expect_read(12'h010, 32'h0000_0020, 2'b00, "event set against a write of bit 31");
       irq_write(12'h010, 32'h0000_0020, 4'hF, 1'b0, "W1C bit 5");
     end
-    expect_write(12'h014, 32'h8000_0000, 4'hF, 2'b00, "master bit alone");
+    expect_write(12'h014, 32'h0000_0000, 4'hF, 2'b00, "IRQ_ENABLE cleared");
 
     // BACK-PRESSURE
     fork
@@ -715,7 +731,7 @@ module registers_tb;
     awvalid <= 1'b1;
     awaddr <= 12'h014;
     wvalid <= 1'b1;
-    wdata <= 32'h0;
+    wdata <= 32'h8000_0000;
     wstrb <= 4'hF;
     bready <= 1'b0;
     repeat (2) @(negedge clk_cfg);
@@ -729,8 +745,8 @@ module registers_tb;
     rst_cfg_port_n = 1'b1;
     repeat (4) @(negedge clk_cfg);
     check(!bvalid && !rvalid, "responses dropped by a cfg reset");
-    expect_read(12'h000, 32'h4D55_4402, 2'b00, "ID after a cfg reset with responses waiting");
-    expect_read(12'h014, 32'h8000_0000, 2'b00, "master bit set again after it was written 0");
+    expect_read(12'h000, 32'h4D55_4403, 2'b00, "ID after a cfg reset with responses waiting");
+    expect_read(12'h014, 32'h0, 2'b00, "mask cleared by a cfg reset after it was written 1");
 
     // CFG RESET DURING A WRITE
     // The reset is asserted at each clk_core edge of a coefficient write. The
@@ -782,21 +798,21 @@ module registers_tb;
     end
     expect_read(12'h004, 32'h0000_0200, 2'b00, "CTRL back to its reset value");
     expect_read(12'h044, 32'h0, 2'b00, "CARRIER_CFG back to zero");
-    expect_read(12'h014, 32'h8000_0000, 2'b00, "IRQ_ENABLE back to its reset value");
+    expect_read(12'h014, 32'h0, 2'b00, "IRQ_ENABLE back to its reset value");
 
-    // MASTER BIT THROUGH A CFG RESET
+    // MASK THROUGH A CFG RESET
     @(negedge clk_core);
     event_pulse <= 17'h0_0100;
     @(negedge clk_core);
     event_pulse <= '0;
-    irq_write(12'h014, 32'h0000_0100, 4'hF, 1'b0, "record enable with the master bit clear");
-    expect_read(12'h014, 32'h0000_0100, 2'b00, "master bit clear before a cfg reset");
+    irq_write(12'h014, 32'h8000_0100, 4'hF, 1'b0, "record enable under the mask");
+    expect_read(12'h014, 32'h8000_0100, 2'b00, "mask set before a cfg reset");
     rst_cfg_port_n = 1'b0;
     repeat (10) @(negedge clk_cfg);
     check(irq == 1'b0, "interrupt low in a cfg reset");
     rst_cfg_port_n = 1'b1;
     repeat (4) @(negedge clk_cfg);
-    expect_read(12'h014, 32'h8000_0000, 2'b00, "master bit set by a cfg reset after it was written 0");
+    expect_read(12'h014, 32'h0, 2'b00, "mask cleared by a cfg reset");
     expect_read(12'h010, 32'h0000_0100, 2'b00, "event kept over a cfg reset");
     check(irq == 1'b0, "interrupt low with the event enables at reset");
     irq_write(12'h014, 32'h0000_0100, 4'b0010, 1'b1, "record enable alone after a cfg reset");
