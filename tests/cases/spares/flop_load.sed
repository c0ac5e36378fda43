# A spare flop's output also driving a functional pin (a register's SE)
s/( spare_g05_hold_1 A )/& ( u_reg_port.addr\\[3\\]$_DFF_P_ SE )/
