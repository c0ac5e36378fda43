# Miter of the four-state locked model against its proof copy, after read_slang
hierarchy -check -top model_miter
proc
flatten

# The copy's unknown_data becomes a free value at each step, as in the wrapper proofs
setundef -undriven -anyseq

# Every register must have a start value: the locked model's come from xprop
# (value 0, mask 1), the copy's from its declarations.
formalff -clk2ff -ff2anyinit
select -assert-none t:$anyinit

techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
