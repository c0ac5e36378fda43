# A spare flop whose scan input is moved onto its own group's tielo net
s/ ( spare_g02_flop_1 SI )//
s/( spare_g02_tielo L )/& ( spare_g02_flop_1 SI )/
