# ----------------------------------------------------------------------------
# synth_keep.tcl    Keep attributes moved from registers to their flops
# ----------------------------------------------------------------------------

# The front end leaves (* keep *) on the register's wire, not on the flip-flop
# that drives it, and opt_merge then folds the three copies of a voted
# register, whose inputs are equal, into one. Each flip-flop driving a kept
# wire gets the attribute itself.
yosys select -set kept_flops w:* a:keep %i {%ci1:+[Q]} c:* %i
yosys select -count @kept_flops
yosys setattr -set keep 1 @kept_flops
