# Charge floor runs of ECO 3, beside those of design.json
+test=floor_zero
+test=floor_edge
+test=floor_saturated
+test=floor_write
+test=floor_reset
+test=floor_shower
