# One input of a spare gate taken off its tie net and left open
s/ ( spare_g01_nand2_0 A )//
