# Clock limits of the specification (ps, percent)
set clock_insertion_limit 350
set clock_skew_limit 80
set hold_share_limit 10
