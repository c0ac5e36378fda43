# Copy a flat netlist with some output ports of the top turned into wires.
# Usage: tclsh drop_ports.tcl IN.v OUT.v TOP PORT..

lassign $argv in_file out_file top
set ports [lrange $argv 3 end]

set channel [open $in_file r]
set text [read $channel]
close $channel

set header_re "module\\s+\\\\?${top}\\s*\\(\[^;\]*\\)\\s*;"
if {![regexp -indices $header_re $text header]} {
    error "$in_file: no module $top"
}
lassign $header first last
set header_text [string range $text $first $last]
set module_end [string first endmodule $text $last]
set body [string range $text [expr {$last + 1}] [expr {$module_end - 1}]]

foreach port $ports {
    set name_re "(\[(,\\s\])${port}(\\s*\[,)\])"
    if {![regexp $name_re $header_text]} {
        error "$in_file: $top has no port $port"
    }
    regsub $name_re $header_text {\1\2} header_text
    regsub -all {\(\s*,} $header_text "(" header_text
    regsub -all {,(\s*,)+} $header_text "," header_text
    regsub -all {,\s*\)} $header_text ")" header_text

    set decl_re "(^|\\n)(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\\\]\]*\\\]\\s*)?)${port}\\s*;"
    if {![regexp $decl_re $body]} {
        error "$in_file: $port is not declared as an output"
    }
    if {[regexp "\\n\\s*wire\\s+(\\\[\[^\\\]\]*\\\]\\s*)?${port}\\s*;" $body]} {
        regsub $decl_re $body {\1} body
    } else {
        regsub $decl_re $body "\\1\\2wire\\3${port};" body
        regsub {wire(\s+)wire} $body {wire\1} body
    }
}

set channel [open $out_file w]
puts -nonewline $channel [string range $text 0 [expr {$first - 1}]]
puts -nonewline $channel $header_text
puts -nonewline $channel $body
puts -nonewline $channel [string range $text $module_end end]
close $channel
