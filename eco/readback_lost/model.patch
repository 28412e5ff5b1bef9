--- a/model/aucuba_model.py
+++ b/model/aucuba_model.py
@@ -12,7 +12,7 @@
 ESTIMATE_RANK = 8
 MAX_CLUSTER = 16
 
-VERSION = 0x0A51
+VERSION = 0x0A52
 LATENCY_RESET = 0x0010
 LATENCY_MIN = 4
 
@@ -20,6 +20,7 @@
 ADDR_LATENCY = 0x001
 ADDR_PED_STEP = 0x002
 ADDR_BIST_STATUS = 0x003
+READ_LOST = 0x0400
 ADDR_FIR = 0x010
 ADDR_PEDESTAL = 0x400
 ADDR_THRESHOLD = 0x800
@@ -123,6 +124,7 @@
         self.latency = LATENCY_RESET
         self.ped_step = 0
         self.bist_status = 0
+        self.read_lost = False
         self.fir = [[64 if tap == 0 else 0 for tap in range(self.fir_taps)]
                     for lane in range(LANES)]
 
@@ -132,7 +134,7 @@
             self.tables_undefined()
 
     def reset_sys(self):
-        """Registers and tables keep their contents."""
+        """Registers, the read-back lost flag and tables keep their contents."""
 
     def reset_both(self):
         self.reset_registers()
@@ -154,7 +156,7 @@
         if address == ADDR_PED_STEP:
             return self.ped_step
         if address == ADDR_BIST_STATUS:
-            return self.bist_status
+            return self.bist_status | (READ_LOST if self.read_lost else 0)
         if ADDR_FIR <= address < ADDR_FIR + 8 * LANES:
             lane, tap = divmod(address - ADDR_FIR, 8)
             if tap < self.fir_taps:
@@ -204,9 +206,15 @@
             if not (is_table and table_locked):
                 self.write(address, data)
         elif op == OP_READ:
-            if (is_table and table_locked) or reads_waiting >= 4:
+            if is_table and table_locked:
                 return ('drop',)
-            return ('read', address, self.read(address))
+            if reads_waiting >= 4:
+                self.read_lost = True
+                return ('drop',)
+            value = self.read(address)
+            if address == ADDR_BIST_STATUS:
+                self.read_lost = False
+            return ('read', address, value)
         elif op == OP_FILL:
             if not table_locked:
                 self.fill(address, data)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -425,6 +425,14 @@
     case.token(token)
 
 
+def hold_four_reads(case):
+    """Four read-back records left waiting, with tok_in held low."""
+    case.token(TOKEN_LOW)
+    case.wait(8)
+    for address in (model.ADDR_VERSION, model.ADDR_LATENCY, model.ADDR_PED_STEP, model.ADDR_FIR):
+        case.read(address)
+
+
 # Runs
 
 def case_frames(fir_taps, seed):
@@ -771,6 +779,44 @@
                     model.ADDR_THRESHOLD + 8, model.ADDR_PEDESTAL + 300):
         case.read(address)
         case.quiet()
+
+    # Read-back lost flag. The fourth queued read and reads that are not for
+    # this chip leave it clear.
+    hold_four_reads(case)
+    case.read(model.ADDR_LATENCY, chip_id=CHIP_ID ^ 0x3, expect_drop=True)
+    case.read(model.ADDR_LATENCY, broadcast=1, expect_drop=True)
+    case.read(model.ADDR_LATENCY, bad_parity=True, expect_drop=True)
+    case.token(TOKEN_HIGH)
+    case.quiet()
+    case.read(model.ADDR_BIST_STATUS)
+    case.quiet()
+
+    # A register or table read that finds four waiting sets it. A queued read
+    # of another register keeps it, and the first read of 0x003 clears it.
+    for address in (model.ADDR_LATENCY, model.ADDR_THRESHOLD + 9):
+        hold_four_reads(case)
+        case.read(address, expect_drop=True)
+        case.wait(20)
+        case.token(TOKEN_HIGH)
+        case.quiet()
+        case.read(model.ADDR_VERSION)
+        case.read(model.ADDR_BIST_STATUS)
+        case.read(model.ADDR_BIST_STATUS)
+        case.quiet()
+
+    # During a fill, a table read that finds four waiting leaves it clear and
+    # a register read sets it
+    for address in (model.ADDR_THRESHOLD + 9, model.ADDR_LATENCY):
+        hold_four_reads(case)
+        case.packet(model.OP_FILL, model.ADDR_PEDESTAL, 0x0040)
+        case.read(address, expect_drop=True)
+        case.busy(0, 400)
+        case.table_locked = False
+        case.token(TOKEN_HIGH)
+        case.quiet()
+        case.read(model.ADDR_BIST_STATUS)
+        case.read(model.ADDR_BIST_STATUS)
+        case.quiet()
     case.end()
     return case
 
@@ -1243,6 +1289,20 @@
     case.read(model.ADDR_BIST_STATUS)
     case.quiet()
 
+    # While a BIST is pending, a table read that finds four read-backs
+    # waiting leaves the read-back lost flag clear and a register read sets it
+    for address in (model.ADDR_PEDESTAL + 9, model.ADDR_LATENCY):
+        hold_four_reads(case)
+        case.bist()
+        case.check_busy(1, 2)
+        case.read(address, expect_drop=True)
+        case.wait(20)
+        case.token(TOKEN_HIGH)
+        case.bist_finished()
+        case.read(model.ADDR_BIST_STATUS)
+        case.read(model.ADDR_BIST_STATUS)
+        case.quiet()
+
     # Each fault sets the flag of its own macro alone, from a core reset
     for macro, kind, address, other, bit in BIST_FAULTS:
         case.reset(RESET_CORE)
@@ -1373,6 +1433,18 @@
     case.trigger(small)
     case.quiet()
 
+    # The read-back lost flag stays through a system reset alone and is
+    # cleared by a core reset
+    for kind in (RESET_SYS, RESET_CORE, RESET_BOTH):
+        hold_four_reads(case)
+        case.read(model.ADDR_PED_STEP, expect_drop=True)
+        case.wait(20)
+        case.reset(kind, length=24)
+        case.busy(0, 40)
+        case.token(TOKEN_HIGH)
+        case.read(model.ADDR_BIST_STATUS)
+        case.quiet()
+
     # Test mode, then back through a reset of both domains
     case.token(TOKEN_LOW)
     case.test_mode()
