--- a/model/case_builder.py
+++ b/model/case_builder.py
@@ -18,7 +18,7 @@
 GAP_BEFORE = 6
 GAP_AFTER = 6
 EARLY_CYCLES = 32768
-LATE_CYCLES = 128500
+LATE_CYCLES = 128775
 AXI_OP_CYCLES = 24
 MAGIC = 0x41435154
 
--- a/model/cases.py
+++ b/model/cases.py
@@ -378,11 +378,23 @@
     for address in reserved_addresses():
         case.write(address, 0xFFFFFFFF)
         case.read(address, 0)
+    # The first epoch would have been late under the bound of 128,500 cycles
     case.label("late bound")
-    case.place_epoch(LATE_CYCLES)
+    case.place_epoch(128_501)
     case.read(ERROR, 0)
     case.read(STATUS, 0x1, 0x3)
     case.read(TIME, 48)
+    case.place_epoch(LATE_CYCLES)
+    case.read(ERROR, 0)
+    case.read(STATUS, 0x1, 0x3)
+    case.read(TIME, 49)
+    case.label("late epoch")
+    case.place_epoch(LATE_CYCLES + 1)
+    case.read(ERROR, 0x2)
+    case.read(STATUS, 0x0, 0x3)
+    case.read(TIME, 50)
+    case.write(ERROR, 0x2)
+    case.read(ERROR, 0)
     case.read(CTRL, 0)
     case.read(QUANT, 64)
     case.read(LEVELS, 256)
--- a/tests/cases/registers/case.hex
+++ b/tests/cases/registers/case.hex
@@ -5,11 +5,11 @@
 00000001
 000003e8
 0000000a
-00002146
+0000216d
 00000000
 00000005
 00000000
-00000a82
+00001266
 000007d0
 000007d0
 000007d0
@@ -8500,7 +8500,7 @@
 6c617465
 20626f75
 6e642020
-1301f5f4
+1301f5f5
 00000001
 0400000c
 00000000
@@ -8514,6 +8514,45 @@
 00000030
 ffffffff
 00000000
+1301f707
+00000001
+0400000c
+00000000
+ffffffff
+00000000
+04000008
+00000001
+00000003
+00000000
+04000010
+00000031
+ffffffff
+00000000
+0f000003
+6c617465
+2065706f
+63682020
+1301f708
+00000001
+0400000c
+00000002
+ffffffff
+00000000
+04000008
+00000000
+00000003
+00000000
+04000010
+00000032
+ffffffff
+00000000
+0300000c
+00000002
+000000f0
+0400000c
+00000000
+ffffffff
+00000000
 04000004
 00000000
 ffffffff
--- a/tests/cases/late_bound/case.hex
+++ b/tests/cases/late_bound/case.hex
@@ -9,7 +9,7 @@
 00000000
 00000003
 00000000
-00000c4c
+00000c51
 000c3500
 000c67c8
 000cd910
@@ -74,7 +74,7 @@
 61746520
 626f756e
 64202020
-1301f5f4
+1301f707
 00000001
 0400000c
 00000000
@@ -97,7 +97,7 @@
 61746520
 626f756e
 64202020
-1301f5f5
+1301f708
 00000001
 0400000c
 00000002
