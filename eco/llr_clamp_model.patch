--- a/model/mapd_model.c
+++ b/model/mapd_model.c
@@ -287,6 +287,13 @@
     build_levels(next);
 }
 
+/* An LLR leaves in -31 to +31 (release 1.4): the decoder behind llr_data codes
+   a sign and a 5-bit magnitude. The lanes' own LLRs keep -32. */
+static int clamp_output(int llr)
+{
+    return llr < -31 ? -31 : llr;
+}
+
 static void free_state(struct model_state *state)
 {
     int a;
@@ -410,8 +417,8 @@
             int slot;
 
             for (slot = 0; slot < 2; slot++) {
-                word |= (uint32_t)(state.llr[MAPD_I][t + slot] & 63) << (12 * slot);
-                word |= (uint32_t)(state.llr[MAPD_Q][t + slot] & 63) << (12 * slot + 6);
+                word |= (uint32_t)(clamp_output(state.llr[MAPD_I][t + slot]) & 63) << (12 * slot);
+                word |= (uint32_t)(clamp_output(state.llr[MAPD_Q][t + slot]) & 63) << (12 * slot + 6);
             }
             llr_words[b * (MAPD_DECIDED / 2) + i] = word;
         }
