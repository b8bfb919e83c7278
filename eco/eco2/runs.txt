# Tick-order runs of ECO 2, one plusargs entry a line
+test=order_planes
+test=order_edge
+test=order_markers
+test=order_late
+test=order_overflow
+test=order_timeout
+test=order_close
+test=order_mbist
+test=order_clear
+test=order_reset
+test=order_shower
