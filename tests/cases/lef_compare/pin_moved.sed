# deliberate test bug: the first header input pin moved up by one pitch
s/RECT  -0.035 172.48 0.035 172.512 ;/RECT  -0.035 172.56 0.035 172.592 ;/
