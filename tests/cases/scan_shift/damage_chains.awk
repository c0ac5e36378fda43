# Chain 3 with elements 100 and 101 swapped, chain 9 without element 50

/^#/ { print; next }

$1 == 3 && $2 == 100 { held = $3; held_inverted = $4; next }
$1 == 3 && $2 == 101 { print 3, 100, $3, held_inverted; print 3, 101, held, $4; next }

$1 == 9 && $2 == 50 { next }
$1 == 9 && $2 > 50 { $2 = $2 - 1 }

{ print }
