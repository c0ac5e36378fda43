# Four-state form of one locked fakeram model, renamed locked_model
hierarchy -check -top locked_model
proc
opt_clean

# One clock, so one global clock. xprop needs this first, because it cannot
# encode a flop whose clock might be unknown.
formalff -clk2ff

# Every port and register splits into a value and an unknown mask (_d, _x).
# The run stops if any cell cannot be encoded or reads a signal that is not.
xprop -split-ports -required -formal

# formalff keeps the old clock wire, whose xprop decoder has an x constant
setattr -unset keep w:clk
opt_clean -purge

# 256 rows and rd_out, value and mask each
select -assert-count 514 t:$ff
select -assert-none t:$dff t:$adff t:$sdff t:$dffe t:$dlatch t:$mem* t:$eqx t:$nex
select -assert-count 1 w:rd_out_d
select -assert-count 1 w:rd_out_x
