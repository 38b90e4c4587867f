// Four-state reset check with the reset never asserted, which must fail
+reset_cycles=0
