--- a/model/emu_core.c
+++ b/model/emu_core.c
@@ -174,11 +174,22 @@
       emu_commit(emu);
     return 0;
   }
-  if (address == REG_INT_STATUS || address == REG_INT_ENABLE)
+  if (address == REG_INT_STATUS) {
+    emu->int_status &= ~(data & INT_BITS);
     return 0;
+  }
+  if (address == REG_INT_ENABLE) {
+    emu->int_enable = data & INT_BITS;
+    return 0;
+  }
   return 1;
 }
 
+int emu_irq(const emu_t *emu)
+{
+  return (emu->int_status & emu->int_enable) != 0;
+}
+
 void emu_commit(emu_t *emu)
 {
   memcpy(emu->committed, emu->working, sizeof emu->working);
@@ -705,6 +716,9 @@
   for (int k = 0; k < RECORD_BEATS; k++)
     emit(emu, 0, k == RECORD_BEATS - 1, record[k]);
 
+  // Raise the record's interrupts
+  emu->int_status |= INT_FRAME_DONE | (flags & 2u ? INT_SOLVE_FAILED : 0u);
+
   if (emu->hooks.on_frame) {
     emu_frame_info_t frame;
     memset(&frame, 0, sizeof frame);
@@ -761,6 +775,7 @@
   emu->in_frame = 0;
   emu->has_previous = 0;
   emu->malformed_frames++;
+  emu->int_status |= INT_MALFORMED;
 }
 
 // Take one pixel beat
--- a/model/emu_model.c
+++ b/model/emu_model.c
@@ -184,6 +184,26 @@
     .write_count = 21,
     .malformed_frame = -1,
   },
+  {
+    .name = "solve_failed", .scene = &workload_scene, .frames = 4,
+    .lanes = {1, 2}, .lane_count = 2,
+    .writes = {
+      {0, REG_FOCAL, 0x00000A00},
+      {0, REG_INV_FOCAL, 0x0000CCCD},
+      {0, REG_CENTER, 0x0077009F},
+      {0, REG_PASSES, 0x00000000},
+      {1, REG_LEVEL0, 0x00004C29},
+      {1, REG_DAMPING, 0x00000000},
+      {2, REG_LEVEL0, 0x00000829},
+      {2, REG_DAMPING, 0x00010000},
+      {3, REG_LEVEL0, 0x00004C29},
+      {3, REG_LEVEL1, 0x00014C29},
+      {3, REG_LEVEL2, 0x00024C29},
+      {3, REG_DAMPING, 0x00000000},
+    },
+    .write_count = 12,
+    .malformed_frame = -1,
+  },
 };
 
 #define CASE_COUNT ((int)(sizeof cases / sizeof cases[0]))
@@ -784,7 +804,7 @@
         "                 [--trace FRAME LEVEL PASS X Y] [--dump] [--saturations]\n"
         "       emu_model replay PATH... [--trace FRAME LEVEL PASS X Y] [--dump]\n"
         "       emu_model selftest\n"
-        "cases: workload quick conflict commit malformed limits\n"
+        "cases: workload quick conflict commit malformed limits solve_failed\n"
         "PASS is 0 to 3 for an estimation pass, or final (with LEVEL 0)\n",
         stderr);
   exit(2);
--- a/model/emu_model.h
+++ b/model/emu_model.h
@@ -38,6 +38,12 @@
 #define REG_RHO_LIMITS 0x048
 #define REG_COUNT 19
 
+// Interrupt bits of INT_STATUS and INT_ENABLE
+#define INT_FRAME_DONE 0x1u
+#define INT_MALFORMED 0x2u
+#define INT_SOLVE_FAILED 0x4u
+#define INT_BITS 0x7u
+
 // Saturation sites
 enum {
   SITE_XN, SITE_YN, SITE_XX, SITE_YY, SITE_XY,
@@ -181,6 +187,8 @@
   // register bank
   uint32_t working[REG_COUNT];
   uint32_t committed[REG_COUNT];
+  uint32_t int_status;
+  uint32_t int_enable;
 
   // pixel stream
   int in_frame;
@@ -213,6 +221,7 @@
 void emu_reset(emu_t *emu, int lanes);
 int emu_apb_write(emu_t *emu, uint32_t address, uint32_t data);
 void emu_commit(emu_t *emu);
+int emu_irq(const emu_t *emu);
 void emu_decode(const uint32_t *registers, emu_config_t *config);
 void emu_pixel_beat(emu_t *emu, int tuser, int tlast, uint64_t data);
 
