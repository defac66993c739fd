# Second hold pass with the shorter delay cells
# repair_timing inserts its longest delay cell, and where that would break
# setup it leaves the miss (the north pin registers have 0.3 to 0.8 ns of setup
# slack at slow, and a dlygate4sd3_1 costs up to 0.9 ns there). The second pass
# may use only the shorter cells.
proc ::link_repair_hold_short { } {
  set long {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
  set_dont_use $long
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_dont_use $long
}
