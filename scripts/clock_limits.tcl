# Clock limits of the specification (ps, percent)
set clock_insertion_limit 350
set clock_skew_limit 80
set hold_share_limit 10

# Sign-off's slew bar at flop clock pins, at TT. The report counts the
# clock gates that would pass it as leaf drivers, and judges nothing by it.
set clock_slew_limit 60
