--- a/tb/acq_tb.sv
+++ b/tb/acq_tb.sv
@@ -478,6 +478,8 @@
     // ========================================================================
 
     longint response_cycle;
+    longint raise_cycle;
+    longint accept_cycle;
 
     task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              output logic [1:0] response, output logic done);
@@ -485,6 +487,7 @@
         done = 1'b0;
         response = 2'b11;
         @(posedge axi_clk);
+        raise_cycle = cycle;
         s_axi_awaddr <= #(DRIVE_NS) address;
         s_axi_wdata <= #(DRIVE_NS) data;
         s_axi_wstrb <= #(DRIVE_NS) strobe;
@@ -495,6 +498,7 @@
             @(posedge axi_clk);
             waited = waited + 1;
         end while (!(s_axi_awready && s_axi_awvalid) && waited < AXI_TIMEOUT && axi_rst_n);
+        accept_cycle = cycle;
         s_axi_awvalid <= #(DRIVE_NS) 1'b0;
         s_axi_wvalid <= #(DRIVE_NS) 1'b0;
         if (!axi_rst_n) begin
@@ -1059,6 +1063,40 @@
         placed_epoch_cycle = -1;
     endtask
 
+    // TIME write whose handshake comes `offset` clk cycles before an epoch placed as by
+    // place_epoch. The write is raised as many cycles ahead as the last write took to be
+    // accepted. Handshakes fall on axi_clk edges only, so a loose placement moves the
+    // epoch one cycle later where the offset needs it.
+    task automatic time_at_epoch(input int cycles, input logic kept, input logic loose, input int offset,
+                                 input logic [31:0] value);
+        longint target;
+        longint accept;
+        longint raise;
+        target = epoch_cycle + longint'(cycles);
+        if (loose && ((target - longint'(offset) - accept_cycle) % 2 != 0)) begin
+            target = target + 1;
+        end
+        accept = target - longint'(offset);
+        raise = accept - (accept_cycle - raise_cycle);
+        if (raise_cycle <= 0 || (raise - raise_cycle) % 2 != 0 || raise - 2 <= cycle) begin
+            fail($sformatf("TIME write %0d cycles before the epoch cannot be placed", offset));
+            return;
+        end
+        placed_epoch_kept = kept;
+        placed_epoch_cycle = target;
+        while (cycle < raise - 2) begin
+            @(posedge axi_clk);
+        end
+        write_check(12'h010, value, 4'hF, 2'b00);
+        if (accept_cycle != accept) begin
+            fail($sformatf("TIME write accepted %0d cycles before the epoch, not %0d", target - accept_cycle, offset));
+        end
+        while (cycle <= target) begin
+            @(posedge clk);
+        end
+        placed_epoch_cycle = -1;
+    endtask
+
     // ========================================================================
     // Program
     // ========================================================================
@@ -1184,6 +1222,11 @@
                     place_epoch(immediate, case_words[pc + 1][0]);
                     pc = pc + 2;
                 end
+                8'h14: begin
+                    time_at_epoch(immediate, case_words[pc + 2][8], case_words[pc + 2][16],
+                                  int'($signed(case_words[pc + 2][7:0])), case_words[pc + 1]);
+                    pc = pc + 3;
+                end
                 8'h11: begin
                     read_range(12'(immediate), int'(case_words[pc + 1][15:8]), int'(case_words[pc + 1][7:0]),
                                case_words[pc + 2], case_words[pc + 3]);
@@ -1221,6 +1264,8 @@
         epoch_cycle = 0;
         placed_epoch_cycle = -1;
         placed_epoch_kept = 1'b1;
+        raise_cycle = 0;
+        accept_cycle = 0;
         cycle = 0;
         ready_mode = 0;
         ready_lfsr = 16'hACE1;
--- a/model/case_builder.py
+++ b/model/case_builder.py
@@ -60,6 +60,7 @@
 OP_READ_RANGE = 0x11
 OP_MARK = 0x12
 OP_PLACE_EPOCH = 0x13
+OP_TIME_AT_EPOCH = 0x14
 
 # Slot events
 EV_EPOCH = 1
@@ -312,6 +313,17 @@
         if kept:
             self.placed_cycles += cycles
 
+    def time_at_epoch(self, cycles, offset, value, kept=True, loose=False):
+        """TIME write whose handshake comes `offset` clk cycles before an epoch placed as by place_epoch.
+
+        A loose epoch may come one cycle later, so that the handshake falls on an axi_clk edge."""
+        assert self.position == len(self.epoch_slots) and not self._running()
+        self.emit((OP_TIME_AT_EPOCH << 24) | cycles, value, (int(loose) << 16) | (int(kept) << 8) | (offset & 0xFF))
+        self._advance(AXI_OP_CYCLES)
+        self.time_writes.append((self.position, value & 0x7FF))
+        if kept:
+            self.placed_cycles += cycles + int(loose)
+
     def end(self):
         self.emit(OP_END << 24)
 
--- a/model/cases.py
+++ b/model/cases.py
@@ -273,11 +273,16 @@
 # Every reset pulse of the power-on ends before the first clock edge
 TEST_MODE_POWER_ON_PS = (2000, 2000, 2000)
 
+# A TIME write whose handshake falls at the clk edge where the bench drives
+# trk_epoch is accepted one cycle before that epoch is forwarded, and the epoch
+# still takes the pending time. Offsets of other writes count from this one.
+TIME_MEETS_EPOCH = 0
+
 
 def registers():
     case = Case("registers", "register map, reset values and SLVERR cases", satellites=[], noise_amplitude=256,
                 power_on_ps=TEST_MODE_POWER_ON_PS, test_mode_power_on=True)
-    case.epochs(3, slots=QUICK_MS, start=1500)
+    case.epochs(2, slots=QUICK_MS, start=1500)
     case.label("reset values after a test-mode reset")
     reset_values(case)
     case.reset(RESET_CORE | RESET_AXI | RESET_SMP, RESET_MIN_CORE_PS)
@@ -340,19 +345,40 @@
     case.write(JOB, 0xDEAD, response=SLVERR)
     case.read(LEVELS, 256)
     case.read(ERROR, 0x8)
+    case.read(STATUS, 0x48, 0x4C)
     case.write(ERROR, 0x7)
     case.read(ERROR, 0x8)
     case.write(ERROR, 0x8)
     case.read(ERROR, 0)
+    case.read(STATUS, 0x08, 0x4C)
 
     case.label("time")
     case.wait_epoch(1, 500)
+    case.write(TIME, 1111)
+    case.read(STATUS, 0x2, 0x43)
+    case.read(ERROR, 0)
+    case.label("time written over a pending time")
     case.write(TIME, 1234)
-    case.read(STATUS, 0x2, 0x3)
+    case.read(ERROR, 0x10)
+    case.read(STATUS, 0x42, 0x43)
+    case.write(ERROR, 0x0F)
+    case.write(ERROR, 0)
+    case.read(ERROR, 0x10)
+    case.write(ERROR, 0x10)
+    case.read(ERROR, 0)
+    case.read(STATUS, 0x2, 0x43)
     case.wait_epoch(2, 500)
-    case.read(STATUS, 0x1, 0x3)
+    case.read(STATUS, 0x1, 0x43)
     case.read(TIME, 1234)
-    case.wait_epoch(3, 500)
+    case.label("time written after the epoch")
+    case.write(TIME, 1235)
+    case.read(ERROR, 0)
+    case.read(STATUS, 0x3, 0x43)
+    # An epoch forwarded in the cycle in which the write is accepted takes the pending time
+    case.label("time accepted in the epoch's cycle")
+    case.time_at_epoch(EARLY_CYCLES, TIME_MEETS_EPOCH - 1, 1998, loose=True)
+    case.read(ERROR, 0)
+    case.read(STATUS, 0x3, 0x43)
     case.read(TIME, 1235)
 
     case.label("clear")
@@ -361,11 +387,21 @@
     case.read(pass_counter(2), 0)
     case.read(ERROR, 0)
 
+    # A dropped epoch takes no pending time
+    case.label("time written at a dropped epoch")
+    case.time_at_epoch(20_000, TIME_MEETS_EPOCH, 1999, kept=False, loose=True)
+    case.read(ERROR, 0x14)
+    case.read(TIME, 1235)
+    case.write(ERROR, 0x14)
+    case.read(ERROR, 0)
+
     # One cycle inside each bound of the epoch monitor, timed from the last forwarded epoch
     case.label("early bound")
     case.place_epoch(EARLY_CYCLES - 1, kept=False)
     case.read(ERROR, 0x4)
+    case.read(STATUS, 0x40, 0x40)
     case.write(ERROR, 0x4)
+    case.read(STATUS, 0, 0x40)
     case.read(TIME, 1235)
     case.label("reserved addresses")
     for address in reserved_addresses():
@@ -374,24 +410,29 @@
 
     # The epochs at the late bound also carry the time count through its wrap.
     # The first one would have been late under the bound of 128,500 cycles.
-    case.label("late bound")
-    case.write(TIME, 1999)
-    case.place_epoch(128_501)
+    # The first comes a cycle after a TIME write is accepted and still takes the
+    # pending 1,999. The second comes two cycles after its write, which has
+    # replaced the pending time by then.
+    case.label("late bound, time accepted a cycle before")
+    case.time_at_epoch(128_501, TIME_MEETS_EPOCH, 1500)
     case.read(ERROR, 0)
-    case.read(STATUS, 0x1, 0x3)
+    case.read(STATUS, 0x3, 0x43)
     case.read(TIME, 1999)
-    case.write(TIME, 2047)
-    case.place_epoch(LATE_CYCLES)
-    case.read(ERROR, 0)
-    case.read(STATUS, 0x1, 0x3)
+    case.label("late bound, time accepted two cycles before")
+    case.time_at_epoch(LATE_CYCLES, TIME_MEETS_EPOCH + 1, 2047)
+    case.read(ERROR, 0x10)
+    case.read(STATUS, 0x41, 0x43)
     case.read(TIME, 47)
+    case.write(ERROR, 0x10)
+    case.read(ERROR, 0)
     case.label("late epoch")
     case.place_epoch(LATE_CYCLES + 1)
     case.read(ERROR, 0x2)
-    case.read(STATUS, 0x0, 0x3)
+    case.read(STATUS, 0x40, 0x43)
     case.read(TIME, 48)
     case.write(ERROR, 0x2)
     case.read(ERROR, 0)
+    case.read(STATUS, 0, 0x40)
     case.read(CTRL, 0)
     case.read(QUANT, 64)
     case.read(LEVELS, 256)
@@ -664,9 +705,11 @@
     case.check_order(12)
     for pending in wave[4:]:
         case.job_done(pending, records_pulse)
+    case.label("invalid millisecond flag alone")
     case.read(ERROR, 0x1)
+    case.read(STATUS, 0x41, 0x43)
     case.write(ERROR, 0x1)
-    case.read(STATUS, 0x1, 0x3)
+    case.read(STATUS, 0x1, 0x43)
 
     # Cluster 0's jobs end here too, in their second window
     case.label("missing epoch")
@@ -726,7 +769,12 @@
     case.write(BIAS0, 7)
     case.write(CTRL, 1)
     case.write(JOB, 1)
-    case.reset_access(RESET_CORE, RESET_MIN_CORE_PS, QUANT, 64)
+    case.write(TIME, 5)
+    case.write(TIME, 6)
+    case.read(ERROR, 0x10)
+    case.read(STATUS, 0x42, 0x43)
+    case.reset_access(RESET_CORE, RESET_MIN_CORE_PS, ERROR, 0)
+    case.read(STATUS, STATUS_IDLE, 0xFFFF007F)
     expect_reset_state(case)
     case.label("AXI reset alone")
     case.write(QUANT, 99)
--- a/tests/cases/epoch_faults/case.hex
+++ b/tests/cases/epoch_faults/case.hex
@@ -5,7 +5,7 @@
 00000035
 000003e8
 00000040
-0000023d
+0000024a
 0000002c
 0000001c
 00000000
@@ -625,16 +625,29 @@
 0500000c
 0000000e
 0b00000c
+0f000008
+696e7661
+6c696420
+6d696c6c
+69736563
+6f6e6420
+666c6167
+20616c6f
+6e652020
 0400000c
 00000001
 ffffffff
 00000000
+04000008
+00000041
+00000043
+00000000
 0300000c
 00000001
 000000f0
 04000008
 00000001
-00000003
+00000043
 00000000
 0f000004
 6d697373
--- a/tests/cases/registers/case.hex
+++ b/tests/cases/registers/case.hex
@@ -4,12 +4,12 @@
 00000100
 00000001
 000003e8
-00000006
-0000215d
+00000004
+000021f5
 00000000
-00000003
+00000002
 00000000
-00000fcc
+00000fc7
 000007d0
 000007d0
 000007d0
@@ -35,16 +35,6 @@
 00000000
 00000000
 00000000
-0000276e
-00000002
-0000000c
-00000000
-00000000
-00002774
-00000001
-00000000
-00000000
-00000000
 0f000009
 72657365
 74207661
@@ -1442,6 +1432,10 @@
 00000008
 ffffffff
 00000000
+04000008
+00000048
+0000004c
+00000000
 0300000c
 00000007
 000000f0
@@ -1456,29 +1450,116 @@
 00000000
 ffffffff
 00000000
+04000008
+00000008
+0000004c
+00000000
 0f000001
 74696d65
 01000001
 020001f4
 03000010
+00000457
+000000f0
+04000008
+00000002
+00000043
+00000000
+0400000c
+00000000
+ffffffff
+00000000
+0f000008
+74696d65
+20777269
+7474656e
+206f7665
+72206120
+70656e64
+696e6720
+74696d65
+03000010
 000004d2
 000000f0
+0400000c
+00000010
+ffffffff
+00000000
+04000008
+00000042
+00000043
+00000000
+0300000c
+0000000f
+000000f0
+0300000c
+00000000
+000000f0
+0400000c
+00000010
+ffffffff
+00000000
+0300000c
+00000010
+000000f0
+0400000c
+00000000
+ffffffff
+00000000
 04000008
 00000002
-00000003
+00000043
 00000000
 01000002
 020001f4
 04000008
 00000001
-00000003
+00000043
 00000000
 04000010
 000004d2
 ffffffff
 00000000
-01000003
-020001f4
+0f000007
+74696d65
+20777269
+7474656e
+20616674
+65722074
+68652065
+706f6368
+03000010
+000004d3
+000000f0
+0400000c
+00000000
+ffffffff
+00000000
+04000008
+00000003
+00000043
+00000000
+0f000009
+74696d65
+20616363
+65707465
+6420696e
+20746865
+2065706f
+63682773
+20637963
+6c652020
+14008000
+000007ce
+000101ff
+0400000c
+00000000
+ffffffff
+00000000
+04000008
+00000003
+00000043
+00000000
 04000010
 000004d3
 ffffffff
@@ -1501,6 +1582,33 @@
 00000000
 ffffffff
 00000000
+0f000008
+74696d65
+20777269
+7474656e
+20617420
+61206472
+6f707065
+64206570
+6f636820
+14004e20
+000007cf
+00010000
+0400000c
+00000014
+ffffffff
+00000000
+04000010
+000004d3
+ffffffff
+00000000
+0300000c
+00000014
+000000f0
+0400000c
+00000000
+ffffffff
+00000000
 0f000003
 6561726c
 7920626f
@@ -1511,9 +1619,17 @@
 00000004
 ffffffff
 00000000
+04000008
+00000040
+00000040
+00000000
 0300000c
 00000004
 000000f0
+04000008
+00000000
+00000040
+00000000
 04000010
 000004d3
 ffffffff
@@ -8454,44 +8570,66 @@
 00000000
 ffffffff
 00000000
-0f000003
+0f00000a
 6c617465
 20626f75
-6e642020
-03000010
-000007cf
-000000f0
-1301f5f5
-00000001
+6e642c20
+74696d65
+20616363
+65707465
+64206120
+6379636c
+65206265
+666f7265
+1401f5f5
+000005dc
+00000100
 0400000c
 00000000
 ffffffff
 00000000
 04000008
-00000001
 00000003
+00000043
 00000000
 04000010
 000007cf
 ffffffff
 00000000
-03000010
+0f00000b
+6c617465
+20626f75
+6e642c20
+74696d65
+20616363
+65707465
+64207477
+6f206379
+636c6573
+20626566
+6f726520
+1401f707
 000007ff
-000000f0
-1301f707
-00000001
+00000101
 0400000c
-00000000
+00000010
 ffffffff
 00000000
 04000008
-00000001
-00000003
+00000041
+00000043
 00000000
 04000010
 0000002f
 ffffffff
 00000000
+0300000c
+00000010
+000000f0
+0400000c
+00000000
+ffffffff
+00000000
 0f000003
 6c617465
 2065706f
@@ -8503,8 +8641,8 @@
 ffffffff
 00000000
 04000008
-00000000
-00000003
+00000040
+00000043
 00000000
 04000010
 00000030
@@ -8517,6 +8655,10 @@
 00000000
 ffffffff
 00000000
+04000008
+00000000
+00000040
+00000000
 04000004
 00000000
 ffffffff
@@ -8590,5 +8732,3 @@
 03e9858f
 000010c0
 682397b2
-000010c0
-db95e06b
--- a/tests/cases/reset_min/case.hex
+++ b/tests/cases/reset_min/case.hex
@@ -5,7 +5,7 @@
 00000029
 000003e8
 0000001c
-000001ab
+000001bd
 0000000c
 0000000e
 00000001
@@ -257,11 +257,29 @@
 03000014
 00000001
 000000f0
+03000010
+00000005
+000000f0
+03000010
+00000006
+000000f0
+0400000c
+00000010
+ffffffff
+00000000
+04000008
+00000042
+00000043
+00000000
 08000001
 0003bb60
-0000001c
-00000040
+0000000c
+00000000
 ffffffff
+04000008
+00000014
+ffff007f
+00000000
 04000004
 00000000
 ffffffff
