# The same flop left off its chain
/^[0-9]* [0-9]* spare_g02_flop_1 /d
