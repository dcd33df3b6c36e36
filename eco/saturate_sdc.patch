--- a/flow/sfp_top/func.sdc
+++ b/flow/sfp_top/func.sdc
@@ -104,12 +104,6 @@
 set_output_delay {*}$apb_clock -max 472 [get_ports irq]
 set_output_delay {*}$apb_clock -min 0 [get_ports irq]
 
-# LANE SPARE BITS
-# Every lane drives drn_spare low from a tie cell, so its timing view has no
-# arc to the pin. The constant is stated here, and the collector's register
-# for the bit holds 0 instead of standing untimed.
-set_case_analysis 0 [get_pins u_lane*/drn_spare]
-
 # RESETS
 # Both resets are asynchronous and reach only reset synchronizers in both
 # domains. Their paths are bounded to one core cycle and have no hold check.
--- a/flow/sfp_top/shift.sdc
+++ b/flow/sfp_top/shift.sdc
@@ -50,12 +50,6 @@
 set_output_delay {*}$apb_clock -max 5000 $apb_outputs
 set_output_delay {*}$apb_clock -min 0 $apb_outputs
 
-# LANE SPARE BITS
-# Every lane drives drn_spare low from a tie cell, so its timing view has no
-# arc to the pin. The constant is stated here, and the collector's register
-# for the bit holds 0 instead of standing untimed.
-set_case_analysis 0 [get_pins u_lane*/drn_spare]
-
 # RESETS
 # Both resets are asynchronous and reach only reset synchronizers in both
 # domains. Their paths are bounded to one core cycle and have no hold check.
