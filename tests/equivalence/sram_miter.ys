# Miter of one SRAM wrapper pair as a bit-level circuit, after read_slang
hierarchy -top sram_miter
proc
flatten

# Free values for the model's unknown read data and for the few x that proc leaves
# on branches that are never taken. A free value is the cautious reading of an x in
# either design, because the proof then has to hold for every value it takes. This
# comes before any optimization, which could give an x a value of its own choice.
setundef -undriven -anyseq

# One time base for clk, the gate's latch and the gated clock. No register sees an
# edge in the first step, and registers without a start value power up free. The
# gate's latch is kept as a latch (-nopeepopt) rather than rewritten as a flop.
clk2fflogic -nopeepopt
formalff -clk2ff -ff2anyinit

# Gates and flops only
techmap
opt -fast
simplemap
dffunmap
aigmap
opt_clean
