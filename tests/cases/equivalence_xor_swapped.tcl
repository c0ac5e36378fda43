# Bad input for the equivalence rule: the netlist with its first XOR2 made an XNOR2.
# Usage: tclsh tests/cases/equivalence_xor_swapped.tcl IN.v OUT.v

lassign $argv in_file out_file
set channel [open $in_file r]
set text [read $channel]
close $channel

if {![regsub {\mXOR2x([0-9]+)_ASAP7} $text {XNOR2x\1_ASAP7} text]} {
    error "$in_file holds no XOR2 cell"
}

set channel [open $out_file w]
puts -nonewline $channel $text
close $channel
