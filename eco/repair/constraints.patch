diff -ru a/constraints/skiver_dcu_func.sdc b/constraints/skiver_dcu_func.sdc
--- a/constraints/skiver_dcu_func.sdc
+++ b/constraints/skiver_dcu_func.sdc
@@ -11,10 +11,11 @@
 set_clock_uncertainty -hold 10 [get_clocks ctl_clk]
 
 # MODE
-# Functional mode holds scan, the reset bypass and the BIST muxes off.
+# Functional mode holds scan and the reset bypass off. bist_en stays free, since the host may
+# raise it at any edge and it reaches only its port register, which is timed against the BIST
+# control budget below.
 set_case_analysis 0 [get_ports test_mode]
 set_case_analysis 0 [get_ports scan_en]
-set_case_analysis 0 [get_ports bist_en]
 
 # PORT BUDGETS
 source /opt/signoff/sdc.tcl
diff -ru a/constraints/skiver_dcu_shift.sdc b/constraints/skiver_dcu_shift.sdc
--- a/constraints/skiver_dcu_shift.sdc
+++ b/constraints/skiver_dcu_shift.sdc
@@ -13,8 +13,11 @@
 
 # MODE
 # Shift mode selects the scan inputs, opens the clock gates and bypasses the reset synchronizers.
+# The scan enable is held at 1 on the scan flops' SE pins rather than on the port. The port also
+# drives the clock gates' test enable, and OpenSTA passes no rising clock edge through a kit clock
+# gate whose SE is held at 1, which would leave every register behind a gate untimed.
 set_case_analysis 1 [get_ports test_mode]
-set_case_analysis 1 [get_ports scan_en]
+set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == SE"]
 set_case_analysis 0 [get_ports bist_en]
 
 # PORT BUDGETS
