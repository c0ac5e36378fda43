# Bad input for the SDC comparison: the header input budget made 455 ps in place of 445
s/-max 445 \[get_ports/-max 455 [get_ports/
